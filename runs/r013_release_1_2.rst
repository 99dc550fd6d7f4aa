r013: release 1.2
=================

This run signs off both 155 MHz revisions for release 1.2. One command ran
on a fresh clone of commit c39e400 with an empty ``build/``:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

It built both revisions, ran the sign-off command on each configuration with
``--release`` (the lock judged, the recorded figures compared, nothing
allowed open), ran every own check on both revisions' netlists, and built
and read back the hand-off views. It exited 0 after 3 h 28 min (12,500 s).

No other sign-off or extra-rules run was beside it. The 175 MHz grade's
build (synthesis to GDS, 22 min, 2.2 GB) ran beside it for its first
22 minutes, and a log-reading script for the route record at low priority
later. The command's own processes held 43.8 GB at most (sampled every
20 s, at 15:03 during the base revision's whole run). The command took
longer than release 1.1's (1 h 57 min, runs r008 and r009), which ran on an
earlier machine; this one has 15 cores at 2.0 GHz, so the times are not
comparable.

Results
-------

.. code-block:: text

   signoff run signoff/stub_router.toml -j 8 --release --out build/signoff/stub_router
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 4024 s
   PASS  ir           2 of 2 items passed, 4276 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS stub_router: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/stub_router_eco.toml -j 8 --release --out build/signoff/stub_router_eco
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 1390 s
   PASS  routing      6 of 6 items passed, 4435 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS stub_router_eco: 31 passed; not applicable: rebuilt, levels, faults

The whole runs took 71 and 74 minutes. The record check compared every
figure with the one recorded for release 1.1 (runs r008 and r009), and none
moved:

====================  ===============  ===============
Figure                Base revision    Fill-threshold
====================  ===============  ===============
setup slack (slow)    +0.334 ns        +0.325 ns
hold slack (fast)     +0.035 ns        +0.035 ns
power                 127.44 mW        127.25 mW
cell area             2,759,800 um2    2,767,000 um2
wire length           9,687,900 um     9,895,800 um
synthesized cells     104,500          104,890
cells changed         not applicable   1,265
====================  ===============  ===============

Every own check passed in the same command: the floorplan and layout
checks, scan shift through all 32 chains and the four-state runs on both
revisions, the reset check, the equivalence proofs of both routed netlists,
the generated sign-off inputs, the revision's 19 bench runs (36.7 s of
processor time against the limit of 40 s), both revisions' views read back
and held to their abstracts, every broken GDS view failing its check, and
the fill check on both GDS files and on its broken input:

.. code-block:: text

   eco-bench: 19 runs, 0 failed, 36.72 s of processor time in all, limit 40 s
   check_views: PASS sdc.func: core_clk 6.450000 ns, cfg_clk 12.900000 ns
   check_views: PASS timing.func.fast: setup WNS 2.651 ns, hold WNS 0.041 ns in func at the fast corner
   check-fill-fails: the fill check failed on Metal2 as it must

The GDS files
-------------

The release build gave each revision's final GDS the checksum that the
extra-rules runs read, so runs r011 and r012 stand for release 1.2:

==============  ===================================================================  ============
Revision        SHA-256 of the release build's final GDS                             Extra rules
==============  ===================================================================  ============
base            193011b88f3042ce6f00856a77d6df86517a0fdf93df0413638ba135cc401083     r011, 0
fill-threshold  3d995067b5d729bfc8d4ad86ba08bfa6e77bfcd1c433bcdcdc4a03ab02ccb687     r012, 0
==============  ===================================================================  ============

Not run
-------

The stricter antenna deck was not run. The deck's extra rules are not part
of ``make signoff`` (records r011 and r012).
