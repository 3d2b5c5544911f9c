# STRICT ANTENNA CHECK
# The abstract that OpenROAD reads of a hardened block carries no antenna values, so the
# router and sign-off do not see the gate area behind a net that crosses the block's edge;
# and the kit's antenna deck holds a net to the with-diode limit when any diffusion is on
# it, even one that only a higher metal joins. This check runs a copy of the kit's deck,
# made in the build folder, that counts a diffusion only from the layer at which it joins
# the net (scripts/antenna_strict.py).
# The check is held to the deck's limits: a ratio at or above its rule's limit (200 for
# Ant.b) fails, and so does a check that cannot run or read its report.
# Each target reads the layout as it stands and builds nothing of the flow.
# Each of the deck's 13 ratio evaluations extracts the nets again, on one core whatever the
# thread count, so the evaluations are shared among ANTENNA_JOBS KLayout runs at once of
# ANTENNA_THREADS threads each. A last run with ANTENNA_JOBS x ANTENNA_THREADS threads
# merges their ratio layers and applies the cumulative rules. On the top, six runs take
# about 20 minutes and 12.5 GB together and the last one 7 minutes and 3.2 GB. With
# ANTENNA_JOBS=1 the whole deck runs in one KLayout process, as in release 1.1.
PYTHON_EXE ?= python3
ANTENNA_THREADS ?= 1
ANTENNA_JOBS ?= 6
ANTENNA_DIR ?= $(BUILD)/antenna
ANTENNA_RAKE_GDS ?= $(BUILD)/rake/results/ihp-sg13g2/rake/base/6_final.gds
ANTENNA_TOP_GDS ?= $(BUILD)/yser_fld/gds/yser_fld.gds

# The rake's check runs beside the top's routing in the release build, off its critical
# path, so it takes fewer runs.
ANTENNA_RAKE_JOBS ?= 2

# $(1): GDS, $(2): top cell (empty: read from the GDS), $(3): output folder, $(4): label,
# $(5): KLayout runs at once (default ANTENNA_JOBS).
antenna_strict = $(PYTHON_EXE) scripts/antenna_strict.py --gds $(1) $(if $(2),--top $(2)) \
  --folder $(3) --threads $(ANTENNA_THREADS) --jobs $(or $(5),$(ANTENNA_JOBS)) --name $(4)

.PHONY: own-antenna-strict-rake own-antenna-strict-yser_fld antenna-strict-bad

own-antenna-strict-rake:
	@mkdir -p $(ANTENNA_DIR)/rake
	@/usr/bin/time -f 'antenna_strict rake: %e s, %M KB' \
	  $(call antenna_strict,$(ANTENNA_RAKE_GDS),rake,$(ANTENNA_DIR)/rake,rake,$(ANTENNA_RAKE_JOBS)) 2>&1 \
	  | tee $(ANTENNA_DIR)/rake/check.log

# The sealed and filled top, the rake's layout included; its top cell is read from the GDS.
own-antenna-strict-yser_fld:
	@mkdir -p $(ANTENNA_DIR)/yser_fld
	@/usr/bin/time -f 'antenna_strict yser_fld: %e s, %M KB' \
	  $(call antenna_strict,$(ANTENNA_TOP_GDS),,$(ANTENNA_DIR)/yser_fld,yser_fld) 2>&1 \
	  | tee $(ANTENNA_DIR)/yser_fld/check.log

# FAILING INPUT
# Two gates of 0.13 um2 with no diode below Metal3 (scripts/antenna_bad_gds.py): one on a
# Metal2 and Metal3 wire with no diffusion at all (ratio about 2460), one on a Metal2 wire
# (ratio about 310) with a diffusion that only a Metal3 strap joins, which the kit's deck
# passes. The check must fail, with a ratio above the Ant.b limit of 200 at each gate.
antenna-strict-bad:
	@mkdir -p $(ANTENNA_DIR)/bad
	@$(PYTHON_EXE) scripts/antenna_bad_gds.py $(ANTENNA_DIR)/bad/antenna_bad.gds
	@bad=$(ANTENNA_DIR)/bad; status=0; \
	$(call antenna_strict,$$bad/antenna_bad.gds,antenna_bad,$$bad/check,antenna_bad) \
	  > $$bad/check.log 2>&1 || status=$$?; \
	cat $$bad/check.log; \
	if [ $$status -ne 1 ]; then \
	  echo "the strict antenna check exited with $$status on the failing input, expected 1 (violations)"; exit 1; fi; \
	tail -1 $$bad/check.log | grep -Eq '^FAIL antenna_strict antenna_bad: [1-9][0-9]* violations ' \
	  || { echo "the strict antenna check did not end with a FAIL naming its violations"; exit 1; }; \
	for gate in '0.515, 0.500' '0.515, 40.500'; do \
	  grep -F "at ($$gate)" $$bad/check.log | grep '^  above allowance: ' \
	    | awk '{ for (i = 1; i < NF; i++) if ($$i == "ratio" && $$(i + 1) > 200) found = 1 } END { exit !found }' \
	    || { echo "the strict antenna check reported no ratio above 200 at ($$gate)"; exit 1; }; \
	done
	@echo "the strict antenna check fails on both gates of the failing input, as it must"
