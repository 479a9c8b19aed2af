#!/usr/bin/env bash
# the whole sign-off of the level on the final layout, then the project's own
# checks, each also shown failing on a planted fault; every step runs, and the
# exit status is 0 only if all passed
#   RECORD=1   renews runs/signoff.csv with this run's figures
#   RELEASE=1  runs the sign-off with the release bars (--release), where an
#              open item fails; it cannot be combined with RECORD
#   SIGNOFF_CORES  cores for the sign-off run (default: all but one)
set -u
cd "$(dirname "$0")/.."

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

step signoff signoff run signoff/chest.toml -j "$cores" --out build/signoff/chest $bars
step layers-and-keep-out make check-gds GDS="$flow/6_final.gds"
step abstract make check-lef LEF="$flow/views/chest.lef"
step floorplan make check-floorplan
step scan-shift env ODB="$flow/6_final.odb" bash scripts/check_scan_shift.sh
step reset-x make check-reset-x
step vt-share env ODB="$flow/6_final.odb" openroad -no_init -exit scripts/check_vt_share.tcl
step spares make check-spares SPARES_ODB="$flow/6_final.odb"
step bench-faults make bench-fails
step own-checks-fail-on-bad-input make check-floorplan-cases check-gds-cases check-lef-cases \
    check-reset-x-fails check-vt-share-fails check-scan-shift-fails check-spares-fails SPARES_ODB="$flow/6_final.odb"

echo
[ "$failed" = 0 ] || echo "failed steps: ${failures[*]}"
echo "signoff.sh: $passed passed, $failed failed"
[ "$failed" = 0 ]
