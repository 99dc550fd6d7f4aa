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
FLOW_COMMON = flow/settings.tcl flow/common.tcl
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit
CHECK = openroad -exit
GDS_MERGE = klayout -zz -r flow/gds.py

export PNR_THREADS SYNTH_NETLIST

# Layout stages in order, each with the files it reads
LAYOUT_STAGES = floorplan scan_swap pdn global_place scan_stitch place cts route final
floorplan_inputs = $(SYNTH_NETLIST) $(SDC) flow/floorplan.tcl $(FLOW_COMMON)
scan_swap_inputs = $(BUILD)/floorplan/$(DESIGN).odb $(SDC) flow/scan_swap.tcl $(FLOW_COMMON)
pdn_inputs = $(BUILD)/scan_swap/$(DESIGN).odb $(SDC) flow/pdn.tcl $(FLOW_COMMON)
global_place_inputs = $(BUILD)/pdn/$(DESIGN).odb $(SDC) flow/global_place.tcl $(FLOW_COMMON)
scan_stitch_inputs = $(BUILD)/global_place/$(DESIGN).odb $(SDC) flow/scan_stitch.tcl $(FLOW_COMMON)
place_inputs = $(BUILD)/scan_stitch/$(DESIGN).odb $(SDC) flow/place.tcl $(FLOW_COMMON)
cts_inputs = $(BUILD)/place/$(DESIGN).odb $(SDC) flow/cts.tcl $(FLOW_COMMON)
route_inputs = $(BUILD)/cts/$(DESIGN).odb $(SDC) flow/route.tcl $(FLOW_COMMON)
final_inputs = $(BUILD)/route/$(DESIGN).odb $(SDC) flow/final.tcl $(FLOW_COMMON)
gds_inputs = $(BUILD)/final/$(DESIGN).def flow/gds.py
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
# a stage reruns after a real change and never for a touched file.
define hash_rule
$(BUILD)/$(1)/inputs.sha256: $$($(1)_inputs) layout-hash
	@mkdir -p $$(@D)
	@sha256sum $$($(1)_inputs) > $$@.new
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
	$(CHECK) scripts/check_floorplan.tcl

# Check the routed layout's structure and timing
check-layout: $(BUILD)/final/$(DESIGN).odb
	$(PNR) scripts/check_layout.tcl

layout-hash:

clean-layout:
	rm -rf $(addprefix $(BUILD)/,$(LAYOUT_STAGES) gds picture)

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

.PHONY: ci ci-function ci-early
ci-function:
	$(SIGNOFF) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function

ci-early: $(BUILD)/place/$(DESIGN).def
	$(SIGNOFF) --early $(BUILD)/place/$(DESIGN).def --out $(BUILD)/signoff/early

# Run every CI step, the layout at full size as far as the flow goes
ci: reference ci-function four-state check-resets place check-floorplan scan-shift ci-early check-layout equiv equiv-final
	@echo "ci: every step passed"

# Check that no register read by the other clock domain has an asynchronous reset
.PHONY: check-resets
check-resets: $(SYNTH_NETLIST)
	python3 scripts/check_shared_resets.py --liberty $(SLOW_CELL_LIB) --liberty $(SLOW_SRAM_LIB) $(SYNTH_NETLIST)

# Whole sign-off: the routed block, the sign-off command and the project's
# own checks, each run even when one before it fails
.PHONY: signoff signoff-run
signoff-run: $(BUILD)/final/$(DESIGN).gds
	$(SIGNOFF) --out $(BUILD)/signoff/$(DESIGN)

signoff:
	$(MAKE) -k signoff-run check-floorplan check-layout scan-shift four-state check-resets equiv-final
