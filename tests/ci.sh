#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh : checks run at every landing
# ----------------------------------------------------------------------------
# Each step runs to its end and is counted; the run fails if any step fails.
# Steps that need an earlier step's result are counted as failed when it is
# missing, never skipped.

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
logs=build/ci
mkdir -p "$logs"

step() {
    local name=$1
    shift
    local start=$(date +%s)
    echo "== $name"
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -25 "$logs/$name.log"
        echo "   FAIL ($(( $(date +%s) - start )) s): see $logs/$name.log"
    fi
}

# A step in the background, collected by wait_steps; its output goes to its
# log alone.
background=()
step_background() {
    local name=$1
    shift
    echo "== $name (in the background)"
    ( start=$(date +%s)
      if "$@" > "$logs/$name.log" 2>&1; then
          echo "pass $(( $(date +%s) - start ))" > "$logs/$name.result"
      else
          echo "FAIL $(( $(date +%s) - start ))" > "$logs/$name.result"
      fi ) &
    background+=("$name:$!")
}

wait_steps() {
    local entry name pid verdict
    for entry in "${background[@]}"; do
        name=${entry%%:*}
        pid=${entry##*:}
        wait "$pid"
        verdict=$(cat "$logs/$name.result" 2>/dev/null || echo "FAIL no result")
        echo "== $name: $verdict s"
        if [[ $verdict == pass* ]]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures+=("$name")
            tail -25 "$logs/$name.log"
        fi
    done
    background=()
}

# A sign-off run passes here on SIGNOFF PARTIAL or OPEN; the exit code says so.
signoff_step() {
    signoff run "$@"
}

# The floorplan check must fail on a bank whose register file is turned.
bad_floorplan() {
    local good=build/flow/rx_bank/3_3_place_detail.def
    local bad=$logs/bad_orientation.def
    [[ -f $good ]] || { echo "no placed bank DEF"; return 1; }
    python3 - "$good" "$bad" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
turned, count = re.subn(r"(fakeregfile_128x64 \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \)) N ;", r"\1 FS ;", text, count=1)
if count != 1:
    sys.exit("no register file found to turn")
open(sys.argv[2], "w").write(turned)
PY
    if make check-rx_bank DEF="$bad" > "$logs/bad_orientation.out" 2>&1; then
        echo "the check passed a turned register file"
        return 1
    fi
    grep -q "FAIL  macro_orientation" build/flow/rx_bank/logs/check.log
}

# The floorplan check must fail on a top whose upper-west bank is mirrored.
bad_top_floorplan() {
    local good=build/flow/rx_steer/3_3_place_detail.def
    local bad=$logs/bad_bank_orientation.def
    [[ -f $good ]] || { echo "no placed top DEF"; return 1; }
    python3 - "$good" "$bad" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
turned, count = re.subn(r"(- u_bank2 rx_bank \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \)) N ;", r"\1 FS ;", text, count=1)
if count != 1:
    sys.exit("bank u_bank2 not found placed R0")
open(sys.argv[2], "w").write(turned)
PY
    if make check-rx_steer DEF="$bad" > "$logs/bad_bank_orientation.out" 2>&1; then
        echo "the check passed a mirrored bank"
        return 1
    fi
    grep -q "^FAIL .*orientation" build/flow/rx_steer/logs/check.log
}

# Steps in the background one after the other, each counted on its own.
# Every name is collected by wait_steps.
chain_background() {
    local names=() entry
    for entry in "$@"; do
        names+=("${entry%%=*}")
    done
    echo "== ${names[*]} (in the background, in turn)"
    ( for entry in "$@"; do
          local name=${entry%%=*} start=$(date +%s)
          if eval "${entry#*=}" > "$logs/$name.log" 2>&1; then
              echo "pass $(( $(date +%s) - start ))" > "$logs/$name.result"
          else
              echo "FAIL $(( $(date +%s) - start ))" > "$logs/$name.result"
          fi
      done ) &
    local pid=$!
    for name in "${names[@]}"; do
        background+=("$name:$pid")
    done
}

# ================================================================ lock and bench
# The bench, mutants and coverage read only the RTL and the testbench, so
# they run beside the flow.
step lock           signoff lock
step ir_bad         make ir-terminals-bad
step ir_banks_bad   make ir-banks-bad
step_background bank_bench    signoff_step signoff/rx_bank.toml  --only lock,design,bench --out build/signoff/ci_bank_bench -j 2
step_background top_bench     signoff_step signoff/rx_steer.toml --only lock,design,bench --out build/signoff/ci_top_bench  -j 2
step_background bank_mutants  signoff_step signoff/rx_bank.toml  --only mutants  --out build/signoff/ci_bank_mutants  -j 2
step_background top_mutants   signoff_step signoff/rx_steer.toml --only mutants  --out build/signoff/ci_top_mutants   -j 2
step_background bank_coverage signoff_step signoff/rx_bank.toml  --only coverage --out build/signoff/ci_bank_coverage -j 1
step_background top_coverage  signoff_step signoff/rx_steer.toml --only coverage --out build/signoff/ci_top_coverage  -j 1
chain_background \
    "bench_phases=make bench-phases" \
    "bench_crossing=make bench-crossing" \
    "known_mutants=make bench-known-mutants" \
    "known_mutants_bad=make bench-known-mutants-bad" \
    "rdc=make rdc-check" \
    "rdc_bad=make rdc-check-bad"

# The reset phase sweep synthesizes its own netlists from the RTL, so it also
# runs beside the flow.
chain_background \
    "reset_phase=make reset-phase-sim" \
    "reset_phase_bad=make reset-phase-sim-bad"

# ================================================================ flow
# Both levels at full size through detailed routing and the ECO stage; the
# top reads the final bank's views. The bank's checks run while the top is
# laid out, and the top's placement checks while it is routed.
step bank_flow      make THREADS=8 bank-gds bank-views bank-report
chain_background \
    "bank_check=make bank-check" \
    "bad_floorplan=bad_floorplan" \
    "bank_final=make final-check-rx_bank" \
    "final_bad=make final-check-bad" \
    "bank_eq=make bank-eq-final" \
    "eq_bad=make bank-eq-final-bad" \
    "bank_early=signoff_step signoff/rx_bank.toml --early build/flow/rx_bank/3_3_place_detail.def --out build/signoff/ci_bank_early -j 2"
step top_place      make THREADS=8 top-place
chain_background \
    "top_check=make top-check" \
    "bad_top_floorplan=bad_top_floorplan" \
    "top_early=signoff_step signoff/rx_steer.toml --early build/flow/rx_steer/3_3_place_detail.def --out build/signoff/ci_top_early -j 2"
step top_flow       make THREADS=8 top-gds top-report

# ================================================================ routed layout
step top_final      make final-check-rx_steer
step top_eq         make top-eq-final

wait_steps

# ================================================================ summary
if (( failed > 0 )); then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
(( failed == 0 ))
