# DECISION-POINT ECO ON THE CLOSED CHANGED CHIP
# The decision-point RTL (decision-rtl) is synthesized as a variant of the top, and its changed
# cones go into the closed database of the pilot-filter chip, which is then routed, repaired,
# finished and sealed as that chip was. The pilot-filter chip's own results stay as they are.
DECISION_RESULTS = $(BUILD)/yser_fld/results/ihp-sg13g2/yser_fld/decision
DECISION_LOGS = $(BUILD)/yser_fld/logs/ihp-sg13g2/yser_fld/decision
DECISION_REPORTS = $(BUILD)/yser_fld/reports/ihp-sg13g2/yser_fld/decision
DECISION_STAMPS = $(BUILD)/yser_fld/stamp/decision
DECISION_UNITS = u_combiner.
# The register pin whose function the patch changes (decision-changed proves the rest equal).
DECISION_CHANGED = u_combiner.decide*/D
DECISION_RTL = $(patsubst $(RTL_DIR)/%,$(decision_rtl)/%,$(yser_fld_RTL))
# The ECO's layout steps lie on the release build's critical path, after every other flow
# stage has ended, so they take more threads than the other flows. Pinned, as every flow's
# count is, so that a run repeats exactly.
DECISION_CORES ?= 12

# $(call decision_sum,step,inputs): the step's input hash, rewritten only when it changes
define decision_sum
$(DECISION_STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D) $(DECISION_RESULTS) $(DECISION_LOGS) $(DECISION_REPORTS)
	@sha256sum $$(sort $$(filter-out FORCE,$$^)) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call decision_step,script,mode,input,output,log,more settings)
decision_step = $(yser_fld_ECO) ECO_REPAIR=size $(6) ECO_MODE=$(2) ECO_SDC=$(or $(wildcard eco/yser_fld_$(2).sdc),constraints/yser_fld_$(2).sdc) \
  ECO_REPORT=$(DECISION_REPORTS)/timing_eco.rpt ECO_CLOCKS=$(DECISION_RESULTS)/eco_clocks.txt \
  ECO_IN=$(DECISION_RESULTS)/$(3) ECO_OUT=$(DECISION_RESULTS)/$(4) \
  openroad -exit -no_init -threads $(DECISION_CORES) $(1) > $(DECISION_LOGS)/$(5).log 2>&1 \
  || { tail -20 $(DECISION_LOGS)/$(5).log; exit 1; }

decision_route_rounds = for round in 1 2 3 4; do \
    $(call decision_step,flow/yser_fld/eco_route.tcl,func,$(1),$(2),$(3)_detail_$$round,SCAN_ENABLE_FREE=1 ECO_ROUTE_STEP=detail ECO_ROUND=$$round ECO_ROUNDS=4); \
    if [ -f $(DECISION_RESULTS)/$(2) ]; then break; fi; \
  done && test -f $(DECISION_RESULTS)/$(2)

# $(call decision_route,input,output,log): global and detailed routing of the changed nets
decision_route = cp $(DECISION_RESULTS)/$(1) $(DECISION_RESULTS)/$(1:.odb=_route.odb) && \
  rm -f $(DECISION_RESULTS)/$(2) && \
  $(call decision_step,flow/yser_fld/eco_route.tcl,func,$(1:.odb=_route.odb),$(2),$(3)_global,SCAN_ENABLE_FREE=1 ECO_ROUTE_STEP=global) && \
  $(call decision_route_rounds,$(1:.odb=_route.odb),$(2),$(3))

# SYNTHESIS
# The registers take the pilot-filter chip's instance names (eco/register_names.py), which
# sign-off's equivalence check pairs them by.
$(eval $(call decision_sum,synth,$(decision_root)/stamp/rtl.done flow/yser_fld/config.mk $(wildcard constraints/yser_fld_*.sdc) \
  $(BUILD)/yser_fld/stamp/tools.sum $(yser_fld_NEEDS) $(ECO_STAMPS)/synth.done eco/register_names.py))
$(DECISION_STAMPS)/synth.done: $(DECISION_STAMPS)/synth.sum
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/yser_fld/config.mk \
	  WORK_HOME=$(CURDIR)/$(BUILD)/yser_fld FLOW_VARIANT=decision NUM_CORES=$(NUM_CORES) \
	  VERILOG_FILES="$(abspath $(DECISION_RTL))" do-yosys-canonicalize do-yosys do-1_synth
	python3 eco/register_names.py --frozen $(ECO_RESULTS)/1_2_yosys.v --netlist $(DECISION_RESULTS)/1_2_yosys.v
	cp $< $@

# CONES
$(eval $(call decision_sum,plan,$(DECISION_STAMPS)/synth.done $(ECO_STAMPS)/final.done eco/cones.py))
$(DECISION_STAMPS)/plan.done: $(DECISION_STAMPS)/plan.sum decision-changed
	python3 eco/cones.py --frozen $(ECO_RESULTS)/1_2_yosys.v --patched $(DECISION_RESULTS)/1_2_yosys.v \
	  --final $(ECO_RESULTS)/6_final.v $(addprefix --lib ,$(ECO_LIBS)) $(addprefix --unit ,$(DECISION_UNITS)) \
	  $(addprefix --changed ,$(DECISION_CHANGED)) \
	  --prefix decision --named-only --out $(DECISION_RESULTS)/eco_plan.tcl | tee $(DECISION_REPORTS)/cones.txt
	cp $< $@

# NEW CONES IN THE CLOSED DATABASE
$(eval $(call decision_sum,apply,$(DECISION_STAMPS)/plan.done eco/apply.tcl flow/yser_fld/clock_lengths.tcl))
$(DECISION_STAMPS)/apply.done: $(DECISION_STAMPS)/apply.sum
	ECO_IN=$(ECO_RESULTS)/6_final.odb ECO_OUT=$(DECISION_RESULTS)/5_1_eco_apply.odb \
	  ECO_PLAN=$(DECISION_RESULTS)/eco_plan.tcl ECO_REPORT=$(DECISION_REPORTS)/apply.txt \
	  ECO_CLOCKS=$(DECISION_RESULTS)/eco_clocks.txt YSER_FLD_DIR=$(CURDIR)/flow/yser_fld \
	  openroad -exit -no_init -threads $(DECISION_CORES) eco/apply.tcl > $(DECISION_LOGS)/5_1_eco_apply.log 2>&1 \
	  || { tail -20 $(DECISION_LOGS)/5_1_eco_apply.log; exit 1; }
	cat $(DECISION_REPORTS)/apply.txt
	cp $< $@

# REPEATERS
# A new net that runs farther than DECISION_REPEAT_UM from its driver gets a buffer beside the
# driver (eco/decision/repeaters.tcl).
DECISION_REPEAT_UM ?= 300
$(eval $(call decision_sum,repeat,$(DECISION_STAMPS)/apply.done eco/decision/repeaters.tcl))
$(DECISION_STAMPS)/repeat.done: $(DECISION_STAMPS)/repeat.sum
	ECO_IN=$(DECISION_RESULTS)/5_1_eco_apply.odb ECO_OUT=$(DECISION_RESULTS)/5_1_eco_repeat.odb \
	  ECO_PREFIX=decision ECO_REPEAT_UM=$(DECISION_REPEAT_UM) ECO_REPORT=$(DECISION_REPORTS)/repeaters.txt \
	  openroad -exit -no_init -threads $(DECISION_CORES) eco/decision/repeaters.tcl > $(DECISION_LOGS)/5_1_eco_repeat.log 2>&1 \
	  || { tail -20 $(DECISION_LOGS)/5_1_eco_repeat.log; exit 1; }
	cat $(DECISION_REPORTS)/repeaters.txt
	cp $< $@

# ROUTING AND TIMING
# As for the pilot-filter chip (eco/layout.mk): the changed nets are routed, the routed
# database is resized on extracted parasitics in both modes, and the nets that the repair
# changed are routed again, in two passes.
$(eval $(call decision_sum,route,$(DECISION_STAMPS)/repeat.done $(yser_fld_FILES.eco) $(wildcard eco/yser_fld_*.sdc)))
$(DECISION_STAMPS)/route.done: $(DECISION_STAMPS)/route.sum
	rm -f $(DECISION_REPORTS)/timing_eco.rpt $(DECISION_RESULTS)/5_route.odb
	$(call decision_route,5_1_eco_repeat.odb,5_3_eco_routed.odb,5_2_eco)
	$(call decision_step,flow/yser_fld/eco_extract.tcl,func,5_3_eco_routed.odb,,5_4_eco_func_rcx,SCAN_ENABLE_FREE=1 ECO_SPEF=$(DECISION_RESULTS)/5_4_eco_func.spef)
	$(call decision_step,flow/yser_fld/timing_eco.tcl,func,5_3_eco_routed.odb,5_4_eco_func.odb,5_4_eco_func,SCAN_ENABLE_FREE=1 ECO_SPEF=$(DECISION_RESULTS)/5_4_eco_func.spef)
	$(call decision_step,flow/yser_fld/eco_extract.tcl,shift,5_4_eco_func.odb,,5_5_eco_shift_rcx,ECO_SPEF=$(DECISION_RESULTS)/5_5_eco_shift.spef)
	$(call decision_step,flow/yser_fld/timing_eco.tcl,shift,5_4_eco_func.odb,5_5_eco_shift.odb,5_5_eco_shift,ECO_SPEF=$(DECISION_RESULTS)/5_5_eco_shift.spef)
	$(call decision_route,5_5_eco_shift.odb,5_route.odb,5_6_eco)
	cp $(ECO_RESULTS)/5_route.sdc $(DECISION_RESULTS)/5_route.sdc
	cp $< $@

