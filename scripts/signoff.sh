#!/usr/bin/env bash
# the whole sign-off of the level on the final layout, then the project's own
# checks, each also shown failing on a planted fault; every step runs, and the
# exit status is 0 only if all passed. The argument picks release 1.0's part
# (chest), release 1.1's (eco) or both (all, the default); make signoff runs
# the two parts side by side, so that release 1.0's runs while the ECO is
# built.
#   RECORD=1   renews runs/signoff.csv with this run's figures
#   RELEASE=1  runs each sign-off with the release bars (--release), where an
#              open item fails; it cannot be combined with RECORD
#   SIGNOFF_CORES  cores for each sign-off run (default: all but one)
set -u
cd "$(dirname "$0")/.."

part=${1:-all}
case $part in
    chest | eco | all) ;;
    *) echo "signoff.sh: the part is chest, eco or all, not $part" >&2; exit 2 ;;
esac
if [ -n "${RECORD:-}" ] && [ -n "${RELEASE:-}" ]; then
    echo "signoff.sh: RECORD and RELEASE cannot be combined" >&2
    exit 2
fi
cores=${SIGNOFF_CORES:-$(($(nproc) > 1 ? $(nproc) - 1 : 1))}
bars="${RECORD:+--record}${RELEASE:+--release}"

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

if [ "$part" != eco ]; then
step signoff signoff run signoff/chest.toml -j "$cores" --out build/signoff/chest $bars
step layers-and-keep-out make check-gds GDS="$flow/6_final.gds"
step abstract make check-lef LEF="$flow/views/chest.lef"
step floorplan make check-floorplan
step scan-shift env ODB="$flow/6_final.odb" bash scripts/check_scan_shift.sh
step reset-x make check-reset-x
step vt-share env ODB="$flow/6_final.odb" openroad -no_init -exit scripts/check_vt_share.tcl
step own-checks-fail-on-bad-input make check-floorplan-cases check-gds-cases check-lef-cases \
    check-reset-x-fails check-vt-share-fails check-scan-shift-fails
fi

# release 1.1, the ECO on release 1.0's final database, with its own
# configuration; its new flops join the nearest chains, which may then differ
# by as many flops as the ECO added
if [ "$part" != chest ]; then
eco=build/eco/flow
eco_flops=$(grep -vc '^eco_' "$eco/e1_new_cells.txt" || true)
step eco-signoff signoff run signoff/chest_eco.toml -j "$cores" --out build/signoff/chest-eco $bars
step eco-layers-and-keep-out make check-gds GDS="$eco/6_final.gds"
step eco-abstract make check-lef LEF="$eco/views/chest.lef"
step eco-scan-shift env ODB="$eco/6_final.odb" SCAN_OUT=build/scan_shift/eco_final SCAN_SPREAD=$((eco_flops + 1)) \
    bash scripts/check_scan_shift.sh
step eco-reset-x env RTL_DIR=build/eco/rtl bash scripts/check_reset_x.sh
step eco-bench-faults bash scripts/eco_bench_fails.sh
step eco-vt-share env ODB="$eco/6_final.odb" openroad -no_init -exit scripts/check_vt_share.tcl
fi

echo
[ "$failed" = 0 ] || echo "failed steps: ${failures[*]}"
echo "signoff.sh $part: $passed passed, $failed failed"
[ "$failed" = 0 ]
