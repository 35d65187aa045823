#!/usr/bin/env bash
# ============================================================================
# kit_platform.sh    Flow folder that reads the updated kit copy
# ============================================================================
#
# usage: eco/kit_platform.sh KIT OUT
# OUT gets links to FLOW_HOME's folders and an ihp-sg13g2 platform in which
# each file of the kit copy takes the place of the installed file of the
# same name, so that the flow's own scripts run on the updated views with
# FLOW_HOME=OUT.

set -euo pipefail

kit=$(cd "$1" && pwd)
out=$2
installed=$FLOW_HOME/platforms/ihp-sg13g2

rm -rf "$out"
mkdir -p "$out/platforms/ihp-sg13g2"
for entry in "$FLOW_HOME"/*; do
  [[ $(basename "$entry") == platforms ]] || ln -s "$entry" "$out/"
done

# ------------------------------------------------------------ platform ---
platform=$out/platforms/ihp-sg13g2
for entry in "$installed"/*; do
  name=$(basename "$entry")
  if [[ -d $entry && ! -L $entry ]]; then
    mkdir "$platform/$name"
    for file in "$entry"/*; do
      ln -s "$file" "$platform/$name/"
    done
  else
    ln -s "$entry" "$platform/"
  fi
done

replaced=0
while IFS= read -r file; do
  name=$(basename "$file")
  target=$(cd "$platform" && find . -name "$name" -print -quit)
  if [[ -n $target ]]; then
    ln -sfn "$file" "$platform/$target"
    echo "kit_platform: $target from the kit copy"
    replaced=$((replaced + 1))
  fi
done < <(find "$kit" -type f)

if (( replaced == 0 )); then
  echo "kit_platform: no file of $kit replaces an installed one" >&2
  exit 1
fi
