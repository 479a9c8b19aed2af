#!/usr/bin/env bash
# the whole sign-off of the level on the final layout, then the project's own
# checks, each also shown failing on a planted fault; every step runs, and the
# exit status is 0 only if all passed
set -u
cd "$(dirname "$0")/.."

flow=${FLOW_DIR:-build/flow}
log_dir=build/signoff/logs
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
        tail -15 "$log_dir/$name.log" | sed 's/^/   | /'
    fi
    grep -h -E "^(SIGNOFF|FAIL|PASS)|: (PASS|FAIL)|verdict" "$log_dir/$name.log" | tail -40 | sed 's/^/   /'
}

# RECORD=1 renews runs/signoff.csv with this run's figures, after a change that moves them
step signoff signoff run signoff/chest.toml --out build/signoff/chest ${RECORD:+--record}
step layers-and-keep-out make check-gds GDS="$flow/6_final.gds"
step abstract make check-lef LEF="$flow/views/chest.lef"
step floorplan make check-floorplan
step scan-shift env ODB="$flow/6_final.odb" bash scripts/check_scan_shift.sh
step reset-x make check-reset-x
step vt-share env ODB="$flow/6_final.odb" openroad -no_init -exit scripts/check_vt_share.tcl
step own-checks-fail-on-bad-input make check-floorplan-cases check-gds-cases check-lef-cases \
    check-reset-x-fails check-vt-share-fails check-scan-shift-fails

# release 1.1, the ECO on release 1.0's final database, with its own
# configuration; its new flops join the nearest chains, which may then differ
# by as many flops as the ECO added
eco=build/eco/flow
eco_flops=$(grep -vc '^eco_' "$eco/e1_new_cells.txt" || true)
step eco-signoff signoff run signoff/chest_eco.toml --out build/signoff/chest-eco ${RECORD:+--record}
step eco-layers-and-keep-out make check-gds GDS="$eco/6_final.gds"
step eco-abstract make check-lef LEF="$eco/views/chest.lef"
step eco-scan-shift env ODB="$eco/6_final.odb" SCAN_OUT=build/scan_shift/eco_final SCAN_SPREAD=$((eco_flops + 1)) \
    bash scripts/check_scan_shift.sh
step eco-reset-x env RTL_DIR=build/eco/rtl bash scripts/check_reset_x.sh
step eco-bench-faults bash scripts/eco_bench_fails.sh
step eco-vt-share env ODB="$eco/6_final.odb" openroad -no_init -exit scripts/check_vt_share.tcl

echo
[ "$failed" = 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
