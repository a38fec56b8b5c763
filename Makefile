include tools/tools.mk

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export RESULT_DIR := build/rdc
export TMPDIR := /tmp

PACKAGES := rtl/rdc_pkg.sv rtl/rdc_coef_pkg.sv
RTL_FILES := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl

.PHONY: synth floorplan place ci-flow ci-eqcheck signoff-early check-floorplan check-floorplan-bad picture clean-flow FORCE

synth: $(RESULT_DIR)/synth.v
$(RESULT_DIR)/synth_units.txt: $(RESULT_DIR)/synth.v
floorplan: $(RESULT_DIR)/2_floorplan.odb
place: $(RESULT_DIR)/3_place.odb

# STAMPS
# A stage reruns only when the content of one of its inputs changes: each
# stage depends on a list of checksums that is rewritten only when it differs.
define inputs_stamp
$(RESULT_DIR)/$(1).inputs: FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call inputs_stamp,synth,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk))
$(eval $(call inputs_stamp,floorplan,$(RESULT_DIR)/synth.v $(RESULT_DIR)/synth_units.txt flow/floorplan.tcl $(FLOW_COMMON) $(CONSTRAINTS)))
$(eval $(call inputs_stamp,pdn,$(RESULT_DIR)/2_1_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)))
$(eval $(call inputs_stamp,scan,$(RESULT_DIR)/2_floorplan.odb flow/scan.tcl $(FLOW_COMMON) $(CONSTRAINTS)))
$(eval $(call inputs_stamp,place,$(RESULT_DIR)/3_1_scan.odb flow/place.tcl $(FLOW_COMMON) $(CONSTRAINTS)))

# SYNTHESIS
$(RESULT_DIR)/synth.v: $(RESULT_DIR)/synth.inputs
	$(call synthesize,$(RESULT_DIR),constraints/rdc_func.sdc,$(RTL_FILES))
	scripts/unit_cells.py $@ $(RESULT_DIR)/synth_units.txt > $(RESULT_DIR)/synth_cells.txt
	@cat $(RESULT_DIR)/synth_cells.txt

# LAYOUT
$(RESULT_DIR)/2_1_floorplan.odb: $(RESULT_DIR)/floorplan.inputs
	$(call route_stage,flow/floorplan.tcl,$(RESULT_DIR)/2_1_floorplan.log)

$(RESULT_DIR)/2_floorplan.odb: $(RESULT_DIR)/pdn.inputs
	$(call route_stage,flow/pdn.tcl,$(RESULT_DIR)/2_2_pdn.log)

$(RESULT_DIR)/3_1_scan.odb: $(RESULT_DIR)/scan.inputs
	$(call route_stage,flow/scan.tcl,$(RESULT_DIR)/3_1_scan.log)

$(RESULT_DIR)/3_place.odb: $(RESULT_DIR)/place.inputs
	$(call route_stage,flow/place.tcl,$(RESULT_DIR)/3_place.log)

# CHECKS
check-floorplan: $(RESULT_DIR)/3_place.odb
	LAYOUT_DEF=$(RESULT_DIR)/3_place.def openroad -exit -no_splash scripts/check_floorplan.tcl

# The stored floorplan has bank 5 turned away from its channel, bank 4 pushed
# into the channel past its keep-out, and neither chains nor the supply mesh;
# the check must refuse it.
check-floorplan-bad:
	! LAYOUT_DEF=tests/cases/floorplan_bad.def openroad -exit -no_splash scripts/check_floorplan.tcl

# A constraint that matches nothing is only a warning to the tools, so the
# logs are searched for one.
ci-flow: synth place check-floorplan
	! grep -E "not found|names nothing|does nothing|SDC-002" $(RESULT_DIR)/synth.log $(RESULT_DIR)/3_place.log

EQUIVALENCE_DIR = $(realpath build)/rdc/eqcheck

ci-eqcheck: $(RESULT_DIR)/3_place.odb
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	$(call write_reference,$(EQUIVALENCE_DIR)/in/reference.v,$(RTL_FILES))
	scripts/drop_output_port.py $(RESULT_DIR)/3_place.v $(EQUIVALENCE_DIR)/in/placed.v scan_out
	cp -r $(RESULT_DIR)/synth_stages $(EQUIVALENCE_DIR)/in/stages
	$(call equivalence_job,$(EQUIVALENCE_DIR),reference.v,placed.v,stages)
	$(call check_equivalence,$(EQUIVALENCE_DIR))

signoff-early: $(RESULT_DIR)/3_place.odb
	signoff run signoff/rdc.toml --early $(RESULT_DIR)/3_place.def --out build/signoff-early

picture: $(RESULT_DIR)/3_place.odb
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -gui flow/picture.tcl

clean-flow:
	rm -rf $(RESULT_DIR)

FORCE:
