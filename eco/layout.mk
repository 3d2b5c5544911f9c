# PILOT-FILTER ECO ON THE CLOSED TOP
# The patched RTL (eco-rtl) is synthesized as a variant of the top, its changed cones go
# into the closed database, and the result is routed, repaired, finished and sealed like the
# frozen chip. Each step runs again when the content of its inputs changes.
ECO_RESULTS = $(BUILD)/yser_fld/results/ihp-sg13g2/yser_fld/eco
ECO_LOGS = $(BUILD)/yser_fld/logs/ihp-sg13g2/yser_fld/eco
ECO_REPORTS = $(BUILD)/yser_fld/reports/ihp-sg13g2/yser_fld/eco
ECO_STAMPS = $(BUILD)/yser_fld/stamp/eco
ECO_UNITS = u_pilot_est.
# The register pins whose function the patch changes (eco-changed proves the rest equal).
ECO_CHANGED = $(addprefix u_pilot_est.,$(addsuffix */D,weight_store_ noise pair signal square_in \
  ram_addr ram_din ram_men ram_ren ram_wen))
ECO_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(YSER_FLD_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) \
  $(BUILD)/rake/abstract/rake_slow.lib
ECO_RTL = $(patsubst $(RTL_DIR)/%,$(BUILD)/eco/rtl/%,$(yser_fld_RTL))

# $(call eco_sum,step,inputs): the step's input hash, rewritten only when it changes
define eco_sum
$(ECO_STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D) $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	@sha256sum $$(sort $$(filter-out FORCE,$$^)) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call eco_step,script,mode,input,output,log,more settings)
eco_step = $(yser_fld_ECO) ECO_REPAIR=size $(6) ECO_MODE=$(2) ECO_SDC=$(or $(wildcard eco/yser_fld_$(2).sdc),constraints/yser_fld_$(2).sdc) \
  ECO_REPORT=$(ECO_REPORTS)/timing_eco.rpt ECO_CLOCKS=$(ECO_RESULTS)/eco_clocks.txt \
  ECO_IN=$(ECO_RESULTS)/$(3) ECO_OUT=$(ECO_RESULTS)/$(4) \
  openroad -exit -no_init -threads $(NUM_CORES) $(1) > $(ECO_LOGS)/$(5).log 2>&1 \
  || { tail -20 $(ECO_LOGS)/$(5).log; exit 1; }

# SYNTHESIS
# The patched netlist's registers take the frozen synthesis's instance names
# (eco/register_names.py), which sign-off's equivalence check pairs them by.
$(eval $(call eco_sum,synth,$(BUILD)/eco/stamp/rtl.done flow/yser_fld/config.mk $(wildcard constraints/yser_fld_*.sdc) \
  $(BUILD)/yser_fld/stamp/tools.sum $(yser_fld_NEEDS) $(call stamp,yser_fld,synth) eco/register_names.py))
$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.sum
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/yser_fld/config.mk \
	  WORK_HOME=$(CURDIR)/$(BUILD)/yser_fld FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES) \
	  VERILOG_FILES="$(abspath $(ECO_RTL))" do-yosys-canonicalize do-yosys do-1_synth
	python3 eco/register_names.py --frozen $(call results,yser_fld)/1_2_yosys.v --netlist $(ECO_RESULTS)/1_2_yosys.v
	cp $< $@

# CONES
$(eval $(call eco_sum,plan,$(ECO_STAMPS)/synth.done $(call stamp,yser_fld,final) eco/cones.py))
$(ECO_STAMPS)/plan.done: $(ECO_STAMPS)/plan.sum eco-changed
	python3 eco/cones.py --frozen $(call results,yser_fld)/1_2_yosys.v --patched $(ECO_RESULTS)/1_2_yosys.v \
	  --final $(call results,yser_fld)/6_final.v $(addprefix --lib ,$(ECO_LIBS)) $(addprefix --unit ,$(ECO_UNITS)) \
	  $(addprefix --changed ,$(ECO_CHANGED)) \
	  --out $(ECO_RESULTS)/eco_plan.tcl | tee $(ECO_REPORTS)/cones.txt
	cp $< $@

