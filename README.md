# Stub router

The stub router is the sorting block of a silicon-tracker trigger
concentrator. It takes stub words from sixteen input links, sorts them by
detector sector, stores one 256-cycle frame per sector in SRAM and sends each
sector's frame as a header word followed by its stubs. It is one flat block,
`stub_router`, in IHP SG13G2 at 155 MHz, with about 100,000 cells and
sixteen single-port 256 x 32 SRAMs. It ships in two revisions: the base
revision, and the fill-threshold revision, which reserves the last slots of
each bank for stubs of the two innermost layers once a programmable fill
level is reached. A 175 MHz grade of the fill-threshold revision is built
from the same sources by the whole flow, on the same outline and pins.

![Routed fill-threshold revision by unit: link inputs (orange, west), group switches (light blue), transport (green), sector merges (red-orange), SRAMs (dark grey, east) with their bank and formatter channels (pink); the cells that the revision added are black](runs/eco_r018.png)

The picture is the routed fill-threshold revision of run r018, each tile
coloured by the unit whose registers it holds most, with the cells that the
change added to the base layout in black.

## Status

The RTL was mended after release 2.0 (section Mends after release 2.0), and
the two 155 MHz revisions and the 175 MHz grade were built again from it and
signed off in run r018: SIGNOFF PASS with `--record` for
`signoff/stub_router.toml` (29 passed, commit eb2eacd),
`signoff/stub_router_eco.toml` (30 passed) and
`signoff/stub_router_175.toml` (29 passed, both commit dc63af1), with every
own check of the three layouts and their views passing (two checks mended at
commit 1fdf0ce and run again; record r018). The lock was judged in each run.
No release run has been made of these layouts, and the deck's extra rules
have not been run on them. Release 2.0 (commit 15b5785) stays as released.
The pending list, `tb/pending`, is empty.

