#!/bin/sh
# Builds and runs the stream buffer testbench with Icarus. Exits non-zero on failure.
set -e
top=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
build=${BUILD:-$top/build/common}/tb
mkdir -p "$build"
iverilog -g2012 -o "$build/tb_stream_buffer.vvp" \
    "$top/tests/unit/common/tb_stream_buffer.sv" "${STREAM_BUFFER:-$top/rtl/common/stream_buffer.v}"
for seed in ${SEEDS:-1 2 3}; do
    vvp -n "$build/tb_stream_buffer.vvp" +seed=$seed | tee "$build/tb_stream_buffer_$seed.log"
    grep -q "^PASS tb_stream_buffer" "$build/tb_stream_buffer_$seed.log"
done
