# Stub router

The stub router is the sorting block of a silicon-tracker trigger
concentrator. It takes stub words from sixteen input links, sorts them by
detector sector, stores one 256-cycle frame per sector in SRAM and sends each
sector's frame as a header word followed by its stubs. It is one flat block,
`stub_router`, in IHP SG13G2 at 155 MHz, with about 100,000 cells and
sixteen single-port 256 x 32 SRAMs.

![Placement by unit: link inputs (orange, west), group switches (light blue), transport (green), sector merges (red-orange), SRAMs (dark grey, east) with their bank and formatter channels (pink)](runs/place_r004.png)

The picture is the trial placement of run r004, coloured by unit.

## Status

The design is not signed off. The RTL, the reference model and the
testbench are complete, and the block is placed at full size. Clock trees,
routing, GDS and a whole sign-off run are still to come.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk at the slow corner | 6.45 ns, 200 ps setup uncertainty, 5% OCV | +0.32 ns setup slack at placement, ideal clocks | r004 |
| cfg_clk | 12.9 ns, synchronous to core_clk | included in the r004 slack | r004 |
| Hold, slow and fast corners | 50 ps uncertainty | not run (no clock tree yet) | - |
| Scan shift | 25 MHz | not run | - |
| Throughput under full load | 1,920 stubs per frame | 1,920 (`FIGURE stubs_per_frame`) | testbench, workload run |
| Header latency | 13 cycles at most | 13 in every run (`FIGURE header_latency_cycles`) | testbench, all runs |
| Size | about 105,000 cells | 100,551 cells at `BUFFER_DEPTH` 4 | r001 |
| Utilization at the outline | 58% | outline derived at 58%, 61.6% after placement repair | r004 |
| Global-route overflow | 0 | 49,780 tracks (estimate at placement) | r004 |
| Pin-access DRC at macro pins | 0 | not run | - |
| Static IR drop | 3% per rail | not run | - |

The figures come from commit ef0e5c1 (placement) and e4bf5f6 (synthesis);
`runs/` has the table of runs and a record of each.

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
| `make picture` | picture of the placed layout |
| `make check-floorplan` | holds the placed layout to the floorplan and scan plan |
| `make equiv` | proves the synthesized netlist equal to the RTL |
| `make reference` | reference model runs at `BUFFER_DEPTH` 2, 8 and 12 |
| `make scan-shift` | shifts a pattern through all 32 chains of the placed netlist |
| `make four-state` | four-state reset run of the RTL and the synthesized netlist |
| `make -k ci` | every CI step: model runs, sign-off checks of the RTL and testbench with coverage and mutants, four-state run, placement, floorplan check, scan shift, early sign-off of the placed layout, equivalence |

The test command is `make -k ci`. Every stage reruns only when the content
of its inputs changes. Make `build/` a link to a folder on a large disk
before the first run.
