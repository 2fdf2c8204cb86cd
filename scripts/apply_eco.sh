#!/bin/sh
set -eu

out=${1:?usage: apply_eco.sh OUT [DESIGN]}
design=${2:-}
root=$(cd "$(dirname "$0")/.." && pwd)

# FRESH COPY
# Only the copied items are removed, so that a patch is never applied twice and the rest of OUT stays
mkdir -p "$out"
rm -rf "$out/rtl" "$out/tb" "$out/tests" "$out/design.json"
cp -R "$root/rtl" "$root/tb" "$root/tests" "$root/design.json" "$out/"

# PATCHES IN NAME ORDER
# No fuzz is allowed, so that a hunk can never land on the wrong lines
LC_ALL=C
export LC_ALL
count=0
for patch in "$root"/eco/*.patch; do
    if [ ! -f "$patch" ]; then
        echo "apply_eco: no patch in $root/eco" >&2
        exit 1
    fi
    if ! patch -p1 -F 0 -N -s -d "$out" -i "$patch" < /dev/null; then
        echo "apply_eco: $(basename "$patch") does not apply" >&2
        exit 1
    fi
    echo "applied $(basename "$patch")"
    count=$((count + 1))
done

rejects=$(find "$out" -name '*.rej' -o -name '*.orig')
if [ -n "$rejects" ]; then
    echo "apply_eco: rejects or backups left:" >&2
    echo "$rejects" >&2
    exit 1
fi
echo "$count patches applied in $out"

# SIGN-OFF DESIGN
# Sign-off reads every source from the project's root, so DESIGN names the copy's files by their paths from
# there, and the bench finds the copy's cases through CASE_FOLDER
if [ -n "$design" ]; then
    python3 - "$out" "$design" <<'DESIGN'
import json
import os
import sys

out, design = sys.argv[1:]
prefix = os.path.relpath(out)
if prefix.startswith(".."):
    sys.exit("apply_eco: %s lies outside the project" % out)
with open(os.path.join(out, "design.json")) as handle:
    description = json.load(handle)
description["files"] = [os.path.join(prefix, name) for name in description["files"]]
description["inc"] = [os.path.join(prefix, name) for name in description["inc"]]
bench = description["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [os.path.join(prefix, name) for name in bench[key]]
bench["defines"] = bench.get("defines", []) + ['CASE_FOLDER="%s"' % os.path.join(prefix, "tests", "cases")]
with open(design, "w") as handle:
    json.dump(description, handle, indent=2)
    handle.write("\n")
print("design for sign-off %s" % design)
DESIGN
fi
