# Refresh average across a run of sdram resets

The payload unit bench (`make test-payload`) runs 16 resets of the sdram
domain under the worst-mix load, after its two resets in mid burst. Each
reset lasts 1.28 us (a soft reset) and is timed from channel A's
`refresh_owed`: it starts when the count has stepped from 6 to 7 and 40
cycles before the step to 8 is due, measured from the previous step, so it
lands just before the forced refreshes. Both SDRAM models see `sdram_rst`
on `domain_reset` and keep their refresh debt across each reset.

The bench counts every AUTO REFRESH on each channel's pins from the first
mode register set and owes one per 1,875 cycles, with at most eight made
ahead counted. It fails when nine are owed, and when the reset run as a
whole gets fewer than its cycles over 1,875 less 16 (eight ahead at the
start, eight owed at the end). The model's own check, more than eight
refreshes postponed against 15.625 us, stays on.

## Results

Verilator 5.046, seed 1. The controller under test is that of 239d331. The two
bad controllers were run from scratch copies that were not committed:
the controller of edd7c62, which clears its count at every sdram reset, and
the controller of 239d331 with its count cleared during the initialization's
mode register step (`makeup_skipped`, also planted by `mutants.sh`, beside
`owed_dropped`, which clears the count with the reset).

Debt peak from the start of each reset to the start of the next, channel A,
in intervals of 1,875 cycles (model's own debt in 15.625 us intervals):

| Reset | 239d331 | edd7c62 | makeup_skipped |
|---|---|---|---|
| 1 | -4.27 (-4.42) | -3.18 (-3.49) | -2.72 (-3.01) |
| 2 | -5.43 (-5.53) | -1.43 (-1.90) | -1.08 (-1.52) |
| 4 | -5.43 (-5.53) | 2.05 (1.29) | 2.20 (1.47) |
| 6 | -5.97 (-6.05) | 5.54 (4.48) | 5.48 (4.46) |
| 8 | -5.97 (-6.05) | 9.03 (7.66) | 8.76 (7.44) |
| 9 | -4.48 (-4.62) | 10.77 (9.00) | 10.40 (8.94) |
| 16 | -5.54 (-5.63) | 23.51 (2.61) | not reached |

The controller of 239d331 passes, with 110 refreshes in 79,711 cycles over the
run (one per 724). Both bad controllers fail, first in the bench and then
in the model:

    edd7c62:
    FAIL 1940188.0 ns: refresh average below one per 1,875 cycles
    %Error: ... tb_payload.part_a: 1992760.0 ns: more than eight refreshes postponed
    sdram reset run: channel A 41 refreshes in 121563 cycles, one per 2964
    FAIL 2404981.7 ns: refresh average over the reset run below one per 1,875 cycles

    makeup_skipped:
    FAIL 1951244.0 ns: refresh average below one per 1,875 cycles
    %Error: ... tb_payload.part_a: 2020408.0 ns: more than eight refreshes postponed

The last two lines for edd7c62 are from a run with
`+verilator+error+limit+1000`, which lets it go on past the model's first
error (the model clears its debt after each error, so its figures restart
after resets 9 and 15).

## Not covered

A count that saturates at 8 owed instead of 15 passes, because no reset of
the run lasts long enough to add a ninth, and because the controller
refreshes once per 975 cycles, so even the longer stops give the average
room. The model limits its debt to 8 at the end of every sdram reset, not
only the part that lapsed in the reset, so a debt above 8 is forgiven at
each reset (8.94 before the ninth reset of makeup_skipped, 8.00 after it).
The bench's own count has no such limit. The bench was not run in Icarus.
