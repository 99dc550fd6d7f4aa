r011: the deck's extra rules on the base revision
=================================================

This run read the deck's extra rules on the base revision's final layout,
which no earlier run had finished. It ran alone on the machine (47 GB, 15
cores), with ``-j 8`` and its own output folder, on commit fdd7cde with the
GDS that commit fdd7cde's merge writes:

.. code-block:: text

   signoff run signoff/stub_router_extra.toml --only drc -j 8 --out build/so_extra_base

The extra-rules configurations differ from the sign-off ones in
``extra_rules = true`` and in ``patience = 10``, which lets the longest deck
part run past the sign-off configurations' time-out. ``--only drc`` runs the
drc check alone (the verdict is SIGNOFF PARTIAL), because the other checks
are those of the sign-off configurations and a whole run beside the decks
would not fit in memory.

Deck parts
----------

The drc check splits the rules into deck parts, each a KLayout run of its
own on the copy of the GDS that the sign-off command writes. The extra rules
come in six parts of one core each. The first run, on the layout with the
old fill, was stopped after 94 minutes to fix its markers. r011's logs give
the time and memory of each part:

=======  ===========================================  ========  ========
Part     Rules                                        Time      Memory
=======  ===========================================  ========  ========
front    main deck, front end, 2 threads              14 min    4.9 GB
back     main deck, back end, 2 threads               16 min    4.0 GB
wells    main deck, wells                             8 min     2.3 GB
density  density rules                                19 min    1.7 GB
extra0   179 front-end rules (wells, Activ, GatPoly,  112 min   7.2 GB
         implants, fill of Activ and GatPoly)
extra1   LU.a                                         13 min    1.9 GB
extra2   LU.d                                         33 min    2.7 GB
extra3   LU.d1                                        36 min    3.3 GB
extra4   LU.c, LU.c1                                  43 min    4.8 GB
extra5   88 rules: metal enclosures, via rules,       18 min    4.8 GB
         metal fill width, space and distance, slits
=======  ===========================================  ========  ========

Memory is each KLayout process's own, as its log gives it at the end. With
``-j 8`` most parts run at once: sampled every 20 s, the run's processes
held 23.7 GB at most, and the largest single process (the sign-off
command's own) 8.7 GB. ``-j 2`` would hold well under 10 GB but run the
parts two at a time, nearly three hours by the times above. The run time is
set by extra0, which runs on one core whatever ``-j`` is.

The fill's width and space
--------------------------

The first run read the final GDS of commit 877220a, and extra5 found 7,484
markers, all on the metal fill:

=========  ==========================  =========  ==========
Rule       Limit                       Before     After
=========  ==========================  =========  ==========
M2Fil.a1   filler width 1.00 um        3,382      0
M2Fil.b    filler space 0.42 um        1,943      0
M3Fil.a1   filler width 1.00 um        662        0
M3Fil.b    filler space 0.42 um        505        0
M4Fil.a1   filler width 1.00 um        620        0
M4Fil.b    filler space 0.42 um        277        0
M5Fil.a1   filler width 1.00 um        56         0
M5Fil.b    filler space 0.42 um        39         0
=========  ==========================  =========  ==========

The markers were pairs of edges that face each other across a corner, for
example ``(1453.035,1373.225;1453.035,1373.654)`` against
``(1453.43,1372.735;1453.43,1372.306)``, 0.63 um apart corner to corner.
The GDS merge cut each grid cell of fill to the area that keeps 0.45 um from
the block's metal and then dropped what was narrower than 1 um. That leaves
pieces with notches and steps where the routing bends, and the deck
measures their width and space corner to corner. Metal1 and the top metals
had none, because their free area is regular.

The merge now drops every fill piece that breaks the filler width or space,
measured as the deck measures it, and keeps the rest. Dropping a piece
can't make a new miss. It cost 4,835 of 176,020 pieces on Metal2 and half a
point of density there (fill over 29.9% of the die instead of 30.4%), and
less on the other metals. ``make check-fill`` holds both revisions' fill to
the same width and space in about 20 s each. On the old layout it reported
the deck's counts exactly (3,382, 1,943, 662, 505, 620, 277, 56 and 39),
and ``make check-fill-fails`` shows it failing on two fill squares 0.3 um
apart.

Results
-------

r011 on the base revision's final GDS (SHA-256 193011b8..., as the run's
report gives it):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7132 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
   SIGNOFF PARTIAL stub_router_extra (not signed off): 1 passed; not run: lock, design, ...

The deck ran 862 KLayout rules and the density deck (the main deck's 590
and 272 extra rules) with no marker, and the GDS held to the database
(0 shapes missing, 0 cells differing). The run took 1 h 59 min.

The fill-threshold revision's extra-rules run (r012 when it runs) has not
run. It needs the machine to itself for about two hours, which was not
free before this record was written, so it runs next, before any other
long job. Its layout differs from the base's in 1,265
cells and their wires and fill, so the base's result does not stand for
it.

Same bytes from the same layout
-------------------------------

The merge now writes the GDS without time stamps. Two merges of the base
revision's routed database, with ``flow/gds.py`` of commits 620fde7 and
877220a, gave the same checksum, and the fill change then gave new ones.
The revision's GDS was merged again in a second build folder from the same
commit, with the 175 MHz grade's changes to the make files, and equals the
first byte for byte. The checksums of the layouts that r011 read and r012
will read:

==============  ===================================================================
Revision        SHA-256 of the final GDS
==============  ===================================================================
base            193011b88f3042ce6f00856a77d6df86517a0fdf93df0413638ba135cc401083
fill-threshold  3d995067b5d729bfc8d4ad86ba08bfa6e77bfcd1c433bcdcdc4a03ab02ccb687
==============  ===================================================================

A clean clone of commit 353f05a, built by the test command with an empty
``build/``, gave the fill-threshold revision's GDS the same checksum again.
The test command does not merge the base revision's GDS. The release build
must give the same checksums for r011 and r012 to stand for it.

Not run
-------

The release runs of release 1.2 (``make signoff`` on a fresh clone and
``signoff run ... --release``) have not run on this commit. The stricter
antenna deck was not run.
