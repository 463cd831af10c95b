#!/bin/sh
set -e

COPY_BYTES=${1:-16}
SEED=${2:-1}
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
# BUILD_DIR moves the build out of the repository
BUILD=${BUILD_DIR:-$ROOT/build/unit/copier}/cb$COPY_BYTES
mkdir -p "$BUILD"

# The kit model ORs each write into the old word; simulate a plain write.
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" > "$BUILD/fakeram_256x128.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$BUILD/fakeram_256x128.v"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -GCOPY_BYTES="$COPY_BYTES" --top-module tb_copier -Mdir "$BUILD/obj" \
  "$ROOT/tb/unit/copier/tb_copier.sv" \
  "$ROOT/rtl/lzd_copier.v" "$ROOT/rtl/lzd_window.v" "$ROOT/rtl/lzd_sram_256x128.v" \
  "$BUILD/fakeram_256x128.v" > "$BUILD/build.log" 2>&1 || { tail -40 "$BUILD/build.log"; exit 1; }

"$BUILD/obj/Vtb_copier" +seed="$SEED" | tee "$BUILD/run.log"
grep -v '^- ' "$BUILD/run.log" | tail -n 1 | grep -q '^BENCH PASS$'
