#!/bin/sh
# Runs the stream buffer testbench on copies with one planted fault each.
# Every copy must fail; a fault that does not apply or a copy that passes
# makes this script fail.
top=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
build=${BUILD:-$top/build/common}/planted
mkdir -p "$build"
status=0

plant() {
    name=$1; from=$2; to=$3
    copy="$build/stream_buffer_$name.v"
    if ! grep -qF "$from" "$top/rtl/common/stream_buffer.v"; then
        echo "fault $name: line not found"; status=1; return
    fi
    python3 -c 'import sys; s=open(sys.argv[1]).read(); open(sys.argv[2],"w").write(s.replace(sys.argv[3], sys.argv[4], 1))' \
        "$top/rtl/common/stream_buffer.v" "$copy" "$from" "$to"
    if BUILD="$build/$name" STREAM_BUFFER="$copy" SEEDS=1 sh "$top/tests/unit/common/run.sh" > "$build/$name.log" 2>&1; then
        echo "fault $name: NOT caught"; status=1
    else
        echo "fault $name: caught ($(grep -m1 -e ERROR -e FAIL "$build/$name.log"))"
    fi
}

plant overwrite_when_full "in_ready  <= !out_valid;"        "in_ready  <= 1'b1;"
plant read_on_push        "if (pop)
                read_select" "if (push)
                read_select"
plant drop_second         "full      <= out_valid;"         "full      <= 1'b0;"
plant half_rate           "in_ready  <= !full;"             "in_ready  <= !out_valid;"
plant ready_in_reset      "in_ready     <= 1'b0;"           "in_ready     <= 1'b1;"
exit $status
