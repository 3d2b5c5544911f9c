# DECISION-POINT SIMULATION
# The decision-point chip's testbench runs on the RTL of decision-rtl. Its model and
# testbench are copies with the pilot-filter patch and then the decision-point patch applied.
# Every run of eco/decision/runs.txt must end in BENCH PASS. The new runs read the cases under
# tests/cases/decision_*, and the others read the eco_* cases, which the model with the fixed
# decision point must make again line for line but for the header.
decision_cases = $(patsubst tests/cases/%/case.json,%,$(wildcard tests/cases/decision_*/case.json))

.PHONY: decision-cases decision-cases-check decision-sim decision-sim-bad

# PATCHED MODEL AND TESTBENCH
$(foreach tree,model tb,$(eval $(call eco_copy_rules,$(tree),$(decision_root),eco/decision/$(tree).patch)))

# CASES
decision-cases: $(decision_root)/stamp/model.done
	@[ -n "$(decision_cases)" ] || { echo "no case.json under tests/cases/decision_*"; exit 1; }
	@mkdir -p $(decision_root)/cases
	@for case in $(decision_cases); do \
	  python3 $(decision_root)/model/gen_case.py tests/cases/$$case > $(decision_root)/cases/$$case.log 2>&1 \
	    || { cat $(decision_root)/cases/$$case.log; exit 1; }; \
	  grep -E 'release 1\.1|^  slot' $(decision_root)/cases/$$case.log | sed "s/^/$$case: /"; \
	done

decision-cases-check: $(decision_root)/stamp/model.done
	@[ -n "$(decision_cases)" ] || { echo "no case.json under tests/cases/decision_*"; exit 1; }
	@rm -rf $(decision_root)/cases
	@failed=0; \
	for case in $(decision_cases) $(eco_cases); do \
	  made=$(decision_root)/cases/$$case; \
	  mkdir -p $$made; \
	  cp tests/cases/$$case/case.json $$made/; \
	  python3 $(decision_root)/model/gen_case.py $$made > $$made.log 2>&1 \
	    || { tail -3 $$made.log; failed=1; continue; }; \
	  first=1; \
	  case $$case in (eco_*) first=2;; esac; \
	  for file in $$({ ls $$made; ls tests/cases/$$case; } | grep '\.hex$$' | sort -u); do \
	    [ -f $$made/$$file ] && [ -f tests/cases/$$case/$$file ] \
	      && cmp -s <(tail -n +$$first $$made/$$file) <(tail -n +$$first tests/cases/$$case/$$file) \
	      || { echo "tests/cases/$$case/$$file differs from what the decision-point model makes"; failed=1; }; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi
	@echo "$(words $(decision_cases)) decision-point cases match the patched model, and $(words $(eco_cases)) ECO cases but for their header line"

# RUNS
decision-sim: decision-rtl $(decision_root)/stamp/tb.done decision-cases-check
	@$(call eco_bench_build,$(decision_root)/sim,$(decision_rtl),$(decision_root)/tb)
	@$(call eco_bench_runs,$(decision_root)/sim,eco/decision/runs.txt)
	@awk '$$2 != "PASS" { failed++ } END { printf "decision-sim: %d of %d runs fail\n", failed, NR; exit (failed > 0 || NR == 0) }' \
	  $(decision_root)/sim/results.txt

# FAILING INPUT
# Release 1.1 decides at the reference path's offset 1000. A finger whose report of the next
# slot comes before that point is taken back, so at a large DESKEW_LAG its sector drops out of
# the DRC choice. Each entry names a run and the kinds of mismatch that it must show on the
# release 1.1 RTL, as for eco-sim-bad, and must equal what the model prints for release 1.1
# in the case of the same name. The runs lag_zero and rejoin must pass there. At DESKEW_LAG 0
# both points coincide, and in rejoin (DESKEW_LAG 100) no finger reports the next slot before
# the later point, so neither can differ.
# The release 1.1 bench is built in sim_frozen, as that RTL is the frozen base of this change.
DECISION_SIM_BAD_RUNS ?= test=far:drc,cover test=lag_max:drc,cover

decision-sim-bad: $(eco_root)/stamp/rtl.done $(decision_root)/stamp/tb.done decision-cases-check
	@failed=0; \
	for case in $(decision_cases); do \
	  run=test=$${case#decision_}; \
	  line=$$(grep -E '^with the decision of release 1\.1, [0-9]+ of [0-9]+ feedback words would differ' \
	    $(decision_root)/cases/$$case.log) || { echo "$$case: no outcome for release 1.1 in the model"; failed=1; continue; }; \
	  model=$$(echo "$$line" | sed -n 's/.*would differ (\(.*\))$$/\1/p'); \
	  listed=$$(echo $(DECISION_SIM_BAD_RUNS) | tr ' ' '\n' | sed -n "s/^$$run://p"); \
	  [ "$$model" = "$$listed" ] \
	    || { echo "DECISION_SIM_BAD_RUNS gives $$run '$$listed', the model gives '$$model' for release 1.1"; failed=1; }; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi
	@$(call eco_bench_build,$(decision_root)/sim_frozen,$(eco_rtl),$(decision_root)/tb)
	@$(call eco_bench_runs,$(decision_root)/sim_frozen,eco/decision/runs.txt)
	@$(call eco_bench_kinds,$(decision_root)/sim_frozen,DECISION_SIM_BAD_RUNS,eco/decision/runs.txt,the release 1.1 RTL)
	@echo "the release 1.1 RTL fails the listed runs on their kinds of mismatch alone and passes the others, as it must"
