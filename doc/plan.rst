Stub router plan
================

The stub router sorts the stubs of sixteen input links by detector sector and
sends each sector's frame on its own port. Stubs enter on the west edge, pass
through the link inputs, the four group switches and the eight sector merges,
are stored in one SRAM bank per sector and frame, and leave on the east edge
behind a header word. The block runs on ``core_clk`` at 155 MHz in IHP SG13G2,
with configuration on ``cfg_clk``, and is built as one flat level,
``stub_router``, with sixteen SRAM macros.

The behaviour is defined in the Stub router specification and the ports and
registers in the Stub router interface description. This plan covers how the
block is built. Figures marked as estimates rest on the size estimate below,
and the first synthesis replaces them.

Units
-----

=================  ==========  ========  ====================================================
Module             Copies      Clock     Contents
=================  ==========  ========  ====================================================
link_input         16          core      Input register at the pins, tag check, table
                                         lookup, route register, four link counters
link_table         16          cfg       Sixteen 8-bit entries, written by the register file
                                         and read by its link input
group_switch       4           core      Eight group queues of ``BUFFER_DEPTH`` entries, each
                                         with four write ports, and a credit count per sector
transport_stage    64          core      One register each way, two stages between every
                                         group and every sector
sector_merge       8           core      Four merge queues of eight entries, grant, cutoff
                                         and cap rules, header count and flag
sector_bank        8           core      Two ``bank_sram``, fill and drain addresses
bank_sram          16          core      Input registers, one
                                         ``RM_IHPSG13_1P_256x32_c2_bm_bist``, capture flops
output_formatter   8           core      Header word, then the frame's stubs, into the
                                         port's output register
frame_scheduler    1           core      Frame position, bank bit, frame number, tag vote
                                         and frame events
axi_slave          1           cfg       AXI4-Lite slave
register_file      1           cfg       Control registers, table writes, pipelined reads
                                         of the core counters
event_counter      99          core      One per counter of the register map
clock_gate         many        both      ``sg13g2_slgcp_1`` with ``scan_en`` on its test
                                         enable
reset_sync         3           both      Asynchronous reset, one per domain, and the
                                         core reset flag on ``cfg_clk``
clear_sync         2           both      Synchronous clear, one per domain
bit_sync           2           cfg       Core reset flag and core clear, for core
                                         register reads and STATUS bit 0
=================  ==========  ========  ====================================================

Each of the 32 group and sector pairs has two ``transport_stage`` instances.
The first sits next to the group and holds the first forward and the second
backward register. The second sits mid-way and holds the other two.

Sizing
------

Size estimate
~~~~~~~~~~~~~

======================================  ===============  ===============  ===============
Units                                   Flops, depth 8   Cells, depth 8   Cells, depth 2
======================================  ===============  ===============  ===============
16 ``link_input`` with tables           4,300            14,000           14,000
4 ``group_switch``                      8,500            34,000           11,000
Transport registers                     2,200            2,500            2,500
8 ``sector_merge``                      8,500            25,000           25,000
8 ``sector_bank`` and formatters        2,000            8,000            8,000
Scheduler, AXI, registers, gates        1,800            13,000           12,000
Total                                   27,300           96,500           72,500
======================================  ===============  ===============  ===============

Flops dominate the area. About 27,000 scan flops of about 63 um2 and 70,000
other cells of about 9 um2 give about 2.35 mm2 of cells at depth 8.

Group queues
~~~~~~~~~~~~

``BUFFER_DEPTH`` sets the depth of the 32 group queues and nothing else. It
is planned at 8, and any value from 2 to 12 is accepted. An entry holds 34
bits (stub bits [27:0], the link's position in its group, the layer and the
bank bit), so each step of depth adds 32 x 34 = 1,088 scan flops and the
write selection of their four ports. From the group switch figures above,
one step costs about (34,000 - 11,000) / 6 = 3,800 cells and 0.093 mm2 of
cell area.

==============  =====================  ===========================
BUFFER_DEPTH    Cells (estimate)       Cell area (estimate)
==============  =====================  ===========================
2               72,500                 1.79 mm2
8               96,500                 2.35 mm2
12              112,000                2.72 mm2
==============  =====================  ===========================

