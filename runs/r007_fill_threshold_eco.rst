r007: fill-threshold revision
=============================

This run builds the fill-threshold revision, as the Fill-threshold revision
document specifies it, on the routed base of run r006 and signs it off. It
ran inside the same ``make signoff SIGNOFF_FLAGS=--record`` command on a fresh
clone of commit 8f5133d: ``make eco`` patched a copy of the RTL, model and
testbench, synthesized the copy, worked out the netlist patch and applied it
to the routed base database, then ``signoff run signoff/stub_router_eco.toml``
judged the result and the project's own checks ran on its netlists.

The change
----------

The RTL change (``eco/rtl.patch``) touches three modules. The register file
adds the 3-bit threshold and the register that marks its write, both on
``cfg_clk`` with a data enable, because a clock gate would add a level to the
frozen clock tree. Each link input puts the outer-layer flag into bit 0 of
the layer that travels with the stub, so that the merge reads one bit and no
register upstream changes. Each sector merge compares the threshold with the
top three bits of each bank's count, picks the granted head's flag, and for
a removed stub holds the count, counts a bank-full drop and leaves the
bank's write port as it was.

Synthesis of the patched copy differs from the base's netlist at 226
register, clock-gate and SRAM inputs, and adds four registers. The patch
script (``scripts/eco_patch.py``) simulates both netlists on 8,192 values per
input and register, moves 146 loads of the routed netlist to new versions of
the nets they read, copies the cones of the 23 inputs that still differ, and
checks the result on two fresh value sets. The layout stage then placed the
new cells beside their loads with every start cell locked, joined the four
registers to an existing ``cfg_clk`` leaf (``clknet_leaf_59_cfg_clk``) and to
scan chain 29 after ``u_cfg_reset.stages[0]``, and repaired the new and the
reconnected nets only.

================================  ======
Cells and nets                    Count
================================  ======
Cells added by the patch          650
Buffers added by repairs          241 + 140 - 70
Cells removed (dead gates)        288
Pins moved to other nets          154
Nets reconnected                  2,723
Nets whose wires were rerouted    1,555
================================  ======

Sign-off counts every cell that was added, removed, resized or moved
against the start layout:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 820 s
        clock_tree 0 changes, placement 0 changes, pins 0, pin_order 0, outline 0
        (the four new registers and the 288 removed gates are listed under except)
   figures: cells_added=959 cells_removed=288 cells_resized=0 cells_moved=0 nets_rerouted=3242
   goals:   eco_cells_changed = 1,247 (at most 1,295)

The goal is 1% of the base's 129,550 placed cells, 1,295. The count holds
every cell that the layout gained (new logic, repair buffers and the new
registers) and every base cell that it lost. It leaves out filler cells,
which the stage takes out and puts back around the change.

Figures
-------

The revision's whole sign-off run ended:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        16 of 16 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 708 s
   PASS  frozen       6 of 6 items passed, 820 s
   PASS  clocks       16 of 16 items passed, 1296 s
   PASS  gatesim      24 of 24 items passed, 1476 s
   PASS  lvs          10 of 10 items passed, 1872 s
   PASS  rtl          7 of 7 items passed, 1905 s
   PASS  drc          3 of 3 items passed, 2114 s
   PASS  mutants      2 of 2 items passed, 2208 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS stub_router_eco: 30 passed; not applicable: rebuilt, levels, faults, record

=================================  ============  ==============
Figure                             r006 base     r007 revision
=================================  ============  ==============
Setup slack, func, slow            +0.334 ns     +0.052 ns
Hold slack, func, fast             +0.035 ns     +0.036 ns
Hold slack, func, slow             +0.169 ns     +0.171 ns
Setup slack, shift, slow           +26.91 ns     +26.82 ns
Global-route overflow              0             0
Router markers (at SRAM pins)      0 (0)         0 (0)
DRC, LVS                           pass, pass    pass, pass
Static drop, VDD                   0.11%         0.11% (1.33 mV)
Power                              127.4 mW      127.3 mW
Synthesized cells                  104,499       104,887
Placed cells (fill not counted)    129,550       130,222
Wire length                        9.688 m       9.982 m
Clock skew, slow                   0.168 ns      0.173 ns
=================================  ============  ==============

The router's marker count and the overflow are the layout stage's own
(``build/eco/drc.rpt`` empty after the incremental detailed route). The
testbench of the revision (``make eco-bench``, 18 runs) prints 1,920 stubs
per frame with the field at 0 and 1,890 with a threshold of 7 under the full
workload, where 52% of the kept stubs are of the inner layers.

