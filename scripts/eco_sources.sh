#!/usr/bin/env bash
# The sources of release 1.1: release 1.0's RTL, bench, model, cases and
# design.json copied under build/eco and patched there with eco/*.patch, so
# that rtl/ and tb/ stay release 1.0's. The bench runs from the project's
# root, so the patched design.json names its files under build/eco.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/eco
rm -rf "$out/rtl" "$out/tb" "$out/model" "$out/tests" "$out/design.json"
mkdir -p "$out/tests"
cp -r rtl tb model "$out/"
cp -r tests/cases "$out/tests/"
cp design.json "$out/"

for patch in rtl tb model cases design; do
    if [ -f "eco/$patch.patch" ]; then
        patch -p1 -s -d "$out" < "eco/$patch.patch"
        echo "eco_sources: eco/$patch.patch applied"
    fi
done

python3 - "$out" <<'PYTHON'
import json
import sys

out = sys.argv[1]
path = out + "/design.json"
with open(path) as handle:
    design = json.load(handle)

def moved(name):
    return out + "/" + name if name.split("/")[0] in ("rtl", "tb", "model", "tests") else name

design["files"] = [moved(name) for name in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["data"] = [moved(name) for name in bench["data"]]
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PYTHON
echo "eco_sources: build/eco/design.json names the patched files"

# synthesis follows the patched RTL's content, not the copy's dates, so that
# a change to the bench or the model alone does not redo the layout
digest=$(cat "$out"/rtl/*.v | sha1sum | cut -d' ' -f1)
if [ "$(cat "$out/rtl.sha1" 2>/dev/null)" != "$digest" ]; then
    echo "$digest" > "$out/rtl.sha1"
    echo "eco_sources: patched RTL changed"
fi
