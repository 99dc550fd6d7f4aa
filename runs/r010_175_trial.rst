r010: trial of the 175 MHz grade
================================

The 175 MHz grade is the fill-threshold revision's RTL built by the whole
flow with core_clk at 5.714 ns and cfg_clk, its divide-by-two, at
11.428 ns. This trial synthesized the patched copy at those periods with
the project's synthesis settings, placed it on the 155 MHz floorplan
(``make g175-place`` into ``build/g175``) and timed it at the slow corner
by path class. It also sorted the endpoints of the 155 MHz sign-off runs
r008 and r009 that the shorter periods take below zero. The figures come
from commit bf572be, run with four layout and synthesis threads. The RTL
is unchanged.

One constraint file for both grades
-----------------------------------

The constraints now read the func periods as ``CORE_PERIOD`` and
``CFG_PERIOD``, Tcl or environment variables, and stop when either is
missing or cfg_clk is not twice core_clk. Each sign-off configuration gives
them as vars of its own func mode, and make passes 6.45 and 12.9 ns, or the
grade's periods, to synthesis and every layout stage.

A sign-off run of the sdc check with ``signoff/stub_router.toml`` on release
1.1's routed base (its DEF and netlist copied into ``build/``) passed 21 of
21 items, and its effective constraints equal those of run r008 byte for
byte in all six mode and corner sessions. The grade's early run on its
placed DEF (``make g175-early``) passed lock, exceptions, constrained and
sdc (21 of 21) against the locked limits of the grade. Its effective
constraints differ from r008's in the two periods and the reset pins'
maximum delay (5.714 ns) alone, once the reference pins and propagated
clocks that an early run leaves out are set aside.

The 155 MHz layouts do not change, but their input hashes do. Every stage
from floorplan to final hashes one more line (``periods 6.45 12.9``) and
new contents of ``constraints/stub_router.sdc`` and ``flow/settings.tcl``,
and the floorplan stage also of ``flow/floorplan.tcl``. Synthesis hashes
the periods, the constraints and ``tools/synth.tcl`` anew, and the
revision's layout stage and the views hash the constraints and settings.
Rebuilt from these hashes, the base came out equal to r008's build: the
synthesized netlist, the DEF of every stage from floorplan to final, and
the final netlist, constraints and parasitics, at four threads where
release 1.1 ran at eight. The revision's layout stage, the GDS and the views
were not rebuilt.

Synthesis
---------

======================  ==================  ==================  ==================
Figure                  Base, 6.45 ns       Revision, 6.45 ns   Grade, 5.714 ns
                        (r008)              (r009)              (r010)
======================  ==================  ==================  ==================
Synthesized cells       104,499             104,887             105,101
Flops                   27,750              27,754              27,754
Buffers                 6,411               6,360               6,296
Cell and SRAM area      2,896,302 um2       2,903,128 um2       2,897,864 um2
Scan-inserted area      2,507,987 um2       not derived         2,509,606 um2
Layout estimate         met, 0.04 ns left   met, 0.13 ns left   missed by 0.02 ns
======================  ==================  ==================  ==================

Cells count without the SRAMs, as sign-off counts them. The grade has 214
cells (0.2%) more than the revision. Its scan-inserted area is 1,619 um2
over that of the frozen netlist, so the floorplan warns that the netlist
asks for a core 1.44 um wider than the frozen 2,893.92 um. The outline stays
frozen, which puts utilization at 58.04%. The synthesis estimate ends on the
SRAM read (``A_DOUT`` to ``read_data``), which it times with aligned clocks.

Placement
---------

The grade is placed on the 155 MHz floorplan: die, rows, SRAM positions and
orientations, channels and the power grid's geometry equal those of
r008's placed layout, and all 979 pins stand where r008 has them.
``make g175-check-floorplan`` passed its nine checks (60.9% of the free area
placed, 32 scan chains). Placement reached 3,432,802 um2 (r008: 3,430,592)
with 125,772 instances, and its congestion estimate left one gcell edge one
track over, as r008's left two.

