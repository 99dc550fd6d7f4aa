r014: the 175 MHz grade routed, its first whole sign-off run
============================================================

This run is the first whole sign-off run of the 175 MHz grade. The grade was
built in its own build folder with the flow of a commit that the history
does not keep, on an earlier machine, and the sign-off command ran alone on
that machine:

.. code-block:: text

   signoff run signoff/stub_router_175.toml -j 8 --out build/signoff/stub_router_175

Every check passed but ``record``, which fails because ``runs/signoff.csv``
has no row for the grade yet. The row needs a whole run with ``--record``,
which has not run (about an hour).

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1727 s
   PASS  electrical   19 of 19 items passed, 1718 s
   PASS  drc          3 of 3 items passed, 2855 s
   PASS  routing      6 of 6 items passed, 3536 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for stub_router_175: run once with --record, and commit it
   figures: ... synth_cells=1.051e+05 cell_area_um2=2.778e+06 wire_length_um=9.5501e+06 power_mw=142.46
            period_ns=5.714 setup_slack_ns=0.14612 hold_slack_ns=0.068243 ...
   SIGNOFF FAIL stub_router_175 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The run took 59 min and held 35 GB at most (sampled). The grade's final
GDS has the SHA-256 eade51015344f1e5c0403f86c040d0aaa19b494314f9d97593ea86e8f3fe12b5.
A clean build of commit 23bbe9e, whose flow is the one described here, gave
the grade's final GDS the same checksum, so this run judged the layout that
the committed flow builds. The run's own reports did not survive the machine;
the excerpts below were taken from them when it ran, and the stage figures
and counts from that build's databases.

.. image:: final_r014_175.png

The route
---------

Run r010's route stage stopped after global routing with one gcell edge one
track over capacity, at (432.0, 1029.6) um in group switch 2. A reserve
trial moved it to (316.8, 1454.4) um among the link tables. Both gcells, and
the two that later placements left over, lie in columns under a TopMetal1
strap. The strap reaches the Metal1 rails through a via stack 1.93 um wide
at every rail of its net, so such a column keeps 12 vertical tracks (3 on
Metal2 and 9 on Metal4 after the reserves) where others keep 18. At the
first gcell the read multiplexers of group switch 2 stood in a column under
the strap, with their buffered select nets (seven loads over 100 um) running
along it.

The strap columns only decide where the last track runs out. To see where
demand is high, the global route was repeated with Metal4's reserve raised
to 0.3 (a stress route):

====================================  ===============  ===============================
Layout                                Crowded edges    In the north-west corner
                                                       (x < 600, y > 1050 um)
====================================  ===============  ===============================
155 MHz base revision                 129              22
Grade, as in r010                     224              186
Grade, link tables in bands           111              45
====================================  ===============  ===============================

Most crowded nets in that corner run between the link tables' value
registers and the lookup multiplexers that read them (``a22oi`` and
``nand4`` trees with buffered selects). The register file writes the tables
from the north edge, so all sixteen tables gather there. In the 155 MHz
layout each table filled a band about 90 um tall. In the grade's placement
the tables of links 0 to 3, and of 4 to 7, each mixed over 350 um of
height, and the tables' 2,048 value nets spanned 79,546 um vertically
against 67,507 um.

