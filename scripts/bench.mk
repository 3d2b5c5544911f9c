# TESTBENCH
# make bench runs every run of tb/runs.txt on the RTL with Verilator, as the sign-off bench
# does, after checking that every case under tests/cases holds what the model makes of its
# case.json. A line of tb/runs.txt that starts with '#+' is a run of make bench alone, since
# the sign-off bench takes twelve runs at most. make bench-bad runs the defect runs on the RTL
# before their mends, where each must fail on the kinds of mismatch that its defect gives.
BENCH_JOBS ?= $(shell echo $$(( $(NUM_CORES) < 4 ? $(NUM_CORES) : 4 )))
BENCH_TIMEOUT ?= 300
bench_dir = $(BUILD)/bench
bench_cases = $(patsubst tests/cases/%/case.json,%,$(wildcard tests/cases/*/case.json))

.PHONY: bench bench-bad bench-cases bench-cases-check

# CASES
# bench-cases writes the vectors into tests/cases. The check makes them again under
# $(bench_dir)/cases and compares every vector file, so a stale case fails.
bench-cases:
	@mkdir -p $(bench_dir)/cases
	@printf '%s\n' $(bench_cases) | xargs -P $(BENCH_JOBS) -I{} sh -c \
	  'python3 model/gen_case.py tests/cases/{} > $(bench_dir)/cases/{}.log 2>&1 || { tail -3 $(bench_dir)/cases/{}.log; exit 1; }'

bench-cases-check:
	@[ -n "$(bench_cases)" ] || { echo "no case.json under tests/cases"; exit 1; }
	@rm -rf $(bench_dir)/cases
	@for case in $(bench_cases); do \
	  mkdir -p $(bench_dir)/cases/$$case && cp tests/cases/$$case/case.json $(bench_dir)/cases/$$case/; \
	done
	@printf '%s\n' $(bench_cases) | xargs -P $(BENCH_JOBS) -I{} sh -c \
	  'python3 model/gen_case.py $(bench_dir)/cases/{} > $(bench_dir)/cases/{}.log 2>&1 || { tail -3 $(bench_dir)/cases/{}.log; exit 1; }'
	@failed=0; \
	for case in $(bench_cases); do \
	  for file in $$({ ls $(bench_dir)/cases/$$case; ls tests/cases/$$case; } | grep '\.hex$$' | sort -u); do \
	    cmp -s $(bench_dir)/cases/$$case/$$file tests/cases/$$case/$$file \
	      || { echo "tests/cases/$$case/$$file differs from what the model makes"; failed=1; }; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi
	@echo "$(words $(bench_cases)) cases match the model"

# BUILD
# Verilator as the sign-off bench uses it, with the kit's cell, pad and SRAM models as the
# scan shift script prepares them. A build stands while the hash of its sources does.
bench_models = python3 -B -c 'import sys; from pathlib import Path; sys.path.insert(0, "scripts"); \
  from scan_shift import cell_models, macro_models; out = Path(sys.argv[1]); \
  print(" ".join(str(path) for path in cell_models(out) + macro_models(out)))'

# $(call bench_build,folder,RTL folder)
bench_build = \
  mkdir -p $(1); \
  files="$(2)/fld_pkg.sv $$(ls $(2)/*.sv | grep -v '/fld_pkg.sv$$') tb/yser_fld_tb.sv $$($(bench_models) $(1)/models)"; \
  sha256sum $$files | sha256sum > $(1)/sources.sum.new; \
  if [ -x $(1)/obj/bench ] && cmp -s $(1)/sources.sum.new $(1)/sources.sum; then \
    rm $(1)/sources.sum.new; \
  else \
    rm -f $(1)/sources.sum; \
    echo "building the testbench on $(2)"; \
    verilator --binary --timing -j $(BENCH_JOBS) --top-module yser_fld_tb -Wno-fatal \
      --Mdir $(1)/obj -o bench $$files > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }; \
    mv $(1)/sources.sum.new $(1)/sources.sum; \
  fi

# RUNS
# Each run starts from the project root with the first clock's period added, as in sign-off,
# and is named after its plusargs. A run passes when its last line before Verilator's own is
# BENCH PASS and no line says BENCH FAIL, and a run that outlasts BENCH_TIMEOUT seconds
# fails. Runs go BENCH_JOBS at a time. results.txt holds a line a run: name, PASS or FAIL,
# checks, failures and seconds.
bench_run_lines = sed -n 's/^\#\{0,1\}\(+.*\)/\1/p' tb/runs.txt

# $(call bench_runs,folder,runs)
bench_runs = \
  period=$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'); \
  : > $(1)/results.txt; \
  printf '%s\n' $(2) | tr '\001' ' ' | xargs -P $(BENCH_JOBS) -I{} sh -c ' \
    plusargs="{}"; \
    name=$$(echo "$$plusargs" | sed "s/^+//; s/ +/,/g"); \
    log=$(1)/$$name.log; \
    start=$$(date +%s); \
    code=0; \
    timeout $(BENCH_TIMEOUT) $(1)/obj/bench $$plusargs +period_ns='"$$period"' > $$log 2>&1 || code=$$?; \
    seconds=$$(( $$(date +%s) - start )); \
    result=FAIL; \
    if [ $$code -eq 0 ] && ! grep -q "BENCH FAIL" $$log && [ "$$(grep -v "^- " $$log | tail -1)" = "BENCH PASS" ]; then \
      result=PASS; \
    fi; \
    counts=$$(sed -n "s/^[a-z_,]*: \([0-9]*\) checks, \([0-9]*\) failures.*/\1 \2/p" $$log | tail -1); \
    echo "$$name $$result $${counts:-0 0} $$seconds" >> $(1)/results.txt; \
    printf "%-28s %s %4s s  %s\n" $$name $$result $$seconds \
      "$$(grep -m1 "BENCH FAIL" $$log || grep -E "^[a-z_,]+: [0-9]+ checks" $$log || tail -1 $$log)"'

bench: bench-cases-check
	@$(call bench_build,$(bench_dir)/sim,$(RTL_DIR))
	@$(call bench_runs,$(bench_dir)/sim,$$($(bench_run_lines) | tr ' ' '\001'))
	@awk '$$2 != "PASS" { failed++ } END { printf "bench: %d of %d runs fail\n", failed, NR; exit (failed > 0 || NR == 0) }' \
	  $(bench_dir)/sim/results.txt

# FAILING INPUT
# The RTL of BENCH_BAD_BASE has every defect of the defect runs. Its Q short code alone
# fails every run that checks a symbol, so the other defect runs are judged on a copy of it
# with the standard Q code (the one tap of TAPS_Q moved from delay 6 to delay 9), where every
# run not named in BENCH_BAD_RUNS must pass. Each entry names a run and the kinds of mismatch
# that it must show there, in this order: symbols (symbol bytes), bursts (bytes of one period
# apart, or periods too close), drc, cover, rpc and lock (fields of a feedback word and
# DRC_LAST), status (STATUS and SYSTIME reads), count (half-slot markers, symbols or feedback
# words that do not come) and assertion (an assertion of the RTL that stops the run). A run
# must fail on exactly its kinds, and a failure line of any other kind fails the check.
BENCH_BAD_BASE ?= c34d609
BENCH_BAD_QCODE ?= test=qcode:symbols,drc,cover
BENCH_BAD_RUNS ?= test=strobe,strobe_reset:status test=lag:symbols test=late_report:symbols \
  test=fctl:assertion test=drc,quiet:drc,cover test=frame,frame_gap:symbols,bursts,rpc,lock

# $(call bench_kinds,folder,entries,RTL name,others must pass)
bench_kinds = \
  awk -v bad="$(2)" -v folder=$(1) -v others=$(4) ' \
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
    for (i = 1; i <= 11; i++) \
      if (order[i] in set) \
        text = text (text == "" ? "" : ",") order[i]; \
    return text; \
  } \
  BEGIN { \
    split("symbols bursts drc cover rpc lock status count assertion spare other", order, " "); \
    runs = split(bad, entries, " "); \
    for (i = 1; i <= runs; i++) { \
      split(entries[i], parts, ":"); \
      split("", set); \
      listed = split(parts[2], names, ","); \
      for (j = 1; j <= listed; j++) \
        set[names[j]] = 1; \
      expected[parts[1]] = kinds(set); \
      if (expected[parts[1]] == "" || expected[parts[1]] != parts[2]) { \
        print entries[i] " must list its kinds in the order symbols,bursts,drc,cover,rpc,lock,status,count,assertion"; \
        wrong++; \
      } \
    } \
  } \
  { ran[$$1] = 1 } \
  !($$1 in expected) { \
    if (others && $$2 != "PASS") { print $$1 " must pass on $(3)"; wrong++ } \
    next; \
  } \
  { \
    split("", found); \
    symbols = 0; \
    logfile = folder "/" $$1 ".log"; \
    while ((getline line < logfile) > 0) { \
      if (line ~ /^BENCH FAIL [a-z_,]+: [0-9]+ symbol bytes differ in all$$/) { \
        found["symbols"] = 1; \
        split(line, field, " "); \
        symbols = field[4] + 0; \
        continue; \
      } \
      if (line ~ /%Error: .*Assertion failed/) { \
        found["assertion"] = 1; \
        continue; \
      } \
      if (line ~ /^BENCH FAIL [a-z_,]+: [0-9]+ symbol bursts out of place in all$$/) { \
        found["bursts"] = 1; \
        continue; \
      } \
      if (line !~ /^BENCH FAIL [a-z_,]+: / || line ~ /further failures not printed/) \
        continue; \
      if (line ~ /: symbol byte [0-9]+ .*expected hslot/) \
        found["symbols"] = 1; \
      else if (line ~ /: symbol burst: /) \
        found["bursts"] = 1; \
      else if (line ~ /: feedback word [0-9]+: expected drc [0-9a-f]+ word [0-9a-f]+, seen drc [^ ]+ word [^ ]+ /) { \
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
      } else if (line ~ /: DRC_LAST after the last feedback word: expected /) \
        found["drc"] = 1; \
      else if (line ~ /: (STATUS|SYSTIME) /) \
        found["status"] = 1; \
      else if (line ~ /half-slot markers|symbol bytes arrived within|feedback words arrived within/) \
        found["count"] = 1; \
      else { \
        found["other"] = 1; \
        print "  " line; \
      } \
    } \
    close(logfile); \
    text = kinds(found); \
    printf "%-28s %s on %s: %d failures, %d symbol bytes\n", $$1, ($$2 == "FAIL" ? "fails" : "passes"), \
      (text == "" ? "nothing" : text), $$4, symbols; \
    if ($$2 != "FAIL" || text != expected[$$1]) { \
      print $$1 " must fail on " expected[$$1] " alone on $(3)"; \
      wrong++; \
    } \
  } \
  END { \
    for (name in expected) \
      if (!(name in ran)) { print name " is not a run of tb/runs.txt"; wrong++ } \
    exit (wrong > 0); \
  }' $(1)/results.txt

bench_bad_run_lines = $(bench_run_lines) | grep -F -x -e $(subst $(space), -e ,$(foreach entry,$(1),+$(firstword $(subst :, ,$(entry)))))
space := $(subst ,, )

# The cases are those that make bench checks.
bench-bad:
	@rm -rf $(bench_dir)/bad/rtl $(bench_dir)/bad_q/rtl
	@mkdir -p $(bench_dir)/bad $(bench_dir)/bad_q
	git archive $(BENCH_BAD_BASE) rtl | tar -x -C $(bench_dir)/bad
	@cp -r $(bench_dir)/bad/rtl $(bench_dir)/bad_q/rtl
	@sed -i 's/(15.d1 << 4) | (15.d1 << 5)$$/(15'"'"'d1 << 4) | (15'"'"'d1 << 8)/' $(bench_dir)/bad_q/rtl/pn_gen.sv
	@[ "$$(diff $(bench_dir)/bad/rtl/pn_gen.sv $(bench_dir)/bad_q/rtl/pn_gen.sv | grep -c '^[<>]')" = 2 ] \
	  || { echo "TAPS_Q of $(BENCH_BAD_BASE) is not where the Q code copy expects it"; exit 1; }
	@$(call bench_build,$(bench_dir)/bad/sim,$(bench_dir)/bad/rtl)
	@$(call bench_build,$(bench_dir)/bad_q/sim,$(bench_dir)/bad_q/rtl)
	@$(call bench_runs,$(bench_dir)/bad/sim,$$($(call bench_bad_run_lines,$(BENCH_BAD_QCODE)) | tr ' ' '\001'))
	@$(call bench_kinds,$(bench_dir)/bad/sim,$(BENCH_BAD_QCODE),the RTL of $(BENCH_BAD_BASE),0)
	@$(call bench_runs,$(bench_dir)/bad_q/sim,$$($(bench_run_lines) | tr ' ' '\001'))
	@$(call bench_kinds,$(bench_dir)/bad_q/sim,$(BENCH_BAD_RUNS),$(BENCH_BAD_BASE) with the standard Q code,1)
	@echo "each defect run fails on the RTL of $(BENCH_BAD_BASE) on its kinds of mismatch alone, and the other runs pass there once the Q code is standard"
