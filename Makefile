include tools/tools.mk

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export RESULT_DIR := build/rdc
export TMPDIR := /tmp

PACKAGES := rtl/rdc_pkg.sv rtl/rdc_coef_pkg.sv
RTL_FILES := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(wildcard constraints/*.sdc)
# Every layout runs the stage scripts of flow/stages/ with the settings and
# regions of its own folder; release 1.0 has flow/rdc/.
STAGES := flow/stages
RDC_FLOW := flow/rdc
FLOW_COMMON := $(RDC_FLOW)/settings.tcl $(STAGES)/libraries.tcl tools/hooks.tcl
CORNER_COMMON := $(RDC_FLOW)/settings.tcl $(STAGES)/corners.tcl tools/hooks.tcl

.PHONY: synth floorplan place cts route final gds signoff ci-flow ci-equivalence check-tools signoff-early check-floorplan check-floorplan-bad check-clock picture layout-picture clean-flow FORCE

synth: $(RESULT_DIR)/synth.v
$(RESULT_DIR)/synth_units.txt: $(RESULT_DIR)/synth.v
floorplan: $(RESULT_DIR)/2_floorplan.odb
place: $(RESULT_DIR)/3_place.odb
cts: $(RESULT_DIR)/4_cts.odb
route: $(RESULT_DIR)/5_route.odb
final: $(RESULT_DIR)/final.def
gds: $(RESULT_DIR)/final.gds

# STAMPS
# A stage reruns only when the content of one of its inputs changes: each
# stage depends on a list of checksums that is rewritten only when it differs.
# The new list has the shell's process number in its name, because two make
# calls may renew one stamp at once.
define inputs_stamp
$(RESULT_DIR)/$(1).inputs: FORCE $(2)
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; sha256sum $(2) > $$$$new; if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call inputs_stamp,synth,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk scripts/unit_cells.py))
$(eval $(call inputs_stamp,floorplan,$(RESULT_DIR)/synth.v $(RESULT_DIR)/synth_units.txt $(STAGES)/floorplan.tcl $(RDC_FLOW)/regions.tcl $(FLOW_COMMON) $(CONSTRAINTS)))
$(eval $(call inputs_stamp,pdn,$(RESULT_DIR)/2_1_floorplan.odb $(STAGES)/pdn.tcl $(FLOW_COMMON)))
$(eval $(call inputs_stamp,scan,$(RESULT_DIR)/2_floorplan.odb $(STAGES)/scan.tcl $(FLOW_COMMON) $(CONSTRAINTS)))
$(eval $(call inputs_stamp,place,$(RESULT_DIR)/3_1_scan.odb $(STAGES)/place.tcl $(FLOW_COMMON) $(CONSTRAINTS)))
$(eval $(call inputs_stamp,cts,$(RESULT_DIR)/3_place.odb $(STAGES)/cts.tcl $(CORNER_COMMON) $(CONSTRAINTS)))
$(eval $(call inputs_stamp,route,$(RESULT_DIR)/4_cts.odb $(STAGES)/route.tcl $(CORNER_COMMON) $(CONSTRAINTS)))
$(eval $(call inputs_stamp,final,$(RESULT_DIR)/5_route.odb $(STAGES)/finish.tcl $(CORNER_COMMON) $(CONSTRAINTS)))
$(eval $(call inputs_stamp,gds,$(RESULT_DIR)/final.def scripts/merge_gds.py))

# SYNTHESIS
$(RESULT_DIR)/synth.v: $(RESULT_DIR)/synth.inputs
	$(call synthesize,$(RESULT_DIR),constraints/rdc_func.sdc,$(RTL_FILES))
	scripts/unit_cells.py $@ $(RESULT_DIR)/synth_units.txt > $(RESULT_DIR)/synth_cells.txt
	@cat $(RESULT_DIR)/synth_cells.txt

# LAYOUT
# $(1) stage script, $(2) log file
define rdc_stage
FLOW_DIR=$(RDC_FLOW) $(call route_stage,$(STAGES)/$(1),$(RESULT_DIR)/$(2))
endef

$(RESULT_DIR)/2_1_floorplan.odb: $(RESULT_DIR)/floorplan.inputs
	$(call rdc_stage,floorplan.tcl,2_1_floorplan.log)

$(RESULT_DIR)/2_floorplan.odb: $(RESULT_DIR)/pdn.inputs
	$(call rdc_stage,pdn.tcl,2_2_pdn.log)

$(RESULT_DIR)/3_1_scan.odb: $(RESULT_DIR)/scan.inputs
	$(call rdc_stage,scan.tcl,3_1_scan.log)

$(RESULT_DIR)/3_place.odb: $(RESULT_DIR)/place.inputs
	$(call rdc_stage,place.tcl,3_place.log)

$(RESULT_DIR)/4_cts.odb: $(RESULT_DIR)/cts.inputs
	$(call rdc_stage,cts.tcl,4_cts.log)

$(RESULT_DIR)/5_route.odb: $(RESULT_DIR)/route.inputs
	$(call rdc_stage,route.tcl,5_route.log)

$(RESULT_DIR)/final.def: $(RESULT_DIR)/final.inputs
	$(call rdc_stage,finish.tcl,6_final.log)

# The SRAM views of the kit have no layout, so the merge lets their cells
# stay empty.
$(RESULT_DIR)/final.gds: $(RESULT_DIR)/gds.inputs
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(RESULT_DIR)/final.def -rd gds_file=$@ \
	  -rd platform_dir=$(PLATFORM_DIR) -rd allow_empty='fakeram.*|fakeregfile.*' > $(RESULT_DIR)/6_gds.log 2>&1

# CHECKS
# FLOORPLAN_DEF and CLOCK_DEF name another layout, such as the ECO's.
FLOORPLAN_DEF ?= $(RESULT_DIR)/3_place.def
CLOCK_DEF ?= $(RESULT_DIR)/final.def

# FLOW_DIR names the folder whose settings hold, such as a speed grade's.
FLOW_DIR ?= $(RDC_FLOW)

check-floorplan: $(FLOORPLAN_DEF)
	LAYOUT_DEF=$(FLOORPLAN_DEF) FLOW_DIR=$(FLOW_DIR) openroad -exit -no_splash scripts/check_floorplan.tcl

# The stored floorplan has bank 5 turned away from its channel, bank 4 pushed
# into the channel past its keep-out, and neither chains nor the supply mesh;
# the check must refuse it.
check-floorplan-bad:
	! LAYOUT_DEF=tests/cases/floorplan_bad.def openroad -exit -no_splash scripts/check_floorplan.tcl

# A constraint that matches nothing is only a warning to the tools, so the
# logs are searched for one.
ci-flow: synth place check-floorplan
	! grep -E "not found|names nothing|does nothing|SDC-002" $(RESULT_DIR)/synth.log $(RESULT_DIR)/3_place.log

EQUIVALENCE_DIR = $(realpath build)/rdc/equivalence

ci-equivalence: $(RESULT_DIR)/3_place.odb
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	$(call write_reference,$(EQUIVALENCE_DIR)/in/reference.v,$(RTL_FILES))
	scripts/drop_output_port.py $(RESULT_DIR)/3_place.v $(EQUIVALENCE_DIR)/in/placed.v scan_out
	cp -r $(RESULT_DIR)/synth_stages $(EQUIVALENCE_DIR)/in/stages
	$(call equivalence_job,$(EQUIVALENCE_DIR),reference.v,placed.v,stages)
	$(call check_equivalence,$(EQUIVALENCE_DIR))

check-tools:
	@$(check_tools)

signoff-early: $(RESULT_DIR)/3_place.odb
	signoff run signoff/rdc.toml --early $(RESULT_DIR)/3_place.def --out build/signoff-early

picture: $(RESULT_DIR)/3_place.odb
	FLOW_DIR=$(RDC_FLOW) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -gui $(STAGES)/picture.tcl

layout-picture: $(RESULT_DIR)/final.def
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(RESULT_DIR)/final.def -rd png_file=doc/layout.png

# Clock skew, insertion delay and the SLVT share of the routed design, held to
# the specification's targets.
check-clock: $(CLOCK_DEF)
	LAYOUT_DEF=$(CLOCK_DEF) FLOW_DIR=$(FLOW_DIR) openroad -exit -no_splash scripts/clock_report.tcl

# SIGN-OFF
# Everything is rebuilt from synthesis to GDS first: release 1.0, the 1.1 ECO
# on its routed database, the 1.2 metal change on the 1.1 database, the 1.8
# metal change on the 1.2 database, the 1.2 GHz grade and the compact
# derivative from the 1.8 RTL, and the parity and power-recovered
# derivatives from their patched RTL. The hand-off views are built first, so
# that the sign-off can hold the committed release views against them. Then
# each configuration runs the sign-off command and the project's own checks
# on its layout, SIGNOFF_JOBS configurations at a time. A sign-off run
# starts a timing session for every mode and corner at once and takes about
# 20 GB at its peak, so on a machine of 47 GB two runs side by side were
# stopped for memory, and one runs at a time unless SIGNOFF_JOBS says
# otherwise. The layouts and views before it build in parallel under make -j.
# A configuration's own checks run even when its sign-off fails, and the
# target fails if either does. Scan shift and the reset simulation take the routed
# netlists. SIGNOFF_ARGS=--record records the figures of the eight runs in
# runs/signoff.csv.
SIGNOFF_CONFIGS := signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.8 signoff-rdc1200 signoff-rdc-compact signoff-rdc-parity \
  signoff-rdc-lowpower
SIGNOFF_JOBS ?= 1
.PHONY: $(SIGNOFF_CONFIGS)

signoff: $(RESULT_DIR)/final.gds $(RESULT_DIR)/synth.v handoff eco-gds eco-handoff eco12-synth eco12-gds eco12-handoff \
  eco18-synth eco18-gds eco18-handoff rdc1200-gds rdc1200-handoff rdc-compact-gds rdc-compact-handoff rdc-parity-gds rdc-parity-handoff rdc-lowpower-gds rdc-lowpower-handoff
	$(MAKE) -j$(SIGNOFF_JOBS) -k $(SIGNOFF_CONFIGS)

signoff-1.0:
	status=0; \
	signoff run signoff/rdc.toml --out build/signoff $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k check-floorplan check-clock scan-shift reset-x GATE_NETLIST=$(RESULT_DIR)/final.v || status=1; \
	exit $$status

signoff-1.1:
	status=0; \
	signoff run signoff/rdc_eco.toml --out build/signoff-eco $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k eco-checks eco-model-check || status=1; \
	exit $$status

signoff-1.2:
	status=0; \
	signoff run signoff/rdc_eco_1_2.toml --out build/signoff-eco12 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k eco12-checks eco12-model-check eco12-changes || status=1; \
	exit $$status

signoff-1.8:
	status=0; \
	signoff run signoff/rdc_eco_1_8.toml --out build/signoff-eco18 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k eco18-checks eco18-model-check eco18-changes || status=1; \
	exit $$status

signoff-rdc1200:
	status=0; \
	signoff run signoff/rdc1200.toml --out build/signoff-rdc1200 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k rdc1200-checks rdc1200-model-check || status=1; \
	exit $$status

signoff-rdc-compact:
	status=0; \
	signoff run signoff/rdc-compact.toml --out build/signoff-rdc-compact $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k rdc-compact-checks rdc-compact-model-check || status=1; \
	exit $$status

signoff-rdc-parity:
	status=0; \
	signoff run signoff/rdc-parity.toml --out build/signoff-rdc-parity $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k rdc-parity-checks rdc-parity-model-check || status=1; \
	exit $$status

signoff-rdc-lowpower:
	status=0; \
	signoff run signoff/rdc-lowpower.toml --out build/signoff-rdc-lowpower $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k rdc-lowpower-checks rdc-lowpower-model-check rdc-lowpower-activity rdc-lowpower-activity-bad || status=1; \
	exit $$status

clean-flow:
	rm -rf $(RESULT_DIR)

FORCE:

# SCAN AND RESET SIMULATION
.PHONY: scan-shift scan-shift-bad reset-x reset-x-rtl reset-x-netlist reset-x-bad

DFT_DIR ?= build/dft
STDCELL_DIR := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := $(sort $(wildcard models/*.v))

# The netlist simulations take the placed netlist, which CI builds. Sign-off
# sets GATE_NETLIST to the routed one. Each netlist is written together with
# the database of its stage.
PLACED_NETLIST := $(RESULT_DIR)/3_place.v
GATE_NETLIST ?= $(PLACED_NETLIST)
# The ECO's checks name its own stitch log and RTL, and no reference
# netlist, since the ECO adds flops to the chains.
SCAN_LOG ?= $(RESULT_DIR)/3_1_scan.log
SCAN_REFERENCE ?= $(PLACED_NETLIST)
RESET_RTL ?= $(RTL_FILES)

$(RESULT_DIR)/3_place.v $(RESULT_DIR)/3_place.def: $(RESULT_DIR)/3_place.odb ;
$(RESULT_DIR)/final.v: $(RESULT_DIR)/final.def ;

# The kit models its cells in RVT only. The LVT cells have the same functions,
# so their models are renamed copies, the empty filler and tap models included.
RVT_MODELS := $(sort $(wildcard $(STDCELL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(STDCELL_DIR)/empty.v
LVT_MODELS := $(patsubst $(STDCELL_DIR)/%,$(DFT_DIR)/cells/%,$(subst _RVT_,_LVT_,$(RVT_MODELS)))
# A grade with SLVT cells adds renamed copies of those too.
GRADE_MODELS ?=
NETLIST_MODELS = $(RVT_MODELS) $(LVT_MODELS) $(GRADE_MODELS) $(MACRO_MODELS)

$(LVT_MODELS) &: $(RVT_MODELS)
	mkdir -p $(DFT_DIR)/cells
	for model in $(RVT_MODELS); do \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(DFT_DIR)/cells/$$(basename $$model | sed 's/_RVT_/_LVT_/'); \
	done

# $(1) file list, $(2) top, $(3) log
define simulate_and_show
$(call simulate,$(1),$(2),$(3)) || { tail -n 20 $(3); false; }
endef

# Buffers on the scan paths may differ between the placed and the routed
# netlist, but the chains must hold the same flops in the same order.
scan-shift: $(GATE_NETLIST) $(SCAN_REFERENCE) $(LVT_MODELS) $(GRADE_MODELS)
	mkdir -p $(DFT_DIR)/scan
	printf '%s\n' tests/scan/scan_shift_tb.sv $(NETLIST_MODELS) $(GATE_NETLIST) > $(DFT_DIR)/scan/shift.f
	$(call simulate_and_show,$(DFT_DIR)/scan/shift.f,scan_shift_tb,$(DFT_DIR)/scan/shift.log)
	scripts/scan_chains.py $(GATE_NETLIST) --log $(SCAN_LOG) $(if $(SCAN_REFERENCE),--same-as $(SCAN_REFERENCE)) \
	  --measured $(DFT_DIR)/scan/shift.log --list $(DFT_DIR)/scan/chains.txt

# Two copies of the netlist: one has chain 5 cut in the middle, the other has
# the scan_mode input of chain 13's output gate tied low. The simulation must
# refuse each chain, and the comparison with the stitch log must fail.
scan-shift-bad: $(GATE_NETLIST) $(LVT_MODELS)
	mkdir -p $(DFT_DIR)/scan
	tests/cases/break_scan_chain.py $(GATE_NETLIST) $(DFT_DIR)/scan/broken.v 5
	printf '%s\n' tests/scan/scan_shift_tb.sv $(NETLIST_MODELS) $(DFT_DIR)/scan/broken.v > $(DFT_DIR)/scan/broken.f
	! $(call simulate,$(DFT_DIR)/scan/broken.f,scan_shift_tb,$(DFT_DIR)/scan/broken.log)
	grep 'ERROR: .*scan_shift: chain 5 ' $(DFT_DIR)/scan/broken.log
	! scripts/scan_chains.py $(GATE_NETLIST) --log $(SCAN_LOG) \
	  --measured $(DFT_DIR)/scan/broken.log > $(DFT_DIR)/scan/broken_chains.txt
	grep 'scan_chains: chain 5:' $(DFT_DIR)/scan/broken_chains.txt
	tests/cases/tie_scan_output.py $(GATE_NETLIST) $(DFT_DIR)/scan/tied.v 13
	printf '%s\n' tests/scan/scan_shift_tb.sv $(NETLIST_MODELS) $(DFT_DIR)/scan/tied.v > $(DFT_DIR)/scan/tied.f
	! $(call simulate,$(DFT_DIR)/scan/tied.f,scan_shift_tb,$(DFT_DIR)/scan/tied.log)
	grep 'ERROR: .*scan_shift: chain 13 ' $(DFT_DIR)/scan/tied.log
	! scripts/scan_chains.py $(GATE_NETLIST) --log $(SCAN_LOG) \
	  --measured $(DFT_DIR)/scan/tied.log > $(DFT_DIR)/scan/tied_chains.txt
	grep 'scan_chains: chain 13:' $(DFT_DIR)/scan/tied_chains.txt

RESET_RTL_MODELS := $(STDCELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(STDCELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $(STDCELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v
RESET_TESTS ?= tests
RESET_BENCH := $(RESET_TESTS)/reset/reset_x_tb.sv $(RESET_TESTS)/reset/reset_x_gate_check.sv
RESET_PASS := reset_x: every control output known after

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl: $(RESET_RTL_MODELS)
	mkdir -p $(DFT_DIR)/reset
	printf '%s\n' $(RESET_BENCH) $(RESET_RTL) $(MACRO_MODELS) $(RESET_RTL_MODELS) > $(DFT_DIR)/reset/rtl.f
	$(call simulate_and_show,$(DFT_DIR)/reset/rtl.f,reset_x_tb,$(DFT_DIR)/reset/rtl.log)
	grep 'reset_x:' $(DFT_DIR)/reset/rtl.log
	grep -q '$(RESET_PASS)' $(DFT_DIR)/reset/rtl.log

# On a netlist the census counts the scan flops that are still unknown.
reset-x-netlist: $(GATE_NETLIST) $(LVT_MODELS) $(GRADE_MODELS)
	mkdir -p $(DFT_DIR)/reset
	printf '%s\n' $(RESET_BENCH) $(RESET_TESTS)/reset/reset_x_flop_census.sv $(NETLIST_MODELS) $(GATE_NETLIST) > $(DFT_DIR)/reset/netlist.f
	$(call simulate_and_show,$(DFT_DIR)/reset/netlist.f,reset_x_tb,$(DFT_DIR)/reset/netlist.log)
	grep 'reset_x:' $(DFT_DIR)/reset/netlist.log
	grep -q 'reset_x: at the end: [0-9]* of [1-9][0-9]* scan flops unknown' $(DFT_DIR)/reset/netlist.log
	grep -q '$(RESET_PASS)' $(DFT_DIR)/reset/netlist.log

# A copy of the RTL leaves the drain clock gate off during the core reset, and
# the gated clock must be seen unknown.
RESET_BAD_DIR := $(DFT_DIR)/reset/gate_enable

reset-x-bad:
	rm -rf $(RESET_BAD_DIR) && mkdir -p $(RESET_BAD_DIR)
	cp -r rtl $(RESET_BAD_DIR)/
	patch -s -p1 -d $(RESET_BAD_DIR) < tests/cases/reset_gate_enable.patch
	printf '%s\n' $(RESET_BENCH) $(addprefix $(RESET_BAD_DIR)/,$(RTL_FILES)) $(MACRO_MODELS) $(RESET_RTL_MODELS) > $(RESET_BAD_DIR)/files.f
	! $(call simulate,$(RESET_BAD_DIR)/files.f,reset_x_tb,$(RESET_BAD_DIR)/sim.log)
	grep 'reset_x: .*u_cg_drain\..*gated clock is x' $(RESET_BAD_DIR)/sim.log

# INTEGRATION
.PHONY: ci model-selftest

MODEL_DIR := build/model

model-selftest:
	mkdir -p $(MODEL_DIR)
	verilator --binary --timing -Wno-WIDTH -Wno-DECLFILENAME -Wno-fatal --Mdir $(MODEL_DIR)/obj \
	  --top-module model_selftest rtl/rdc_pkg.sv model/rdc_ref_pkg.sv tests/model_selftest.sv > $(MODEL_DIR)/build.log 2>&1
	$(MODEL_DIR)/obj/Vmodel_selftest > $(MODEL_DIR)/run.log
	grep "passed, " $(MODEL_DIR)/run.log
	grep -q '^[0-9]* passed, 0 failed' $(MODEL_DIR)/run.log

ci:
	scripts/ci.sh

# HAND-OFF VIEWS
.PHONY: handoff views

HANDOFF_DIR := $(RESULT_DIR)/handoff
HANDOFF_LAYOUT := $(addprefix $(HANDOFF_DIR)/,rdc.lef rdc.v rdc_pg.v rdc_func.sdc rdc_shift.sdc)
HANDOFF_TIMING := $(foreach corner,slow fast,$(HANDOFF_DIR)/rdc_$(corner).lib $(HANDOFF_DIR)/rdc_$(corner).spef)
HANDOFF_ORDER := $(addprefix $(HANDOFF_DIR)/,rdc_pins.txt rdc_scan.txt)
RELEASE_VIEWS := rdc.lef rdc_pins.txt rdc_slow.lib rdc_fast.lib
RELEASE_DIR := $(RESULT_DIR)/views

handoff: $(HANDOFF_LAYOUT) $(HANDOFF_TIMING) $(HANDOFF_ORDER) $(HANDOFF_DIR)/rdc.gds $(addprefix $(RELEASE_DIR)/,$(RELEASE_VIEWS))

views: $(addprefix views/,$(RELEASE_VIEWS))

# The finish stage writes the database together with the DEF.
$(RESULT_DIR)/final.odb: $(RESULT_DIR)/final.def ;

$(eval $(call inputs_stamp,handoff,$(RESULT_DIR)/final.odb $(STAGES)/handoff.tcl $(RDC_FLOW)/settings.tcl $(CONSTRAINTS)))
$(eval $(call inputs_stamp,handoff_gds,$(RESULT_DIR)/final.gds))

$(HANDOFF_LAYOUT) &: $(RESULT_DIR)/handoff.inputs
	HANDOFF_CORNER=layout $(call rdc_stage,handoff.tcl,7_handoff_layout.log)

# One session for each corner, each writing its SPEF and timing model.
$(HANDOFF_DIR)/rdc_%.lib $(HANDOFF_DIR)/rdc_%.spef: $(RESULT_DIR)/handoff.inputs
	HANDOFF_CORNER=$* $(call rdc_stage,handoff.tcl,7_handoff_$*.log)

$(HANDOFF_DIR)/rdc.gds: $(RESULT_DIR)/handoff_gds.inputs
	mkdir -p $(@D)
	cp $(RESULT_DIR)/final.gds $@

$(HANDOFF_DIR)/rdc_pins.txt: $(RESULT_DIR)/final.def scripts/pin_order.py
	mkdir -p $(@D)
	scripts/pin_order.py $< --output $@

$(HANDOFF_DIR)/rdc_scan.txt: $(HANDOFF_DIR)/rdc.v scripts/scan_order.py scripts/scan_chains.py
	scripts/scan_order.py $< --output $@

# RELEASE VIEWS
# The committed views are the hand-off files with a first line that names
# their source, and without the writer's own stamp. Sign-off compares views/
# with the copies in $(RELEASE_DIR).
# $(1) comment start, $(2) comment end, $(3) script
define release_view
mkdir -p $(@D)
{ echo '$(1) Written by make views from $(3) $(2)' | sed 's/ *$$//'; grep -v 'generated-by' $<; } > $@
endef

$(RELEASE_DIR)/rdc.lef: $(HANDOFF_DIR)/rdc.lef
	$(call release_view,#,,$(STAGES)/handoff.tcl)

$(RELEASE_DIR)/rdc_%.lib: $(HANDOFF_DIR)/rdc_%.lib
	$(call release_view,/*,*/,$(STAGES)/handoff.tcl)