The grade's first global placement now holds each table in a band of its
own in that corner, 480 um wide from the west edge at 58%, link 0
southmost, and the second placement releases the bands, as it releases the
merges' regions (``LINK_TABLE_BANDS``, set by the grade's make alone). The
value nets then span 65,039 um. Over three placement draws the bands gave
111, 127 and 76 crowded edges in the stress route, against 224, 153 and 85
without them, and the real route had no overflow in all three, where the
first draw without bands (the flow's own) failed. Lower placement density
in bands along the straps, a density screen over the corner, strips kept
free under the straps and routability-driven placement were tried at global
route first: each moved the overflow elsewhere or failed in another draw.

In the routed grade the link units (orange) fill the west side, with the
tables in the north-west corner among them:

.. image:: units_r014_175.png

Repair on routed wires
----------------------

After detailed routing, the grade's own extraction showed -0.032 ns at the
slow corner on the queue-gate enable of sector 6: a ``nor3_1`` drove
0.08 pF with a 1.56 ns edge, which the global-route estimate had not shown.
The new ``route_repair`` stage reads the routed database, extracts it and
scales each corner as the final views do, repairs slew, setup and hold,
legalizes the new and resized cells with the routed ones locked, routes the
changed nets globally (no gcell edge over capacity) and in detail:

========================  ===========  ============
Figure                    Routed       Repaired
========================  ===========  ============
setup WNS, slow           -0.032 ns    +0.131 ns
hold WNS, fast            +0.049 ns    +0.072 ns
cells added               0            450 (262 hold buffers)
cells resized             0            265
router markers            0            0
antenna violations        0            0
wire length               9,545,926    9,550,082 um
========================  ===========  ============

These are the flow's own figures; sign-off's follow.

Timing by class
---------------

Worst setup path at the slow corner and hold path at the fast corner of each
class, from sign-off's endpoint tables, beside release 1.2's revision (r013,
equal to r009) and base (r013, equal to r008):

=================================  ==========  ==========  ==========  ==========
Class                              r014 setup  r014 hold   r009 setup  r008 setup
=================================  ==========  ==========  ==========  ==========
link lookup                        +0.146      +0.114      +0.457      +0.334
group switch to merge transport    +0.183      +0.111      +0.836      +0.847
merge to bank write                +0.189      +0.321      +0.325      +0.484
out of the SRAMs                   +0.195      +1.476      +0.911      +0.911
merge to drop counts               +0.221      +0.334      +0.407      +0.696
cfg_clk to core_clk                +0.247      +0.188      +0.715      +0.714
merge, other                       +0.292      +0.232      +0.601      +0.640
other                              +0.363      +0.149      +0.710      +0.730
scheduler to bank clock gates      +0.421      +0.535      +0.785      +0.713
cap to merge                       +0.460      +0.432      +0.538      +1.086
event counters                     +0.473      +0.175      +0.869      +0.883
merge loop to full, written        +0.537      +0.233      +0.331      +1.579
link inputs                        +1.020      +0.096      +1.939      +1.945
output ports                       +1.353      +0.120      +1.968      +1.965
into the SRAMs                     +2.708      +0.167      +4.098      +4.098
core_clk to cfg_clk                +3.026      +0.135      +3.866      +3.873
AXI inputs                         +3.749      +0.068      +4.950      +4.950
cfg_clk to cfg_clk                 +4.078      +0.145      +5.176      +5.130
shift mode                         +27.057     +0.068      +26.899     +26.906
=================================  ==========  ==========  ==========  ==========

The grade's tables sort no path into the class threshold to merge (+0.592 ns
in r009); its threshold paths were not traced to the class that took them.
No class needs the plan's RTL levers: the lookup, the bank
write and the queue gates, which r010 projected below zero from r008's
losses, close at +0.146, +0.189 and +0.292 ns.

SRAM clocks
-----------

``make g175-check-sram-clock-final`` read the routed grade with its
extracted slow-corner wires: every SRAM is clocked 0.558 to 0.657 ns ahead
of its capture flops (at least 0.45 ns asked). Sign-off gives the read class
+0.195 ns at the slow corner, setup into the SRAMs +2.708 ns, hold into the
SRAMs +0.167 ns (``pin_address[6]`` to ``A_ADDR[6]``, sector 4 bank 0) and
hold out of them +1.476 ns at the fast corner.

Power, drop and size
--------------------

