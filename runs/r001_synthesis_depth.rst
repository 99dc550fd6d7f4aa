r001: buffer depth from the first synthesis
===========================================

The first synthesis of the complete RTL was run at several group queue
depths to set ``BUFFER_DEPTH``, which the specification allows between 2 and
12. Each run used ``make synth BUFFER_DEPTH=N`` on eight threads, with the
slow-corner libraries and the func constraints.

=====  =======  ===============  ======  ==============================
Depth  Cells    Without buffers  Flops   Area with SRAMs (um2)
=====  =======  ===============  ======  ==============================
4      100,551  94,552           26,358  2,806,667
5      113,593  106,509          27,414  2,954,729
8      132,023  121,720          30,486  3,270,615
=====  =======  ===============  ======  ==============================

Runs at depths 2 and 12 on the RTL of an hour earlier, before the sector
units were complete, gave 85,127 and 160,657 cells. They bound the range but
are not repeated on the final RTL.

Depth 4 comes nearest the size estimate of 105,000 cells (4,449 below),
against depth 5 (8,593 above), so ``BUFFER_DEPTH`` is 4. The size check's
ceiling of 1.5 times the locked 210,000 cells is far away at any depth.

Each step of depth adds 1,056 flops to the four group switches (32 queues
of 33 bits) and about 13,000 cells with their write multiplexers, which is
more than the plan's estimate. The plan's figure of 96,500 cells at depth 8
was 37% low.

The reference model shows 1,920 stubs per frame under full load at depths
2, 8 and 12, so the depth moves only where stubs are dropped, not the output
rate.
