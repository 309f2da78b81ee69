#!/bin/sh
# Build and run the unit benches that look inside the design (Verilator).
set -e
cd "$(dirname "$0")/../.."
mkdir -p build/tb/unit
for bench in update_latency check_trace; do
    verilator --binary --timing -Wno-fatal -j 2 --top-module tb_$bench -Mdir build/tb/unit/$bench \
        tests/unit/tb_$bench.v tb/tb_stream_source.v tb/tb_stream_sink.v rtl/*.v tb/models/*.v \
        -o tb > build/tb/unit/$bench.log 2>&1
    build/tb/unit/$bench/tb
done
