#!/usr/bin/env bash
# Runs a routing session up to eight times. A pin without access point
# (DRT-1231) ends the session; the script has written the pin to the file
# BLOCKED, and the next attempt starts again from the same input database with
# the nets around every pin so far cleared as well. Any other failure, or an
# eighth failure, ends the stage. Release 1.2's first build met a new pin in
# each of three attempts.
# usage: route_attempts.sh BLOCKED LOG_PREFIX command...
set -euo pipefail
blocked=$1
prefix=$2
shift 2
rm -f "$blocked"
for attempt in 1 2 3 4 5 6 7 8; do
    log=${prefix}_route$attempt.log
    if "$@" > "$log" 2>&1; then
        exit 0
    fi
    if ! grep -q "does not have access point" "$log" || [ "$attempt" -eq 8 ]; then
        tail -20 "$log"
        exit 1
    fi
    echo "route: attempt $attempt, pins without access: $(tr '\n' ' ' < "$blocked")"
done
