# Stub router

The stub router is the sorting block of a silicon-tracker trigger
concentrator. It takes stub words from sixteen input links, sorts them by
detector sector, stores one 256-cycle frame per sector in SRAM and sends each
sector's frame as a header word followed by its stubs. It is one flat block,
`stub_router`, in IHP SG13G2 at 155 MHz, with about 100,000 cells and
sixteen single-port 256 x 32 SRAMs.

![Routed block by unit: link inputs (orange, west), group switches (light blue), transport (green), sector merges (red-orange), SRAMs (dark grey, east) with their bank and formatter channels (pink)](runs/final_r005.png)

The picture is the routed block of run r005, each tile coloured by the unit
whose registers it holds most.

## Status

The sign-off command passes: `signoff run signoff/stub_router.toml` gave
SIGNOFF PASS (30 checks passed, 4 not applicable) on the routed block of run
r005, with timing at every corner and mode, DRC without the deck's extra
rules, LVS, routing, antennas, drop, gate-level simulation, equivalence,
coverage, mutants, goals and the record of figures. The project's own checks
pass, with one listed miss in `signoff/pending`: the four-state run of the
placed netlist sees the scan outputs unknown in one cycle while the resets
are asserted. The RTL is frozen. The hand-off views (LEF, Liberty, SPEF) are
not built yet, and `make signoff` has not yet been run as one command from a
clean checkout: the flow was rebuilt from a clean checkout by CI, and the
sign-off command ran on the working build.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk, slow corner | 6.45 ns, 200 ps setup uncertainty, 5% OCV | +0.499 ns setup slack, routed and extracted | r005 |
| cfg_clk | 12.9 ns, synchronous to core_clk | included in the r005 slack | r005 |
| Hold, slow and fast corners | 50 ps uncertainty | +0.240 ns slow, +0.054 ns fast | r005 |
| Scan shift | 25 MHz (40 ns) | +26.7 ns setup, +0.054 ns hold; all 32 chains shift | r005, `make scan-shift` |
| Port budgets | 2.6, 3.2, 2.9 and 6.5 ns | met (sign-off `sdc` and `slack`) | r005 |
| Throughput under full load | 1,920 stubs per frame | 1,920 (`FIGURE stubs_per_frame`) | testbench, workload run |
| Header latency | 13 cycles at most | 13 in every run (`FIGURE header_latency_cycles`) | testbench, all runs |
| Size | about 105,000 cells | 104,499 synthesized cells at `BUFFER_DEPTH` 4 | r005 |
| Utilization at the outline | 58% | outline fixed at 58% of the free area at RTL freeze | r005 |
| Global-route overflow | 0 | 0 | r005 |
| Pin-access DRC at macro pins | 0 | 0 router markers at SRAM pins, 0 in all | r005 |
| DRC and LVS | no marker, no waiver | pass (DRC without the deck's extra rules) | r005 |
| Static IR drop | 3% per rail (2% the block's share) | 0.14% (1.7 mV) | r005 |

The figures come from the sign-off run on commit fdfd219 (layout of
commit 454b1aa, outline pinned in bc4e9bd); `runs/` has the table of runs
and a record of each.

## RTL freeze

The RTL is frozen at commit bc4e9bd. Its netlist has 2,507,987 um2 of
scan-inserted cells, which at 58% of the area that the SRAMs and their halos
leave free gives a core of 2,893.92 x 1,825.74 um and a die of
2,903.52 x 1,833.30 um (run r005; the derivation is in `doc/plan.rst`,
section Outline at RTL freeze). The flow holds that core from now on. An RTL
change after freeze names its reason: a report, a review finding or a
failing test.

## Documents

- `doc/specification.rst`: behaviour, pipeline, frames, resets and clocks.
- `doc/interface.rst`: ports, AXI4-Lite and the register map.
- `doc/plan.rst`: units, floorplan, clocking, and the derivation of the main
  sizes and margins.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: what the chip must provide.
- `model/README.rst`: the reference model and its runs.

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow
scripts' IHP platform in `$FLOW_HOME`, Verilator, OpenROAD, and the
machine's `signoff` command, which is the project's sign-off. The synthesis,
layout, simulation and equivalence tools, their versions and the steps that
each runs are listed in `tools/README.rst`; their command lines are kept in
`tools/tools.mk`.

| Command | What it does |
|---|---|
| `make synth` | synthesis to `build/synth/stub_router.v` |
| `make place` | floorplan, scan swap, power grid, placement, scan stitching |
| `make route` | clock trees, timing and hold repair, global and detailed routing, antenna repair |
| `make final` | fill, final netlist, constraints and parasitics at both corners |
| `make gds` | the routed block merged with the cells' and SRAMs' layouts |
| `make picture` | picture of the placed layout |
| `make check-floorplan` | holds the placed layout to the floorplan and scan plan |
| `make check-layout` | holds the routed block to the flow's own checks: constraints, macros, supplies, routing, router markers and slack |
| `make equiv` | proves the synthesized netlist equal to the RTL |
| `make equiv-final` | proves the routed netlist equal to the RTL |
| `make check-resets` | fails when a register read by the other clock domain has an asynchronous reset |
| `make reference` | reference model runs at `BUFFER_DEPTH` 2, 8 and 12 |
| `make scan-shift` | shifts a pattern through all 32 chains of the placed netlist |
| `make four-state` | four-state reset run of the RTL and the synthesized netlist |
| `make signoff` | the routed block, a whole sign-off run and the project's own checks |
| `make -k ci` | every CI step: model runs, sign-off checks of the RTL and testbench with coverage and mutants, four-state run, reset check, the flow through routing, floorplan check, scan shift, early sign-off of the placed layout, the routed layout's checks, and both equivalence proofs |

The test command is `make -k ci`. `make signoff` builds the routed block
and its GDS, runs the whole sign-off (about 40 minutes) and then the
project's own checks. Every stage reruns only when the content
of its inputs changes. Make `build/` a link to a folder on a large disk
before the first run.
