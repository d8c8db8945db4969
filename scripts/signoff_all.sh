#!/usr/bin/env bash
# Every level from the checkout to GDS, the release 1.1 ECO on the routed
# top, the sign-off command at each level and for the ECO, and the project's
# own checks on both tops. Each step runs even when an earlier one fails, and
# the script fails if any did. SIGNOFF_ARGS goes to both sign-off runs
# (--record, after a change that moves the recorded figures), and to the
# ECO's.
set -u
cd "$(dirname "$0")/.."
status=0
make final gds views || status=1
signoff run signoff/lane_pair.toml -j 8 ${SIGNOFF_ARGS:-} --out build/signoff/lane_pair || status=1
make top-signoff || status=1
make top-flat-timing || status=1
make checks || status=1
make eco-final || status=1
make eco-signoff || status=1
make eco-flat-timing || status=1
make eco-checks || status=1
exit $status
