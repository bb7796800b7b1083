#!/bin/bash
# Usage: eco_source.sh PATCH DEST
# Copies the frozen sources to DEST, applies the revision's patch there and
# points the copied design file at the copies.
set -euo pipefail
patch_file=$1
dest=$2

rm -rf "$dest"
mkdir -p "$dest"
cp -r rtl tb model tests design.json "$dest"/
patch -p1 --forward --no-backup-if-mismatch -d "$dest" < "$patch_file"

python3 - "$dest" <<'PYTHON'
import json
import sys

dest = sys.argv[1]
path = f"{dest}/design.json"
design = json.load(open(path))

def moved(name):
    return f"{dest}/{name}" if name.split("/")[0] in ("rtl", "tb", "model", "tests") else name

design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
design["model"] = moved(design["model"])
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]
design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
json.dump(design, open(path, "w"), indent=2)
PYTHON

if find "$dest" -name '*.rej' | grep -q .; then
  echo "FAIL eco-source: the patch left rejects"
  exit 1
fi
echo "ECO sources in $dest"
