# Streams between the middle band and the slices

## Cause

The placements of 45ea0fa (static placer with the floorplan regions, seeds
1 and 4) estimate core_clk at 51.0 and 56.7 MHz with `flow/placed_paths.py`.
Besides paths inside units, the largest groups of failing endpoints were
round trips between units that the floorplan puts far apart:

- The completion builder's ready (`cmp_ready = in_grant & in_done`) ran into
  the slice's output register logic (`out_free`, `a_cmp_take`) in its
  quadrant, and from there back into the slice's completion register, whose
  cells carried the builder's names and were left outside the slice region.
- The classifier's output-row enables took a decode whose LUTs carried the
  names of the slices' input skid registers, so the floorplan pulled them into
  the quadrants. Every row of `out_rows` failed.
- Inside each slice the engine's ready (`arr_ready`, from the arrival pipe
  state and the PRQ scan state) enabled all 320 data flip-flops of the
  `arrival_in` skid register.
- The training flag went from the link layer's phase decode straight to the
  transmitter's synchronizer, and its LUT was placed at the transmitter.

```
  path 14.30 ns                                        (45ea0fa seed 1)
     0.00  (108,45)   completions.in_beat_TRELLIS_FF_Q_1
     1.12  (106,49)   completions.in_busy_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_CE_Q_LUT4_Z
     4.59  (43,49)    slice[2].engine.out_free_LUT4_Z
     2.29  (42,73)    slice[2].engine.a_cmp_take_LUT4_Z
     1.98  (42,52)    slice[2].engine.a_cmp_take_LUT4_Z_A_LUT4_A_Z_LUT4_C_1
     2.91  (51,74)    completions.in_data_LUT4_Z_8_D_LUT4_Z_1_D_LUT4_Z_1_B_TRELLIS_FF_Q_1
  path 13.80 ns
     0.00  (89,47)    classify.dec_slice_TRELLIS_FF_Q
     0.62  (88,48)    classify.dec_arrival_LUT4_A_D_LUT4_D_3_C_LUT4_Z
     3.22  (51,50)    classify.dec_arrival_LUT4_A_D_LUT4_D_3_C_LUT4_C
     1.43  (63,50)    classify.hdr_frame_error_LUT4_A_Z_TRELLIS_FF_DI_Q_LUT4_C
     4.03  (97,35)    slice[1].post_in.out_open_LUT4_Z_D_LUT4_D_1_C_LUT4_B
     2.91  (86,15)    classify.out_rows[5]_TRELLIS_FF_Q_93
```

## Change

`stream_buffer` (c0e7704) holds two words in place with a read and a write
pointer. Its `in_ready` and `out_valid` are flip-flops, and the receiver's
ready reaches only the pointer and the two flags, never the data registers.
The output is a two-way multiplexer on the read pointer. The bench
`tests/unit/common` drives one buffer and a chain of two with random valid
and ready and checks order, loss, duplication, that a stalled word holds,
one word a cycle with both sides always ready, and `in_ready` low in reset
and in the first cycle after it, over three seeds. Each of its five planted
faults is caught (`make test-common`).

In d7ff601 each operation stream from the classifier to a slice and each
completion stream from a slice to the builder crosses in two buffers. The
near buffers of the operation streams (`to_slice[k]`) and the far buffers of
the completion streams (`from_slice[k]`) carry no `slice[k].` name, so they
are free of the slice regions, and the buffers inside `slice[k]` replace the
skid registers. Every crossing is now a flip-flop, the long wire and at most
one LUT in both directions. The training flag reaches the transmitter from a
flip-flop. The message stream, the payload writes (handshake register in the
middle band), the payload reads and the outbound stream join units of the
middle band and were left as they were.

The expected hit gains three cycles: one on the arrival stream, whose skid
register had already cost one, and two on the completion stream.

## Results

| Figure | 45ea0fa | d7ff601 / bfcf70b |
|---|---|---|
| TRELLIS_COMB after packing | 69,365 (82 %) | 72,058 (86 %) |
| TRELLIS_FF after packing | 41,267 (49 %) | 47,148 (56 %) |
| whole-chip cases (Verilator, seed 1) | 22 of 22 (bdff0fc) | 22 of 22 |
| latency64 min / median / p99 / max, ns | 789 / 1,148 / 2,106 / 12,864 (bdff0fc) | 822 / 1,180 / 1,634 / 12,451 |
| latency64 message end to CMPL entry, ns | 422 / 556 / 744 / 9,144 (bdff0fc) | 444 / 589 / 789 / 9,811 |
| latency64 hits above 1 us | 8,343 of 10,000 (bdff0fc) | 9,220 of 10,000 |
| rate4 posts and arrivals | 3.486 M/s (bdff0fc) | 3.487 M/s |

