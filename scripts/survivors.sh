#!/usr/bin/env bash
# Each control survivor of a release run of the sign-off command, built as a
# mutant of its own in every instance, against every run of the locked bench
# at the ports, at the design's period.
#   scripts/survivors.sh OUT JOBS PERIOD_PLUSARG "TESTS" "MODELS" "RTL" "BENCH" CASE...
# Each CASE is a patch of rtl/. A case passes when every run ends with
# BENCH PASS, so no port shows the mutant. A run that a BENCH FAIL ends
# catches it, and the check fails naming the run. A run that ends with
# neither line, or runs out of time, fails the check as unfinished.
set -euo pipefail

out=$1 jobs=$2 period=$3 tests=$4 models=$5 rtl=$6 bench=$7
shift 7
[ $# -gt 0 ] || { echo "survivors: FAIL, no case given"; exit 1; }
: "${SIM_RUN:?SIM_RUN is not set}"
timeout_s=${SURVIVOR_TIMEOUT:-300}

rm -rf "$out"
mkdir -p "$out"
: > "$out/jobs"
for case in "$@"; do
  name=$(basename "$case" .patch)
  mkdir -p "$out/$name"
  cp -r rtl "$out/$name/"
  patch -d "$out/$name" -p1 --fuzz=0 --no-backup-if-mismatch < "$case" > "$out/$name/patch.log" \
    || { cat "$out/$name/patch.log"; echo "survivors: FAIL, $case does not apply to rtl/"; exit 1; }
  files=""
  for file in $rtl; do files="$files $out/$name/$file"; done
  printf '%s\n' -DFUNCTIONAL $models $files $bench > "$out/$name/files.f"
  for test in $tests; do
    printf '%s %s\n' "$name" "$test" >> "$out/jobs"
  done
done

run_one() {
  local name=$1 test=$2 dir
  dir=$OUT/$name/run_${test//,/_}
  mkdir -p "$dir"
  local status=0
  timeout "$TIMEOUT_S" $SIM_RUN --threads 1 --build-threads 1 -f "$OUT/$name/files.f" --top tcs_tb \
    +test="$test" $PERIOD > "$dir/sim.log" 2>&1 || status=$?
  echo "$status" > "$dir/status"
}
export -f run_one
export OUT=$out TIMEOUT_S=$timeout_s PERIOD=$period SIM_RUN
xargs -P "$jobs" -L 1 bash -c 'run_one "$0" "$1"' < "$out/jobs"

failed=0
for case in "$@"; do
  name=$(basename "$case" .patch)
  caught="" unfinished=""
  for test in $tests; do
    log=$out/$name/run_${test//,/_}/sim.log
    if grep -q "^BENCH FAIL" "$log"; then
      caught="$caught +test=$test"
    elif ! grep -q "^BENCH PASS" "$log"; then
      unfinished="$unfinished +test=$test(exit $(cat "$out/$name/run_${test//,/_}/status"))"
    fi
  done
  if [ -n "$unfinished" ]; then
    echo "survivors: FAIL $name, runs not finished:$unfinished"
    failed=1
  elif [ -n "$caught" ]; then
    echo "survivors: FAIL $name, caught by$caught"
    failed=1
  else
    echo "survivors: $name, no port shows it in $(wc -w <<< "$tests") runs"
  fi
done
exit $failed
