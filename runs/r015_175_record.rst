r015: the 175 MHz grade signed off, with its figures recorded
==============================================================

This run is the grade's whole sign-off run with ``--record``, on the layout
that commit 23bbe9e builds (final GDS SHA-256 eade5101..., the one that run
r014 judged). It ran from commit 74b8538 in the grade's own build folder:

.. code-block:: text

   signoff run signoff/stub_router_175.toml -j 8 --record --out build/signoff/stub_router_175

.. code-block:: text

   PASS  slack        39 of 39 items passed, 3755 s
   PASS  drc          3 of 3 items passed, 4364 s
   PASS  ir           2 of 2 items passed, 4787 s
   PASS  routing      6 of 6 items passed, 6536 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=1.051e+05 cell_area_um2=2.778e+06 wire_length_um=9.5501e+06 power_mw=142.46
            period_ns=5.714 setup_slack_ns=0.14612 hold_slack_ns=0.068243 ...
   SIGNOFF PASS stub_router_175: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure equals r014's. The grade's rows in ``runs/signoff.csv`` come
from this run, so later runs of the grade's configuration compare against
them. The run took 1 h 50 min and its processes held 41.5 GB at most
(sampled every 20 s). Beside it ran the grade's own checks at four threads
and timing analysis sessions for r014's record at four threads, which
slowed it; no other sign-off or extra-rules run ran beside it.

The grade's own checks ran on the same build and commit and passed: the
equivalence proof of the final netlist, scan shift through all 32 chains,
the four-state runs of the RTL, netlist and placed views, the reset check,
the SRAM clock lead on the routed layout with extracted wires (0.558 to
0.658 ns, at least 0.45 ns asked) and both of its failing cases, the
grade's views read back and held to its abstract, and the view check
failing on the base revision's views held to the grade's periods:

.. code-block:: text

   check_sram_clock: 0 of 16 SRAMs lead their capture flops by less than 0.450 ns (leads 0.558 to 0.658 ns)
   check-sram-clock-fails: buffers: check_sram_clock: 16 of 16 SRAMs lead their capture flops by less than 0.450 ns (leads 0.326 to 0.428 ns)
   check_views: PASS timing.func.fast: setup WNS 1.849 ns, hold WNS 0.071 ns in func at the fast corner
   check-views-period-fails: the view check failed on the func periods as it must

Not run
-------

The deck's extra rules on the grade's GDS (one run was started and stopped
after a minute, to leave the machine to this run), the release command with
the grade, and the stricter antenna deck.
