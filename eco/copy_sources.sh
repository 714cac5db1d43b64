#!/bin/sh
# Copy the sources and apply an ECO's patches to the copy
#
# copy_sources.sh DIR PATCH..
# DIR receives rtl/, tb/ and constraints/ with each patch applied (patch -p1), and the
# constraints' own 'source constraints/...' lines are pointed at the copy. DIR/design.json
# is design.json with its RTL and bench files taken from the copy. A patch that does not
# apply cleanly stops the copy.
set -e
dir="$1"
shift
rm -rf "$dir"
mkdir -p "$dir"
cp -r rtl tb constraints "$dir"/
for patch in "$@"; do
    patch -p1 --forward --no-backup-if-mismatch -d "$dir" < "$patch" > "$dir/$(basename "$patch").log" 2>&1 || {
        cat "$dir/$(basename "$patch").log"
        echo "copy_sources: $patch does not apply"
        exit 1
    }
    if grep -q -e '\.rej$' -e 'offset\|fuzz' "$dir/$(basename "$patch").log"; then
        cat "$dir/$(basename "$patch").log"
        echo "copy_sources: $patch applies only with offsets or fuzz"
        exit 1
    fi
done
sed -i "s|^source constraints/|source $dir/constraints/|" "$dir"/constraints/*.sdc
python3 - "$dir" <<'PY'
import json, sys
folder = sys.argv[1]
with open("design.json") as f:
    design = json.load(f)
def moved(path):
    return f"{folder}/{path}" if path.startswith(("rtl/", "tb/")) else path
design["files"] = [moved(p) for p in design["files"]]
design["bench"]["files"] = [moved(p) for p in design["bench"]["files"]]
with open(f"{folder}/design.json", "w") as f:
    json.dump(design, f, indent=1)
    f.write("\n")
PY
echo "sources: $dir, patched with $*"
