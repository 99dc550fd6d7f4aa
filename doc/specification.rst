Stub router specification
=========================

The stub router takes stub words from sixteen input links on the west edge,
sorts them by detector sector, stores one frame of each sector in SRAM and
sends each sector's frame on the east edge as a header word followed by its
stubs. It runs on ``core_clk`` at 155 MHz (6.45 ns) in IHP SG13G2.
Configuration and status use AXI4-Lite on ``cfg_clk`` (77.5 MHz), which the
chip derives from ``core_clk`` by dividing by two. The block is one flat
level named ``stub_router``.

This document is the reference for the RTL, the reference model and the
testbench. The ports and registers are listed in the Stub router interface
description. Cycle numbers below are ``core_clk`` cycles. A value
"in cycle n" is stable during cycle n and is sampled by the edge that ends
cycle n; a register loaded at that edge holds the value in cycle n+1.

Data flow
---------

.. code-block:: text

   link pins -> link_input (x16) -> group_switch (x4) -> transport (x2 regs)
             -> sector_merge (x8) -> sector_bank (x8, 2 SRAMs each)
             -> output_formatter (x8) -> sector pins

   frame_sync -> frame_scheduler -> frame state and frame events to every unit
   AXI4-Lite  -> axi_slave -> register_file -> tables, enables, counter reads

Words
-----

Input stub word (link i on ``link_data[32*i+31:32*i]``, qualified by
``link_valid[i]``):

========  ===============================================
Bits      Field
========  ===============================================
[31:28]   frame tag, the low four bits of the frame number
[27:24]   module index, local to the link
[23:0]    payload
========  ===============================================

Link table entry (one per link and module, 8 bits):

========  ===============================================
Bits      Field
========  ===============================================
[7]       valid
[6:4]     sector
[3]       overlap: the stub is also copied to sector+1 modulo 8
[2:0]     layer
========  ===============================================

Output stub word: ``[31:28]`` link number (0 to 15), ``[27:0]`` the input
word's bits [27:0] unchanged. The link number makes the module index
decodable at the receiver, because module indices are local to a link.

Header word:

========  ===============================================
Bits      Field
========  ===============================================
[31:24]   frame number
[23]      truncation flag
[22:8]    zero
[7:0]     count of stubs that follow (0 to 240)
========  ===============================================

The layer travels beside each stub as far as the sector merge. It is not
part of the output word.

Frames
------

``frame_sync`` is a one-cycle pulse in the first cycle of each frame at the
pins. Every cycle in which ``frame_sync`` is high counts as a pulse. A word
belongs to the frame that is in progress in the cycle in which it is at the
west pins. A frame's position counts from 0 in its first cycle.

* Before the first ``frame_sync`` pulse after a core reset no frame is in
  progress. Valid words of enabled links are then counted as received and as
  tag errors, and dropped.
* The first pulse starts the first frame. Its bank bit is 0 and its frame
  number is 0 (the number is replaced by the vote, see below).
* A frame ends after 256 cycles, that is, its last cycle is position 255,
  unless it was lengthened. The next frame starts in the next cycle, with or
  without a pulse. A new frame without a pulse in its first cycle counts one
  missing pulse.
* A pulse in any other cycle c of a frame in progress counts one sync error.
  The frame in progress is lengthened to end at cycle c+255, so that the next
  frame starts at c+256, and the next frame is an acquire frame. Every
  misplaced pulse lengthens the frame again. A frame is therefore never
  shorter than 256 cycles, and it ends 256 cycles after its last misplaced
  pulse. The frame position stops counting at 255.
* Every new frame toggles the bank bit and increments the 8-bit frame number.
  The bank bit, not the frame number, selects the SRAM bank, marks queue
  entries and names the closed state. Two successive frames therefore never
  share a bank, whatever their numbers.

Frame number and tag vote
~~~~~~~~~~~~~~~~~~~~~~~~~

