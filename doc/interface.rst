Stub router interface
=====================

Ports
-----

=====================  =====  =====  ==========  =========================================
Port                   Dir    Edge   Clock       Function
=====================  =====  =====  ==========  =========================================
link_data[511:0]       in     west   core_clk    Link i in bits 32i+31 to 32i
link_valid[15:0]       in     west   core_clk    Link i word valid
frame_sync             in     south  core_clk    One-cycle pulse in a frame's first cycle
sector_data[255:0]     out    east   core_clk    Sector s in bits 32s+31 to 32s
sector_valid[7:0]      out    east   core_clk    Header or stub on sector s
sector_sof[7:0]        out    east   core_clk    Header word on sector s
axi_awaddr[11:0]       in     north  cfg_clk     Write address
axi_awvalid            in     north  cfg_clk
axi_awready            out    north  cfg_clk
axi_wdata[31:0]        in     north  cfg_clk     Write data
axi_wstrb[3:0]         in     north  cfg_clk     Byte lanes written
axi_wvalid             in     north  cfg_clk
axi_wready             out    north  cfg_clk
axi_bresp[1:0]         out    north  cfg_clk     OKAY (0) or SLVERR (2)
axi_bvalid             out    north  cfg_clk
axi_bready             in     north  cfg_clk
axi_araddr[11:0]       in     north  cfg_clk     Read address
axi_arvalid            in     north  cfg_clk
axi_arready            out    north  cfg_clk
axi_rdata[31:0]        out    north  cfg_clk     Read data, 0 with SLVERR
axi_rresp[1:0]         out    north  cfg_clk     OKAY (0) or SLVERR (2)
axi_rvalid             out    north  cfg_clk
axi_rready             in     north  cfg_clk
core_clk               in     south              155 MHz
cfg_clk                in     south              77.5 MHz, rising edges on every other core_clk rising edge
core_rst_n             in     south  async       Core domain reset, active low
cfg_rst_n              in     south  async       Configuration domain reset, active low
scan_en                in     south              Scan shift enable, 0 in functional mode
scan_mode              in     south              Scan mode, bypasses reset synchronizers; 0 in functional mode
scan_in[31:0]          in     south              Scan chain inputs
scan_out[31:0]         out    south              Scan chain outputs
=====================  =====  =====  ==========  =========================================

Every functional input and output has a flop at the pin.

AXI4-Lite
---------

The slave has one write and one read in flight at most. A write is accepted
when both ``axi_awvalid`` and ``axi_wvalid`` are high: ``axi_awready`` and
``axi_wready`` then rise together for one cycle, and ``axi_bvalid`` follows
within 8 ``cfg_clk`` cycles and stays high until ``axi_bready``. A read is
accepted with ``axi_arready`` high for one cycle, and ``axi_rvalid`` follows
within 8 ``cfg_clk`` cycles and stays high until ``axi_rready``. No new write
is accepted while ``axi_bvalid`` is high, and no new read while ``axi_rvalid``
is high. Bytes are written only where ``axi_wstrb`` is set. Address bits
[1:0] are ignored.

A read and a write that are accepted in the same cycle are independent; if
both name the same register, the read returns either the old or the new
value. A read accepted after ``axi_bvalid`` of a write returns the written
value.

Responses are SLVERR, with read data 0 and no effect, for an address that is
not in the map, a write to a read-only register, and a read of a core-domain
register that meets a core reset (below).

Registers
---------

Byte addresses. RW registers are in the ``cfg_clk`` domain; core-domain
registers are read-only. Counters are 32 bits, wrap, are cleared by a core
reset and are not cleared by reads. A counter read returns its value at one
``core_clk`` edge between the read's acceptance and ``axi_rvalid``. Each
counter includes an event from no later than the fourth ``core_clk`` edge
after the event's cycle (the word or pulse at the west pins, or the grant,
discard or header at the sector merge).

