r005: first full pass
=====================

This run takes the frozen RTL (``BUFFER_DEPTH`` 4, with the layer kept in
every merge queue entry) through every stage to GDS and a whole sign-off
run. It is the run that fixes the outline at RTL freeze. The commands were
``make synth place cts route final gds`` on eight threads, then
``signoff run signoff/stub_router.toml -j 8``.

Congestion
----------

The trial placement (r004) overflowed by 49,780 tracks in the global-route
estimate, worst just west of the SRAM stack at its north end. The core was
taller than the SRAM stack, and the rows left north and south of the stack
were reached only round the SRAMs. The placer filled them with logic whose
wires crowded the stack's corners and the channel mouths. The channels now
take those rows (they grow from 105.84 to 200.34 um), so no cell sits where
it can only be reached round the stack. The final global route has no
overflow:

.. code-block:: text

   Layer      Resource   Demand    Usage    Overflow
   Metal2     399817     180284    45.09%   0
   Metal3     703374     312583    44.44%   0
   Metal4    1057911     347142    32.81%   0
   Metal5    1425020     484787    34.02%   0
   global route overflow: 0 gcell edges
   router markers: 0
   router markers at SRAM pins: 0

Clock trees
-----------

Both trees keep IHP's fanout limit of 8. cfg_clk is balanced to the mean
insertion delay of core_clk, and every SRAM clock pin is reached before the
capture flops that take its data (0.19 to 0.62 ns ahead).

========  ======  ==============  =============  ===============
Clock     Corner  Mean insertion  Spread          Reported by
========  ======  ==============  =============  ===============
core_clk  slow    2.077 ns        0.197 ns       ``flow/final.tcl``
cfg_clk   slow    2.039 ns        0.116 ns       ``flow/final.tcl``
core_clk  fast    0.768 ns        0.087 ns       ``flow/final.tcl``
cfg_clk   fast    0.770 ns        0.032 ns       ``flow/final.tcl``
========  ======  ==============  =============  ===============

Sign-off
--------

The whole run took 36 minutes and ended:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   ERROR rtl          0 of 1 items passed
           error run: read_slang: yosys exited with -9: no output
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for stub_router
   SIGNOFF FAIL stub_router (not signed off): 28 passed; failed: rtl, record

The rtl check's reader was killed while another layout's DRC run held most
of the machine's memory. The record check fails until a run records its
figures in ``runs/signoff.csv``. The DRC ran without the deck's extra rules,
as a release of over 10,000 cells does (the configuration says so).

=============================  ===================  ==============================
Figure                         r004 (placement)     r005 (routed)
=============================  ===================  ==============================
Setup slack, slow, func        +0.32 ns             +0.499 ns
Hold slack, fast, func         not run              +0.054 ns
Hold slack at the SRAM inputs  not run              +0.418 ns slow, +0.158 ns fast
Global-route overflow          49,780               0
Router markers                 not run              0
Die (um)                       2,852.64 x 1,799.28  2,903.52 x 1,833.30
Synthesized cells              100,551              104,499
Power (workload)               not run              125.4 mW
Static drop                    not run              0.14% (1.7 mV)
=============================  ===================  ==============================

The drop is small because the chip's straps feed the block at 693 points,
every 200 um along each TopMetal1 strap.

Second and third sign-off runs
------------------------------

The same layout was signed off twice more. The second run, with
``--record``, wrote ``runs/signoff.csv`` and passed the rtl check once the
machine's memory was free (7 of 7, 68 of 81,851 compare points resting on
20,000 random cycles). It failed only the die area goal, which had been set
at 5,323,000 um2 by a rounding slip, below the frozen die's 5,323,023 um2.
With the goal at 5,323,100 um2 the third run (commit fdfd219, 32 minutes)
ended:

.. code-block:: text

   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS stub_router: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run: the deck's extra DRC rules (left out, as the configuration states)
and the stricter antenna deck that the kit's notes describe.

Pictures: ``final_r005.png`` (cells coloured by unit) and
``final_r005_routed.png`` (the routed layout).
