#!/bin/sh
# Lockstep runs of the current RTL against the release of tests/units/release.mk, four at a time. RTL_DIR selects
# another RTL folder, and LOCKSTEP_ONLY a subset of the runs in tests/units/lockstep.runs.
set -e
cd "$(dirname "$0")/.."
build=${BUILD:-build}
mkdir -p "$build/lockstep"
exec make --no-print-directory -f tools/lockstep.mk -j 4 lockstep BUILD="$build" "$@"
