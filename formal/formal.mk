# MUTANT PROOFS
# A surviving mutant of the 1.1 draw, or of the second draw on rdc-parity
# (s2_, in logic of 1.2), is proved unable to change the outputs of its
# unit: the unit is read from the 1.2 sources once as it is and once with
# the mutant's edit, under the assumptions that the unit's own assertions
# state or that the miter takes from the interface specification.
# mutant-proofs-bad repeats each proof without its assumptions, or with the
# miter_bad.sv of its folder, and must find a counterexample.
.PHONY: mutant-proofs mutant-proofs-bad check-formal-tools

FORMAL_DIR := build/formal
FORMAL_SOURCE := build/eco12/source
FORMAL_TIMEOUT := 600
FORMAL_MUTANTS := 010 028 103 105 111 s2_020 s2_028 s2_102 s2_108

# Files of each unit in reading order, the files that take the mutant's edit,
# the modules that the mutant copy renames, and the registers that the
# mutant may make differ (all others are shared, see formal/pair_registers.py).
FORMAL_RTL := $(FORMAL_SOURCE)/rtl
FORMAL_028_FILES := $(addprefix $(FORMAL_SOURCE)/,$(RTL_FILES)) $(MACRO_MODELS)
FORMAL_028_EDITED := $(FORMAL_RTL)/rdc.sv
FORMAL_028_MODULES := rdc
FORMAL_028_RULES := chformal -assert -remove
FORMAL_103_FILES := $(addprefix $(FORMAL_RTL)/,rdc_pkg.sv rdc_coef_pkg.sv rdc_replay_window.sv rdc_replay_lane.sv rdc_replay.sv)
FORMAL_103_EDITED := $(FORMAL_RTL)/rdc_replay.sv
FORMAL_103_MODULES := rdc_replay
FORMAL_103_CUT := phi_start
FORMAL_103_DIFFER := \.(phi_start|phase|select_offset|select_phase|coefficients|taps|tap_erased)\b|\.g_lane
FORMAL_105_FILES := $(addprefix $(FORMAL_RTL)/,rdc_pkg.sv rdc_predictor.sv)
FORMAL_105_EDITED := $(FORMAL_RTL)/rdc_predictor.sv
FORMAL_105_MODULES := rdc_predictor
FORMAL_105_DIFFER := \.(freq|gap_low|gap_high|field_low|field_high|acc_gap|acc_field)\b
FORMAL_111_FILES := $(addprefix $(FORMAL_RTL)/,rdc_pkg.sv rdc_relock_divider.sv rdc_relock_restore.sv)
FORMAL_111_EDITED := $(addprefix $(FORMAL_RTL)/,rdc_relock_divider.sv rdc_relock_restore.sv)
FORMAL_111_MODULES := rdc_relock_divider rdc_relock_restore
FORMAL_111_DIFFER := divisor_3
FORMAL_s2_020_FILES := $(FORMAL_028_FILES)
FORMAL_s2_020_EDITED := $(FORMAL_RTL)/rdc.sv
FORMAL_s2_020_MODULES := rdc
FORMAL_s2_020_RULES := chformal -assert -remove
# s2_028 inverts a read clock and 010 changes a clock gate, so their proofs
# run with multiclock on and a clock from clock.v, read as Verilog with the
# formal extensions, that gives one edge in every step.
FORMAL_s2_028_VERILOG := formal/clock.v
FORMAL_s2_028_FILES := $(addprefix $(FORMAL_RTL)/,rdc_pkg.sv rdc_predictor.sv rdc_sram_1r1w.sv) $(MACRO_MODELS)
FORMAL_s2_028_EDITED := $(FORMAL_RTL)/rdc_sram_1r1w.sv
FORMAL_s2_028_MODULES := rdc_sram_1r1w
FORMAL_s2_028_RULES := chformal -assert -remove c:original.*
FORMAL_s2_028_DIFFER := \.(rdata_out|phi_snap|freq|gain|gap_low|gap_high|field_low|field_high|acc_gap|acc_field)\b
# The edit of 010 is in rdc.sv, which its miter does not instantiate. The
# miter restates both forms of the drain's gate enable, and the patch shows
# that the edit applies to the 1.2 source without fuzz.
FORMAL_010_VERILOG := formal/clock.v
FORMAL_010_FILES := $(FORMAL_028_FILES)
FORMAL_010_EDITED := $(FORMAL_RTL)/rdc.sv
FORMAL_010_MODULES := rdc
FORMAL_010_DIFFER := \.(enable_held\b|u_drain\.(?!u_queue\.entry))
FORMAL_s2_102_FILES := $(addprefix $(FORMAL_RTL)/,rdc_pkg.sv rdc_relock_pattern.sv rdc_relock_branch.sv rdc_relock_acs.sv \
  rdc_relock_correlator.sv rdc_relock_decide.sv rdc_relock_divider.sv rdc_relock_fit.sv rdc_relock_restore.sv rdc_relock.sv)
