r006: sign-off from a clean checkout
====================================

This run builds the base revision from nothing and signs it off with one
command. A fresh clone of commit 8f5133d, with ``build/`` a link to an empty
folder, ran ``make signoff SIGNOFF_FLAGS=--record`` on eight threads. The
command synthesized the RTL, ran every layout stage to GDS, ran the whole
sign-off and the project's own checks, then built and signed off the
fill-threshold revision (run r007) and wrote the hand-off views of both.
``--record`` wrote the run's figures to ``runs/signoff.csv``, because they
had moved since r005.

Changes since r005
------------------

The RTL is unchanged (frozen at bc4e9bd), and synthesis gave the same
netlist. Two flow changes moved the layout:

* The scan stitching now ends every chain on a flop with a reset. The middle
  ``cfg_clk`` chain holds only link table bits, which are cleared
  synchronously, so in r005 ``scan_out[30]`` showed the power-up value of one
  table bit for five cycles of a reset. That chain now ends on
  ``u_axi.rresp_error``, lent by chain 31 for its last table bit. The placed
  four-state run passes (4 passed, 0 failed) and runs in CI.
* With the new chain ends, the global route was left one to four gcell
  edges over capacity at the channel mouths, on the edges just above the
  SRAM pin rows. Metal5 now keeps no reserve in global routing (it was 0.1).
  It carries no pin access, and the route closes with no edge over capacity.

Figures
-------

================================  ==================  ==================
Figure                            r005 (fdfd219)      r006 (8f5133d)
================================  ==================  ==================
Setup slack, func, slow           +0.499 ns           +0.334 ns
Hold slack, func, fast            +0.054 ns           +0.035 ns
Hold slack, func, slow            +0.240 ns           +0.169 ns
Shift setup / hold                +26.70 / +0.054 ns  +26.91 / +0.035 ns
Global-route overflow             0                   0
Router markers (at SRAM pins)     0 (0)               0 (0)
DRC, LVS                          pass, pass          pass, pass
Static drop, VDD                  0.14%               0.11% (1.32 mV)
Power                             125.4 mW            127.4 mW
Synthesized cells                 104,499             104,499
Placed cells (fill not counted)   129,712             129,550
Cell area                         2,760,771 um2       2,759,766 um2
Wire length                       9.660 m             9.688 m
Clock skew, slow                  0.196 ns            0.168 ns
Excepted endpoints                6,686               6,694
================================  ==================  ==================

The whole sign-off run ended:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 499 s
   PASS  clocks       16 of 16 items passed, 1334 s
   PASS  lvs          10 of 10 items passed, 1705 s
   PASS  drc          3 of 3 items passed, 1840 s
   PASS  gatesim      24 of 24 items passed, 1845 s
   PASS  mutants      2 of 2 items passed, 2048 s
   PASS  ir           2 of 2 items passed, 2156 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stub_router: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check was not applicable in this run, because the clone stood
where the locked limits could not be found beside it. The release run on
the same build judged it. The project's own checks all passed
in the same command: floorplan check, routed-layout check, scan shift
through all 32 chains, the four-state runs of the RTL, the synthesized and
the placed netlist, the shared-register reset check and the proof of the
routed netlist against the RTL (EQUIVALENT).

Release run
-----------

``signoff run signoff/stub_router.toml -j 8 --release`` on the same build,
with its own output folder, took 40 minutes and ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2397 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
        note: density was not checked
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS stub_router: 30 passed; not applicable: frozen, rebuilt, levels, faults

It opened no item, so ``signoff/`` has no pending list. The deck's extra
rules and its density rules were not run, as the two notes say.

Wall time
---------

==========================  ========
Stage                       Time
==========================  ========
Synthesis                   22 s
Floorplan to placement      48 s
Clock trees                 43 s
Routing                     23 s
Fill, netlist, extraction   11 s
GDS merge                   19 s
Sign-off command            36 min
Own checks and proof        3 min
==========================  ========

Worst paths
-----------

From the sign-off run's own timing tables (func mode, made by
``scripts/timing_classes.py``):

