#!/usr/bin/env bash
# The last local repair at the macros' inputs, in rounds on the routed
# database: eco_fix.tcl lists the macro inputs short of the hold margin by
# extracted wires, and eco_fix_route.tcl puts buffers ahead of them and routes
# only the changed nets. A buffer ahead of one macro's pin lightens a net that
# may feed the other macro of its pair, so the next round looks again; it
# stops when a round finds nothing, or after three.
set -euo pipefail
results=$RESULTS
logs=$LOG_DIR
input=$results/6_3_eco_route.odb
for round in 1 2 3; do
    pins=$results/6_4_eco_fix_round$round.txt
    ECO_FIX_INPUT=$input ECO_FIX_PINS=$pins $OPENROAD flow/scripts/eco_fix.tcl \
        > "$logs/6_4_eco_fix_round${round}_pins.log" 2>&1
    grep "^eco_fix: .* buffers at" "$logs/6_4_eco_fix_round${round}_pins.log"
    if [ ! -s "$pins" ]; then
        echo "eco_fix: round $round found no macro input short of the margin"
        break
    fi
    output=$results/6_4_eco_fix_round$round.odb
    ECO_FIX_INPUT=$input ECO_FIX_PINS=$pins ECO_FIX_OUTPUT=$output ECO_FIX_ROUND=$round \
        $OPENROAD flow/scripts/eco_fix_route.tcl > "$logs/6_4_eco_fix_round${round}_route.log" 2>&1
    input=$output
done
cp "$input" "$results/6_4_eco_fix.odb"
