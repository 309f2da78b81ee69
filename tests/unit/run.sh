#!/bin/sh
# Build and run the unit benches that look inside the design (Verilator); an optional argument replaces build/tb/unit.
set -e
cd "$(dirname "$0")/../.."
BUILD=${1:-build/tb/unit}
mkdir -p "$BUILD"
for bench in update_latency check_trace; do
    verilator --binary --timing -Wno-fatal -j 2 --top-module tb_$bench -Mdir "$BUILD/$bench" \
        tests/unit/tb_$bench.v tb/tb_stream_source.v tb/tb_stream_sink.v rtl/*.v tb/models/*.v \
        -o tb > "$BUILD/$bench.log" 2>&1
    "$BUILD/$bench/tb"
done
