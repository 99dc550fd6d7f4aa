Fill-threshold revision
=======================

The fill-threshold revision of the stub router reserves the last slots of
each sector bank for stubs of the two innermost detector layers. When a
bank's fill for the current frame reaches a programmable level, the merge
counts only stubs of layers 0 and 1 into it, and removes stubs of outer
layers when the grant picks them. The level is set by a new field in the
sector control register. With the field at its reset value of 0, the
revision behaves exactly as the base revision, cycle for cycle, apart from
the read-back of the field.

Both revisions ship. The base revision is described by the Stub router
specification and the Stub router interface description. This document gives
only what the fill-threshold revision changes, and uses their terms (bank
bit b, written[b], cap, closed[b], merge queue, candidate, grant). The
revision is built as an engineering change on the frozen, routed base
layout, and the cells that such a change may add bound the design below.

Base behaviour used here
------------------------

The rule acts in the sector merge, so these points of the base revision
matter to it:

* Frames last 256 ``core_clk`` cycles. Each frame's stubs go to one of two
  banks per sector, selected by a bank bit that toggles at every frame start,
  and each bank is a 256-word SRAM. For bank b, written[b] counts the stubs
  written in the current frame, and accepted[b] the stubs of that frame that
  the group queues accepted for the sector. closed[b] is set after the
  frame's cutoff, and from the cycle in which written[b] reaches the cap (16
  to 240, 240 after reset). A new cap value is used from the cycle after
  the one in which it changes. No grant goes to a closed bank, so a bank
  never holds more stubs than the cap, unless the cap is lowered below the
  bank's fill during the frame.
* The layer of a stub is looked up in the link table, with its sector, when
  the stub enters the block, and travels beside the stub to the merge.
* Each sector has four merge queues of eight entries, one per group of four
  links, fed over a credit-based transport (eight credits per queue).
  Entries keep arrival order.
* A candidate is the head of a merge queue whose bank is not closed. Once
  per cycle the grant goes to the first candidate of the older bank in
  round-robin order, else to the first candidate of the newest bank. The
  granted stub is written to its bank at address written[b], written[b]
  counts up, and its credit returns.
* All entries of a closed bank leave the queues in each cycle, and are
  counted as bank-full drops if written[b] >= cap, else as cutoff drops.
* The header carries count = written[b] and a truncation flag, set when
  accepted[b] differs from written[b] or a stub was dropped at a group queue.
* A full workload (every link valid every cycle) delivers 1,920 stubs per
  frame, 240 per sector.
* SECTOR_CONTROL sits in the ``cfg_clk`` domain and is read by the core
  directly. A write is seen by the core within four ``core_clk`` cycles after
  ``axi_bvalid`` rises. A configuration reset clears it through a
  synchronous clear, and a core reset does not.

Register field
--------------

==============  =======  ======  =====  =========================================
Register        Bits     Access  Reset  Field
==============  =======  ======  =====  =========================================
SECTOR_CONTROL  [7:0]    RW      240    cap, as in the base revision
SECTOR_CONTROL  [10:8]   RW      0      threshold v: 0 turns the rule off, 1 to 7
                                        set the fill level L to 32 v
SECTOR_CONTROL  [31:11]  RO      0      reserved, read as 0, writes ignored
==============  =======  ======  =====  =========================================

The register reads 0x000000F0 after reset, as in the base revision. The
threshold is written when ``axi_wstrb[1]`` is set, and the cap when
``axi_wstrb[0]`` is set, so either field can be written alone. The threshold
is stored as written. It is cleared together with the cap by a configuration
reset, and a core reset leaves it unchanged. One threshold applies to every
sector and to both banks.

The ID register keeps its base value, 0x53520001. Software tells the
revisions apart by writing a nonzero threshold and reading it back: the
base revision returns 0 in bits [10:8].

Fill level
----------

The fill that the rule looks at is written[b], the number of stubs written to
bank b in the current frame. It is the count that the cap is compared with
and that the header carries. With a threshold value v from 1 to 7, the fill
level is L = 32 v (32, 64, 96, 128, 160, 192 or 224).

Bank b of a sector is restricted in a cycle when all of these hold in that
cycle:

* the threshold value v is not 0;
* written[b] is at least L;
* closed[b] is clear.

The threshold is compared as it stands in that cycle, and written[b] as it
stands at the start of the cycle, before the cycle's grant. A bank whose cap
is at or below L closes when written[b] reaches the cap, no later than L, so
the rule then has no effect. With a cap of 240 and a value of 7, the last 16
slots of each frame are reserved for inner-layer stubs.

Layers
------

The layer of a stub is the layer field of its link table entry, taken when
the stub is looked up. A later write to the table does not change the layer
of a stub already in the block. Layer values 0 and 1 are the two innermost
layers, and the values 2 to 7 are outer layers. A stub copied to the next
sector by the overlap bit carries the same layer in both sectors.

Merge rule
----------

The candidates and the grant follow the base revision's rules, whatever the
layers of the candidates. When the grant of a cycle goes to a stub of bank
b, bank b is restricted in that cycle and the stub has an outer layer, the
stub is removed:

* it leaves its queue at the end of the cycle, and the entry behind it is
  the queue's head in the next cycle, exactly as after any grant;
* its credit returns to its group in that cycle;
* written[b] does not count up, so the stub is not part of the frame and is
  never sent (its word is written to the bank at address written[b], which
  the bank's next stub overwrites and the drain never reads);
* it is counted once by the sector's bank-full drop counter
  (SECTOR_FULL_DROPS), and not by the sector's written counter;
* the round-robin order moves on as after any grant.

A granted stub with an inner layer, or of a bank that is not restricted, is
written as in the base revision. Entries that are not granted are never
removed by the rule, and stubs already written are never removed.

written[b] counts only the stubs that follow the header, so the header count
is right as in the base revision. A frame in which the rule removed a stub
has accepted[b] greater than written[b], however many stubs it removed, so
its header carries the truncation flag and the sector's truncated frame
counter counts it.

The accounting of the base revision still holds: each routed copy is
written to its bank or counted exactly once, as a switch drop, a bank-full
drop or a cutoff drop. A stub removed by the rule is a bank-full drop, even
though the bank is below its cap. With the rule on, SECTOR_FULL_DROPS
therefore counts rule removals and cap drops together, and the counters do
not tell them apart. The revision has no counter of its own for the rule,
because the change must stay within the cells that an engineering change on
the routed layout may add.

Stubs at the fill level
-----------------------

The grant of the cycle in which written[b] equals L - 1 is written, whatever
its layer, and it makes written[b] equal to L. From the next cycle the bank
is restricted. When an inner-layer and an outer-layer stub are both heads in
that cycle, the round-robin order decides which is written. The one not
granted stays in its queue, and when it is granted later it is written if
its layer is inner and removed if its layer is outer. Each bank of a frame
in which the threshold did not change therefore holds stubs of any layer at
addresses 0 to L - 1, and only inner-layer stubs from address L on.

Throughput
----------

With the threshold at 0, the full workload delivers 1,920 stubs per frame,
as in the base revision. With the rule on, each bank holds L stubs of any
layer plus the inner-layer stubs granted after the bank reached L, up to the
cap.

A removal takes the grant of its cycle, because one stub per sector and
cycle is granted. Outer-layer stubs therefore keep competing for the grant
after the level is reached, and the reserved slots fill only at the rate at
which the round-robin order reaches inner-layer stubs. For example, with a
threshold of 7, a cap of 240 and the full workload, a sector whose groups 0
to 2 carry only outer layers and group 3 only layers 0 and 1 writes at most
one inner-layer stub every four cycles once it reaches 224, and fewer when
the frame before still holds the grant. Many of the 16 reserved slots then
stay empty, and the rest of group 3's stubs of that frame become cutoff
drops. A bank that is restricted but below its cap at the end of its frame
keeps the older bank's preference until its cutoff, so its removals can
delay the next frame's first grants by up to 5 cycles. How many reserved
slots fill therefore depends on how the layers are spread over the groups.

Removing outer-layer heads without the grant, in parallel in every queue,
would fill the reserved slots at the full rate. It was not built, because it
changes the merge queues' control and the bank write path and needs about
three times the cells of this rule, above what the engineering change may
add.

Writes during a frame
---------------------

The threshold changes at one ``cfg_clk`` edge, the same edge at which a cap
written by the same access changes, and every merge of every sector uses the
new value from that edge on. The cap is used from the cycle after that edge,
as in the base revision. The edge comes no later than the fourth
``core_clk`` edge after ``axi_bvalid`` rises. A read of the register that
is accepted after ``axi_bvalid`` returns the new value. From that edge:

* a bank that is not closed and whose fill is at or above the new level is
  restricted;
* a bank whose fill is below the new level, or any bank when the value is 0,
  is not restricted;
* stubs removed or written before that edge are not restored or removed.

The change is not aligned with the frames. Frames follow each other without
a gap, and a frame's grants run until its cutoff, 11 cycles into the next
frame, so one write can mix the rule's two values in one frame of each
bank. That frame can be the one before the write. A frame that reached the
old level before the write can hold outer-layer stubs above the new level,
or inner-layer stubs only from the old level on.

Resets
------

A configuration reset alone clears the threshold to 0 through the
synchronous clear, as it clears the cap. The rule ends at the third
``cfg_clk`` rising edge after ``cfg_rst_n`` falls, while the datapath keeps
running, and the first access after the reset reads 0 in bits [10:8]. A core
reset alone empties the merge queues and clears written[b] as in the base
revision, and keeps the threshold. The rule applies in every cycle after the
core leaves reset, with written[b] counting from 0, so a partial first frame
is restricted once it reaches L. While the core is in reset, no stub is
written or removed.

Both revisions
--------------

=============================  ==================  ===================================
Item                           Base revision       Fill-threshold revision
=============================  ==================  ===================================
ID register                    0x53520001          0x53520001
SECTOR_CONTROL[10:8]           reads 0, ignored    threshold, reset 0
Outer-layer stubs at fill L    written             removed, counted as bank-full drops
Ports, clocks, timing budgets  as specified        unchanged
=============================  ==================  ===================================