The frame number follows the tags of the links through a vote. A frame has
two decision points, at positions 80 and 160. The tally used at position 80
counts the valid words of enabled links at positions 0 to 63 by their tag,
and the tally used at position 160 counts those at positions 0 to 143. The
vote of a tally is the tag carried by the most words, and ties go to the
lowest value. A frame is decided at the first decision point at which its
vote is carried by at least two words. A frame that is still undecided after
position 160 ends undecided.

Two kinds of frame exist:

* Acquire frame: the first frame after a core reset, a frame after a sync
  error, and a frame after a frame that ended undecided. Tags are not checked
  anywhere in an acquire frame. When it is decided, the low four bits of its
  frame number take the vote at that decision point, a resync is counted,
  and the next frame is a checked frame.
* Checked frame: a valid word at positions 0 to 79 whose tag differs from
  the low four bits of the frame number is a tag error and is dropped. When
  the frame is decided, the low four bits take the vote if more words of
  the tally carry the vote than carry the number's own tag, and a resync is
  then counted. Words from that decision point to the end of the frame are
  checked against the number as it then stands. Words between position 80
  and the decision point are not checked, and neither are the words from
  position 160 on in a frame that ends undecided.

The replacement changes bits [3:0] only. The header of a frame carries the
frame number as it stands at the header. FRAME_STATUS bit [9] is set for the
whole of an acquire frame, so it also reads 1 while the links send fewer
than two words a frame.

The rule gives these bounds, which the testbench checks:

* A single word with a bad tag costs at most that word and never changes the
  frame number, because a replacement needs two words with the same other
  tag.
* When every enabled link of a source slips by the same number of frames
  from frame F on, the words lost are at most those at positions 0 to 79 of
  frame F. The number follows at the first decision point of frame F, or of
  a later acquire frame, whose tally holds two words.
* An acquire frame drops no word for its tag, whatever the tags.

A link whose tag disagrees with the vote is taken as faulty, and its words
are tag errors wherever they are checked. A faulty link that carries more
words of a tally than the links that agree with the source wins the vote,
and the words of those links are then the tag errors.

Link input
----------

For each valid word of an enabled link, in order:

1. The received counter of the link counts it.
2. If no frame is in progress, or its tag is checked and fails (section
   Frame number and tag vote), the tag error counter counts it and it is
   dropped.
3. The module index selects the link's table entry. If the entry is not
   valid, the unmapped counter counts it and it is dropped.
4. Otherwise the word is routed to the entry's sector, and, if overlap is
   set, a copy is routed to sector+1 modulo 8. Each routed copy is handled on
   its own from here on.

A disabled link's words are ignored: they are not counted, voted or routed.
While the core is in reset, link words are ignored.

Pipeline
--------

Let t be the cycle in which a frame's last words are at the west pins.

=========  ====================  ==================================================
Cycle      Unit                  Action
=========  ====================  ==================================================
t+1        link_input            Input register holds the word (S1)
t+2        link_input            Route register holds the checked, routed word (S2);
                                 the group queue write is decided in this cycle
t+3        group_switch          Entry in its group queue; earliest read
t+4        transport             First register (near the group)
t+5        transport             Second register (mid-way)
t+6        sector_merge          Entry in its merge queue; earliest grant
t+7        sector_bank           Write registers at the SRAM pins; written at the
                                 edge that ends t+7
t+11       sector_merge          Cutoff: last grant for the frame
t+12       output_formatter      Header computed and loaded into the output register
t+13       east pins             Header word on the sector port
t+13       sector_bank           First read (address 0) at the edge that ends t+13
t+16+i     east pins             Stub i of the frame, for i from 0 to count-1
t+20       sector_merge          The frame's bank state is reopened for the frame
                                 after next
=========  ====================  ==================================================

