Runs
====

Each run that decided something has a record beside this table. Slack is
setup slack in mode func at the slow corner (1.08 V, 125 C) with 5% derates
and 200 ps of uncertainty. Overflow is the global router's total over the
adjusted track capacity. Area is the placed cell and macro area that the
placer reports.

====  =======  =======  =============  ========  ========  =========  ============  ===  ============
Run   Commit   Depth    Stage reached  WNS (ns)  TNS (ns)  Hold (ns)  Overflow      DRC  Area (um2)
====  =======  =======  =============  ========  ========  =========  ============  ===  ============
r001  e4bf5f6  2 to 12  synthesis      -1.56     not run   not run    not run       -    2,806,667
r002  8b84a4f  8        placement      -0.099    -0.25     not run    2,418         -    not recorded
r003  8a32ca1  4        placement      -1.37     -2.89     not run    not recorded  -    3,329,550
r004  ef0e5c1  4        placement      +0.32     0.00      not run    49,780        -    3,337,227
r005  fdfd219  4        sign-off       +0.499    0.00      +0.054     0             0    3,552,587
r006  8f5133d  4        sign-off       +0.334    0.00      +0.035     0             0    2,759,766
r007  8f5133d  4        sign-off       +0.052    0.00      +0.036     0             0    2,766,093
r008  2237555  4        sign-off       +0.334    0.00      +0.035     0             0    2,759,766
r009  2237555  4        sign-off       +0.325    0.00      +0.035     0             0    2,767,014
r010  bf572be  4        clock tree     +0.124    0.00      +0.035     1             -    3,432,802
r011  fdd7cde  4        extra rules    not run   not run   not run    not run       0    not run
r012  c39e400  4        extra rules    not run   not run   not run    not run       0    not run
r013  c39e400  4        sign-off       +0.334    0.00      +0.035     0             0    2,759,800
r014  -        4        sign-off       +0.146    0.00      +0.068     0             0    2,778,000
r015  74b8538  4        sign-off       +0.146    0.00      +0.068     0             0    2,778,000
r016  b00ab56  4        extra rules    not run   not run   not run    not run       0    not run
r017  15b5785  4        sign-off       +0.146    0.00      +0.068     0             0    2,778,000
r018  eb2eacd  4        sign-off       +0.257    0.00      +0.035     0             0    2,751,117
====  =======  =======  =============  ========  ========  =========  ============  ===  ============

The synthesis slack of r001 is the synthesis tool's own estimate with ideal
clocks and wires by fanout, at depth 4. Hold is not judged before the clock
tree. Hold is the worst hold slack at the fast corner. The DRC count of r005 is
the router's markers and the deck's (both zero). The area of r005 is the
cell and macro area that sign-off reports, and that of r006 to r009 the
cell area alone (sign-off's ``cell_area_um2``). r006 is the base revision
built and signed off from a clean checkout, and r007 the fill-threshold
revision built on it in the same command. r008 and r009 are the same for release 1.1, whose DRC also runs the
deck's density rules on the filled layouts. r010 is the 175 MHz grade,
timed at 5.714 ns by the flow after its clock tree, with the global route's
overflow from the route stage that it stopped and the area at placement.
r011 is the drc check alone, with the deck's extra rules, on the base
revision's layout with the fill of commit fdd7cde, and r012 the same on the
fill-threshold revision's layout. r013 is release 1.2, both revisions built
and signed off with ``--release`` in one command; its row gives the base
revision, and the fill-threshold revision's figures equal r009's. r014 is the 175 MHz
grade's first whole sign-off run at 5.714 ns, which passed every check but
the record of its figures. r013 is the first run on the machine that also ran r015.
r014 ran before it on the earlier machine, from a commit that the history
does not keep, and commit 23bbe9e rebuilds its GDS byte for byte. r015
is the same layout's whole run with ``--record``, which gave SIGNOFF PASS.
r016 is the drc check alone, with the deck's extra rules, on the grade's
layout of r015, rebuilt byte for byte on the machine that replaced r015's. r017 is
release 2.0, the grade built with both 155 MHz revisions and signed off with
``--release`` in one command; its row gives the grade. r018 signs off all three
layouts built again from the mended RTL; its row gives the base revision, and
its record the other two.

Records:

* r001: `Buffer depth from the first synthesis <r001_synthesis_depth.rst>`_
* r002 to r004: `Trial placement <r004_trial_placement.rst>`_
* r005: `First full pass <r005_first_full_pass.rst>`_
* r006: `Sign-off from a clean checkout <r006_clean_signoff.rst>`_
* r007: `Fill-threshold revision <r007_fill_threshold_eco.rst>`_
* r008 and r009: `Release 1.1 <r008_release_1_1.rst>`_
* r010: `Trial of the 175 MHz grade <r010_175_trial.rst>`_
* r011: `The deck's extra rules <r011_extra_rules.rst>`_
* r012: `The deck's extra rules on the fill-threshold revision <r012_extra_rules_eco.rst>`_
* r013: `Release 1.2 <r013_release_1_2.rst>`_
* r014: `The 175 MHz grade routed, its first whole sign-off run <r014_175_routed.rst>`_
* r015: `The 175 MHz grade signed off <r015_175_record.rst>`_
* r016: `The deck's extra rules on the 175 MHz grade <r016_extra_rules_175.rst>`_
* r017: `Release 2.0 <r017_release_2_0.rst>`_
* r018: `The mended RTL, all three layouts <r018_mends.rst>`_
