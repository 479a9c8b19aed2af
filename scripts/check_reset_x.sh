#!/usr/bin/env bash
# four-state reset check of the RTL, or with --fault PATCH of a patched copy of it
set -euo pipefail
cd "$(dirname "$0")/.."

# RTL_DIR names another copy of the RTL
rtl_dir=${RTL_DIR:-rtl}
out=build/reset_x/$(echo "$rtl_dir" | tr / _)

if [ "${1:-}" = --fault ]; then
    patch_file=$2
    out=build/reset_x/$(basename "$patch_file" .patch)
    rm -rf "$out"
    mkdir -p "$out"
    cp -r "$rtl_dir" "$out/rtl"
    patch --quiet -p1 -d "$out" < "$patch_file"
    rtl_dir=$out/rtl
fi

mkdir -p "$out"
iverilog -g2012 -o "$out/bench.vvp" -s chest_reset_x_tb tb/chest_reset_x_tb.v "$rtl_dir"/*.v tb/models/*.v tb/cells/*.v

# a run that stops before its verdict line is a failure too
vvp -n "$out/bench.vvp" | tee "$out/bench.log"
grep -q "^reset_x PASS" "$out/bench.log"