$(RELEASE_DIR)/rdc_pins.txt: $(HANDOFF_DIR)/rdc_pins.txt
	$(call release_view,#,,scripts/pin_order.py)

views/%: $(RELEASE_DIR)/%
	mkdir -p $(@D)
	cp $< $@

# RELEASE 1.1 ECO
# Release 1.0 stays as it is built above. The 1.1 change is a set of patches
# in eco/ that are applied to a copy of the sources, and a layout stage that
# changes the routed 1.0 database.
.PHONY: eco-source

ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(shell find rtl tb model tests -type f))
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))

# $(1) folder, $(2) stamp name, $(3) input files
define inputs_stamp_in
$(1)/$(2).inputs: FORCE $(3)
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; sha256sum $(3) > $$$$new; if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call inputs_stamp_in,$(ECO_DIR),source,$(ECO_COPIED) $(ECO_PATCHES)))

eco-source: $(ECO_SOURCE)/patched

$(ECO_SOURCE)/patched: $(ECO_DIR)/source.inputs
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model tests $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@

$(ECO_RTL_FILES): $(ECO_SOURCE)/patched ;

# SYNTHESIS OF 1.1
# The patched RTL is synthesized with the script and constraints of 1.0. Its
# netlist is what the ECO takes the changed logic from, and what the
# equivalence check holds the ECO layout to.
.PHONY: eco-synth

eco-synth: $(ECO_DIR)/synth.v

