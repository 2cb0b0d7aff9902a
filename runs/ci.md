# CI time

CI is `.ci/run` on a clean clone with an empty HOME:

```
git clone -q <worktree> /tmp/ci-clone-X && cd /tmp/ci-clone-X
env -i HOME=/tmp/emptyhome-X PATH=$PATH TERM=dumb bash .ci/run
```

Every run below was made on the project's shared 15-core machine while other
simulations and place-and-route runs went on beside it. The load
average of the machine is given for each run. None of the runs had the
machine to itself, so the seconds depend on that load as much as on the flow,
and the same flow on an idle CI machine of this size will be faster.

## Runs

| Run | Commit | How the checks ran | Load average | Wall time | Result |
|---|---|---|---|---|---|
| A | 45ea0fa | `make -j4 test`, checks at `-j6` in list order, so synthesis waited behind six unit checks; planted faults one copy at a time, with a run of each check on an unchanged copy first | 17 to 45 | 44 min 28 s | 16 passed |
| B | 1b85e2e | synthesis first, every check side by side (`JOBS` 15), planted faults side by side reusing the unit checks' passes, pin-plan rows apart, ccache | 31 to 44 | stopped after 5 min | test-linklayer failed: credit_exhaustion and reset_with_outstanding gave no result within the bench's 60 s guard per case |
| C | 812812d | as B, 600 s guard per link layer case | 21 to 44 | ended after 9 min | every process of the run was ended by a SIGTERM from outside the run; the five checks done had passed |
| D | 812812d | as C | 24 to 50 | 30 min 9 s | 17 passed, mutation failed: rows 4 and 11 ran past the 900 s limit of a copy and were reported as survived |
| E | d5b9908 | as D, every check but synthesis at nice 10, link layer cases side by side, a time-out reported as such | 24 to 43 | 24 min 21 s | 18 passed |
| F | 94027da | as E, planted-fault copies started at once, awaiting the unit checks' results | 19 to 54 | 16 min 8 s | 17 passed, mutation failed: rows 7 and 11 ran past the 900 s limit of a copy |
| G | 81ffde0 | as F, 1,800 s limit of a copy | 21 to 51 | 15 min 55 s | 18 passed |
| H | e682e66 | as G, with the stream buffer bench and the two stress checks added (21 checks); place and route, the release rate runs, the timing-shift stress and the whole-chip cases ran beside it | 40 to 50 | 28 min 54 s | 21 passed |
| I | 7aed351 (RTL of e682e66) | as H, with one place-and-route job beside it | 6 to 12 | 8 min 47 s | 21 passed |
| J | 282fe96 (one line of `async_fifo` rewritten to the same value) | as I | below 12 | 10 min 16 s | 21 passed |
| K | 9f1ec36 (RTL of 8f868f0) | as J, with the two listed-miss checks of design review R17 to R19 (23 checks); the slice area trials ran beside it | 15-minute average 11 near its end | 11 min 12 s | 21 passed, 2 known misses failed as listed |
| L | 03322c7 (RTL of 11ccd3c, the slice area reduction) | as K; two place-and-route jobs and a stress run beside it | 15-minute average 12 at its end | 11 min 35 s | 21 passed, 2 known misses failed as listed |
| M | d2ac2a7 (RTL of 11ccd3c, the committed quadrant floorplan) | as L; three place-and-route jobs beside it | 15-minute average 8 at its end | 9 min 48 s | 21 passed, 2 known misses failed as listed |
| N | 5feb505 (the retrain, NAK, SPI, flash and sdram restart mends) | as M; the release rate runs (four jobs) and a payload bench beside it | 15-minute average 9 at its end | 13 min 44 s (`make test` 812 s, synthesis 783 s) | 21 passed, 2 known misses failed as listed |
| O | ffa22f3 (RTL of 5feb505; the kept refresh debt of the SDRAM model and the payload bench's aimed sdram resets) | as N; the netlist smoke run beside it | 15-minute average about 4 | 13 min 22 s (`make test` 794 s, synthesis 756 s) | 21 passed, 2 known misses failed as listed |
| P | 2b1a40a (RTL of 239d331; the scrubber case `ecc_scrub_single` added to test-top and to the slice bench) | as O; the 36 whole-chip cases, five at a time, beside it for its first four minutes | 15-minute average about 2 | 4 min 28 s (`make test` 266 s, synthesis 248 s) | 21 passed, 2 known misses failed as listed |

## Seconds per check

Run A's check script recorded no seconds. Its figures are taken from the
creation and last change of each check's log, and synthesis from its start
to the PASS line. Runs D to G are from the closing table of `make test`.
Every check starts at the beginning of `make test` unless a start is given
(seconds after it). The wall times of the table above also count the
package installation and the clone's first steps, about 10 s.

| Check | A | D | E | F | G | H | I |
|---|---|---|---|---|---|---|---|
| synth | 962 (from 142) | 1,759 | 903 | 908 | 773 | 1,281 | 487 |
| lint | 14 | 66 | 123 | 221 | 80 | 178 | 26 |
| test-model | 12 | 57 | 88 | 174 | 58 | 138 | 21 |
| test-fifo | 120 | 218 | 476 | 512 | 369 | 888 | 90 |
| test-slice | 80 | 223 | 579 | 563 | 419 | 794 | 93 |
| test-link | 180 | 443 | 724 | 765 | 589 | 1,238 | 133 |
| test-linklayer | 50 | 190 | 141 | 211 | 87 | 169 | 24 |
| test-payload | 254 (from 17) | 456 | 772 | 821 | 636 | 1,316 | 138 |
| test-classifier | 107 (from 21) | 394 | 667 | 627 | 474 | 1,088 | 102 |
| test-completion | 99 (from 59) | 400 | 684 | 650 | 461 | 957 | 93 |
| test-control | 249 (from 80) | 446 | 753 | 812 | 625 | 1,376 | 141 |
| test-flash | 53 (from 140) | 190 | 379 | 464 | 280 | 525 | 64 |
| test-top | 246 (from 158) | 832 | 1,102 | 938 | 719 | 1,491 | 184 |
| pincheck | 50 (from 1,104) | 36 (from 1,759) | 176 (from 903) | 41 (from 908) | 40 (from 773) | 143 (from 1,281) | 30 (from 487) |
| pack | 40 (from 1,104) | 25 (from 1,759) | 160 (from 903) | 31 (from 908) | 31 (from 773) | 119 (from 1,281) | 21 (from 487) |
| mutation | 1,556 (from 1,104), pin-plan rows included | 904 (from 456) | 679 (from 772) | 907 | 945 | 1,722 | 299 |
| mutation-pins | | 6 | 11 | 5 | 6 (from 813) | 10 | 4 |
| crossings-selftest | | 21 | 42 | 75 | 31 | 42 | 8 |
| test-common | | | | | | 133 | 21 |
| test-stress | | | | | | 1,235 | 158 |
| test-stress-cut | | | | | | 42 (from 1,235) | 24 (from 158) |
| closing table's wall time | | 1,801 | 1,452 | 957 | 946 | 1,723 | 522 |

Run H is the CI of e682e66, the RTL of this landing. The machine ran four
place-and-route jobs, six release simulations, four stress simulations and
three whole-chip cases beside it, and every check took about one and a half
times its seconds in run G. The planted-fault table (1,722 s) and the stress
check (1,235 s) set the wall time. On a machine without that load the
20-minute aim was met in runs F and G, and in run I, the CI of the landing
commit on a machine running one place-and-route job beside it: 21 checks in
8 min 47 s, with synthesis (487 s) the longest check.

Run P took a third of the time of run O with the same RTL and the same
synthesis script. Yosys reported 246.8 s (231.7 s of user time) against
756 s of wall time in run O, so the machine of run P is faster, and its
figures are not comparable with the earlier runs. test-top took 149 s with
both whole-chip cases.

## Cause and fix

Run A took 44 minutes for three reasons. The checks started in list order at
`-j6`, so synthesis, the longest check, began only 142 s into the run. The
planted-fault table started after synthesis, ran each of its seven checks
once more on an unchanged copy, and then ran its eight copies one after
another, 1,556 s in all. And every Verilator bench compiled its runtime
library and its unchanged modules again in every copy.

The flow now starts synthesis first and runs every other check beside it,
`JOBS` at a time (every core by default). The planted-fault table takes the
unit checks that passed in the same run on the same tree as its runs on an
unchanged copy, which holds because a copy is made of the tracked files and
the clean clone has nothing else outside `build/`. Its copies run side by
side, and its pin-plan rows, which need the netlist, run apart after
synthesis, so the other rows run beside it. Verilator compiles through
ccache, whose folder lives in the run's build folder (47 of 185 compiles hit
in run D, 41 in run G).

