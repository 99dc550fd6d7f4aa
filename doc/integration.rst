Stub router integration notes
=============================

The stub router is a hard block of one flat level, ``stub_router``, placed
between the link receivers on its west side and the output serializers on its
east side. Its outline is fixed from the first synthesis and given by the
LEF.

Clocks
------

=============  =========  ==========  ====================================================
Pin            Frequency  Period      Requirement
=============  =========  ==========  ====================================================
``core_clk``   155 MHz    6.45 ns     Free-running whenever either reset is low
``cfg_clk``    77.5 MHz   12.9 ns     ``core_clk`` divided by two, rising edges aligned
                                      with every other ``core_clk`` rising edge
=============  =========  ==========  ====================================================

The block times every path between the two clocks as synchronous, so you must
keep the skew between the ``core_clk`` and ``cfg_clk`` pins within 100 ps,
either way, at every corner. The block's constraints add these 100 ps to the
uncertainty of every path between the clocks, and a larger skew is not
covered by its sign-off. There is no asynchronous clock crossing inside the
block.

Both clocks must run while a reset pin is low, because the registers that the
other domain reads are cleared synchronously.

Resets
------

Both resets are active low and can be asserted at any time, with no relation
to either clock. Each is released inside the block through its own
synchronizer, so the chip needs no timing on the release. The block's logic
runs from the second rising edge of its clock after the pin rises.

==============  ========  ============================================  ============================================
Pin             Domain    Clears                                        While low
==============  ========  ============================================  ============================================
``core_rst_n``  core_clk  Datapath, frame state, core counters,         Sector ports idle, link words ignored,
                          FRAME_STATUS                                  AXI reads of core registers end in SLVERR
``cfg_rst_n``   cfg_clk   AXI slave, link tables (all invalid),         AXI ready and valid outputs low, every stub
                          LINK_ENABLE (all enabled), SECTOR_CONTROL     dropped as unmapped from the third
                          (cap 240)                                     ``cfg_clk`` rising edge after the pin falls
==============  ========  ============================================  ============================================

A core reset keeps the link tables, LINK_ENABLE and SECTOR_CONTROL. A
configuration reset leaves the datapath running. After a core reset the block
waits for the first ``frame_sync`` pulse before it accepts stubs.

A read of a core register that is accepted while ``core_rst_n`` is low always
ends in SLVERR. The exact window, and the ``cfg_clk`` edge at which the
response and STATUS bit 0 sample the core's reset state, are given in the
interface description, section Core reset and reads.

Hold a reset pin low for at least three ``cfg_clk`` cycles (38.7 ns). The
clears are taken from the pins by two-flop synchronizers, so a shorter pulse
can be missed by part of the block. At power-up, keep both pins low until
both clocks run.

Scan
----

===================  ================================================  ============  ============
Port                 Function                                          ``func``      ``shift``
===================  ================================================  ============  ============
``scan_en``          Shift enable and test enable of every clock gate  0             1
``scan_mode``        Bypass of the reset synchronizers                 0             1
``scan_in[31:0]``    Chain inputs                                      unused        shifted in
``scan_out[31:0]``   Chain outputs                                     unused        shifted out
===================  ================================================  ============  ============

In ``shift`` both clock pins must receive the same 25 MHz clock (40 ns) in
phase, so the divider that makes ``cfg_clk`` must be bypassed in scan mode.
With ``scan_mode`` high the reset pins reach the flops directly, so hold both
resets high while you shift. The scan ports are constrained with 10 ns of the
40 ns period outside the block on each side. The ``cfg_clk`` flops have
chains of their own. The split of the 32 chains between the clocks and their
lengths are set when the chains are stitched after placement.

Pins and port timing
--------------------

=======  ==================================================  ======  ========
Edge     Ports                                               Pins    Layer
=======  ==================================================  ======  ========
West     ``link_data``, ``link_valid``, link 0 at the south  528     Metal3
East     ``sector_data``, ``sector_valid``, ``sector_sof``,  272     Metal3
         each sector at its SRAM channel, sector 0 at the
         south
North    ``axi_*``                                           106     Metal2
South    ``frame_sync``, clocks, resets, ``scan_*``, at the  71      Metal2
         middle of the edge
=======  ==================================================  ======  ========

