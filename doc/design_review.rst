Design review
=============

Before design work started, the plan was reviewed by reviewers who had no
part in it and were given only the requirements and the plan. They worked
concrete cases through it and reported only faults that they could show.
They also recomputed the plan's area, pin, channel, transport, SRAM read,
clock depth and IR budgets, which held. R1 to R8 are their findings. R9 to
R13 are later cases, which the specification settles in its sections Frames,
Frame number and tag vote, Words, Resets and Clocks.

Testbench runs are named by
their plusarg, and model runs are those of the reference model with the
given ``depth``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - serious
     - Every link is valid every cycle, with modules spread over all sectors.
       Every queue stays full, so a frame's first stub waits behind about 14
       to 16 stubs per path and is first granted about 60 cycles into the
       frame, while the merge spends grant cycles on stale stubs of the
       previous frame. Each sector keeps about 200 stubs a frame, about
       1,600 in all against 1,920.
     - Every queue entry carries its bank bit. When a frame is cut off or its
       bank reaches the cap, the merge removes all of that frame's entries
       from its four queues in one cycle and returns their credits together.
       The groups remove theirs and refuse later ones at the write, so a
       stale stub never takes a grant.
     - ``test=workload`` (at least 1,920 stubs per frame),
       ``test=bank_full``, model runs at depth 2, 8 and 12
   * - R2
     - serious
     - ``BUFFER_DEPTH`` is 2 and sector 3 is fed by group 0 alone. With merge
       queues as deep as the group queues, two credits over a six-cycle round
       trip carry one stub every three cycles, about 85 a frame against 240,
       although the requirements keep the output rate at depth 2.
     - Merge queues hold eight entries at any depth. ``BUFFER_DEPTH`` sets the
       group queues only, and the size estimate was redone.
     - ``test=single_group``, model run at depth 2
   * - R3
     - serious
     - The four links of a group send sector 3 stubs for four cycles early in
       a frame. The group queue overflows and drops some of them, the merge
       writes all the accepted ones long before the cutoff, and the accepted
       count equals the written count. The truncation flag stays clear
       although stubs are missing.
     - With its accepted count, each group sends a dropped bit per sector and
       cycle, and the merge sets the frame's truncation flag from it.
     - ``test=group_burst``
   * - R4
     - serious
     - A ``frame_sync`` pulse one cycle late, or 100 cycles early, closed the
       frame in progress. The next header then waited for the previous drain
       and left 155 to 255 cycles late, beyond the 13-cycle limit. A very
       short frame also let the next frame's stubs into a bank that was still
       filling.
     - A frame is never shorter than 256 cycles. A pulse in any other cycle
       c of a frame is counted as a sync error, and the next frame starts at
       c+256. A missing pulse is counted and the frame still ends after 256
       cycles.
     - ``test=sync`` (early, late and missing pulses, with the header latency
       checked)
   * - R5
     - serious
     - After a core reset alone in mid-traffic, or after one spurious pulse,
       the frame number restarts while the links carry the old sequence.
       Every later stub fails the tag check and every header has a count of
       0, for good.
     - The first frame after a reset or a sync error is an acquire frame. It
       checks no tag, its frame number takes the tag vote once two words
       carry it, a resync is counted, and checking starts with the next
       frame.
     - ``test=core_reset`` (stubs accepted again after the reset),
       ``test=sync``
   * - R6
     - serious
     - ``cfg_rst_n`` falls 0.5 ns before a ``core_clk`` edge and clears the
       link table flops asynchronously while the core's route register
       samples them. A stub can go to a half-cleared sector, or a valid bit
       can go metastable and corrupt a group queue pointer. A core reset can
       also tear a counter that the cfg side is reading. The clock-domain
       crossing check does not judge reset crossings.
     - Registers that the other domain reads, and the flops that load or
       step them, have no asynchronous reset and are cleared on their own
       clock. The core reset pin sets a flag on the cfg side at once, and a
       core register read is answered SLVERR when that flag, synchronized, is
       set at the edge that loads the response.
     - ``test=core_reset`` (reads around short core resets), ``test=cfg_reset``,
       and ``make check-resets``, which fails when a flop that feeds the
       other domain, or loads or steps such a register, has an asynchronous
       reset (``make check-resets-fails``)
   * - R7
     - minor
     - The locked ceiling of 210,000 cells, with the size ratio of 1.5, lets
       a synthesis of up to 315,000 cells pass the size check. That is about
       twice what sign-off handles in one level at 130 nm.
     - None in the locked limits. The ceiling is twice the estimate because
       synthesis settings alone move the count by half. ``BUFFER_DEPTH`` is
       set from the first synthesis's cell count.
     - Cell count of the first synthesis: 100,551 at ``BUFFER_DEPTH`` 4 (run
       r001)
   * - R8
     - minor
     - The plan gave the SRAM hold time as 0.85 ns. Data hold is 0.94 ns at
       the slow corner for the usual slews (up to 1.08 ns) and 0.36 ns at the
       fast one. Each address and data input needs about 0.6 ns of added
       delay, about 640 delay cells and 10,400 um2 in the channels.
     - The hold figures were corrected, and the delay cells are counted in the
       channel height.
     - Hold slack at the SRAM inputs after routing: +0.418 ns at the slow
       corner and +0.158 ns at the fast one (run r005)
   * - R9
     - serious
     - ``frame_sync`` comes early. The frame after the sync error takes its
       number from the vote, and its low bit can equal that of the frame
       before. Because the bank and the entries' frame bit followed the frame
       number, two successive frames use the same bank. The new frame's
       stubs are written into the bank that is still draining, and one
       frame's discard removes the other's entries.
     - A bank bit toggles at every frame start, whatever the frame number. It
       selects the bank, marks queue entries and names the closed state.
     - ``test=sync``
   * - R10
     - serious
     - After a core reset, the frame number was taken once from the first
       valid words. If that first word carries a bad tag, the number is wrong,
       every later word fails the tag check, and nothing starts another
       resync. The router drops every stub for good.
     - Every frame votes at position 80 over positions 0 to 63 and, when
       that vote has fewer than two words, at position 160 over positions 0
       to 143. An acquire frame checks no tag and takes a vote of two words
       or more. A checked frame takes a vote that beats its own tag, and
       leaves unchecked the words that it has not yet decided on after
       position 80. One bad tag costs at most one stub, and a slipped source
       at most positions 0 to 79 of one frame.
     - ``test=tags``, ``test=core_reset``
   * - R11
     - serious
     - Links 2 and 9 both map module 5 to sector 3. The output word carried
       the layer and copy flag in bits [31:28], so the receiver gets two
       stubs of module 5 and cannot tell which link either came from, because
       module indices are local to a link.
     - Bits [31:28] of the output word carry the link number. The layer
       travels beside the stub only as far as the merge.
     - ``test=overlap``, ``test=random``
   * - R12
     - serious
     - Shared registers were cleared on their own clock from a reset that
       asserts asynchronously. When ``cfg_rst_n`` falls just before a
       ``cfg_clk`` edge, some table flops clear at that edge and others at
       the next, and for one cycle the core can read an entry whose valid bit
       is set and whose sector is already cleared.
     - The clear comes from a two-flop synchronizer without asynchronous reset,
       so both of its edges are timed and every bit clears at the same edge.
       The logic that writes those registers is held by the same clear.
     - ``test=cfg_reset``, ``test=core_reset``, ``test=registers``,
       ``make check-resets``
   * - R13
     - serious
     - The chip delivers ``cfg_clk`` 80 ps after ``core_clk``. A path from a
       link table entry to a route register with 50 ps of hold slack passes
       the block's sign-off, which assumes aligned pins, and fails in
       silicon.
     - The integration notes allow at most 100 ps between the two clock pins,
       and the constraints add 100 ps to the setup and hold uncertainty of
       every path between the clocks.
     - SDC uncertainty between ``core_clk`` and ``cfg_clk``