The release run, ``signoff run signoff/stub_router_eco.toml -j 8 --release``
on the same build with its own output folder, took 32 minutes and ended
``SIGNOFF PASS stub_router_eco: 31 passed; not applicable: rebuilt, levels,
faults``, with the lock and the record judged and the same notes on the
deck's extra and density rules as the base revision's release run.

Paths near the change
---------------------

The five worst setup paths of the revision all run through the sector
merge, where the change is. The worst goes from a bank's full flag through
the base's arbitration, the new removal logic and the count's hold back to
the full flag (func, slow corner, from the sign-off run's report):

.. code-block:: text

   +0.052  g_sector[3].u_merge.full[0]  ->  g_sector[3].u_merge.full[0]
   +0.062  g_sector[4].u_merge.full[1]  ->  g_sector[4].u_bank.g_bank[1].u_sram.pin_data[12]
   +0.121  g_sector[4].u_merge.full[1]  ->  g_sector[4].u_bank.g_bank[0].u_sram.pin_data[12]
   +0.130  g_sector[3].u_merge.full[0]  ->  g_sector[3].u_merge.full[1]
   +0.175  g_sector[5].u_merge.g_queue[0].queue_head_bank  ->  g_sector[5].u_merge.full_drop_step[6]

     Cap      Slew     Delay      Time   Description
                                  4.9105 ^ _124621_/X (sg13g2_or2_2)        grant, base logic
   51.2466    0.2651    0.2535    5.1640 v rebuffer55032/Y (sg13g2_inv_1)
    9.0913    0.1901    0.2602    5.4243 ^ eco_g122/Y (sg13g2_a22oi_1)      removal, new logic
   35.6124    0.2113    0.2616    5.6859 v eco_g97/Y (sg13g2_nand2_2)
   45.9402    0.3319    0.3645    6.0504 ^ eco_g96/Y (sg13g2_nor2_2)
   35.1648    0.2462    0.3164    6.3667 v eco_g316/Y (sg13g2_nand2_2)
   12.3788    0.1291    0.1805    6.5472 ^ eco_g315/Y (sg13g2_inv_1)
   49.4961    0.4926    0.4603    7.0076 v eco_g443/Y (sg13g2_a22oi_1)      count hold
   49.7638    0.7970    0.8763    7.8838 ^ eco_g442/Y (sg13g2_o21ai_1)
                                  7.8945   data arrival time
                                  0.052    slack (MET)

The last new gate drives 50 fF through a long wire to the full flag, and
its 0.8 ns edge costs about half a nanosecond. If the margin had to grow,
that gate would be sized up or buffered in an ECO round on the routed
revision. The base's paths from the full flag to the SRAM write data lost
0.42 ns in the revision. Their grant nets now also feed the removal logic,
but the loss was not traced further. The link table lookup, the
base's worst class, moved from +0.334 to +0.357 ns.

What failed on the way
----------------------

* A first RTL change also raised the ID register to 0x53520002. Synthesis
  rebuilt the read multiplexer's bits 0 and 1 from scratch, and the patch
  added 1,651 cells and removed 639, against 989 and 214 without it. The ID register keeps its
  base value, and software tells the revisions apart by reading the field
  back.
* Removing outer-layer heads in every queue in parallel, as the second
  review proposed, added 3,364 cells and removed 979 in a trial, against
  1,651 and 639 for the granted-stub rule in the same trial.
* With the removed stub also kept off the bank's write port, the write
  enable followed the grant, and the path from the full flag through the
  grant to the SRAM address registers missed setup by 0.87 ns after the
  layout stage. The bank is now written as before and only the count holds.
* The patch matched nets by their values on 2,048 random values per input.
  The first equivalence proof found the routed revision different from the
  patched RTL at an SRAM address, and the sign-off proof then found four
  bank counters whose next states differed. Both came from nets that agree
  on nearly every value (a count at its limit, a long carry). The script now
  draws a quarter of its values by bytes of buses near shared values and
  runs of ones, never matches a net whose values are nearly constant, checks
  the patch on fresh values and copies whole cones where a check fails.
* The repairs first buffered every reconnected net that broke the base's
  slew margin or sat at the fanout limit, 472 buffers in all, and then
  nearly every flag wire of the merge queue entries, whose flops the base
  placement had put anywhere in their queue. Start nets that the change
  leaves alone are now untouched, and the new wires are repaired to the
  kit's slew limit.
* The new registers were first created with unescaped brackets in their
  names and with output nets named by the script. The sign-off parasitics
  and power checks could not find them in the DEF, and the equivalence
  proof could not pair them and gave no verdict. They now keep the patched
  netlist's names, escaped as the base's are.
* Placed at the centre of their loads, the new registers were 1 mm from the
  clock leaf that they joined, and its slew at the typical corner reached
  377 ps against 150. They now sit beside the leaf's nearest flop.
