#!/bin/sh
set -e
cd "$(dirname "$0")/.."

build=${BUILD:-build}
out=$build/faulty_sram
mkdir -p "$out"

# expected results from the march reference
python3 scripts/march_reference.py tests/cases/faulty_sram.faults --out "$out/cases.txt"

exec make --no-print-directory -f tools/faulty_sram.mk faulty_sram BUILD="$build" \
    FAULTY_SRAM_DIR="$out" FAULTY_SRAM_CASES="$out/cases.txt"