# FINISH AND SEAL
$(eval $(call decision_sum,final,$(DECISION_STAMPS)/route.done $(yser_fld_FILES.final)))
$(DECISION_STAMPS)/final.done: $(DECISION_STAMPS)/final.sum
	$(call orfs,yser_fld) NUM_CORES=$(DECISION_CORES) FLOW_VARIANT=decision do-finish do-gds
	cp $< $@

DECISION_GDS_DIR = $(BUILD)/yser_fld/gds_decision
$(eval $(call seal_fill_rules,$(DECISION_STAMPS)/final.done,$(DECISION_RESULTS),$(DECISION_GDS_DIR)))

# The except list of sign-off's frozen placement (signoff/yser_fld_eco2.toml includes it),
# against the pilot-filter chip's final database.
DECISION_FROZEN_EXCEPT = $(DECISION_RESULTS)/frozen_except.toml
$(DECISION_FROZEN_EXCEPT): $(DECISION_STAMPS)/final.done eco/frozen_except.tcl
	rm -f $@
	@FROZEN_START=$(ECO_RESULTS)/6_final.odb FROZEN_FINAL=$(DECISION_RESULTS)/6_final.odb \
	  ECO_REMOVED=$(DECISION_RESULTS)/5_1_eco_apply.odb.removed EXCEPT_OUT=$@ \
	  openroad -no_init -exit eco/frozen_except.tcl > $(DECISION_LOGS)/frozen_except.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(DECISION_LOGS)/frozen_except.log; \
	  test $$status -eq 0 && tail -1 $(DECISION_LOGS)/frozen_except.log | grep -q '^PASS' || { rm -f $@; exit 1; }

.PHONY: decision-synth decision-plan decision-apply decision-repeat decision-route decision-final decision-gds
decision-synth: $(DECISION_STAMPS)/synth.done
decision-plan: $(DECISION_STAMPS)/plan.done
decision-apply: $(DECISION_STAMPS)/apply.done
decision-repeat: $(DECISION_STAMPS)/repeat.done
decision-route: $(DECISION_STAMPS)/route.done
decision-final: $(DECISION_STAMPS)/final.done $(DECISION_FROZEN_EXCEPT)
decision-gds: $(DECISION_GDS_DIR)/yser_fld.gds

# MACRO PLACEMENT
# Every macro and pad of the pilot-filter chip stays in place.
decision-macro-frozen: $(DECISION_STAMPS)/final.done
	@mkdir -p $(BUILD)/own_decision/macro_frozen
	@FROZEN_START=$(ECO_RESULTS)/6_final.odb FROZEN_FINAL=$(DECISION_RESULTS)/6_final.odb \
	  openroad -no_init -exit scripts/macro_frozen.tcl > $(BUILD)/own_decision/macro_frozen/check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(BUILD)/own_decision/macro_frozen/check.log; \
	  test $$status -eq 0 && tail -1 $(BUILD)/own_decision/macro_frozen/check.log | grep -q '^PASS'

# SIGN-OFF OF THE DECISION-POINT CHIP
# The project's own checks on its layout, in folders of their own, as for the pilot-filter
# chip (ECO_OWN).
DECISION_OWN = OWN_DIR=$(BUILD)/own_decision OWN_TOP_SIGNOFF=$(BUILD)/signoff/yser_fld_eco2 OWN_SDC_DIR=eco \
  OWN_TOP_DB=$(DECISION_RESULTS)/6_final.odb SIM_TOP_NETLIST=$(DECISION_RESULTS)/6_final.v \
  SIM_XPROP_NETLIST=$(DECISION_RESULTS)/1_2_yosys.v ANTENNA_DIR=$(BUILD)/antenna_decision \
  ANTENNA_TOP_GDS=$(DECISION_GDS_DIR)/yser_fld.gds SIM_RTL_DIR=$(decision_rtl)
DECISION_OWN_CHECKS := $(ECO_OWN_CHECKS)

.PHONY: decision-macro-frozen

# HAND-OFF OF THE DECISION-POINT CHIP
# The chip that ships: its views and pad list, from its results and its sign-off run.
DECISION_HANDOFF = HANDOFF_DIR=$(BUILD)/handoff_decision HANDOFF_TOP_RESULTS=$(DECISION_RESULTS) \
  HANDOFF_TOP_SIGNOFF=$(BUILD)/signoff/yser_fld_eco2 HANDOFF_GDS=$(DECISION_GDS_DIR)/yser_fld.gds

.PHONY: handoff-decision pad-list-decision
handoff-decision: $(ECO_FUNC_SDC)
	$(MAKE) --no-print-directory $(DECISION_HANDOFF) HANDOFF_FUNC_SDC=$(ECO_FUNC_SDC) handoff

pad-list-decision: $(ECO_FUNC_SDC)
	$(MAKE) --no-print-directory $(DECISION_HANDOFF) HANDOFF_FUNC_SDC=$(ECO_FUNC_SDC) pad-list
