#!/usr/bin/env bash
# ============================================================================
# revision_copy.sh    Patched copy of the sources for a revision
# ============================================================================
set -euo pipefail

# revision_copy.sh DEST PATCH...: DEST gets rtl/, tb/, model/ and a
# design.json whose paths point into DEST
dest=$1
shift
rm -rf "$dest.tmp"
mkdir -p "$dest.tmp"
cp -r rtl tb model "$dest.tmp"/

for patch in "$@"; do
    patch --batch --forward --no-backup-if-mismatch -p1 -d "$dest.tmp" < "$patch" \
        || { echo "revision_copy: $patch does not apply"; exit 1; }
done
if find "$dest.tmp" -name '*.rej' -o -name '*.orig' | grep -q .; then
    echo "revision_copy: rejected hunks in $dest.tmp"
    exit 1
fi

python3 - "$dest" design.json "$dest.tmp/design.json" <<'PYTHON'
import json, sys
dest, source, target = sys.argv[1:]
design = json.load(open(source))
def moved(path):
    if not path.startswith(("rtl/", "tb/", "model/")):
        sys.exit(f"revision_copy: {path} lies outside rtl/, tb/ and model/")
    return f"{dest}/{path}"
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])
json.dump(design, open(target, "w"), indent=2)
open(target, "a").write("\n")
PYTHON

rm -rf "$dest"
mv "$dest.tmp" "$dest"
echo "revision_copy: $dest from $# patches"
