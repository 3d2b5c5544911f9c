# OWN CHECKS
# Flat timing reads each level's netlist and SPEF from its sign-off run, which exports the
# netlist of the very layout that it extracts, antenna diodes included.
OWN_DIR ?= $(BUILD)/own
# Constraints of the mode, where a folder of changed ones holds the mode's file.
OWN_SDC_DIR ?= constraints
OWN_THREADS ?= $(shell echo $$(( $(NUM_CORES) < 4 ? $(NUM_CORES) : 4 )))
OWN_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
OWN_TOP_SIGNOFF ?= $(BUILD)/signoff/yser_fld
OWN_RAKE_SIGNOFF ?= $(BUILD)/signoff/rake
OWN_TOP_NETLIST ?= $(OWN_TOP_SIGNOFF)/layout/final.v
OWN_RAKE_NETLIST ?= $(OWN_RAKE_SIGNOFF)/layout/final.v
OWN_TOP_PARASITICS ?= $(OWN_TOP_SIGNOFF)/parasitics
OWN_RAKE_PARASITICS ?= $(OWN_RAKE_SIGNOFF)/parasitics
OWN_TOP_DB ?= $(call results,yser_fld)/6_final.odb
OWN_RAKE_DB ?= $(call results,rake)/6_final.odb

# An empty OWN_CLOCK_PARASITICS measures the tree on placement parasitics, as an estimate.
OWN_CLOCK_DB ?= $(OWN_TOP_SIGNOFF)/layout/final.odb
OWN_CLOCK_PARASITICS ?= $(OWN_TOP_PARASITICS)
OWN_RAKE_VIEWS ?= $(BUILD)/rake/abstract

OWN_UTILIZATION_LIMIT ?= 0.53
OWN_INSERTION_LIMIT ?= 3.5
OWN_SKEW_LIMIT ?= 0.6

# The commands take their corner from the shell variable corner.
own_flat_timing = FLAT_CORNER=$$corner FLAT_SDC=$(1) \
  FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) FLAT_TOP_SPEF=$(2) \
  FLAT_RAKE_NETLIST=$(OWN_RAKE_NETLIST) FLAT_RAKE_SPEF=$(OWN_RAKE_PARASITICS)/$$corner.spef \
  sta -no_init -no_splash -threads $(OWN_THREADS) -exit scripts/flat_timing.tcl

own_clock_sample = CLOCK_DESIGN=$(OWN_CLOCK_DB) CLOCK_CORNER=$$corner CLOCK_SDC=constraints/yser_fld_func.sdc \
  CLOCK_BLOCK_LIBS=$(OWN_RAKE_VIEWS)/rake_$${corner%%_*}.lib \
  CLOCK_SPEF=$(if $(OWN_CLOCK_PARASITICS),$(OWN_CLOCK_PARASITICS)/$$corner.spef) \
  openroad -no_init -exit -threads $(OWN_THREADS) scripts/clock_sample.tcl

own_utilization = UTIL_DESIGN=$(OWN_TOP_DB) UTIL_PARTITIONS="rake $(OWN_RAKE_DB)" \
  openroad -no_init -exit scripts/utilization.tcl

# A run passes when its tool exits cleanly and its last line is a PASS.
own_verdict = tail -1 $(1) | grep -q '^PASS'

.PHONY: own-flat-timing own-clock-sample own-utilization own-top-layer own-checks-bad

# FLAT TIMING
# One session for each corner and mode.
own-flat-timing:
	@mkdir -p $(OWN_DIR)/flat_timing
	@failed=0; \
	for corner in $(OWN_CORNERS); do \
	  for mode in $(yser_fld_MODES); do \
	    log=$(OWN_DIR)/flat_timing/$${mode}_$$corner.log; \
	    sdc=$(OWN_SDC_DIR)/yser_fld_$$mode.sdc; [ -f $$sdc ] || sdc=constraints/yser_fld_$$mode.sdc; \
	    $(call own_flat_timing,$$sdc,$(OWN_TOP_PARASITICS)/$$corner.spef) > $$log 2>&1 \
	      && $(call own_verdict,$$log) || failed=1; \
	    grep -E '^(PASS|FAIL)' $$log || echo "FAIL flat $$mode $$corner: no verdict in $$log"; \
	  done; \
	done; \
	exit $$failed

