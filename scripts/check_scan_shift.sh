#!/usr/bin/env bash
# scan shift through every chain of a stitched database, in Verilator
set -euo pipefail
cd "$(dirname "$0")/.."

odb=${ODB:-build/flow/4_1_scan_stitch.odb}
out=${SCAN_OUT:-build/scan_shift/$(basename "$odb" .odb)}
flow_home=${FLOW_HOME:-/opt/orfs/flow}

fail() {
    echo "scan_shift FAIL $*"
    exit 1
}

[ -f "$odb" ] || fail "no database $odb"
rm -rf "$out"
mkdir -p "$out"

# netlist and the chains traced in it
ODB=$odb OUT=$out openroad -no_init -exit scripts/trace_scan_chains.tcl > "$out/trace.log" 2>&1 \
    || { cat "$out/trace.log"; fail "trace stopped"; }
grep -E "^(netlist|chain|trace)" "$out/trace.log"
[ -s "$out/chains.hex" ] || fail "trace wrote no chains"

# cell models from the kit's Liberty
# read_liberty models every cell but the clock gate, whose model is in
# tb/models. Tap cells have no ports and no Liberty view.
liberty=$flow_home/platforms/asap7/lib/NLDM
reads=""
for vt in RVT LVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        file=$(ls "$liberty"/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*) || fail "no $group $vt Liberty in $liberty"
        reads="$reads read_liberty -ignore_miss_func $file;"
    done
done
yosys -q -l "$out/cells.log" -p "$reads write_verilog -noattr $out/cells.v" > /dev/null \
    || fail "cell models not generated, see $out/cells.log"
for vt in R L SL; do
    printf 'module TAPCELL_ASAP7_75t_%s;\nendmodule\n' "$vt" >> "$out/cells.v"
done

# simulation
# The C++ is built at -O1 because compilation, not the shift, takes the time.
verilator --binary -j 3 --top-module chest_scan_shift_tb --Mdir "$out/obj" -o bench \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
    tb/chest_scan_shift_tb.v "$out/chest.v" "$out/cells.v" tb/models/*.v > "$out/verilator.log" 2>&1 \
    || { tail -20 "$out/verilator.log"; fail "simulation did not build"; }
"$out/obj/bench" +chains="$out/chains.hex" > "$out/shift.log" 2>&1 || true
grep -E "^(shift|chain)" "$out/shift.log" || true

# verdict
failed=()
grep -q "^trace PASS" "$out/trace.log" || failed+=(trace)
grep -q "^shift PASS" "$out/shift.log" || failed+=(shift)
[ ${#failed[@]} -eq 0 ] || fail "in ${failed[*]}, see $out"
echo "scan_shift PASS $odb"
