# SIMULATION CHECKS
# The scan shift runs in Verilator, which builds the top with the rake in a few minutes and
# shifts its chains in seconds. An empty SIM_SEED draws a new seed, which every run prints.
SIM_SEED ?=
SIM_SIMULATOR ?= verilator
SIM_JOBS ?= $(shell echo $$(( $(NUM_CORES) < 4 ? $(NUM_CORES) : 4 )))
SIM_TOP_NETLIST ?= $(call results,yser_fld)/6_final.v
SIM_RAKE_NETLIST ?= $(call results,rake)/6_final.v
SIM_XPROP_NETLIST ?= $(call results,yser_fld)/1_2_yosys.v
SIM_XPROP_NS ?= 20000

sim_scan = python3 scripts/scan_shift.py --simulator $(SIM_SIMULATOR) --jobs $(SIM_JOBS) \
  $(if $(SIM_SEED),--seed $(SIM_SEED))

# Icarus stops on the member selects of combiner's operation array, so the four-state run
# reads the synthesized top with the rake's final netlist.
sim_xprop = python3 scripts/xprop.py --netlist $(SIM_XPROP_NETLIST) --rake-netlist $(SIM_RAKE_NETLIST)

.PHONY: own-scan-shift own-scan-shift-rake own-xprop own-sim-bad own-time-base own-time-base-bad

# SCAN SHIFT
own-scan-shift:
	@mkdir -p $(OWN_DIR)/scan_shift
	$(sim_scan) --level yser_fld --netlist $(SIM_TOP_NETLIST) --rake-netlist $(SIM_RAKE_NETLIST) \
	  --out $(OWN_DIR)/scan_shift 2>&1 | tee $(OWN_DIR)/scan_shift/scan_shift.log

own-scan-shift-rake:
	@mkdir -p $(OWN_DIR)/scan_shift_rake
	$(sim_scan) --level rake --netlist $(SIM_RAKE_NETLIST) \
	  --out $(OWN_DIR)/scan_shift_rake 2>&1 | tee $(OWN_DIR)/scan_shift_rake/scan_shift.log

# FOUR-STATE RESET
own-xprop:
	@mkdir -p $(OWN_DIR)/xprop
	$(sim_xprop) --run-ns $(SIM_XPROP_NS) --out $(OWN_DIR)/xprop 2>&1 | tee $(OWN_DIR)/xprop/xprop.log

# FAILING INPUTS
# The rake's netlist with the scan inputs of two flops in chains 0 and 1 swapped must fail
# both the trace and the shift, and the reset run must fail on an X forced onto irq.
own-sim-bad:
	@mkdir -p $(OWN_DIR)/sim_bad
	@bad=$(OWN_DIR)/sim_bad; \
	python3 tests/cases/scan_swap/swap_links.py --level rake $(SIM_RAKE_NETLIST) $$bad/rake_swapped.v; \
	if $(sim_scan) --level rake --netlist $$bad/rake_swapped.v --out $$bad/scan > $$bad/scan.log 2>&1; then \
	  echo "scan_shift passed a netlist with two chain links swapped"; exit 1; fi; \
	grep -q '^FAIL chain 0 ends at scan_out\[1\]' $$bad/scan.log \
	  && grep -q '^FAIL chain 0: [0-9]* mismatches' $$bad/scan.log || { tail -5 $$bad/scan.log; exit 1; }; \
	grep '^FAIL' $$bad/scan.log; \
	if $(sim_xprop) --run-ns 8000 --plusargs "$$(cat tests/cases/xprop_x/plusargs)" \
	  --out $$bad/xprop > $$bad/xprop.log 2>&1; then \
	  echo "xprop passed with irq forced to X"; exit 1; fi; \
	grep -q '^FAIL irq unknown' $$bad/xprop.log || { tail -5 $$bad/xprop.log; exit 1; }; \
	grep '^FAIL' $$bad/xprop.log
	@echo "scan_shift and xprop fail on their failing inputs, as they must"

# TIME BASE
# The time base alone, driven at its ports as the top drives it, runs system time past its
# wrap at chip 32767, some 3.2 million core cycles. A run passes when its last line before
# Verilator's own is a PASS and no line is a FAIL. The failing input drops the modulo from
# the tag compare (chip 32767 taken as -1), so the strobe tagged at chip 32767 must set
# STROBE_ERR, and that must be the run's only failure.
SIM_TIME_BASE_TIMEOUT ?= 120

# $(call time_base_bench,folder,time_base source)
time_base_bench = \
  rm -rf $(1)/obj; \
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(SIM_JOBS) --top-module time_base_tb \
    --Mdir $(1)/obj -o time_base_tb rtl/fld_pkg.sv rtl/sync2.sv $(2) tb/time_base_tb.sv \
    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; echo "time base testbench did not build"; exit 1; }; \
  start=$$(date +%s); code=0; \
  timeout $(SIM_TIME_BASE_TIMEOUT) $(1)/obj/time_base_tb > $(1)/run.log 2>&1 || code=$$?; \
  grep -v '^- ' $(1)/run.log || true; \
  echo "exit $$code after $$(( $$(date +%s) - start )) s"

own-time-base:
	@mkdir -p $(OWN_DIR)/time_base
	@$(call time_base_bench,$(OWN_DIR)/time_base,rtl/time_base.sv) | tee $(OWN_DIR)/time_base/time_base.log
	@log=$(OWN_DIR)/time_base/run.log; \
	grep -q '^exit 0 ' $(OWN_DIR)/time_base/time_base.log \
	  && [ "$$(grep -v '^- ' $$log | tail -1 | cut -d' ' -f1)" = "PASS" ] && ! grep -q '^FAIL' $$log \
	  || { echo "own-time-base: FAIL"; exit 1; }

own-time-base-bad:
	@mkdir -p $(OWN_DIR)/time_base_bad
	@bad=$(OWN_DIR)/time_base_bad; \
	cp rtl/time_base.sv $$bad/time_base.sv; \
	[ "$$(grep -c "tag_chip == 15'h7fff" $$bad/time_base.sv)" = 1 ] || { echo "tag compare not found exactly once"; exit 1; }; \
	sed -i "s/tag_chip == 15'h7fff/tag_chip == -1/" $$bad/time_base.sv; \
	[ "$$(grep -c "tag_chip == -1" $$bad/time_base.sv)" = 1 ] || { echo "tag compare not changed"; exit 1; }
	@$(call time_base_bench,$(OWN_DIR)/time_base_bad,$(OWN_DIR)/time_base_bad/time_base.sv) \
	  | tee $(OWN_DIR)/time_base_bad/time_base.log
	@log=$(OWN_DIR)/time_base_bad/run.log; \
	if grep -v '^- ' $$log | tail -1 | grep -q '^PASS'; then echo "the time base bench passed without the modulo"; exit 1; fi; \
	[ "$$(grep '^FAIL' $$log | grep -v '^FAIL time_base_tb:' | cut -d' ' -f1-7 | sort -u)" = "FAIL strobe tagged at system chip 32767" ] \
	  || { echo "own-time-base-bad: the bench must fail at the strobe tagged at chip 32767 and nowhere else"; exit 1; }
	@echo "the time base bench fails at the strobe tagged at chip 32767 without the modulo, as it must"
