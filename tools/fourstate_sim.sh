#!/usr/bin/env bash
# Four-state simulation of a list of files: tools/fourstate_sim.sh FILES... --top TOP [--seed N] [+plusargs]
set -euo pipefail
command -v poppy >/dev/null || { echo "four-state simulator (poppy) not found" >&2; exit 2; }
exec poppy sim "$@"