$(eval $(call inputs_stamp_in,$(ECO_DIR),synth,$(ECO_RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk))

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.inputs
	$(call synthesize,$(ECO_DIR),constraints/rdc_func.sdc,$(ECO_RTL_FILES))

# ECO LAYOUT
# The start is the routed 1.0 database, which the rules above rebuild from the
# unchanged sources.
.PHONY: eco-layout eco-gds eco-layout-picture

ECO_LAYOUT := $(ECO_DIR)/layout

eco-layout: $(ECO_LAYOUT)/final.def

$(eval $(call inputs_stamp_in,$(ECO_LAYOUT),edits,$(ECO_DIR)/synth.v $(RESULT_DIR)/final.v eco/registers.txt scripts/eco_import.py))
$(eval $(call inputs_stamp_in,$(ECO_LAYOUT),eco,$(ECO_LAYOUT)/eco_edits.tcl $(RESULT_DIR)/final.odb flow/eco/eco.tcl tools/eco_hooks.tcl $(CORNER_COMMON) $(CONSTRAINTS)))

$(ECO_LAYOUT)/eco_edits.tcl: $(ECO_LAYOUT)/edits.inputs
	scripts/eco_import.py $(ECO_DIR)/synth.v $(RESULT_DIR)/final.v eco/registers.txt --output $@

$(ECO_LAYOUT)/final.def: $(ECO_LAYOUT)/eco.inputs
	RESULT_DIR=$(ECO_LAYOUT) ECO_START=$(RESULT_DIR)/final.odb ECO_EDITS=$(ECO_LAYOUT)/eco_edits.tcl \
	  $(call route_stage,flow/eco/eco.tcl,$(ECO_LAYOUT)/eco.log)

$(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.v: $(ECO_LAYOUT)/final.def ;

$(eval $(call inputs_stamp_in,$(ECO_LAYOUT),gds,$(ECO_LAYOUT)/final.def scripts/merge_gds.py))

eco-gds: $(ECO_LAYOUT)/final.gds

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/gds.inputs
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(ECO_LAYOUT)/final.def -rd gds_file=$@ \
	  -rd platform_dir=$(PLATFORM_DIR) -rd allow_empty='fakeram.*|fakeregfile.*' > $(ECO_LAYOUT)/gds.log 2>&1

# ECO CHECKS
# The project's own checks, run on the ECO layout and the patched RTL.
.PHONY: eco-checks

# The floorplan check judges the placed layout, with its unit regions, which
# the ECO shares with 1.0, so it is not repeated here.
ECO_CHECK_VARS = CLOCK_DEF=$(ECO_LAYOUT)/final.def GATE_NETLIST=$(ECO_LAYOUT)/final.v \
  SCAN_LOG=$(ECO_LAYOUT)/eco.log SCAN_REFERENCE= RESET_RTL="$(ECO_RTL_FILES)" \
  RESET_TESTS=$(ECO_SOURCE)/tests DFT_DIR=build/dft-eco

eco-checks: $(ECO_LAYOUT)/final.def $(ECO_SOURCE)/patched
	$(MAKE) -k check-clock scan-shift reset-x $(ECO_CHECK_VARS)

# LISTED MISS
# The phase-step case held to the Accuracy figures of the 1.0 text (290 ppm
# and 0.64 sample within 15%) fails: the design returns 0.784 sample, as the
# restore formula gives, and the 1.1 text corrects the figures. The run is
# kept so that the miss can be seen; this target fails while it stands, and
# neither CI nor the sign-off calls it.
.PHONY: eco-listed-miss

ECO_MISS_DIR := $(ECO_DIR)/listed-miss

eco-listed-miss: $(ECO_SOURCE)/patched
	mkdir -p $(ECO_MISS_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-WIDTH -Wno-DECLFILENAME -Wno-fatal --timescale 1ns/1ps --Mdir $(ECO_MISS_DIR)/obj \
	  --top-module rdc_tb $(ECO_SOURCE)/model/rdc_ref_pkg.sv $(ECO_SOURCE)/tb/rdc_tb.sv $(ECO_RTL_FILES) $(MACRO_MODELS) $(RESET_RTL_MODELS) \
	  > $(ECO_MISS_DIR)/build.log 2>&1 || { tail -n 20 $(ECO_MISS_DIR)/build.log; false; }
	status=0; $(ECO_MISS_DIR)/obj/Vrdc_tb +test=phase_step +stated_figures=1.0 > $(ECO_MISS_DIR)/run.log 2>&1 || status=1; \
	grep -E 'NOTE phase step|BENCH' $(ECO_MISS_DIR)/run.log; \
	exit $$status

# ECO HAND-OFF VIEWS
# The layout views come from the shared hand-off script with the 1.0
# settings. The timing models are written from the sign-off's own parasitics
# of the ECO layout, one session for each corner and mode, so that they agree
# with the flat sign-off timing; the shift mode has models of its own. The sign-off's parasitics are taken from
# a run of its parasitics check alone.
.PHONY: eco-handoff eco-views eco-model-check

ECO_HANDOFF := $(ECO_LAYOUT)/handoff
ECO_PARASITICS := build/signoff-eco-parasitics
ECO_HANDOFF_LAYOUT := $(addprefix $(ECO_HANDOFF)/,rdc.lef rdc.v rdc_pg.v rdc_func.sdc rdc_shift.sdc)
ECO_MODELS := $(foreach corner,slow fast,$(ECO_HANDOFF)/rdc_$(corner).lib $(ECO_HANDOFF)/rdc_shift_$(corner).lib)
ECO_RELEASE_VIEWS := rdc.lef rdc_pins.txt rdc_slow.lib rdc_fast.lib rdc_shift_slow.lib rdc_shift_fast.lib
ECO_RELEASE_DIR := $(ECO_DIR)/views

eco-handoff: $(ECO_HANDOFF_LAYOUT) $(ECO_MODELS) $(ECO_HANDOFF)/rdc_slow.spef $(ECO_HANDOFF)/rdc_fast.spef \
  $(ECO_HANDOFF)/rdc_pins.txt $(ECO_HANDOFF)/rdc_scan.txt $(ECO_HANDOFF)/rdc.gds $(addprefix $(ECO_RELEASE_DIR)/,$(ECO_RELEASE_VIEWS))

eco-views: $(addprefix views/1.1/,$(ECO_RELEASE_VIEWS))

$(eval $(call inputs_stamp_in,$(ECO_LAYOUT),parasitics,$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds signoff/rdc_eco.toml signoff/rdc.limits.toml))
$(eval $(call inputs_stamp_in,$(ECO_LAYOUT),handoff,$(ECO_LAYOUT)/final.odb $(STAGES)/handoff.tcl $(RDC_FLOW)/settings.tcl $(CONSTRAINTS)))
$(eval $(call inputs_stamp_in,$(ECO_LAYOUT),models,$(ECO_LAYOUT)/final.odb $(ECO_PARASITICS)/parasitics/SS.spef $(ECO_PARASITICS)/parasitics/FF.spef $(STAGES)/handoff_eco.tcl $(RDC_FLOW)/settings.tcl $(CONSTRAINTS)))

$(ECO_PARASITICS)/parasitics/SS.spef $(ECO_PARASITICS)/parasitics/FF.spef &: $(ECO_LAYOUT)/parasitics.inputs
	signoff run signoff/rdc_eco.toml --only parasitics --out $(ECO_PARASITICS) > $(ECO_LAYOUT)/parasitics.log 2>&1 || { tail -n 5 $(ECO_LAYOUT)/parasitics.log; false; }

$(ECO_HANDOFF_LAYOUT) &: $(ECO_LAYOUT)/handoff.inputs
	RESULT_DIR=$(ECO_LAYOUT) FLOW_DIR=$(RDC_FLOW) HANDOFF_CORNER=layout $(call route_stage,$(STAGES)/handoff.tcl,$(ECO_LAYOUT)/handoff_layout.log)

# $(1) corner, $(2) sign-off corner, $(3) mode, $(4) model file
define eco_model_rule
$(4): $(ECO_LAYOUT)/models.inputs
	RESULT_DIR=$(ECO_LAYOUT) FLOW_DIR=$(RDC_FLOW) HANDOFF_CORNER=$(1) HANDOFF_MODE=$(3) HANDOFF_SPEF=$(ECO_PARASITICS)/parasitics/$(2).spef \
	  $$(call route_stage,$(STAGES)/handoff_eco.tcl,$(ECO_LAYOUT)/handoff_$(3)_$(1).log)
endef
$(eval $(call eco_model_rule,slow,SS,func,$(ECO_HANDOFF)/rdc_slow.lib))
$(eval $(call eco_model_rule,fast,FF,func,$(ECO_HANDOFF)/rdc_fast.lib))
$(eval $(call eco_model_rule,slow,SS,shift,$(ECO_HANDOFF)/rdc_shift_slow.lib))
$(eval $(call eco_model_rule,fast,FF,shift,$(ECO_HANDOFF)/rdc_shift_fast.lib))

$(ECO_HANDOFF)/rdc_slow.spef: $(ECO_PARASITICS)/parasitics/SS.spef
	mkdir -p $(@D) && cp $< $@

$(ECO_HANDOFF)/rdc_fast.spef: $(ECO_PARASITICS)/parasitics/FF.spef
	mkdir -p $(@D) && cp $< $@

$(ECO_HANDOFF)/rdc.gds: $(ECO_LAYOUT)/final.gds
	mkdir -p $(@D) && cp $< $@

$(ECO_HANDOFF)/rdc_pins.txt: $(ECO_LAYOUT)/final.def scripts/pin_order.py
	mkdir -p $(@D)
	scripts/pin_order.py $< --output $@

$(ECO_HANDOFF)/rdc_scan.txt: $(ECO_HANDOFF)/rdc.v scripts/scan_order.py scripts/scan_chains.py
	scripts/scan_order.py $< --output $@

# $(1) comment start, $(2) comment end, $(3) script
define eco_release_view
mkdir -p $(@D)
{ echo '$(1) Written by make eco-views from $(3) $(2)' | sed 's/ *$$//'; grep -v 'generated-by' $<; } > $@
endef

$(ECO_RELEASE_DIR)/rdc.lef: $(ECO_HANDOFF)/rdc.lef
	$(call eco_release_view,#,,$(STAGES)/handoff.tcl)

$(ECO_RELEASE_DIR)/rdc_%.lib: $(ECO_HANDOFF)/rdc_%.lib
	$(call eco_release_view,/*,*/,$(STAGES)/handoff_eco.tcl)

$(ECO_RELEASE_DIR)/rdc_pins.txt: $(ECO_HANDOFF)/rdc_pins.txt
	$(call eco_release_view,#,,scripts/pin_order.py)

views/1.1/%: $(ECO_RELEASE_DIR)/%
	mkdir -p $(@D)
	cp $< $@

# Every port of the 1.1 models against the flat ECO layout with the
# sign-off's database and parasitics, in both modes at SS and FF.
eco-model-check: $(ECO_MODELS)
	scripts/compare_timing_model.py --models $(ECO_HANDOFF) --signoff $(ECO_PARASITICS) --out $(ECO_DIR)/model-compare

# The ECO's new cells in red and its spare cells in blue.
eco-layout-picture: $(ECO_LAYOUT)/final.def
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(ECO_LAYOUT)/final.def -rd png_file=doc/layout-1.1.png \
	  -rd changed='eco_*,u_regs.failed*,u_regs.fail_irq_enable*' -rd spares='spare_*'

# RELEASE 1.2 ECO
# Release 1.2 is made in metal alone on the routed 1.1 database, which the
# rules above rebuild. Its patches in eco/1.2/ go on a copy of the patched
# 1.1 sources.
.PHONY: eco12-source eco12-synth

ECO12_DIR := build/eco12
ECO12_SOURCE := $(ECO12_DIR)/source
ECO12_PATCHES := $(sort $(wildcard eco/1.2/*.patch))
ECO12_RTL_FILES := $(addprefix $(ECO12_SOURCE)/,$(RTL_FILES))

$(eval $(call inputs_stamp_in,$(ECO12_DIR),source,$(ECO_COPIED) $(ECO_PATCHES) $(ECO12_PATCHES)))

eco12-source: $(ECO12_SOURCE)/patched

$(ECO12_SOURCE)/patched: $(ECO12_DIR)/source.inputs $(ECO_SOURCE)/patched
	rm -rf $(ECO12_SOURCE) && mkdir -p $(ECO12_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(ECO_SOURCE)/tests $(ECO12_SOURCE)/
	for patch in $(ECO12_PATCHES); do patch -s -p1 -d $(ECO12_SOURCE) < $$patch || exit 1; done
	touch $@

$(ECO12_RTL_FILES): $(ECO12_SOURCE)/patched ;

# SYNTHESIS OF 1.2
# The resynthesized 1.2 RTL is what the equivalence check holds the metal
# change to. The layout takes nothing from it.
eco12-synth: $(ECO12_DIR)/synth.v

$(eval $(call inputs_stamp_in,$(ECO12_DIR),synth,$(ECO12_RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk))

$(ECO12_DIR)/synth.v: $(ECO12_DIR)/synth.inputs
	$(call synthesize,$(ECO12_DIR),constraints/rdc_func.sdc,$(ECO12_RTL_FILES))

# ECO 1.2 LAYOUT
# The start is the routed 1.1 database. Every cell stays as it is. The edit
# stage rewires spare cells of the 1.1 sets; the changed nets are then routed
# in a scratch layout in which every other wire is held, on M2 and M3, and
# spliced back; the last stage reads the spliced layout and times it.
.PHONY: eco12-layout eco12-gds eco12-layout-picture eco12-changes

ECO12_LAYOUT := $(ECO12_DIR)/layout
ECO12_LAYERS := M2-M3
ECO12_USED_SPARES := spare_regs_inv_*,spare_regs_aoi22_0,spare_regs_oai22_0,spare_regs_ao22_0,spare_regs_sdfh_0,spare_regs_nand2_*,spare_regs_nor2_*,spare_relock_inv_0,spare_relock_nand2_0
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

eco12-layout: $(ECO12_LAYOUT)/final.def

$(eval $(call inputs_stamp_in,$(ECO12_LAYOUT),edits,$(ECO_LAYOUT)/final.odb flow/eco/eco12.tcl $(CORNER_COMMON) $(CONSTRAINTS)))
$(eval $(call inputs_stamp_in,$(ECO12_LAYOUT),route,$(ECO12_LAYOUT)/edited.def $(ECO_LAYOUT)/final.def scripts/held_route.py flow/eco/metal_route.tcl $(RDC_FLOW)/settings.tcl tools/hooks.tcl))
$(eval $(call inputs_stamp_in,$(ECO12_LAYOUT),finish,$(ECO12_LAYOUT)/spliced.def flow/eco/metal_finish.tcl $(CORNER_COMMON) $(CONSTRAINTS)))

$(ECO12_LAYOUT)/edited.def: $(ECO12_LAYOUT)/edits.inputs
	RESULT_DIR=$(ECO12_LAYOUT) ECO_START=$(ECO_LAYOUT)/final.odb \
	  $(call route_stage,flow/eco/eco12.tcl,$(ECO12_LAYOUT)/eco.log)

$(ECO12_LAYOUT)/pins.txt $(ECO12_LAYOUT)/touched.txt: $(ECO12_LAYOUT)/edited.def ;

$(ECO12_LAYOUT)/spliced.def: $(ECO12_LAYOUT)/route.inputs
	mkdir -p $(ECO12_LAYOUT)/held
	RESULT_DIR=$(ECO12_LAYOUT)/held ECO_LAYERS=$(ECO12_LAYERS) scripts/held_route.py route \
	  --start $(ECO_LAYOUT)/final.def --edited $(ECO12_LAYOUT)/edited.def --pins $(ECO12_LAYOUT)/pins.txt \
	  --lef $(CELL_LEFS) --scratch $(ECO12_LAYOUT)/held/scratch.def --plan $(ECO12_LAYOUT)/held/plan.json \
	  --routed $(ECO12_LAYOUT)/held/routed.def --drc $(ECO12_LAYOUT)/held/drc.rpt --final $@ \
	  --router "$(ROUTER_COMMAND)" --script flow/eco/metal_route.tcl --work $(ECO12_LAYOUT)/held \
	  > $(ECO12_LAYOUT)/held.log 2>&1 || { tail -n 20 $(ECO12_LAYOUT)/held.log; false; }

$(ECO12_LAYOUT)/final.def: $(ECO12_LAYOUT)/finish.inputs
	RESULT_DIR=$(ECO12_LAYOUT) ECO_SPLICED=$(ECO12_LAYOUT)/spliced.def \
	  $(call route_stage,flow/eco/metal_finish.tcl,$(ECO12_LAYOUT)/finish.log)

$(ECO12_LAYOUT)/final.odb $(ECO12_LAYOUT)/final.v: $(ECO12_LAYOUT)/final.def ;

$(eval $(call inputs_stamp_in,$(ECO12_LAYOUT),gds,$(ECO12_LAYOUT)/final.def scripts/merge_gds.py))

eco12-gds: $(ECO12_LAYOUT)/final.gds

$(ECO12_LAYOUT)/final.gds: $(ECO12_LAYOUT)/gds.inputs
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(ECO12_LAYOUT)/final.def -rd gds_file=$@ \
	  -rd platform_dir=$(PLATFORM_DIR) -rd allow_empty='fakeram.*|fakeregfile.*' > $(ECO12_LAYOUT)/gds.log 2>&1

# Cells, nets and layers that the change touched, against the 1.1 layout.
eco12-changes: $(ECO12_LAYOUT)/final.def
	scripts/layout_changes.py $(ECO_LAYOUT)/final.def $(ECO12_LAYOUT)/final.def --list | tee $(ECO12_LAYOUT)/changes.txt

# The spare cells that 1.2 uses in red, those left in blue: the whole block,
# and the part that holds the register and relock sets.
eco12-layout-picture: $(ECO12_LAYOUT)/final.def
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(ECO12_LAYOUT)/final.def -rd png_file=doc/layout-1.2.png \
	  -rd changed='$(ECO12_USED_SPARES)' -rd spares='spare_*'
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(ECO12_LAYOUT)/final.def -rd png_file=doc/layout-1.2-spares.png \
	  -rd changed='$(ECO12_USED_SPARES)' -rd spares='spare_*' -rd window=94,66,116,94

# ECO 1.2 CHECKS
.PHONY: eco12-checks

ECO12_CHECK_VARS = CLOCK_DEF=$(ECO12_LAYOUT)/final.def GATE_NETLIST=$(ECO12_LAYOUT)/final.v \
  SCAN_LOG=$(ECO12_LAYOUT)/finish.log SCAN_REFERENCE= RESET_RTL="$(ECO12_RTL_FILES)" \
  RESET_TESTS=$(ECO12_SOURCE)/tests DFT_DIR=build/dft-eco12

eco12-checks: $(ECO12_LAYOUT)/final.def $(ECO12_SOURCE)/patched
	$(MAKE) -k check-clock scan-shift reset-x $(ECO12_CHECK_VARS)

# ECO 1.2 HAND-OFF VIEWS
# Written as for 1.1: the layout views from the shared hand-off script, the
# timing models from the sign-off's own parasitics of the 1.2 layout, one
# session for each corner and mode.
.PHONY: eco12-handoff eco12-views eco12-model-check

ECO12_HANDOFF := $(ECO12_LAYOUT)/handoff
ECO12_PARASITICS := build/signoff-eco12-parasitics
ECO12_HANDOFF_LAYOUT := $(addprefix $(ECO12_HANDOFF)/,rdc.lef rdc.v rdc_pg.v rdc_func.sdc rdc_shift.sdc)
ECO12_MODELS := $(foreach corner,slow fast,$(ECO12_HANDOFF)/rdc_$(corner).lib $(ECO12_HANDOFF)/rdc_shift_$(corner).lib)
ECO12_RELEASE_DIR := $(ECO12_DIR)/views

eco12-handoff: $(ECO12_HANDOFF_LAYOUT) $(ECO12_MODELS) $(ECO12_HANDOFF)/rdc_slow.spef $(ECO12_HANDOFF)/rdc_fast.spef \
  $(ECO12_HANDOFF)/rdc_pins.txt $(ECO12_HANDOFF)/rdc_scan.txt $(ECO12_HANDOFF)/rdc.gds $(addprefix $(ECO12_RELEASE_DIR)/,$(ECO_RELEASE_VIEWS))

# The copy into views/1.2/ is made only by this target: the later layouts
# read views/1.2/rdc.lef for their pins, and a file rule for it would make
# every one of their builds rebuild the 1.0, 1.1 and 1.2 layouts first.
eco12-views: $(addprefix $(ECO12_RELEASE_DIR)/,$(ECO_RELEASE_VIEWS))
	mkdir -p views/1.2
	cp $^ views/1.2/

$(eval $(call inputs_stamp_in,$(ECO12_LAYOUT),parasitics,$(ECO12_LAYOUT)/final.def $(ECO12_LAYOUT)/final.gds signoff/rdc_eco_1_2.toml signoff/rdc.limits.toml))
$(eval $(call inputs_stamp_in,$(ECO12_LAYOUT),handoff,$(ECO12_LAYOUT)/final.odb $(STAGES)/handoff.tcl $(RDC_FLOW)/settings.tcl $(CONSTRAINTS)))
$(eval $(call inputs_stamp_in,$(ECO12_LAYOUT),models,$(ECO12_LAYOUT)/final.odb $(ECO12_PARASITICS)/parasitics/SS.spef $(ECO12_PARASITICS)/parasitics/FF.spef $(STAGES)/handoff_eco.tcl $(RDC_FLOW)/settings.tcl $(CONSTRAINTS)))

$(ECO12_PARASITICS)/parasitics/SS.spef $(ECO12_PARASITICS)/parasitics/FF.spef &: $(ECO12_LAYOUT)/parasitics.inputs
	signoff run signoff/rdc_eco_1_2.toml --only parasitics --out $(ECO12_PARASITICS) > $(ECO12_LAYOUT)/parasitics.log 2>&1 || { tail -n 5 $(ECO12_LAYOUT)/parasitics.log; false; }

$(ECO12_HANDOFF_LAYOUT) &: $(ECO12_LAYOUT)/handoff.inputs
	RESULT_DIR=$(ECO12_LAYOUT) FLOW_DIR=$(RDC_FLOW) HANDOFF_CORNER=layout $(call route_stage,$(STAGES)/handoff.tcl,$(ECO12_LAYOUT)/handoff_layout.log)

# $(1) corner, $(2) sign-off corner, $(3) mode, $(4) model file
define eco12_model_rule
$(4): $(ECO12_LAYOUT)/models.inputs
	RESULT_DIR=$(ECO12_LAYOUT) FLOW_DIR=$(RDC_FLOW) HANDOFF_CORNER=$(1) HANDOFF_MODE=$(3) HANDOFF_SPEF=$(ECO12_PARASITICS)/parasitics/$(2).spef \
	  $$(call route_stage,$(STAGES)/handoff_eco.tcl,$(ECO12_LAYOUT)/handoff_$(3)_$(1).log)
endef
$(eval $(call eco12_model_rule,slow,SS,func,$(ECO12_HANDOFF)/rdc_slow.lib))
$(eval $(call eco12_model_rule,fast,FF,func,$(ECO12_HANDOFF)/rdc_fast.lib))
$(eval $(call eco12_model_rule,slow,SS,shift,$(ECO12_HANDOFF)/rdc_shift_slow.lib))
$(eval $(call eco12_model_rule,fast,FF,shift,$(ECO12_HANDOFF)/rdc_shift_fast.lib))

$(ECO12_HANDOFF)/rdc_slow.spef: $(ECO12_PARASITICS)/parasitics/SS.spef
	mkdir -p $(@D) && cp $< $@

$(ECO12_HANDOFF)/rdc_fast.spef: $(ECO12_PARASITICS)/parasitics/FF.spef
	mkdir -p $(@D) && cp $< $@

$(ECO12_HANDOFF)/rdc.gds: $(ECO12_LAYOUT)/final.gds
	mkdir -p $(@D) && cp $< $@

$(ECO12_HANDOFF)/rdc_pins.txt: $(ECO12_LAYOUT)/final.def scripts/pin_order.py
	mkdir -p $(@D)
	scripts/pin_order.py $< --output $@

$(ECO12_HANDOFF)/rdc_scan.txt: $(ECO12_HANDOFF)/rdc.v scripts/scan_order.py scripts/scan_chains.py
	scripts/scan_order.py $< --output $@

# $(1) comment start, $(2) comment end, $(3) script
define eco12_release_view
mkdir -p $(@D)
{ echo '$(1) Written by make eco12-views from $(3) $(2)' | sed 's/ *$$//'; grep -v 'generated-by' $<; } > $@
endef

$(ECO12_RELEASE_DIR)/rdc.lef: $(ECO12_HANDOFF)/rdc.lef
	$(call eco12_release_view,#,,$(STAGES)/handoff.tcl)

$(ECO12_RELEASE_DIR)/rdc_%.lib: $(ECO12_HANDOFF)/rdc_%.lib
	$(call eco12_release_view,/*,*/,$(STAGES)/handoff_eco.tcl)

$(ECO12_RELEASE_DIR)/rdc_pins.txt: $(ECO12_HANDOFF)/rdc_pins.txt
	$(call eco12_release_view,#,,scripts/pin_order.py)

# Every port of the 1.2 models against the flat 1.2 layout, as for 1.1.
eco12-model-check: $(ECO12_MODELS)
	scripts/compare_timing_model.py --models $(ECO12_HANDOFF) --signoff $(ECO12_PARASITICS) --out $(ECO12_DIR)/model-compare

# RELEASE 1.8 ECO
# Release 1.8 is made in metal alone on the routed 1.2 database, which the
# rules above rebuild. Its patches in eco/1.8/ go on a copy of the patched
# 1.2 sources, which the later layouts take as their RTL.
.PHONY: eco18-source eco18-synth

ECO18_DIR := build/eco18
ECO18_SOURCE := $(ECO18_DIR)/source
ECO18_PATCHES := $(sort $(wildcard eco/1.8/*.patch))
ECO18_RTL_FILES := $(addprefix $(ECO18_SOURCE)/,$(RTL_FILES))

$(eval $(call inputs_stamp_in,$(ECO18_DIR),source,$(ECO_COPIED) $(ECO_PATCHES) $(ECO12_PATCHES) $(ECO18_PATCHES)))

eco18-source: $(ECO18_SOURCE)/patched

$(ECO18_SOURCE)/patched: $(ECO18_DIR)/source.inputs $(ECO12_SOURCE)/patched
	rm -rf $(ECO18_SOURCE) && mkdir -p $(ECO18_SOURCE)
	cp -r $(ECO12_SOURCE)/rtl $(ECO12_SOURCE)/tb $(ECO12_SOURCE)/model $(ECO12_SOURCE)/tests $(ECO18_SOURCE)/
	for patch in $(ECO18_PATCHES); do patch -s -p1 -d $(ECO18_SOURCE) < $$patch || exit 1; done
	touch $@

$(ECO18_RTL_FILES): $(ECO18_SOURCE)/patched ;

# SYNTHESIS OF 1.8
# The resynthesized 1.8 RTL is what the equivalence check holds the metal
# change to. The layout takes nothing from it.
eco18-synth: $(ECO18_DIR)/synth.v

$(eval $(call inputs_stamp_in,$(ECO18_DIR),synth,$(ECO18_RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk))

$(ECO18_DIR)/synth.v: $(ECO18_DIR)/synth.inputs
	$(call synthesize,$(ECO18_DIR),constraints/rdc_func.sdc,$(ECO18_RTL_FILES))

# The 1.8 test on the 1.2 RTL, without the mend: it must fail there.
.PHONY: eco18-unmended

ECO18_UNMENDED := $(ECO18_DIR)/unmended

eco18-unmended: $(ECO12_SOURCE)/patched
	rm -rf $(ECO18_UNMENDED) && mkdir -p $(ECO18_UNMENDED)
	cp -r $(ECO12_SOURCE)/rtl $(ECO12_SOURCE)/tb $(ECO12_SOURCE)/model $(ECO18_UNMENDED)/
	patch -s -p1 -d $(ECO18_UNMENDED) < eco/1.8/tb.patch
	printf '%s\n' +test=no_defect_late_limit $(ECO18_UNMENDED)/model/rdc_ref_pkg.sv $(ECO18_UNMENDED)/tb/rdc_tb.sv \
	  $(addprefix $(ECO18_UNMENDED)/,$(RTL_FILES)) $(MACRO_MODELS) $(RESET_RTL_MODELS) > $(ECO18_UNMENDED)/files.f
	status=0; $(call simulate,$(ECO18_UNMENDED)/files.f,rdc_tb,$(ECO18_UNMENDED)/run.log) || status=1; \
	grep -E 'BENCH' $(ECO18_UNMENDED)/run.log | head -n 4; \
	test $$status -ne 0 && grep -q 'BENCH FAIL .* errors in test no_defect_late_limit' $(ECO18_UNMENDED)/run.log

# ECO 1.8 LAYOUT
# The start is the routed 1.2 database. Every cell stays as it is. The edit
# stage moves one gate input to another existing net; the changed nets are
# routed as for 1.2, with every other wire held, on M2 and M3.
.PHONY: eco18-layout eco18-gds eco18-layout-picture eco18-changes

ECO18_LAYOUT := $(ECO18_DIR)/layout
ECO18_LAYERS := M2-M3
ECO18_CHANGED_CELLS := _075436_

eco18-layout: $(ECO18_LAYOUT)/final.def

$(eval $(call inputs_stamp_in,$(ECO18_LAYOUT),edits,$(ECO12_LAYOUT)/final.odb flow/eco/eco18.tcl $(CORNER_COMMON) $(CONSTRAINTS)))
$(eval $(call inputs_stamp_in,$(ECO18_LAYOUT),route,$(ECO18_LAYOUT)/edited.def $(ECO12_LAYOUT)/final.def scripts/held_route.py flow/eco/metal_route.tcl $(RDC_FLOW)/settings.tcl tools/hooks.tcl))
$(eval $(call inputs_stamp_in,$(ECO18_LAYOUT),finish,$(ECO18_LAYOUT)/spliced.def flow/eco/metal_finish.tcl $(CORNER_COMMON) $(CONSTRAINTS)))

$(ECO18_LAYOUT)/edited.def: $(ECO18_LAYOUT)/edits.inputs
	RESULT_DIR=$(ECO18_LAYOUT) ECO_START=$(ECO12_LAYOUT)/final.odb \
	  $(call route_stage,flow/eco/eco18.tcl,$(ECO18_LAYOUT)/eco.log)

$(ECO18_LAYOUT)/pins.txt $(ECO18_LAYOUT)/touched.txt: $(ECO18_LAYOUT)/edited.def ;

$(ECO18_LAYOUT)/spliced.def: $(ECO18_LAYOUT)/route.inputs
	mkdir -p $(ECO18_LAYOUT)/held
	RESULT_DIR=$(ECO18_LAYOUT)/held ECO_LAYERS=$(ECO18_LAYERS) scripts/held_route.py route \
	  --start $(ECO12_LAYOUT)/final.def --edited $(ECO18_LAYOUT)/edited.def --pins $(ECO18_LAYOUT)/pins.txt \
	  --lef $(CELL_LEFS) --scratch $(ECO18_LAYOUT)/held/scratch.def --plan $(ECO18_LAYOUT)/held/plan.json \
	  --routed $(ECO18_LAYOUT)/held/routed.def --drc $(ECO18_LAYOUT)/held/drc.rpt --final $@ \
	  --router "$(ROUTER_COMMAND)" --script flow/eco/metal_route.tcl --work $(ECO18_LAYOUT)/held \
	  > $(ECO18_LAYOUT)/held.log 2>&1 || { tail -n 20 $(ECO18_LAYOUT)/held.log; false; }

$(ECO18_LAYOUT)/final.def: $(ECO18_LAYOUT)/finish.inputs
	RESULT_DIR=$(ECO18_LAYOUT) ECO_SPLICED=$(ECO18_LAYOUT)/spliced.def \
	  $(call route_stage,flow/eco/metal_finish.tcl,$(ECO18_LAYOUT)/finish.log)

$(ECO18_LAYOUT)/final.odb $(ECO18_LAYOUT)/final.v: $(ECO18_LAYOUT)/final.def ;

$(eval $(call inputs_stamp_in,$(ECO18_LAYOUT),gds,$(ECO18_LAYOUT)/final.def scripts/merge_gds.py))

eco18-gds: $(ECO18_LAYOUT)/final.gds

$(ECO18_LAYOUT)/final.gds: $(ECO18_LAYOUT)/gds.inputs
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(ECO18_LAYOUT)/final.def -rd gds_file=$@ \
	  -rd platform_dir=$(PLATFORM_DIR) -rd allow_empty='fakeram.*|fakeregfile.*' > $(ECO18_LAYOUT)/gds.log 2>&1

# Cells, nets and layers that the change touched, against the 1.2 layout.
eco18-changes: $(ECO18_LAYOUT)/final.def
	scripts/layout_changes.py $(ECO12_LAYOUT)/final.def $(ECO18_LAYOUT)/final.def --list | tee $(ECO18_LAYOUT)/changes.txt

# The gate whose input moved, in red.
eco18-layout-picture: $(ECO18_LAYOUT)/final.def
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(ECO18_LAYOUT)/final.def -rd png_file=doc/layout-1.8.png \
	  -rd changed='$(ECO18_CHANGED_CELLS)' -rd spares='spare_*'

# ECO 1.8 CHECKS
.PHONY: eco18-checks

ECO18_CHECK_VARS = CLOCK_DEF=$(ECO18_LAYOUT)/final.def GATE_NETLIST=$(ECO18_LAYOUT)/final.v \
  SCAN_LOG=$(ECO18_LAYOUT)/finish.log SCAN_REFERENCE= RESET_RTL="$(ECO18_RTL_FILES)" \
  RESET_TESTS=$(ECO18_SOURCE)/tests DFT_DIR=build/dft-eco18

eco18-checks: $(ECO18_LAYOUT)/final.def $(ECO18_SOURCE)/patched
	$(MAKE) -k check-clock scan-shift reset-x $(ECO18_CHECK_VARS)

# ECO 1.8 HAND-OFF VIEWS
# Written as for 1.1: the layout views from the shared hand-off script, the
# timing models from the sign-off's own parasitics of the 1.8 layout, one
# session for each corner and mode.
.PHONY: eco18-handoff eco18-views eco18-model-check

ECO18_HANDOFF := $(ECO18_LAYOUT)/handoff
ECO18_PARASITICS := build/signoff-eco18-parasitics
ECO18_HANDOFF_LAYOUT := $(addprefix $(ECO18_HANDOFF)/,rdc.lef rdc.v rdc_pg.v rdc_func.sdc rdc_shift.sdc)
ECO18_MODELS := $(foreach corner,slow fast,$(ECO18_HANDOFF)/rdc_$(corner).lib $(ECO18_HANDOFF)/rdc_shift_$(corner).lib)
ECO18_RELEASE_DIR := $(ECO18_DIR)/views

eco18-handoff: $(ECO18_HANDOFF_LAYOUT) $(ECO18_MODELS) $(ECO18_HANDOFF)/rdc_slow.spef $(ECO18_HANDOFF)/rdc_fast.spef \
  $(ECO18_HANDOFF)/rdc_pins.txt $(ECO18_HANDOFF)/rdc_scan.txt $(ECO18_HANDOFF)/rdc.gds $(addprefix $(ECO18_RELEASE_DIR)/,$(ECO_RELEASE_VIEWS))

# As for 1.2, the copy into views/1.8/ is made only by this target.
eco18-views: $(addprefix $(ECO18_RELEASE_DIR)/,$(ECO_RELEASE_VIEWS))
	mkdir -p views/1.8
	cp $^ views/1.8/

$(eval $(call inputs_stamp_in,$(ECO18_LAYOUT),parasitics,$(ECO18_LAYOUT)/final.def $(ECO18_LAYOUT)/final.gds signoff/rdc_eco_1_8.toml signoff/rdc.limits.toml))
$(eval $(call inputs_stamp_in,$(ECO18_LAYOUT),handoff,$(ECO18_LAYOUT)/final.odb $(STAGES)/handoff.tcl $(RDC_FLOW)/settings.tcl $(CONSTRAINTS)))
$(eval $(call inputs_stamp_in,$(ECO18_LAYOUT),models,$(ECO18_LAYOUT)/final.odb $(ECO18_PARASITICS)/parasitics/SS.spef $(ECO18_PARASITICS)/parasitics/FF.spef $(STAGES)/handoff_eco.tcl $(RDC_FLOW)/settings.tcl $(CONSTRAINTS)))

$(ECO18_PARASITICS)/parasitics/SS.spef $(ECO18_PARASITICS)/parasitics/FF.spef &: $(ECO18_LAYOUT)/parasitics.inputs
	signoff run signoff/rdc_eco_1_8.toml --only parasitics --out $(ECO18_PARASITICS) > $(ECO18_LAYOUT)/parasitics.log 2>&1 || { tail -n 5 $(ECO18_LAYOUT)/parasitics.log; false; }

$(ECO18_HANDOFF_LAYOUT) &: $(ECO18_LAYOUT)/handoff.inputs
	RESULT_DIR=$(ECO18_LAYOUT) FLOW_DIR=$(RDC_FLOW) HANDOFF_CORNER=layout $(call route_stage,$(STAGES)/handoff.tcl,$(ECO18_LAYOUT)/handoff_layout.log)

# $(1) corner, $(2) sign-off corner, $(3) mode, $(4) model file
define eco18_model_rule
$(4): $(ECO18_LAYOUT)/models.inputs
	RESULT_DIR=$(ECO18_LAYOUT) FLOW_DIR=$(RDC_FLOW) HANDOFF_CORNER=$(1) HANDOFF_MODE=$(3) HANDOFF_SPEF=$(ECO18_PARASITICS)/parasitics/$(2).spef \
	  $$(call route_stage,$(STAGES)/handoff_eco.tcl,$(ECO18_LAYOUT)/handoff_$(3)_$(1).log)
endef
$(eval $(call eco18_model_rule,slow,SS,func,$(ECO18_HANDOFF)/rdc_slow.lib))
$(eval $(call eco18_model_rule,fast,FF,func,$(ECO18_HANDOFF)/rdc_fast.lib))
$(eval $(call eco18_model_rule,slow,SS,shift,$(ECO18_HANDOFF)/rdc_shift_slow.lib))
$(eval $(call eco18_model_rule,fast,FF,shift,$(ECO18_HANDOFF)/rdc_shift_fast.lib))

$(ECO18_HANDOFF)/rdc_slow.spef: $(ECO18_PARASITICS)/parasitics/SS.spef
	mkdir -p $(@D) && cp $< $@

$(ECO18_HANDOFF)/rdc_fast.spef: $(ECO18_PARASITICS)/parasitics/FF.spef
	mkdir -p $(@D) && cp $< $@

$(ECO18_HANDOFF)/rdc.gds: $(ECO18_LAYOUT)/final.gds
	mkdir -p $(@D) && cp $< $@

$(ECO18_HANDOFF)/rdc_pins.txt: $(ECO18_LAYOUT)/final.def scripts/pin_order.py
	mkdir -p $(@D)
	scripts/pin_order.py $< --output $@

$(ECO18_HANDOFF)/rdc_scan.txt: $(ECO18_HANDOFF)/rdc.v scripts/scan_order.py scripts/scan_chains.py
	scripts/scan_order.py $< --output $@

# $(1) comment start, $(2) comment end, $(3) script
define eco18_release_view
mkdir -p $(@D)
{ echo '$(1) Written by make eco18-views from $(3) $(2)' | sed 's/ *$$//'; grep -v 'generated-by' $<; } > $@
endef

$(ECO18_RELEASE_DIR)/rdc.lef: $(ECO18_HANDOFF)/rdc.lef
	$(call eco18_release_view,#,,$(STAGES)/handoff.tcl)

$(ECO18_RELEASE_DIR)/rdc_%.lib: $(ECO18_HANDOFF)/rdc_%.lib
	$(call eco18_release_view,/*,*/,$(STAGES)/handoff_eco.tcl)

$(ECO18_RELEASE_DIR)/rdc_pins.txt: $(ECO18_HANDOFF)/rdc_pins.txt
	$(call eco18_release_view,#,,scripts/pin_order.py)

# Every port of the 1.8 models against the flat 1.8 layout, as for 1.1.
eco18-model-check: $(ECO18_MODELS)
	scripts/compare_timing_model.py --models $(ECO18_HANDOFF) --signoff $(ECO18_PARASITICS) --out $(ECO18_DIR)/model-compare

# SPEED GRADE RDC1200
# The 1.2 GHz grade is a new implementation of the 1.8 RTL, in the outline and
# with the pins of 1.2. It runs the stage scripts of flow/stages/; its
# settings and macro places are in flow/rdc1200/ and its constraints in
# constraints/rdc1200/.
.PHONY: rdc1200-synth rdc1200-floorplan rdc1200-place rdc1200-cts rdc1200-route rdc1200-final rdc1200-gds

G12_DIR := build/rdc1200
G12_FLOW := flow/rdc1200
G12_CONSTRAINTS := $(wildcard constraints/rdc1200/*.sdc)
G12_FLOW_COMMON := $(G12_FLOW)/settings.tcl $(STAGES)/libraries.tcl tools/hooks.tcl
G12_CORNER_COMMON := $(G12_FLOW)/settings.tcl $(STAGES)/corners.tcl tools/hooks.tcl

rdc1200-synth: $(G12_DIR)/synth.v
rdc1200-floorplan: $(G12_DIR)/2_floorplan.odb
rdc1200-place: $(G12_DIR)/3_place.odb
rdc1200-cts: $(G12_DIR)/4_cts.odb
rdc1200-route: $(G12_DIR)/5_route.odb
rdc1200-final: $(G12_DIR)/final.def
rdc1200-gds: $(G12_DIR)/final.gds

$(eval $(call inputs_stamp_in,$(G12_DIR),synth,$(ECO18_RTL_FILES) $(G12_CONSTRAINTS) tools/synth_rdc1200.tcl tools/tools.mk scripts/unit_cells.py))
$(eval $(call inputs_stamp_in,$(G12_DIR),floorplan,$(G12_DIR)/synth.v $(G12_DIR)/synth_units.txt $(STAGES)/floorplan.tcl $(G12_FLOW)/regions.tcl $(G12_FLOW_COMMON) $(G12_CONSTRAINTS) views/1.2/rdc.lef))
$(eval $(call inputs_stamp_in,$(G12_DIR),pdn,$(G12_DIR)/2_1_floorplan.odb $(STAGES)/pdn.tcl $(G12_FLOW_COMMON)))
$(eval $(call inputs_stamp_in,$(G12_DIR),scan,$(G12_DIR)/2_floorplan.odb $(STAGES)/scan.tcl $(G12_FLOW_COMMON) $(G12_CONSTRAINTS)))
$(eval $(call inputs_stamp_in,$(G12_DIR),place,$(G12_DIR)/3_1_scan.odb $(STAGES)/place.tcl $(G12_FLOW_COMMON) $(G12_CONSTRAINTS)))
$(eval $(call inputs_stamp_in,$(G12_DIR),cts,$(G12_DIR)/3_place.odb $(STAGES)/cts.tcl $(G12_CORNER_COMMON) $(G12_CONSTRAINTS)))
$(eval $(call inputs_stamp_in,$(G12_DIR),route,$(G12_DIR)/4_cts.odb $(STAGES)/route.tcl $(G12_CORNER_COMMON) $(G12_CONSTRAINTS)))
$(eval $(call inputs_stamp_in,$(G12_DIR),final,$(G12_DIR)/5_route.odb $(STAGES)/finish.tcl $(G12_CORNER_COMMON) $(G12_CONSTRAINTS)))
$(eval $(call inputs_stamp_in,$(G12_DIR),gds,$(G12_DIR)/final.def scripts/merge_gds.py))

$(G12_DIR)/synth.v: $(G12_DIR)/synth.inputs
	$(call synthesize_rdc1200,$(G12_DIR),constraints/rdc1200/rdc_func.sdc,$(ECO18_RTL_FILES))
	scripts/unit_cells.py $@ $(G12_DIR)/synth_units.txt > $(G12_DIR)/synth_cells.txt
	@cat $(G12_DIR)/synth_cells.txt

$(G12_DIR)/synth_units.txt: $(G12_DIR)/synth.v ;

# $(1) stage script, $(2) log file
define grade_stage
RESULT_DIR=$(G12_DIR) FLOW_DIR=$(G12_FLOW) $(call route_stage,$(STAGES)/$(1),$(G12_DIR)/$(2))
endef

$(G12_DIR)/2_1_floorplan.odb: $(G12_DIR)/floorplan.inputs
	$(call grade_stage,floorplan.tcl,2_1_floorplan.log)

$(G12_DIR)/2_floorplan.odb: $(G12_DIR)/pdn.inputs
	$(call grade_stage,pdn.tcl,2_2_pdn.log)

$(G12_DIR)/3_1_scan.odb: $(G12_DIR)/scan.inputs
	$(call grade_stage,scan.tcl,3_1_scan.log)

$(G12_DIR)/3_place.odb: $(G12_DIR)/place.inputs
	$(call grade_stage,place.tcl,3_place.log)

$(G12_DIR)/4_cts.odb: $(G12_DIR)/cts.inputs
	$(call grade_stage,cts.tcl,4_cts.log)

$(G12_DIR)/5_route.odb: $(G12_DIR)/route.inputs
	$(call grade_stage,route.tcl,5_route.log)

$(G12_DIR)/final.def: $(G12_DIR)/final.inputs
	$(call grade_stage,finish.tcl,6_final.log)

$(G12_DIR)/final.odb $(G12_DIR)/final.v: $(G12_DIR)/final.def ;
$(G12_DIR)/3_place.def $(G12_DIR)/3_place.v: $(G12_DIR)/3_place.odb ;

$(G12_DIR)/final.gds: $(G12_DIR)/gds.inputs
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(G12_DIR)/final.def -rd gds_file=$@ \
	  -rd platform_dir=$(PLATFORM_DIR) -rd allow_empty='fakeram.*|fakeregfile.*' > $(G12_DIR)/6_gds.log 2>&1

# RDC1200 CHECKS
# The project's own checks on the grade's layout. The chains are those of its
# stitch log, in the order of its placed netlist.
.PHONY: rdc1200-checks rdc1200-check-floorplan-bad

# The filler and tap models of SLVT go into a file of their own name, since
# the LVT copy of empty.v already takes that name.
RVT_CELL_MODELS := $(filter-out $(STDCELL_DIR)/empty.v,$(RVT_MODELS))
SLVT_MODELS := $(patsubst $(STDCELL_DIR)/%,$(DFT_DIR)/cells/%,$(subst _RVT_,_SLVT_,$(RVT_CELL_MODELS))) \
  $(DFT_DIR)/cells/empty_slvt.v

$(SLVT_MODELS) &: $(RVT_MODELS)
	mkdir -p $(DFT_DIR)/cells
	for model in $(RVT_CELL_MODELS); do \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(DFT_DIR)/cells/$$(basename $$model | sed 's/_RVT_/_SLVT_/'); \
	done
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(STDCELL_DIR)/empty.v > $(DFT_DIR)/cells/empty_slvt.v

G12_CHECK_VARS = FLOW_DIR=$(G12_FLOW) FLOORPLAN_DEF=$(G12_DIR)/3_place.def CLOCK_DEF=$(G12_DIR)/final.def \
  GATE_NETLIST=$(G12_DIR)/final.v SCAN_LOG=$(G12_DIR)/3_1_scan.log SCAN_REFERENCE=$(G12_DIR)/3_place.v \
  GRADE_MODELS="$(SLVT_MODELS)" RESET_RTL="$(ECO18_RTL_FILES)" RESET_TESTS=$(ECO18_SOURCE)/tests DFT_DIR=build/dft-rdc1200

rdc1200-checks: $(G12_DIR)/final.def $(G12_DIR)/3_place.def $(ECO18_SOURCE)/patched $(SLVT_MODELS)
	$(MAKE) -k check-floorplan check-clock scan-shift reset-x $(G12_CHECK_VARS)

# The placed 1.0 layout, whose chain 15 holds the 80 pclk flops alone, must
# fail the grade's balance rule, and the grade's own placed layout with the
# lockup latch of chain 15 bypassed must fail the lockup rule.
rdc1200-check-floorplan-bad: $(RESULT_DIR)/3_place.def $(G12_DIR)/3_place.def
	! LAYOUT_DEF=$(RESULT_DIR)/3_place.def FLOW_DIR=$(G12_FLOW) openroad -exit -no_splash scripts/check_floorplan.tcl \
	  > $(G12_DIR)/floorplan_bad.log 2>&1
	grep 'FAIL chains hold 80 to 597 flops' $(G12_DIR)/floorplan_bad.log
	tests/cases/bypass_lockup.py $(G12_DIR)/3_place.def $(G12_DIR)/floorplan_bypass.def scan_lockup_15
	! LAYOUT_DEF=$(G12_DIR)/floorplan_bypass.def FLOW_DIR=$(G12_FLOW) openroad -exit -no_splash scripts/check_floorplan.tcl \
	  > $(G12_DIR)/floorplan_bypass.log 2>&1
	grep 'FAIL chain 15 passes from clk to pclk without a lockup latch' $(G12_DIR)/floorplan_bypass.log

# The scan order table refuses a chain that changes clock without a lockup
# latch: the grade's placed netlist with the latch of chain 15 bypassed.
.PHONY: rdc1200-scan-order-bad

rdc1200-scan-order-bad: $(G12_DIR)/3_place.v
	tests/cases/bypass_lockup_netlist.py $(G12_DIR)/3_place.v $(G12_DIR)/scan_bypass.v scan_lockup_15
	! scripts/scan_order.py $(G12_DIR)/scan_bypass.v --output $(G12_DIR)/scan_bypass.txt 2> $(G12_DIR)/scan_bypass.log
	grep 'scan_order: chain 15 changes clock without a lockup latch' $(G12_DIR)/scan_bypass.log

# RDC1200 HAND-OFF VIEWS
# As for 1.2: the layout views from the shared hand-off script, the
# timing models from the sign-off's own parasitics, one session for each
# corner and mode.
.PHONY: rdc1200-handoff rdc1200-views rdc1200-model-check rdc1200-layout-picture

G12_HANDOFF := $(G12_DIR)/handoff
G12_PARASITICS := build/signoff-rdc1200-parasitics
G12_HANDOFF_LAYOUT := $(addprefix $(G12_HANDOFF)/,rdc.lef rdc.v rdc_pg.v rdc_func.sdc rdc_shift.sdc)
G12_MODELS := $(foreach corner,slow fast,$(G12_HANDOFF)/rdc_$(corner).lib $(G12_HANDOFF)/rdc_shift_$(corner).lib)
G12_RELEASE_DIR := $(G12_DIR)/views

rdc1200-handoff: $(G12_HANDOFF_LAYOUT) $(G12_MODELS) $(G12_HANDOFF)/rdc_slow.spef $(G12_HANDOFF)/rdc_fast.spef \
  $(G12_HANDOFF)/rdc_pins.txt $(G12_HANDOFF)/rdc_scan.txt $(G12_HANDOFF)/rdc.gds $(addprefix $(G12_RELEASE_DIR)/,$(ECO_RELEASE_VIEWS))

rdc1200-views: $(addprefix views/rdc1200/,$(ECO_RELEASE_VIEWS))

$(eval $(call inputs_stamp_in,$(G12_DIR),parasitics,$(G12_DIR)/final.def $(G12_DIR)/final.gds signoff/rdc1200.toml signoff/rdc1200.limits.toml))
$(eval $(call inputs_stamp_in,$(G12_DIR),handoff,$(G12_DIR)/final.odb $(STAGES)/handoff.tcl $(G12_FLOW)/settings.tcl $(G12_CONSTRAINTS)))
$(eval $(call inputs_stamp_in,$(G12_DIR),models,$(G12_DIR)/final.odb $(G12_PARASITICS)/parasitics/SS.spef $(G12_PARASITICS)/parasitics/FF.spef $(STAGES)/handoff_eco.tcl $(G12_FLOW)/settings.tcl $(G12_CONSTRAINTS)))

$(G12_PARASITICS)/parasitics/SS.spef $(G12_PARASITICS)/parasitics/FF.spef &: $(G12_DIR)/parasitics.inputs
	signoff run signoff/rdc1200.toml --only parasitics --out $(G12_PARASITICS) > $(G12_DIR)/parasitics.log 2>&1 || { tail -n 5 $(G12_DIR)/parasitics.log; false; }

$(G12_HANDOFF_LAYOUT) &: $(G12_DIR)/handoff.inputs
	HANDOFF_CORNER=layout $(call grade_stage,handoff.tcl,7_handoff_layout.log)

# $(1) corner, $(2) sign-off corner, $(3) mode, $(4) model file
define g12_model_rule
$(4): $(G12_DIR)/models.inputs
	HANDOFF_CORNER=$(1) HANDOFF_MODE=$(3) HANDOFF_SPEF=$(G12_PARASITICS)/parasitics/$(2).spef \
	  $$(call grade_stage,handoff_eco.tcl,7_handoff_$(3)_$(1).log)
endef
$(eval $(call g12_model_rule,slow,SS,func,$(G12_HANDOFF)/rdc_slow.lib))
$(eval $(call g12_model_rule,fast,FF,func,$(G12_HANDOFF)/rdc_fast.lib))
$(eval $(call g12_model_rule,slow,SS,shift,$(G12_HANDOFF)/rdc_shift_slow.lib))
$(eval $(call g12_model_rule,fast,FF,shift,$(G12_HANDOFF)/rdc_shift_fast.lib))

$(G12_HANDOFF)/rdc_slow.spef: $(G12_PARASITICS)/parasitics/SS.spef
	mkdir -p $(@D) && cp $< $@

$(G12_HANDOFF)/rdc_fast.spef: $(G12_PARASITICS)/parasitics/FF.spef
	mkdir -p $(@D) && cp $< $@

$(G12_HANDOFF)/rdc.gds: $(G12_DIR)/final.gds
	mkdir -p $(@D) && cp $< $@

$(G12_HANDOFF)/rdc_pins.txt: $(G12_DIR)/final.def scripts/pin_order.py
	mkdir -p $(@D)
	scripts/pin_order.py $< --output $@

$(G12_HANDOFF)/rdc_scan.txt: $(G12_HANDOFF)/rdc.v scripts/scan_order.py scripts/scan_chains.py
	scripts/scan_order.py $< --output $@

# $(1) comment start, $(2) comment end, $(3) script
define g12_release_view
mkdir -p $(@D)
{ echo '$(1) Written by make rdc1200-views from $(3) $(2)' | sed 's/ *$$//'; grep -v 'generated-by' $<; } > $@
endef

$(G12_RELEASE_DIR)/rdc.lef: $(G12_HANDOFF)/rdc.lef
	$(call g12_release_view,#,,$(STAGES)/handoff.tcl)

$(G12_RELEASE_DIR)/rdc_%.lib: $(G12_HANDOFF)/rdc_%.lib
	$(call g12_release_view,/*,*/,$(STAGES)/handoff_eco.tcl)

$(G12_RELEASE_DIR)/rdc_pins.txt: $(G12_HANDOFF)/rdc_pins.txt
	$(call g12_release_view,#,,scripts/pin_order.py)

views/rdc1200/%: $(G12_RELEASE_DIR)/%
	mkdir -p $(@D)
	cp $< $@

# Every port of the grade's models against its flat layout, at its period
# and port budgets.
rdc1200-model-check: $(G12_MODELS)
	scripts/compare_timing_model.py --grade rdc1200 --models $(G12_HANDOFF) --signoff $(G12_PARASITICS) --out $(G12_DIR)/model-compare

# SLVT cells in red and the spare cells in blue.
rdc1200-layout-picture: $(G12_DIR)/final.def
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(G12_DIR)/final.def -rd png_file=doc/layout-rdc1200.png \
	  -rd masters='*_ASAP7_75t_SL' -rd spares='spare_*'

# COMPACT DERIVATIVE RDC-COMPACT
# The 1.8 RTL at 941 ps in a smaller outline, with the pins of 1.2 on the same
# edges in the same order. It runs the stage scripts of flow/stages/; its
# settings and regions are in flow/rdc-compact/ and its constraints in
# constraints/rdc-compact/. COMPACT_FLOORPLAN names one of the floorplans of
# its settings; the chosen one builds in build/rdc-compact and the others
# each in a folder of their own.
.PHONY: rdc-compact-synth rdc-compact-floorplan rdc-compact-place rdc-compact-cts rdc-compact-route rdc-compact-final rdc-compact-gds

COMPACT_CHOSEN := c
COMPACT_FLOORPLAN ?= $(COMPACT_CHOSEN)
export COMPACT_FLOORPLAN
CMP_DIR := build/rdc-compact$(if $(filter $(COMPACT_CHOSEN),$(COMPACT_FLOORPLAN)),,-$(COMPACT_FLOORPLAN))
CMP_FLOW := flow/rdc-compact
CMP_CONSTRAINTS := $(wildcard constraints/rdc-compact/*.sdc)
CMP_FLOW_COMMON := $(CMP_FLOW)/settings.tcl $(STAGES)/libraries.tcl tools/hooks.tcl
CMP_CORNER_COMMON := $(CMP_FLOW)/settings.tcl $(STAGES)/corners.tcl tools/hooks.tcl

rdc-compact-synth: $(CMP_DIR)/synth.v
rdc-compact-floorplan: $(CMP_DIR)/2_floorplan.odb
rdc-compact-place: $(CMP_DIR)/3_place.odb
rdc-compact-cts: $(CMP_DIR)/4_cts.odb
rdc-compact-route: $(CMP_DIR)/5_route.odb
rdc-compact-final: $(CMP_DIR)/final.def
rdc-compact-gds: $(CMP_DIR)/final.gds

$(eval $(call inputs_stamp_in,$(CMP_DIR),synth,$(ECO18_RTL_FILES) $(CMP_CONSTRAINTS) tools/synth.tcl tools/tools.mk scripts/unit_cells.py))
$(eval $(call inputs_stamp_in,$(CMP_DIR),floorplan,$(CMP_DIR)/synth.v $(CMP_DIR)/synth_units.txt $(STAGES)/floorplan.tcl $(CMP_FLOW)/regions.tcl $(CMP_FLOW_COMMON) $(CMP_CONSTRAINTS) views/1.2/rdc.lef))
$(eval $(call inputs_stamp_in,$(CMP_DIR),pdn,$(CMP_DIR)/2_1_floorplan.odb $(STAGES)/pdn.tcl $(CMP_FLOW_COMMON)))
$(eval $(call inputs_stamp_in,$(CMP_DIR),scan,$(CMP_DIR)/2_floorplan.odb $(STAGES)/scan.tcl $(CMP_FLOW_COMMON) $(CMP_CONSTRAINTS)))
$(eval $(call inputs_stamp_in,$(CMP_DIR),place,$(CMP_DIR)/3_1_scan.odb $(STAGES)/place.tcl $(CMP_FLOW_COMMON) $(CMP_CONSTRAINTS)))
$(eval $(call inputs_stamp_in,$(CMP_DIR),cts,$(CMP_DIR)/3_place.odb $(STAGES)/cts.tcl $(CMP_CORNER_COMMON) $(CMP_CONSTRAINTS)))
$(eval $(call inputs_stamp_in,$(CMP_DIR),route,$(CMP_DIR)/4_cts.odb $(STAGES)/route.tcl $(CMP_CORNER_COMMON) $(CMP_CONSTRAINTS)))
$(eval $(call inputs_stamp_in,$(CMP_DIR),final,$(CMP_DIR)/5_route.odb $(STAGES)/finish.tcl $(CMP_CORNER_COMMON) $(CMP_CONSTRAINTS)))
$(eval $(call inputs_stamp_in,$(CMP_DIR),gds,$(CMP_DIR)/final.def scripts/merge_gds.py))

$(CMP_DIR)/synth.v: $(CMP_DIR)/synth.inputs
	$(call synthesize,$(CMP_DIR),constraints/rdc-compact/rdc_func.sdc,$(ECO18_RTL_FILES))
	scripts/unit_cells.py $@ $(CMP_DIR)/synth_units.txt > $(CMP_DIR)/synth_cells.txt
	@cat $(CMP_DIR)/synth_cells.txt

$(CMP_DIR)/synth_units.txt: $(CMP_DIR)/synth.v ;

# $(1) stage script, $(2) log file
define compact_stage
RESULT_DIR=$(CMP_DIR) FLOW_DIR=$(CMP_FLOW) $(call route_stage,$(STAGES)/$(1),$(CMP_DIR)/$(2))
endef

$(CMP_DIR)/2_1_floorplan.odb: $(CMP_DIR)/floorplan.inputs
	$(call compact_stage,floorplan.tcl,2_1_floorplan.log)

$(CMP_DIR)/2_floorplan.odb: $(CMP_DIR)/pdn.inputs
	$(call compact_stage,pdn.tcl,2_2_pdn.log)

$(CMP_DIR)/3_1_scan.odb: $(CMP_DIR)/scan.inputs
	$(call compact_stage,scan.tcl,3_1_scan.log)

$(CMP_DIR)/3_place.odb: $(CMP_DIR)/place.inputs
	$(call compact_stage,place.tcl,3_place.log)

$(CMP_DIR)/4_cts.odb: $(CMP_DIR)/cts.inputs
	$(call compact_stage,cts.tcl,4_cts.log)

$(CMP_DIR)/5_route.odb: $(CMP_DIR)/route.inputs
	$(call compact_stage,route.tcl,5_route.log)

$(CMP_DIR)/final.def: $(CMP_DIR)/final.inputs
	$(call compact_stage,finish.tcl,6_final.log)

$(CMP_DIR)/final.odb $(CMP_DIR)/final.v: $(CMP_DIR)/final.def ;
$(CMP_DIR)/3_place.def $(CMP_DIR)/3_place.v: $(CMP_DIR)/3_place.odb ;

$(CMP_DIR)/final.gds: $(CMP_DIR)/gds.inputs
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(CMP_DIR)/final.def -rd gds_file=$@ \
	  -rd platform_dir=$(PLATFORM_DIR) -rd allow_empty='fakeram.*|fakeregfile.*' > $(CMP_DIR)/6_gds.log 2>&1

# RDC-COMPACT CHECKS
# The project's own checks on the derivative's layout, as for the 1.2 GHz
# grade.
.PHONY: rdc-compact-checks

CMP_CHECK_VARS = FLOW_DIR=$(CMP_FLOW) FLOORPLAN_DEF=$(CMP_DIR)/3_place.def CLOCK_DEF=$(CMP_DIR)/final.def \
  GATE_NETLIST=$(CMP_DIR)/final.v SCAN_LOG=$(CMP_DIR)/3_1_scan.log SCAN_REFERENCE=$(CMP_DIR)/3_place.v \
  GRADE_MODELS="$(SLVT_MODELS)" RESET_RTL="$(ECO18_RTL_FILES)" RESET_TESTS=$(ECO18_SOURCE)/tests DFT_DIR=build/dft-rdc-compact

rdc-compact-checks: $(CMP_DIR)/final.def $(CMP_DIR)/3_place.def $(ECO18_SOURCE)/patched $(SLVT_MODELS)
	$(MAKE) -k check-floorplan check-clock scan-shift reset-x $(CMP_CHECK_VARS)

# RDC-COMPACT HAND-OFF VIEWS
# As for the 1.2 GHz grade: the layout views from the shared hand-off
# script, the timing models from the sign-off's own parasitics, one session
# for each corner and mode.
.PHONY: rdc-compact-handoff rdc-compact-views rdc-compact-model-check rdc-compact-layout-picture

CMP_HANDOFF := $(CMP_DIR)/handoff
CMP_PARASITICS := build/signoff-rdc-compact-parasitics
CMP_HANDOFF_LAYOUT := $(addprefix $(CMP_HANDOFF)/,rdc.lef rdc.v rdc_pg.v rdc_func.sdc rdc_shift.sdc)
CMP_MODELS := $(foreach corner,slow fast,$(CMP_HANDOFF)/rdc_$(corner).lib $(CMP_HANDOFF)/rdc_shift_$(corner).lib)
CMP_RELEASE_DIR := $(CMP_DIR)/views

rdc-compact-handoff: $(CMP_HANDOFF_LAYOUT) $(CMP_MODELS) $(CMP_HANDOFF)/rdc_slow.spef $(CMP_HANDOFF)/rdc_fast.spef \
  $(CMP_HANDOFF)/rdc_pins.txt $(CMP_HANDOFF)/rdc_scan.txt $(CMP_HANDOFF)/rdc.gds $(addprefix $(CMP_RELEASE_DIR)/,$(ECO_RELEASE_VIEWS))

rdc-compact-views: $(addprefix views/rdc-compact/,$(ECO_RELEASE_VIEWS))

$(eval $(call inputs_stamp_in,$(CMP_DIR),parasitics,$(CMP_DIR)/final.def $(CMP_DIR)/final.gds signoff/rdc-compact.toml signoff/rdc-compact.limits.toml))
$(eval $(call inputs_stamp_in,$(CMP_DIR),handoff,$(CMP_DIR)/final.odb $(STAGES)/handoff.tcl $(CMP_FLOW)/settings.tcl $(CMP_CONSTRAINTS)))
$(eval $(call inputs_stamp_in,$(CMP_DIR),models,$(CMP_DIR)/final.odb $(CMP_PARASITICS)/parasitics/SS.spef $(CMP_PARASITICS)/parasitics/FF.spef $(STAGES)/handoff_eco.tcl $(CMP_FLOW)/settings.tcl $(CMP_CONSTRAINTS)))

$(CMP_PARASITICS)/parasitics/SS.spef $(CMP_PARASITICS)/parasitics/FF.spef &: $(CMP_DIR)/parasitics.inputs
	signoff run signoff/rdc-compact.toml --only parasitics --out $(CMP_PARASITICS) > $(CMP_DIR)/parasitics.log 2>&1 || { tail -n 5 $(CMP_DIR)/parasitics.log; false; }

$(CMP_HANDOFF_LAYOUT) &: $(CMP_DIR)/handoff.inputs
	HANDOFF_CORNER=layout $(call compact_stage,handoff.tcl,7_handoff_layout.log)

# $(1) corner, $(2) sign-off corner, $(3) mode, $(4) model file
define cmp_model_rule
$(4): $(CMP_DIR)/models.inputs
	HANDOFF_CORNER=$(1) HANDOFF_MODE=$(3) HANDOFF_SPEF=$(CMP_PARASITICS)/parasitics/$(2).spef \
	  $$(call compact_stage,handoff_eco.tcl,7_handoff_$(3)_$(1).log)
endef
$(eval $(call cmp_model_rule,slow,SS,func,$(CMP_HANDOFF)/rdc_slow.lib))
$(eval $(call cmp_model_rule,fast,FF,func,$(CMP_HANDOFF)/rdc_fast.lib))
$(eval $(call cmp_model_rule,slow,SS,shift,$(CMP_HANDOFF)/rdc_shift_slow.lib))
$(eval $(call cmp_model_rule,fast,FF,shift,$(CMP_HANDOFF)/rdc_shift_fast.lib))

$(CMP_HANDOFF)/rdc_slow.spef: $(CMP_PARASITICS)/parasitics/SS.spef
	mkdir -p $(@D) && cp $< $@

$(CMP_HANDOFF)/rdc_fast.spef: $(CMP_PARASITICS)/parasitics/FF.spef
	mkdir -p $(@D) && cp $< $@

$(CMP_HANDOFF)/rdc.gds: $(CMP_DIR)/final.gds
	mkdir -p $(@D) && cp $< $@

$(CMP_HANDOFF)/rdc_pins.txt: $(CMP_DIR)/final.def scripts/pin_order.py
	mkdir -p $(@D)
	scripts/pin_order.py $< --output $@

$(CMP_HANDOFF)/rdc_scan.txt: $(CMP_HANDOFF)/rdc.v scripts/scan_order.py scripts/scan_chains.py
	scripts/scan_order.py $< --output $@

# $(1) comment start, $(2) comment end, $(3) script
define cmp_release_view
mkdir -p $(@D)
{ echo '$(1) Written by make rdc-compact-views from $(3) $(2)' | sed 's/ *$$//'; grep -v 'generated-by' $<; } > $@
endef

$(CMP_RELEASE_DIR)/rdc.lef: $(CMP_HANDOFF)/rdc.lef
	$(call cmp_release_view,#,,$(STAGES)/handoff.tcl)

$(CMP_RELEASE_DIR)/rdc_%.lib: $(CMP_HANDOFF)/rdc_%.lib
	$(call cmp_release_view,/*,*/,$(STAGES)/handoff_eco.tcl)

$(CMP_RELEASE_DIR)/rdc_pins.txt: $(CMP_HANDOFF)/rdc_pins.txt
	$(call cmp_release_view,#,,scripts/pin_order.py)

views/rdc-compact/%: $(CMP_RELEASE_DIR)/%
	mkdir -p $(@D)
	cp $< $@

# Every port of the derivative's models against its flat layout.
rdc-compact-model-check: $(CMP_MODELS)
	scripts/compare_timing_model.py --grade rdc-compact --models $(CMP_HANDOFF) --signoff $(CMP_PARASITICS) --out $(CMP_DIR)/model-compare

# SLVT cells in red and the spare cells in blue.
rdc-compact-layout-picture: $(CMP_DIR)/final.def
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(CMP_DIR)/final.def -rd png_file=doc/layout-rdc-compact.png \
	  -rd masters='*_ASAP7_75t_SL' -rd spares='spare_*'

# PARITY DERIVATIVE RDC-PARITY: SOURCES
# The 1.8 function with parity bits in its bank words. The patches in
# parity/ go on a copy of the patched 1.8 sources; rtl/ and the layouts of
# 1.0 to 1.2 stay as they are.
.PHONY: rdc-parity-source

PAR_DIR := build/rdc-parity
PAR_SOURCE := $(PAR_DIR)/source
PAR_PATCHES := $(sort $(wildcard parity/*.patch))
PAR_EXTRA_RTL :=
PAR_RTL_FILES := $(addprefix $(PAR_SOURCE)/,$(RTL_FILES) $(PAR_EXTRA_RTL))

$(eval $(call inputs_stamp_in,$(PAR_DIR),source,$(ECO_COPIED) $(ECO_PATCHES) $(ECO12_PATCHES) $(ECO18_PATCHES) $(PAR_PATCHES)))

rdc-parity-source: $(PAR_SOURCE)/patched

$(PAR_SOURCE)/patched: $(PAR_DIR)/source.inputs $(ECO18_SOURCE)/patched
	rm -rf $(PAR_SOURCE) && mkdir -p $(PAR_SOURCE)
	cp -r $(ECO18_SOURCE)/rtl $(ECO18_SOURCE)/tb $(ECO18_SOURCE)/model $(ECO18_SOURCE)/tests $(PAR_SOURCE)/
	for patch in $(PAR_PATCHES); do patch -s -p1 -d $(PAR_SOURCE) < $$patch || exit 1; done
	touch $@

$(PAR_RTL_FILES): $(PAR_SOURCE)/patched ;

# The self-test of the patched reference model, as model-selftest does for
# the model of 1.0.
.PHONY: rdc-parity-model-selftest

rdc-parity-model-selftest: $(PAR_SOURCE)/patched
	mkdir -p $(PAR_DIR)/model
	verilator --binary --timing -Wno-WIDTH -Wno-DECLFILENAME -Wno-fatal --Mdir $(PAR_DIR)/model/obj --top-module model_selftest \
	  $(PAR_SOURCE)/rtl/rdc_pkg.sv $(PAR_SOURCE)/model/rdc_ref_pkg.sv $(PAR_SOURCE)/tests/model_selftest.sv > $(PAR_DIR)/model/build.log 2>&1
	$(PAR_DIR)/model/obj/Vmodel_selftest > $(PAR_DIR)/model/run.log
	grep "passed, " $(PAR_DIR)/model/run.log
	grep -q '^[0-9]* passed, 0 failed' $(PAR_DIR)/model/run.log

# PARITY DERIVATIVE RDC-PARITY: SYNTHESIS
.PHONY: rdc-parity-synth

PAR_CONSTRAINTS := $(wildcard constraints/rdc-parity/*.sdc)
PAR_MACROS := fakeram7_256x34 fakeregfile_128x64 fakeregfile_64x64

rdc-parity-synth: $(PAR_DIR)/synth.v

$(eval $(call inputs_stamp_in,$(PAR_DIR),synth,$(PAR_RTL_FILES) $(PAR_CONSTRAINTS) tools/synth.tcl tools/tools.mk scripts/unit_cells.py))

$(PAR_DIR)/synth.v: $(PAR_DIR)/synth.inputs
	SYNTH_MACROS="$(PAR_MACROS)" $(call synthesize,$(PAR_DIR),constraints/rdc-parity/rdc_func.sdc,$(PAR_RTL_FILES))
	scripts/unit_cells.py $@ $(PAR_DIR)/synth_units.txt > $(PAR_DIR)/synth_cells.txt
	@cat $(PAR_DIR)/synth_cells.txt

$(PAR_DIR)/synth_units.txt: $(PAR_DIR)/synth.v ;

# PARITY DERIVATIVE RDC-PARITY: LAYOUT
# A new layout in the outline and with the pins of 1.2, on the stage scripts
# of flow/stages/. Its settings and regions are in flow/rdc-parity/. The
# clusters of the wider banks narrow the column, so the regions are cut anew,
# and input hold is timed as sign-off times it.
.PHONY: rdc-parity-floorplan rdc-parity-place rdc-parity-cts rdc-parity-route rdc-parity-final rdc-parity-gds

PAR_FLOW := flow/rdc-parity
PAR_FLOW_COMMON := $(PAR_FLOW)/settings.tcl $(STAGES)/libraries.tcl tools/hooks.tcl
PAR_CORNER_COMMON := $(PAR_FLOW)/settings.tcl $(STAGES)/corners.tcl $(STAGES)/port_hold.tcl tools/hooks.tcl

rdc-parity-floorplan: $(PAR_DIR)/2_floorplan.odb
rdc-parity-place: $(PAR_DIR)/3_place.odb
rdc-parity-cts: $(PAR_DIR)/4_cts.odb
rdc-parity-route: $(PAR_DIR)/5_route.odb
rdc-parity-final: $(PAR_DIR)/final.def
rdc-parity-gds: $(PAR_DIR)/final.gds $(PAR_DIR)/frozen_1.2.def

$(eval $(call inputs_stamp_in,$(PAR_DIR),floorplan,$(PAR_DIR)/synth.v $(PAR_DIR)/synth_units.txt $(STAGES)/floorplan.tcl $(PAR_FLOW)/regions.tcl $(PAR_FLOW_COMMON) $(PAR_CONSTRAINTS) views/1.2/rdc.lef))
$(eval $(call inputs_stamp_in,$(PAR_DIR),pdn,$(PAR_DIR)/2_1_floorplan.odb $(STAGES)/pdn.tcl $(PAR_FLOW_COMMON)))
$(eval $(call inputs_stamp_in,$(PAR_DIR),scan,$(PAR_DIR)/2_floorplan.odb $(STAGES)/scan.tcl $(PAR_FLOW_COMMON) $(PAR_CONSTRAINTS)))
$(eval $(call inputs_stamp_in,$(PAR_DIR),place,$(PAR_DIR)/3_1_scan.odb $(STAGES)/place.tcl $(PAR_FLOW_COMMON) $(PAR_CONSTRAINTS)))
$(eval $(call inputs_stamp_in,$(PAR_DIR),cts,$(PAR_DIR)/3_place.odb $(STAGES)/cts.tcl $(PAR_CORNER_COMMON) $(PAR_CONSTRAINTS)))
$(eval $(call inputs_stamp_in,$(PAR_DIR),route,$(PAR_DIR)/4_cts.odb $(STAGES)/route.tcl $(PAR_CORNER_COMMON) $(PAR_CONSTRAINTS)))
$(eval $(call inputs_stamp_in,$(PAR_DIR),final,$(PAR_DIR)/5_route.odb $(STAGES)/finish.tcl $(PAR_CORNER_COMMON) $(PAR_CONSTRAINTS)))
$(eval $(call inputs_stamp_in,$(PAR_DIR),gds,$(PAR_DIR)/final.def scripts/merge_gds.py))

# $(1) stage script, $(2) log file
define parity_stage
RESULT_DIR=$(PAR_DIR) FLOW_DIR=$(PAR_FLOW) $(call route_stage,$(STAGES)/$(1),$(PAR_DIR)/$(2))
endef

$(PAR_DIR)/2_1_floorplan.odb: $(PAR_DIR)/floorplan.inputs
	$(call parity_stage,floorplan.tcl,2_1_floorplan.log)

$(PAR_DIR)/2_floorplan.odb: $(PAR_DIR)/pdn.inputs
	$(call parity_stage,pdn.tcl,2_2_pdn.log)

$(PAR_DIR)/3_1_scan.odb: $(PAR_DIR)/scan.inputs
	$(call parity_stage,scan.tcl,3_1_scan.log)

$(PAR_DIR)/3_place.odb: $(PAR_DIR)/place.inputs
	$(call parity_stage,place.tcl,3_place.log)

$(PAR_DIR)/4_cts.odb: $(PAR_DIR)/cts.inputs
	$(call parity_stage,cts.tcl,4_cts.log)

$(PAR_DIR)/5_route.odb: $(PAR_DIR)/route.inputs
	$(call parity_stage,route.tcl,5_route.log)

$(PAR_DIR)/final.def: $(PAR_DIR)/final.inputs
	$(call parity_stage,finish.tcl,6_final.log)

$(PAR_DIR)/final.odb $(PAR_DIR)/final.v: $(PAR_DIR)/final.def ;
$(PAR_DIR)/3_place.def $(PAR_DIR)/3_place.v: $(PAR_DIR)/3_place.odb ;

$(PAR_DIR)/final.gds: $(PAR_DIR)/gds.inputs
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(PAR_DIR)/final.def -rd gds_file=$@ \
	  -rd platform_dir=$(PLATFORM_DIR) -rd allow_empty='fakeram.*|fakeregfile.*' > $(PAR_DIR)/6_gds.log 2>&1

# The sign-off holds ports, pins, pin order and outline to the 1.2 layout. It
# reads that layout with the derivative's libraries, which have no 256x32
# bank, so the copy it reads names the 256x34 bank in its place.
$(PAR_DIR)/frozen_1.2.def: $(ECO12_LAYOUT)/final.def
	mkdir -p $(@D)
	sed 's/ fakeram7_256x32 / fakeram7_256x34 /' $< > $@

# RDC-PARITY CHECKS
# The project's own checks on the derivative's layout, with its own RTL and
# the tests of its patched sources.
.PHONY: rdc-parity-checks

PAR_CHECK_VARS = FLOW_DIR=$(PAR_FLOW) FLOORPLAN_DEF=$(PAR_DIR)/3_place.def CLOCK_DEF=$(PAR_DIR)/final.def \
  GATE_NETLIST=$(PAR_DIR)/final.v SCAN_LOG=$(PAR_DIR)/3_1_scan.log SCAN_REFERENCE=$(PAR_DIR)/3_place.v \
  GRADE_MODELS="$(SLVT_MODELS)" RESET_RTL="$(PAR_RTL_FILES)" RESET_TESTS=$(PAR_SOURCE)/tests DFT_DIR=build/dft-rdc-parity

rdc-parity-checks: $(PAR_DIR)/final.def $(PAR_DIR)/3_place.def $(PAR_SOURCE)/patched $(SLVT_MODELS)
	$(MAKE) -k check-floorplan check-clock scan-shift reset-x rdc-parity-lef-check $(PAR_CHECK_VARS)

# RDC-PARITY HAND-OFF VIEWS
# As for the compact derivative: the layout views from the shared hand-off
# script, the timing models from the sign-off's own parasitics, one session
# for each corner and mode.
.PHONY: rdc-parity-handoff rdc-parity-views rdc-parity-model-check rdc-parity-layout-picture

PAR_HANDOFF := $(PAR_DIR)/handoff
PAR_PARASITICS := build/signoff-rdc-parity-parasitics
PAR_HANDOFF_LAYOUT := $(addprefix $(PAR_HANDOFF)/,rdc.lef rdc.v rdc_pg.v rdc_func.sdc rdc_shift.sdc)
PAR_MODELS := $(foreach corner,slow fast,$(PAR_HANDOFF)/rdc_$(corner).lib $(PAR_HANDOFF)/rdc_shift_$(corner).lib)
PAR_RELEASE_DIR := $(PAR_DIR)/views

rdc-parity-handoff: $(PAR_HANDOFF_LAYOUT) $(PAR_MODELS) $(PAR_HANDOFF)/rdc_slow.spef $(PAR_HANDOFF)/rdc_fast.spef \
  $(PAR_HANDOFF)/rdc_pins.txt $(PAR_HANDOFF)/rdc_scan.txt $(PAR_HANDOFF)/rdc.gds $(addprefix $(PAR_RELEASE_DIR)/,$(ECO_RELEASE_VIEWS))

rdc-parity-views: $(addprefix views/rdc-parity/,$(ECO_RELEASE_VIEWS))

$(eval $(call inputs_stamp_in,$(PAR_DIR),parasitics,$(PAR_DIR)/final.def $(PAR_DIR)/final.gds signoff/rdc-parity.toml signoff/rdc-parity.limits.toml))
$(eval $(call inputs_stamp_in,$(PAR_DIR),handoff,$(PAR_DIR)/final.odb $(STAGES)/handoff.tcl $(PAR_FLOW)/settings.tcl $(PAR_CONSTRAINTS)))
$(eval $(call inputs_stamp_in,$(PAR_DIR),models,$(PAR_DIR)/final.odb $(PAR_PARASITICS)/parasitics/SS.spef $(PAR_PARASITICS)/parasitics/FF.spef $(STAGES)/handoff_eco.tcl $(PAR_FLOW)/settings.tcl $(PAR_CONSTRAINTS)))

$(PAR_PARASITICS)/parasitics/SS.spef $(PAR_PARASITICS)/parasitics/FF.spef &: $(PAR_DIR)/parasitics.inputs
	signoff run signoff/rdc-parity.toml --only parasitics --out $(PAR_PARASITICS) > $(PAR_DIR)/parasitics.log 2>&1 || { tail -n 5 $(PAR_DIR)/parasitics.log; false; }

$(PAR_HANDOFF_LAYOUT) &: $(PAR_DIR)/handoff.inputs
	HANDOFF_CORNER=layout $(call parity_stage,handoff.tcl,7_handoff_layout.log)

# $(1) corner, $(2) sign-off corner, $(3) mode, $(4) model file
define par_model_rule
$(4): $(PAR_DIR)/models.inputs
	HANDOFF_CORNER=$(1) HANDOFF_MODE=$(3) HANDOFF_SPEF=$(PAR_PARASITICS)/parasitics/$(2).spef \
	  $$(call parity_stage,handoff_eco.tcl,7_handoff_$(3)_$(1).log)
endef
$(eval $(call par_model_rule,slow,SS,func,$(PAR_HANDOFF)/rdc_slow.lib))
$(eval $(call par_model_rule,fast,FF,func,$(PAR_HANDOFF)/rdc_fast.lib))
$(eval $(call par_model_rule,slow,SS,shift,$(PAR_HANDOFF)/rdc_shift_slow.lib))
$(eval $(call par_model_rule,fast,FF,shift,$(PAR_HANDOFF)/rdc_shift_fast.lib))

$(PAR_HANDOFF)/rdc_slow.spef: $(PAR_PARASITICS)/parasitics/SS.spef
	mkdir -p $(@D) && cp $< $@

$(PAR_HANDOFF)/rdc_fast.spef: $(PAR_PARASITICS)/parasitics/FF.spef
	mkdir -p $(@D) && cp $< $@

$(PAR_HANDOFF)/rdc.gds: $(PAR_DIR)/final.gds
	mkdir -p $(@D) && cp $< $@

$(PAR_HANDOFF)/rdc_pins.txt: $(PAR_DIR)/final.def scripts/pin_order.py
	mkdir -p $(@D)
	scripts/pin_order.py $< --output $@

$(PAR_HANDOFF)/rdc_scan.txt: $(PAR_HANDOFF)/rdc.v scripts/scan_order.py scripts/scan_chains.py
	scripts/scan_order.py $< --output $@

# $(1) comment start, $(2) comment end, $(3) script
define par_release_view
mkdir -p $(@D)
{ echo '$(1) Written by make rdc-parity-views from $(3) $(2)' | sed 's/ *$$//'; grep -v 'generated-by' $<; } > $@
endef

$(PAR_RELEASE_DIR)/rdc.lef: $(PAR_HANDOFF)/rdc.lef
	$(call par_release_view,#,,$(STAGES)/handoff.tcl)

$(PAR_RELEASE_DIR)/rdc_%.lib: $(PAR_HANDOFF)/rdc_%.lib
	$(call par_release_view,/*,*/,$(STAGES)/handoff_eco.tcl)

$(PAR_RELEASE_DIR)/rdc_pins.txt: $(PAR_HANDOFF)/rdc_pins.txt
	$(call par_release_view,#,,scripts/pin_order.py)

views/rdc-parity/%: $(PAR_RELEASE_DIR)/%
	mkdir -p $(@D)
	cp $< $@

# The abstract must keep the size and every pin shape of the 1.2 abstract,
# whose slot the derivative takes. PARITY_LEF names another abstract.
.PHONY: rdc-parity-lef-check

PARITY_LEF ?= $(PAR_HANDOFF)/rdc.lef
# Each pin's block on one line, so that the order of the pins in the file
# does not count.
LEF_PINS = awk '/^  SIZE /{print} /^  PIN /{pin=1; block=""} pin && !/DIRECTION|USE |SHAPE/{block=block $$0} /^  END /{if (pin) print block; pin=0}' $(1) | sort

rdc-parity-lef-check: $(PARITY_LEF)
	$(call LEF_PINS,views/1.2/rdc.lef) > $(PAR_DIR)/lef_pins_1.2.txt
	$(call LEF_PINS,$(PARITY_LEF)) > $(PAR_DIR)/lef_pins.txt
	diff $(PAR_DIR)/lef_pins_1.2.txt $(PAR_DIR)/lef_pins.txt > $(PAR_DIR)/lef_check.txt || { head -n 20 $(PAR_DIR)/lef_check.txt; false; }
	@echo "rdc-parity-lef-check: size and $$(grep -c '^  PIN ' $(PARITY_LEF)) pins as in views/1.2/rdc.lef"

# Every port of the derivative's models against its flat layout.
rdc-parity-model-check: $(PAR_MODELS)
	scripts/compare_timing_model.py --grade rdc-parity --models $(PAR_HANDOFF) --signoff $(PAR_PARASITICS) --out $(PAR_DIR)/model-compare

# SLVT cells in red and the spare cells in blue.
rdc-parity-layout-picture: $(PAR_DIR)/final.def
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(PAR_DIR)/final.def -rd png_file=doc/layout-rdc-parity.png \
	  -rd masters='*_ASAP7_75t_SL' -rd spares='spare_*'

# POWER-RECOVERED DERIVATIVE RDC-LOWPOWER: SOURCES
# The 1.8 function with its SRAM clocks gated by access. The patches in
# lowpower/ go on a copy of the patched 1.8 sources; rtl/ and the layouts of
# 1.0 to 1.2 stay as they are.
.PHONY: rdc-lowpower-source

LP_DIR := build/rdc-lowpower
LP_SOURCE := $(LP_DIR)/source
LP_PATCHES := $(sort $(wildcard lowpower/*.patch))
LP_EXTRA_RTL :=
LP_RTL_FILES := $(addprefix $(LP_SOURCE)/,$(RTL_FILES) $(LP_EXTRA_RTL))

$(eval $(call inputs_stamp_in,$(LP_DIR),source,$(ECO_COPIED) $(ECO_PATCHES) $(ECO12_PATCHES) $(ECO18_PATCHES) $(LP_PATCHES)))

rdc-lowpower-source: $(LP_SOURCE)/patched

$(LP_SOURCE)/patched: $(LP_DIR)/source.inputs $(ECO18_SOURCE)/patched
	rm -rf $(LP_SOURCE) && mkdir -p $(LP_SOURCE)
	cp -r $(ECO18_SOURCE)/rtl $(ECO18_SOURCE)/tb $(ECO18_SOURCE)/model $(ECO18_SOURCE)/tests $(LP_SOURCE)/
	for patch in $(LP_PATCHES); do patch -s -p1 -d $(LP_SOURCE) < $$patch || exit 1; done
	touch $@

$(LP_RTL_FILES): $(LP_SOURCE)/patched ;

# POWER-RECOVERED DERIVATIVE RDC-LOWPOWER: SYNTHESIS
.PHONY: rdc-lowpower-synth

LP_CONSTRAINTS := $(wildcard constraints/rdc-lowpower/*.sdc)
LP_MACROS := fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64

rdc-lowpower-synth: $(LP_DIR)/synth.v

$(eval $(call inputs_stamp_in,$(LP_DIR),synth,$(LP_RTL_FILES) $(LP_CONSTRAINTS) tools/synth.tcl tools/tools.mk scripts/unit_cells.py))

$(LP_DIR)/synth.v: $(LP_DIR)/synth.inputs
	SYNTH_MACROS="$(LP_MACROS)" $(call synthesize,$(LP_DIR),constraints/rdc-lowpower/rdc_func.sdc,$(LP_RTL_FILES))
	scripts/unit_cells.py $@ $(LP_DIR)/synth_units.txt > $(LP_DIR)/synth_cells.txt
	@cat $(LP_DIR)/synth_cells.txt

$(LP_DIR)/synth_units.txt: $(LP_DIR)/synth.v ;

# POWER-RECOVERED DERIVATIVE RDC-LOWPOWER: LAYOUT
# A new layout in the outline, with the macro places, regions and pins of
# 1.2, on the stage scripts of flow/stages/ with the settings in
# flow/rdc-lowpower/. The clock-tree stage finds the SRAM clock pins through
# their gates, and input hold is timed as sign-off times it.
.PHONY: rdc-lowpower-floorplan rdc-lowpower-place rdc-lowpower-cts rdc-lowpower-route rdc-lowpower-final rdc-lowpower-gds

LP_FLOW := flow/rdc-lowpower
LP_FLOW_COMMON := $(LP_FLOW)/settings.tcl $(STAGES)/libraries.tcl tools/hooks.tcl
LP_CORNER_COMMON := $(LP_FLOW)/settings.tcl $(STAGES)/corners.tcl $(STAGES)/port_hold.tcl tools/hooks.tcl

rdc-lowpower-floorplan: $(LP_DIR)/2_floorplan.odb
rdc-lowpower-place: $(LP_DIR)/3_place.odb
rdc-lowpower-cts: $(LP_DIR)/4_cts.odb
rdc-lowpower-route: $(LP_DIR)/5_route.odb
rdc-lowpower-final: $(LP_DIR)/final.def
rdc-lowpower-gds: $(LP_DIR)/final.gds

$(eval $(call inputs_stamp_in,$(LP_DIR),floorplan,$(LP_DIR)/synth.v $(LP_DIR)/synth_units.txt $(STAGES)/floorplan.tcl $(LP_FLOW)/regions.tcl $(LP_FLOW_COMMON) $(LP_CONSTRAINTS) views/1.2/rdc.lef))
$(eval $(call inputs_stamp_in,$(LP_DIR),pdn,$(LP_DIR)/2_1_floorplan.odb $(STAGES)/pdn.tcl $(LP_FLOW_COMMON)))
$(eval $(call inputs_stamp_in,$(LP_DIR),scan,$(LP_DIR)/2_floorplan.odb $(STAGES)/scan.tcl $(LP_FLOW_COMMON) $(LP_CONSTRAINTS)))
$(eval $(call inputs_stamp_in,$(LP_DIR),place,$(LP_DIR)/3_1_scan.odb $(STAGES)/place.tcl $(LP_FLOW_COMMON) $(LP_CONSTRAINTS)))
$(eval $(call inputs_stamp_in,$(LP_DIR),cts,$(LP_DIR)/3_place.odb $(STAGES)/cts.tcl $(LP_CORNER_COMMON) $(LP_CONSTRAINTS)))
$(eval $(call inputs_stamp_in,$(LP_DIR),route,$(LP_DIR)/4_cts.odb $(STAGES)/route.tcl $(LP_CORNER_COMMON) $(LP_CONSTRAINTS)))
$(eval $(call inputs_stamp_in,$(LP_DIR),final,$(LP_DIR)/5_route.odb $(STAGES)/finish.tcl $(LP_CORNER_COMMON) $(LP_CONSTRAINTS)))
$(eval $(call inputs_stamp_in,$(LP_DIR),gds,$(LP_DIR)/final.def scripts/merge_gds.py))

# $(1) stage script, $(2) log file
define lowpower_stage
RESULT_DIR=$(LP_DIR) FLOW_DIR=$(LP_FLOW) $(call route_stage,$(STAGES)/$(1),$(LP_DIR)/$(2))
endef

$(LP_DIR)/2_1_floorplan.odb: $(LP_DIR)/floorplan.inputs
	$(call lowpower_stage,floorplan.tcl,2_1_floorplan.log)

$(LP_DIR)/2_floorplan.odb: $(LP_DIR)/pdn.inputs
	$(call lowpower_stage,pdn.tcl,2_2_pdn.log)

$(LP_DIR)/3_1_scan.odb: $(LP_DIR)/scan.inputs
	$(call lowpower_stage,scan.tcl,3_1_scan.log)

$(LP_DIR)/3_place.odb: $(LP_DIR)/place.inputs
	$(call lowpower_stage,place.tcl,3_place.log)

$(LP_DIR)/4_cts.odb: $(LP_DIR)/cts.inputs
	$(call lowpower_stage,cts.tcl,4_cts.log)

$(LP_DIR)/5_route.odb: $(LP_DIR)/route.inputs
	$(call lowpower_stage,route.tcl,5_route.log)

$(LP_DIR)/final.def: $(LP_DIR)/final.inputs
	$(call lowpower_stage,finish.tcl,6_final.log)

$(LP_DIR)/final.odb $(LP_DIR)/final.v: $(LP_DIR)/final.def ;
$(LP_DIR)/3_place.def $(LP_DIR)/3_place.v: $(LP_DIR)/3_place.odb ;

$(LP_DIR)/final.gds: $(LP_DIR)/gds.inputs
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(LP_DIR)/final.def -rd gds_file=$@ \
	  -rd platform_dir=$(PLATFORM_DIR) -rd allow_empty='fakeram.*|fakeregfile.*' > $(LP_DIR)/6_gds.log 2>&1

# RDC-LOWPOWER CHECKS
# The project's own checks on the derivative's layout, with its own RTL and
# the tests of its patched sources.
.PHONY: rdc-lowpower-checks

LP_CHECK_VARS = FLOW_DIR=$(LP_FLOW) FLOORPLAN_DEF=$(LP_DIR)/3_place.def CLOCK_DEF=$(LP_DIR)/final.def \
  GATE_NETLIST=$(LP_DIR)/final.v SCAN_LOG=$(LP_DIR)/3_1_scan.log SCAN_REFERENCE=$(LP_DIR)/3_place.v \
  GRADE_MODELS="$(SLVT_MODELS)" RESET_RTL="$(LP_RTL_FILES)" RESET_TESTS=$(LP_SOURCE)/tests DFT_DIR=build/dft-rdc-lowpower \
  RESET_RTL_MODELS="$(RESET_RTL_MODELS) build/dft-rdc-lowpower/cells/asap7sc7p5t_SEQ_LVT_TT_220101.v"

rdc-lowpower-checks: $(LP_DIR)/final.def $(LP_DIR)/3_place.def $(LP_SOURCE)/patched $(SLVT_MODELS)
	$(MAKE) -k check-floorplan check-clock scan-shift reset-x rdc-lowpower-lef-check $(LP_CHECK_VARS)

# RDC-LOWPOWER HAND-OFF VIEWS
# As for the compact derivative: the layout views from the shared hand-off
# script, the timing models from the sign-off's own parasitics, one session
# for each corner and mode.
.PHONY: rdc-lowpower-handoff rdc-lowpower-views rdc-lowpower-model-check rdc-lowpower-layout-picture

LP_HANDOFF := $(LP_DIR)/handoff
LP_PARASITICS := build/signoff-rdc-lowpower-parasitics
LP_HANDOFF_LAYOUT := $(addprefix $(LP_HANDOFF)/,rdc.lef rdc.v rdc_pg.v rdc_func.sdc rdc_shift.sdc)
LP_MODELS := $(foreach corner,slow fast,$(LP_HANDOFF)/rdc_$(corner).lib $(LP_HANDOFF)/rdc_shift_$(corner).lib)
LP_RELEASE_DIR := $(LP_DIR)/views

rdc-lowpower-handoff: $(LP_HANDOFF_LAYOUT) $(LP_MODELS) $(LP_HANDOFF)/rdc_slow.spef $(LP_HANDOFF)/rdc_fast.spef \
  $(LP_HANDOFF)/rdc_pins.txt $(LP_HANDOFF)/rdc_scan.txt $(LP_HANDOFF)/rdc.gds $(addprefix $(LP_RELEASE_DIR)/,$(ECO_RELEASE_VIEWS))

rdc-lowpower-views: $(addprefix views/rdc-lowpower/,$(ECO_RELEASE_VIEWS))

$(eval $(call inputs_stamp_in,$(LP_DIR),parasitics,$(LP_DIR)/final.def $(LP_DIR)/final.gds signoff/rdc-lowpower.toml signoff/rdc-lowpower.limits.toml))
$(eval $(call inputs_stamp_in,$(LP_DIR),handoff,$(LP_DIR)/final.odb $(STAGES)/handoff.tcl $(LP_FLOW)/settings.tcl $(LP_CONSTRAINTS)))
$(eval $(call inputs_stamp_in,$(LP_DIR),models,$(LP_DIR)/final.odb $(LP_PARASITICS)/parasitics/SS.spef $(LP_PARASITICS)/parasitics/FF.spef $(STAGES)/handoff_eco.tcl $(LP_FLOW)/settings.tcl $(LP_CONSTRAINTS)))

$(LP_PARASITICS)/parasitics/SS.spef $(LP_PARASITICS)/parasitics/FF.spef &: $(LP_DIR)/parasitics.inputs
	signoff run signoff/rdc-lowpower.toml --only parasitics --out $(LP_PARASITICS) > $(LP_DIR)/parasitics.log 2>&1 || { tail -n 5 $(LP_DIR)/parasitics.log; false; }

$(LP_HANDOFF_LAYOUT) &: $(LP_DIR)/handoff.inputs
	HANDOFF_CORNER=layout $(call lowpower_stage,handoff.tcl,7_handoff_layout.log)

# $(1) corner, $(2) sign-off corner, $(3) mode, $(4) model file
define lp_model_rule
$(4): $(LP_DIR)/models.inputs
	HANDOFF_CORNER=$(1) HANDOFF_MODE=$(3) HANDOFF_SPEF=$(LP_PARASITICS)/parasitics/$(2).spef \
	  $$(call lowpower_stage,handoff_eco.tcl,7_handoff_$(3)_$(1).log)
endef
$(eval $(call lp_model_rule,slow,SS,func,$(LP_HANDOFF)/rdc_slow.lib))
$(eval $(call lp_model_rule,fast,FF,func,$(LP_HANDOFF)/rdc_fast.lib))
$(eval $(call lp_model_rule,slow,SS,shift,$(LP_HANDOFF)/rdc_shift_slow.lib))
$(eval $(call lp_model_rule,fast,FF,shift,$(LP_HANDOFF)/rdc_shift_fast.lib))

$(LP_HANDOFF)/rdc_slow.spef: $(LP_PARASITICS)/parasitics/SS.spef
	mkdir -p $(@D) && cp $< $@

$(LP_HANDOFF)/rdc_fast.spef: $(LP_PARASITICS)/parasitics/FF.spef
	mkdir -p $(@D) && cp $< $@

$(LP_HANDOFF)/rdc.gds: $(LP_DIR)/final.gds
	mkdir -p $(@D) && cp $< $@

$(LP_HANDOFF)/rdc_pins.txt: $(LP_DIR)/final.def scripts/pin_order.py
	mkdir -p $(@D)
	scripts/pin_order.py $< --output $@

$(LP_HANDOFF)/rdc_scan.txt: $(LP_HANDOFF)/rdc.v scripts/scan_order.py scripts/scan_chains.py
	scripts/scan_order.py $< --output $@

# $(1) comment start, $(2) comment end, $(3) script
define lp_release_view
mkdir -p $(@D)
{ echo '$(1) Written by make rdc-lowpower-views from $(3) $(2)' | sed 's/ *$$//'; grep -v 'generated-by' $<; } > $@
endef

$(LP_RELEASE_DIR)/rdc.lef: $(LP_HANDOFF)/rdc.lef
	$(call lp_release_view,#,,$(STAGES)/handoff.tcl)

$(LP_RELEASE_DIR)/rdc_%.lib: $(LP_HANDOFF)/rdc_%.lib
	$(call lp_release_view,/*,*/,$(STAGES)/handoff_eco.tcl)

$(LP_RELEASE_DIR)/rdc_pins.txt: $(LP_HANDOFF)/rdc_pins.txt
	$(call lp_release_view,#,,scripts/pin_order.py)

views/rdc-lowpower/%: $(LP_RELEASE_DIR)/%
	mkdir -p $(@D)
	cp $< $@

# The abstract must keep the size and every pin shape of the 1.2 abstract,
# whose slot the derivative takes, as for the parity derivative. LOWPOWER_LEF
# names another abstract.
.PHONY: rdc-lowpower-lef-check

LOWPOWER_LEF ?= $(LP_HANDOFF)/rdc.lef
rdc-lowpower-lef-check: $(LOWPOWER_LEF)
	$(call LEF_PINS,views/1.2/rdc.lef) > $(LP_DIR)/lef_pins_1.2.txt
	$(call LEF_PINS,$(LOWPOWER_LEF)) > $(LP_DIR)/lef_pins.txt
	diff $(LP_DIR)/lef_pins_1.2.txt $(LP_DIR)/lef_pins.txt > $(LP_DIR)/lef_check.txt || { head -n 20 $(LP_DIR)/lef_check.txt; false; }
	@echo "rdc-lowpower-lef-check: size and $$(grep -c '^  PIN ' $(LOWPOWER_LEF)) pins as in views/1.2/rdc.lef"

# Every port of the derivative's models against its flat layout.
rdc-lowpower-model-check: $(LP_MODELS)
	scripts/compare_timing_model.py --grade rdc-lowpower --models $(LP_HANDOFF) --signoff $(LP_PARASITICS) --out $(LP_DIR)/model-compare

# The SRAM clock gates and any SLVT cells in red, the spare cells in blue.
rdc-lowpower-layout-picture: $(LP_DIR)/final.def
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(LP_DIR)/final.def -rd png_file=doc/layout-rdc-lowpower.png \
	  -rd masters='ICGx8DC_ASAP7_75t_L,*_ASAP7_75t_SL' -rd spares='spare_*'

include formal/formal.mk
include lowpower/activity.mk