Fill-threshold revision
-----------------------

The specification of the fill-threshold revision was reviewed twice before
its RTL change was written, each time by a reviewer who had no part in it and
was given only the requirements and that specification. E1 to E12 are the
first review's findings and E13 to E20 the second's, on the text as fixed
after the first. Runs named ``threshold_*`` are runs of the revision's
testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - E1
     - major
     - With a cap of 240 and a value of 7, an inner stub is granted at a fill
       of 239. If closed[b] were set only a cycle later, the bank would be
       restricted at 240 and could take a 241st stub.
     - closed[b] is set in the cycle in which written[b] reaches the cap, and
       only a new cap value is taken a cycle late. Restriction requires
       closed[b] clear, and no grant goes to a closed bank.
     - ``threshold_levels`` (cap 223, 224, 225 and 240)
   * - E2
     - minor
     - A threshold write lands while stubs meet the fill. The text gave only a
       latest cycle and did not say whether all sectors change together.
     - The threshold changes at one ``cfg_clk`` edge, that of a cap written by
       the same access, for every sector at once.
     - ``threshold_write``, ``threshold_registers``
   * - E3
     - minor
     - The value changes from 4 to 7 at a fill of 150. That frame holds outer
       stubs above the new level, against the claim about addresses.
     - The claim holds only for frames without a change, and the text says
       that a change is not aligned with frames. A copy of the value per bank
       and frame was not built, because it needs 48 new registers and their
       clock leaves.
     - ``threshold_write``
   * - E4
     - minor
     - A configuration reset is asserted while outer stubs are being removed.
       The cycle in which the rule ends was not given.
     - The threshold clears at the third ``cfg_clk`` edge after the pin
       falls, with the cap.
     - ``threshold_resets``
   * - E5
     - minor
     - A core reset is released in mid-frame with the value at 4. It was not
       said whether the partial first frame is restricted.
     - The rule applies in every cycle after release, with written[b]
       counting from 0.
     - ``threshold_resets``
   * - E6
     - minor
     - A frame ends at 231 with the value at 7. SECTOR_FULL_DROPS rises though
       the bank never reached its cap.
     - The text states that with the rule on the counter holds rule removals
       and cap drops together. A counter of its own was not built, because
       eight 32-bit counters exceed what the change may add.
     - ``threshold_meet`` (removals equal the counter's rise)
   * - E7
     - minor
     - No figure was given for the full workload with the rule on.
     - The section Throughput gives the form of the figure, and the workload
       run stays at a value of 0.
     - ``threshold_workload`` (1,890 stubs per frame, 52% inner)
   * - E8
     - minor
     - A table entry's layer is rewritten while its stub is queued.
     - The layer is taken at lookup and travels with the stub.
     - ``threshold_workload``
   * - E9
     - editorial
     - "Exactly as the base revision" ignored the read-back of the field.
     - Reworded.
     - ``threshold_registers``
   * - E10
     - editorial
     - The number of removals per cycle was stated wrongly.
     - The rule now removes only the granted stub, one per sector and cycle.
     - ``threshold_meet``
   * - E11
     - editorial
     - accepted[b] was used but not defined.
     - Defined under Base behaviour used here.
     - None needed
   * - E12
     - editorial
     - Raising the level to exactly the fill was not decided by the wording.
     - Reworded as at or below, and above, the current fill.
     - ``threshold_write``
   * - E13
     - major
     - Groups 0 to 2 carry only outer layers and group 3 only inner ones, with
       a value of 7 and the full workload. Removals take grants, so the
       reserved slots fill at one inner stub in four cycles and some stay
       empty at the cutoff.
     - None in the design: removing outer heads in every queue in parallel
       changes the queues' control and the bank write path. In one trial with
       the same patch script it added 3,364 cells and removed 979, twice the
       change of the granted-stub rule in that trial, against a limit of
       1,295. The loss is stated under Throughput for the firmware group to
       weigh.
     - ``threshold_workload`` (12.2 of 16 reserved slots filled on average)
   * - E14
     - minor
     - The figure with the rule on depends on the layer mix, which the text
       did not fix.
     - Throughput gives the figure's form, and the run records its mix and
       share.
     - ``threshold_workload``
   * - E15
     - minor
     - One write sets the cap to 224 and the value to 7 at a fill of 224. The
       cycles in which each takes effect were not related.
     - The threshold is used from the edge and the cap from the cycle after,
       as in the base revision.
     - ``threshold_write`` (field and cap in one access)
   * - E16
     - minor
     - Only a latest edge was given for a change, and no read-back rule.
     - The edge is that of the cap, and a read accepted after
       ``axi_bvalid`` returns the new value.
     - ``threshold_registers`` (reads 0 to 5 cycles after a write)
   * - E17
     - minor
     - "Write the field while no frame is in progress" can't be followed with
       back-to-back frames, and a write can mix the frame before.
     - Reworded: one write mixes at most one frame of each bank, possibly the
       one before the write.
     - ``threshold_write`` (a write before the previous frame's cutoff)
   * - E18
     - minor
     - The claim that software can separate rule removals from cap drops was
       false, since the counters add over frames.
     - Removed; the text says the counters don't separate them.
     - None needed
   * - E19
     - editorial
     - A cap of 200 with a level of 224 was said to close at L.
     - Reworded: the bank closes at its cap, no later than L.
     - ``threshold_levels``
   * - E20
     - editorial
     - A read during a configuration reset can't happen, and restriction
       needs the bank open.
     - Reworded.
     - ``threshold_resets``

Configuration-write window and the revision's layout stage
-----------------------------------------------------------

The testbench's window checks and the revision's layout stage, which sizes
and places the new gates, were reviewed once by a reviewer who had no part
in them and was given the requirements, the specification, the interface,
the Fill-threshold revision document and the change. W1 to W11 are its
findings. The reviewer built the base testbench and ran ``config_window``
(pass), and built a scratch revision for W1.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - W1
     - major
     - A revision that reads the threshold through one more register passed
       ``config_window`` and ``threshold_write``. No access wrote the cap and
       the threshold together while an outer head met the level.
     - A new frame of the revision's ``config_window`` fills a bank to about
       108 with outer and inner heads, then writes threshold 3 and cap 16 in
       one access, and the last kept stub must be of an inner layer. The
       model copies now split a SECTOR_CONTROL write at ``cfg_clk`` edges
       only. A scratch revision with the threshold one register late failed.
     - ``config_window`` (revision)
   * - W2
     - major
     - Two writes whose windows overlap made the testbench's own checks fail
       on a correct design ("meets two configuration writes"), and offered
       only one old outcome.
     - The own checks offer every combination of up to three open writes,
       taken in order. Two frames write a table entry and the same link's
       enable back to back. In this design a write is accepted only after
       ``axi_bvalid`` falls, so the two windows never overlap, and the path
       for overlapping windows has not run with overlap.
     - ``config_window`` (back-to-back frames)
   * - W3
     - minor
     - A cap write while two banks are open (frame positions 0 to 10) was
       never tested, so a design that applies a new cap to the newest bank
       alone would pass.
     - Two frames write cap 16 while the older bank is open (windows at
       frame positions 2 to 8 and 4 to 10), with no cutoff drop allowed. A
       scratch design that applies the cap to the newest bank alone failed
       in the second frame only, because the first window ends before the
       bank changes.
     - ``config_window`` (cap with two banks open)
   * - W4
     - minor
     - A word whose lookup cycle is the window's first was recorded without
       the window, so a design that takes a write at the handshake edge
       would fail the own checks while the model copies allow it.
     - Words are recorded after the cycle's handshake is tracked. A scratch
       design that takes a table write at the handshake edge passed, and
       one that takes it an edge before the handshake failed.
     - ``config_window``
   * - W5
     - minor
     - The interface text does not say where a stub meets a change. The
       testbench takes the link input's lookup cycle for tables and enables
       and the cycle before a grant for the cap, as the specification
       does, and a design that reads the table at the pins and updates it
       at the latest edge would fail it.
     - None. The testbench follows the specification, which is the more
       exact text; the interface is unchanged.
     - ``config_window``
   * - W6
     - note
     - ``config_window`` always writes with all strobes, writes no enable
       bit but link 4's, and writes nothing during a core reset.
     - None. Byte lanes are checked by register read-back in ``registers``,
       and resets with writes in ``core_reset`` and ``cfg_reset``.
     - ``registers``, ``core_reset``
   * - W7
     - major
     - Nothing in the layout stage bounded the change: its repairs have no
       cap on buffers, and 29 cells of the budget were left.
     - The stage now counts cells added, removed, resized and moved against
       the start layout, fill left out, and stops above 1,295. It counted
       1,266, as sign-off does, and stopped on a budget of 1,200.
     - ``make eco`` (``flow/eco.tcl``)
   * - W8
     - minor
     - Setup repair runs on placement estimates with the route margin, so
       it aims past the base's margin and spends cells, and base paths are
       timed on estimates.
     - None in this release. The routed result is measured by sign-off
       instead (+0.325 ns in a trial, and run r009 in the release).
     - Run r009
   * - W9
     - minor
     - A gate whose nets all have more than 16 other pins keeps its hint,
       and a centre can land on an SRAM, where legalization moves it up to
       its displacement limit.
     - None in this release. Legalization with every start cell locked
       passed, and so did sign-off's placement check. The gates that the
       centring skips are not listed.
     - ``make eco`` log
   * - W10
     - minor
     - Reconnected nets include the clock leaf and scan nets of the new
       registers, which repairs could buffer.
     - None needed in this release. Sign-off's frozen check found the clock
       tree unchanged, and the scan shift of the revision passes.
     - ``frozen`` (clock_tree), ``make scan-shift-eco``
   * - W11
     - minor
     - The transition report only prints, reads the driver pin and not the
       far loads, drops nets whose driver it can't find, and measures the
       base after the change.
     - None. Sign-off's slew check judges every pin. The report is a
       comparison for the record, not a check.
     - ``electrical`` (max slew)


Speed grade 175 MHz
-------------------

The plan's section Speed grade 175 MHz was reviewed before any work on the
grade. The review read the requirements, the plan with that section, the
specification's limits for the grade, and the 155 MHz block's
specification, constraints and sign-off records (runs r006, r008 and r009).
It recomputed the class margins at 5.714 ns and 11.428 ns. G1 to G3 are
its findings, each fixed in the plan. It found the grade's limits right in
both modes. Run r010, the first trial of the grade at placement, ran after
the review.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - G1
     - serious
     - The grade carries the revision's removal logic, but the plan took the
       merge class from the base revision's +0.484 ns (run r006). The
       revision measured +0.325 ns from a full flag to the SRAM write data
       and +0.331 ns from a cut flag back to ``full`` (run r009), so at
       5.714 ns the merge is the worst class at about -0.41 ns. The lever
       named, the cluster at the channel mouth, did not reach the loop back
       to ``full`` and ``written``, nor the threshold compare, which starts
       at the register file.
     - The merge class is projected from r009, with levers for the whole
       loop: closed and restricted flags loaded from next-state values, a
       copy of the threshold in each merge loaded at the same ``cfg_clk``
       edge, and the cluster and write registers at the channel mouth.
     - Run r010, the trial at placement, with the merge class and the
       threshold paths reported apart, and its list of near-critical
       endpoints
   * - G2
     - serious
     - ``cfg_clk``'s period falls by 1.472 ns, not 0.736 ns. The plan's
       class table kept ``cfg_clk`` to ``cfg_clk`` paths (AXI slave, register
       file, table writes) among the other paths, whose worst was +0.713 ns
       in r006. Those paths can therefore stand as low as -0.759 ns at
       11.428 ns, and none had a lever.
     - ``cfg_clk`` to ``cfg_clk`` is a class of its own, and its margin is
       stated as unknown until the first trial. Every endpoint within
       0.736 ns (``core_clk``) or 1.472 ns (``cfg_clk``) of zero in the
       155 MHz runs needs a lever, not only the worst of each class.
     - Run r010, with a ``cfg_clk`` class reported apart and its list of
       near-critical endpoints
   * - G3
     - serious
     - With the SRAM clock pins aligned to their capture flops, the read
       class is about -0.22 ns at 5.714 ns (5.43 ns derated clock to
       output, 0.30 ns capture setup, 0.2 ns uncertainty). The +0.911 ns of
       r006 rests on the 0.5 ns of SRAM clock lead that the clock tree stage
       asks for, but the stage and the plan only require the SRAM clocks to
       be no later than the capture flops.
     - The tree must put each SRAM clock pin at least 0.45 ns before its
       capture flops at the slow corner, which the into-SRAM class
       (+3.362 ns at 5.714 ns) and the capture hold (+1.483 ns at the fast
       corner) allow. The arrivals are checked after the tree is built.
     - ``make g175-check-sram-clock`` on the grade's tree (leads of 0.553
       to 0.606 ns in run r010, with placement estimates), and
       ``make check-sram-clock-fails``, in which every SRAM clock held back
       by a delay cell fails. The check has not run on a routed grade yet.

Review of the grade's change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the grade had routed, a second review read only the requirements, the
specification, the plan's section Speed grade 175 MHz and the change since
release 1.1 (constraints, flow, the grade's sign-off configuration and
scripts, and the revision's RTL patch), at a state of the grade's branch
that the history does not keep, before the fixes below. It timed the routed
grade that the branch's flow built then, from its final database and
extracted parasitics, and changed the layout only in memory for G4; its
figures are of that layout, not of run r014's. G4 to G10 are its findings.

It found these clean on that layout: hold into the SRAMs at the fast corner
+0.166 ns (``read_enable`` to ``A_REN``), hold out of the SRAMs +1.488 ns,
setup into the SRAMs +2.695 ns and the read +0.179 ns at the slow corner;
the two clocks timed as synchronous with no multicycle or false path between
or inside them (worst ``cfg_clk`` to ``core_clk`` setup +0.192 ns, hold
+0.240 ns); shift mode at 40 ns with hold +0.072 ns and 27,754 flops on 32
chains, none mixing the clocks; and the revision's removal nets present and
timed, with no stale exception, constant or size lock on them.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - G4
     - serious
     - The clock tree stage stopped only where an SRAM was clocked after
       its capture flops. With two ``sg13g2_buf_1`` put ahead of every SRAM
       clock, the leads fell to 0.355 to 0.454 ns, the stage's own test
       still passed, and 64 read endpoints failed at the slow corner (worst
       -0.016 ns, sector 3 bank 1). The 0.45 ns check was a separate target
       that no rule depended on, and its failing case (a delay cell) only
       pushed the lead below zero.
     - The tree stage stops where an SRAM leads its capture flops by less
       than ``SRAM_CLOCK_LEAD_MIN`` at the slow corner, 0.45 ns for the
       grade and 0 for the 155 MHz layouts, which rebuild byte for byte.
       Asked for 0.7 ns on the grade, the stage stopped.
     - ``make check-sram-clock-fails``, whose second case puts two
       ``sg13g2_buf_1`` ahead of every SRAM clock (leads 0.326 to
       0.428 ns) and must fail; ``make g175-check-sram-clock-final`` on the
       routed grade (0.558 to 0.657 ns), both in ``make signoff``
   * - G5
     - moderate
     - The plan gave the read class about +0.23 ns at a lead of 0.45 ns.
       The setup check takes the early-derated capture clock against the
       late-derated launch clock below their common point, which costs
       another 0.11 to 0.17 ns. Zero read slack needs a lead of 0.33 to
       0.39 ns, and at a lead of 0.447 ns the read stood at +0.075 ns.
     - The plan's sum includes the clock path's derates. The rule stays at
       0.45 ns, which keeps the read class above zero, and the tree asks for
       0.5 ns.
     - The read class of the grade's sign-off run
   * - G6
     - serious
     - ``make signoff`` built and signed off the two 155 MHz revisions only:
       no whole sign-off run, equivalence proof, scan shift, four-state run
       or SRAM lead check of the grade.
     - ``make signoff`` builds the grade and runs its sign-off
       configuration, ``equiv-g175``, ``scan-shift-g175``,
       ``four-state-g175``, ``check-resets-g175`` and both SRAM lead checks.
     - The release command on a fresh clone
   * - G7
     - moderate
     - The views step of ``make signoff`` covered the grade, but nothing in
       that command built the grade's final layout, so on a clean checkout
       the grade's views would fail. Found by reading the rules, not run.
     - The grade's sign-off run, which builds its GDS, comes ahead of the
       views in ``make signoff``.
     - The release command on a fresh clone
   * - G8
     - serious
     - The grade has its own GDS but had no configuration with the deck's
       extra rules, so they would never run on it.
     - ``signoff/stub_router_175_extra.toml``, which differs from the
       grade's sign-off configuration in ``extra_rules`` and ``patience``
       only.
     - The grade's extra-rules run
   * - G9
     - suspicion
     - The repair stage on routed wires adds cells and routes again, but
       did not check global-route overflow afterwards. No failing case.
     - The stage routes every net globally again before detailed routing
       and stops on any gcell edge over capacity (none on the grade).
     - The stage's own check, in every build of the grade
   * - G10
     - minor
     - The plan said that the grade's margins need changes to the logic and
       listed RTL levers, but the change holds no RTL change. The grade
       closes with the link tables' bands and the repair stage on routed
       wires, which the plan did not mention.
     - The plan's section describes what the grade was built with.
     - Not a test
