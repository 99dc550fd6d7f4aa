# Tool commands

# Keep the default goal of the including Makefile
tools_default_goal := $(.DEFAULT_GOAL)

# Kit views for synthesis and equivalence
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_CELL_LIB = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_SRAM_LIB = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# RTL in reading order, package first
RTL_PACKAGE = rtl/stub_router_pkg.sv
RTL_FILES = $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))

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

.PHONY: synth equiv synth-hash

synth: $(SYNTH_NETLIST)

# Rewrite the hash only when an input or the depth changed, so that an
# unchanged checkout keeps its netlist whatever the file times say.
$(SYNTH_HASH): synth-hash
	@mkdir -p $(@D)
	@{ echo "BUFFER_DEPTH $(BUFFER_DEPTH)"; sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "synthesis: inputs changed"; fi

$(SYNTH_NETLIST): $(SYNTH_HASH)
	@echo "synthesis: BUFFER_DEPTH $(BUFFER_DEPTH), $(SYNTH_THREADS) threads"
	@rm -f $@
	@{ SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) BUFFER_DEPTH=$(BUFFER_DEPTH) \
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

.DEFAULT_GOAL := $(tools_default_goal)