====================  ===================  =========  ==========  ===========================================
Address               Name                 Access     Reset       Fields
====================  ===================  =========  ==========  ===========================================
0x000                 ID                   RO         0x53520001  Block identifier
0x004                 LINK_ENABLE          RW         0x0000FFFF  [15:0] link i enabled
0x008                 SECTOR_CONTROL       RW         0x000000F0  [7:0] cap, stubs kept per sector and frame;
                                                                  a written value above 240 is stored as 240, one below 16 as 16.
                                                                  [10:8] reserved, read as 0, writes ignored
0x00C                 STATUS               RO         see below   [0] core in reset (cfg domain)
0x010                 FRAME_STATUS         RO (core)  0           [7:0] frame number, [8] frame in progress,
                                                                  [9] acquire frame, for the whole frame
0x014                 SYNC_ERRORS          RO (core)  0           misplaced frame_sync pulses
0x018                 MISSING_SYNCS        RO (core)  0           frames started without a pulse
0x01C                 RESYNCS              RO (core)  0           frame numbers taken from the vote
0x400 + 0x40*l + 4*m  LINK_TABLE           RW         0           entry of link l, module m: [7] valid,
                                                                  [6:4] sector, [3] overlap, [2:0] layer
0x800 + 0x10*l        LINK_RECEIVED        RO (core)  0           valid words of link l while enabled
0x804 + 0x10*l        LINK_TAG_ERRORS      RO (core)  0           dropped by the frame or tag check
0x808 + 0x10*l        LINK_UNMAPPED        RO (core)  0           dropped by an invalid table entry
0x80C + 0x10*l        LINK_SWITCH_DROPS    RO (core)  0           copies dropped at a group queue write
0x900 + 0x10*s        SECTOR_WRITTEN       RO (core)  0           stubs written to sector s's banks
0x904 + 0x10*s        SECTOR_FULL_DROPS    RO (core)  0           discarded because the bank was full
0x908 + 0x10*s        SECTOR_CUTOFF_DROPS  RO (core)  0           discarded at the cutoff
0x90C + 0x10*s        SECTOR_TRUNCATED     RO (core)  0           headers with the truncation flag set
====================  ===================  =========  ==========  ===========================================

Bits that the table does not list read as 0, and writes to them are ignored.

A write to a link table entry, LINK_ENABLE or SECTOR_CONTROL is seen by the
core within four ``core_clk`` cycles after ``axi_bvalid`` rises. For a table
entry and LINK_ENABLE, every word at the west pins from the fourth
``core_clk`` edge after ``axi_bvalid`` rises is looked up and enabled with
the new value. A stub that meets the change earlier may see the old or the
new value. The Fill-threshold revision document gives the same for
SECTOR_CONTROL in its section Writes during a frame.

Core reset and reads
--------------------

Let A be the ``cfg_clk`` rising edge that accepts a read, at which
``axi_arvalid`` and ``axi_arready`` are both high. The block keeps a
``cfg_clk`` flag that is set as soon as ``core_rst_n`` falls and cleared at
the second ``cfg_clk`` rising edge after the pin rises. It samples the flag at
edge A+1 through a two-flop synchronizer and decides the response at edge
A+3, the edge at which ``axi_rvalid`` rises, so the read latency does not
change.

=========================================  ======================================
``core_rst_n`` between edges A-1 and A+1   Read of a core-domain register
=========================================  ======================================
Low at any time, including at edge A       SLVERR, read data 0
High throughout                            OKAY, with the register's value
=========================================  ======================================

A pin that changes within a flop's setup or hold window of edge A-1 or A+1
can give either answer. An OKAY answer then carries the value from before
the pin fell, or the cleared value after it rose, and never a mix of the two.
The core-domain registers are read-only, so every write to them ends with
SLVERR in any case.

STATUS reads are always OKAY. Bit 0 is the same synchronized flag, read at
edge A+3 of the STATUS read, so it is 1 exactly when a core-domain read
accepted at the same edge A would end with SLVERR. A configuration reset does
not change it. During a configuration reset the AXI slave accepts nothing.

Accounting
----------

In every cycle, each valid word of an enabled link outside core reset is
counted once as received and at most once more as a tag error or unmapped.
Each routed copy either is written to its bank or is counted exactly once as
a switch drop, a bank-full drop or a cutoff drop. The testbench checks these
sums at the end of each run.
