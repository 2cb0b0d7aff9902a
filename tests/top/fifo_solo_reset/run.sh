#!/bin/sh
# fifo_solo_reset_stale: async_fifo against single-side resets, then the same
# bench against a copy whose write pointer is cleared asynchronously, which
# must fail. fifo_credit: copies with a free count or a full flag that lag
# too far must fail the credit and overflow checks.
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/top/fifo_solo_reset}
SEEDS=${SEEDS:-"1 2 3 4 5"}
mkdir -p "$BUILD"

build() {
    # $1 name, $2 FIFO source, $3 COMMIT
    rm -rf "$BUILD/$1"
    verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-TIMESCALEMOD \
        -GCOMMIT="$3" --top-module tb_fifo_solo_reset -Mdir "$BUILD/$1" -o sim \
        "$ROOT/tests/top/fifo_solo_reset/tb_fifo_solo_reset.sv" "$2" \
        "$ROOT/rtl/common/sync_bit.v" "$ROOT/rtl/common/reset_sync.v" \
        > "$BUILD/$1.build.log" 2>&1
}

# broken copy: the write-side state is cleared by wr_rst at once
python3 - "$ROOT/rtl/common/async_fifo.v" "$BUILD/async_fifo_broken.v" <<'EOF'
import sys
text = open(sys.argv[1]).read()
old = ("always @(posedge wr_clk or posedge wr_chip_rst) begin\n"
       "        if (wr_chip_rst) begin\n            wstate")
new = ("always @(posedge wr_clk or posedge wr_chip_rst or posedge wr_rst) begin\n"
       "        if (wr_chip_rst || wr_rst) begin\n            wstate")
if text.count(old) != 1:
    sys.exit("cannot plant the fault: write-pointer block not found")
open(sys.argv[2], "w").write(text.replace(old, new))
EOF
[ $? -eq 0 ] || { echo "fifo_solo_reset_stale: FAIL (fault not planted)"; exit 1; }

status=0
for commit in 0 1; do
    if ! build "real_c$commit" "$ROOT/rtl/common/async_fifo.v" $commit; then
        echo "fifo_solo_reset_stale COMMIT=$commit: FAIL (build, see $BUILD/real_c$commit.build.log)"
        status=1
        continue
    fi
    for seed in $SEEDS; do
        log="$BUILD/real_c${commit}_s$seed.log"
        if timeout 300 "$BUILD/real_c$commit/sim" +seed=$seed > "$log" 2>&1 &&
           grep -q "tb_fifo_solo_reset: PASS" "$log"; then
            echo "fifo_solo_reset_stale COMMIT=$commit seed $seed: PASS"
        else
            echo "fifo_solo_reset_stale COMMIT=$commit seed $seed: FAIL"
            grep " x \|^FAIL" "$log" | sed 's/^/    /'
            status=1
        fi
    done
done

# the planted fault must be caught as stale or duplicated data
if ! build broken_c0 "$BUILD/async_fifo_broken.v" 0; then
    echo "fifo_solo_reset_stale broken copy: FAIL (build)"
    status=1
else
    log="$BUILD/broken_c0.log"
    timeout 300 "$BUILD/broken_c0/sim" +seed=1 > "$log" 2>&1
    if grep -q "tb_fifo_solo_reset: PASS" "$log"; then
        echo "fifo_solo_reset_stale broken copy: FAIL (fault not caught)"
        status=1
    elif grep -q "stale\|duplicated\|flush read after" "$log"; then
        echo "fifo_solo_reset_stale broken copy: caught as expected"
        grep " x " "$log" | sed 's/^/    /'
    else
        echo "fifo_solo_reset_stale broken copy: FAIL (failed without a data error)"
        tail -5 "$log" | sed 's/^/    /'
        status=1
    fi
fi
# the credit and overflow checks must catch a free count that misses the
# write in flight, and a full flag without its margin
python3 - "$ROOT/rtl/common/async_fifo.v" "$BUILD" <<'EOF'
import sys
text = open(sys.argv[1]).read()
faults = {
    "no_wrote": (" - {{(ADDR_BITS+1){1'b0}}, wrote_early};", ";", 2),
    "late_full": ("FULL_LIMIT = DEPTH - 3;", "FULL_LIMIT = DEPTH;", 1),
}
for name, (old, new, count) in faults.items():
    if text.count(old) != count:
        sys.exit(f"cannot plant the fault {name}")
    open(f"{sys.argv[2]}/async_fifo_{name}.v", "w").write(text.replace(old, new))
EOF
[ $? -eq 0 ] || { echo "fifo_credit: FAIL (faults not planted)"; exit 1; }

for fault in no_wrote late_full; do
    case $fault in
        no_wrote) expect="free count above the free entries" ;;
        late_full) expect="write into an unread entry" ;;
    esac
    if ! build "$fault" "$BUILD/async_fifo_$fault.v" 0; then
        echo "fifo_credit $fault: FAIL (build)"
        status=1
        continue
    fi
    log="$BUILD/$fault.log"
    timeout 300 "$BUILD/$fault/sim" +seed=1 > "$log" 2>&1
    if grep -q "$expect" "$log"; then
        echo "fifo_credit $fault: caught as expected"
    else
        echo "fifo_credit $fault: FAIL (fault not caught)"
        status=1
    fi
done
exit $status
