#!/usr/bin/env bash
# Timing repair of the ECO on its extracted wires, in rounds like release
# 1.0's last local repair (flow/scripts/eco_fix.sh): eco_fix.tcl lists the
# inputs short of the hold margin in func and shift mode, eco_fix_route.tcl
# puts buffers ahead of them on the routed database and routes only the
# changed nets. Only new buffers are added; no release 1.0 cell is resized or
# moved.
set -euo pipefail
results=$ECO_RESULTS
logs=$ECO_LOGS
input=$results/e5_fill.odb
for round in 1 2 3; do
    base=$results/e6_repair_round$round
    pins=$base.txt
    for mode in func shift; do
        ECO_FIX_INPUT=$input ECO_FIX_BASE=$base ECO_FIX_MODE=$mode ECO_FIX_PINS=${base}_$mode.txt \
            $OPENROAD flow/scripts/eco_fix.tcl > "$logs/e6_repair_round${round}_${mode}_pins.log" 2>&1
        grep "^eco_fix: $mode, .* buffers at" "$logs/e6_repair_round${round}_${mode}_pins.log"
        grep -A4 "^e6_repair_round${round}_$mode:" "$logs/e6_repair_round${round}_${mode}_pins.log" || true
    done

    sort "${base}_func.txt" "${base}_shift.txt" \
        | awk '{ count = $NF; $NF = ""; if (!(($0) in best) || count > best[$0]) best[$0] = count }
               END { for (pin in best) print pin best[pin] }' | sort > "$pins"
    if [ ! -s "$pins" ]; then
        echo "repair: round $round found no input short of the margin"
        break
    fi
    output=$base.odb
    ECO_FIX_INPUT=$input ECO_FIX_PINS=$pins ECO_FIX_OUTPUT=$output ECO_FIX_ROUND=1$round ROUTE_BLOCKED=$output.blocked \
        bash flow/scripts/route_attempts.sh "$output.blocked" "$logs/e6_repair_round$round" \
        $OPENROAD flow/scripts/eco_fix_route.tcl
    input=$output
done
cp "$input" "$results/e6_repair.odb"
