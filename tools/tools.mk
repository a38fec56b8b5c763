# Command lines of the synthesis tool, the router and the equivalence checker.
# The Makefile calls these and names no tool itself.

THREADS ?= 4

# SYNTHESIS
# $(1) result folder, $(2) SDC, $(3) RTL files
define synthesize
gatesyn tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1
endef

# The 1.2 GHz grade offers SLVT too and synthesizes at high effort.
define synthesize_rdc1200
gatesyn tools/synth_rdc1200.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1
endef

# Word-level reference of the RTL for the equivalence check, without the
# scan outputs that only the placed netlist drives.
# $(1) output file, $(2) RTL files
define write_reference
gatesyn ref --top rdc --remove-port scan_out $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --findings $(1).findings -o $(1) $(2)
endef

# SIMULATION
# Four-state, without cell timing.
# $(1) file list, $(2) top module, $(3) log file
define simulate
poppy sim -f $(1) --top $(2) -nospecify --threads $(THREADS) > $(3) 2>&1
endef

# LAYOUT
# $(1) stage script, $(2) log file
define route_stage
laypnr -threads $(THREADS) -exit $(1) > $(2) 2>&1
endef

# The router's command line for a script that another program runs.
ROUTER_COMMAND = laypnr -threads $(THREADS) -exit

# EQUIVALENCE
# Both clocks are named; with two clocks the pulse rule is off, so glitches
# and crossings are left to the crossing check. Scan is held in functional
# use and the scan outputs are off both sides.
# $(1) folder, $(2) reference, $(3) netlist, $(4) stages of synthesis
define equivalence_job
{ echo "input_paths:"; \
  echo "  - ['in/$(notdir $(2))', 'in/$(notdir $(2)).boxes']"; \
  echo "  - ['in/$(notdir $(3))', 'in/$(notdir $(2)).boxes']"; \
  echo "verilog_design1_top: 'rdc'"; \
  echo "verilog_design2_top: 'rdc'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_LIBS)))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk', 'pclk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/$(notdir $(4))']"; \
  echo "budget_wall_s: 1800"; \
  echo "threads: $(THREADS)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
endef

define check_equivalence
cd $(1) && eqcheck --config job.yaml
endef

space := $(empty) $(empty)
comma := ,
EQUIVALENCE_LIBS = $(foreach vt,RVT LVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(foreach macro,fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# PRESENCE
# CI stops at once when one of the commands above is missing.
FLOW_TOOLS := gatesyn laypnr poppy eqcheck

define check_tools
for tool in $(FLOW_TOOLS); do \
  command -v $$tool > /dev/null || { echo "ci: required tool $$tool is not installed"; exit 1; }; \
done
endef