| Target | Specification | Base revision (r018, commit eb2eacd) | Fill-threshold revision (r018, commit dc63af1) | 175 MHz grade (r018, commit dc63af1) |
|---|---|---|---|---|
| core_clk, slow corner | 6.45 ns (grade 5.714 ns), 200 ps setup uncertainty, 5% OCV | +0.257 ns setup slack (merge to SRAM data) | +0.123 ns setup slack (transport through the revision's gates to a drop step) | +0.116 ns setup slack (merge to SRAM data) |
| cfg_clk | 12.9 ns (grade 11.428 ns), synchronous to core_clk | included in the slack above | included in the slack above | included in the slack above |
| Hold, slow and fast corners | 50 ps uncertainty | +0.175 ns slow, +0.035 ns fast | +0.177 ns slow, +0.036 ns fast | +0.196 ns slow, +0.040 ns fast |
| Scan shift | 25 MHz (40 ns), every chain | +26.40 ns setup, +0.035 ns hold; 32 chains shift | +26.36 ns setup, +0.036 ns hold; 32 chains shift | +26.85 ns setup, +0.040 ns hold; 32 chains shift |
| Port budgets | 2.6, 3.2, 2.9 and 6.5 ns | met (sign-off `sdc` and `slack`) | met | met |
| Throughput under full load | 1,920 stubs per frame | 1,920 | 1,920 with the field at 0; 1,890 with threshold 7 and cap 240, the least of the 8 steady frames of `threshold_workload`, where every link is valid every cycle, link l sends module (c + l) mod 4 in the testbench's cycle c, and module m of link l maps to sector (l + 2m) mod 8 with layer m and no overlap | as the fill-threshold revision |
| Header latency | 13 cycles at most | 13 in every run | 13 in every run | 13 in every run |
| Size | about 105,000 cells | 104,845 synthesized cells | 104,852 synthesized cells | 105,330 synthesized cells |
| Outline | die 2,903.52 x 1,833.30 um | derived at RTL freeze, kept | same outline, pins and clock tree (sign-off `frozen`) | same outline, pins, grid and SRAM positions |
| Change after freeze | at most 1% of the 129,550 placed cells | not applicable | 1,071 cells added, none removed, resized or moved; 381 base gates that drive nothing left in place | not applicable (a layout of its own) |
| Global-route overflow | 0 | 0 | 0 | 0 |
| Pin-access DRC at macro pins | 0 | 0 router markers at SRAM pins | 0 router markers | 0 router markers |
| DRC and LVS | no marker, no waiver | pass, with the density rules; extra rules not run | pass, with the density rules; extra rules not run | pass, with the density rules; extra rules not run |
| Static IR drop | 3% (2% the block's share) | 0.18% (2.13 mV) | 0.18% (2.13 mV) | 0.15% (1.77 mV) |
| Power at the workload | no limit; the plan estimates about 144 mW for the grade (Speed grade 175 MHz, Power) | 125.7 mW | 125.5 mW | 142.4 mW |
| Equivalence | netlist equal to the RTL | proved (`make equiv-final`) | proved against the patched RTL (`make equiv-eco`) | proved against the patched RTL (`make equiv-g175`) |

The figures come from run r018; `runs/` has the table of runs and a record
of each, with the worst paths by class. Release 2.0's figures are in the
records of runs r013 and r015.

## Closed and open

Closed: the outline is a locked goal; the placed netlist's four-state run
passes because every scan chain ends on a flop with a reset; the one
surviving mutant is argued equivalent in the testbench's notes; the route
closes with no overflow after the scan change; the fill-threshold revision,
its hand-off views and both revisions' sign-off. Since release 1.0 the
layouts carry metal fill and pass the deck's density rules, stubs that meet
a configuration write are checked against both values, the revision's new
gates are placed and sized for timing (+0.325 ns against +0.052 ns), and the
GDS views are held to their abstracts. Since release 1.1 the fill keeps the
deck's filler width and space (7,484 markers of the extra rules on the base
layout, none now, run r011), two merges of one layout give the same bytes,
and the abstracts obstruct TopMetal1 off the supply pins and TopMetal2 off
the chip's strap lanes, which the GDS read-back checks. Since release 1.2
the 175 MHz grade is signed off and released (release 2.0, runs r015 to
r017), with the deck's extra rules passed on its GDS. Since release 2.0 a
lone bad tag or a slip with quiet windows no longer costs correct stubs, a
core register read during a core reset ends in SLVERR, the truncation flag
holds in frames of any length, and all three layouts were built again and
signed off (run r018).

Open, and listed here because no check fails on them:

- The deck's extra rules run outside `make signoff`, in configurations of
  their own (`signoff/stub_router_extra.toml` and
  `signoff/stub_router_eco_extra.toml`, which differ from the sign-off ones
  in `extra_rules` and `patience`, and `signoff/stub_router_175_extra.toml`
  for the grade), because a whole run beside them would not
  fit in memory (records r008, section Extra rules, r011 and r012). They
  passed on the three release 2.0 layouts (r011 and r012, about 2 h and
  24 GB each, and r016, 1 h 25 min and 26 GB), and have not been run on the
  layouts of run r018, which replace them. The sign-off command leaves them
  out at a release of over 10,000 cells.
- The stricter antenna deck (the kit's antenna deck with a driver counted
  only where it joins on the gate's own layer) is not among the project's
  checks, and no run of it is recorded here. The sign-off command's antenna
  check passes on all three layouts; the kit's deck was last run on the
  release 2.0 layouts.
- Activ density is 35.8% against a minimum of 35% (35.77% in the base
  revision's run r018). The density deck passes,
  and the merge adds no Activ fill, which has not been tried. A chip whose
  Activ density is low around the block may need Activ fill of its own.
- In the fill-threshold revision a removal takes its cycle's grant, so when
  outer-layer stubs crowd the grant the reserved slots fill slowly (see
  section Throughput of the Fill-threshold revision document).
- Two configuration writes can't have overlapping windows in this design, so
  the testbench's path for overlapping windows has not run with overlap.
- The revision's bench used 24.0 s of its 40 s of processor time on the
  machine of run r018 (37.1 s in the release 1.2 build, on an earlier
  machine), and its `config_window` run ends 392 cycles short of the
  watchdog.
- The sign-off command's own copy of the layout, which its decks read,
  carries 16 records over 0x8000 bytes (one Metal1 polygon of 4,661 points
  across each SRAM, from flattening the SRAMs); the block's GDS carries none
  (Integration notes, section Hand-off views).
- The route stage's hold repair pads hold ends that already meet its
  margin. In the 175 MHz grade it put about 610 cells on the link input
  registers that met the margin, against 82 in the base revision, because
  the constraints' reference pin for port budgets shares fewer clock tree
  levels with them there (run r014's record, section Fanout violations and
  hold buffers). Hold and power pass, and the repair was left as it is.
- The route stage's repair reports about 2,500 fanout violations in every
  layout, on nets with 7 or 8 loads, which no limit breaks. The rule behind
  the count was not found (run r014's record). The revision's patch stage
  therefore takes new loads from copies of a net that keep six loads or
  fewer.
- The fill-threshold revision leaves the 381 base gates that drive nothing
  once its patch is applied in place, with their inputs still on their
  nets, so they switch and draw power with them; the revision's power
  figure includes them.
- The vote follows the plurality of the links, so a faulty link that
  carries more words of a tally than the correct links wins it, and the
  correct links' words are then tag errors for as long as that lasts. A
  frame whose links send fewer than two words up to position 143 ends
  undecided, so while the links are idle every frame is an acquire frame
  and FRAME_STATUS bit 9 reads 1. A checked frame counts a resync only when
  the vote differs from its number.
- `make check-resets` reads the netlist's structure: it follows the flops
  that load a register read by the other domain, those that load them, and
  the steps of registers that hold their value. It lets an asynchronously
  reset flop load a register of one bit, which can go metastable but not
  mix two values (in the fill-threshold revision, `threshold_write` samples
  the AXI slave's `write_ready`). A pin that changes within a setup window
  of the edges around a read's acceptance is not simulated.
- The base revision cannot reach an accepted count 512 over its written
  count, because its groups refuse a closed bank's stubs, so only the
  revision's bench holds the lengthened-frame case of the truncation flag.

## RTL freeze and the fill-threshold revision

The RTL was frozen at commit bc4e9bd. Its netlist had 2,507,987 um2 of
scan-inserted cells, which at 58% of the area that the SRAMs and their halos
leave free gives a core of 2,893.92 x 1,825.74 um and a die of
2,903.52 x 1,833.30 um (the derivation is in the Stub router plan, section
Outline at RTL freeze). Three mends changed the RTL after release 2.0
(section Mends after release 2.0). The base revision was then laid out
again from the mended RTL on the same outline, pins, grid and SRAM
positions, and the fill-threshold revision is the same change on that new
routed base.

The fill-threshold revision is a change on the frozen design. Its RTL,
model and testbench changes are patches in `eco/` that `make` applies to a
copy, so `rtl/`, `model/` and `tb/` stay as the base revision needs them.
`make eco` synthesizes the patched copy, works out the netlist patch
(`scripts/eco_patch.py`) and applies it to the routed base database
(`flow/eco.tcl`) with the clock tree, macros, pins and outline untouched.
The base's gates that drive nothing once the patch is applied stay in
place with their wires, and a new load is taken, where the routed netlist
holds several copies of a net, from a copy that keeps six loads or fewer.

## Documents

- `doc/specification.rst`: behaviour, pipeline, frames, resets and clocks.
- `doc/interface.rst`: ports, AXI4-Lite and the register map.
- `doc/eco.rst`: the fill-threshold revision.
- `doc/plan.rst`: units, floorplan, clocking, and the derivation of the main
  sizes and margins.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: what the chip must provide, and the hand-off views.
- `model/README.rst`, `tb/README.rst`, `tests/README.rst`: the reference
  model, the testbench and the scan and reset simulations.

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow
scripts' IHP platform in `$FLOW_HOME`, Verilator, OpenROAD, KLayout,
Python 3 with KLayout's module (`klayout`), and the machine's `signoff`
command, which is the project's sign-off. The synthesis, layout,
simulation and equivalence tools, their versions and the steps that each
runs are listed in `tools/README.rst`; their command lines are kept in
`tools/tools.mk`.

| Command | What it does |
|---|---|
| `make synth` | synthesis to `build/synth/stub_router.v` |
| `make place` | floorplan, scan swap, power grid, placement, scan stitching |
| `make route` | clock trees, timing and hold repair, global and detailed routing, antenna repair |
| `make final` | fill, final netlist, constraints and parasitics at both corners |
| `make gds` | the routed block merged with the cells' and SRAMs' layouts, with metal fill |
| `make eco` | the fill-threshold revision on the routed base, to its GDS |
| `make views` | hand-off views of both revisions and the grade: GDS, netlist, LEF, Liberty, SPEF, SDC |
| `make check-views` | reads every view back and holds each GDS to its abstract |
| `make check-gds-view-fails` | shows that the GDS read-back fails on broken inputs |
| `make check-fill`, `make check-fill-fails` | holds the metal fill of both revisions and the grade to the deck's filler width and space, and shows the check failing |
| `make picture`, `make final-picture`, `make eco-picture` | pictures of the layouts |
| `make check-floorplan` | holds the placed layout to the floorplan and scan plan |
| `make check-layout` | holds the routed block to the flow's own checks |
| `make equiv`, `make equiv-final`, `make equiv-eco` | proves the synthesized, the routed and the revision's routed netlist equal to their RTL |
| `make check-resets`, `make check-resets-eco`, `make check-resets-fails` | fails when a register read by the other clock domain, or a flop that loads or steps it, has an asynchronous reset, and shows the check failing |
| `make reference` | reference model runs at `BUFFER_DEPTH` 2, 8 and 12 |
| `make scan-shift`, `make scan-shift-eco` | shifts a pattern through all 32 chains |
| `make four-state`, `make four-state-placed`, `make four-state-eco` | four-state reset runs |
| `make eco-bench` | every run of the fill-threshold revision's testbench |
| `make check-generated` | fails when a generated sign-off input is stale |
| `make signoff` | both revisions and the 175 MHz grade, their whole sign-off runs, every own check and the views |
| `make g175-synth`, `make g175-place` | the 175 MHz grade from the fill-threshold revision's RTL into `build/g175`, to that stage (also `g175-cts` and later) |
| `make g175-place-timing` | times the placed grade at the slow corner by path class |
| `make g175-early` | the early sign-off run of the placed grade (`signoff/stub_router_175.toml`) |
| `make g175-check-sram-clock`, `make g175-check-sram-clock-final`, `make check-sram-clock-fails` | holds the grade's tree, and its routed layout with extracted wires, to an SRAM clock lead of 0.45 ns, and shows the check failing |
| `make equiv-g175`, `make scan-shift-g175`, `make four-state-g175`, `make check-resets-g175` | the grade's own checks |
| `make signoff-run-175` | the grade's whole sign-off run |
| `make release-grade` | the three layouts, the grade's whole sign-off run with `--release` and its own checks, the views of all three layouts with their checks, the fill check, and the 155 MHz revisions held to release 1.2 |
| `make check-release-1-2`, `make check-release-1-2-fails` | fails when a file that the 155 MHz revisions' sign-off reads differs from commit c39e400, or a layout file from run r013's build, and shows the check failing |
| `make check-views-period-fails` | shows the view check failing on views timed at another period |
| `make check-views-spef-fails` | shows the view check failing on the revision's views with a routed net left out of the parasitics |
| `signoff run signoff/stub_router_extra.toml --only drc --out build/signoff/extra` | the deck's extra rules on the base revision (`stub_router_eco_extra.toml` for the revision, `stub_router_175_extra.toml` for the grade) |
| `make -k ci` | every CI step |

The test command is `make -k ci`. It runs the model, the sign-off checks of
both revisions' RTL and testbenches with coverage and mutants (and of the
175 MHz grade's at its period), the four-state
and reset checks, the base flow through routing with its floorplan, scan and
layout checks and an early sign-off of the placed layout, the fill-threshold
revision's layout stage and scan shift, and all equivalence proofs. The
steps run in two lanes side by side, the function checks in one and the
layouts with their checks in the other. Each line of the log starts with its
lane's name, and the command fails when a step of either lane fails. The whole
sign-off runs, the views and the revision's four-state runs are left to
`make signoff`, which took 1 h 34 min for runs r006 and r007 (commit 8f5133d),
1 h 57 min for runs r008 and r009 (commit 2237555) and 3 h 28 min for run
r013 (commit c39e400), before it covered the grade. Every stage reruns only when
the content of its inputs changes. Make `build/` a link to a folder on a
large disk before the first run.

## Release 1.0

Release 1.0 is the design at commit 8f5133d: the RTL, the fill-threshold
patches, the flow, the constraints and the sign-off configurations from
which runs r006 and r007 built and signed off both revisions, and from which
`make views` builds their hand-off views. The commits after it add the run
records and documents, and time the revision's bench in processor time;
none of them changes either revision's design or layout.

## Release 1.1

Release 1.1 is the design at commit 2237555, from which runs r008 and r009
built and signed off both revisions with `make signoff` and the release
runs. Release 1.0 stays buildable from commit 8f5133d. Since release 1.0:

- The GDS merge fills Metal1 to TopMetal2 on the filler datatypes, and both
  sign-off configurations check the deck's density rules (115 markers on
  the release 1.0 layouts, none now). Their shared settings are in
  `signoff/stub_router_common.toml`, and extra-rules configurations sit
  beside them.
- The testbench runs several model copies through each configuration
  write's window and checks every stub against both values
  (`config_window`); the model reads LINK_ENABLE and the cap in the cycles
  that the design uses.
- The fill-threshold revision's layout stage places its new gates between
  their neighbours, sizes and buffers them for timing, and stops above the
  change budget: setup slack +0.325 ns against +0.052 ns, 1,265 cells
  changed against 1,247.
- `make check-views` holds each revision's GDS to its abstract in KLayout.
- The floorplan check runs on the router, CI installs the system packages
  that it calls, and the tools' notes give the make include's defaults.

The commits after 2237555 add tests from the review of the window checks,
run records and documents; none of them changes either revision's design or
layout.

## Release 1.2

Release 1.2 is the design at commit c39e400, from which run r013 built and
signed off both revisions with `make signoff SIGNOFF_FLAGS=--release`, and
on whose GDS files the deck's extra rules passed (runs r011 and r012).
Release 1.1 stays buildable from commit 2237555. Neither revision's
netlist, placement or routing changed. Since release 1.1:

- The GDS merge drops every fill piece that breaks the filler width or
  space (the extra rules found 7,484 such markers on the base layout, none
  now), splits polygons at 4,000 points and writes no time stamps, so two
  merges of one layout give the same bytes.
- The abstracts obstruct TopMetal2 everywhere but the chip's 18 strap lanes
  (`flow/strap_lanes.txt`) and TopMetal1 everywhere but the supply pins, and
  the GDS read-back checks both and fails on any record over 0x8000 bytes.
- `make check-fill` holds both revisions' fill to the deck's filler width
  and space, and `make check-fill-fails` shows it failing.
- The extra-rules configurations carry `patience = 10`, and both revisions
  pass the extra rules.
- The constraints take the func periods from the sign-off configuration or
  from make.

The commits after c39e400 add the 175 MHz grade's flow, checks and records.
They leave the 155 MHz layouts as released: the grade's placement, tree
and repair settings are set by the grade's make alone. Rebuilt at commit
74b8538, the base revision's database equals the release build's at every
stage from the floorplan to the final views, and so do its final DEF and
its GDS (SHA-256 193011b8...), and the fill-threshold revision's layout
stage gives the release build's database, DEF and GDS (3d995067...).

## Release 2.0

Release 2.0 is the design at commit 15b5785. It adds the 175 MHz grade to
the two 155 MHz revisions of release 1.2, whose layouts it leaves byte for
byte as they were. Release 1.2 stays buildable from commit c39e400. Three
runs make it:

| Run | What it gives |
|---|---|
| r013 (commit c39e400) | the 155 MHz revisions' release run, with `--release`, which stands for release 2.0 |
| r016 (commit b00ab56) | the deck's extra rules on the grade's GDS, no marker |
| r017 (commit 15b5785) | the release command: three layouts, the grade's sign-off with `--release`, its own checks, the views of all three layouts, and the check that holds the 155 MHz revisions to release 1.2 |

The 155 MHz revisions were not signed off again at commit 15b5785. Every
file that their sign-off and own checks read (their sign-off
configurations, limits, constraints, design sources, patches, synthesis
script and check scripts, 26 paths) is as commit c39e400 has them, and the
release build gave their synthesized and routed netlists, DEF and GDS files
the checksums of run r013's build (`runs/r013_inputs.sha256`), so run r013
judged the same layouts from the same sign-off inputs. `make release-grade`
checks both and fails if either differs. Since release 1.2:

- The 175 MHz grade: the fill-threshold revision's RTL built by the whole
  flow at 5.714 ns on the same outline, pins, grid and SRAM positions, with
  its own sign-off configuration and checks (section 175 MHz grade).
- The view check holds each layout's views to the periods of its own
  sign-off configuration, and fails on views timed at other periods.
- The fill check covers the grade's GDS.
- CI runs its steps in two lanes side by side. On a clean clone of commit
  b00ab56 it took 38 min, with trial layouts at four threads beside it.

Still open: the stricter antenna deck is not among the project's checks,
and the route stage's hold repair pads ends that meet its margin (section
Closed and open). The layouts carry no spare cells.

## Mends after release 2.0

Three faults in the RTL that all three layouts share were mended after
release 2.0, and the three layouts were built again from the mended RTL and
signed off in run r018 (section Status). Release 2.0 stays buildable from
commit 15b5785. `make release-grade` and `make check-release-1-2`, which
hold the 155 MHz layouts to release 1.2, run at that commit; on later
commits the design sources differ from commit c39e400, so both fail, and
neither is part of CI or `make signoff`.

- Tag vote (Specification, section Frame number and tag vote). A frame is
  decided at position 80 or 160, once two words carry the vote, and a
  checked frame leaves the words between position 80 and its decision
  unchecked. One bad tag costs at most that word and never changes the
  frame number, and a source whose links all slip loses at most its words
  at positions 0 to 79 of one frame. The `tags` run checks a lone bad word
  in a quiet window, a corrupted lone word in the acquire frame after a core
  reset, and a slip with quiet windows; each of the three failed on the
  earlier RTL.
- Core register reads during a core reset (Interface, section Core reset
  and reads). A read of a core-domain register accepted while `core_rst_n`
  is low ends in SLVERR with read data 0, and STATUS bit 0 reads the same
  flag at the same edge. The registers that step a counter or load a
  register that the cfg side reads are cleared synchronously, and
  `make check-resets` now also fails on an asynchronously reset flop that
  loads or steps such a register. The `core_reset` run reads around 32
  short core resets, which ended OKAY on the earlier RTL.
- Truncation flag (Specification, section Sector merge). The top bit of
  accepted[b] stays set once the count passes 255, so the flag is kept in a
  frame of any length. The revision's `threshold_meet` run removes 256, 512
  and 1,024 stubs in lengthened frames; the earlier RTL lost the flag at
  512 and 1,024.
- The last global route keeps a smaller reserve on Metal2 and Metal3, and
  the revision's patch stage leaves the base's gates that drive nothing in
  place (section RTL freeze and the fill-threshold revision).

## 175 MHz grade

The 175 MHz grade builds the fill-threshold revision's RTL by the whole
flow with core_clk at 5.714 ns and cfg_clk at 11.428 ns, on the same
outline, pins, grid and SRAM positions, into `build/g175`. The constraints
take the func periods from the sign-off configuration or from make, so one
file serves both grades. Three settings are the grade's alone, set by its
make: the link tables are held in bands in the north-west corner for the
first placement, the tree stage stops below an SRAM clock lead of 0.45 ns,
and a repair stage on the routed wires (`route_repair`) closes what the
extraction shows. The 155 MHz layouts rebuild unchanged with them.

The grade routes with no overflow and is signed off at its periods. Built
again from the mended RTL, its whole sign-off run with `--record` gave
SIGNOFF PASS in run r018 (commit dc63af1), and its own checks passed in the
same command: the equivalence proof, scan shift through all 32 chains, the
four-state runs, the reset check, the SRAM clock lead on its tree and on the
routed layout with both failing cases, and its views read back.

| Target | Specification | 175 MHz grade (r018, commit dc63af1) |
|---|---|---|
| core_clk, slow corner | 5.714 ns, 200 ps setup uncertainty, 5% OCV | +0.116 ns setup slack (merge to SRAM data) |
| cfg_clk | 11.428 ns, synchronous to core_clk | included in the slack above |
| Hold, fast corner | 50 ps uncertainty | +0.040 ns |
| Throughput, latency | 1,920 stubs per frame, 13 cycles | 1,920, 13 |
| SRAM clock lead | at least 0.45 ns (plan) | 0.517 to 0.617 ns, routed |
| Power at the workload | no limit; about 144 mW estimated (plan, Speed grade 175 MHz, Power) | 142.4 mW |
| Static IR drop | 3% (2% the block's share) | 0.15% (1.77 mV) |
| Global-route overflow, DRC, LVS | 0, no marker | 0, pass with the density rules; extra rules not run |
| Equivalence | netlist equal to the RTL | proved (`make equiv-g175`) |

Before the mends, runs r015 to r017 signed off and released the grade
(release 2.0), and the deck's extra rules passed on that grade's GDS in run
r016. The grade's margins and the route's cause and fix are in the
Stub router plan, section Speed grade 175 MHz, and in the records of runs
r014 and r015.