``make g175-place-timing`` timed the placed database at the slow corner with
ideal clocks (``scripts/slack_table.tcl``) and sorted the endpoints with
``scripts/timing_classes.py``. The clock tree stage was then run too, and
its database timed the same way with propagated clocks. Both use the
flow's wire estimates from placement. The 155 MHz figures are the sign-off
classes of r008 and r009. The near columns count their endpoints within
0.736 ns (captured by core_clk) or 1.472 ns (captured by cfg_clk) of zero.

=================================  ========  ========  ==============  ==============  ========  ========
Class                              Placed    Tree      r008, 6.45 ns   r009, 6.45 ns   Near      Near
                                   5.714 ns  5.714 ns  sign-off        sign-off        r008      r009
=================================  ========  ========  ==============  ==============  ========  ========
Link inputs                        +1.245    +0.699    +1.945          +1.939          0         0
AXI inputs                         +3.933    +3.807    +4.950          +4.950          0         0
Link table lookup                  +0.314    +0.486    +0.334          +0.457          13        5
Group switch to merge transport    +0.344    +0.450    +0.847          +0.836          0         0
Merge loop to full and written     +0.487    +0.767    +1.579          +0.331          0         49
Merge to bank write                +0.421    +0.482    +0.484          +0.325          29        68
Merge to drop counts               +0.146    +0.319    +0.696          +0.407          1         8
Merge, other (queue clock gates)   +0.435    +0.521    +0.640          +0.601          2         5
Threshold to merge (cfg_clk)       +0.237    +0.794    none            +0.592          0         9
Cap to merge (cfg_clk)             +0.674    +0.496    +1.086          +0.538          0         5
Scheduler to bank clock gates      +1.034    +0.459    +0.713          +0.785          1         0
Into the SRAMs                     +4.586    +3.332    +4.098          +4.098          0         0
Out of the SRAMs                   -0.223    +0.124    +0.911          +0.911          0         0
Output ports                       +1.486    +1.109    +1.965          +1.968          0         0
cfg_clk to core_clk, other         +0.211    +0.239    +0.714          +0.715          1         1
core_clk to cfg_clk                +2.752    +3.548    +3.873          +3.866          0         0
cfg_clk to cfg_clk                 +4.563    +3.982    +5.130          +5.176          0         0
Event counters                     +0.202    +0.422    +0.883          +0.869          0         0
Reset recovery                     -0.138    +0.339    +1.340          +1.336          0         0
Other core_clk paths               +0.124    +0.409    +0.730          +0.710          1         1
All classes                        -0.223    +0.124    +0.334          +0.325          48        151
=================================  ========  ========  ==============  ==============  ========  ========

Every endpoint of the near columns is listed, by run and class, in
``r010_near_critical.tsv``. In r009 the merge's loop ends on ``written``
(41) and ``full`` (8), from ``cut``, ``full``, ``written`` and the queue head
positions. The bank write ends on ``pin_data`` (53) and ``pin_address``
(14) of the SRAM input registers, and on one address clock gate. The
threshold paths end on ``full_drop_step`` (6) and ``written`` (3), and the
cap paths on ``full``.

Findings
--------

With ideal clocks only the SRAM read misses at placement (512 endpoints at
-0.223 ns), besides 39 recovery checks of the formatters and SRAM
registers of sectors 6 and 7, the furthest from the reset pin. With
aligned clocks the read path misses by the SRAM's clock-to-output alone:

.. code-block:: text

   0.00    0.00 ^ g_sector[0].u_bank.g_bank[0].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_256x32_c2_bm_bist)
   5.40    5.40 ^ g_sector[0].u_bank.g_bank[0].u_sram.u_macro/A_DOUT[28] (RM_IHPSG13_1P_256x32_c2_bm_bist)
           5.40   data arrival time
   5.71    5.71   clock core_clk (rise edge)
  -0.20    5.51   clock uncertainty
  -0.33    5.18   library setup time
          -0.22   slack (VIOLATED)

