#!/usr/bin/env bash
# A netlist that names the withdrawn macro must fail to link against the release
set -euo pipefail

release=${1:-build/sram}
withdrawn=RM_IHPSG13_2P_256x32_c2_bm_bist
here=$(cd "$(dirname "$0")" && pwd)
cases=$here/../tests/cases

if [ ! -s "$release/MANIFEST" ]; then
  echo "check_release: FAIL, no release at $release" >&2
  exit 1
fi
export RELEASE=$(cd "$release" && pwd)

link() {
  NETLIST=$cases/$1.v TOP=$1 openroad -no_init -no_splash -exit "$here/link_release.tcl" 2>&1
}

# Control case: the macro that the design uses links
if ! output=$(link release_macro) || ! grep -q "release_macro linked" <<<"$output"; then
  echo "$output" | tail -5
  echo "check_release: FAIL, the release does not link its own macro, so the check can't run" >&2
  exit 1
fi

# The withdrawn macro must not
if output=$(link withdrawn_macro); then
  echo "$output" | grep "$withdrawn\|linked" || true
  echo "check_release: FAIL, withdrawn_macro links against $release" >&2
  exit 1
fi
if ! grep -q "master $withdrawn not found" <<<"$output"; then
  echo "$output" | tail -5
  echo "check_release: FAIL, withdrawn_macro failed to link for another reason" >&2
  exit 1
fi

echo "$output" | grep "$withdrawn"
echo "check_release: PASS, $withdrawn does not link against $release"
