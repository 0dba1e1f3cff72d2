#!/bin/sh
set -e
cd "$(dirname "$0")/.."

build=${BUILD:-build}
out=$build/faulty_sram
rtl=rtl
mkdir -p "$out"

# --no-compare runs the cases on a copy of the RTL whose SRAM wrappers never see a mismatch, to see the test fail
if [ "${1:-}" = "--no-compare" ]; then
    rm -rf "$out/rtl"
    cp -r rtl "$out/rtl"
    sed -i "s/assign mismatch = .*;/assign mismatch = '0;/" "$out/rtl/mvdr_sram.sv"
    cmp -s rtl/mvdr_sram.sv "$out/rtl/mvdr_sram.sv" && { echo "faulty SRAM: no compare found in rtl/mvdr_sram.sv"; exit 1; }
    rtl=$out/rtl
fi

# expected results from the march reference
python3 scripts/march_reference.py tests/cases/faulty_sram.faults --out "$out/cases.txt"

exec make --no-print-directory -f tools/faulty_sram.mk faulty_sram BUILD="$build" RTL_DIR="$rtl" \
    FAULTY_SRAM_DIR="$out" FAULTY_SRAM_CASES="$out/cases.txt"
