#!/usr/bin/env bash
# Builds the project's SRAM release from the installed PDK
set -euo pipefail

withdrawn=RM_IHPSG13_2P_256x32_c2_bm_bist
used=RM_IHPSG13_1P_64x64_c2_bm_bist
views="lef lib gds verilog cdl"

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram
release=${1:-build/sram}

if [ ! -d "$kit" ]; then
  echo "sram_release: no SRAM library at $kit" >&2
  exit 1
fi

# Fresh copy without the withdrawn macro
rm -rf "$release.new"
for view in $views; do
  mkdir -p "$release.new/$view"
  find "$kit/$view" -maxdepth 1 -type f ! -name "$withdrawn[._]*" \
    -exec cp {} "$release.new/$view/" \;
done

# The release must name the withdrawn macro nowhere
if grep -rlq "$withdrawn" "$release.new"; then
  echo "sram_release: $withdrawn is still named in:" >&2
  grep -rl "$withdrawn" "$release.new" >&2
  exit 1
fi

# Every view of the macro that the design uses must be there
for file in lef/$used.lef gds/$used.gds verilog/$used.v cdl/$used.cdl \
            lib/${used}_slow_1p08V_125C.lib lib/${used}_typ_1p20V_25C.lib \
            lib/${used}_fast_1p32V_m55C.lib; do
  if [ ! -s "$release.new/$file" ]; then
    echo "sram_release: $file is missing" >&2
    exit 1
  fi
done

# Contents list, so that later stages see a change in the kit
(cd "$release.new" && find . -type f | sort | xargs sha256sum) > "$release.new/MANIFEST"

# Replace the views and the list, and leave anything else in the folder
mkdir -p "$release"
for view in $views; do
  rm -rf "$release/$view"
  mv "$release.new/$view" "$release/$view"
done
mv "$release.new/MANIFEST" "$release/MANIFEST"
rmdir "$release.new"
echo "sram_release: $(grep -c '' "$release/MANIFEST") files in $release, $withdrawn left out"
