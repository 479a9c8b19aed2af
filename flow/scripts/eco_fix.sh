#!/usr/bin/env bash
# The last local repair, in rounds on the routed database: eco_fix.tcl lists
# the inputs short of the hold margin by extracted wires, in func and then in
# shift mode, and eco_fix_route.tcl puts buffers ahead of them and routes only
# the changed nets. A buffer ahead of one pin lightens a net that may feed
# other pins, so the next round looks again; it stops when a round finds
# nothing, or after three.
set -euo pipefail
results=$RESULTS
logs=$LOG_DIR
input=$results/6_3_eco_route.odb
for round in 1 2 3; do
    pins=$results/6_4_eco_fix_round$round.txt
    for mode in func shift; do
        ECO_FIX_INPUT=$input ECO_FIX_BASE=$results/6_4_eco_fix_round$round ECO_FIX_MODE=$mode \
            ECO_FIX_PINS=$results/6_4_eco_fix_round${round}_$mode.txt \
            $OPENROAD flow/scripts/eco_fix.tcl > "$logs/6_4_eco_fix_round${round}_${mode}_pins.log" 2>&1
        grep "^eco_fix: $mode, .* buffers at" "$logs/6_4_eco_fix_round${round}_${mode}_pins.log"
    done

    # a pin listed in both modes gets the larger count
    sort "$results/6_4_eco_fix_round${round}_func.txt" "$results/6_4_eco_fix_round${round}_shift.txt" \
        | awk '{ count = $NF; $NF = ""; if (!(($0) in best) || count > best[$0]) best[$0] = count }
               END { for (pin in best) print pin best[pin] }' | sort > "$pins"
    if [ ! -s "$pins" ]; then
        echo "eco_fix: round $round found no input short of the margin"
        break
    fi
    output=$results/6_4_eco_fix_round$round.odb
    ECO_FIX_INPUT=$input ECO_FIX_PINS=$pins ECO_FIX_OUTPUT=$output ECO_FIX_ROUND=$round ROUTE_BLOCKED=$output.blocked \
        bash flow/scripts/route_attempts.sh "$output.blocked" "$logs/6_4_eco_fix_round${round}" \
        $OPENROAD flow/scripts/eco_fix_route.tcl
    input=$output
done
cp "$input" "$results/6_4_eco_fix.odb"
