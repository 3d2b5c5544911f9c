# ECO SIMULATION
# The testbench of the changed chip runs on the patched RTL of eco-rtl, with the model and
# the testbench patched in copies beside it. Every run of eco/runs.txt must end in BENCH
# PASS, and every case under tests/cases/eco_* must hold what the patched model makes of its
# case.json.
ECO_SIM_JOBS ?= $(shell echo $$(( $(NUM_CORES) < 4 ? $(NUM_CORES) : 4 )))
ECO_SIM_TIMEOUT ?= 300
eco_dir = $(BUILD)/eco
eco_cases = $(patsubst tests/cases/%/case.json,%,$(wildcard tests/cases/eco_*/case.json))

.PHONY: eco-cases eco-cases-check eco-sim eco-sim-bad

# PATCHED MODEL AND TESTBENCH
# $(call eco_copy_rules,tree,folder,later patch)
define eco_copy_rules
$(2)/stamp/$(1).done: eco/$(1).patch $(3) $(wildcard $(1)/*)
	@mkdir -p $$(@D)
	rm -rf $(2)/$(1)
	cp -r $(1) $(2)/$(1)
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(2) < eco/$(1).patch
	$(if $(3),patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(2) < $(3))
	touch $$@
endef

$(foreach tree,model tb,$(eval $(call eco_copy_rules,$(tree),$(eco_dir))))

# CASES
# eco-cases writes the vectors into tests/cases/eco_*. The check makes them again under
# $(eco_dir)/cases and compares every vector file, so a stale case fails.
eco-cases: $(eco_dir)/stamp/model.done
	@mkdir -p $(eco_dir)/cases
	@for case in $(eco_cases); do \
	  python3 $(eco_dir)/model/gen_case.py tests/cases/$$case > $(eco_dir)/cases/$$case.log 2>&1 \
	    || { cat $(eco_dir)/cases/$$case.log; exit 1; }; \
	  grep -E 'history count|would differ' $(eco_dir)/cases/$$case.log | sed "s/^/$$case: /"; \
	done

eco-cases-check: $(eco_dir)/stamp/model.done
	@[ -n "$(eco_cases)" ] || { echo "no case.json under tests/cases/eco_*"; exit 1; }
	@rm -rf $(eco_dir)/cases
	@failed=0; \
	for case in $(eco_cases); do \
	  mkdir -p $(eco_dir)/cases/$$case; \
	  cp tests/cases/$$case/case.json $(eco_dir)/cases/$$case/; \
	  python3 $(eco_dir)/model/gen_case.py $(eco_dir)/cases/$$case > $(eco_dir)/cases/$$case.log 2>&1 \
	    || { tail -3 $(eco_dir)/cases/$$case.log; failed=1; continue; }; \
	  for file in $$({ ls $(eco_dir)/cases/$$case; ls tests/cases/$$case; } | grep '\.hex$$' | sort -u); do \
	    cmp -s $(eco_dir)/cases/$$case/$$file tests/cases/$$case/$$file \
	      || { echo "tests/cases/$$case/$$file differs from what the patched model makes"; failed=1; }; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi
	@echo "$(words $(eco_cases)) ECO cases match the patched model"

# TESTBENCH BUILD
# Verilator as the sign-off bench runs use it, with the kit's cell, pad and SRAM models as
# the scan shift script prepares them. A build stands while the hash of its sources does.
eco_models = python3 -B -c 'import sys; from pathlib import Path; sys.path.insert(0, "scripts"); \
  from scan_shift import cell_models, macro_models; out = Path(sys.argv[1]); \
  print(" ".join(str(path) for path in cell_models(out) + macro_models(out)))'

# $(call eco_bench_build,folder,RTL folder[,testbench folder])
eco_bench_build = \
  mkdir -p $(1); \
  files="$(2)/fld_pkg.sv $$(ls $(2)/*.sv | grep -v '/fld_pkg.sv$$') $(or $(3),$(eco_dir)/tb)/yser_fld_tb.sv $$($(eco_models) $(1)/models)"; \
  sha256sum $$files | sha256sum > $(1)/sources.sum.new; \
  if [ -x $(1)/obj/bench ] && cmp -s $(1)/sources.sum.new $(1)/sources.sum; then \
    rm $(1)/sources.sum.new; \
  else \
    rm -f $(1)/sources.sum; \
    echo "building the testbench on $(2)"; \
    verilator --binary --timing -j $(ECO_SIM_JOBS) --top-module yser_fld_tb -Wno-fatal \
      --Mdir $(1)/obj -o bench $$files > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }; \
    mv $(1)/sources.sum.new $(1)/sources.sum; \
  fi

# RUNS
# Each plusargs line runs from the project root with the first clock's period added, as in
# sign-off, and is named after its plusargs. A run passes when its last line before
# Verilator's own is BENCH PASS and no line says BENCH FAIL, and a run that outlasts
# ECO_SIM_TIMEOUT seconds fails. results.txt holds a line a run: name, PASS or FAIL, checks,
# failures, differing symbol bytes and seconds.
# $(call eco_bench_runs,folder,runs file)
eco_bench_runs = \
  period=$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'); \
  : > $(1)/results.txt; \
  while read -r plusargs; do \
    name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
    log=$(1)/$$name.log; \
    start=$$(date +%s%N); \
    code=0; \
    timeout $(ECO_SIM_TIMEOUT) $(1)/obj/bench $$plusargs +period_ns=$$period > $$log 2>&1 || code=$$?; \
    tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
    result=FAIL; \
    if [ $$code -eq 0 ] && ! grep -q 'BENCH FAIL' $$log && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
      result=PASS; \
    fi; \
    counts=$$(sed -n 's/^[a-z_]*: \([0-9]*\) checks, \([0-9]*\) failures.*/\1 \2/p' $$log | tail -1); \
    symbols=$$(sed -n 's/^BENCH FAIL .*: \([0-9]*\) symbol bytes differ in all/\1/p' $$log | tail -1); \
    echo "$$name $$result $${counts:-0 0} $${symbols:-0} $$((tenths / 10)).$$((tenths % 10))" >> $(1)/results.txt; \
    printf '%-16s %s %6s s  %s\n' $$name $$result $$((tenths / 10)).$$((tenths % 10)) \
      "$$(grep -m1 'BENCH FAIL' $$log || grep -E '^[a-z_]+: [0-9]+ checks' $$log || tail -1 $$log)"; \
  done < <(grep -v '^\#' $(2) | grep .)

eco-sim: eco-rtl $(eco_dir)/stamp/tb.done eco-cases-check
	@$(call eco_bench_build,$(eco_dir)/sim,$(eco_dir)/rtl)
	@$(call eco_bench_runs,$(eco_dir)/sim,eco/runs.txt)
	@awk '$$2 != "PASS" { failed++ } END { printf "eco-sim: %d of %d runs fail\n", failed, NR; exit (failed > 0) }' \
	  $(eco_dir)/sim/results.txt

# FAILING INPUT
# The frozen RTL keeps the two-burst filter. Each entry of ECO_SIM_BAD_RUNS names a run and
# the kinds of mismatch that the patched model's vectors show against the two-burst filter:
# symbols, and the drc, cover, rpc and lock fields of a feedback word (bit 12 is spare). A
# DRC_LAST read that differs counts as drc. Such a run must fail on exactly these kinds,
# every failure that it counts must be a symbol byte or a message of one of them, and every
# run not named must pass.
# $(call eco_bench_kinds,folder,variable of failing runs,runs file,RTL name)
eco_bench_kinds = \
  awk -v bad="$($(2))" -v folder=$(1) ' \
  function hex(text,   value, i, digit) { \
    value = 0; \
    for (i = 1; i <= length(text); i++) { \
      digit = index("0123456789abcdef", substr(text, i, 1)); \
      if (digit == 0) \
        return -1; \
      value = value * 16 + digit - 1; \
    } \
    return value; \
  } \
  function bit(value, n) { return int(value / 2 ^ n) % 2 } \
  function kinds(set,   i, text) { \
    text = ""; \
    for (i = 1; i <= 7; i++) \
      if (order[i] in set) \
        text = text (text == "" ? "" : ",") order[i]; \
    return text; \
  } \
  BEGIN { \
    split("symbols drc cover rpc lock spare other", order, " "); \
    runs = split(bad, entries, " "); \
    for (i = 1; i <= runs; i++) { \
      split(entries[i], parts, ":"); \
      split("", set); \
      listed = split(parts[2], names, ","); \
      for (j = 1; j <= listed; j++) \
        set[names[j]] = 1; \
      expected[parts[1]] = kinds(set); \
      if (expected[parts[1]] == "" || expected[parts[1]] != parts[2]) { \
        print "$(2): " entries[i] " must list its kinds in the order symbols,drc,cover,rpc,lock,spare"; \
        wrong++; \
      } \
    } \
  } \
  { ran[$$1] = 1 } \
  !($$1 in expected) { \
    if ($$2 != "PASS") { print $$1 " must pass on $(4)"; wrong++ } \
    next; \
  } \
  { \
    split("", found); \
    words = 0; reads = 0; others = 0; \
    if ($$5 > 0) \
      found["symbols"] = 1; \
    logfile = folder "/" $$1 ".log"; \
    while ((getline line < logfile) > 0) { \
      if (line !~ /^BENCH FAIL [a-z_]+: / || line ~ /: symbol byte [0-9]+ / || line ~ /: [0-9]+ symbol bytes differ in all$$/) \
        continue; \
      if (line ~ /: feedback word [0-9]+: expected drc [0-9a-f]+ word [0-9a-f]+, seen drc [^ ]+ word [^ ]+ /) { \
        words++; \
        split(line, field, " "); \
        sub(/,$$/, "", field[11]); \
        if (hex(field[14]) < 0 || hex(field[16]) < 0) { \
          found["other"] = 1; \
          print "  " line; \
          continue; \
        } \
        if (hex(field[14]) != hex(field[9])) \
          found["drc"] = 1; \
        for (n = 0; n < 16; n++) \
          if (bit(hex(field[16]), n) != bit(hex(field[11]), n)) \
            found[n >= 13 ? "cover" : (n == 12 ? "spare" : (n % 2 ? "rpc" : "lock"))] = 1; \
      } else if (line ~ /: DRC_LAST after the last feedback word: expected /) { \
        reads++; \
        found["drc"] = 1; \
      } else { \
        others++; \
        found["other"] = 1; \
        print "  " line; \
      } \
    } \
    close(logfile); \
    if ($$4 != $$5 + words + reads + others) { \
      print "  " ($$4 - $$5 - words - reads - others) " failures of " $$1 " are not in its log"; \
      found["other"] = 1; \
    } \
    text = kinds(found); \
    printf "%-16s %s on %s: %d symbol bytes, %d feedback words, %d DRC_LAST reads\n", $$1, \
      ($$2 == "FAIL" ? "fails" : "passes"), (text == "" ? "nothing" : text), $$5, words, reads; \
    if ($$2 != "FAIL" || text != expected[$$1]) { \
      print $$1 " must fail on " expected[$$1] " alone"; \
      wrong++; \
    } \
  } \
  END { \
    for (name in expected) \
      if (!(name in ran)) { print name " is not a run of $(3)"; wrong++ } \
    exit (wrong > 0); \
  }' $(1)/results.txt

ECO_SIM_BAD_RUNS ?= test=workload:symbols,drc test=colocated:symbols,drc test=reassign:symbols \
  test=assign:symbols test=history:symbols,drc test=filter:symbols,drc,cover,rpc

eco-sim-bad: $(eco_dir)/stamp/tb.done eco-cases-check
	@$(call eco_bench_build,$(eco_dir)/sim_frozen,rtl)
	@$(call eco_bench_runs,$(eco_dir)/sim_frozen,eco/runs.txt)
	@$(call eco_bench_kinds,$(eco_dir)/sim_frozen,ECO_SIM_BAD_RUNS,eco/runs.txt,the frozen RTL)
	@echo "the frozen RTL fails the listed ECO runs on their kinds of mismatch alone and passes the others, as it must"