# SAMPLE CLOCK TREE
own-clock-sample:
	@mkdir -p $(OWN_DIR)/clock_sample
	@failed=0; \
	for corner in $(OWN_CORNERS); do \
	  log=$(OWN_DIR)/clock_sample/$$corner.log; \
	  CLOCK_INSERTION_LIMIT=$(OWN_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(OWN_SKEW_LIMIT) \
	    $(own_clock_sample) > $$log 2>&1 && $(call own_verdict,$$log) || failed=1; \
	  grep -E '^(PASS|FAIL)' $$log || echo "FAIL clk_sample $$corner: no verdict in $$log"; \
	done; \
	exit $$failed

# UTILIZATION
own-utilization:
	@mkdir -p $(OWN_DIR)/utilization
	@log=$(OWN_DIR)/utilization/utilization.log; \
	UTIL_LIMIT=$(OWN_UTILIZATION_LIMIT) $(own_utilization) > $$log 2>&1 && $(call own_verdict,$$log) \
	  || { grep -E '^(PASS|FAIL)' $$log || echo "FAIL utilization: no verdict in $$log"; exit 1; }; \
	grep -E '^(PASS|FAIL)' $$log

# TOP ROUTING LAYER
# Stands in for sign-off's routing/top_layer item, which counts the bond pads (the ports, on
# TopMetal2) as nets above Metal5: every wire and via of the signal and clock nets.
own_top_layer = TOPL_DESIGN=$(OWN_TOP_DB) openroad -python -exit scripts/top_layer.py

own-top-layer:
	@mkdir -p $(OWN_DIR)/top_layer
	@log=$(OWN_DIR)/top_layer/top_layer.log; \
	TOPL_LAYER=Metal5 $(own_top_layer) > $$log 2>&1 && $(call own_verdict,$$log) \
	  || { grep -E '^(PASS|FAIL)' $$log || echo "FAIL top_layer: no verdict in $$log"; exit 1; }; \
	grep -E '^(PASS|FAIL)' $$log

# FAILING INPUTS
# Each check must fail, for the expected reason, on an input that breaks its target: a
# 10% utilization limit, a 0.1 ns insertion and 0.01 ns skew limit, a missing SPEF, and
# the func constraints with clk_core cut to 2 ns, and Metal4 as the top routing layer.
own-checks-bad:
	@mkdir -p $(OWN_DIR)/bad
	@bad=$(OWN_DIR)/bad; \
	if UTIL_LIMIT=0.10 $(own_utilization) > $$bad/utilization.log 2>&1; then \
	  echo "utilization passed a 10% limit"; exit 1; fi; \
	grep -q '^FAIL utilization ' $$bad/utilization.log || { tail -3 $$bad/utilization.log; exit 1; }; \
	grep '^FAIL utilization ' $$bad/utilization.log; \
	corner=$(firstword $(OWN_CORNERS)); \
	if CLOCK_INSERTION_LIMIT=0.1 CLOCK_SKEW_LIMIT=0.01 $(own_clock_sample) > $$bad/clock_sample.log 2>&1; then \
	  echo "clock_sample passed a 0.1 ns insertion limit"; exit 1; fi; \
	grep -q '^FAIL insertion: ' $$bad/clock_sample.log && grep -q '^FAIL skew: ' $$bad/clock_sample.log \
	  || { tail -3 $$bad/clock_sample.log; exit 1; }; \
	grep -E '^FAIL (insertion|skew): ' $$bad/clock_sample.log; \
	if $(call own_flat_timing,constraints/yser_fld_func.sdc,$$bad/missing.spef) > $$bad/flat_missing.log 2>&1; then \
	  echo "flat_timing passed without the top's SPEF"; exit 1; fi; \
	grep '^FAIL setup: .*missing.spef does not exist' $$bad/flat_missing.log || { tail -3 $$bad/flat_missing.log; exit 1; }; \
	sed 's/^create_clock -name clk_core -period 8.477 /create_clock -name clk_core -period 2.0 /' \
	  constraints/yser_fld_func.sdc > $$bad/yser_fld_func_2ns.sdc; \
	grep -q 'clk_core -period 2.0 ' $$bad/yser_fld_func_2ns.sdc || { echo "no clk_core period to cut in the func SDC"; exit 1; }; \
	if $(call own_flat_timing,$$bad/yser_fld_func_2ns.sdc,$(OWN_TOP_PARASITICS)/$$corner.spef) > $$bad/flat_2ns.log 2>&1; then \
	  echo "flat_timing passed clk_core at 2 ns"; exit 1; fi; \
	grep '^FAIL setup slack: ' $$bad/flat_2ns.log || { tail -3 $$bad/flat_2ns.log; exit 1; }; \
	if TOPL_LAYER=Metal4 $(own_top_layer) > $$bad/top_layer.log 2>&1; then \
	  echo "top_layer passed wiring on Metal5 against a top layer of Metal4"; exit 1; fi; \
	grep '^FAIL top_layer: .* above Metal4' $$bad/top_layer.log || { tail -3 $$bad/top_layer.log; exit 1; }
	@echo "every own check fails on its failing input, as it must"