=============================================  ==========  ======================
Ports                                          Clock       Budget
=============================================  ==========  ======================
``link_data``, ``link_valid``                  core_clk    2.6 ns input delay
``frame_sync``                                 core_clk    3.2 ns input delay
``sector_data``, ``sector_valid``,             core_clk    2.9 ns output delay
``sector_sof``
``axi_*`` inputs                               cfg_clk     6.5 ns input delay
``axi_*`` outputs                              cfg_clk     6.5 ns output delay
=============================================  ==========  ======================

The budgets count from the mean arrival of the clock at the block's
registers. Every input is assumed to be driven by ``sg13g2_buf_4`` and every
output to load 10 fF. Every functional port has a flop at its pin.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. The SRAM supplies ``VDD!`` and
``VDDARRAY!`` join ``VDD``, and ``VSS!`` joins ``VSS``. The block's supply
pins are its vertical TopMetal1 straps, which run over the full height of the
block. The chip feeds them with horizontal TopMetal2 straps, with a via at
every crossing.

The block's drop analysis assumes chip TopMetal2 straps of each net at a
pitch of 200 um, with ``VDD`` straps centred 50 um above the block's south
edge and every 200 um from there, and ``VSS`` straps 100 um above each
``VDD`` strap. It feeds the block only at those crossings. At that pitch
no point of a TopMetal1 strap is more than 100 um from a feed, and the
block's drop is set by its lower layers. A chip grid with a wider pitch is
not covered by the block's analysis.

The specification's static drop limit of 3% per rail, at the sustained
workload's activity, covers the whole path from the chip's supply to every
cell in the block. The block takes 2% from the feed points to its cells, held by
a goal of its sign-off configuration, and the chip grid must keep its own
drop to the feed points within the remaining 1%.

Over the block, Metal1 to Metal5 and TopMetal1 are the block's. On
TopMetal2 the chip has the strap lanes alone: lanes of 20 um, centred 50 um
above the block's south edge and every 100 um from there (18 lanes, the last
centred at 1,750 um), one for each ``VDD`` and ``VSS`` strap above. The rest of
TopMetal2 carries the block's fill and is obstructed in the abstract (see
Hand-off views). A strap in a lane keeps the TopMetal2 spacing to the
obstruction on both sides, so it can be up to 20 um less twice that spacing
wide. The lanes are given in ``flow/strap_lanes.txt``, which the GDS merge, the
abstract and the GDS read-back all read.

Hand-off views
--------------

``make views`` builds the views of both revisions, those of the base revision
in ``build/views/base/`` and those of the ECO revision in
``build/views/eco/``. ``make views-base`` and ``make views-eco`` build one
revision each. The views are taken from the revision's routed layout as it
stands (``build/final/`` for the base revision, ``build/eco/`` for the ECO
revision), and the layout is never rebuilt from here. A view is written again
only when the content of the layout or of the view scripts changes, and a
revision whose layout is missing fails. ``make check-views`` reads every view
back in fresh router sessions and fails on a view that is missing or can't be
read. It then reads the GDS in KLayout and holds it to the abstract of the
same revision.

==============================  ==========================================  ==============================================
File                            Made from                                   Read back
==============================  ==========================================  ==============================================
``stub_router.gds``             The revision's merged GDS, copied           GDSII header and every record's length, then
                                                                            read in KLayout and held to the abstract
``stub_router.v``               The routed netlist without fill cells,      Linked with the cells' and SRAM's LEF and
                                copied                                      Liberty
``stub_router.lef``             Abstract of the routed database, with the   LEF reader, pins and obstructions counted by
                                top metals obstructed off the pins and      edge and layer; the GDS's top metals held to
                                strap lanes                                 the obstructions and lanes
``stub_router_slow.lib``        Timing model, slow corner alone loaded,     Linked as a macro in a small top, one path
                                with the slow parasitics                    into the block and one out of it timed
``stub_router_fast.lib``        Timing model, fast corner alone loaded,     As the slow model, at the fast corner
                                with the fast parasitics
``stub_router_slow.spef``,      The revision's extracted parasitics,        Read against the netlist, every driver
``stub_router_fast.spef``       copied                                      annotated
``stub_router_func.sdc``,       Constraints of each mode, resolved on the   Read against the netlist with the
``stub_router_shift.sdc``       routed database at both corners             parasitics, both modes timed at both corners
==============================  ==========================================  ==============================================

