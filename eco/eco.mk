# PATCHED RTL
# The frozen RTL stays in rtl/, and the changed chip reads its copy in $(BUILD)/eco/rtl with
# the patch applied. Any offset or fuzz counts as a failure, because the patch must match
# the frozen files exactly.
ECO_PATCH ?= eco/rtl.patch
eco_root = $(BUILD)/eco
eco_rtl = $(eco_root)/rtl
eco_sram_lib = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
eco_sram_verilog = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
eco_macros = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

.PHONY: eco-rtl eco-lint

$(eco_root)/stamp/rtl.sum: $(sort $(wildcard rtl/*)) $(ECO_PATCH) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eco_root)/stamp/rtl.done: $(eco_root)/stamp/rtl.sum $(if $(wildcard $(eco_rtl)/pilot_est.sv),,FORCE)
	rm -rf $(eco_rtl)
	cp -r rtl $(eco_rtl)
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(eco_root) < $(ECO_PATCH) > $(eco_root)/patch.log 2>&1 \
	  || { cat $(eco_root)/patch.log; rm -rf $(eco_rtl); exit 1; }
	@cat $(eco_root)/patch.log
	@if grep -Eq 'offset|fuzz' $(eco_root)/patch.log; then \
	  echo "$(ECO_PATCH) does not match the frozen RTL exactly"; rm -rf $(eco_rtl); exit 1; fi
	cp $< $@

eco-rtl: $(eco_root)/stamp/rtl.done

# LINT
# Yosys elaborates the whole patched chip with the cells and macros as Liberty black boxes.
# Verilator then checks the changed estimator with every warning on, as the frozen file
# passes them. The kit's SRAM models are exempt from its warnings.
eco-lint: $(eco_root)/stamp/rtl.done
	@mkdir -p $(eco_root)/lint
	yosys -q -l $(eco_root)/lint/yosys.log -p " \
	  read_liberty -lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
	  read_liberty -lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib; \
	  $(foreach macro,$(eco_macros),read_liberty -lib $(eco_sram_lib)/$(macro)_slow_1p08V_125C.lib;) \
	  read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top yser_fld \
	    $(eco_rtl)/fld_pkg.sv $$(ls $(eco_rtl)/*.sv | grep -v '/fld_pkg.sv$$' | tr '\n' ' '); \
	  hierarchy -top yser_fld -check; \
	  proc; \
	  check -assert" > /dev/null || { grep -E 'ERROR|rror:' $(eco_root)/lint/yosys.log; exit 1; }
	printf '`verilator_config\nlint_off -file "%s/*"\nlint_off -rule SPECIFYIGN -file "%s/*"\n' \
	  $(eco_sram_verilog) $(eco_sram_verilog) > $(eco_root)/lint/kit.vlt
	verilator --lint-only -Wall --top-module pilot_est $(eco_root)/lint/kit.vlt \
	  $(eco_rtl)/fld_pkg.sv $(eco_rtl)/pilot_est.sv $(eco_rtl)/sram_64x64.sv \
	  -v $(eco_sram_verilog)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	  -v $(eco_sram_verilog)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  > $(eco_root)/lint/verilator.log 2>&1 || { cat $(eco_root)/lint/verilator.log; exit 1; }
	@echo "eco-lint: patched RTL elaborates and lints clean"

# CHANGED REGISTERS
# Yosys proves the frozen and the patched pilot_est equal net by net. Only the nets of the
# change may stay unproven: the weights' clip_i and clip_q, the filter's floor(F / 16), the
# squarer's schedule and pair, N and S, and the RAM port that writes and reads word 32 + s.
# Their registers' D pins get new cones (ECO_CHANGED in eco/layout.mk). Any other unproven
# net fails.
eco_sram64 = $(eco_sram_lib)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
ECO_UNPROVEN ?= clip_i clip_q filter_i filter_q noise noise_old pair ram_addr ram_din ram_men ram_ren ram_wen \
  signal square_in

eco-changed: $(eco_root)/stamp/rtl.done
	@mkdir -p $(eco_root)/changed
	yosys -q -l $(eco_root)/changed/equiv.log -p " \
	  read_liberty -lib $(eco_sram64); \
	  read_slang -D SYNTHESIS --top pilot_est rtl/fld_pkg.sv rtl/pilot_est.sv rtl/sram_64x64.sv; \
	  rename pilot_est gold; design -stash gold; \
	  read_liberty -lib $(eco_sram64); \
	  read_slang -D SYNTHESIS --top pilot_est $(eco_rtl)/fld_pkg.sv $(eco_rtl)/pilot_est.sv $(eco_rtl)/sram_64x64.sv; \
	  rename pilot_est gate; design -stash gate; \
	  read_liberty -lib $(eco_sram64); \
	  design -copy-from gold -as gold gold; design -copy-from gate -as gate gate; \
	  proc; async2sync; opt_clean; \
	  equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple -seq 2; equiv_status" > /dev/null
	@grep -q 'Executing EQUIV_STATUS' $(eco_root)/changed/equiv.log || { echo "eco-changed: no equivalence status"; exit 1; }
	@sed -n 's/.*Unproven \$$equiv .*: \\\([a-z_]*\)_gold .*/\1/p' $(eco_root)/changed/equiv.log | sort -u > $(eco_root)/changed/unproven.txt
	@grep -E 'proven and [0-9]+ are unproven|Found [0-9]+ \$$equiv cells' $(eco_root)/changed/equiv.log
	@if [ "$$(tr '\n' ' ' < $(eco_root)/changed/unproven.txt)" != "$(ECO_UNPROVEN) " ]; then \
	  echo "eco-changed: unproven nets '$$(tr '\n' ' ' < $(eco_root)/changed/unproven.txt)', expected '$(ECO_UNPROVEN)'"; exit 1; fi
	@echo "eco-changed: only $(ECO_UNPROVEN) differ"

.PHONY: eco-changed