# NEW CONES IN THE CLOSED DATABASE
$(eval $(call eco_sum,apply,$(ECO_STAMPS)/plan.done eco/apply.tcl flow/yser_fld/clock_lengths.tcl))
$(ECO_STAMPS)/apply.done: $(ECO_STAMPS)/apply.sum
	ECO_IN=$(call results,yser_fld)/6_final.odb ECO_OUT=$(ECO_RESULTS)/5_1_eco_apply.odb \
	  ECO_PLAN=$(ECO_RESULTS)/eco_plan.tcl ECO_REPORT=$(ECO_REPORTS)/apply.txt \
	  ECO_CLOCKS=$(ECO_RESULTS)/eco_clocks.txt YSER_FLD_DIR=$(CURDIR)/flow/yser_fld \
	  openroad -exit -no_init -threads $(NUM_CORES) eco/apply.tcl > $(ECO_LOGS)/5_1_eco_apply.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/5_1_eco_apply.log; exit 1; }
	cat $(ECO_REPORTS)/apply.txt
	cp $< $@

# The except list of sign-off's frozen placement (signoff/yser_fld_eco.toml includes the
# file): the cells that the sweep removed and those that the repair resized and the
# legaliser moved (eco/frozen_except.tcl). Any other moved cell fails sign-off.
ECO_FROZEN_EXCEPT = $(ECO_RESULTS)/frozen_except.toml
$(ECO_FROZEN_EXCEPT): $(ECO_STAMPS)/final.done eco/frozen_except.tcl
	rm -f $@
	@FROZEN_START=$(call results,yser_fld)/6_final.odb FROZEN_FINAL=$(ECO_RESULTS)/6_final.odb \
	  ECO_REMOVED=$(ECO_RESULTS)/5_1_eco_apply.odb.removed EXCEPT_OUT=$@ \
	  openroad -no_init -exit eco/frozen_except.tcl > $(ECO_LOGS)/frozen_except.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(ECO_LOGS)/frozen_except.log; \
	  test $$status -eq 0 && tail -1 $(ECO_LOGS)/frozen_except.log | grep -q '^PASS' || { rm -f $@; exit 1; }

# ROUTING AND TIMING
# The changed nets are routed, the routed database is repaired on extracted parasitics in
# both modes, and the nets that the repair changed are routed again, in two passes as the
# frozen chip's timing ECO. The repair only resizes cells (ECO_REPAIR=size), so that every
# net keeps its extracted load through it: a repair that also buffered judged its new nets
# on estimates far lighter than their routes (+0.127 ns estimated, -3.209 ns routed,
# yser_fld-pilot-2), while sizing alone on that database read +0.156 ns estimated and
# +0.178 ns routed (yser_fld-pilot-3). The fanout buffers go in with the cones (apply.tcl).
eco_route_rounds = for round in 1 2 3 4; do \
    $(call eco_step,flow/yser_fld/eco_route.tcl,func,$(1),$(2),$(3)_detail_$$round,SCAN_ENABLE_FREE=1 ECO_ROUTE_STEP=detail ECO_ROUND=$$round ECO_ROUNDS=4); \
    if [ -f $(ECO_RESULTS)/$(2) ]; then break; fi; \
  done && test -f $(ECO_RESULTS)/$(2)