The abstract gives the outline, the signal pins on the edges and layers
listed under Pins and port timing, and one obstruction over the whole block
on each layer from Metal1 to Metal5. ``VDD`` and ``VSS`` are pins made of the
block's TopMetal1 straps. TopMetal1 is obstructed everywhere but on these
pins, so that the chip's vias land on them and the chip routes no TopMetal1
over the block's fill. TopMetal2 is obstructed everywhere but in the strap
lanes given under Power, because the GDS fills it between them. Release 1.1's
abstracts obstructed neither top metal, so a chip router reading them could
route TopMetal1 or TopMetal2 over the block and short to its fill; use the
abstracts of release 1.2 or later.

The GDS carries metal fill on every metal from Metal1 to TopMetal2, on the
filler datatype (22) of each layer, so that the block meets the kit's density
rules on its own. The fill keeps 0.45 um from the block's own metal on Metal1
to Metal5 and 3 um on the top metals, stays off the SRAMs on Metal1 to
Metal4, and is not in the database, the DEF or the parasitics. It covers
about 40% of TopMetal2, and leaves east-west lanes of 20 um free on
TopMetal2 for the chip's supply straps described under Power. The fill stays
on TopMetal2 because the kit's density rules want it there (without it,
TopMetal2 broke both its global and its window minimum), and the block can't
rely on the chip to fill over it; the abstract declares it by obstructing
TopMetal2 outside the lanes.

The merge writes the GDS without time stamps, so two merges of one routed
database give the same bytes, and splits any polygon at 4,000 points, so that
no record is longer than 0x8000 bytes and a reader that takes record lengths
as signed reads every record. The merged layouts' longest record is 1,004
bytes. The sign-off command's own copy of the layout (the file that its
design-rule decks read) gives "record length larger than 0x8000" warnings:
that copy flattens the SRAMs into the top cell and merges their shapes, and
its long records are 16 Metal1 (8/0) polygons of 4,661 points in cell
``stub_router``, one 413.74 x 6.71 um band across each SRAM, about 32 um in
from its pin edge. Neither the block's GDS nor the kit's SRAM layout (longest
record 284 bytes) has a record over 0x8000 bytes, so the hand-off GDS needs
no change for them.

The GDS has one top cell, ``stub_router``, with the die's lower left corner
at the origin. Its extent is the abstract's outline, 2,903.52 um east and
1,833.30 um north of the origin, because the abstract gives a SIZE and no
ORIGIN. The extent is set by the
placement boundary (189/4) and by the signal pins on the edges. The metal
fill stays 2 um inside the die edge, so no shape lies outside the outline. Every pin
of the abstract has a text label of its own name in the top cell, on the
text datatype of the pin's metal and on one of the pin's shapes:

=========  ==========  ======  ================================
Metal      Pin shapes  Text    Labels
=========  ==========  ======  ================================
Metal2     10/2        10/25   177 signal pins
Metal3     30/2        30/25   800 signal pins
TopMetal1  126/2       126/25  one each for ``VDD`` and ``VSS``
=========  ==========  ======  ================================

The read-back (``scripts/check_gds_view.py``) fails unless every GDS record
is 0x8000 bytes or shorter, the GDS has exactly
one top cell, named as the abstract's macro, and its extent equals the
outline to the database unit of 1 nm. No tolerance is allowed, because the
abstract and the GDS are written on the same 1 nm grid from one database. It
also fails on a pin without a label, on a label that names no pin of the
abstract or lies off the pin's shapes of its metal, on a top cell without
labels, and on a line of the abstract that it does not read. It fails on a
TopMetal1 shape that lies neither in the abstract's TopMetal1 obstruction nor
on a supply pin, on a TopMetal2 shape outside the TopMetal2 obstruction or in
a strap lane, and on an obstruction in a lane. The labels
inside the cells and SRAMs are not read. The text layers are taken from the
kit's stream layer map.

``make check-gds-view-fails`` shows that the read-back fails on broken
inputs. It runs it on the base revision's GDS, or on a broken copy of it
written by ``scripts/break_gds.py``, with copies of the abstract in
``build/views/gds_fails/``, and passes only when each case fails on its item:

=====================================================  ================
Broken input                                           Item that fails
=====================================================  ================
``frame_sync`` renamed ``frame_sync_in``               ``labels.names``
Width 1 nm larger in SIZE                              ``bbox``
Shape of ``frame_sync`` moved 1 um east                ``labels.names``
``POLYGON`` line in the port of ``frame_sync``         ``lef``
GDS missing                                            ``files``
TopMetal2 obstruction left out of the abstract         ``topmetal2``
First TopMetal2 obstruction stretched over every lane  ``topmetal2``
5 um TopMetal2 square in the second lane of the GDS    ``topmetal2``
Polygon of 5,002 points in the GDS (40,028-byte        ``records``
record)
=====================================================  ================

Each timing model is written in a session that loads only its own corner,
because with both corners loaded the fast model takes the slow corner's
clock-to-output times and hides hold misses at the chip. The models are
written without the constraints' input driver (``sg13g2_buf_4`` on every
input). The chip times its own drivers into the block's pins, and on the
clock pins that driver would be counted into every check and clock-to-output
time. The models give the clock insertion delay from each clock pin to the
registers as a minimum and a maximum, and the chip's clock tree must allow
for it.

The constraint files are the block's own constraints as sign-off reads them.
Each port budget refers to a register clock pin near the mean clock arrival,
so the files can be read without the sign-off command's procedures. Their
driving cell names the slow corner's cell library, so read them with that
library loaded.

When you place the block, you must meet what the sections above require of
the chip. The ``core_clk`` and ``cfg_clk`` pins must stay within the skew given
under Clocks at every corner. The block's sign-off times the paths between
the two clocks inside it as synchronous, and the models can't show a miss on
such a path. ``VDD`` and ``VSS``
are reached only through the TopMetal1 pins, from the chip's TopMetal2 straps
at the pitch and positions given under Power, with a via at every crossing.
The chip's own drop to those feed points must stay within its share of the
limit given there.

The two revisions differ only inside the block. The fill-threshold revision
adds the field SECTOR_CONTROL[10:8] and its rule, as the Fill-threshold
revision document describes, and with the field at its reset value of 0 it
behaves as the base revision. Its layout is the base's routed layout with the
change applied, so the outline, the pins, the supply straps and the clock
tree are the same. Its abstract differs from the base's only in the antenna
diffusion area given for one pin (``scan_in[5]``), and its timing models,
parasitics, netlist and GDS are its own. The chip needs no new connection
for it. Software that must tell the revisions apart writes a nonzero value
into the field and reads it back, because the base revision returns 0 there.

175 MHz grade
-------------

The 175 MHz grade is the fill-threshold revision built for faster links.
Its macro is also named ``stub_router``, so a chip takes one grade or the
other, and the chip's floorplan takes either unchanged.

==========================  ==============================  ==============================
Item                        155 MHz revisions               175 MHz grade
==========================  ==============================  ==============================
``core_clk``                155 MHz (6.45 ns)               175 MHz (5.714 ns)
``cfg_clk``                 77.5 MHz (12.9 ns)              87.5 MHz (11.428 ns)
Clock relation and skew     divided by two, 100 ps          divided by two, 100 ps
Port budgets                2.6, 3.2, 2.9 and 6.5 ns        2.6, 3.2, 2.9 and 6.5 ns
Power at the workload       127.4 and 127.3 mW (r013)       142.5 mW (run r015)
Static drop in the block    0.11% (r008, r009)              0.125% (run r014)
Views                       ``build/views/base``, ``eco``   ``build/views/g175``
==========================  ==============================  ==============================

The outline, the pins and their layers, the supply pins, the TopMetal2
strap lanes, the SRAM positions, the scan chains and the shift period are
the same in both grades. The register map and the function are the
fill-threshold revision's, cycle for cycle. The grade's timing models,
netlist, parasitics, GDS and constraint files are its own, and its func
constraints carry the grade's periods, which ``make check-views`` holds to
the grade's sign-off configuration. Use the grade's views at its periods
only. The chip's supply must carry the grade's higher current, about 12%
more than the 155 MHz revisions', within the same drop share. The grade is
signed off at its periods (run r015), but its extra rules have not run and
it is in no release yet.