The header latency, from the frame's last input cycle to its header on the
pins, is exactly 13 cycles for every frame and every sector. The port is idle
in cycles t+14 and t+15. The last stub leaves at t+255 at the latest, so a
sector port never mixes two frames, and a bank is never written while it
drains: the frame after next reaches the merge at t+263 at the earliest.

An idle sector port drives ``sector_valid`` 0, ``sector_sof`` 0 and
``sector_data`` 0. A header drives ``sector_valid`` 1 and ``sector_sof`` 1;
a stub drives ``sector_valid`` 1 and ``sector_sof`` 0.

Group switch
------------

Group g takes links 4g to 4g+3. It holds eight group queues, one per sector,
each ``BUFFER_DEPTH`` entries deep. An entry holds the stub's bits [27:0],
the link's position in the group (two bits), the layer and the bank bit.

Write, in the cycle in which the route registers hold the words:

* The writers of queue s are the links of the group whose word is routed to
  sector s, in ascending link order.
* The free space is ``BUFFER_DEPTH`` minus the queue's occupancy at the start
  of the cycle. Reads and discards in the same cycle do not add to it.
* Each writer in order is written if the queue's closed state for the word's
  bank is clear and free space remains; otherwise it is a switch drop,
  counted by that link's switch drop counter. A link whose two copies are
  both dropped counts two.

Read: in each cycle, each queue whose head entry is not being discarded and
whose credit count is not zero sends its head to the transport and spends one
credit. A group starts with 8 credits per sector.

Discard: in each cycle in which the queue's closed state for bank b is set,
all its entries of bank b leave the queue. They are contiguous at the head,
because a queue holds entries in arrival order and a frame's entries precede
the next frame's.

With each queue's transport word, the group sends, for the words written in
that cycle: the number accepted into the queue (0 to 4), a dropped bit that is
set when any word routed to that sector in that cycle was a switch drop, and
their bank bit. It also sends the number of entries discarded in that cycle
and their bank bit.

Transport
---------

Two registers each way between every group and every sector: forward, the
first next to the group and the second mid-way; backward, the first mid-way
and the second next to the group. Forward carries the entry and the side
fields above. Backward carries the credits returned in a cycle (0 to 9) and
the sector's closed state for both banks. A credit returned by the merge in
cycle k can be spent by the group in cycle k+3, and the group's closed state
in cycle m is the merge's closed state of cycle m-2. Credits are returned in
the cycle of the grant, discard or queue-write discard that frees them. A
credit spent in cycle m on a word that is granted comes back into use in
cycle m+6 at the earliest (m+5 when the word is discarded at the merge queue
write), so eight credits let one group feed a sector at one stub per cycle.

Sector merge
------------

Each sector merge has four merge queues, one per group, of eight entries. It
keeps, for each bank bit b:

* written[b], the stubs written to the bank in this frame;
* accepted[b], the sum of the accepted numbers from the four groups;
* dropped[b], set by any dropped bit;
* cut[b], set by the cutoff;
* closed[b] = cut[b] or written[b] >= cap, where cap is the sector control
  register's cap field (240 after reset, between 16 and 240) as it stood in
  the cycle before.

The cap's lower bound keeps the two banks from being closed at once: a frame
writes at most 14 stubs between its first grant (t+7 of the frame before) and
the reopen of the frame before (t+20), so with a cap of 16 or more a frame
can't fill while the frame before it is still closed, and a bank's entries
are always contiguous at the head of every queue.

Queue write: the word in the second forward register is written to its
merge queue at the end of that cycle, unless its bank's closed state is set
in that cycle; it is then discarded instead, and its credit returns. The side
fields in the same register (accepted number, dropped bit, discard count) are
applied at the end of that cycle too. A discard count reported by a group is
classified as bank-full or cutoff by written[b] in that cycle.

Discard: in each cycle with closed[b] set, all entries of bank b leave the
four merge queues, and their credits return. Each discarded stub, here or at
the queue write, and each stub reported discarded by a group, is counted by
the sector's bank-full drop counter if written[b] >= cap, else by its cutoff
drop counter.

