#!/usr/bin/env bash
# the bench on planted faults of the RTL; exits 0 only when every run passes on the unchanged RTL and
# each fault fails every run listed for it in expected.txt
set -euo pipefail
cd "$(dirname "$0")/.."

faults=${FAULTS:-tests/cases/bench_faults}
out=${OUT:-build/bench_faults}
jobs=${JOBS:-4}

rm -rf "$out"
mkdir -p "$out"

# the runs, named as sign-off names them
python3 - design.json > "$out/runs.txt" <<'PYTHON'
import json
import sys

with open(sys.argv[1]) as handle:
    for plusargs in json.load(handle)["bench"]["plusargs"]:
        print(",".join(word.lstrip("+") for word in plusargs.split()) + " " + plusargs)
PYTHON

# variants: the unchanged RTL and one copy for each fault patch
mkdir -p "$out/unchanged"
cp -r rtl "$out/unchanged/rtl"
variants="unchanged"
for patch_file in "$faults"/*.patch; do
    name=$(basename "$patch_file" .patch)
    mkdir -p "$out/$name"
    cp -r rtl "$out/$name/rtl"
    if ! patch --quiet -p1 -d "$out/$name" < "$patch_file"; then
        echo "bench_fails: $patch_file does not apply"
        exit 1
    fi
    variants="$variants $name"
done

# one bench build per variant, side by side, since each spends most of its time on one large file; a build
# that fails fails the script
build_variant() {
    dir=$1
    # split functions at -O1 build in minutes; output groups merge them back into far larger files
    verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-TIMESCALEMOD -Wno-MODDUP -Wno-ZERODLY --x-initial unique --x-assign unique \
        --output-split-cfuncs 1000 --Mdir "$dir/obj" --prefix Vbench \
        --top-module chest_tb -o bench tb/models/*.v tb/cells/*.v "$dir"/rtl/*.v tb/chest_tb.sv > "$dir/build.log" 2>&1 &&
        make -s -C "$dir/obj" -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$dir/build.log" 2>&1
}
export -f build_variant
for variant in $variants; do
    echo "$out/$variant"
done | xargs -P "$jobs" -I {} bash -c 'build_variant {} || echo "{}" >> '"$out"'/build_failures.txt'
if [ -s "$out/build_failures.txt" ]; then
    while read -r dir; do
        tail -20 "$dir/build.log"
        echo "bench_fails: the bench does not build on $(basename "$dir")"
    done < "$out/build_failures.txt"
    exit 1
fi

# every run on every variant
for variant in $variants; do
    while read -r name plusargs; do
        log=$out/$variant/$name.log
        timeout 120 "$out/$variant/obj/bench" $plusargs +period_ns=1 > "$log" 2>&1 || true
        # the simulator's own summary lines follow the verdict
        if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
            echo "$variant $name pass"
        else
            echo "$variant $name FAIL: $(grep -m 1 "BENCH FAIL" "$log" || tail -n 1 "$log")"
        fi
    done < "$out/runs.txt"
done | tee "$out/verdicts.txt"

# every run must pass on the unchanged RTL, or no fault can be judged by it
missed=0
while read -r name plusargs; do
    if ! grep -qx "unchanged $name pass" "$out/verdicts.txt"; then
        echo "FAILED unchanged $name: the unchanged RTL fails this run"
        missed=1
    fi
done < "$out/runs.txt"

# every fault patch needs a line
for variant in $variants; do
    case "$variant" in unchanged) continue ;; esac
    if ! grep -q "^$variant " "$faults/expected.txt"; then
        echo "MISSED $variant: no line in $faults/expected.txt"
        missed=1
    fi
done

# a fault is caught by a run that passes on the unchanged RTL and fails, with the named check, on the fault
while read -r variant name check; do
    case "$variant" in ''|'#'*) continue ;; esac
    log=$out/$variant/$name.log
    if [ ! -d "$out/$variant" ] || [ ! -f "$log" ]; then
        echo "MISSED $variant: no variant or no run $name"
        missed=1
        continue
    fi
    planted=$(grep -c "^BENCH FAIL $check:" "$log" || true)
    if grep -qx "unchanged $name pass" "$out/verdicts.txt" && grep -qx "$variant $name FAIL: .*" "$out/verdicts.txt" &&
            [ "$planted" -gt 0 ]; then
        echo "caught $variant by $name: $planted failures of $check, none without the fault"
    else
        echo "MISSED $variant by $name: $planted failures of $check, $(grep "^$variant $name " "$out/verdicts.txt" | cut -d' ' -f3-)"
        missed=1
    fi
done < "$faults/expected.txt"

if [ "$missed" = 0 ]; then
    echo "bench_fails: every planted fault was caught where expected"
else
    echo "bench_fails: some planted faults were not caught"
fi
exit "$missed"
