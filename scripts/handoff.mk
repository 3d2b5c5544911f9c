# HAND-OFF VIEWS
# The views of the top and the rake for chip integration and the board, collected under
# HANDOFF_DIR from the flow's results, the sign-off runs and the rake's abstract. Every
# input is a file, so a missing sign-off run stops the target at its first missing file.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_TOP_RESULTS ?= $(BUILD)/yser_fld/results/ihp-sg13g2/yser_fld/base
HANDOFF_RAKE_RESULTS ?= $(BUILD)/rake/results/ihp-sg13g2/rake/base
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/yser_fld
HANDOFF_RAKE_SIGNOFF ?= $(BUILD)/signoff/rake
HANDOFF_RAKE_VIEWS ?= $(BUILD)/rake/abstract
HANDOFF_GDS ?= $(BUILD)/yser_fld/gds/yser_fld.gds
HANDOFF_SRAMS ?= $(YSER_FLD_SRAMS)
HANDOFF_FUNC_SDC ?= constraints/yser_fld_func.sdc
HANDOFF_THREADS ?= $(shell echo $$(( $(NUM_CORES) < 4 ? $(NUM_CORES) : 4 )))
HANDOFF_CORNERS := slow typ fast

# Corner names of the sign-off parasitics, the I/O and the SRAM views. The kit has no fast
# SRAM view at -40 C, so the fast corner takes the one at -55 C.
handoff_spef.slow := slow_1p08V_125C
handoff_spef.typ := typ_1p20V_25C
handoff_spef.fast := fast_1p32V_m40C
handoff_io.slow := slow_1p08V_3p0V_125C
handoff_io.typ := typ_1p2V_3p3V_25C
handoff_io.fast := fast_1p32V_3p6V_m40C
handoff_sram.slow := slow_1p08V_125C
handoff_sram.typ := typ_1p20V_25C
handoff_sram.fast := fast_1p32V_m55C

handoff_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(handoff_spef.$(1)).lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_$(handoff_io.$(1)).lib \
  $(foreach macro,$(HANDOFF_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_$(handoff_sram.$(1)).lib) \
  $(HANDOFF_RAKE_VIEWS)/rake_$(1).lib

handoff_top := $(HANDOFF_DIR)/yser_fld
handoff_rake := $(HANDOFF_DIR)/rake
handoff_work := $(HANDOFF_DIR)/work

# COPIED VIEWS
# $(call handoff_copy,target,source)
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_FILES += $(1)
endef

HANDOFF_FILES :=
$(eval $(call handoff_copy,$(handoff_top)/gds/yser_fld.gds,$(HANDOFF_GDS)))
$(eval $(call handoff_copy,$(handoff_top)/netlist/yser_fld.v,$(HANDOFF_TOP_SIGNOFF)/layout/final.v))
$(eval $(call handoff_copy,$(handoff_top)/netlist/yser_fld.pg.v,$(HANDOFF_TOP_SIGNOFF)/layout/final.pg.v))
$(eval $(call handoff_copy,$(handoff_top)/sdc/yser_fld_shift.sdc,constraints/yser_fld_shift.sdc))
$(eval $(call handoff_copy,$(handoff_top)/sdc/yser_fld_flow.sdc,$(HANDOFF_TOP_RESULTS)/6_final.sdc))
$(eval $(call handoff_copy,$(handoff_top)/pad_list.rst,doc/pad_list.rst))
$(eval $(call handoff_copy,$(handoff_rake)/gds/rake.gds,$(HANDOFF_RAKE_RESULTS)/6_final.gds))
$(eval $(call handoff_copy,$(handoff_rake)/netlist/rake.v,$(HANDOFF_RAKE_SIGNOFF)/layout/final.v))
$(eval $(call handoff_copy,$(handoff_rake)/netlist/rake.pg.v,$(HANDOFF_RAKE_SIGNOFF)/layout/final.pg.v))
$(eval $(call handoff_copy,$(handoff_rake)/lef/rake.lef,$(HANDOFF_RAKE_VIEWS)/rake.lef))
$(eval $(call handoff_copy,$(handoff_rake)/sdc/rake_flow.sdc,$(HANDOFF_RAKE_RESULTS)/6_final.sdc))
$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_copy,$(handoff_top)/spef/yser_fld_$(handoff_spef.$(corner)).spef,$(HANDOFF_TOP_SIGNOFF)/parasitics/$(handoff_spef.$(corner)).spef)) \
  $(eval $(call handoff_copy,$(handoff_rake)/spef/rake_$(handoff_spef.$(corner)).spef,$(HANDOFF_RAKE_SIGNOFF)/parasitics/$(handoff_spef.$(corner)).spef)) \
  $(eval $(call handoff_copy,$(handoff_rake)/lib/rake_$(corner).lib,$(HANDOFF_RAKE_VIEWS)/rake_$(corner).lib)))