Grant, once per cycle: a candidate is the head of a merge queue whose bank b
has closed[b] clear. The older bank is the inverse of the bank bit of the
words at the west pins six cycles earlier. If a candidate of the older bank
exists, the grant goes to the first such candidate in round-robin order;
otherwise to the first candidate in round-robin order. Round-robin order
starts at the queue after the last granted one (queue 0 after reset). The
granted entry leaves its queue, its credit returns, it is written to its bank
at address written[b], and written[b] counts up. The sector's written counter
counts it.

Cutoff: in cycle t+11 the grant follows the rules above. At the edge that
ends t+11, cut[b] is set for the frame's bank.

Header, in cycle t+12: count = written[b], and the truncation flag is set if
dropped[b] is set or accepted[b] differs from written[b]. A truncated frame
is counted by the sector's truncated frame counter.

A frame has no length limit, because every misplaced pulse lengthens it, so
accepted[b] has no bound. It is kept exactly up to 255 and from then on only
as 256 or more. That keeps the compare exact, because written[b] never
passes 240, even after a lower cap is written into a fuller bank.

Reopen, at the edge that ends t+20: written[b], accepted[b], dropped[b] and
cut[b] are cleared.

Sector bank
-----------

Bank b of sector s is the SRAM ``g_sector[s].u_bank.g_bank[b].u_sram``, a
single-port 256 x 32 memory. A
grant in cycle k drives the write registers at the SRAM pins in cycle k+1, and
the memory is written at the edge that ends k+1. The drain of the frame reads
addresses 0 to count-1 at the edges that end t+13 to t+12+count. Each read
word is captured by a flop at the SRAM pins, then loaded into the output
register. Stored word: the output stub word.

Resets
------

Each domain has an active-low reset pin, asserted asynchronously.

* Logic that no other domain reads is reset asynchronously by a reset
  synchronizer and leaves reset at the second rising edge of its clock after
  the pin rises. In scan mode the synchronizer is bypassed.
