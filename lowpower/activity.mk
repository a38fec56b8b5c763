# RDC-LOWPOWER ACTIVITY CHECK
# A checker on every SRAM clock pin counts the gated pulses and the port's
# accesses during the workload, on the RTL and on the routed netlist. The
# accesses must equal those of the 1.8 RTL, and each macro's line in the
# sign-off's power table must follow from its pulses.
.PHONY: rdc-lowpower-activity rdc-lowpower-activity-bad

ACTIVITY_DIR := $(LP_DIR)/activity
ACTIVITY_NETLIST ?= $(LP_DIR)/final.v
ACTIVITY_SIGNOFF ?= build/signoff-rdc-lowpower
ACTIVITY_CHECKER := tests/activity/sram_port_activity.sv
ACTIVITY_LVT_SEQ := $(filter %/asap7sc7p5t_SEQ_LVT_TT_220101.v,$(LVT_MODELS))
ACTIVITY_RTL_MODELS := $(MACRO_MODELS) $(RESET_RTL_MODELS) $(ACTIVITY_LVT_SEQ)

# $(1) folder, $(2) files
define activity_run
mkdir -p $(1)
printf '%s\n' +test=workload $(2) > $(1)/files.f
$(call simulate_and_show,$(1)/files.f,rdc_tb,$(1)/workload.log)
endef

# The netlist keeps the RTL packages that the bench imports.
# $(1) source folder
activity_bench = $(1)/model/rdc_ref_pkg.sv $(1)/tb/rdc_tb.sv
activity_packages = $(addprefix $(1)/,$(PACKAGES))

$(ACTIVITY_DIR)/1.8/workload.log: $(ECO18_SOURCE)/patched $(ACTIVITY_CHECKER) tests/activity/bind_ungated.sv $(RESET_RTL_MODELS)
	$(call activity_run,$(@D),$(call activity_bench,$(ECO18_SOURCE)) $(ECO18_RTL_FILES) $(MACRO_MODELS) $(RESET_RTL_MODELS) \
	  $(ACTIVITY_CHECKER) tests/activity/bind_ungated.sv)

rdc-lowpower-activity: $(ACTIVITY_DIR)/1.8/workload.log $(LP_SOURCE)/patched $(ACTIVITY_NETLIST) $(LVT_MODELS) $(SLVT_MODELS)
	$(call activity_run,$(ACTIVITY_DIR)/rtl,$(call activity_bench,$(LP_SOURCE)) $(LP_RTL_FILES) $(ACTIVITY_RTL_MODELS) \
	  $(ACTIVITY_CHECKER) tests/activity/bind_gated.sv)
	mkdir -p $(ACTIVITY_DIR)/netlist
	scripts/activity_check.py bind $(ACTIVITY_NETLIST) $(ACTIVITY_DIR)/netlist/bind.sv > $(ACTIVITY_DIR)/netlist/bind.txt \
	  || { cat $(ACTIVITY_DIR)/netlist/bind.txt; false; }
	tail -n 1 $(ACTIVITY_DIR)/netlist/bind.txt
	$(call activity_run,$(ACTIVITY_DIR)/netlist,$(call activity_packages,$(LP_SOURCE)) $(call activity_bench,$(LP_SOURCE)) \
	  $(RVT_MODELS) $(LVT_MODELS) $(SLVT_MODELS) $(MACRO_MODELS) $(ACTIVITY_NETLIST) $(ACTIVITY_CHECKER) $(ACTIVITY_DIR)/netlist/bind.sv)
	status=0; \
	scripts/activity_check.py counts --reference $(ACTIVITY_DIR)/1.8/workload.log \
	  $(ACTIVITY_DIR)/rtl/workload.log $(ACTIVITY_DIR)/netlist/workload.log > $(ACTIVITY_DIR)/counts.txt || status=1; \
	cat $(ACTIVITY_DIR)/counts.txt; \
	scripts/activity_check.py power --counts $(ACTIVITY_DIR)/netlist/workload.log --run $(ACTIVITY_SIGNOFF) \
	  > $(ACTIVITY_DIR)/power.txt || status=1; \
	cat $(ACTIVITY_DIR)/power.txt; \
	exit $$status

# A copy of the derivative's RTL has the enable of bank 5's gate tied high.
# The bench still passes, but the counts must fail on that gate and no other.
# Its pulses, held against the derivative's power table, must explain every
# macro but bank 5.
ACTIVITY_BAD_DIR := $(ACTIVITY_DIR)/enable-high
ACTIVITY_BAD_GATE := u_xbar\.u_bank\[5\]\.u_sram\.u_clock_gate
ACTIVITY_BAD_MACRO := u_xbar\.u_bank\[5\]\.u_sram\.u_macro

rdc-lowpower-activity-bad: $(ACTIVITY_DIR)/1.8/workload.log $(LP_SOURCE)/patched $(ACTIVITY_LVT_SEQ)
	rm -rf $(ACTIVITY_BAD_DIR) && mkdir -p $(ACTIVITY_BAD_DIR)
	cp -r $(LP_SOURCE)/rtl $(ACTIVITY_BAD_DIR)/
	patch -s -p1 -d $(ACTIVITY_BAD_DIR) < tests/cases/activity_enable_high.patch
	$(call activity_run,$(ACTIVITY_BAD_DIR),$(call activity_bench,$(LP_SOURCE)) $(addprefix $(ACTIVITY_BAD_DIR)/,$(RTL_FILES)) \
	  $(ACTIVITY_RTL_MODELS) $(ACTIVITY_CHECKER) tests/activity/bind_gated.sv)
	! scripts/activity_check.py counts --reference $(ACTIVITY_DIR)/1.8/workload.log $(ACTIVITY_BAD_DIR)/workload.log \
	  > $(ACTIVITY_BAD_DIR)/counts.txt
	grep 'activity_check: .*gate $(ACTIVITY_BAD_GATE) ' $(ACTIVITY_BAD_DIR)/counts.txt
	test -z "$$(grep 'activity_check: .*gate ' $(ACTIVITY_BAD_DIR)/counts.txt | grep -v 'gate $(ACTIVITY_BAD_GATE)[ )]')"
	! scripts/activity_check.py power --counts $(ACTIVITY_BAD_DIR)/workload.log --run $(ACTIVITY_SIGNOFF) \
	  > $(ACTIVITY_BAD_DIR)/power.txt
	grep 'activity_check: $(ACTIVITY_BAD_MACRO): .* explain ' $(ACTIVITY_BAD_DIR)/power.txt
	test "$$(grep -c '^activity_check: ' $(ACTIVITY_BAD_DIR)/power.txt)" -eq 1
