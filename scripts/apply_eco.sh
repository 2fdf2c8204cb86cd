#!/bin/sh
set -eu

out=${1:?usage: apply_eco.sh OUT}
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