FORMAL_s2_102_EDITED := $(FORMAL_RTL)/rdc_relock.sv
FORMAL_s2_102_MODULES := rdc_relock
FORMAL_s2_102_DIFFER := \.check_count\b
FORMAL_s2_108_FILES := $(FORMAL_s2_102_FILES)
FORMAL_s2_108_EDITED := $(addprefix $(FORMAL_RTL)/,rdc_relock_restore.sv rdc_relock.sv)
FORMAL_s2_108_MODULES := rdc_relock rdc_relock_restore
FORMAL_s2_108_DIFFER := \.(from_centre|from_snapshot)\b

formal_empty :=
formal_space := $(formal_empty) $(formal_empty)

FORMAL_TOOLS := yosys sby yosys-smtbmc yices-smt2 python3 patch timeout verilator

check-formal-tools:
	@for tool in $(FORMAL_TOOLS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@yosys -m slang -q -p 'help read_slang' > /dev/null 2>&1 || { echo "missing yosys plugin: slang"; exit 1; }

# $(1) mutant number
define formal_mutant
$(FORMAL_DIR)/$(1)/miter.il $(FORMAL_DIR)/$(1)/miter_bad.il &: $(FORMAL_SOURCE)/patched formal/pair_registers.py formal/cells.sv \
  $(wildcard formal/mutant_$(1)/*) $(FORMAL_$(1)_VERILOG) | check-formal-tools
	rm -rf $(FORMAL_DIR)/$(1) && mkdir -p $(FORMAL_DIR)/$(1)/mutant/rtl
	cp $(FORMAL_$(1)_EDITED) $(FORMAL_DIR)/$(1)/mutant/rtl/
	patch -s --fuzz=0 -p1 -d $(FORMAL_DIR)/$(1)/mutant < formal/mutant_$(1)/mutant.diff
	sed -E -i 's/\b($(subst $(formal_space),|,$(strip $(FORMAL_$(1)_MODULES))))\b/\1_mutant/g' $(FORMAL_DIR)/$(1)/mutant/rtl/*.sv
	for variant in proof bad; do \
	  miter=formal/mutant_$(1)/miter.sv; rules='$(or $(FORMAL_$(1)_RULES),chformal -assert2assume c:original.*)'; \
	  if [ $$$$variant = bad ]; then rules='chformal -assume -remove'; [ -f formal/mutant_$(1)/miter_bad.sv ] && miter=formal/mutant_$(1)/miter_bad.sv; fi; \
	  yosys -m slang -q -l $(FORMAL_DIR)/$(1)/prepare_$$$$variant.log -p "$(if $(FORMAL_$(1)_VERILOG),read_verilog -formal $(FORMAL_$(1)_VERILOG); )read_slang formal/cells.sv $(FORMAL_$(1)_FILES) \
	    $(addprefix $(FORMAL_DIR)/$(1)/mutant/rtl/,$(notdir $(FORMAL_$(1)_EDITED))) $$$$miter --top miter; \
	    chformal -assert -remove c:mutant.*; $$$$rules; chformal -assert -remove c:original.*; prep -top miter; memory_map; opt_clean; async2sync; dffunmap; opt_clean; \
	    write_rtlil $(FORMAL_DIR)/$(1)/raw_$$$$variant.il" || exit 1; \
	done
	formal/pair_registers.py $(FORMAL_DIR)/$(1)/raw_proof.il $(FORMAL_DIR)/$(1)/miter.il miter '$(FORMAL_$(1)_DIFFER)'
	formal/pair_registers.py $(FORMAL_DIR)/$(1)/raw_bad.il $(FORMAL_DIR)/$(1)/miter_bad.il miter '$(FORMAL_$(1)_DIFFER)' 

$(FORMAL_DIR)/$(1)/proof.pass: $(FORMAL_DIR)/$(1)/miter.il formal/mutant_$(1)/proof.sby
	cp formal/mutant_$(1)/proof.sby $(FORMAL_DIR)/$(1)/
	rm -f $$@
	cd $(FORMAL_DIR)/$(1) && timeout $(FORMAL_TIMEOUT) sby -f proof.sby proof > proof.log 2>&1; \
	  status=$$$$?; tail -n 3 proof.log; [ $$$$status -eq 0 ] && grep -q '^PASS' proof_proof/status
	grep -h 'summary: Elapsed\|DONE' $(FORMAL_DIR)/$(1)/proof_proof/logfile.txt | tail -n 2 > $$@

$(FORMAL_DIR)/$(1)/bad.fail: $(FORMAL_DIR)/$(1)/miter_bad.il formal/mutant_$(1)/proof.sby
	cp formal/mutant_$(1)/proof.sby $(FORMAL_DIR)/$(1)/
	rm -f $$@
	cd $(FORMAL_DIR)/$(1) && timeout $(FORMAL_TIMEOUT) sby -f proof.sby bad > bad.log 2>&1; \
	  status=$$$$?; tail -n 3 bad.log; [ $$$$status -ne 124 ] && grep -q '^FAIL' proof_bad/status && ls proof_bad/engine_*/trace*.vcd > /dev/null
	grep -h 'summary: Elapsed\|DONE' $(FORMAL_DIR)/$(1)/proof_bad/logfile.txt | tail -n 2 > $$@
endef

$(foreach mutant,$(FORMAL_MUTANTS),$(eval $(call formal_mutant,$(mutant))))

# STRUCTURE
# Where the miter leaves an output uncompared, every signal of the unit but
# the mutated register must be the same function of the same signals in both
# copies. Each named signal is checked with the others as cut points, which
# covers the multipliers that the miter cannot compare.
FORMAL_STRUCTURE := $(foreach mutant,$(FORMAL_MUTANTS),$(if $(FORMAL_$(mutant)_CUT),$(mutant)))

# $(1) mutant number, $(2) unit module
define formal_structure
$(FORMAL_DIR)/$(1)/structure.pass: $(FORMAL_DIR)/$(1)/miter.il
	rm -f $$@
	yosys -m slang -q -l $(FORMAL_DIR)/$(1)/structure.log -p "read_slang $(FORMAL_$(1)_FILES) \
	  $(addprefix $(FORMAL_DIR)/$(1)/mutant/rtl/,$(notdir $(FORMAL_$(1)_EDITED))); chformal -remove; proc; memory_map; opt_clean; \
	  async2sync; equiv_make $(2) $(2)_mutant equiv; hierarchy -top equiv; equiv_simple; equiv_status" > /dev/null
	grep -h 'Of those cells' $(FORMAL_DIR)/$(1)/structure.log
	unproven=$$$$(grep -h 'Unproven' $(FORMAL_DIR)/$(1)/structure.log | awk '{print $$$$4}' | sed 's/^\\//; s/_gold$$$$//' | sort -u | xargs); \
	  echo "unproven: $$$$unproven"; [ "$$$$unproven" = '$(FORMAL_$(1)_CUT)' ]
	grep -h 'Of those cells' $(FORMAL_DIR)/$(1)/structure.log > $$@
endef

$(foreach mutant,$(FORMAL_STRUCTURE),$(eval $(call formal_structure,$(mutant),$(lastword $(FORMAL_$(mutant)_MODULES)))))

mutant-proofs: check-formal-tools $(foreach mutant,$(FORMAL_MUTANTS),$(FORMAL_DIR)/$(mutant)/proof.pass) \
  $(foreach mutant,$(FORMAL_STRUCTURE),$(FORMAL_DIR)/$(mutant)/structure.pass)
	@for mutant in $(FORMAL_MUTANTS); do printf '%s ' $$mutant; tail -n 1 $(FORMAL_DIR)/$$mutant/proof.pass; done

mutant-proofs-bad: check-formal-tools $(foreach mutant,$(FORMAL_MUTANTS),$(FORMAL_DIR)/$(mutant)/bad.fail)
	@for mutant in $(FORMAL_MUTANTS); do printf '%s ' $$mutant; tail -n 1 $(FORMAL_DIR)/$$mutant/bad.fail; done

# ASSERTIONS IN THE 1.1 BENCH
# The 1.1 sources with the assertion patch alone, through every run of the
# 1.1 bench. A failed assertion fails its run.
.PHONY: assertion-bench

ASSERTION_DIR := $(FORMAL_DIR)/assertion-bench
ASSERTION_RUNS := $(shell python3 -c "import json; print(' '.join(p[len('+test='):] for p in json.load(open('eco/design.json'))['bench']['plusargs']))")

assertion-bench: check-formal-tools $(ECO_SOURCE)/patched eco/1.2/assertions.patch
	rm -rf $(ASSERTION_DIR) && mkdir -p $(ASSERTION_DIR)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(ASSERTION_DIR)/
	patch -s --fuzz=0 -p1 -d $(ASSERTION_DIR) < eco/1.2/assertions.patch
	verilator --binary --timing -j $(THREADS) -Wno-WIDTH -Wno-DECLFILENAME -Wno-fatal --timescale 1ns/1ps --Mdir $(ASSERTION_DIR)/obj \
	  --top-module rdc_tb $(ASSERTION_DIR)/model/rdc_ref_pkg.sv $(ASSERTION_DIR)/tb/rdc_tb.sv $(addprefix $(ASSERTION_DIR)/,$(RTL_FILES)) \
	  $(MACRO_MODELS) $(RESET_RTL_MODELS) > $(ASSERTION_DIR)/build.log 2>&1 || { tail -n 20 $(ASSERTION_DIR)/build.log; false; }
	status=0; for run in $(ASSERTION_RUNS); do \
	  $(ASSERTION_DIR)/obj/Vrdc_tb +test=$$run +period_ns=0.941 > $(ASSERTION_DIR)/$$run.log 2>&1; \
	  if grep '^BENCH' $(ASSERTION_DIR)/$$run.log | tail -n 1 | grep -qx 'BENCH PASS' \
	    && ! grep -q 'Assertion failed\|BENCH FAIL\|%Error' $(ASSERTION_DIR)/$$run.log; \
	  then echo "$$run: pass"; else echo "$$run: FAIL"; grep -m 3 'Assertion failed\|BENCH FAIL\|%Error' $(ASSERTION_DIR)/$$run.log; status=1; fi; \
	done; exit $$status