$(eval $(call eco_sum,route,$(ECO_STAMPS)/apply.done $(yser_fld_FILES.eco) $(wildcard eco/yser_fld_*.sdc)))
$(ECO_STAMPS)/route.done: $(ECO_STAMPS)/route.sum
	rm -f $(ECO_REPORTS)/timing_eco.rpt
	cp $(ECO_RESULTS)/5_1_eco_apply.odb $(ECO_RESULTS)/5_2_eco_route.odb
	rm -f $(ECO_RESULTS)/5_3_eco_routed.odb $(ECO_RESULTS)/5_route.odb
	$(call eco_step,flow/yser_fld/eco_route.tcl,func,5_2_eco_route.odb,5_3_eco_routed.odb,5_2_eco_global,SCAN_ENABLE_FREE=1 ECO_ROUTE_STEP=global)
	$(call eco_route_rounds,5_2_eco_route.odb,5_3_eco_routed.odb,5_2_eco)
	$(call eco_step,flow/yser_fld/eco_extract.tcl,func,5_3_eco_routed.odb,,5_4_eco_func_rcx,SCAN_ENABLE_FREE=1 ECO_SPEF=$(ECO_RESULTS)/5_4_eco_func.spef)
	$(call eco_step,flow/yser_fld/timing_eco.tcl,func,5_3_eco_routed.odb,5_4_eco_func.odb,5_4_eco_func,SCAN_ENABLE_FREE=1 ECO_SPEF=$(ECO_RESULTS)/5_4_eco_func.spef)
	$(call eco_step,flow/yser_fld/eco_extract.tcl,shift,5_4_eco_func.odb,,5_5_eco_shift_rcx,ECO_SPEF=$(ECO_RESULTS)/5_5_eco_shift.spef)
	$(call eco_step,flow/yser_fld/timing_eco.tcl,shift,5_4_eco_func.odb,5_5_eco_shift.odb,5_5_eco_shift,ECO_SPEF=$(ECO_RESULTS)/5_5_eco_shift.spef)
	cp $(ECO_RESULTS)/5_5_eco_shift.odb $(ECO_RESULTS)/5_6_eco_route.odb
	rm -f $(ECO_RESULTS)/5_6_eco_routed.odb
	$(call eco_step,flow/yser_fld/eco_route.tcl,func,5_6_eco_route.odb,5_6_eco_routed.odb,5_6_eco_global,SCAN_ENABLE_FREE=1 ECO_ROUTE_STEP=global)
	$(call eco_route_rounds,5_6_eco_route.odb,5_6_eco_routed.odb,5_6_eco)
	$(call eco_step,flow/yser_fld/eco_extract.tcl,func,5_6_eco_routed.odb,,5_7_eco_func_rcx,SCAN_ENABLE_FREE=1 ECO_SPEF=$(ECO_RESULTS)/5_7_eco_func.spef)
	$(call eco_step,flow/yser_fld/timing_eco.tcl,func,5_6_eco_routed.odb,5_7_eco_func.odb,5_7_eco_func,SCAN_ENABLE_FREE=1 ECO_SPEF=$(ECO_RESULTS)/5_7_eco_func.spef)
	$(call eco_step,flow/yser_fld/eco_extract.tcl,shift,5_7_eco_func.odb,,5_8_eco_shift_rcx,ECO_SPEF=$(ECO_RESULTS)/5_8_eco_shift.spef)
	$(call eco_step,flow/yser_fld/timing_eco.tcl,shift,5_7_eco_func.odb,5_8_eco_shift.odb,5_8_eco_shift,ECO_SPEF=$(ECO_RESULTS)/5_8_eco_shift.spef)
	cp $(ECO_RESULTS)/5_8_eco_shift.odb $(ECO_RESULTS)/5_9_eco_route.odb
	$(call eco_step,flow/yser_fld/eco_route.tcl,func,5_9_eco_route.odb,5_route.odb,5_9_eco_global,SCAN_ENABLE_FREE=1 ECO_ROUTE_STEP=global)
	$(call eco_route_rounds,5_9_eco_route.odb,5_route.odb,5_9_eco)
	cp $(call results,yser_fld)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $< $@

# FINISH AND SEAL
$(eval $(call eco_sum,final,$(ECO_STAMPS)/route.done $(yser_fld_FILES.final)))
$(ECO_STAMPS)/final.done: $(ECO_STAMPS)/final.sum
	$(call orfs,yser_fld) FLOW_VARIANT=eco do-finish do-gds
	cp $< $@

ECO_GDS_DIR = $(BUILD)/yser_fld/gds_eco
$(eval $(call seal_fill_rules,$(ECO_STAMPS)/final.done,$(ECO_RESULTS),$(ECO_GDS_DIR)))

.PHONY: eco-synth eco-plan eco-apply eco-route eco-final eco-gds
eco-synth: $(ECO_STAMPS)/synth.done
eco-plan: $(ECO_STAMPS)/plan.done
eco-apply: $(ECO_STAMPS)/apply.done
eco-route: $(ECO_STAMPS)/route.done
eco-final: $(ECO_STAMPS)/final.done $(ECO_FROZEN_EXCEPT)
eco-gds: $(ECO_GDS_DIR)/yser_fld.gds

# MACRO PLACEMENT
# The changed chip keeps every macro and pad of the closed one in place. The check must also
# fail on a database with u_est_ram moved by one pitch. It stays beside sign-off's frozen
# placement item, which passed a corner and an I/O filler of the pad ring moved by one pitch.
eco-macro-frozen: $(ECO_STAMPS)/final.done
	@mkdir -p $(BUILD)/own_eco/macro_frozen
	@FROZEN_START=$(call results,yser_fld)/6_final.odb FROZEN_FINAL=$(ECO_RESULTS)/6_final.odb \
	  openroad -no_init -exit scripts/macro_frozen.tcl > $(BUILD)/own_eco/macro_frozen/check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(BUILD)/own_eco/macro_frozen/check.log; \
	  test $$status -eq 0 && tail -1 $(BUILD)/own_eco/macro_frozen/check.log | grep -q '^PASS'

