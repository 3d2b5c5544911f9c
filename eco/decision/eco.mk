# PATCHED RTL
# The decision-point chip reads a copy of the pilot-filter chip's patched RTL with
# eco/decision/rtl.patch applied on top. Any offset or fuzz fails, as for the first patch.
DECISION_PATCH ?= eco/decision/rtl.patch
decision_root = $(BUILD)/decision
decision_rtl = $(decision_root)/rtl

.PHONY: decision-rtl decision-lint decision-changed

$(decision_root)/stamp/rtl.sum: $(eco_root)/stamp/rtl.done $(DECISION_PATCH) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(decision_root)/stamp/rtl.done: $(decision_root)/stamp/rtl.sum $(if $(wildcard $(decision_rtl)/combiner.sv),,FORCE)
	rm -rf $(decision_rtl)
	cp -r $(eco_rtl) $(decision_rtl)
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(decision_root) < $(DECISION_PATCH) > $(decision_root)/patch.log 2>&1 \
	  || { cat $(decision_root)/patch.log; rm -rf $(decision_rtl); exit 1; }
	@cat $(decision_root)/patch.log
	@if grep -Eq 'offset|fuzz' $(decision_root)/patch.log; then \
	  echo "$(DECISION_PATCH) does not match the pilot-filter chip's RTL exactly"; rm -rf $(decision_rtl); exit 1; fi
	cp $< $@

decision-rtl: $(decision_root)/stamp/rtl.done

# LINT
# Verilator's warnings on the kit's SRAM model are left out, since its configuration file
# does not silence them there.
decision-lint: $(decision_root)/stamp/rtl.done
	@mkdir -p $(decision_root)/lint
	yosys -q -l $(decision_root)/lint/yosys.log -p " \
	  read_liberty -lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
	  read_liberty -lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib; \
	  $(foreach macro,$(eco_macros),read_liberty -lib $(eco_sram_lib)/$(macro)_slow_1p08V_125C.lib;) \
	  read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top yser_fld \
	    $(decision_rtl)/fld_pkg.sv $$(ls $(decision_rtl)/*.sv | grep -v '/fld_pkg.sv$$' | tr '\n' ' '); \
	  hierarchy -top yser_fld -check; \
	  proc; \
	  check -assert" > /dev/null || { grep -E 'ERROR|rror:' $(decision_root)/lint/yosys.log; exit 1; }
	verilator --lint-only -Wall -Wno-fatal --top-module combiner \
	  $(decision_rtl)/fld_pkg.sv $(decision_rtl)/combiner.sv $(decision_rtl)/sram_256x32.sv \
	  -v $(eco_sram_verilog)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	  -v $(eco_sram_verilog)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  > $(decision_root)/lint/verilator.log 2>&1 || { cat $(decision_root)/lint/verilator.log; exit 1; }
	@if grep -E '^%(Warning|Error)' $(decision_root)/lint/verilator.log | grep -v '^%Error: Exiting due to' | grep -vF '$(eco_sram_verilog)/'; then \
	  echo "decision-lint: Verilator warns on the project's RTL"; exit 1; fi
	@echo "decision-lint: patched RTL elaborates and lints clean"

# CHANGED REGISTERS
# Yosys proves the pilot-filter chip's combiner and the patched one equal net by net. Only
# Only decide may stay unproven.
DECISION_UNPROVEN ?= decide
eco_sram256 = $(eco_sram_lib)/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

decision-changed: $(decision_root)/stamp/rtl.done
	@mkdir -p $(decision_root)/changed
	yosys -q -l $(decision_root)/changed/equiv.log -p " \
	  read_liberty -lib $(eco_sram256); \
	  read_slang -D SYNTHESIS --top combiner $(eco_rtl)/fld_pkg.sv $(eco_rtl)/combiner.sv $(eco_rtl)/sram_256x32.sv; \
	  rename combiner gold; design -stash gold; \
	  read_liberty -lib $(eco_sram256); \
	  read_slang -D SYNTHESIS --top combiner $(decision_rtl)/fld_pkg.sv $(decision_rtl)/combiner.sv $(decision_rtl)/sram_256x32.sv; \
	  rename combiner gate; design -stash gate; \
	  read_liberty -lib $(eco_sram256); \
	  design -copy-from gold -as gold gold; design -copy-from gate -as gate gate; \
	  proc; async2sync; opt_clean; \
	  equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple -seq 2; equiv_status" > /dev/null
	@grep -q 'Executing EQUIV_STATUS' $(decision_root)/changed/equiv.log || { echo "decision-changed: no equivalence status"; exit 1; }
	@sed -n 's/.*Unproven \$$equiv .*: \\\([a-z_]*\)_gold .*/\1/p' $(decision_root)/changed/equiv.log | sort -u > $(decision_root)/changed/unproven.txt
	@grep -E 'proven and [0-9]+ are unproven|Found [0-9]+ \$$equiv cells' $(decision_root)/changed/equiv.log
	@if [ "$$(tr '\n' ' ' < $(decision_root)/changed/unproven.txt)" != "$(DECISION_UNPROVEN) " ]; then \
	  echo "decision-changed: unproven nets '$$(tr '\n' ' ' < $(decision_root)/changed/unproven.txt)', expected '$(DECISION_UNPROVEN)'"; exit 1; fi
	@echo "decision-changed: only $(DECISION_UNPROVEN) differ"