The clock tree stage clocks every SRAM 0.553 to 0.606 ns ahead of its
capture flops (the stage's own report, r008: 0.534 to 0.573 ns), which
takes the class to +0.124 ns, the worst of the design at the slow corner.
Hold is then +0.035 ns at the fast corner, after 1,111 hold buffers.

cfg_clk to cfg_clk is no risk. Its worst path, from ``u_axi.read_address``
to ``u_registers.local_data``, has +5.13 ns at 12.9 ns in r008 and +3.98 ns
after the tree at 11.428 ns, and no cfg_clk endpoint of r008 or r009 lies
within 1.472 ns of zero.

The classes that r009's figures put furthest below zero (the merge at
-0.41 ns, the lookup at -0.40 ns in r008) start far better here, because
the grade is synthesized and repaired at 5.714 ns from the start. They lose
margin on the way to sign-off, though. Timed by the same script, r008's own
databases lost from the tree stage to sign-off 0.55 ns on the lookup,
0.43 ns on the bank write, 0.53 ns on the queue clock gates and 0.31 ns on
the scheduler's gates. The same losses on the grade would leave the lookup
at about -0.06 ns, the bank write at +0.05 ns, the queue gates at -0.01 ns
and the scheduler's gates at +0.15 ns. That is an estimate from one layout
of the other RTL, and the merge's loop has no such figure, because the
revision's gates entered r009 by its layout stage and not by synthesis.
These classes therefore still need their changes to the RTL: the merge's
flags from next-state values and a copy of the threshold in each merge,
each table entry's sector kept decoded, and the bank enables registered
near their clock gates.

Placement alone moves the classes by several tenths of a nanosecond. The
first placement, with the pin placer's pins, had the recovery checks at
+0.291 ns and the threshold paths at +0.587 ns, against -0.138 and
+0.237 ns on the 155 MHz pins.

Function at the grade's period
------------------------------

After the trial, on commit c9283f4, the function checks of the grade's
configuration ran with the locked testbench and model and the revision's
changes, every run at ``+period_ns=5.714``:

.. code-block:: text

   signoff run signoff/stub_router_175.toml -j 6 --only lock,design,bench,coverage,mutants
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 310 s
   PASS  coverage     3 of 3 items passed, 606 s
   PASS  mutants      2 of 2 items passed, 1076 s

The workload gave 1,920 stubs per frame, ``threshold_workload`` 1,890, and
every run a header latency of 13 cycles, as at 155 MHz.

What failed and what was not run
--------------------------------

* The first floorplan let the pin placer choose the pins from the grade's
  netlist: 850 of the 977 pins moved within their spans, by up to 156 um,
  and the AXI and sector pins changed order. The floorplan now copies the
  pins of the 155 MHz floorplan when ``PIN_SOURCE`` names it.
* The route stage stopped after global routing with one vertical gcell
  edge one track over its adjusted capacity (12 tracks, 13 used) at
  (432.0, 1029.6) to (439.2, 1036.8) um in group switch 2, which the flow
  refuses; the router reported free tracks on every edge. Two further
  global routes of the same tree, each with one reserve changed for the
  final route, did not clear it. With Metal4's reserve at 0.05 instead of
  0.1, the same edge stayed one over. With Metal2's at 0.6 instead of 0.65,
  the edge moved to (316.8, 1454.4) to (324.0, 1461.6) um among the link
  tables (13 tracks, 14 used). The router ends each time with a single edge
  one track over, so the cause is left to be found in the placement of
  those areas rather than in the reserves, which stay as they are. Routing, the final stage and
  the GDS of the grade were therefore not reached, and the sdc check of
  ``signoff/stub_router_175.toml`` on a routed grade could not run.
* Not run on the grade: equivalence, scan shift and four-state runs, and
  any whole sign-off run.
* The near-critical counts apply the capturing clock's shift to every
  endpoint. Paths from core_clk to cfg_clk move by 0.736 ns in fact, which
  changes no count here.