Every depth fits the 150,000 cells that sign-off handles in one level at
130 nm. The depth does not change the output rate, which the merge queues
set. A group queue takes up to four stubs per cycle and gives one, so it
absorbs a burst of all four links to one sector for about ``BUFFER_DEPTH``/3
cycles, and a shallower queue only drops more stubs in such bursts. After the
first synthesis, ``BUFFER_DEPTH`` is set to the value whose cell count comes
nearest the requirements' 105,000 cells. The first synthesis of the complete
RTL (run r001) gave 100,551 cells at depth 4 and 113,593 at depth 5, so
``BUFFER_DEPTH`` is 4. Each step of depth costs about 13,000 cells, more
than the estimate above, because every entry of a four-writer queue has its
own write multiplexer.

Merge queues
~~~~~~~~~~~~

A merge queue must cover the credit round trip, so that one group alone can
feed its sector one stub per cycle at any ``BUFFER_DEPTH``. A credit spent in
cycle m comes back into use in cycle m+6:

=========  ======================================================
Cycle      Step
=========  ======================================================
m          The group sends its head and spends a credit
m+1        First forward register, next to the group
m+2        Second forward register, mid-way
m+3        Entry in the merge queue, granted, credit returned
m+4        First backward register, mid-way
m+5        Second backward register, next to the group
m+6        The credit is spent again
=========  ======================================================

Six entries therefore just sustain one stub per cycle. The queue holds eight,
which leaves a spare at every depth. Had it followed ``BUFFER_DEPTH``, a
depth of 2 would carry one stub every three cycles, about 85 per frame
against the cap of 240.

Frame timing
------------

Cutoff and header
~~~~~~~~~~~~~~~~~

Let t be a frame's last input cycle. The header must be on the sector port
in cycle t+13, the specification's limit, so the output register is loaded at
the edge that ends t+12 and the count must be final in t+12. The last grant
for the frame is therefore in t+11. The frame's last stubs reach the merge
queues in t+6 at the earliest, which leaves six grant cycles, t+6 to t+11,
after the last stub can arrive. A register added anywhere between the pins
and the merge takes one of these cycles, and a register added after the merge
moves the cutoff earlier. Long wires on this path are solved by placement,
not by pipelining.

Drain
~~~~~

The last grant of a frame is written at the edge that ends t+12, and the
drain reads address 0 at the edge that ends t+13. Each read word is captured
at the SRAM pins one edge later and loaded into the output register at the
next, so stub i is on the port in cycle t+16+i. A bank holding 240 stubs is
last read at the edge that ends t+252, and its last stub leaves in t+255.

The same bank is next used by the frame after next. The next frame lasts at
least 256 cycles, so the frame after next starts in t+257 at the earliest,
its first stubs reach the merge in t+263, and the first of them is written
at the edge that ends t+264. The last read comes 12 edges earlier, so a bank
is never written while it drains, and the single port of the SRAM needs no
arbitration between reads and writes.

Cap
~~~

The cap of 240 stubs per sector and frame keeps every drain inside the next
frame. The last read, at the edge that ends t+12+cap, must come before the
first write of the frame after next at t+264, so the cap can be at most 251.
The last stub, in t+15+cap, must leave before the next header in t+269, so it
can be at most 253. A full drain of 256 stubs can never fit, because the 13
cycles of header latency and the three cycles of read pipeline fall inside
the next frame. With eight sectors, the cap gives at most 1,920 stubs per
frame out of the 4,096 that sixteen links can offer.

Reopen
~~~~~~

A frame's bank state is cleared at the edge that ends t+20. The groups see
the closed state two cycles after the merge sets it in t+12, and discard
their last entries of the frame in t+14. Stubs still in transport are
discarded at the merge queue write by t+15, and the group's discard count
reaches the merge and is applied at the end of t+16. The reopen comes four
cycles after that and long before the frame after next arrives in t+263.

Floorplan
---------

SRAM array
~~~~~~~~~~

The sixteen SRAMs (416.64 x 118.78 um, 0.0495 mm2 each) stand in two columns
at the east edge, bank 0 to the west and bank 1 to the east, and in eight
rows, sector 0 at the south. Every signal pin of the SRAM is on its bottom
edge. The rows pair up across a shared channel, sectors 0 and 1, 2 and 3, and
so on. The lower row of each pair (the even sector) is mirrored about the x
axis (MX) so that both rows face the channel, and the upper row is placed R0.
Neighbouring pairs meet back to back, halo to halo. No SRAM is rotated.

