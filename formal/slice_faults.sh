#!/bin/sh
# Runs copies of the slice pipeline model with one rule broken each. The
# copies start from the model as built (RESUME_AT_HIT true), which passes. Every
# copy must stop on a failed property (assertion, invariant, undefined read,
# deadlock or liveness); a change that does not apply, a copy that passes or
# one that fails only on a cover makes this script fail.
top=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
build=${BUILD:-$top/build}/formal/faults
threads=${MODEL_THREADS:-6}
mkdir -p "$build"
status=0

fault() {
    name=$1; from=$2; to=$3
    copy="$build/$name.m"
    if ! python3 - "$top/formal/slice.m" "$copy" "$from" "$to" <<'EOF'
import sys
source, copy, old, new = sys.argv[1:]
text = open(source).read()
if text.count("RESUME_AT_HIT: true;") != 1:
    sys.exit(1)
if text.count(old) != 1:
    sys.exit(1)
open(copy, "w").write(text.replace(old, new))
EOF
    then
        echo "fault $name: line not found"; status=1; return
    fi
    rumur --threads "$threads" --deadlock-detection stuck "$copy" -o "$build/$name.c" > "$build/$name.log" 2>&1 \
        && cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >> "$build/$name.log" 2>&1 \
        || { echo "fault $name: does not build"; status=1; return; }
    timeout 900 "$build/$name" >> "$build/$name.log" 2>&1
    reason=$(grep -m1 -E "Assertion failed|invariant .* failed|read of undefined|deadlock|violated" "$build/$name.log" \
             | sed -E 's/^[[:space:]]*//; s#[^ ]*\.m:[0-9.-]+: ##' | cut -c1-100)
    if [ -n "$reason" ]; then
        echo "fault $name: caught ($reason)"
    else
        echo "fault $name: NOT caught"; status=1
    fi
}

fault resume_at_bound "RESUME_AT_HIT: true;" "RESUME_AT_HIT: false;"
fault miss_does_not_wait "      elsif older_committed(a, POST) then" "      elsif true then"
fault hint_kept_on_consume \
  "  if hint[q].valid & r != store[q].tail & r != hint[q].row then clear_hint(q); endif;" ""
fault walk_ignores_bound "    if park.state != P_NONE & park.bound.row = r then return true; endif;" ""
fault rescan_bound_not_held \
  "    if (apipe.state = A_BLOCKED | apipe.state = A_RESCAN) & apipe.resume.row = r then" \
  "    if apipe.state = A_BLOCKED & apipe.resume.row = r then"
fault no_dirty_on_move "        mark_dirty(q, c.target, c.packed);
" ""
exit $status
