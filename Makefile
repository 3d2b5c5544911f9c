NUM_CORES ?= 8
BUILD ?= build
RTL_DIR ?= rtl
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all
MAKEFLAGS += --no-builtin-rules
.SUFFIXES:
.DELETE_ON_ERROR:

BLOCKS := rake
STAGES := synth floorplan place dplace cts route final

.PHONY: all ci-flow FORCE
FORCE:

# BLOCK SOURCES
# A block reads the package and every file whose module it instantiates, searched from its
# own file down. Module and file names are equal, and an instance starts its line.
rtl_files = $(strip $(shell \
  todo=$(1); seen=; \
  while [ -n "$$todo" ]; do \
    set -- $$todo; module=$$1; shift; todo="$$*"; \
    case " $$seen " in (*" $$module "*) continue;; esac; \
    seen="$$seen $$module"; \
    [ -f $(RTL_DIR)/$$module.sv ] || continue; \
    for file in $(RTL_DIR)/*.sv; do \
      name=$$(basename $$file .sv); \
      if grep -Eq "^[[:space:]]*$$name[[:space:]]+(\#|[A-Za-z_])" $(RTL_DIR)/$$module.sv; then todo="$$todo $$name"; fi; \
    done; \
  done; \
  echo $(RTL_DIR)/fld_pkg.sv; \
  for module in $$seen; do echo $(RTL_DIR)/$$module.sv; done))

block_rtl = $(or $($(1)_RTL),$(call rtl_files,$(1)))
check_scripts = flow/lib/gate.tcl flow/lib/abstract.tcl flow/$(1)/targets.tcl
block_inputs = $(filter-out $(call check_scripts,$(1)),$(wildcard flow/$(1)/* flow/lib/*.tcl)) \
  $(wildcard constraints/$(1)_*.sdc) $($(1)_INPUTS)
synth_inputs = flow/$(1)/config.mk $(wildcard constraints/$(1)_*.sdc) $(call block_rtl,$(1)) \
  $(BUILD)/$(1)/stamp/tools.sum $($(1)_NEEDS)
results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
modes = $(or $($(1)_MODES),$(patsubst constraints/$(1)_%.sdc,%,$(wildcard constraints/$(1)_*.sdc)))
slow_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $($(1)_SLOW_LIBS)
stamp = $(BUILD)/$(1)/stamp/$(2).done

tool_versions = { openroad -version; yosys -V; cat $(FLOW_HOME)/scripts/*.tcl $(FLOW_HOME)/platforms/ihp-sg13g2/*.{mk,tcl}; }

# One job in the flow's make: its do-* targets have no prerequisites among them, so under
# 'make -j' the goals of one stage would otherwise run side by side.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
  NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(abspath $(call block_rtl,$(1)))"

# STAGES
previous.floorplan := synth
previous.place := floorplan
previous.dplace := place
previous.cts := dplace
previous.route := cts
previous.final := route

orfs_targets.synth := do-yosys-canonicalize do-yosys do-1_synth
orfs_targets.floorplan := do-floorplan
orfs_targets.place := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
orfs_targets.dplace := do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
orfs_targets.cts := do-cts
orfs_targets.route := do-route
orfs_targets.final := do-finish do-gds

result.synth := 1_synth.odb
result.floorplan := 2_floorplan.odb
result.place := 3_3_place_gp.odb
result.dplace := 3_place.odb
result.cts := 4_cts.odb
result.route := 5_route.odb
result.final := 6_final.gds

# A level may run its own list of stages (LEVEL_STAGES), with its own predecessors
# (LEVEL_previous.STAGE) and results (LEVEL_result.STAGE). A stage with no ORFS targets is
# run by its LEVEL_AFTER.STAGE recipe alone.
stages = $(or $($(1)_STAGES),$(STAGES))
previous_of = $(or $($(1)_previous.$(2)),$(previous.$(2)))
result_of = $(or $($(1)_result.$(2)),$(result.$(2)))

VIEW_STAGE ?= final
view_db.final := 6_final.odb
view_routed.final := 1
view_db.dplace := 3_place.odb
view_routed.dplace := 0

# A stage runs again when the hash of its inputs changes. Synthesis reads the block's
# settings, constraints and RTL, the tools, and the stamps of the blocks it needs. A later
# stage reads the block's flow files, less the scripts of the checks and views, and the
# stamp of the stage before. The .sum file is
# rewritten only when its content differs, so that dates alone never start a stage, and a
# stamp holds the input hash of its stage.
# A level may name the files of each stage (LEVEL_FILES.STAGE), so that a change to a later
# stage's script leaves the earlier stages standing.
stage_inputs = $(if $(call previous_of,$(1),$(2)),$(or $($(1)_FILES.$(2)),$(call block_inputs,$(1))) $(call stamp,$(1),$(call previous_of,$(1),$(2))),$(call synth_inputs,$(1)))

define stage_rules
$(BUILD)/$(1)/stamp/$(2).sum: $(call stage_inputs,$(1),$(2)) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(sort $$(filter-out FORCE,$$^)) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call stamp,$(1),$(2)): $(BUILD)/$(1)/stamp/$(2).sum $(if $(wildcard $(call results,$(1))/$(call result_of,$(1),$(2))),,FORCE)
	$(if $(orfs_targets.$(2)),$$(call orfs,$(1)) $(orfs_targets.$(2)))
	$(value $(1)_AFTER.$(2))
	cp $$< $$@

.PHONY: $(2)-$(1)
$(2)-$(1): $(call stamp,$(1),$(2))
endef

define block_rules
$(BUILD)/$(1)/stamp/tools.sum: FORCE
	@mkdir -p $$(@D)
	@$$(tool_versions) 2>&1 | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# ABSTRACT
# LEF and one Liberty view per corner from the routed database and its parasitics, each
# corner in a session of its own, since with several corners loaded the fast view gets the
# slow corner's clock-to-output. CI, which goes no further than placement, sets
# VIEW_STAGE=dplace for views from the placed database with estimated parasitics.
$(BUILD)/$(1)/stamp/abstract.sum: $(call stamp,$(1),$(VIEW_STAGE)) flow/lib/abstract.tcl flow/lib/extract.tcl FORCE
	@sha256sum $$(filter-out FORCE,$$^) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call stamp,$(1),abstract): $(BUILD)/$(1)/stamp/abstract.sum $(if $(wildcard $(BUILD)/$(1)/abstract/$(1)_typ.lib),,FORCE)
	@mkdir -p $(BUILD)/$(1)/abstract
	for corner in slow:1p08V_125C fast:1p32V_m40C typ:1p20V_25C; do \
	  ABSTRACT_DESIGN=$(call results,$(1))/$(view_db.$(VIEW_STAGE)) ABSTRACT_ROUTED=$(view_routed.$(VIEW_STAGE)) ABSTRACT_SDC=constraints/$(1)_func.sdc \
	  ABSTRACT_CORNER=$$$${corner%%:*} ABSTRACT_LIBS=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$$$${corner%%:*}_$$$${corner#*:}.lib \
	  ABSTRACT_DIR=$(BUILD)/$(1)/abstract FLOW_LIB_DIR=$(CURDIR)/flow/lib SCAN_ENABLE_FREE=1 \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/lib/abstract.tcl > $(BUILD)/$(1)/abstract/$$$${corner%%:*}.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/abstract/$$$${corner%%:*}.log; exit 1; }; \
	done
	cp $$< $$@

.PHONY: abstract-$(1)
abstract-$(1): $(call stamp,$(1),abstract)

# CHECKS
# The gate reads each mode's constraints on the global placement, the floorplan check holds
# it to the level's targets, and early sign-off reads the copy under ci/.
$(BUILD)/$(1)/ci/placed.odb: $(call stamp,$(1),place)
	@mkdir -p $$(@D)
	cp $(call results,$(1))/3_3_place_gp.odb $$@

.PHONY: gate-$(1) check-floorplan-$(1)
gate-$(1): $(call stamp,$(1),place)
	@mkdir -p $(BUILD)/$(1)/checks
	for mode in $(call modes,$(1)); do \
	  GATE_DESIGN=$(call results,$(1))/3_3_place_gp.odb GATE_SDC=constraints/$(1)_$$$$mode.sdc \
	  GATE_LIBS="$(call slow_libs,$(1))" \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/lib/gate.tcl > $(BUILD)/$(1)/checks/gate_$$$$mode.log 2>&1 \
	  || { grep -E '^FAIL|failures' $(BUILD)/$(1)/checks/gate_$$$$mode.log; exit 1; }; \
	  tail -1 $(BUILD)/$(1)/checks/gate_$$$$mode.log; \
	done

check-floorplan-$(1): $(call stamp,$(1),place)
	@mkdir -p $(BUILD)/$(1)/checks
	CHECK_DESIGN=$(call results,$(1))/$(or $(CHECK_STAGE),3_3_place_gp).odb CHECK_TARGETS=flow/$(1)/targets.tcl \
	  CHECK_CONFIG=flow/$(1)/config.mk openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(BUILD)/$(1)/checks/floorplan.log 2>&1 || { grep -E '^(PASS|FAIL)' $(BUILD)/$(1)/checks/floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL)|passed' $(BUILD)/$(1)/checks/floorplan.log

.PHONY: clean-$(1)
clean-$(1):
	rm -rf $(BUILD)/$(1)
endef

# The top level adds itself to BLOCKS here, with its own settings.
-include flow/yser_fld.mk

all: $(foreach block,$(BLOCKS),final-$(block)) abstract-rake

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))
$(foreach block,$(BLOCKS),$(foreach stage,$(call stages,$(block)),$(eval $(call stage_rules,$(block),$(stage)))))

# CI
# The floorplan check must also be seen to fail on a floorplan that breaks its targets.
.PHONY: check-floorplan-bad
check-floorplan-bad:
	@mkdir -p $(BUILD)/checks
	@if CHECK_DESIGN=tests/cases/floorplan_bad.def CHECK_TARGETS=flow/rake/targets.tcl \
	  CHECK_CONFIG=flow/rake/config.mk openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(BUILD)/checks/floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a floorplan that breaks its targets"; exit 1; fi
	@grep -E '^(PASS|FAIL)' $(BUILD)/checks/floorplan_bad.log
	@grep -q '^FAIL pins: .*rd_valid on left' $(BUILD)/checks/floorplan_bad.log
	@grep -q '^FAIL scan: ' $(BUILD)/checks/floorplan_bad.log
	@grep -q '^FAIL macros: ' $(BUILD)/checks/floorplan_bad.log
	@echo "tests/cases/floorplan_bad.def fails the floorplan check, as it must"

ci-flow: gate-rake check-floorplan-rake check-floorplan-bad $(BUILD)/rake/ci/placed.odb

# SIGN-OFF
# Every level to GDS, the sign-off command on each level and on the changed chip, and the
# project's own checks, each of which is also run on an input that it must fail. Each step
# waits only for the results that it reads, so that 'make -j3 signoff' runs independent
# steps side by side (the flows keep NUM_CORES threads; sign-off runs take SIGNOFF_JOBS). A
# failing step does not stop the others: each writes its log and exit status under
# build/signoff_steps, and the target fails at the end if any step failed or did not run,
# or if a chip's sign-off run ended short of SIGNOFF PASS (steps_verdict below).
include scripts/own.mk scripts/sim.mk scripts/gds.mk scripts/antenna.mk scripts/handoff.mk
include scripts/bench.mk

SIGNOFF_JOBS ?= $(NUM_CORES)
# SIGNOFF_RECORD=1 renews runs/signoff.csv from each sign-off run, after a change that
# moves the main figures.
SIGNOFF_RECORD ?=
signoff_run = signoff run $(1) -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RECORD),--record) --out $(2)
STEPS_DIR = $(BUILD)/signoff_steps
sub_make = $(MAKE) --no-print-directory

# $(call step_rule,step): runs step_cmd.STEP after step_deps.STEP, keeping its status.
define step_rule
.PHONY: step-$(1)
step-$(1): $(step_deps.$(1))
	@mkdir -p $(STEPS_DIR)
	@rm -f $(STEPS_DIR)/$(1).status
	@echo "step $(1): started at $$$$(date -u +%H:%M:%S)"
	@start=$$$$(date +%s); status=0; \
	{ $$(step_cmd.$(1)); } > $(STEPS_DIR)/$(1).log 2>&1 || status=$$$$?; \
	echo $$$$status > $(STEPS_DIR)/$(1).status; \
	echo "step $(1): exit $$$$status after $$$$(( $$$$(date +%s) - start )) s, log $(STEPS_DIR)/$(1).log"; \
	grep -E '^(PASS|FAIL|SIGNOFF )' $(STEPS_DIR)/$(1).log | tail -12 | sed 's/^/  /' || true
endef

# $(call steps_verdict,steps): one line a step. A sign-off step (signoff-*) shows the last
# SIGNOFF line of its log, an own check pass or FAIL, followed by that line if its log has
# one. The target fails unless every step exited 0 and every sign-off step ended SIGNOFF
# PASS, or SIGNOFF PARTIAL for the --only runs of PARTIAL_STEPS: a chip that ended SIGNOFF
# OPEN is not signed off, although its run exited 0.
steps_verdict = failed=0; \
  for step in $(1); do \
    status=$$(cat $(STEPS_DIR)/$$step.status 2>/dev/null || echo missing); \
    verdict=$$(grep -E '^SIGNOFF ' $(STEPS_DIR)/$$step.log 2>/dev/null | tail -1 || true); \
    ok=$$([ "$$status" = 0 ] && echo 1 || echo 0); \
    case $$step in \
      (signoff-*) [ -n "$$verdict" ] || { verdict="FAIL (no SIGNOFF line)"; ok=0; }; \
        case "$$verdict" in \
          ("SIGNOFF PASS "*) ;; \
          ("SIGNOFF PARTIAL "*) case " $(PARTIAL_STEPS) " in (*" $$step "*) ;; (*) ok=0;; esac;; \
          (*) ok=0;; \
        esac;; \
    esac; \
    if [ "$$status" = missing ]; then line="FAIL (missing)"; \
    else \
      case $$step in \
        (signoff-*) line="$$verdict$$([ "$$status" = 0 ] || echo " (exit $$status)")";; \
        (*) line="$$([ "$$status" = 0 ] && echo pass || echo "FAIL ($$status)")$${verdict:+, $$verdict}";; \
      esac; \
    fi; \
    printf '%-36s %s\n' $$step "$$line"; \
    [ "$$ok" = 1 ] || failed=$$((failed + 1)); \
  done; \
  [ $$failed = 0 ] || echo "$$failed of $(words $(1)) steps failed or are not signed off"; \
  exit $$((failed > 0))

# Sign-off of each level.
step_deps.signoff-rake = final-rake
step_cmd.signoff-rake = $(call signoff_run,signoff/rake.toml,$(BUILD)/signoff/rake)
# The top's lvs and levels items read the rake's own finished run: a top run that started
# while the rake's ran again found none and reported lvs in error (yser_fld-signoff-10).
step_deps.signoff-yser_fld = all gds-yser_fld step-signoff-rake
step_cmd.signoff-yser_fld = $(call signoff_run,signoff/yser_fld.toml,$(BUILD)/signoff/yser_fld)

# Own checks. Flat timing, the sample clock and the failing inputs of
# the timing checks read the netlists and parasitics that the sign-off runs export.
OWN_CHECKS := own-flat-timing own-clock-sample own-utilization own-top-layer own-scan-shift own-scan-shift-rake own-xprop \
  own-antenna-strict-rake own-antenna-strict-yser_fld own-time-base own-modes-xprop own-reset-bypass
OWN_BAD_CHECKS := own-checks-bad own-sim-bad antenna-strict-bad own-time-base-bad own-modes-xprop-bad own-reset-bypass-bad
step_deps.own-flat-timing = step-signoff-yser_fld step-signoff-rake
step_deps.own-clock-sample = step-signoff-yser_fld abstract-rake
step_deps.own-utilization = final-yser_fld final-rake
step_deps.own-top-layer = final-yser_fld
step_deps.own-scan-shift = final-yser_fld final-rake
step_deps.own-scan-shift-rake = final-rake
step_deps.own-xprop = synth-yser_fld final-rake
step_deps.own-antenna-strict-rake = final-rake
step_deps.own-antenna-strict-yser_fld = gds-yser_fld
step_deps.own-checks-bad = step-signoff-yser_fld step-signoff-rake
step_deps.own-sim-bad = synth-yser_fld final-rake
step_deps.antenna-strict-bad =
step_deps.own-time-base =
step_deps.own-time-base-bad =
step_deps.own-modes-xprop = final-yser_fld final-rake
step_deps.own-modes-xprop-bad = final-yser_fld final-rake
step_deps.own-reset-bypass =
step_deps.own-reset-bypass-bad =
$(foreach check,$(OWN_CHECKS) $(OWN_BAD_CHECKS),$(eval step_cmd.$(check) = $$(sub_make) $(check)))

# The kit's extra DRC rules on the sealed GDS, in a run of its own. Being an --only run, it
# ends SIGNOFF PARTIAL at best. It takes about an hour and up to 10 GB in its parallel
# KLayout runs, and starts with the GDS, beside the top's sign-off run.
PARTIAL_STEPS := signoff-yser_fld_extra
step_deps.signoff-yser_fld_extra = gds-yser_fld
step_cmd.signoff-yser_fld_extra = signoff run signoff/yser_fld_extra.toml --only drc -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/yser_fld_extra

# The whole testbench on the RTL, and the defect runs on the RTL before their mends.
step_deps.bench =
step_deps.bench-bad =
$(foreach check,bench bench-bad,$(eval step_cmd.$(check) = $$(sub_make) $(check)))

# The hand-off constraints, written out so that they load without the sign-off command.
step_deps.handoff-sdc = step-signoff-yser_fld step-signoff-rake
step_deps.handoff-sdc-bad =
$(foreach check,handoff-sdc handoff-sdc-bad,$(eval step_cmd.$(check) = $$(sub_make) $(check)))

LEVEL_STEPS := signoff-rake signoff-yser_fld
OWN_STEPS := $(OWN_CHECKS) $(OWN_BAD_CHECKS)
BENCH_STEPS := bench bench-bad
HANDOFF_STEPS := handoff-sdc handoff-sdc-bad
SIGNOFF_STEPS := $(LEVEL_STEPS) $(OWN_STEPS) $(BENCH_STEPS) $(HANDOFF_STEPS) $(PARTIAL_STEPS)
$(foreach step,$(SIGNOFF_STEPS),$(eval $(call step_rule,$(step))))

.PHONY: signoff signoff-levels signoff-own
# The layouts come first among the prerequisites, so that under make -j the short steps of
# their stage chain take each free job before a long sign-off step does.
signoff: all gds-yser_fld $(addprefix step-,$(SIGNOFF_STEPS))
	@$(call steps_verdict,$(SIGNOFF_STEPS))

signoff-levels: $(addprefix step-,$(LEVEL_STEPS))
	@$(call steps_verdict,$(LEVEL_STEPS))

signoff-own: $(addprefix step-,$(OWN_STEPS))
	@$(call steps_verdict,$(OWN_STEPS))