The RTL of bdff0fc and 45ea0fa is the same. The rate runs were made with
`tests/release/run_rates.sh latency64 rate4` at bfcf70b (RTL of d7ff601)
into a separate build folder and record. The median grew by 33 ns, three
cycles, and the rate is unchanged, so no buffer costs throughput. Both
latency and rate4 targets are still missed.

## Names and regions

The floorplan assigns a cell to a region by the start of its name, and most
cell names are made up by synthesis from a neighbouring net. In the netlist
of d7ff601 the control flip-flops of the slice-side buffers took names of the
middle-band buffers (`to_slice[0].post.push_LUT4_Z_C_TRELLIS_FF_Q_...`), and
the output multiplexers of the middle-band buffers took names of the slice
side, so part of each crossing was again free to be placed away from its own
end. The slices' completion registers, which at 45ea0fa carried the builder's
names and were placed outside the slice regions, now carry the slice's.

In c851247 `stream_buffer` is kept as its own module in synthesis
(`keep_hierarchy`), so that nextpnr names every cell of a buffer after its
instance and the floorplan places it with its own end.

The kept-hierarchy netlist packs with nextpnr-ecp5 `--pack-only` (72,473
TRELLIS_COMB, 47,180 TRELLIS_FF) and passes `flow/pincheck.py`. The
attribute changes no simulation, so the whole-chip cases were not run again
on it.

The table counts flip-flop inputs whose cone starts at a flip-flop or block
RAM of the other side, taking a cell's side from its name as the floorplan
does (a `slice[k].` cell other than the payload write register is in slice
k, every other cell in the middle), and the LUT and carry levels on the way.
It is read from the synthesized netlists with a script that was run by hand
and is not in the repository. Cells named for the middle are not placed in
one region, so a crossing counted here is not always long.

| Netlist | middle to slice, all / 3 levels or more / most levels | slice to middle |
|---|---|---|
| 45ea0fa | 3,976 / 684 / 9 | 11,806 / 9,507 / 15 |
| d7ff601 | 7,892 / 1,590 / 9 | 4,786 / 948 / 12 |
| c851247 (`keep_hierarchy`) | 6,438 / 634 / 9 | 3,855 / 8 / 5 |
| 6160784 (settings stage, kept payload write register) | 5,108 / 0 / 2 | 3,951 / 0 / 2 |

Registering the slot frees and the scrub and ECC-injection settings with
plain flip-flops in `tm_top` was tried first and not kept. Synthesis named those flip-flops
after the middle band, so the 576 ECC-mask inputs with three levels stayed,
and the payload write register's output flip-flops took `slice[1].engine`
and `slice[3].engine` names (1,447 slice to middle inputs with three levels
or more, most into the payload store). In 6160784 the settings go through a
kept-hierarchy `register_stage` inside each slice (one cycle later than
before) and `handshake_register` keeps its hierarchy as well. Every counted
crossing then has at most two levels. The smoke case and four cases that
exercise ECC injection and payload writes (ecc_stuck_bit, ecc_double_abort,
ecc_append_single, payload_write_before_read) pass at 6160784, and 17 of the
22 cases passed with the plain flip-flop version. The other cases, the rate
runs and synthesis through `make synth` were not repeated at 6160784.

## Placement

`make synth` and then `make pnr-seed4` ran at d7ff601 (synthesis 995 s,
72,058 TRELLIS_COMB after packing). Seed 4 entered the static placer's final
legalisation of 84,288 cells 19 minutes after its start and was still in it
about 95 minutes later, when it was stopped. `make pnr-seed1` on the same netlist
was stopped after 61 minutes, also in the final legalisation. The two
placements of 45ea0fa legalised 77,834 cells and wrote their dumps about 47
minutes after their start. The slice regions hold 2,598 to 2,956 cells at
45ea0fa and 3,984 to 4,560 at d7ff601, mostly the slices' completion
registers, which now carry slice names, and the buffers' multiplexers. At
45ea0fa the slice boxes already held 6,000 to 6,400 LUTs in 930 to 960
tiles (79 to 86 % of the LUT sites of the tiles used).

No placed estimate of d7ff601 or c851247 exists, so the
effect on core_clk is not measured, and whether the regions or the added
cells stall the legaliser is not known.
