# Stub router build

SHELL := /bin/bash
.DEFAULT_GOAL := place

# Layout runs on eight threads, because the machine is shared and results
# repeat exactly only at a fixed thread count
PNR_THREADS = 8

include tools/tools.mk

BUILD = build
DESIGN = stub_router
SDC = constraints/stub_router.sdc

# Periods of mode func in ns, which synthesis and the layout stages hand to
# the constraints
CORE_PERIOD = 6.45
CFG_PERIOD = 12.9
FLOW_COMMON = flow/settings.tcl flow/common.tcl
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit
STRAP_LANES = flow/strap_lanes.txt
GDS_MERGE = klayout -zz -r flow/gds.py -rd lanes_file=$(STRAP_LANES)

# The layout stages write into the build folder
LAYOUT_DIR = $(BUILD)

export PNR_THREADS SYNTH_NETLIST CORE_PERIOD CFG_PERIOD LAYOUT_DIR LINK_TABLE_BANDS FINAL_SOURCE SRAM_CLOCK_LEAD_MIN

# Layout stages in order, each with the files it reads
LAYOUT_STAGES = floorplan scan_swap pdn global_place scan_stitch place cts route route_repair final
# The final views come from the route stage, or from a repair on routed
# wires where FINAL_SOURCE=route_repair
FINAL_SOURCE = route
floorplan_inputs = $(SYNTH_NETLIST) $(SDC) flow/floorplan.tcl $(FLOW_COMMON) $(PIN_SOURCE)
scan_swap_inputs = $(BUILD)/floorplan/$(DESIGN).odb $(SDC) flow/scan_swap.tcl $(FLOW_COMMON)
pdn_inputs = $(BUILD)/scan_swap/$(DESIGN).odb $(SDC) flow/pdn.tcl $(FLOW_COMMON)
global_place_inputs = $(BUILD)/pdn/$(DESIGN).odb $(SDC) flow/global_place.tcl $(FLOW_COMMON)
scan_stitch_inputs = $(BUILD)/global_place/$(DESIGN).odb $(SDC) flow/scan_stitch.tcl $(FLOW_COMMON)
place_inputs = $(BUILD)/scan_stitch/$(DESIGN).odb $(SDC) flow/place.tcl $(FLOW_COMMON)
cts_inputs = $(BUILD)/place/$(DESIGN).odb $(SDC) flow/cts.tcl $(FLOW_COMMON)
route_inputs = $(BUILD)/cts/$(DESIGN).odb $(SDC) flow/route.tcl $(FLOW_COMMON)
route_repair_inputs = $(BUILD)/route/$(DESIGN).odb $(SDC) flow/route_repair.tcl $(FLOW_COMMON)
final_inputs = $(BUILD)/$(FINAL_SOURCE)/$(DESIGN).odb $(SDC) flow/final.tcl $(FLOW_COMMON)
gds_inputs = $(BUILD)/final/$(DESIGN).def flow/gds.py $(STRAP_LANES)
picture_inputs = $(BUILD)/place/$(DESIGN).def flow/picture.tcl flow/settings.tcl

.PHONY: place cts route final gds picture final-picture check-floorplan check-layout layout-hash clean-layout

place: $(BUILD)/place/$(DESIGN).odb

cts: $(BUILD)/cts/$(DESIGN).odb

route: $(BUILD)/route/$(DESIGN).odb

final: $(BUILD)/final/$(DESIGN).odb

gds: $(BUILD)/final/$(DESIGN).gds

picture: $(BUILD)/place/$(DESIGN).png

final-picture: $(BUILD)/final/$(DESIGN).png

# Hash each stage's inputs
# The hash file is rewritten only when the content of an input changes, so
# a stage reruns after a real change and never for a touched file. A stage
# that reads the constraints hashes the periods too.
define hash_rule
$(BUILD)/$(1)/inputs.sha256: $$($(1)_inputs) layout-hash
	@mkdir -p $$(@D)
	@{ $(if $(filter $(SDC),$($(1)_inputs)),echo "periods $(CORE_PERIOD) $(CFG_PERIOD)";) $(if $(and $(LINK_TABLE_BANDS),$(filter global_place,$(1))),echo "link table bands $(LINK_TABLE_BANDS)";) $(if $(and $(filter-out 0,$(SRAM_CLOCK_LEAD_MIN)),$(filter cts,$(1))),echo "SRAM clock lead $(SRAM_CLOCK_LEAD_MIN)";) sha256sum $$($(1)_inputs); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "$(1): inputs changed"; fi
endef
$(foreach stage,$(LAYOUT_STAGES) gds picture,$(eval $(call hash_rule,$(stage))))

# Run a layout stage
# The database goes first, so that a failed run leaves none behind.
define stage_rule
$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/inputs.sha256
	@echo "$(1): starting with $(PNR_THREADS) threads"
	@rm -f $$@
	@start=$$$$(date +%s); \
	 $(PNR) flow/$(1).tcl 2>&1 | tee $(BUILD)/$(1)/$(1).log; status=$$$${PIPESTATUS[0]}; \
	 echo "$(1): exit $$$$status after $$$$(( $$$$(date +%s) - start )) s" | tee -a $(BUILD)/$(1)/$(1).log; \
	 test $$$$status -eq 0 && test -s $$@
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call stage_rule,$(stage))))

$(BUILD)/floorplan/$(DESIGN).def: $(BUILD)/floorplan/$(DESIGN).odb
$(BUILD)/place/$(DESIGN).def: $(BUILD)/place/$(DESIGN).odb
$(BUILD)/final/$(DESIGN).def: $(BUILD)/final/$(DESIGN).odb

# Merge the cells' and SRAMs' layouts into the routed block
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/gds/inputs.sha256
	@echo "gds: merging with KLayout"
	@rm -f $@
	@start=$$(date +%s); \
	 $(GDS_MERGE) -rd def_file=$(BUILD)/final/$(DESIGN).def -rd gds_file=$@ 2>&1 | tee $(BUILD)/gds/gds.log; \
	 status=$${PIPESTATUS[0]}; \
	 echo "gds: exit $$status after $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/gds/gds.log; \
	 test $$status -eq 0 && test -s $@

# Draw the placed layout
$(BUILD)/place/$(DESIGN).png: $(BUILD)/picture/inputs.sha256
	@rm -f $@
	$(PICTURE) flow/picture.tcl 2>&1 | tee $(BUILD)/picture/picture.log
	@test -s $@

# Draw the routed layout
$(BUILD)/final/$(DESIGN).png: $(BUILD)/final/$(DESIGN).def flow/picture.tcl flow/settings.tcl
	@rm -f $@
	PICTURE_STAGE=final $(PICTURE) flow/picture.tcl 2>&1 | tee $(BUILD)/final/picture.log
	@test -s $@

# Check the placed layout against the floorplan and scan plan
check-floorplan: $(BUILD)/place/$(DESIGN).def
	$(PNR) scripts/check_floorplan.tcl

# Check the routed layout's structure and timing
check-layout: $(BUILD)/final/$(DESIGN).odb
	$(PNR) scripts/check_layout.tcl

layout-hash:

clean-layout:
	rm -rf $(addprefix $(BUILD)/,$(LAYOUT_STAGES) gds picture)

# Fill-threshold revision
# The patches in eco/ apply to a copy of the RTL, the model, the testbench
# and the design description. The copy is synthesized, and the difference
# between its netlist and the routed base's becomes a patch script that the
# layout stage applies to the routed base database.
ECO_DIR = $(BUILD)/eco
ECO_SOURCE = $(ECO_DIR)/source
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_BASE = $(BUILD)/final
eco_inputs = $(ECO_NETLIST) $(ECO_BASE)/$(DESIGN).odb $(ECO_BASE)/$(DESIGN).v scripts/eco_patch.py \
  $(SDC) flow/eco.tcl $(FLOW_COMMON)
eco_gds_inputs = $(ECO_DIR)/$(DESIGN).def flow/gds.py $(STRAP_LANES)

.PHONY: eco eco-source eco-synth eco-hash

eco: $(ECO_DIR)/$(DESIGN).gds

eco-source: $(ECO_SOURCE)/design.json

eco-synth: $(ECO_NETLIST)

eco-hash:

# Copy and patch the sources
# The hash goes to a file of the shell's own, because both lanes of make ci
# read it at once
$(ECO_DIR)/source.sha256: eco-hash
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(ECO_PATCHES) design.json $(sort $(wildcard rtl/* model/* tb/*)) > $$new && \
	 if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "eco: sources changed"; fi

$(ECO_SOURCE)/design.json: $(ECO_DIR)/source.sha256
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl model tb design.json $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	   echo "eco: applying $$patch"; \
	   patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; \
	 done
	@sed -i -E 's#"(rtl|model|tb)/#"$(ECO_SOURCE)/\1/#g' $(ECO_SOURCE)/design.json

# Synthesize the patched copy
# The synthesis rule runs in a make of its own, where the netlist is its target.
ifneq ($(RTL_DIR),$(ECO_SOURCE)/rtl)
$(ECO_NETLIST): $(ECO_SOURCE)/design.json
	@$(MAKE) --no-print-directory synth RTL_DIR=$(ECO_SOURCE)/rtl SYNTH_DIR=$(ECO_SYNTH_DIR)
endif

# Write the patch script and apply it to the routed base
# The patch prefers, among routed copies of a net, one that keeps at most
# ECO_FANOUT loads, because the repairs buffer every touched net of 7 or 8.
# The base's gates that drive nothing after the patch stay in place with
# their wires, so that the nets into them are left as routed.
ECO_FANOUT = 6
ECO_PATCH_OPTIONS = --scan-flop sg13g2_sdfrbpq_1 --max-fanout $(ECO_FANOUT) --keep-dead

$(ECO_DIR)/inputs.sha256: $(eco_inputs) eco-hash
	@{ sha256sum $(eco_inputs); echo "options $(ECO_PATCH_OPTIONS)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "eco: inputs changed"; fi

# A layout over its budget is kept to be read, and its inputs' hash is
# dropped so that the next make runs the stage again
$(ECO_DIR)/$(DESIGN).odb: $(ECO_DIR)/inputs.sha256
	@rm -f $@
	python3 scripts/eco_patch.py --liberty $(SLOW_CELL_LIB) --liberty $(SLOW_SRAM_LIB) \
	  --routed $(ECO_BASE)/$(DESIGN).v --routed-def $(ECO_BASE)/$(DESIGN).def --patched $(ECO_NETLIST) \
	  $(ECO_PATCH_OPTIONS) --tcl $(ECO_DIR)/patch.tcl --report $(ECO_DIR)/patch.txt
	@echo "eco: starting with $(PNR_THREADS) threads"
	@start=$$(date +%s); \
	 $(PNR) flow/eco.tcl 2>&1 | tee $(ECO_DIR)/eco.log; status=$${PIPESTATUS[0]}; \
	 echo "eco: exit $$status after $$(( $$(date +%s) - start )) s" | tee -a $(ECO_DIR)/eco.log; \
	 if [ $$status -ne 0 ]; then rm -f $(ECO_DIR)/inputs.sha256; fi; \
	 test $$status -eq 0 && test -s $@

$(ECO_DIR)/$(DESIGN).def: $(ECO_DIR)/$(DESIGN).odb

$(ECO_DIR)/gds.sha256: $(eco_gds_inputs) eco-hash
	@sha256sum $(eco_gds_inputs) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_DIR)/$(DESIGN).gds: $(ECO_DIR)/gds.sha256
	@echo "eco: merging the GDS"
	@rm -f $@
	@$(GDS_MERGE) -rd def_file=$(ECO_DIR)/$(DESIGN).def -rd gds_file=$@ > $(ECO_DIR)/gds.log 2>&1; \
	 status=$$?; tail -3 $(ECO_DIR)/gds.log; test $$status -eq 0 && test -s $@

# Draw the fill-threshold revision's routed layout
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/$(DESIGN).def flow/picture.tcl flow/settings.tcl
	@rm -f $(ECO_DIR)/$(DESIGN).png
	PICTURE_STAGE=eco $(PICTURE) flow/picture.tcl 2>&1 | tee $(ECO_DIR)/picture.log
	@test -s $(ECO_DIR)/$(DESIGN).png

# Checks of the patched copy and its layout
.PHONY: equiv-eco scan-shift-eco four-state-eco
equiv-eco: $(ECO_DIR)/$(DESIGN).odb
	@$(MAKE) --no-print-directory equiv-final RTL_DIR=$(ECO_SOURCE)/rtl SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  FINAL_NETLIST=$(ECO_DIR)/$(DESIGN).v EQUIV_FINAL_DIR=$(shell readlink -f $(ECO_DIR))/equiv_final

scan-shift-eco: $(ECO_DIR)/$(DESIGN).odb
	@$(MAKE) --no-print-directory scan-shift PLACED_DB=$(ECO_DIR)/$(DESIGN).odb \
	  SCAN_CHAIN_ORDER=$(ECO_DIR)/scan_chains.txt SCAN_SIM_DIR=$(ECO_DIR)/scan_sim

# Testbench of the patched copy
# The copy's design description holds twelve runs, the limit of the sign-off
# command. The base runs left out of it stand in its sign-off as an extra
# bench and are listed here, so that every run of the revision is built and run.
# The runs' processor time is held to the bench's limit, because their wall
# time grows whenever other jobs share the machine.
ECO_BENCH_DIR = $(ECO_DIR)/bench
ECO_EXTRA_RUNS = "+test=overlap" "+test=single_group" "+test=core_reset" "+test=cfg_reset" "+test=tags" \
  "+test=random +seed=1" "+test=random +seed=2"
eco_design_field = python3 -c "import json; design = json.load(open('$(ECO_SOURCE)/design.json')); print($(1))"

.PHONY: eco-bench
eco-bench: $(ECO_SOURCE)/design.json
	@mkdir -p $(ECO_BENCH_DIR)/runs
	@echo "eco-bench: building the testbench of the patched copy"
	@start=$$(date +%s); \
	 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	   --top-module stub_router_tb --Mdir $(ECO_BENCH_DIR) -o stub_router_tb $(CELL_MODELS) $(SRAM_MODELS) \
	   $$($(call eco_design_field,' '.join(design['files'] + design['bench']['files']))) \
	   > $(ECO_BENCH_DIR)/build.log 2>&1; status=$$?; \
	 echo "eco-bench: build exit $$status after $$(( $$(date +%s) - start )) s"; \
	 test $$status -eq 0 || { tail -20 $(ECO_BENCH_DIR)/build.log; exit 1; }
	@$(call eco_design_field,'\n'.join(design['bench']['plusargs'])) > $(ECO_BENCH_DIR)/runs.txt
	@for run in $(ECO_EXTRA_RUNS); do echo "$$run"; done >> $(ECO_BENCH_DIR)/runs.txt
	@period=$$($(call eco_design_field,design['clocks'][0]['period_ns'])); \
	 limit=$$($(call eco_design_field,design['bench']['seconds'])); \
	 failed=0; total=0; \
	 while read -r run; do \
	   name=$$(echo "$$run" | sed -e 's/+//g' -e 's/ /,/g'); \
	   log=$(ECO_BENCH_DIR)/runs/$$name.log; \
	   /usr/bin/time -f "%U %S" -o $$log.cpu \
	     $(ECO_BENCH_DIR)/stub_router_tb $$run +period_ns=$$period < /dev/null > $$log 2>&1; status=$$?; \
	   elapsed=$$(awk 'END { printf "%d", ($$1 + $$2) * 100 }' $$log.cpu); total=$$(( total + elapsed )); \
	   last=$$(grep -v "^- " $$log | tail -1); \
	   if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then result=PASS; \
	   else result=FAIL; failed=$$(( failed + 1 )); fi; \
	   printf "eco-bench: %-24s %3d.%02d s  %s\n" $$name $$(( elapsed / 100 )) $$(( elapsed % 100 )) $$result; \
	 done < $(ECO_BENCH_DIR)/runs.txt; \
	 printf "eco-bench: %d runs, %d failed, %d.%02d s of processor time in all, limit %s s\n" $$(wc -l < $(ECO_BENCH_DIR)/runs.txt) \
	   $$failed $$(( total / 100 )) $$(( total % 100 )) $$limit; \
	 test $$failed -eq 0 && test $$total -lt $$(( limit * 100 ))

# 175 MHz grade
# The grade is the fill-threshold revision's RTL, the patched copy, built by
# the whole flow into a folder of its own at the grade's periods. Its stages
# run in a make of their own, in which the build folder, the synthesis and
# the periods are the grade's and every rule is the 155 MHz grade's. Its
# floorplan copies the pins of the 155 MHz floorplan, which is built first.
G175_DIR = $(BUILD)/g175
G175_CORE_PERIOD = 5.714
G175_CFG_PERIOD = 11.428
# Each link table in a band of its own, 480 um wide, at the block's
# utilization (flow/settings.tcl, placement: link tables)
G175_LINK_TABLE_BANDS = 480 58
G175_DESIGN = $(G175_DIR)/design.json
G175_PINS = $(BUILD)/floorplan/$(DESIGN).def
G175_MAKE = $(MAKE) --no-print-directory BUILD=$(G175_DIR) RTL_DIR=$(ECO_SOURCE)/rtl SYNTH_DIR=$(G175_DIR)/synth \
  CORE_PERIOD=$(G175_CORE_PERIOD) CFG_PERIOD=$(G175_CFG_PERIOD) PIN_SOURCE=$(G175_PINS) \
  LINK_TABLE_BANDS="$(G175_LINK_TABLE_BANDS)" FINAL_SOURCE=route_repair SRAM_CLOCK_LEAD_MIN=$(G175_SRAM_LEAD)
G175_LAYOUT_GOALS = place cts route final gds picture final-picture check-floorplan
G175_GOALS = synth $(G175_LAYOUT_GOALS)
G175_SIGNOFF_JOBS = 8
G175_SIGNOFF = signoff run signoff/$(DESIGN)_175.toml -j $(G175_SIGNOFF_JOBS)

.PHONY: g175-design g175-early g175-place-timing $(addprefix g175-,$(G175_GOALS))

g175-design: $(G175_DESIGN)

# Write the grade's design description from the patched copy's
$(G175_DESIGN): $(ECO_SOURCE)/design.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $< $@ --period core_clk=$(G175_CORE_PERIOD) --period cfg_clk=$(G175_CFG_PERIOD)

# Run a goal of the 155 MHz flow for the grade, such as make g175-place
$(addprefix g175-,$(G175_GOALS)): g175-%: $(G175_DESIGN)
$(addprefix g175-,$(G175_LAYOUT_GOALS)): $(G175_PINS)
	@echo "g175: make $* in $(G175_DIR), core_clk $(G175_CORE_PERIOD) ns, cfg_clk $(G175_CFG_PERIOD) ns"
	@$(G175_MAKE) $*

# Check the placed grade's constraints
g175-early: g175-place
	$(G175_SIGNOFF) --early $(G175_DIR)/place/$(DESIGN).def --out $(G175_DIR)/signoff/early

# Check that the grade's tree clocks every SRAM ahead of its capture flops
# The read data leaves the SRAM too late for 5.714 ns unless its clock leads
# the capture flops' by 0.45 ns at the slow corner (the plan, section SRAM
# read ceiling). check-sram-clock-fails delays every SRAM clock of a copy of
# the grade's tree by a delay cell and must see all 16 fail.
G175_SRAM_LEAD = 0.45
G175_SRAM_CHECK = SRAM_CLOCK_LEAD_MIN=$(G175_SRAM_LEAD) CORE_PERIOD=$(G175_CORE_PERIOD) CFG_PERIOD=$(G175_CFG_PERIOD) \
  LAYOUT_DIR=$(G175_DIR) $(PNR) scripts/check_sram_clock.tcl

.PHONY: g175-check-sram-clock g175-check-sram-clock-final check-sram-clock-fails
# The routed grade is checked with its extracted slow-corner wires
g175-check-sram-clock-final: g175-final
	@SRAM_CHECK_DB=$(G175_DIR)/final/$(DESIGN).odb SRAM_CHECK_SPEF=$(G175_DIR)/final/$(DESIGN)_slow.spef \
	 $(G175_SRAM_CHECK) > $(G175_DIR)/final/sram_clock.log 2>&1; status=$$?; \
	 grep "^check_sram_clock:" $(G175_DIR)/final/sram_clock.log | tail -17; test $$status -eq 0


g175-check-sram-clock: g175-cts
	@SRAM_CHECK_DB=$(G175_DIR)/cts/$(DESIGN).odb $(G175_SRAM_CHECK) > $(G175_DIR)/cts/sram_clock.log 2>&1; status=$$?; \
	 grep "^check_sram_clock:" $(G175_DIR)/cts/sram_clock.log | tail -17; test $$status -eq 0

# Two cases: a delay cell ahead of every SRAM clock leaves each one behind
# its capture flops, and two small buffers leave most of them ahead by less
# than the grade's lead. Each must fail the check.
SRAM_LATE_CASES = delay:sg13g2_dlygate4sd3_1 buffers:sg13g2_buf_1,sg13g2_buf_1
check-sram-clock-fails: g175-cts
	@mkdir -p $(G175_DIR)/sram_clock_fails
	@missed=0; \
	 for entry in $(SRAM_LATE_CASES); do \
	   case=$${entry%%:*}; cells=$$(echo $${entry#*:} | tr , ' '); \
	   SRAM_CHECK_DB=$(G175_DIR)/cts/$(DESIGN).odb SRAM_CHECK_LATE_DB=$(G175_DIR)/sram_clock_fails/$$case.odb \
	   SRAM_CHECK_LATE_CELLS="$$cells" CORE_PERIOD=$(G175_CORE_PERIOD) CFG_PERIOD=$(G175_CFG_PERIOD) LAYOUT_DIR=$(G175_DIR) \
	     $(PNR) scripts/late_sram_clock.tcl > $(G175_DIR)/sram_clock_fails/$$case.late.log 2>&1 || \
	     { tail -5 $(G175_DIR)/sram_clock_fails/$$case.late.log; exit 1; }; \
	   SRAM_CHECK_DB=$(G175_DIR)/sram_clock_fails/$$case.odb $(G175_SRAM_CHECK) \
	     > $(G175_DIR)/sram_clock_fails/$$case.log 2>&1; status=$$?; \
	   summary=$$(grep "SRAMs lead" $(G175_DIR)/sram_clock_fails/$$case.log); \
	   echo "check-sram-clock-fails: $$case: $$summary"; \
	   if [ $$status -eq 1 ] && echo "$$summary" | grep -q "^check_sram_clock: [1-9][0-9]* of 16 SRAMs lead"; then \
	     echo "check-sram-clock-fails: $$case failed as it must"; \
	   else \
	     echo "check-sram-clock-fails: $$case MISSED, exit $$status"; missed=$$(( missed + 1 )); \
	   fi; \
	 done; \
	 test $$missed -eq 0

# Time the placed grade by path class
# The table has the rows of the sign-off command's endpoint table, so that
# the same script sorts both.
G175_TIMING_DIR = $(G175_DIR)/place_timing
g175-place-timing: g175-place
	@mkdir -p $(G175_TIMING_DIR)
	@echo "g175: timing the placed grade at the slow corner"
	@SLACK_DB=$(G175_DIR)/place/$(DESIGN).odb SLACK_TABLE=$(G175_TIMING_DIR)/sta.tsv \
	 CORE_PERIOD=$(G175_CORE_PERIOD) CFG_PERIOD=$(G175_CFG_PERIOD) \
	 $(PNR) scripts/slack_table.tcl > $(G175_TIMING_DIR)/slack_table.log 2>&1; status=$$?; \
	 grep "^slack_table:" $(G175_TIMING_DIR)/slack_table.log; test $$status -eq 0
	python3 scripts/timing_classes.py --table $(G175_TIMING_DIR)/sta.tsv --near-list $(G175_TIMING_DIR)/near.txt \
	  | tee $(G175_TIMING_DIR)/classes.txt

# Checks of the grade's netlists and layout
# The grade's synthesis and final netlist are proved equal to the revision's
# RTL, its routed layout shifts a pattern through every chain, and its
# netlists run the four-state reset test.
G175_SIGNOFF_DIR = $(BUILD)/signoff/$(DESIGN)_175
.PHONY: signoff-run-175 equiv-g175 scan-shift-g175 check-resets-g175 four-state-g175
signoff-run-175: g175-gds
	$(G175_SIGNOFF) $(SIGNOFF_FLAGS) --out $(G175_SIGNOFF_DIR)

equiv-g175: g175-final
	@$(G175_MAKE) equiv-final FINAL_NETLIST=$(G175_DIR)/final/$(DESIGN).v \
	  EQUIV_FINAL_DIR=$(shell readlink -f $(BUILD))/g175/equiv_final

scan-shift-g175: g175-final
	@$(G175_MAKE) scan-shift PLACED_DB=$(G175_DIR)/final/$(DESIGN).odb \
	  SCAN_CHAIN_ORDER=$(G175_DIR)/scan_stitch/scan_chains.txt SCAN_SIM_DIR=$(G175_DIR)/scan_sim

check-resets-g175: g175-synth
	python3 scripts/check_shared_resets.py --liberty $(SLOW_CELL_LIB) --liberty $(SLOW_SRAM_LIB) $(G175_DIR)/synth/$(DESIGN).v

four-state-g175: scan-shift-g175
	@$(G175_MAKE) four-state FOUR_STATE_VIEWS="rtl netlist placed" \
	  SCAN_SIM_DIR=$(G175_DIR)/scan_sim FOUR_STATE_DIR=$(G175_DIR)/four_state

# Hand-off views of each revision
VIEW_REVISIONS = base eco g175
base_layout = $(BUILD)/final
eco_layout = $(BUILD)/eco
g175_layout = $(BUILD)/g175/final
# Each revision's sign-off configuration, whose mode func gives the periods
# that check-views holds the views to, and the periods its view sessions use
base_config = signoff/$(DESIGN).toml
eco_config = signoff/$(DESIGN)_eco.toml
g175_config = signoff/$(DESIGN)_175.toml
base_periods = CORE_PERIOD=$(CORE_PERIOD) CFG_PERIOD=$(CFG_PERIOD)
eco_periods = $(base_periods)
g175_periods = CORE_PERIOD=$(G175_CORE_PERIOD) CFG_PERIOD=$(G175_CFG_PERIOD)
VIEW_CORNERS = slow fast
VIEW_MODES = func shift
VIEW_THREADS = 4
view_inputs = $(SDC) flow/views.tcl $(FLOW_COMMON) $(STRAP_LANES)
view_copies = $(DESIGN).gds $(DESIGN).v $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).spef)
view_layout = $(DESIGN).odb $(view_copies)
view_files = $(view_copies) $(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(DESIGN)_$(mode).sdc)

.PHONY: views check-views views-hash $(foreach revision,$(VIEW_REVISIONS),views-$(revision) check-views-$(revision))

# GDS read-back against the abstract, with the label layers from the kit's
# stream layer map
KIT_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
GDS_VIEW_CHECK = python3 scripts/check_gds_view.py --layer-map $(KIT_LAYER_MAP) --macro $(DESIGN) \
  --strap-lanes $(STRAP_LANES)

views: $(addprefix views-,$(VIEW_REVISIONS))

check-views: $(addprefix check-views-,$(VIEW_REVISIONS))

views-hash:

# Run the view sessions and their check on four threads
$(BUILD)/views/%: PNR_THREADS = $(VIEW_THREADS)
check-views-%: PNR_THREADS = $(VIEW_THREADS)

# Hash a revision's layout and the view scripts
# The layout is read as it stands and never rebuilt from here, so its files
# are hashed by the recipe and are no prerequisites.
define view_hash_rule
$(BUILD)/views/$(1)/inputs.sha256: $(view_inputs) views-hash
	@mkdir -p $$(@D)
	@for file in $(addprefix $($(1)_layout)/,$(view_layout)); do \
	   test -s $$$$file || { echo "views: $$$$file is missing, so the $(1) revision has no views"; exit 1; }; \
	 done
	@{ echo "$$($(1)_periods)"; sha256sum $(view_inputs) $(addprefix $($(1)_layout)/,$(view_layout)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "views: $(1) inputs changed"; fi
endef

# Copy a view from the revision's layout
define view_copy_rule
$(BUILD)/views/$(1)/$(2): $(BUILD)/views/$(1)/inputs.sha256
	@rm -f $$@
	@start=$$$$(date +%s); cp $($(1)_layout)/$(2) $$@; status=$$$$?; \
	 echo "views: $(1) $(2), exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	 test $$$$status -eq 0
endef

# Write a view in a session of its own
define view_session_rule
$(BUILD)/views/$(1)/$(2): $(BUILD)/views/$(1)/inputs.sha256
	@echo "views: $(1) $(2), starting with $$(PNR_THREADS) threads"
	@rm -f $$@
	@start=$$$$(date +%s); \
	 VIEWS_SOURCE=$($(1)_layout) VIEWS_DIR=$(BUILD)/views/$(1) $$($(1)_periods) $(3) \
	   $$(PNR) flow/views.tcl > $(BUILD)/views/$(1)/$(4).log 2>&1; status=$$$$?; \
	 echo "views: $(1) $(2), exit $$$$status after $$$$(( $$$$(date +%s) - start )) s" | tee -a $(BUILD)/views/$(1)/$(4).log; \
	 test $$$$status -eq 0 && test -s $$@ || { tail -20 $(BUILD)/views/$(1)/$(4).log; exit 1; }
endef

# Build and check one revision's views
# The check reads the abstract and models in one session and the netlist,
# parasitics and constraints in another, and then holds the GDS to the
# abstract in KLayout.
define view_revision_rule
views-$(1): $(addprefix $(BUILD)/views/$(1)/,$(view_files))
	@echo "views: $(1) revision in $(BUILD)/views/$(1)"

check-views-$(1):
	@mkdir -p $(BUILD)/views/$(1)
	@for part in block netlist; do \
	   echo "check-views: $(1) $$$$part views"; \
	   VIEWS_DIR=$(BUILD)/views/$(1) VIEWS_CHECK=$$$$part VIEWS_CONFIG=$($(1)_config) $$($(1)_periods) \
	     $$(PNR) scripts/check_views.tcl \
	     > $(BUILD)/views/$(1)/check_$$$$part.log 2>&1; status=$$$$?; \
	   grep "^check_views:" $(BUILD)/views/$(1)/check_$$$$part.log; \
	   test $$$$status -eq 0 || exit 1; \
	 done
	@echo "check-views: $(1) GDS against the abstract"
	@start=$$$$(date +%s); \
	 $(GDS_VIEW_CHECK) --gds $(BUILD)/views/$(1)/$(DESIGN).gds --lef $(BUILD)/views/$(1)/$(DESIGN).lef \
	   > $(BUILD)/views/$(1)/check_gds.log 2>&1; status=$$$$?; \
	 grep "^check_gds_view:" $(BUILD)/views/$(1)/check_gds.log; \
	 echo "check-views: $(1) GDS, exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	 test $$$$status -eq 0
endef

$(foreach revision,$(VIEW_REVISIONS),$(eval $(call view_hash_rule,$(revision))))
$(foreach revision,$(VIEW_REVISIONS),$(foreach file,$(view_copies),$(eval $(call view_copy_rule,$(revision),$(file)))))
$(foreach revision,$(VIEW_REVISIONS),$(eval $(call view_session_rule,$(revision),$(DESIGN).lef,VIEWS_STEP=abstract STRAP_LANES=$(STRAP_LANES),abstract)))
$(foreach revision,$(VIEW_REVISIONS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_session_rule,$(revision),$(DESIGN)_$(corner).lib,VIEWS_STEP=model VIEWS_CORNER=$(corner) SIGNOFF_MODE=func,model_$(corner)))))
$(foreach revision,$(VIEW_REVISIONS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_session_rule,$(revision),$(DESIGN)_$(mode).sdc,VIEWS_STEP=constraints SIGNOFF_MODE=$(mode),constraints_$(mode)))))
$(foreach revision,$(VIEW_REVISIONS),$(eval $(call view_revision_rule,$(revision))))

# Show that the GDS read-back fails on broken views
# Each case breaks a copy of the base revision's abstract or GDS, or names a
# GDS that is not there, and must fail on the item given with it. The target
# passes only when every case fails so.
GDS_FAIL_VIEWS = $(BUILD)/views/base
GDS_FAIL_DIR = $(BUILD)/views/gds_fails
GDS_FAIL_PIN = frame_sync
GDS_FAIL_CASES = pin_renamed size_changed pin_moved line_unread gds_missing top_metal2_open lane_obstructed lane_shape long_record

.PHONY: check-gds-view-fails
check-gds-view-fails:
	@test -s $(GDS_FAIL_VIEWS)/$(DESIGN).gds && test -s $(GDS_FAIL_VIEWS)/$(DESIGN).lef || \
	 { echo "check-gds-view-fails: no base views in $(GDS_FAIL_VIEWS), run make views-base"; exit 1; }
	@mkdir -p $(GDS_FAIL_DIR)
	@rm -f $(GDS_FAIL_DIR)/absent.gds
	@lef=$(GDS_FAIL_VIEWS)/$(DESIGN).lef; missed=0; \
	 for case in $(GDS_FAIL_CASES); do \
	   gds=$(GDS_FAIL_VIEWS)/$(DESIGN).gds; broken=$(GDS_FAIL_DIR)/$$case.lef; \
	   case $$case in \
	     pin_renamed) item=labels.names; \
	       sed -e 's/^  PIN $(GDS_FAIL_PIN)$$/  PIN $(GDS_FAIL_PIN)_in/' \
	           -e 's/^  END $(GDS_FAIL_PIN)$$/  END $(GDS_FAIL_PIN)_in/' $$lef > $$broken ;; \
	     size_changed) item=bbox; \
	       awk 'BEGIN { CONVFMT = OFMT = "%.3f" } $$1 == "SIZE" { $$2 += 0.001 } 1' $$lef > $$broken ;; \
	     pin_moved) item=labels.names; \
	       awk 'BEGIN { CONVFMT = OFMT = "%.3f" } $$1 == "PIN" { pin = $$2 } \
	         pin == "$(GDS_FAIL_PIN)" && $$1 == "RECT" { $$2 += 1; $$4 += 1 } 1' $$lef > $$broken ;; \
	     line_unread) item=lef; \
	       awk '1; $$1 == "PIN" { pin = $$2 } \
	         pin == "$(GDS_FAIL_PIN)" && $$1 == "RECT" { print "        POLYGON 0 0 0 1 1 1 ;"; pin = "" }' $$lef > $$broken ;; \
	     gds_missing) item=files; gds=$(GDS_FAIL_DIR)/absent.gds; cp $$lef $$broken ;; \
	     top_metal2_open) item=topmetal2; \
	       awk '$$1 == "OBS" { obs = 1 } obs && $$1 == "LAYER" { skip = ($$2 == "TopMetal2") } \
	         obs && $$1 == "END" { skip = 0; obs = 0 } !skip' $$lef > $$broken ;; \
	     lane_obstructed) item=topmetal2; \
	       awk '$$1 == "SIZE" { height = $$4 } $$1 == "OBS" { obs = 1 } obs && $$1 == "LAYER" { layer = $$2 } \
	         obs && layer == "TopMetal2" && $$1 == "RECT" && !done { $$3 = 0; $$5 = height; done = 1 } 1' $$lef > $$broken ;; \
	     lane_shape|long_record) item=$$([ $$case = lane_shape ] && echo topmetal2 || echo records); \
	       gds=$(GDS_FAIL_DIR)/$$case.gds; cp $$lef $$broken; \
	       python3 scripts/break_gds.py --case $$case --gds $(GDS_FAIL_VIEWS)/$(DESIGN).gds --out $$gds \
	         --strap-lanes $(STRAP_LANES) | sed "s/^/check-gds-view-fails: $$case /" ;; \
	   esac; \
	   diff $$lef $$broken | grep "^[<>]" | head -4 | sed "s/^/check-gds-view-fails: $$case /"; \
	   start=$$(date +%s); \
	   $(GDS_VIEW_CHECK) --gds $$gds --lef $$broken > $(GDS_FAIL_DIR)/$$case.log 2>&1; status=$$?; \
	   grep "^check_gds_view: FAIL" $(GDS_FAIL_DIR)/$$case.log | sed "s/^/check-gds-view-fails: $$case /"; \
	   if [ $$status -eq 1 ] && grep -q "^check_gds_view: FAIL $$item:" $(GDS_FAIL_DIR)/$$case.log; then \
	     result="failed on $$item as it must"; \
	   else \
	     result="MISSED, exit $$status without a failure of $$item"; missed=$$(( missed + 1 )); \
	   fi; \
	   echo "check-gds-view-fails: $$case $$result after $$(( $$(date +%s) - start )) s"; \
	 done; \
	 echo "check-gds-view-fails: $$missed of $(words $(GDS_FAIL_CASES)) broken inputs missed"; \
	 test $$missed -eq 0

# Show that the view check fails on views timed at another period
# The base revision's views, written at 155 MHz, are held to the 175 MHz
# grade's configuration, and the netlist part must fail on the func
# constraints' periods.
.PHONY: check-views-period-fails
check-views-period-fails: PNR_THREADS = $(VIEW_THREADS)
check-views-period-fails:
	@test -s $(BUILD)/views/base/$(DESIGN)_func.sdc || \
	 { echo "check-views-period-fails: no base views in $(BUILD)/views/base, run make views-base"; exit 1; }
	@mkdir -p $(BUILD)/views/period_fails
	@VIEWS_DIR=$(BUILD)/views/base VIEWS_CHECK=netlist VIEWS_CONFIG=$(g175_config) \
	   $(PNR) scripts/check_views.tcl > $(BUILD)/views/period_fails/check.log 2>&1; \
	 status=$$?; grep "check_views: FAIL" $(BUILD)/views/period_fails/check.log; \
	 if [ $$status -eq 1 ] && grep -q "^check_views: FAIL sdc.func:" $(BUILD)/views/period_fails/check.log; then \
	   echo "check-views-period-fails: the view check failed on the func periods as it must"; \
	 else \
	   echo "check-views-period-fails: MISSED, exit $$status"; exit 1; \
	 fi

# Show that the view check fails on parasitics that miss a loaded net
# The revision's views are copied with the first net of each SPEF left out.
.PHONY: check-views-spef-fails
check-views-spef-fails: PNR_THREADS = $(VIEW_THREADS)
check-views-spef-fails:
	@test -s $(BUILD)/views/eco/$(DESIGN)_slow.spef || \
	 { echo "check-views-spef-fails: no revision views in $(BUILD)/views/eco, run make views-eco"; exit 1; }
	@rm -rf $(BUILD)/views/spef_fails && mkdir -p $(BUILD)/views/spef_fails
	@find $(BUILD)/views/eco -maxdepth 1 -type f -exec cp {} $(BUILD)/views/spef_fails/ \;
	@for corner in slow fast; do \
	   awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
	     $(BUILD)/views/eco/$(DESIGN)_$$corner.spef > $(BUILD)/views/spef_fails/$(DESIGN)_$$corner.spef; \
	 done
	@! cmp -s $(BUILD)/views/eco/$(DESIGN)_slow.spef $(BUILD)/views/spef_fails/$(DESIGN)_slow.spef || \
	 { echo "check-views-spef-fails: no net was left out"; exit 1; }
	@VIEWS_DIR=$(BUILD)/views/spef_fails VIEWS_CHECK=netlist VIEWS_CONFIG=$(eco_config) $(eco_periods) \
	   $(PNR) scripts/check_views.tcl > $(BUILD)/views/spef_fails/check.log 2>&1; \
	 status=$$?; grep "check_views: FAIL" $(BUILD)/views/spef_fails/check.log; \
	 if [ $$status -eq 1 ] && grep -q "^check_views: FAIL spef.slow:" $(BUILD)/views/spef_fails/check.log; then \
	   echo "check-views-spef-fails: the view check failed on the parasitics as it must"; \
	 else \
	   echo "check-views-spef-fails: MISSED, exit $$status"; exit 1; \
	 fi

# Hold both revisions' and the grade's fill to the deck's filler width and space
# The deck's extra rules judge the fill too, but run for over an hour; this
# check takes a minute a revision. check-fill-fails shows it failing on two
# fill squares 0.3 um apart added to the base revision's GDS.
FILL_CHECK = python3 scripts/check_fill.py

.PHONY: check-fill check-fill-fails
check-fill: $(BUILD)/final/$(DESIGN).gds $(ECO_DIR)/$(DESIGN).gds g175-gds
	@for gds in $(BUILD)/final/$(DESIGN).gds $(ECO_DIR)/$(DESIGN).gds $(G175_DIR)/final/$(DESIGN).gds; do \
	   $(FILL_CHECK) $$gds || exit 1; \
	 done

check-fill-fails: $(BUILD)/final/$(DESIGN).gds
	@mkdir -p $(GDS_FAIL_DIR)
	@python3 scripts/break_gds.py --case fill_space --gds $< --out $(GDS_FAIL_DIR)/fill_space.gds \
	  --strap-lanes $(STRAP_LANES)
	@$(FILL_CHECK) $(GDS_FAIL_DIR)/fill_space.gds > $(GDS_FAIL_DIR)/fill_space.log 2>&1; status=$$?; \
	 grep "FAIL" $(GDS_FAIL_DIR)/fill_space.log; \
	 if [ $$status -eq 1 ] && grep -q "^check_fill: FAIL Metal2:.* [1-9][0-9]* under 0.42 um apart" $(GDS_FAIL_DIR)/fill_space.log; then \
	   echo "check-fill-fails: the fill check failed on Metal2 as it must"; \
	 else \
	   echo "check-fill-fails: MISSED, exit $$status"; exit 1; \
	 fi

# Reference model runs
MODEL_DIR = $(BUILD)/model
MODEL_DEPTHS = 2 8 12

.PHONY: reference
reference:
	@mkdir -p $(MODEL_DIR)
	verilator --binary --timing -j 4 --top-module model_tb --Mdir $(MODEL_DIR) \
	  model/stub_router_model.sv model/model_tb.sv -o model_tb > $(MODEL_DIR)/build.log
	@for depth in $(MODEL_DEPTHS); do \
	  echo "reference: BUFFER_DEPTH $$depth"; \
	  $(MODEL_DIR)/model_tb +depth=$$depth > $(MODEL_DIR)/depth_$$depth.log || exit 1; \
	  grep -E "^FIGURE|passed" $(MODEL_DIR)/depth_$$depth.log; \
	done

# Sign-off checks run in CI
SIGNOFF = signoff run signoff/$(DESIGN).toml -j 8
SIGNOFF_FUNCTION = lock,design,bench,coverage,mutants
# The function checks run on seven jobs beside the layout's eight threads
CI_FUNCTION_JOBS = 7

.PHONY: ci ci-function ci-function-eco ci-function-175 ci-early
ci-function:
	signoff run signoff/$(DESIGN).toml -j $(CI_FUNCTION_JOBS) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function

ci-function-eco: $(ECO_SOURCE)/design.json
	signoff run signoff/$(DESIGN)_eco.toml -j $(CI_FUNCTION_JOBS) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function_eco

ci-function-175: $(G175_DESIGN)
	signoff run signoff/$(DESIGN)_175.toml -j $(CI_FUNCTION_JOBS) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function_175

ci-early: $(BUILD)/place/$(DESIGN).def
	$(SIGNOFF) --early $(BUILD)/place/$(DESIGN).def --out $(BUILD)/signoff/early

# Run every CI step, the layout at full size as far as the flow goes
# The steps run in two lanes side by side, each in order and in a make of its
# own: the function lane (the model, the function checks of every
# configuration and the revision's bench) and the layout lane (synthesis, the
# base flow through routing and the revision's layout stage, with their
# checks and proofs). Both read the revision's patched sources and the
# grade's design description, which are written before the lanes start.
# Each line is marked with its lane, and the target fails when either lane
# does.
CI_FUNCTION_STEPS = reference ci-function ci-function-eco ci-function-175 eco-bench
CI_LAYOUT_STEPS = four-state check-resets check-resets-fails place check-floorplan scan-shift four-state-placed ci-early check-layout equiv \
  equiv-final eco scan-shift-eco equiv-eco
CI_DIR = $(BUILD)/ci
ci_lane = { start=$$(date +%s); echo "ci: $(1) lane starting at $$(date -u +%H:%M:%S)"; \
  $(MAKE) -k -j1 --no-print-directory $(2) 2>&1 | sed -u 's/^/$(1) | /'; status=$${PIPESTATUS[0]}; \
  echo "$$status" > $(CI_DIR)/$(1).status; \
  echo "ci: $(1) lane, exit $$status after $$(( $$(date +%s) - start )) s"; }

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/function.status $(CI_DIR)/layout.status
	@$(MAKE) --no-print-directory eco-source g175-design
	@$(call ci_lane,function,$(CI_FUNCTION_STEPS)) & \
	 $(call ci_lane,layout,$(CI_LAYOUT_STEPS)); \
	 wait
	@failed=""; \
	 for lane in function layout; do \
	   test "$$(cat $(CI_DIR)/$$lane.status 2>/dev/null)" = 0 || failed="$$failed $$lane"; \
	 done; \
	 if [ -n "$$failed" ]; then echo "ci: FAILED in the lanes:$$failed"; exit 1; fi
	@echo "ci: every step passed"

# Four-state run of the placed netlist that make scan-shift writes
.PHONY: four-state-placed
four-state-placed:
	@$(MAKE) --no-print-directory four-state FOUR_STATE_VIEWS=placed

# Check that no register read by the other clock domain has an asynchronous reset
.PHONY: check-resets check-resets-fails
check-resets: $(SYNTH_NETLIST)
	python3 scripts/check_shared_resets.py --liberty $(SLOW_CELL_LIB) --liberty $(SLOW_SRAM_LIB) $(SYNTH_NETLIST)

# Show the shared-reset check failing on a copy of the netlist in which the
# written step of sector 3, which its read register adds, takes the core's
# asynchronous reset
RESETS_FAIL_DIR = $(BUILD)/check_resets_fails
RESETS_FAIL_FLOP = g_sector[3].u_merge.written_step

check-resets-fails: $(SYNTH_NETLIST)
	@mkdir -p $(RESETS_FAIL_DIR)
	@python3 scripts/break_netlist.py --netlist $(SYNTH_NETLIST) --out $(RESETS_FAIL_DIR)/$(DESIGN).v \
	  --flop '$(RESETS_FAIL_FLOP)$$' --reset-from 'g_sector[3].u_merge.round_robin_start[0]$$'
	@python3 scripts/check_shared_resets.py --liberty $(SLOW_CELL_LIB) --liberty $(SLOW_SRAM_LIB) \
	  $(RESETS_FAIL_DIR)/$(DESIGN).v > $(RESETS_FAIL_DIR)/check.log 2>&1; status=$$?; \
	 grep "FAIL" $(RESETS_FAIL_DIR)/check.log; \
	 if [ $$status -eq 1 ] && grep -qF 'FAIL \$(RESETS_FAIL_FLOP) (' $(RESETS_FAIL_DIR)/check.log; then \
	   echo "check-resets-fails: the shared-reset check failed on the written step as it must"; \
	 else \
	   echo "check-resets-fails: MISSED, exit $$status"; exit 1; \
	 fi

# Whole sign-off: the routed block, the sign-off command and the project's
# own checks, each run even when one before it fails
.PHONY: signoff signoff-run
# SIGNOFF_FLAGS passes more options to both whole runs (--record, --release)
SIGNOFF_FLAGS ?=
signoff-run: $(BUILD)/final/$(DESIGN).gds
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN)

signoff-run-eco: $(ECO_DIR)/$(DESIGN).gds
	signoff run signoff/$(DESIGN)_eco.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN)_eco

# Check that the generated sign-off inputs match the layouts they come from
.PHONY: check-generated eco-frozen
check-generated: $(BUILD)/final/$(DESIGN).def $(ECO_DIR)/$(DESIGN).odb
	@python3 scripts/power_sources.py $(BUILD)/final/$(DESIGN).def $(BUILD)/power_sources.toml
	@python3 scripts/eco_frozen.py --report $(ECO_DIR)/patch.txt --start $(BUILD)/final/$(DESIGN).def \
	  --output $(ECO_DIR)/frozen.toml
	@cmp signoff/power_sources.toml $(BUILD)/power_sources.toml || { echo "check-generated: signoff/power_sources.toml is stale"; exit 1; }
	@cmp signoff/$(DESIGN)_eco_frozen.toml $(ECO_DIR)/frozen.toml || { echo "check-generated: signoff/$(DESIGN)_eco_frozen.toml is stale, run make eco-frozen"; exit 1; }
	@echo "check-generated: both generated sign-off inputs are current"

eco-frozen: $(ECO_DIR)/$(DESIGN).odb
	python3 scripts/eco_frozen.py --report $(ECO_DIR)/patch.txt --start $(BUILD)/final/$(DESIGN).def \
	  --output signoff/$(DESIGN)_eco_frozen.toml

# Own checks of the fill-threshold revision's netlists
.PHONY: check-resets-eco four-state-eco
check-resets-eco: $(ECO_NETLIST)
	python3 scripts/check_shared_resets.py --liberty $(SLOW_CELL_LIB) --liberty $(SLOW_SRAM_LIB) $(ECO_NETLIST)

four-state-eco: $(ECO_NETLIST)
	@$(MAKE) --no-print-directory four-state FOUR_STATE_VIEWS="rtl netlist placed" RTL_DIR=$(ECO_SOURCE)/rtl \
	  SYNTH_DIR=$(ECO_SYNTH_DIR) SCAN_SIM_DIR=$(ECO_DIR)/scan_sim FOUR_STATE_DIR=$(ECO_DIR)/four_state

# Both revisions: layouts, the sign-off command on each configuration, the
# project's own checks on each netlist, and the hand-off views
signoff:
	$(MAKE) -k signoff-run check-floorplan check-layout scan-shift four-state four-state-placed check-resets check-resets-fails \
	  equiv-final eco signoff-run-eco eco-bench scan-shift-eco four-state-eco check-resets-eco equiv-eco \
	  check-generated signoff-run-175 g175-check-sram-clock g175-check-sram-clock-final check-sram-clock-fails equiv-g175 scan-shift-g175 \
	  four-state-g175 check-resets-g175 views check-views check-gds-view-fails check-views-period-fails check-views-spef-fails \
	  check-fill check-fill-fails

# Release of the 175 MHz grade
# One command builds the three layouts, signs off the grade with the release
# bars, runs the grade's own checks, the views of all three layouts with
# their checks, and the fill check, and holds the 155 MHz revisions to
# release 1.2. Their sign-off run at release 1.2 (run r013, commit c39e400)
# stands for them while the files below are as that commit has them and the
# files that their sign-off and own checks read are byte for byte those of
# r013's build (runs/r013_inputs.sha256): their sign-off configurations,
# limits, constraints, design sources, patches, synthesis script and own
# check scripts. The view check and its rules changed after c39e400, and
# run again here for every layout.
RELEASE_1_2_COMMIT = c39e400
RELEASE_1_2_SUMS = runs/r013_inputs.sha256
RELEASE_1_2_PATHS = design.json rtl model tb eco constraints tests tools/synth.tcl tools/tools.mk \
  signoff/stub_router.toml signoff/stub_router_eco.toml signoff/stub_router.limits.toml signoff/stub_router_common.toml \
  signoff/power_sources.toml signoff/stub_router_eco_frozen.toml signoff/stub_router_extra.toml \
  signoff/stub_router_eco_extra.toml scripts/check_shared_resets.py scripts/eco_patch.py scripts/eco_frozen.py \
  scripts/power_sources.py scripts/check_fill.py scripts/check_floorplan.tcl scripts/check_layout.tcl \
  scripts/check_gds_view.py scripts/break_gds.py
RELEASE_GRADE_STEPS = gds eco g175-gds check-release-1-2 check-release-1-2-fails check-generated signoff-run-175 \
  g175-check-floorplan g175-check-sram-clock g175-check-sram-clock-final check-sram-clock-fails equiv-g175 \
  scan-shift-g175 four-state-g175 check-resets-g175 views check-views check-gds-view-fails check-views-period-fails check-views-spef-fails \
  check-fill check-fill-fails

.PHONY: release-grade check-release-1-2 check-release-1-2-fails
release-grade:
	$(MAKE) -k $(RELEASE_GRADE_STEPS) SIGNOFF_FLAGS=--release

# The files are compared with the commit in the working tree, untracked
# files included, and the build's files with the checksums
check-release-1-2: $(BUILD)/final/$(DESIGN).gds $(ECO_DIR)/$(DESIGN).gds
	@git rev-parse -q --verify "$(RELEASE_1_2_COMMIT)^{commit}" > /dev/null || \
	 { echo "check-release-1-2: FAIL commit $(RELEASE_1_2_COMMIT) is not in this clone's history"; exit 1; }
	@changed=$$(git diff --name-only $(RELEASE_1_2_COMMIT) -- $(RELEASE_1_2_PATHS); \
	   git ls-files --others --exclude-standard -- $(RELEASE_1_2_PATHS)); \
	 if [ -n "$$changed" ]; then \
	   echo "check-release-1-2: FAIL files changed since $(RELEASE_1_2_COMMIT):" $$changed; exit 1; \
	 fi; \
	 echo "check-release-1-2: $(words $(RELEASE_1_2_PATHS)) paths as commit $(RELEASE_1_2_COMMIT) has them"
	@sums=$$(grep -v '^#' $(RELEASE_1_2_SUMS) | sed 's#  build/#  $(BUILD)/#'); \
	 test $$(echo "$$sums" | grep -c .) -gt 0 || { echo "check-release-1-2: FAIL no checksums in $(RELEASE_1_2_SUMS)"; exit 1; }; \
	 echo "$$sums" | sha256sum --strict -c - | sed 's/^/check-release-1-2: /'; status=$${PIPESTATUS[1]}; \
	 if [ $$status -ne 0 ]; then echo "check-release-1-2: FAIL a file differs from run r013's build"; exit 1; fi; \
	 echo "check-release-1-2: $$(echo "$$sums" | grep -c .) files equal run r013's build"

# Two cases, each of which must fail the check: the paths compared with
# release 1.0's commit, where the design sources differ, and the checksums
# with one digit of the base GDS's changed
check-release-1-2-fails: $(BUILD)/final/$(DESIGN).gds $(ECO_DIR)/$(DESIGN).gds
	@mkdir -p $(BUILD)/release_fails
	@awk '!/^#/ && $$2 == "build/final/$(DESIGN).gds" { first = substr($$1, 1, 1); \
	   print (first == "0" ? "1" : "0") substr($$1, 2) "  " $$2; next } 1' $(RELEASE_1_2_SUMS) \
	  > $(BUILD)/release_fails/sums.sha256
	@! cmp -s $(RELEASE_1_2_SUMS) $(BUILD)/release_fails/sums.sha256 || \
	 { echo "check-release-1-2-fails: the base GDS's checksum was not changed"; exit 1; }
	@missed=0; \
	 for entry in paths:RELEASE_1_2_COMMIT=8f5133d sums:RELEASE_1_2_SUMS=$(BUILD)/release_fails/sums.sha256; do \
	   case=$${entry%%:*}; \
	   $(MAKE) --no-print-directory check-release-1-2 $${entry#*:} > $(BUILD)/release_fails/$$case.log 2>&1; status=$$?; \
	   grep "FAIL" $(BUILD)/release_fails/$$case.log | cut -c1-160 | sed "s/^/check-release-1-2-fails: $$case: /"; \
	   if [ $$status -ne 0 ] && grep -q "^check-release-1-2: FAIL" $(BUILD)/release_fails/$$case.log; then \
	     echo "check-release-1-2-fails: $$case failed as it must"; \
	   else \
	     echo "check-release-1-2-fails: $$case MISSED, exit $$status"; missed=$$(( missed + 1 )); \
	   fi; \
	 done; \
	 test $$missed -eq 0