==========================  ==========================  ==============================
Figure                      r014                        Plan or limit
==========================  ==========================  ==============================
power, workload test        142.5 mW                    about 144 mW (plan)
static drop, VDD            0.125% (1.5 mV)             2% the block's share of 3%
static drop, VSS            0.118% (1.42 mV)            2% the block's share of 3%
synthesized cells           105,100                     about 105,000
cell area                   2,778,000 um2               the outline of release 1.0
wire length                 9,550,100 um                not limited
global-route overflow       0                           0
==========================  ==========================  ==============================

Power is read at the typical corner on the workload run at 5.714 ns, the
periods that sign-off reads from the configuration.

Fanout violations and hold buffers
----------------------------------

The route stage's slew and fanout repair reports 2,562 fanout violations and
inserts 956 buffers in 954 nets in the grade, against 2,328 and 833 in the
155 MHz base. Both counts were reproduced in analysis sessions on the
grade's build of commit 23bbe9e and on release 1.2's base build, with the
route stage's state rebuilt in memory (the tree database, global routes,
estimated parasitics). The timer sees no fanout violation there: no driver
has more than 8 loads, every 8-load driver has a fanout slack of 0 at the
library's limit of 8, and the timer's own violation count is 0. The count
comes from the repair's own rule and follows the slew margin: none at a
margin of 0 or 1%, about 2,550 at 30 to 60%, and 3,034 at 90%. Held back
from the repair, the nets with 7 or 8 loads take the whole count with them,
so every counted net has 7 or 8 loads (in the grade about 1,490 with 8 and
1,040 with 7), and the buffers split such nets. No set that the timer
reports (fanout slack, load slew, wire length, capacitance) matched the
counted nets, so the rule itself is left open. It changes no sign-off
figure: on both final databases no signal net has more than 8 loads, and
8,649 (grade) and 8,672 (base) have exactly 8. Sign-off's fanout check
passes at 8 at every corner (worst 8 on ``_077860_/Y``).

Hold cells by the endpoint that they lead to, counted on the final
databases:

=======================  ================================  ==================
Endpoints                Grade, 2,941 hold cells           155 MHz base, 1,646
=======================  ================================  ==================
SRAM inputs              1,008 (981 from the tree stage)   902 (848)
link ``input_word``      992 (611 from the route stage)    185 (82)
scan paths               606                               294
other register inputs    176                               96
output ports             128                               120
other                    31                                49
=======================  ================================  ==================

The link inputs make most of the difference. Their 512 ``input_word``
registers capture the ``link_*`` ports, whose budgets count from a reference
clock pin near the mean register arrival. At the fast corner, on global
routes and before the route stage's hold repair, none of them missed the
flow's 0.03 ns hold margin in the grade (least 0.035 ns), and 9 did in the
base (least 0.024 ns): the timer gives the grade more hold slack there, not
less. The repair pads ends that already meet the margin. Told to repair
missed ends only, it put no cell on those registers in the grade and one in
the base, against 610 and 82. How far it pads an end follows how much of
the clock tree the end shares with the reference pin, though the timer
takes no reconvergence credit on these paths (0 ps on every sampled path).
The base's reference pin is a link unit's register, sharing 6 to 7 tree
levels with most link registers; the grade's is a merge queue register,
sharing 2 or 3. With the reference moved in a copy of the constraints, the
base's repair put 333 cells on the link registers, and the grade's stopped
near the margin on the registers that then shared 6 or 7 levels. The pin
is the one that the constraints' mean-arrival rule picks when they are
read, which depends on the placement, so the difference between the
layouts comes from where that pin lies in the tree. The padding costs
area and power, not timing: hold passes at sign-off (+0.068 ns, an AXI
input), and the grade's power is within the plan's estimate. The flow is
left as it is for this release, because a change would rebuild the grade.

Not run
-------

The ``--record`` run, the deck's extra rules on the grade
(``signoff/stub_router_175_extra.toml``), the grade's views in a release
build and the release command with the grade have not run. The stricter
antenna deck was not run.