# CONSTRAINTS
# The project's SDCs source the sign-off command's script for the port budgets that count
# from the mean clock arrival, so the hand-off files are written out by write_sdc from the
# final layout with the sign-off parasitics, where each such budget resolves to a value and
# a register pin. The rake's budgets follow its clock tree at each corner, so it gets a file
# for each corner. The top's functional budgets are fixed values, and the slow session
# writes its one file. The top's shift constraints source nothing and are copied.
handoff_rake_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(handoff_spef.$(1)).lib

# $(call handoff_sdc,target,database,libs,parasitics,constraints)
define handoff_sdc
$(1): $(2) $(3) $(4) $(5) scripts/handoff_sdc.tcl
	@mkdir -p $$(@D) $(handoff_work)/sdc
	env -u SCAN_ENABLE_FREE HANDOFF_DESIGN=$(2) HANDOFF_LIBS="$(3)" HANDOFF_SPEF=$(4) HANDOFF_SDC=$(5) \
	  HANDOFF_OUT=$$@ openroad -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff_sdc.tcl \
	  > $(handoff_work)/sdc/$$(@F).log 2>&1 || { tail -20 $(handoff_work)/sdc/$$(@F).log; exit 1; }
HANDOFF_FILES += $(1)
HANDOFF_SDCS += $(1)|$(2)|$(3)|$(4)|$(5)
endef

HANDOFF_SDCS :=
$(eval $(call handoff_sdc,$(handoff_top)/sdc/yser_fld_func.sdc,$(HANDOFF_TOP_RESULTS)/6_final.odb,$(call handoff_libs,slow),$(HANDOFF_TOP_SIGNOFF)/parasitics/$(handoff_spef.slow).spef,$(HANDOFF_FUNC_SDC)))
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,func shift, \
  $(eval $(call handoff_sdc,$(handoff_rake)/sdc/rake_$(mode)_$(corner).sdc,$(HANDOFF_RAKE_RESULTS)/6_final.odb,$(call handoff_rake_libs,$(corner)),$(HANDOFF_RAKE_SIGNOFF)/parasitics/$(handoff_spef.$(corner)).spef,constraints/rake_$(mode).sdc))))

# Each written file must give every port path the slack, to 1 ps, that the project's SDC
# gives on the final database in OpenROAD, and must load in a plain STA session on the
# sign-off netlist with the same port paths. The top's file is checked at the slow and the
# fast corner.
HANDOFF_SDC_TOLERANCE ?= 0.001
handoff_check_dir = $(BUILD)/handoff_sdc

# $(call handoff_sdc_check,name,written SDC,database,libs,parasitics,project SDC,netlists,top)
define handoff_sdc_check
$(handoff_check_dir)/$(1).pass: $(2) $(3) $(5) $(6) scripts/sdc_alone.tcl scripts/compare_slacks.py
	@mkdir -p $$(@D)
	@env -u SCAN_ENABLE_FREE CHECK_REFERENCE=1 CHECK_SDC=$(6) CHECK_DESIGN=$(3) CHECK_LIBS="$(4)" CHECK_SPEF=$(5) \
	  CHECK_LISTING=$(handoff_check_dir)/$(1).reference openroad -exit -no_init -threads $(HANDOFF_THREADS) \
	  scripts/sdc_alone.tcl > $(handoff_check_dir)/$(1).reference.log 2>&1 \
	  || { grep -E '^FAIL|ERROR' $(handoff_check_dir)/$(1).reference.log | head -5; exit 1; }
	@CHECK_SDC=$(2) CHECK_DESIGN=$(3) CHECK_LIBS="$(4)" CHECK_SPEF=$(5) CHECK_LISTING=$(handoff_check_dir)/$(1).written \
	  openroad -exit -no_init -threads $(HANDOFF_THREADS) scripts/sdc_alone.tcl \
	  > $(handoff_check_dir)/$(1).written.log 2>&1 || { grep -E '^FAIL|ERROR' $(handoff_check_dir)/$(1).written.log | head -5; exit 1; }
	@CHECK_SDC=$(2) CHECK_NETLISTS="$(7)" CHECK_TOP=$(8) CHECK_LIBS="$(4)" CHECK_SPEF=$(5) \
	  CHECK_LISTING=$(handoff_check_dir)/$(1).alone sta -no_init -exit scripts/sdc_alone.tcl \
	  > $(handoff_check_dir)/$(1).alone.log 2>&1 || { grep -E '^FAIL|^Error' $(handoff_check_dir)/$(1).alone.log | head -5; exit 1; }
	python3 scripts/compare_slacks.py --tolerance $(HANDOFF_SDC_TOLERANCE) --name $(1) \
	  $(handoff_check_dir)/$(1).reference $(handoff_check_dir)/$(1).written
	python3 scripts/compare_slacks.py --count-only --name $(1)-sta \
	  $(handoff_check_dir)/$(1).reference $(handoff_check_dir)/$(1).alone
	@touch $$@
