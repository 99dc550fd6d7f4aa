r017: release 2.0
=================

This run releases the 175 MHz grade beside the two 155 MHz revisions. One
command ran on a fresh clone of commit 15b5785 with an empty ``build/``:

.. code-block:: text

   make release-grade

It built the three layouts, held the 155 MHz revisions to release 1.2, ran
the sign-off command on the grade's configuration with ``--release`` (the
lock judged, the recorded figures compared, nothing allowed open), ran the
grade's own checks, and built and checked the views of all three layouts
and their fill. It exited 0 after 1 h 04 min (3,811 s).

No other sign-off or extra-rules run was beside it. A trial of the
stricter antenna deck, started on another build folder before this run
reached its sign-off, was suspended from 00:57 to 01:40 UTC, holding about
1 GB, and the machine was otherwise left to this run. The command's own
processes held 41.8 GB at most (sampled every 20 s, at 01:12 UTC during the
grade's sign-off). The machine is the one of run r016; r015's whole run
took 1 h 50 min on the earlier one, and this run's sign-off 41 min.

The 155 MHz revisions
---------------------

The 155 MHz revisions keep release 1.2's release run (r013). Their sign-off
configurations, limits, constraints, design sources, patches, synthesis
script and own check scripts are as commit c39e400 has them, and the
release build gave every layout file that their sign-off reads the
checksum of r013's build, so their sign-off was not run again. The
command's own check of this, and of itself failing:

.. code-block:: text

   check-release-1-2: 26 paths as commit c39e400 has them
   check-release-1-2: 9 files equal run r013's build
   check-release-1-2-fails: paths failed as it must
   check-release-1-2-fails: sums failed as it must

The same comparison by hand, over the 26 paths, is empty:

.. code-block:: text

   $ git diff --stat c39e400 15b5785 -- design.json rtl model tb eco constraints tests \
       tools/synth.tcl tools/tools.mk signoff/stub_router.toml signoff/stub_router_eco.toml \
       signoff/stub_router.limits.toml signoff/stub_router_common.toml signoff/power_sources.toml \
       signoff/stub_router_eco_frozen.toml signoff/stub_router_extra.toml \
       signoff/stub_router_eco_extra.toml scripts/check_shared_resets.py scripts/eco_patch.py \
       scripts/eco_frozen.py scripts/power_sources.py scripts/check_fill.py \
       scripts/check_floorplan.tcl scripts/check_layout.tcl scripts/check_gds_view.py \
       scripts/break_gds.py
   $

Outside those paths, the commits after c39e400 change the Makefile (the
grade's goals, CI lanes and this command), the flow's grade-only settings
(``flow/cts.tcl``, ``flow/final.tcl``, ``flow/global_place.tcl``,
``flow/route_repair.tcl``, ``flow/settings.tcl``), the grade's checks
(``scripts/late_sram_clock.tcl``) and configurations, the view check
(``scripts/check_views.tcl``), the tools' notes and the documents. The view
check changed, so the views of all three layouts were built and checked
again in this run.

The grade's sign-off
--------------------

.. code-block:: text

   signoff run signoff/stub_router_175.toml -j 8 --release --out build/signoff/stub_router_175
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1595 s
   PASS  routing      6 of 6 items passed, 2466 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS stub_router_175: 30 passed; not applicable: frozen, rebuilt, levels, faults

The worst path at each corner's bar, from the slack check:

.. code-block:: text

   setup/func/slow_1p08V_125C | 0.14612 ns (at least 0), g_link[12].u_input.input_word[24]$_DFF_P_/Q to g_link[12].u_input.route_sectors[3]$_DFF_PP0_/D
   hold/func/fast_1p32V_m40C | 0.068243 ns (at least 0), axi_awaddr[7] to u_axi.write_address[7]$_DFF_P_/D
   output_setup/func/slow_1p08V_125C | 1.3527 ns (at least 0), g_sector[1].u_formatter.sector_data[23]$_DFF_PP0_/Q to sector_data[55]

The lock check found none of the 6 locked files missing or changed. The
record check compared 16 figures with those recorded by r015, and none
moved:

====================  ==============
Figure                175 MHz grade
====================  ==============
setup slack (slow)    +0.146 ns
hold slack (fast)     +0.068 ns
power                 142.46 mW
static drop           0.125% (1.50 mV)
cell area             2,778,006 um2
wire length           9,550,082 um
synthesized cells     105,101
====================  ==============

The grade's own checks
----------------------

Every own check passed in the same command: the grade's floorplan check,
the SRAM clock lead after the tree and on the routed layout with extracted
wires and both of its failing cases, the equivalence proof of the routed
netlist, scan shift through all 32 chains, the four-state runs of the RTL,
netlist and placed views, the reset check, the generated sign-off inputs,
the views of all three layouts read back and held to their abstracts,
every broken GDS view failing its check, the view check failing on views
timed at the other periods, and the fill check on all three GDS files and
on its broken input:

.. code-block:: text

   check_sram_clock: 0 of 16 SRAMs lead their capture flops by less than 0.450 ns (leads 0.558 to 0.658 ns)
   check-sram-clock-fails: delay failed as it must
   check-sram-clock-fails: buffers failed as it must
   equivalence: exit 0
   scan_shift_tb: 32 chains, longest 879 flops, 2750 shift cycles
   check_shared_resets: PASS 1859 flip-flops feed another domain and none has a live asynchronous reset
   check_views: PASS timing.func.fast: setup WNS 1.849 ns, hold WNS 0.071 ns in func at the fast corner
   check-views-period-fails: the view check failed on the func periods as it must
   check-fill-fails: the fill check failed on Metal2 as it must

The grade's layout is the one that run r014's record pictures
(``runs/final_r014_175.png``): its GDS has the same checksum.

The GDS files
-------------

The release build gave each layout's final GDS the checksum that the
extra-rules runs read, so runs r011, r012 and r016 stand for release 2.0:

==============  ===================================================================  ============
Layout          SHA-256 of the release build's final GDS                             Extra rules
==============  ===================================================================  ============
base            193011b88f3042ce6f00856a77d6df86517a0fdf93df0413638ba135cc401083     r011, 0
fill-threshold  3d995067b5d729bfc8d4ad86ba08bfa6e77bfcd1c433bcdcdc4a03ab02ccb687     r012, 0
175 MHz grade   eade51015344f1e5c0403f86c040d0aaa19b494314f9d97593ea86e8f3fe12b5     r016, 0
==============  ===================================================================  ============

Not run
-------

The stricter antenna deck is not part of the release. The deck's extra
rules are not part of the command (records r011, r012 and r016). The
155 MHz revisions' whole sign-off runs were not repeated, for the reason
above.
