# ----------------------------------------------------------------------------
# bench_extra.mk : bench runs outside the sign-off's twelve
# ----------------------------------------------------------------------------

BENCH_EXTRA        := build/bench_extra
BENCH_BUILD        := verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal --top rx_steer_tb
INJECT_PHASES_PS   := 0 100 200 300 400 500 600 700 800 900
CROSSING_SEEDS     := 1 2 3 4 5 6 7 8
CROSSING_PHASES_PS := 0 300 600

.PHONY: bench-extra bench-phases bench-crossing bench-known-mutants bench-known-mutants-bad

bench-extra: bench-phases bench-crossing

# $(call bench_runs,BINARY,DIR,RUNS): each run's plusargs joined by commas,
# its log in DIR; fails unless every run passes
define bench_runs
@failed=0; \
for run in $(3); do \
    args=$$(echo $$run | tr ',' ' '); \
    log=$(2)/$$(echo $$run | tr -d '+' | tr ',=' '__').log; \
    status=0; $(1) $$args +period_ns=1.0 > $$log 2>&1 || status=$$?; \
    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
    [ -n "$$verdict" ] || verdict="BENCH FAIL no verdict, exit $$status"; \
    printf '%-52s %s\n' "$$args" "$$(echo $$verdict | cut -c1-200)"; \
    if [ $$status != 0 ] || grep -q 'BENCH FAIL' $$log || ! grep -q '^BENCH PASS' $$log; then \
        failed=$$((failed + 1)); \
    fi; \
done; \
echo "$(2): $$failed failed"; \
[ $$failed = 0 ]
endef

# ================================================================ injection
# inject_phases with clk_link shifted against clk_axi
bench-phases:
	@rm -rf $(BENCH_EXTRA)/phases && mkdir -p $(BENCH_EXTRA)/phases
	$(BENCH_BUILD) -Mdir $(BENCH_EXTRA)/phases/obj -f tb/files.f > $(BENCH_EXTRA)/phases/build.log 2>&1 \
	    || { tail -20 $(BENCH_EXTRA)/phases/build.log; exit 1; }
	$(call bench_runs,$(BENCH_EXTRA)/phases/obj/Vrx_steer_tb,$(BENCH_EXTRA)/phases,\
	    $(foreach phase,$(INJECT_PHASES_PS),+test=inject_phases,+link_phase_ps=$(phase)))

# ================================================================ crossings
# The bench on the RTL with tests/cdc/rx_sync.sv in place of rtl/rx_sync.sv,
# over seeds and phases of clk_link
bench-crossing:
	@rm -rf $(BENCH_EXTRA)/crossing && mkdir -p $(BENCH_EXTRA)/crossing
	@sed 's#^rtl/rx_sync.sv$$#tests/cdc/rx_sync.sv#' tb/files.f > $(BENCH_EXTRA)/crossing/files.f
	@grep -qx tests/cdc/rx_sync.sv $(BENCH_EXTRA)/crossing/files.f \
	    || { echo "rtl/rx_sync.sv not found in tb/files.f"; exit 1; }
	$(BENCH_BUILD) -Mdir $(BENCH_EXTRA)/crossing/obj -f $(BENCH_EXTRA)/crossing/files.f \
	    > $(BENCH_EXTRA)/crossing/build.log 2>&1 || { tail -20 $(BENCH_EXTRA)/crossing/build.log; exit 1; }
	$(call bench_runs,$(BENCH_EXTRA)/crossing/obj/Vrx_steer_tb,$(BENCH_EXTRA)/crossing,\
	    $(foreach test,interleave_crossing malformed_crossing,$(foreach seed,$(CROSSING_SEEDS),\
	    $(foreach phase,$(CROSSING_PHASES_PS),+test=$(test),+seed=$(seed),+link_phase_ps=$(phase)))))

# ================================================================ known mutants
# One-line RTL changes listed in tests/cases/known_mutants.tsv, each on its
# own copy of the sources; fails unless the bench catches every one
bench-known-mutants:
	python3 tests/mutants/known.py tests/cases/known_mutants.tsv $(BENCH_EXTRA)/known

# The bad input: a change to a comment, which must be reported as survived
bench-known-mutants-bad:
	@rm -rf $(BENCH_EXTRA)/known_bad && mkdir -p $(BENCH_EXTRA)/known_bad
	@status=0; python3 tests/mutants/known.py tests/cases/known_mutants_bad.tsv $(BENCH_EXTRA)/known_bad \
	    > $(BENCH_EXTRA)/known_bad/check.log 2>&1 || status=$$?; cat $(BENCH_EXTRA)/known_bad/check.log; \
	if [ $$status = 1 ] && grep -q 'FAIL, survived every run' $(BENCH_EXTRA)/known_bad/check.log; then \
	    echo "bench-known-mutants-bad: the check failed on the bad input, as it should"; \
	else \
	    echo "bench-known-mutants-bad: the check did not report the survivor (exit $$status)"; exit 1; \
	fi