* Registers that the other domain reads (link tables, link enables, the
  sector control register, counters and frame status), and the flops that
  load or step them (the counter steps of the link inputs and sector merges,
  the scheduler's ``frame_sync`` register and vote decision), have no
  asynchronous reset, so a reset cannot tear a value on its way to the other
  domain. They are cleared synchronously by a clear signal from a two-flop
  synchronizer without asynchronous reset, so both edges of the clear are
  timed and every bit clears at the same edge. The clear is active from the
  second rising edge after the pin falls to the second rising edge after it
  rises. The logic that writes those registers is held by the same clear.

Let E1, E2 and E3 be the first three rising edges of a domain's clock after
its reset pin changes. After the pin rises, the asynchronously reset logic
runs from E2: its registers first load at E3, so the first link words and
``frame_sync`` taken are those at the pins in the cycle that starts at E2.
The clear follows the pin: registers that it clears hold their reset values
after E3 when the pin falls, and count or load again from E3 when the pin
rises.

Core reset alone clears the datapath, the frame state and the core counters,
keeps the link tables, enables and sector control register, holds the sector
ports idle and ignores link words. Frames in progress are lost: they get no
cutoff, header or reopen. After release the core waits for the first
``frame_sync`` pulse, and the first frame is an acquire frame.

Reads of core-domain registers end with SLVERR while ``core_rst_n`` is low.
The pin itself sets a ``cfg_clk`` flag, without waiting for the clear, and
the flag passes a two-flop synchronizer. The response is decided when it is
loaded, three ``cfg_clk`` edges after the read is accepted, so a pin that is
low at the accepting edge always gives SLVERR. The interface description,
section Core reset and reads, gives the exact window.

Configuration reset alone clears the AXI slave, the link tables (every entry
invalid), the link enables (to all enabled) and the sector control register
(cap 240). The datapath keeps running and drops every stub as unmapped.
While ``cfg_rst_n`` is low, AXI ready and valid outputs are low.

Clocks
------

==========  ==========  ==========  ==========================================
Clock       Period,     Period,     Use
            155 MHz     175 MHz
==========  ==========  ==========  ==========================================
core_clk    6.45 ns     5.714 ns    datapath, SRAMs, counters, frame scheduler
cfg_clk     12.9 ns     11.428 ns   axi_slave, register_file, link tables
==========  ==========  ==========  ==========================================

``cfg_clk`` rising edges are aligned with every other ``core_clk`` rising edge
at the pins, so paths between the two clocks are timed as synchronous. The
integration must keep the skew between the two clock pins within 100 ps; the
constraints add this to the uncertainty of every path between the clocks.

The 175 MHz grade serves links of 5.6 Gb/s. It implements the fill-threshold
revision, as the Fill-threshold revision document describes it, and is the
level ``stub_router_175``. It differs from the 155 MHz fill-threshold
revision in the two periods above and in nothing else. In both grades,
``cfg_clk`` is ``core_clk`` divided by two, with the alignment and pin skew
given above, and in mode ``shift`` both clocks run at 40 ns through the same
chains. Every cycle count in this document holds in both grades, including
the 13-cycle header latency, and the full workload delivers 1,920 stubs per
frame in both, so the function is the same cycle for cycle. The port budgets
of the interface description stay the same in nanoseconds, as do the
corners, derates and clock uncertainty of sign-off, the static drop limit,
the routing layers, the outline, the pins and the supply straps.

Modes and scan
--------------

The modes are ``func`` and ``shift`` (scan shift at 25 MHz, both clocks at
40 ns in phase). Every register is a scan flop. ``scan_en`` selects shift and
is also the test enable of every clock gate. ``scan_mode`` bypasses the reset
synchronizers. ``scan_in[31:0]`` and ``scan_out[31:0]`` are the chains; in
the RTL the outputs are tied low, and the flow stitches the chains after
placement. ``cfg_clk`` flops have chains of their own.

Clock gating
------------

Every register group with a load enable (queue entries, table entries,
counters) is clocked through a ``clock_gate`` wrapper around the kit's
``sg13g2_slgcp_1``, with ``scan_en`` on its test enable.

Sizing
------

``BUFFER_DEPTH`` sets the group queues only, between 2 and 12. The merge
queues hold eight entries at any depth. A credit spent in cycle m on a granted word is
usable again in cycle m+6 (section Transport), so six credits keep one group at one
stub per cycle. Eight leave two spare, and keep the count a power of two.

Internal timing
---------------

These signals tie the units together. Cycle t is the last input cycle of the
frame concerned, and n the cycle in which a word is at the west pins.

=======================  ====================================================
Signal                   Meaning
=======================  ====================================================
frame_state.active       In cycle n+2: a frame was in progress at the pins in cycle n
frame_state.check        In cycle n+2: the word of cycle n has its tag checked
frame_state.tag          In cycle n+2: the tag value that it is checked against
frame_state.bank         In cycle n+2: the bank bit of the frame of cycle n
frame_event.cutoff       High in cycle t+11
frame_event.header       High in cycle t+12; the merge gives count and flag,
                         the bank latches the count, the formatter loads the header
frame_event.reopen       High in cycle t+20
frame_event.bank         The bank bit of the frame concerned, while any of the
                         three pulses is high
frame_event.number       The frame number, in cycle t+12
frame_event.newest_bank  In cycle k: the bank bit of the frame at the pins in
                         cycle k-6 (0 while no frame is in progress)
link s1_valid, s1_tag    In cycle n+1: valid word of an enabled link, and its tag
=======================  ====================================================

Each read_data output of a unit is registered on ``core_clk`` and follows
its read_select with one cycle of latency.