Every SRAM has a halo of at least 10 um. Its final width is set from the
congestion at the SRAM pins in the first global route. Each extra micrometre
of halo takes about 0.02 mm2.

Channels
~~~~~~~~

A channel holds the bank controllers, capture flops and formatters of its two
sectors, the hold delay cells of its four SRAMs and their tie cells. It is a
placement region that excludes every other cell, so the switch and transport
logic stays out of the space that the SRAM pins need, and only one write
stream per sector enters it. The channel rows are filled to 45%, below the
block's 58%, because the pins of four SRAMs escape through every channel and
the delay cells are added there after the clock tree.

The channel height follows from its contents. From the size estimate, a
sector's bank controller, SRAM registers and formatter take about 250 scan
flops and 750 other cells (2,000 flops and 8,000 cells over eight
sectors). The hold delay cells are 640 ``sg13g2_dlygate4sd3_1``
of 16.3 um2, one on each of the 40 address and data inputs of every SRAM, or
160 per channel. Each SRAM has 110 inputs tied to a constant (A_DLY, A_BM and
the BIST inputs), each with its own tie cell of 7.3 um2.

================================  ==================================  ============
Contents of one channel           Arithmetic                          Area
================================  ==================================  ============
Two sectors' logic                2 x (250 x 63 + 750 x 9) um2        45,000 um2
Hold delay cells                  160 x 16.3 um2                      2,600 um2
Tie cells                         4 x 110 x 7.3 um2                   3,200 um2
Total                                                                 50,800 um2
================================  ==================================  ============

The channel runs the length of two SRAMs and three halos, 2 x 416.64 + 3 x 10
= 863 um. At 45%, its rows need 50,800 / (0.45 x 863) = 131 um, so the
channel is about 130 um high. With the halos of the two rows that face it,
the pin edges of a pair stand about 151 um apart. The flow takes the same
steps on the synthesized netlist and rounds the result up to whole cell
rows.

Merges and transport
~~~~~~~~~~~~~~~~~~~~

Each sector merge is kept at the west mouth of its channel, the lower sector
of a pair to the south of the channel's middle and the upper one to the
north. Its region is sized for its cells at 65% and may be shared with other
logic. The arbitration loop and the write address then stay in one cluster,
and only the write stream crosses into the channel. The link inputs form a
column along the west edge in link order, link 0 at the south, and each group
switch sits beside its four links. The second transport register of every
group and sector pair is placed mid-way between them.

Outline
~~~~~~~

The outline follows from the 58% utilization, which is taken over the area
that the SRAMs and their halos leave free. With the estimate of about
2.35 mm2 of scan-inserted cells, the outline is estimated as follows:

==================================  ===========================================  ============
Item                                Arithmetic                                   Area
==================================  ===========================================  ============
Free area                           2.35 mm2 / 0.58                              4.05 mm2
SRAMs                               16 x 0.0495 mm2                              0.79 mm2
Halos                               16 x (436.64 x 138.78 - 49,488) um2,         0.15 mm2
                                    less the parts outside the core
Core                                                                             4.99 mm2
==================================  ===========================================  ============

The core is as high as the SRAM stack, which is four pairs of
2 x 118.78 + 151 um and three back-to-back gaps of 20 um, about 1,615 um. Its width is then
4.99 mm2 / 1.615 mm, about 3,090 um, so the block is nearly twice as wide as
it is high. The outline is fixed from the measured area of the first
synthesis, with the same arithmetic, and never grows after RTL freeze.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at the netlist of run r005: 104,499 cells after
synthesis, 27,750 of them flops, at ``BUFFER_DEPTH`` 4. The floorplan stage
measures the scan-inserted cell area from it, with every flop at the size of
its scan flop, and derives the outline as above.

==================================  ==================================================  ===============
Item                                Arithmetic                                          Result
==================================  ==================================================  ===============
Scan-inserted cell area             cells of the netlist, flops as scan flops           2,507,987 um2
Free area                           2,507,987 um2 / 0.58                                4,324,116 um2
SRAMs and halos inside the core     16 x (416.64 + 2 x 10) x (118.78 + 2 x 10) um2,     958,981 um2
                                    less the parts outside the core
