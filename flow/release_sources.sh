#!/usr/bin/env bash
# Writes release 1.1's sources into a folder: release 1.0's RTL, testbench and design.json with the
# patches of eco/ applied, and design.json naming the copies. A file is rewritten only when its
# content changes, so that the stages that read it run again only then.
set -euo pipefail
cd "$(dirname "$0")/.."

folder=${1:?release_sources: the folder to write}
stage=$(mktemp -d)
trap 'rm -rf "$stage"' EXIT

cp -r rtl tb design.json "$stage"/
for patch in eco/release_1_1_rtl.patch eco/release_1_1_bench.patch; do
  test -f "$patch" || { echo "release_sources: $patch is missing"; exit 1; }
  patch -s -p1 -d "$stage" --no-backup-if-mismatch <"$patch"
done
python3 - "$stage/design.json" "$folder" <<'PY'
import json
import sys

path, folder = sys.argv[1:]
design = json.load(open(path))
design["files"] = [f"{folder}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
PY

mkdir -p "$folder"
(cd "$stage" && find rtl tb design.json -type f) | while read -r file; do
  mkdir -p "$folder/$(dirname "$file")"
  cmp -s "$stage/$file" "$folder/$file" || cp "$stage/$file" "$folder/$file"
done
echo "release_sources: release 1.1's sources in $folder"
