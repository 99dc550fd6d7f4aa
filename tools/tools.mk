# Tool commands

# Keep the default goal of the including Makefile
tools_default_goal := $(.DEFAULT_GOAL)

# Kit views for synthesis and equivalence
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_CELL_LIB = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_SRAM_LIB = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# RTL in reading order, package first
RTL_DIR = rtl
RTL_PACKAGE = $(RTL_DIR)/stub_router_pkg.sv
RTL_FILES = $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard $(RTL_DIR)/*.sv)))

# Synthesis
BUFFER_DEPTH ?= $(shell sed -n "s/.*parameter int BUFFER_DEPTH = \([0-9]*\).*/\1/p" rtl/stub_router.sv)
SYNTH_THREADS ?= 8
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/stub_router.v
SYNTH_STAGES = $(SYNTH_DIR)/stages
SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SCRIPT) $(sort $(wildcard constraints/*))
SYNTH_HASH = $(SYNTH_DIR)/inputs.sha256

# Place and route
PNR_THREADS ?= 4
PNR = laypnr -threads $(PNR_THREADS) -no_splash -exit

# Simulation
SIM_THREADS ?= 4
SIM = poppy sim --threads $(SIM_THREADS)

# Equivalence
# The checker refuses paths through a symbolic link, so it runs in the real
# folder behind build/.
EQUIV = eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600
EQUIV_DIR = $(shell readlink -f build)/equiv
EQUIV_REFERENCE = gatesyn ref --threads $(EQUIV_THREADS)

.PHONY: synth equiv equiv-final synth-hash

synth: $(SYNTH_NETLIST)

# Rewrite the hash only when an input, the depth or a period changed, so
# that an unchanged checkout keeps its netlist whatever the file times say.
# The periods of mode func come from the project Makefile.
$(SYNTH_HASH): synth-hash
	@mkdir -p $(@D)
	@{ echo "BUFFER_DEPTH $(BUFFER_DEPTH)"; echo "periods $(CORE_PERIOD) $(CFG_PERIOD)"; sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "synthesis: inputs changed"; fi

$(SYNTH_NETLIST): $(SYNTH_HASH)
	@echo "synthesis: BUFFER_DEPTH $(BUFFER_DEPTH), core_clk $(CORE_PERIOD) ns, cfg_clk $(CFG_PERIOD) ns, $(SYNTH_THREADS) threads"
	@rm -f $@
	@{ SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) BUFFER_DEPTH=$(BUFFER_DEPTH) RTL_DIR=$(RTL_DIR) \
	   CORE_PERIOD=$(CORE_PERIOD) CFG_PERIOD=$(CFG_PERIOD) \
	   $(SYNTH) $(SYNTH_SCRIPT) 2>&1; echo $$? > $(SYNTH_DIR)/synth.status; } | tee $(SYNTH_DIR)/synth.log
	@status=$$(cat $(SYNTH_DIR)/synth.status); \
	 if [ "$$status" != 0 ]; then echo "synthesis: failed with exit $$status"; exit 1; fi
	@test -s $@ || { echo "synthesis: no netlist written"; exit 1; }

# Check the netlist against the RTL with scan held off. The control rule is
# off because the design has two clocks, so glitches on clocks and resets and
# the crossings between the clocks are left to sign-off.
equiv: $(SYNTH_NETLIST)
	@echo "equivalence: preparing $(EQUIV_DIR)"
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REFERENCE) --top stub_router --lib $(SLOW_CELL_LIB) --lib $(SLOW_SRAM_LIB) \
	  -G BUFFER_DEPTH=$(BUFFER_DEPTH) --findings $(EQUIV_DIR)/in/findings.txt \
	  -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES)
	@cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/stub_router.v
	@cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	   echo "  - ['in/stub_router.v', 'in/reference.v.boxes']"; \
	   echo "verilog_design1_top: 'stub_router'"; \
	   echo "verilog_design2_top: 'stub_router'"; \
	   echo "liberty_files: ['$(SLOW_CELL_LIB)', '$(SLOW_SRAM_LIB)']"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['core_clk', 'cfg_clk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0, scan_mode: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(EQUIV_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml
	@echo "equivalence: checking the netlist against the RTL"
	@cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml; status=$$?; \
	 echo "equivalence: exit $$status"; test $$status = 0

# Check the routed netlist against the RTL in functional mode. The scan
# outputs, which the RTL ties low and the flow stitches, come off the
# reference and off a copy of the netlist, where they become plain wires.
FINAL_NETLIST = build/final/stub_router.v
EQUIV_FINAL_DIR = $(shell readlink -f build)/equiv_final

equiv-final: $(FINAL_NETLIST)
	@echo "equivalence: preparing $(EQUIV_FINAL_DIR)"
	@rm -rf $(EQUIV_FINAL_DIR)
	@mkdir -p $(EQUIV_FINAL_DIR)/in
	$(EQUIV_REFERENCE) --top stub_router --lib $(SLOW_CELL_LIB) --lib $(SLOW_SRAM_LIB) \
	  -G BUFFER_DEPTH=$(BUFFER_DEPTH) --remove-port scan_out --findings $(EQUIV_FINAL_DIR)/in/findings.txt \
	  -o $(EQUIV_FINAL_DIR)/in/reference.v $(RTL_FILES)
	@sed -e '1,/);/{/^ *scan_out,$$/d}' -e 's/^ output \[31:0\] scan_out;/ wire [31:0] scan_out;/' \
	  $(FINAL_NETLIST) > $(EQUIV_FINAL_DIR)/in/stub_router.v
	@cp -r $(SYNTH_STAGES) $(EQUIV_FINAL_DIR)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	   echo "  - ['in/stub_router.v', 'in/reference.v.boxes']"; \
	   echo "verilog_design1_top: 'stub_router'"; \
	   echo "verilog_design2_top: 'stub_router'"; \
	   echo "liberty_files: ['$(SLOW_CELL_LIB)', '$(SLOW_SRAM_LIB)']"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['core_clk', 'cfg_clk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0, scan_mode: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(EQUIV_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(EQUIV_FINAL_DIR)/job.yaml
	@echo "equivalence: checking the routed netlist against the RTL"
	@cd $(EQUIV_FINAL_DIR) && $(EQUIV) --config job.yaml; status=$$?; \
	 echo "equivalence: exit $$status"; test $$status = 0

# Kit simulation models
CELL_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_SEED ?= 1
SIM_OPTIONS = --seed $(SIM_SEED) -nospecify -DFUNCTIONAL

# Scan shift through the placed netlist
SCAN_SIM_DIR = build/scan_sim
SCAN_CHAIN_ORDER = build/scan_stitch/scan_chains.txt
PLACED_DB = build/place/stub_router.odb

.PHONY: scan-shift four-state

# The netlist and the chain lengths are taken afresh from the placed layout
# on every run, and a stale layout is not rebuilt from here. Writing the
# netlist needs a single thread.
scan-shift: PNR_THREADS = 1
scan-shift:
	@test -s $(PLACED_DB) && test -s $(SCAN_CHAIN_ORDER) || { echo "scan-shift: no placed layout, run make place"; exit 1; }
	@mkdir -p $(SCAN_SIM_DIR)
	@echo "scan-shift: writing $(SCAN_SIM_DIR)/stub_router.v"
	@NETLIST_DB=$(PLACED_DB) NETLIST_OUT=$(SCAN_SIM_DIR)/stub_router.v \
	 $(PNR) tests/write_netlist.tcl > $(SCAN_SIM_DIR)/netlist.log 2>&1 || { cat $(SCAN_SIM_DIR)/netlist.log; exit 1; }
	@awk '!/^#/ { count[$$1]++ } \
	  END { printf "localparam int CHAINS = %d;\nlocalparam int CHAIN_LENGTH [CHAINS] = %c{", length(count), 39; \
	        for (c = 0; c < length(count); c++) printf "%s%d", (c ? ", " : ""), count[c]; print "};" }' \
	  $(SCAN_CHAIN_ORDER) > $(SCAN_SIM_DIR)/scan_chains.svh
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(SCAN_SIM_DIR)/stub_router.v tests/scan_shift_tb.sv > $(SCAN_SIM_DIR)/files.f
	@echo "scan-shift: simulating"
	@start=$$(date +%s); \
	 $(SIM) -f $(SCAN_SIM_DIR)/files.f --top scan_shift_tb $(SIM_OPTIONS) +incdir+$(SCAN_SIM_DIR) \
	   2>&1 | tee $(SCAN_SIM_DIR)/scan_shift.log; status=$${PIPESTATUS[0]}; \
	 echo "scan-shift: exit $$status after $$(( $$(date +%s) - start )) s"; \
	 test $$status -eq 0 && grep -qx PASS $(SCAN_SIM_DIR)/scan_shift.log

# Four-state reset run on the RTL and the synthesized netlist
# The placed view, which make scan-shift writes, runs only on request
# (FOUR_STATE_VIEWS="rtl netlist placed").
FOUR_STATE_DIR = build/four_state
FOUR_STATE_VIEWS ?= rtl netlist
four_state_design_rtl = $(RTL_FILES)
four_state_design_netlist = $(SYNTH_NETLIST)
four_state_design_placed = $(SCAN_SIM_DIR)/stub_router.v

four-state: $(SYNTH_NETLIST)
	@mkdir -p $(FOUR_STATE_DIR)
	@$(foreach view,$(FOUR_STATE_VIEWS),printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) \
	   $(four_state_design_$(view)) tests/four_state_tb.sv > $(FOUR_STATE_DIR)/$(view).f;)
	@failed=0; \
	 for view in $(FOUR_STATE_VIEWS); do \
	   echo "four-state: simulating the $$view view"; \
	   start=$$(date +%s); \
	   $(SIM) -f $(FOUR_STATE_DIR)/$$view.f --top four_state_tb $(SIM_OPTIONS) +view=$$view \
	     2>&1 | tee $(FOUR_STATE_DIR)/$$view.log; status=$${PIPESTATUS[0]}; \
	   echo "four-state: $$view exit $$status after $$(( $$(date +%s) - start )) s"; \
	   test $$status -eq 0 && grep -qx PASS $(FOUR_STATE_DIR)/$$view.log || failed=1; \
	 done; \
	 test $$failed -eq 0

.DEFAULT_GOAL := $(tools_default_goal)