Core height                         max(stack, sqrt(5,283,097 um2 x 0.63))              1,825.74 um
Core width                          (4,324,116 + 958,981) um2 / 1,825.74 um             2,893.92 um
Die                                 core plus 4.80 um (x) and 3.78 um (y) each side     2,903.52 x 1,833.30 um
==================================  ==================================================  ===============

The aspect ratio of 0.63 is the plan's first outline (1,810 by 2,870 um). The
core is 1,825.74 um high, 378 um more than the SRAM stack at its least
(1,447.74 um), so the four channels take the spare rows and grow from
105.84 um to 200.34 um. Rows left north and south of the stack would be
reached only round the SRAMs, and their wires crowded the stack's corners
and channel mouths in the first global routes. The flow's settings hold this
core size from now on (``FROZEN_CORE_SIZE``), and sign-off holds the die area
to 5,323,100 um2 as a goal, just above the 5,323,023 um2 of the frozen die.

Pins
~~~~

=======  ==============================================  ======  ========  ===================================================
Edge     Ports                                           Pins    Layer     Placement
=======  ==============================================  ======  ========  ===================================================
West     ``link_data``, ``link_valid``                   528     Metal3    Link i in the i-th sixteenth of the height,
                                                                           link 0 at the south
East     ``sector_data``, ``sector_valid``,              272     Metal3    Each sector's 34 pins at its channel, the lower
         ``sector_sof``                                                    sector of a pair in the channel's south half
North    ``axi_*``                                       106     Metal2    x from 600 to 1,300 um on a 2,870 um outline,
                                                                           scaled to the real width
South    ``frame_sync``, clocks, resets, ``scan_*``      71      Metal2    A 240 um span at the middle of the edge
=======  ==============================================  ======  ========  ===================================================

Pins use the lowest horizontal signal layer on the west and east edges and
the lowest vertical one on the north and south edges, two tracks apart at
least.

Power grid and layers
~~~~~~~~~~~~~~~~~~~~~

Signals are routed on Metal1 to Metal5 and on nothing above. The grid uses
Metal1 rails along the cell rows, horizontal Metal5 straps over the SRAMs
that cross their Metal4 supply pins, and vertical TopMetal1 straps over the
whole block, which carry the block's supply pins. TopMetal2 belongs to the
chip. Note that Metal5 is the only signal layer over the SRAMs, because they
block Metal1 to Metal4, so the Metal5 straps there are kept narrow.

Clocking
--------

Clocks
~~~~~~

=============  ========  ===============================================
Clock          Period    Sinks
=============  ========  ===============================================
``core_clk``   6.45 ns   Datapath, SRAMs, counters, frame scheduler
``cfg_clk``    12.9 ns   AXI slave, register file, link tables
=============  ========  ===============================================

The chip delivers ``cfg_clk`` with its rising edges aligned to every other
``core_clk`` rising edge, so paths between the clocks are timed as
synchronous. The ``cfg_clk`` tree is balanced to the mean insertion delay of
the ``core_clk`` tree. The 100 ps that the two clock pins may differ by is
added to the uncertainty of every path between the clocks, which gives
0.3 ns for setup and 0.15 ns for hold.

SRAM read and write timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

At the slow corner the SRAM gives its read data 5.13 to 5.26 ns after its
clock. Of the 6.45 ns period, 6.45 - 5.26 - 0.20 = 0.99 ns is left for the
wire, the capture flop's setup time and any lateness of the SRAM clock. The
capture flops are therefore placed at the SRAM pins with no logic before
them, and the clock tree must reach the SRAM clock pins no later than the
capture flops.

Data hold at the SRAM inputs is 0.94 ns at the slow corner for the usual
slews (up to 1.08 ns) and 0.36 ns at the fast corner, and address hold is
0.85 ns and 0.34 ns. A flop at the pins gives about 0.4 ns, so each address
and data input needs about 0.6 ns of added delay at the slow corner, about
one ``sg13g2_dlygate4sd3_1``. Note that the SRAM's hold requirement is
largest at the slow corner, so hold at these pins is repaired and checked at
both corners, not only at the fast one.

