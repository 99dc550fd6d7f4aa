r008 and r009: release 1.1
==========================

These runs sign off both revisions for release 1.1. One command,
``make signoff SIGNOFF_FLAGS=--record``, ran on a fresh clone of commit
2237555 with an empty ``build/``. It built both revisions, ran the sign-off
command on each configuration (r008 for the base revision, r009 for the
fill-threshold revision), ran every own check on both revisions' netlists,
and built and read back the hand-off views. It exited 0 after 1 h 57 min
(7,050 s), with test builds and function checks of later commits running
beside it part of the time.
Read from the log's progress, the base layout to its GDS took about 7
minutes, the base revision's whole sign-off run 40 (its drc 40 minutes with
the density deck), the own checks and the revision's layout stage 8, the
revision's whole run 53, and the revision's checks and the views 12. Then
``signoff run ... -j 8 --release`` ran on the same build for each
configuration, each with its own output folder.

Since release 1.0 the layout gained metal fill, the fill-threshold revision's
layout stage places and sizes its new gates for timing, and the testbench
checks stubs that meet a configuration write.

Density
-------

The sign-off configurations now set ``density = true``. The first density
run, on the release 1.0 layouts, found the same misses on both revisions:
every metal under its global minimum, and 108 windows of 800 um under 25% on
Metal2 to Metal5.

==========  ===================  =======================  ========================
Rule        Limit                Release 1.0 (markers)    Release 1.1 (markers)
==========  ===================  =======================  ========================
M1.j        35% global           1 (Metal1 31.0%)         0 (46.4%)
M2.j        35% global           1 (12.9%)                0 (43.3%)
M3.j        35% global           1 (17.7%)                0 (39.5%)
M4.j        35% global           1 (15.5%)                0 (47.9%)
M5.j        35% global           1 (13.6%)                0 (47.2%)
TM1.c       25% global           1 (5.8%)                 0 (42.8%)
TM2.c       25% global           1 (0.0%)                 0 (40.8%)
M2Fil.h     25% in 800 um        28 windows               0
M3Fil.h     25% in 800 um        26 windows               0
M4Fil.h     25% in 800 um        26 windows               0
M5Fil.h     25% in 800 um        28 windows               0
==========  ===================  =======================  ========================

The other density rules (Activ, GatPoly, the maxima and the slit rules) had
no marker before or after. The densities after fill are those of the base
revision's run; the revision's differ by at most 0.5 points. Activ stays
at 35.8% against its minimum of 35%, because the filler cells carry no
Activ and the fill does not add any.

The cause was that the layout had no metal fill at all. The GDS merge
(``flow/gds.py``) now fills Metal1 to TopMetal2 on each layer's filler
datatype. It cuts the area that keeps 0.45 um from the block's own metal
(3 um on the top metals) by a grid into pieces that fit the deck's largest
filler box, drops pieces narrower than the filler's least width, keeps off
the SRAMs on Metal1 to Metal4 and leaves TopMetal2 lanes for the chip's
supply straps. The channels and halos are filled like the rest. In the
release build the drc check ran 590 KLayout rules and the density deck,
with no marker, in 40 minutes on the base revision and 42 on the other. The
density deck alone took 17 and 20 minutes.

Extra rules
-----------

The configurations ``signoff/stub_router_extra.toml`` and
``signoff/stub_router_eco_extra.toml`` include the same locked limits and
differ from the sign-off configurations in ``extra_rules`` alone. The
sign-off command splits the extra rules into six deck parts, each on one
core, beside the main and density decks. None of the runs finished:

=================  ================================  ==================================================
Revision           Run                               Outcome
=================  ================================  ==================================================
base               on the final GDS, 44 min          density 0 markers; latch-up parts LU.a, LU.c,
                                                     LU.c1 and LU.d 0 markers; the three parts with
                                                     LU.d1 and the front- and back-end extra rules
                                                     unfinished, stopped to free memory for the release
