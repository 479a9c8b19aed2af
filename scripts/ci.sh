#!/usr/bin/env bash
# runs the integration steps in order and counts them; a step that cannot run fails
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAILED in $((SECONDS - start)) s; last lines of $log_dir/$name.log:"
        tail -25 "$log_dir/$name.log" | sed 's/^/   | /'
    fi
    grep -h -E "^(SIGNOFF|FIGURE|BENCH)|verdict" "$log_dir/$name.log" | tail -15 | sed 's/^/   /'
}

cases_match() {
    rm -rf build/ci/cases
    python3 model/generate_cases.py --width 11 --out build/ci/cases > /dev/null
    local case
    for case in build/ci/cases/*/; do
        diff -r "$case" "tests/cases/$(basename "$case")" || return 1
    done
}

step model python3 -m unittest discover -v model
step cases cases_match
step cancel-constants make check-cancel-constants
step function signoff run signoff/chest.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step survivor-proof make prove-survivors prove-survivors-fails
step flow make platform synth floorplan scan pdn place scan-stitch
step timing make timing
step early signoff run signoff/chest.toml --early build/flow/4_1_scan_stitch.odb --out build/signoff/ci-early
step floorplan make check-floorplan
step scan-shift make check-scan-shift
step reset-x make check-reset-x
step vt-share make check-vt-share
step spares make check-spares
step own-checks-fail-on-bad-input make check-floorplan-cases check-gds-cases check-reset-x-fails check-vt-share-fails check-scan-shift-fails \
    check-lef-cases check-cancel-constants-fails check-spares-fails

echo
[ "$failed" = 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