Resets and clears
~~~~~~~~~~~~~~~~~

Each domain has one ``reset_sync`` and one ``clear_sync``, both fed from the
domain's reset pin. The ``reset_sync`` resets the logic that only its own
domain reads. It asserts asynchronously, releases at the second rising edge
after the pin rises and is bypassed when ``scan_mode`` is high. Its output is
buffered to its sinks like any other net, and recovery and removal are timed
from it. The wire from each reset pin is bounded to one ``core_clk`` period.

The ``clear_sync`` is a two-flop synchronizer without reset. Its clear resets
the registers that the other domain reads (link tables, link enables, the
sector control register, counters and frame status), and it holds the logic
that writes them. Because both edges of the clear are timed, every one of
these registers clears at the same edge, and the other domain never samples a
half-cleared value. Use only one ``clear_sync`` per domain, because two
synchronizers on the same pin can resolve one edge a cycle apart.

The cfg side learns that the core is in reset from a flag that
``core_rst_n`` sets at once, a ``reset_sync`` on ``cfg_clk``, and from the
core clear. Each passes a ``bit_sync`` on ``cfg_clk``. Their OR is STATUS bit
0, and it turns a core register read into SLVERR at the edge that loads the
response, so that a read accepted while the pin is low never returns core
data.

Clock gates
~~~~~~~~~~~

Every register group with a load enable (queue entries, table entries,
counters, SRAM input and capture registers) is clocked through a
``clock_gate``, which wraps the kit's ``sg13g2_slgcp_1``. Its test enable is
``scan_en``, so every gate is open during shift.

Scan
~~~~

Every register is a scan flop. The RTL leaves the chains open and ties
``scan_out`` low. After the floorplan the flow replaces every flop with its
scan twin, and after global placement it stitches 32 chains by location,
from ``scan_in[31:0]`` to ``scan_out[31:0]``. The ``cfg_clk`` flops have
chains of their own, so that no chain changes clock, and the chains are
shared between the clocks so that the longest one is as short as possible. The modes are ``func`` and ``shift``.
In ``shift`` both clocks run at 40 ns (25 MHz) in phase, ``scan_en`` is high,
and ``scan_mode`` is high so that the reset pins reach the flops directly.

Speed grade 175 MHz
-------------------

The 175 MHz grade serves links of 5.6 Gb/s. ``core_clk`` runs at 175 MHz
(5.714 ns) and ``cfg_clk``, still ``core_clk`` divided by two and
synchronous to it, at 87.5 MHz (11.428 ns). Everything else is as in the
155 MHz grade: the slow corner with 5% OCV, 200 ps setup and 50 ps hold
uncertainty, hold at the fast corner, scan shift at 40 ns through the same
chains, the port budgets in nanoseconds, 1,920 stubs per frame, the
13-cycle header latency, the 3% drop, signal routing up to Metal5, the
outline, the pin edges and order, and the supply straps. The chip's
floorplan therefore takes either grade.

Build
~~~~~

The grade implements the fill-threshold revision, the function that ships.
It is built from the revision's RTL (the base RTL with the revision's RTL
change applied) by the whole flow, from synthesis to GDS, in a build folder
of its own. It is not an engineering change on a routed layout, because
its placement and clock tree are its own. The levers of Margins by class
that change the RTL were held back until a routed run showed a class that
the layout could not close, and the routed grade met its periods without
them (see Route and repair). Its level and configuration are ``stub_router_175``.
``signoff/stub_router_175.toml`` includes the specification's limits for
the grade (``signoff/stub_router_175.limits.toml``), which are locked and
hold the two shorter periods with every other limit of the 155 MHz grade.
Modes, clock names and port names stay as they are.

The function stays the same cycle for cycle. The testbench and the
reference model, with the revision's changes, run at the grade's period
without other change. A register added between the pins and the banks
would take one of the six grant cycles (section Cutoff and header), so
none is added, and every lever below shortens logic within its cycle or
moves cells and clock pins.

The 155 MHz grade stays released from its own commits (release 1.1 is
commit 2237555), and its configurations stay in the project. If the RTL that the
grades share changes for the 175 MHz grade, both 155 MHz revisions are
rebuilt and signed off again in the same release.

Margins by class
~~~~~~~~~~~~~~~~