base               on the final GDS, 18 min          stopped by the kernel's out-of-memory killer
                                                     while the base revision's whole run ran beside it
fill-threshold     on the final GDS, twice           stopped after 11 and 8 minutes to free memory
=================  ================================  ==================================================

An extra-rules run holds about 22 GB, and a whole sign-off run about 33 GB,
on a machine of 47 GB, so the two can't run side by side, and the release
runs took the time that was left. The extra rules therefore remain unread on
both revisions' final layouts. The runs above read the GDS of the working
build, which differs from the release build's only in the GDS time stamps
(852 bytes of 227 MB; the DEF is identical).


Configuration writes under test
-------------------------------

The ``config_window`` run sends stubs of the written entry, link or sector
through the window of every kind of write, and the testbench accepts only
ports that one model copy with the whole write at one edge of the window
explains. All 24 writes of the base run and the revision's threshold writes
were taken at the edge at which ``axi_bvalid`` rises, so the design uses
none of its four cycles of margin. No run showed a mixed entry or an old
value after the window, so the RTL is unchanged. The checks were seen to
fail on scratch designs that read a value five registers late or take one
field of a stale entry (``tb/README.rst``, section Checks seen to fail).

The model had read LINK_ENABLE one cycle early and used the current cap
where the design uses the previous cycle's. Traffic kept clear of writes had
hidden both.

The fill-threshold revision's margin
------------------------------------

Release 1.0's revision closed at +0.052 ns against the base's +0.334 ns, and
the base's paths from a full flag to the SRAM write data had lost 0.42 ns.
The trace of one of them (sector 4, bank 1, ``pin_data[12]``) in both
layouts, at the slow corner with the flow's parasitics, shows where:

.. code-block:: text

   net (driver)                      base               revision 1.0
   _048527_ (remap67776, a21o_1)     17.9 fF, 0.243 ns  58.1 fF, 0.407 ns   new load eco_g164/A1, 78 um away
   net55059 (rebuffer55059, inv_4)   slew in 0.115 ns   slew in 0.309 ns    +0.102 ns
   _124302_'s net (nand2b_1)         19.2 fF, 0.216 ns  47.7 fF, 0.419 ns   a new load of the removal logic

The removal logic reads the grant and arbitration nets of the base, whose
drivers are small cells sized for two or three short loads. The layout
stage had put each new gate beside one of its neighbours, so a new load
could sit 80 um from the grant driver that it joined, and nothing was
buffered, because the repairs only held the kit's slew limit.

The layout stage (``flow/eco.tcl``) now moves each new gate to the middle
of the cells that it connects to before legalizing, repairs the new wires
to the base's slew margin, and lets setup repair size and buffer the new
logic and reconnected nets only, with every start cell and untouched net
left as it is. A sized new cell counts once, as added: in a trial sign-off
of the frozen check after repairs that resized 549 new cells,
``cells_resized`` read 0.
The stage prints the transitions of the changed nets against the base's
data nets:

.. code-block:: text

   eco: base data nets, 122068: transition 99th percentile 0.866 ns, 99.9th 1.131 ns, worst 1.616 ns
   eco: changed nets, 2450: worst transitions 0.991 ns (_005549_), 0.987 ns (net54718), 0.956 ns (net67820), 0.890 ns (eco_n34), 0.871 ns (_005541_)

Before and after, from the sign-off runs of the revision (r007 on commit
8f5133d, r009 on this commit):

=================================  ==============  ==============
Figure                             r007            r009
=================================  ==============  ==============
Setup slack, func, slow            +0.052 ns       +0.325 ns
Hold slack, func, fast             +0.036 ns       +0.035 ns
Hold slack, func, slow             +0.171 ns       +0.170 ns
Setup slack, shift, slow           +26.82 ns       +26.90 ns
Cells added, removed               959, 288        977, 288
Cells resized, moved               0, 0            0, 0
Change against the goal of 1,295   1,247           1,265
Nets rerouted                      3,242           3,177
Placed cells (fill not counted)    130,222         130,240
Wire length                        9.982 m         9.896 m
Static drop, VDD                   0.11%           0.11% (1.33 mV)
Power                              127.3 mW        127.2 mW
=================================  ==============  ==============