.. code-block:: text

   Worst setup paths, slow corner
     +0.334  g_link[13].u_input.input_word[25]  ->  g_link[13].u_input.route_sectors[2]
     +0.360  g_link[15].u_input.input_word[27]  ->  g_link[15].u_input.route_sectors[6]
     +0.363  g_link[15].u_input.input_word[27]  ->  g_link[15].u_input.route_sectors[0]
     +0.484  g_sector[4].u_merge.full[1]        ->  g_sector[4].u_bank.g_bank[1].u_sram.pin_data[12]
     +0.534  g_link[8].u_input.input_word[24]   ->  g_link[8].u_input.route_sectors[0]

   Worst hold paths, fast corner
     +0.035  link_data[219]  ->  g_link[6].u_input.input_word[27]
     +0.037  link_valid[8]   ->  g_link[8].u_input.input_valid
     +0.045  link_data[217]  ->  g_link[6].u_input.input_word[25]
     +0.046  link_data[196]  ->  g_link[6].u_input.input_word[4]
     +0.046  link_data[250]  ->  g_link[7].u_input.input_word[26]

=================================  =========  =========  ==================================================================
Class                              Setup      Hold       Worst setup path
=================================  =========  =========  ==================================================================
Link inputs                        +1.945     +0.035     ``frame_sync`` to ``u_scheduler.sync_pulse``
AXI inputs                         +4.950     +0.079     ``axi_awaddr[10]`` to ``u_axi.write_address[10]``
Link table lookup                  +0.334     +0.105     ``g_link[13]`` ``input_word[25]`` to ``route_sectors[2]``
Group switch to merge transport    +0.847     +0.070     ``g_group[1].u_switch.g_sector[5].head[0]`` to ``bank_count[5]``
Merge arbitration and bank write   +0.484     +0.082     ``g_sector[4].u_merge.full[1]`` to ``pin_data[12]`` of bank 1
Into the SRAMs                     +4.098     +0.155     ``read_enable`` to ``A_REN``
Out of the SRAMs                   +0.911     +1.483     ``A_DOUT[28]`` to ``read_data[28]``, sector 5 bank 1
Output ports                       +1.965     +0.140     ``g_sector[3].u_formatter.sector_data[1]`` to ``sector_data[97]``
cfg_clk to core_clk                +0.714     +0.169     ``u_registers.core_unit[3]`` to ``u_registers.core_data[28]``
core_clk to cfg_clk                +3.873     +0.175     ``u_registers.core_data[18]`` to ``u_registers.core_capture[18]``
Other paths                        +0.713     +0.084     ``u_scheduler.event_bank`` to a bank's address clock gate
Shift mode                         +26.906    +0.035     ``read_enable`` of sector 7 bank 1 to ``scan_out[27]``
=================================  =========  =========  ==================================================================

If the margin had to grow, the link table lookup would come first. Its
three worst paths are the block's worst, they run inside one link's input
stage (the module index selects one of sixteen table entries, whose sector
field is decoded to the route register), and they can be shortened without
touching any interface: the sector field of each entry can be kept decoded
in the table, so that the lookup selects eight ready bits. The merge's
write path comes next. It runs from the full flag through the grant to the
SRAM's write data, and is the loop that the sector merge was laid out
around. Hold is smallest at the link input registers, where the port budget gives
the chip's driver no minimum delay, so that more hold margin there costs a
delay on each of the 528 link input bits.

What failed on the way
----------------------

Global routing after the stitching change was tried five ways before the
Metal5 reserve was changed, each to the end of the route stage:

==============================================================  =====================
Trial                                                           Edges over capacity
==============================================================  =====================
Flow of r005 with the new chain ends                            1 to 4
Metal3 reserve 0.35 from 40 um west of the SRAMs to the mouths  4
Metal3 reserve 0.35 over all channels                           2
Metal3 0.2 and Metal5 0.0 over all channels                     51
Metal3 0.25 and Metal5 0.05 over all channels                   44
300 congestion rounds in place of 100                           1
Metal3 reserve 0.35 along the SRAM pin edges only               1
Metal3 reserve 0.45 everywhere                                  0
Metal5 reserve 0 everywhere                                     0
==============================================================  =====================

A higher capacity inside a region drew more wires into the channels, and
the overflow moved to the region's edge. Of the two changes that closed
the route, the Metal5 one was kept, because it leaves the pin-access layers
as they were.