The shorter period takes 0.736 ns from the setup slack of every path
captured by ``core_clk``. Paths that start and end on ``cfg_clk``, and the
AXI port budgets, lose 1.472 ns. A path from ``core_clk`` to ``cfg_clk`` is
timed from the ``core_clk`` edge that falls between two ``cfg_clk`` edges,
so it loses 0.736 ns like the core paths. Hold slack does not depend on the
period.

The table starts from each class's worst setup slack at 6.45 ns in the
sign-off runs' class tables. The merge carries the revision's removal
logic, so it is taken from the revision's run r009, whose record gives the
worst paths of the merge. The other classes are taken from the base run
r006, whose layout run r008 rebuilt with the same figures. The third column
is the slack at 5.714 ns if nothing changes.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 42

   * - Class
     - At 6.45 ns
     - At 5.714 ns, unchanged
     - Lever
   * - Merge arbitration and bank write, with the revision's removal (r009)
     - +0.325 (``full`` to the SRAM write data), +0.331 (``cut`` to
       ``full``)
     - -0.411, -0.405
     - Shorten the loop from the full flags through the grant and the
       removal back to ``full`` and ``written``: closed and restricted
       flags loaded from next-state values, a copy of the threshold in
       each merge loaded at the same ``cfg_clk`` edge as the register
       file's, and the merge cluster and the write registers at the
       channel mouth
   * - Link table lookup
     - +0.334
     - -0.402
     - Keep each entry's route bits decoded in the table, so that the
       lookup selects eight ready bits
   * - Other ``core_clk`` paths (scheduler to the banks' clock gates)
     - +0.713
     - -0.023
     - Load the gate enables from the scheduler's next-state values into
       registers beside the gates
   * - ``cfg_clk`` to ``core_clk``
     - +0.714
     - -0.022
     - Place the register file's core-side registers next to the
       ``cfg_clk`` registers that feed them
   * - ``cfg_clk`` to ``cfg_clk`` (AXI slave, register file, table writes)
     - +5.130 (r008's endpoint table, sorted apart in run r010)
     - +3.658
     - None needed
   * - Group switch to merge transport
     - +0.847
     - +0.111
     - Placement of the mid-way register
   * - Out of the SRAMs
     - +0.911
     - +0.175
     - SRAM clocks early by a set amount (see SRAM read ceiling)
   * - Into the SRAMs
     - +4.098
     - +3.362
     - None needed
   * - ``core_clk`` to ``cfg_clk``
     - +3.873
     - +3.137
     - None needed
   * - Link and frame sync inputs
     - +1.945
     - +1.209
     - None needed
   * - Output ports
     - +1.965
     - +1.229 for the sector ports, +0.493 or more for the AXI outputs
     - None expected
   * - AXI inputs
     - +4.950
     - +3.478
     - None needed
   * - Shift mode
     - +26.906
     - +26.906
     - None needed

Note that the threshold register is clocked by ``cfg_clk``, so its compare
in the merge is timed as a ``cfg_clk`` to ``core_clk`` path and falls in
that class of the run tables, not in the merge class. The local copy of the
threshold in each merge brings it into the merge's cluster. The
``cfg_clk`` to ``cfg_clk`` paths fall among the other paths of the run
records' class tables, whose worst was a ``core_clk`` path. Sorted apart
from r008's endpoint table in run r010, their worst is +5.130 ns, and the
trial placed them at +4.563 ns. The AXI outputs share the output port class
with the sector ports, and they lose 1.472 ns.

The decoded route bits cost up to eight flops more in each of the 256 table
entries, 2,048 flops or about 0.13 mm2. In the frozen outline that would
raise the utilization from 58% to about 61% (estimate). The first trial
measures it.

SRAM read ceiling
~~~~~~~~~~~~~~~~~

Read data leaves the SRAM about 5.17 ns after its clock at the slow corner,
for the slews and loads at the capture flops, and 5.43 ns with the 5% late
derate. With about 0.30 ns of setup at the capture flop and 0.2 ns of
uncertainty, a read needs about 5.93 ns when the SRAM clock pin and the
capture flops' clock pins are aligned. The setup check also takes the
capture clock early-derated and the SRAM's clock late-derated below their
common point, which costs another 0.11 to 0.17 ns, so an aligned read needs
about 6.09 ns. That leaves about -0.38 ns at 5.714 ns, and sets a ceiling
of about 164 MHz for a tree that aligns them.

At 6.45 ns the same sum gives about +0.52 ns, and run r006 measured
+0.911 ns, because the clock tree stage asks for each SRAM clock 0.5 ns
ahead of the flops around it. The 155 MHz tree gave 0.53 to 0.57 ns at the
slow corner, with placement estimates. The stage stops only when an SRAM is
clocked after its capture flops, as the 155 MHz rule (section SRAM read and
write timing) asks, so a tree that gave less lead would still pass it.

For the 175 MHz grade, the clock tree must put each SRAM clock pin at least
0.45 ns before the clock pins of its capture flops at the slow corner
(late arrivals), and the stage stops below that (``SRAM_CLOCK_LEAD_MIN``).
Zero read slack needs a lead of 0.33 to 0.39 ns, so the rule keeps the read
class at about +0.07 ns, and the tree asks for 0.5 ns. The into-SRAM class pays the
same 0.45 ns, from +3.362 ns to about +2.91 ns. The capture hold, +1.483 ns
at the fast corner in r006, loses less than that, because clock path
delays are shorter at the fast corner. Hold at the SRAM inputs can only
gain. The arrivals are checked after the tree is built.

Endpoints near the limit
~~~~~~~~~~~~~~~~~~~~~~~~

The class table gives only the worst path of each class. Every endpoint
whose setup slack in the 155 MHz runs (r006 or r008, and r009 for the
revision's logic) is within 0.736 ns of zero fails at the grade's periods
unless a lever reaches it, and so does every ``cfg_clk`` to ``cfg_clk``
endpoint and AXI port within 1.472 ns of zero. Each such endpoint needs a
lever, not only the worst of its class. The run records keep only the worst
paths, so run r010 counted them from the sign-off endpoint tables: 48 in
r008 (13 in the link table lookup, 29 at the bank write, 6 elsewhere) and
151 in r009 (49 in the merge loop, 68 at the bank write, 9 in the
threshold compare, 5 in the cap compare, 8 in the drop counts, 5 in the
lookup, 7 elsewhere). None is captured by ``cfg_clk``. The trial also placed the revision's RTL at
5.714 ns and reports the merge class, the threshold paths and a
``cfg_clk`` to ``cfg_clk`` class apart.

Route and repair
~~~~~~~~~~~~~~~~

The grade's first route left one gcell edge one track over capacity. The
last edges to run out lie in columns under the TopMetal1 straps, whose via
stacks leave 12 vertical tracks of 18, but the demand comes from the
north-west corner, where the sixteen link tables stand under the register
file's writes with the lookup multiplexers that read them. The grade's
placement mixed the tables of several links over 350 um of height, where
the 155 MHz layout had given each a band about 90 um tall. The grade's
first global placement therefore holds each table in a band of its own,
480 um wide from the west edge at the block's 58%, link 0 southmost, and
the second placement releases the bands (``LINK_TABLE_BANDS``). Over three
placement draws the route then had no overflow.

After detailed routing, extraction can show what the global routes hid, such
as a small gate driving a long net. The grade's ``route_repair`` stage
repairs the routed block on extracted wires, each corner scaled as in the
final views, routes the changed nets again, and stops on any overflow,
router marker or antenna violation. Both settings and the SRAM clock lead
of the tree stage are set by the grade's make alone, so the 155 MHz layouts
rebuild byte for byte. Run r014 gives the figures and the class table of
the routed grade, whose worst class is the link lookup at +0.146 ns.

Power
~~~~~

Run r009 measured 127.2 mW at the workload's activity (127.4 mW in r006 and
r008). At the same activity per cycle, dynamic power scales with the clock.
Taking all of it as dynamic, the grade draws
127.2 mW x 175 / 155 = 143.6 mW, about 144 mW. Leakage does not scale and the runs do not give it apart,
so the figure is slightly high for the same netlist. Run r014 measured
142.5 mW on the routed grade, and a static drop of 0.125%. The static drop scales in the same way, from
0.11% (1.33 mV in r009) to about 0.12% (1.5 mV), far inside the block's 2%
share of the specification's 3%.