HANDOFF_SDC_CHECKS += $(handoff_check_dir)/$(1).pass
endef

HANDOFF_SDC_CHECKS :=
$(foreach corner,slow fast,$(eval $(call handoff_sdc_check,yser_fld_func_$(corner),$(handoff_top)/sdc/yser_fld_func.sdc,$(HANDOFF_TOP_RESULTS)/6_final.odb,$(call handoff_libs,$(corner)),$(HANDOFF_TOP_SIGNOFF)/parasitics/$(handoff_spef.$(corner)).spef,$(HANDOFF_FUNC_SDC),$(HANDOFF_TOP_SIGNOFF)/layout/final.v,yser_fld)))
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,func shift,$(eval $(call handoff_sdc_check,rake_$(mode)_$(corner),$(handoff_rake)/sdc/rake_$(mode)_$(corner).sdc,$(HANDOFF_RAKE_RESULTS)/6_final.odb,$(call handoff_rake_libs,$(corner)),$(HANDOFF_RAKE_SIGNOFF)/parasitics/$(handoff_spef.$(corner)).spef,constraints/rake_$(mode).sdc,$(HANDOFF_RAKE_SIGNOFF)/layout/final.v,rake))))

.PHONY: handoff-sdc handoff-sdc-bad
handoff-sdc: $(HANDOFF_SDC_CHECKS)
	@echo "$(words $(HANDOFF_SDC_CHECKS)) hand-off SDC checks: each file loads alone and gives the port slacks of the project's SDC"

# The project's own top SDC, which sources the sign-off script, must fail the load check,
# and the rake's slow file with one input delay 0.1 ns larger must fail the comparison.
handoff-sdc-bad: $(handoff_check_dir)/rake_func_slow.pass
	@mkdir -p $(handoff_check_dir)/bad
	@bad=$(handoff_check_dir)/bad; \
	if CHECK_SDC=$(HANDOFF_FUNC_SDC) CHECK_NETLISTS=$(HANDOFF_TOP_SIGNOFF)/layout/final.v CHECK_TOP=yser_fld \
	  CHECK_LIBS="$(call handoff_libs,slow)" CHECK_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(handoff_spef.slow).spef \
	  CHECK_LISTING=$$bad/top.alone sta -no_init -exit scripts/sdc_alone.tcl > $$bad/top.log 2>&1; then \
	  echo "the load check passed $(HANDOFF_FUNC_SDC), which sources the sign-off script"; exit 1; fi; \
	grep -q '^FAIL $(HANDOFF_FUNC_SDC) calls source' $$bad/top.log || { tail -5 $$bad/top.log; exit 1; }; \
	grep '^FAIL' $$bad/top.log; \
	python3 scripts/compare_slacks.py --shift-input-delay 0.1 --rewrite $(handoff_rake)/sdc/rake_func_slow.sdc $$bad/rake_func_slow.sdc; \
	CHECK_SDC=$$bad/rake_func_slow.sdc CHECK_DESIGN=$(HANDOFF_RAKE_RESULTS)/6_final.odb \
	  CHECK_LIBS="$(call handoff_rake_libs,slow)" CHECK_SPEF=$(HANDOFF_RAKE_SIGNOFF)/parasitics/$(handoff_spef.slow).spef \
	  CHECK_LISTING=$$bad/rake.written openroad -exit -no_init -threads $(HANDOFF_THREADS) scripts/sdc_alone.tcl \
	  > $$bad/rake.log 2>&1 || { grep -E '^FAIL|ERROR' $$bad/rake.log | head -5; exit 1; }; \
	if python3 scripts/compare_slacks.py --tolerance $(HANDOFF_SDC_TOLERANCE) --name rake_func_slow_shifted \
	  $(handoff_check_dir)/rake_func_slow.reference $$bad/rake.written > $$bad/compare.log 2>&1; then \
	  echo "the comparison passed a rake SDC with its input delays 0.1 ns larger"; exit 1; fi; \
	head -3 $$bad/compare.log
	@echo "the hand-off SDC checks fail on the project's own top SDC and on a shifted input delay, as they must"