eco-macro-frozen-bad: $(call stamp,yser_fld,final)
	@mkdir -p $(BUILD)/own_eco/macro_frozen_bad
	@MOVED_IN=$(call results,yser_fld)/6_final.odb MOVED_OUT=$(BUILD)/own_eco/macro_frozen_bad/moved.odb \
	  openroad -no_init -exit tests/cases/macro_moved.tcl > $(BUILD)/own_eco/macro_frozen_bad/moved.log 2>&1
	@if FROZEN_START=$(call results,yser_fld)/6_final.odb FROZEN_FINAL=$(BUILD)/own_eco/macro_frozen_bad/moved.odb \
	  openroad -no_init -exit scripts/macro_frozen.tcl > $(BUILD)/own_eco/macro_frozen_bad/check.log 2>&1; then \
	  echo "the macro placement check passed a moved u_est_ram"; exit 1; fi
	@grep -q '^FAIL u_pilot_est.u_est_ram.u_macro moved' $(BUILD)/own_eco/macro_frozen_bad/check.log
	@echo "a moved u_est_ram fails the macro placement check, as it must"

# SIGN-OFF OF THE CHANGED CHIP
# The settings with which the sign-off steps of the changed chip (Makefile, SIGN-OFF) run
# the project's own checks on the changed layout, in folders of their own.
ECO_OWN = OWN_DIR=$(BUILD)/own_eco OWN_TOP_SIGNOFF=$(BUILD)/signoff/yser_fld_eco OWN_SDC_DIR=eco \
  OWN_TOP_DB=$(ECO_RESULTS)/6_final.odb SIM_TOP_NETLIST=$(ECO_RESULTS)/6_final.v \
  SIM_XPROP_NETLIST=$(ECO_RESULTS)/1_2_yosys.v ANTENNA_DIR=$(BUILD)/antenna_eco \
  ANTENNA_TOP_GDS=$(ECO_GDS_DIR)/yser_fld.gds SIM_RTL_DIR=$(BUILD)/eco/rtl
ECO_OWN_CHECKS := own-flat-timing own-clock-sample own-utilization own-top-layer own-scan-shift own-xprop \
  own-antenna-strict-yser_fld own-modes-xprop own-reset-bypass

.PHONY: eco-macro-frozen eco-macro-frozen-bad

# HAND-OFF OF THE CHANGED CHIP
# The views of the changed chip, from its results and its sign-off run, with the rake's.
ECO_HANDOFF = HANDOFF_DIR=$(BUILD)/handoff_eco HANDOFF_TOP_RESULTS=$(ECO_RESULTS) \
  HANDOFF_TOP_SIGNOFF=$(BUILD)/signoff/yser_fld_eco HANDOFF_GDS=$(ECO_GDS_DIR)/yser_fld.gds

# The changed chip's functional constraints as one file: eco/yser_fld_func.sdc with the
# frozen constraints in place of the line that sources them.
ECO_FUNC_SDC = $(BUILD)/eco/yser_fld_func.sdc
$(ECO_FUNC_SDC): eco/yser_fld_func.sdc constraints/yser_fld_func.sdc
	@mkdir -p $(@D)
	grep -qx 'source constraints/yser_fld_func.sdc' eco/yser_fld_func.sdc
	{ echo "# Generated by eco/layout.mk from eco/yser_fld_func.sdc and constraints/yser_fld_func.sdc."; \
	  sed -e '/^source constraints\/yser_fld_func.sdc$$/{r constraints/yser_fld_func.sdc' -e 'd}' eco/yser_fld_func.sdc; } > $@

.PHONY: handoff-eco pad-list-eco
handoff-eco: $(ECO_FUNC_SDC)
	$(MAKE) --no-print-directory $(ECO_HANDOFF) HANDOFF_FUNC_SDC=$(ECO_FUNC_SDC) handoff

# The pad list of the changed chip, which is the chip that ships.
pad-list-eco: $(ECO_FUNC_SDC)
	$(MAKE) --no-print-directory $(ECO_HANDOFF) HANDOFF_FUNC_SDC=$(ECO_FUNC_SDC) pad-list
