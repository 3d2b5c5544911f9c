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

# The test-mode run needs the scan chains, so it reads both final netlists. Its first load
# and its checked shift each run past the longest chain (3,937 flops). The scan inputs change
# every eighth cycle only, which cut the run from about 480 s to 290 s.
SIM_MODES_LOAD ?= 4000
SIM_MODES_SHIFT ?= 4000
SIM_MODES_HOLD ?= 8
sim_modes = python3 scripts/xprop.py --bench modes --rake-netlist $(SIM_RAKE_NETLIST) \
  --load-cycles $(SIM_MODES_LOAD) --plusargs +scan_hold=$(SIM_MODES_HOLD)

.PHONY: own-scan-shift own-scan-shift-rake own-xprop own-sim-bad own-time-base own-time-base-bad \
  own-modes-xprop own-modes-xprop-bad own-reset-bypass own-reset-bypass-bad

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

# FOUR-STATE TEST MODE
own-modes-xprop:
	@mkdir -p $(OWN_DIR)/modes_xprop
	$(sim_modes) --netlist $(SIM_TOP_NETLIST) --shift-cycles $(SIM_MODES_SHIFT) --out $(OWN_DIR)/modes_xprop 2>&1 \
	  | tee $(OWN_DIR)/modes_xprop/modes_xprop.log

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

# FAILING INPUT OF THE TEST-MODE RUN
# A copy of the top's final netlist in which fb_rpc reads, in test mode, a flop with no reset
# and no scan input that only holds its own value. The run must fail on fb_rpc alone, from
# the entry into test mode on. A short shift is enough, since no shift loads that flop.
own-modes-xprop-bad:
	@mkdir -p $(OWN_DIR)/modes_xprop_bad
	@bad=$(OWN_DIR)/modes_xprop_bad; \
	python3 tests/cases/modes_x/held_output.py --output fb_rpc $(SIM_TOP_NETLIST) $$bad/top_held.v; \
	if $(sim_modes) --netlist $$bad/top_held.v --shift-cycles 64 --out $$bad/run > $$bad/modes_xprop.log 2>&1; then \
	  echo "modes_xprop passed with fb_rpc read from an unset flop in test mode"; exit 1; fi; \
	[ "$$(grep -c '^FAIL' $$bad/modes_xprop.log)" = 2 ] \
	  && grep -q '^FAIL fb_rpc unknown in [0-9]* samples, first at [0-9.]* ns (capture)' $$bad/modes_xprop.log \
	  || { tail -5 $$bad/modes_xprop.log; echo "own-modes-xprop-bad: the run must fail on fb_rpc alone, from test mode on"; exit 1; }; \
	grep '^FAIL' $$bad/modes_xprop.log
	@echo "modes_xprop fails on fb_rpc from the entry into test mode, as it must"

# RESET BYPASS
# In test mode every reset synchronizer passes rst_n straight through, so that rst_n resets
# and releases every register without a clock edge. The testbench runs the RTL in Verilator
# and reads the synchronizer outputs and one register behind five of them.
SIM_RTL_DIR ?= $(RTL_DIR)
SIM_RESET_BYPASS_TIMEOUT ?= 60

sim_models = python3 -B -c 'import sys; from pathlib import Path; sys.path.insert(0, "scripts"); \
  from scan_shift import cell_models, macro_models; out = Path(sys.argv[1]); \
  print(" ".join(str(path) for path in cell_models(out) + macro_models(out)))'

# $(call reset_bypass_bench,folder,RTL folder)
reset_bypass_bench = \
  rm -rf $(1)/obj; \
  [ -f $(2)/rst_sync.sv ] || { echo "no rst_sync.sv in $(2)"; exit 1; }; \
  verilator --binary --timing -Wno-fatal -j $(SIM_JOBS) --top-module reset_bypass_tb --Mdir $(1)/obj -o bench \
    $(2)/fld_pkg.sv $$(ls $(2)/*.sv | grep -v '/fld_pkg.sv$$') tb/reset_bypass_tb.sv $$($(sim_models) $(1)/models) \
    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; echo "reset bypass testbench did not build"; exit 1; }; \
  code=0; \
  timeout $(SIM_RESET_BYPASS_TIMEOUT) $(1)/obj/bench > $(1)/run.log 2>&1 || code=$$?; \
  grep -v '^- ' $(1)/run.log || true; \
  echo "exit $$code"

own-reset-bypass:
	@mkdir -p $(OWN_DIR)/reset_bypass
	@echo "RTL $(SIM_RTL_DIR)" | tee $(OWN_DIR)/reset_bypass/reset_bypass.log
	@{ $(call reset_bypass_bench,$(OWN_DIR)/reset_bypass,$(SIM_RTL_DIR)); } | tee -a $(OWN_DIR)/reset_bypass/reset_bypass.log
	@log=$(OWN_DIR)/reset_bypass/run.log; \
	grep -qx 'exit 0' $(OWN_DIR)/reset_bypass/reset_bypass.log \
	  && [ "$$(grep -v '^- ' $$log | tail -1 | cut -d' ' -f1)" = "PASS" ] && ! grep -q '^FAIL' $$log \
	  || { echo "own-reset-bypass: FAIL"; exit 1; }

# The failing input takes the test-mode bypass out of rst_sync in a copy of the RTL. The
# synchronizers still assert asynchronously, so the bench must fail on the release alone:
# the seven synchronizer outputs before the first edge and the five registers after it.
own-reset-bypass-bad:
	@mkdir -p $(OWN_DIR)/reset_bypass_bad
	@bad=$(OWN_DIR)/reset_bypass_bad; \
	rm -rf $$bad/rtl; \
	cp -r $(SIM_RTL_DIR) $$bad/rtl; \
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $$bad/rtl \
	  < tests/cases/rst_no_bypass/rst_sync.patch > $$bad/patch.log 2>&1 && ! grep -Eq 'offset|fuzz' $$bad/patch.log \
	  || { cat $$bad/patch.log; echo "tests/cases/rst_no_bypass/rst_sync.patch does not match rst_sync.sv exactly"; exit 1; }
	@{ $(call reset_bypass_bench,$(OWN_DIR)/reset_bypass_bad,$(OWN_DIR)/reset_bypass_bad/rtl); } \
	  | tee $(OWN_DIR)/reset_bypass_bad/reset_bypass.log
	@log=$(OWN_DIR)/reset_bypass_bad/run.log; \
	if grep -v '^- ' $$log | tail -1 | grep -q '^PASS'; then echo "the reset bypass bench passed without the bypass"; exit 1; fi; \
	failures=$$(grep '^FAIL' $$log | grep -v '^FAIL reset_bypass:'); \
	[ "$$(echo "$$failures" | grep -c 'rst_n_out is 0 right after rst_n rises in test mode, before any clock edge$$')" = 7 ] \
	  && [ "$$(echo "$$failures" | grep -c ' is 0 after the first clk_core edge out of reset in test mode$$')" = 5 ] \
	  && [ "$$(echo "$$failures" | wc -l)" = 12 ] \
	  || { echo "own-reset-bypass-bad: the bench must fail on the release in test mode and nowhere else"; exit 1; }
	@echo "the reset bypass bench fails on every release in test mode without the bypass, as it must"
