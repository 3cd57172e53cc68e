GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

STAGE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) FLOW_BUILD=$(BUILD) TMPDIR=/tmp

# SYNTHESIS
# $(call synthesize,OUT_DIR,PERIOD_NS,RTL_FILES), with the grade's macros from SYNTH_DEFINES
synthesize = $(STAGE_ENV) SYNTH_DEFINES='$(SYNTH_DEFINES)' $(GATESYN) tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1

# LAYOUT
# $(call layout,SCRIPT,LOG)
layout = $(STAGE_ENV) $(LAYPNR) -exit $(1) > $(2) 2>&1

# $(call timing_script,SCRIPT,LOG), with the script's inputs in the environment
timing_script = $(LAYPNR) -exit $(1) > $(2) 2>&1

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real build folder with its inputs one level down. It takes the pad cells for boxes, whose
# outputs are free, so both copies turn them into plain wires and scan_en reaches the flops.
EQ_DIR = $(shell realpath -m $(BUILD))/equiv
EQ_LIBS = $(foreach lib,sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C \
  RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C,\
  $(PLATFORM_DIR)/lib/$(lib).lib)
EQ_WALL_S ?= 900

define equivalence
rm -rf $(EQ_DIR)
mkdir -p $(EQ_DIR)/in
$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
  --threads $(THREADS) $(addprefix -D ,$(SYNTH_DEFINES)) -o $(EQ_DIR)/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
python3 scripts/netlist_copy.py $(EQ_DIR)/ref.v --top $(TOP) --pads-as-wires > $(EQ_DIR)/in/ref.v
cp $(EQ_DIR)/ref.v.boxes $(EQ_DIR)/in/ref.v.boxes
python3 scripts/netlist_copy.py $(1) --top $(TOP) --remove-port scan_out --pads-as-wires > $(EQ_DIR)/in/net.v
cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(TOP)'" \
  "verilog_design2_top: '$(TOP)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [core_clk, sample_clk, ring_clk]" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "hints: ['in/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQ_WALL_S)" \
  "report_json: report.json" \
  "log_file: equiv.log" > $(EQ_DIR)/job.yaml
cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1
endef

comma := ,
empty :=
space := $(empty) $(empty)

# VERSIONS
versions:
	@$(GATESYN) --version | head -1
	@$(LAYPNR) -version | head -1
	@$(POPPY) --version | head -1
	@$(EQCHECK) --version | head -1
