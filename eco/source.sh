#!/usr/bin/env bash
# Patched copy of the released sources for an ECO
#
# eco/source.sh ECO... DEST   copies rtl/ and tb/ into DEST, applies the
#                             patches of each ECO in the order given and
#                             writes DEST/design.json

set -euo pipefail
cd "$(dirname "$0")/.."

if [[ $# -lt 2 ]]; then
  echo "FAIL: usage: eco/source.sh ECO... DEST"
  exit 1
fi
ecos=("${@:1:$#-1}")
dest=${!#}
patches=()
for eco in "${ecos[@]}"; do
  own=(eco/$eco/*.patch)
  if [[ ! -f "${own[0]}" ]]; then
    echo "FAIL: eco/$eco holds no patch"
    exit 1
  fi
  patches+=("${own[@]}")
done

# Copy the released sources
rm -rf "$dest.new"
mkdir -p "$dest.new"
cp -r rtl tb "$dest.new/"

# Apply each patch, failing on any hunk that does not apply exactly
for patch_file in "${patches[@]}"; do
  echo "applying $patch_file"
  patch --batch --forward --fuzz=0 -p1 -d "$dest.new" < "$patch_file"
done
find "$dest.new" -name '*.orig' -delete

# Point the design description at the copy
python3 - "$dest" "$dest.new/design.json" <<'EOF'
import json, sys
dest, out = sys.argv[1:]
design = json.load(open("design.json"))
def moved(path):
    return f"{dest}/{path}" if path.startswith(("rtl/", "tb/")) else path
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
json.dump(design, open(out, "w"), indent=2)
open(out, "a").write("\n")
EOF

# Keep the copy in place when nothing in it changed, so that a run that
# reads it meanwhile never finds a file missing
if [[ -d "$dest" ]] && diff -r -q "$dest" "$dest.new" > /dev/null 2>&1; then
  rm -rf "$dest.new"
  echo "patched sources of ${ecos[*]} in $dest, unchanged"
  exit 0
fi
rm -rf "$dest"
mv "$dest.new" "$dest"
echo "patched sources of ${ecos[*]} in $dest"