Run B showed that the link layer bench guarded each case with 60 s of wall
time, which two cases exceeded with the checks side by side. The guard is
now 600 s like the other benches, and the ten cases run side by side (20 s
for the bench alone). Run D showed the next limit: with every check at one
priority the machine's load left synthesis about a quarter of a core
(1,759 s against 962 s in run A), and two planted-fault copies, whose
faults make their benches run to their cycle limits, passed the 900 s limit
of a copy. Every check but synthesis now runs at nice 10, and the link
layer copy, which had run its ten cases one after another, is caught in
2 min 53 s.

Run E met every check in 24 minutes, and its long pole was no longer
synthesis (903 s) but the planted-fault table, which started only when the
last unit check it needed had passed (772 s) and then took 679 s. From run
F on, the table starts its copies with every other check and awaits the
unit checks' results while they run. Run F ended after 16 minutes with
synthesis, pin check and the pin-plan rows as its long pole (954 s), but
two copies ran past the 900 s limit of a copy, because they had started
with every other check at a load average of up to 54. Row 11 alone had
taken 331 s on the same machine at a load average of about 30; row 7 was
not timed alone. The limit is now 1,800 s.

Run G passed every check in 15 min 55 s at a load average of 21 to 51. Its
long pole is the planted-fault table (945 s), with synthesis, pin check and
the pin-plan rows (819 s) and the whole-chip smoke case (719 s) close
behind. On an idle machine of this size synthesis needs about 610 s of
processor time (run A), so the run is expected well below 15 minutes
there, but that was not measured.

`make test` in the work tree at 81ffde0 (no ccache, the build folder empty
but for the crossing self-test) passed every check in 12 min 26 s at a load
average of 13 to 46: synthesis 706 s, then pin check 36 s and the pin-plan
rows 4 s, the planted-fault table 708 s and the whole-chip smoke case
519 s.

## Not done

Yosys options that might give the same netlist faster were not tried. In
run A synthesis took 958 s of wall time for 609 s of processor time, and
its largest steps were `abc9_exe` (113 s) and `memory_libmap` (111 s). No
option could be shown to leave the cell counts unchanged in the time
available, so synthesis runs as before.

A planted-fault copy still has a 900 s limit. On a machine loaded by other
work a copy can pass it, which fails the check as it should, but for a
reason that is not the design's.

`make release` was not run. It takes hours (four place-and-route seeds of
over an hour each besides the long simulations), and on this branch it
fails at its stress part, because the `stress` target is not here yet.
Only its refusal of a work tree with changes and the failure of the stress
part were seen.
