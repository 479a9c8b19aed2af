#!/usr/bin/env bash
# top bits of the cancellation's carry-save words, proved constant at every width,
# or with --fault PATCH in a patched copy of rtl/
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir=rtl
out=${OUT:-build/cancel_constants}/rtl

if [ "${1:-}" = --fault ]; then
    patch_file=$2
    out=${OUT:-build/cancel_constants}/$(basename "$patch_file" .patch)
    rm -rf "$out"
    mkdir -p "$out"
    cp -r rtl "$out/rtl"
    patch --quiet -p1 -d "$out" < "$patch_file"
    rtl_dir=$out/rtl
fi

mkdir -p "$out"
status=0

# width, then the count of fixed top bits in sum and carry words
for row in "11 2 1" "12 2 1" "13 2 1" "14 3 2"; do
    read -r width sum_top carry_top <<< "$row"
    ones=$(printf '1%.0s' $(seq "$sum_top"))
    zeros=$(printf '0%.0s' $(seq "$carry_top"))
    slot=$ones$ones$zeros$zeros
    bits=$slot$slot$slot

    # The registers are cut by -seq 1, so the claim holds for every value of the
    # operand registers, not only for the reachable ones.
    log=$out/width_$width.log
    if yosys -q -l "$log" -p "
        read_slang -G FFT_WIDTH=$width --top chest_cancel $rtl_dir/chest_cancel.v $rtl_dir/chest_carry_save.v $rtl_dir/chest_clock_gate.v tb/models/ICGx1_ASAP7_75t_L.v
        hierarchy -top chest_cancel
        proc
        flatten
        async2sync
        select -assert-count 1 w:unused_top
        sat -seq 1 -verify -prove unused_top ${#bits}'b$bits
    " > /dev/null 2>&1 && grep -q "SAT proof finished - no model found: SUCCESS" "$log"; then
        echo "cancel_constants width $width PASS sum top $sum_top bits 1, carry top $carry_top bits 0"
    else
        echo "cancel_constants width $width FAIL"
        grep -E "ERROR|FAIL" "$log" | head -3 || true
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "cancel_constants PASS"
else
    echo "cancel_constants FAIL"
fi
exit $status