The layout stage's own count of the change was 1,266 (978 added), one more
than sign-off's. The worst class of the revision is now the merge
arbitration at +0.325 ns, 9 ps short of the base's worst class (the link
table lookup, +0.334 ns in r006 and r008). The five worst setup paths near
the change (func, slow corner, from the sign-off run's report):

.. code-block:: text

   +0.325  g_sector[0].u_merge.full[0]  ->  g_sector[0].u_bank.g_bank[1].u_sram.pin_data[9]
   +0.331  g_sector[5].u_merge.cut[1]   ->  g_sector[5].u_merge.full[1]
   +0.370  g_sector[5].u_merge.cut[1]   ->  g_sector[5].u_merge.full[0]
   +0.372  g_sector[5].u_merge.cut[1]   ->  g_sector[5].u_merge.written[8]
   +0.396  g_sector[4].u_merge.full[1]  ->  g_sector[4].u_bank.g_bank[1].u_sram.pin_data[12]

The path traced above, to sector 4's ``pin_data[12]``, went from +0.062 to
+0.396 ns, and the full-to-full path of sector 3 that bound r007 is no longer
among the five worst.


Release runs
------------

Both whole runs of ``make signoff`` ended SIGNOFF PASS:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2394 s      (base: 590 KLayout rules, density)
   SIGNOFF PASS stub_router: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed, 599 s       (revision: clock_tree, placement, pins, pin_order, outline 0 changes)
   PASS  drc          3 of 3 items passed, 2522 s
   SIGNOFF PASS stub_router_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The release run of the base revision took 41 minutes and ended
``SIGNOFF PASS stub_router: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, with the lock and the record judged (17 of 17 figures
held to the record). Its drc notes that the kit's extra rules were not run,
as at every release of over 10,000 cells. The revision's release run took 47 minutes and ended
``SIGNOFF PASS stub_router_eco: 31 passed; not applicable: rebuilt, levels,
faults``, with the lock, the frozen layout and the record (19 of 19 figures)
judged, and the same note on the extra rules.

The base revision's figures equal those of r006: setup +0.334 ns, hold
+0.035 ns fast and +0.169 ns slow, shift +26.91 ns, drop 0.11%, 127.4 mW,
104,499 synthesized and 129,550 placed cells. Every own check passed in the
same command: the floorplan and layout checks, scan shift on both
revisions' netlists (32 chains), the four-state runs, the reset check, the
equivalence proofs of both routed netlists (EQUIVALENT), the revision's 19
bench runs (35.5 s of processor time against 40 s, with the base release run
beside it), the generated-input check, and the views of both
revisions with the new GDS read-back.

What failed on the way
----------------------

* ``make signoff SIGNOFF_FLAGS="--record --release"`` stopped at once with
  "SIGNOFF ERROR: CI and releases compare figures with the record; write it
  in a run of your own". The release runs are therefore separate, after the
  recording runs.
* The first density runs, on the release 1.0 layouts, finished their
  density deck but lost their main deck to the out-of-memory killer while
  trial timing runs of the revision ran beside them. Their density markers
  are the "before" column above.
* Fill as 3 um squares, 1 um from the metal, covered only 4% of the die on
  Metal2, where the routing leaves few 5 um gaps. Cutting the free area by a
  grid covers 30%.
* Fill over the whole die at once took over five minutes for Metal1 alone,
  and a pool of forked workers hung twice when a worker died. The merge now
  fills tiles of 550 um one after the other, in about three minutes a
  revision.
* In trials of the revision's layout stage, a setup margin of 0.2 ns
  changed 1,301 cells, over the budget, and 0.5 ns added about 475 buffers;
  sizing alone left the stage's own timing at -0.39 ns. The route margin
  with sizing and buffering gave +0.325 ns within the budget.

