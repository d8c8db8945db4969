#!/usr/bin/env bash
# Both speed grades from the checkout to GDS, with the sign-off command and
# the project's own checks at every level, the 900 MHz and the 1 GHz grade
# side by side. Each step runs even when an earlier one fails, and the
# script fails if any did. SIGNOFF_ARGS goes to every sign-off run
# (--record, after a change that moves the recorded figures).
set -u
cd "$(dirname "$0")/.."
mkdir -p build

# The patched copy of the sources, which both grades' tops read, is made
# once before the grades part.
make source || exit 1

# Every layout comes first: the sign-off runs of the two grades then go side
# by side.
layouts_900() {
  make final gds views top-final
}

layouts_1ghz() {
  make GRADE=1ghz final gds views top-final grade-designs
}

grade_900() {
  local status=0
  signoff run signoff/lane_pair.toml -j 8 ${SIGNOFF_ARGS:-} --out build/signoff/lane_pair || status=1
  make top-signoff || status=1
  make top-flat-timing || status=1
  make checks || status=1
  return $status
}

grade_1ghz() {
  local status=0
  signoff run signoff/lane_pair_1ghz.toml -j 8 ${SIGNOFF_ARGS:-} --out build/signoff/lane_pair_1ghz || status=1
  make GRADE=1ghz top-signoff || status=1
  make GRADE=1ghz top-flat-timing || status=1
  make GRADE=1ghz checks || status=1
  return $status
}

# Two steps side by side, each into its own log under build/: STEP LOG STEP LOG
side_by_side() {
  local result=0 first second
  $1 > build/$2.log 2>&1 &
  first=$!
  $3 > build/$4.log 2>&1 &
  second=$!
  wait $first || { echo "signoff: $1 failed (build/$2.log)"; result=1; }
  wait $second || { echo "signoff: $3 failed (build/$4.log)"; result=1; }
  return $result
}

SECONDS=0
status=0
side_by_side layouts_900 layouts_900 layouts_1ghz layouts_1ghz || status=1
echo "signoff: layouts of both grades in $SECONDS s"
side_by_side grade_900 signoff_900 grade_1ghz signoff_1ghz || status=1
grep -h -E '^SIGNOFF |^(PASS|FAIL) |^flat [a-z]+: ' build/signoff_900.log build/signoff_1ghz.log
echo "signoff: both grades in $SECONDS s"
exit $status
