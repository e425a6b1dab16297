#!/usr/bin/env bash
# ============================================================================
# run_ci.sh    Checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
failures=()

# run_check NAME COMMAND...: one check, its log in build/ci/NAME.log
run_check() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$OUT/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $OUT/$name.log:"
        tail -n 15 "$OUT/$name.log" | sed 's/^/        /'
    fi
}

# signoff exits 0 on PARTIAL and OPEN; a FAIL or ERROR verdict fails the check
signoff_function() {
    signoff run signoff/maltase_rect.toml --only lock,design,bench,coverage,mutants \
        --out "$OUT/signoff_function" -j 6
}

# Revision D's sources from rtl/ and the patches in eco/, then its design
# and bench
revision_function() {
    make source \
        && signoff run signoff/maltase_rect_revd.toml --only lock,design,bench \
            --out "$OUT/signoff_revd_function" -j 4 \
        | tee "$OUT/signoff_revd_function.verdict" \
        && grep -q '^SIGNOFF \(PARTIAL\|PASS\)' "$OUT/signoff_revd_function.verdict" \
        && ! grep -q '^FAIL ' "$OUT/signoff_revd_function.verdict"
}

signoff_early() {
    make early THREADS=4 FLOW_THREADS="$THREADS"
}

# ----------------------------------------------------------------------------
# Function and the project's own simulations, beside the flow
# ----------------------------------------------------------------------------

run_check model python3 model/test_rect_model.py
run_check four_state scripts/check_four_state.sh
run_check latency scripts/check_latency.sh
run_check revd_function revision_function

signoff_function > "$OUT/signoff_function.log" 2>&1 &
function_job=$!
function_start=$SECONDS

# ----------------------------------------------------------------------------
# Flow through placement, floorplan check and early sign-off
# ----------------------------------------------------------------------------

run_check flow make ci-flow FLOW_THREADS="$THREADS"
if [ -f build/maltase_rect_revd/3_place.odb ]; then
    run_check signoff_early signoff_early
else
    failed=$((failed + 1))
    failures+=("signoff_early")
    echo "FAIL  signoff_early: no placed database"
fi

# A failing group fails the check even where the verdict line is missing
wait "$function_job"
function_status=$?
if [ "$function_status" -eq 0 ] \
   && grep -q '^SIGNOFF \(PARTIAL\|OPEN\|PASS\)' "$OUT/signoff_function.log" \
   && ! grep -q '^FAIL ' "$OUT/signoff_function.log"; then
    passed=$((passed + 1))
    echo "PASS  signoff_function ($((SECONDS - function_start)) s)"
else
    failed=$((failed + 1))
    failures+=("signoff_function")
    echo "FAIL  signoff_function, last lines of $OUT/signoff_function.log:"
    tail -n 25 "$OUT/signoff_function.log" | sed 's/^/        /'
fi

[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
