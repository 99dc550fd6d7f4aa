r002 to r004: trial placement
=============================

These runs take the synthesized netlist through the floorplan, scan flop
swap, power grid, global placement, chain stitching and placement repair
(``make place``, eight threads, about one minute), and time the result in
mode func at the slow corner with ideal clocks.

r002: depth 8
-------------

The first placement used the depth-8 netlist of the RTL as it stood before
the sector units were complete (132,013 cells). It reached -0.099 ns, with
the worst path inside a link input's 32-bit switch drop counter, and a
global-route estimate of 2,418 tracks of overflow on a 3,103 x 1,962 um die.

r003: depth 4, one repair
-------------------------

At depth 4 the outline shrank to 2,852.64 x 1,799.28 um, and the worst path
ran from the frame scheduler's event register to a bank's drain flop:

.. code-block:: text

   u_scheduler.event_bank$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)   0.52
   ...
   _105699_/Y (sg13g2_nor3_1)        1  0.10 pF  1.95 ns slew  4.90
   _105700_/Y (sg13g2_o21ai_1)       1  0.10 pF  1.19 ns slew  6.46
   g_sector[6].u_bank.drain_active/D                           7.17
   slack (VIOLATED)                                            -1.37

A one-x gate drives a 0.10 pF wire. The placement script repaired slew and
load once, then joined stray cells to the sector channels and legalized them
with up to 200 um of movement. The drain flop moved into its channel after
the repair had sized its driver for the short wire.

r004: repair after the channel join
-----------------------------------

The placement stage now repairs slew and load again after the channel join
and legalization, then repairs setup with 0.1 ns of margin for the clock
tree and extracted wires, and legalizes once more.

======  =========  =========  ================================
Run     WNS (ns)   TNS (ns)   Utilization of the free area
======  =========  =========  ================================
r003    -1.37      -2.89      not recorded
r004    +0.32      0.00       61.6 %
======  =========  =========  ================================

The utilization figure is from the floorplan check of r004, against the
58 % at which the outline was derived. All nine checks of
``make check-floorplan`` passed on r004: outline, macro count, orientation,
halos, channels, pin sides, 32 chains (29 core chains of 830 to 831 flops,
3 configuration chains of 758 to 759) and routing layers.

Open
----

The global-route estimate at the end of r004 still overflows:

.. code-block:: text

   Layer      Resource   Demand    Usage   Overflow
   Metal2     380240     189258    49.77%   6964
   Metal3     674090     357363    53.01%  30575
   Metal4    1103988     446257    40.42%   2517
   Metal5    1281967     547783    42.73%   9724
   Total                                   49780
   Tightest area (2001.6, 1584.0) um: 180% of what detailed routing can fill

The picture (``place_r004.png``, made by ``scripts/unit_picture.py`` from
the placed layout) colours each tile by the unit whose registers are most
frequent in it. The eight sector merges form one mass in the middle of the
die instead of sitting at their channel mouths, and the transport streams
from the groups converge on it. Zero overflow is needed before detailed
routing. Hold was not judged, because the clocks are ideal before the tree.
