r012: the deck's extra rules on the fill-threshold revision
===========================================================

This run read the deck's extra rules on the fill-threshold revision's final
layout, as r011 read them on the base revision's. It ran from commit
c39e400 with ``-j 8`` and its own output folder, and no other sign-off or
extra-rules run beside it:

.. code-block:: text

   signoff run signoff/stub_router_eco_extra.toml --only drc -j 8 --out build/so_extra_eco

The GDS is the one that commit fdd7cde's merge writes. Before the run, its
SHA-256 equalled the checksum that r011's record gives for the revision
(3d995067...), and a clean build of commit 353f05a had given it the same
checksum. The commits between fdd7cde and c39e400 change neither the
revision's layout nor the merge. The run was made on an earlier machine,
whose build folder, with the run's reports, did not survive; the lines
below were taken from them when it ran. Release 1.2's build of commit
c39e400 on the present machine (run r013) gave the revision's GDS the same
checksum.

Results
-------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7521 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
   SIGNOFF PARTIAL stub_router_eco_extra (not signed off): 1 passed; not run: lock, design, ...

The deck ran 862 KLayout rules and the density deck with no marker in any
part, and the GDS held to the database (0 shapes missing, 0 cells
differing). The run took 2 h 05 min.

=======  ===========================================  ========  ========  =======
Part     Rules                                        Time      Memory    Markers
=======  ===========================================  ========  ========  =======
front    main deck, front end, 2 threads              15 min    4.7 GB    0
back     main deck, back end, 2 threads               16 min    3.9 GB    0
wells    main deck, wells                             8 min     2.2 GB    0
density  density rules                                21 min    1.6 GB    0
extra0   179 front-end rules (wells, Activ, GatPoly,  118 min   6.7 GB    0
         implants, fill of Activ and GatPoly)
extra1   LU.a                                         15 min    1.9 GB    0
extra2   LU.d                                         36 min    2.5 GB    0
extra3   LU.d1                                        35 min    3.2 GB    0
extra4   LU.c, LU.c1                                  47 min    4.5 GB    0
extra5   88 rules: metal enclosures, via rules,       20 min    4.6 GB    0
         metal fill width, space and distance, slits
=======  ===========================================  ========  ========  =======

Times and memory are each KLayout process's own, from the end of its log.
Sampled every 20 s, the run's processes held 23.7 GB at most, as in r011,
and the sign-off command's own process 8.5 GB (``/usr/bin/time``). As in
r011, extra0 sets the run time on its one core.

Both revisions
--------------

==============  ===================================================================  ======  ========
Revision        SHA-256 of the final GDS                                             Run     Markers
==============  ===================================================================  ======  ========
base            193011b88f3042ce6f00856a77d6df86517a0fdf93df0413638ba135cc401083     r011    0
fill-threshold  3d995067b5d729bfc8d4ad86ba08bfa6e77bfcd1c433bcdcdc4a03ab02ccb687     r012    0
==============  ===================================================================  ======  ========

The release build must give both layouts these checksums for r011 and r012
to stand for it.

Not run
-------

The stricter antenna deck was not run on either revision.
