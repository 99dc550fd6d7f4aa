r016: the deck's extra rules on the 175 MHz grade
================================================

This run read the deck's extra rules on the 175 MHz grade's final layout,
as r011 and r012 read them on the 155 MHz revisions. It ran from commit
b00ab56 with ``-j 8`` and its own output folder:

.. code-block:: text

   signoff run signoff/stub_router_175_extra.toml --only drc -j 8 --out build/so_extra_175

The GDS was built from an empty ``build/`` at the same commit by
``make g175-gds``, on a machine that replaced the one of runs r013 to r015,
whose build folder did not survive. Its SHA-256 equals run r015's:

.. code-block:: text

   eade51015344f1e5c0403f86c040d0aaa19b494314f9d97593ea86e8f3fe12b5  build/g175/final/stub_router.gds

The commits between 74b8538 (r015) and b00ab56 change no file that the
grade's layout reads. In the same build folder, ``make gds eco`` gave the
155 MHz revisions the checksums of release 1.2 (193011b8... and
3d995067...).

No other sign-off or extra-rules run was beside it. Trial layouts at four
threads and simulations, each of a few GB, ran beside it in build folders
of their own.

Results
-------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5097 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
   SIGNOFF PARTIAL stub_router_175_extra (not signed off): 1 passed; not run: lock, design, ...

The deck ran 862 KLayout rules and the density deck with no marker in any
part, and the GDS held to the database (0 shapes missing, 0 cells
differing). The run took 1 h 25 min, against 2 h 05 min for r012 on the
earlier machine.

=======  ===========================================  ========  ========  =======
Part     Rules                                        Time      Memory    Markers
=======  ===========================================  ========  ========  =======
front    main deck, front end, 2 threads              11 min    4.9 GB    0
back     main deck, back end, 2 threads               12 min    4.1 GB    0
wells    main deck, wells                             6 min     2.3 GB    0
density  density rules                                14 min    1.7 GB    0
extra0   179 front-end rules (wells, Activ, GatPoly,  80 min    7.2 GB    0
         implants, fill of Activ and GatPoly)
extra1   LU.a                                         11 min    2.0 GB    0
extra2   LU.d                                         25 min    2.6 GB    0
extra3   LU.d1                                        25 min    3.4 GB    0
extra4   LU.c, LU.c1                                  33 min    4.8 GB    0
extra5   88 rules: metal enclosures, via rules,       15 min    4.9 GB    0
         metal fill width, space and distance, slits
=======  ===========================================  ========  ========  =======

Times and memory are each KLayout process's own, from the end of its log.
Sampled every 20 s, the run's processes held 26.2 GB at most (at 23:07 UTC,
with seven parts running), and the sign-off command's own process 8.7 GB
(``/usr/bin/time``). As in r011 and r012, extra0 sets the run time on its
one core.

All three layouts
-----------------

==============  ===================================================================  ======  ========
Layout          SHA-256 of the final GDS                                             Run     Markers
==============  ===================================================================  ======  ========
base            193011b88f3042ce6f00856a77d6df86517a0fdf93df0413638ba135cc401083     r011    0
fill-threshold  3d995067b5d729bfc8d4ad86ba08bfa6e77bfcd1c433bcdcdc4a03ab02ccb687     r012    0
175 MHz grade   eade51015344f1e5c0403f86c040d0aaa19b494314f9d97593ea86e8f3fe12b5     r016    0
==============  ===================================================================  ======  ========

With no marker, nothing in the grade's layout changed, and its sign-off
run r015 stands. The release build must give the grade's GDS this
checksum for r016 to stand for it.

Not run
-------

The stricter antenna deck was not run on the grade.