# TOP LIBERTY AND LEF
# The rake's abstract script, one corner per session, on the top's final database with the
# functional constraints as sign-off reads them (scan_en held low). It extracts the layout
# as sign-off does, and its SPEF copies are removed after the session.
define handoff_top_view
$(handoff_work)/yser_fld_$(1)/yser_fld_$(1).lib: $(HANDOFF_TOP_RESULTS)/6_final.odb $(call handoff_libs,$(1)) \
  $(HANDOFF_FUNC_SDC) flow/lib/abstract.tcl flow/lib/extract.tcl
	@mkdir -p $$(@D)
	env -u SCAN_ENABLE_FREE ABSTRACT_DESIGN=$(HANDOFF_TOP_RESULTS)/6_final.odb ABSTRACT_ROUTED=1 \
	  ABSTRACT_SDC=$(HANDOFF_FUNC_SDC) ABSTRACT_CORNER=$(1) ABSTRACT_LIBS="$(call handoff_libs,$(1))" \
	  ABSTRACT_DIR=$$(@D) FLOW_LIB_DIR=$(CURDIR)/flow/lib \
	  /usr/bin/time -f 'top views $(1): %e s, %M KB' \
	  openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/lib/abstract.tcl > $$(@D)/views.log 2>&1 \
	  || { tail -20 $$(@D)/views.log; exit 1; }
	@tail -1 $$(@D)/views.log
	rm -f $$(@D)/yser_fld.spef*

$(eval $(call handoff_copy,$(handoff_top)/lib/yser_fld_$(1).lib,$(handoff_work)/yser_fld_$(1)/yser_fld_$(1).lib))
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_view,$(corner))))

# The slow session writes the LEF beside its Liberty view.
$(handoff_top)/lef/yser_fld.lef: $(handoff_work)/yser_fld_slow/yser_fld_slow.lib
	@mkdir -p $(@D)
	cp $(<D)/yser_fld.lef $@
HANDOFF_FILES += $(handoff_top)/lef/yser_fld.lef

$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_FILES)
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES)) > SHA256SUMS

.PHONY: handoff
handoff: $(HANDOFF_DIR)/SHA256SUMS

# PAD LIST
# PAD_LIST_RUN names the sign-off run whose parasitics the list reads, for its text.
PAD_LIST_RUN ?=
PAD_LIST_INPUTS = $(HANDOFF_TOP_RESULTS)/6_final.odb \
  $(HANDOFF_TOP_SIGNOFF)/parasitics/$(handoff_spef.slow).spef $(HANDOFF_TOP_SIGNOFF)/parasitics/$(handoff_spef.fast).spef \
  $(HANDOFF_RAKE_VIEWS)/rake_slow.lib $(HANDOFF_RAKE_VIEWS)/rake_fast.lib \
  $(HANDOFF_FUNC_SDC) constraints/yser_fld_shift.sdc doc/interface.rst scripts/pad_list.py

doc/pad_list.rst: $(PAD_LIST_INPUTS)
	$(if $(strip $(PAD_LIST_RUN)),,$(error PAD_LIST_RUN must name the sign-off run, e.g. PAD_LIST_RUN=yser_fld-signoff-5))
	python3 scripts/pad_list.py --odb $(HANDOFF_TOP_RESULTS)/6_final.odb --parasitics $(HANDOFF_TOP_SIGNOFF)/parasitics \
	  --rake-views $(HANDOFF_RAKE_VIEWS) --sdc func=$(HANDOFF_FUNC_SDC) --sdc shift=constraints/yser_fld_shift.sdc \
	  --interface doc/interface.rst --run $(PAD_LIST_RUN) --output $@.new --work $(BUILD)/pad_list --threads $(HANDOFF_THREADS)
	mv $@.new $@

.PHONY: pad-list
pad-list: doc/pad_list.rst
