# Payload store and SDRAM controller, out of context

Both units were synthesized with `synth_ecp5 -nowidelut` and placed and routed
alone with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context`
(`make -C tests/unit/payload ooc SEED=n`). The targets are a third above the
running clocks: 167 MHz for the sdram domain and 120 MHz for the core.

For the controller run, the RTL is read without the `SYNTHESIS` macro, so the
DQ pins use the behavioural tristate instead of the `BB` buffers, the
`syn_useioff` attributes are removed, the ODDRX1F of the forwarded clock is
deleted after synthesis and the DQ tristates are turned into logic (`tribuf
-formal`), because nextpnr accepts none of them without a real pad. The pin
registers are then timed as fabric registers. Their place in the I/O cells
is checked separately on the chip's pins (`make -C tests/unit/payload
iocheck`, below).

## Figures

| Unit | LUT4 | CCU2C | FF | Distributed RAM | EBR | Clock | Fmax | Target |
|---|---|---|---|---|---|---|---|---|
| sdram_ctrl (each of two) | 340 | 21 | 351, 118 of them in I/O cells on the chip | 32 DPR16X4 (staging, 64 x 32) | 0 | sdram | 180.8 to 222.7 MHz | 167 MHz |
| payload_store (FIFOs included) | 3,303 | 228 | 2,476 | none | 8 | core | 128.8 to 134.3 MHz | 120 MHz |
| | | | | | | sdram | 153.3 to 169.5 MHz | 167 MHz |

nextpnr counts 596 TRELLIS_COMB cells for one controller and 3,973 for the
payload store. The eight EBR are the four 512 x 33 channel FIFOs, the two
halves of the 512 x 64 reassembly buffer and the two 4,096 x 1 lost-flag
arrays, which matches the plan's four per channel. The LUT total of the two
controllers and the store is about 4,000 LUT4, against the estimate of 1,500
per channel.

| Seed | core clock | sdram clock | sdram_ctrl alone |
|---|---|---|---|
| 1 | 128.83 MHz | 153.28 MHz (fail) | 180.80 MHz |
| 2 | 129.92 MHz | 159.34 MHz (fail) | 222.72 MHz |
| 3 | 134.28 MHz | 169.52 MHz | 211.95 MHz |

The controller column is the version with the pin registers described
below (the target's default seed gives 210.35 MHz). The payload store did
not change with it. Run again on seed 1 with the present common cells and
tools, it gave 120.76 MHz on the core clock and 174.55 MHz on the sdram
clock, against 128.83 and 153.28 MHz in the table.

## Store and controllers together

The first complete route of the chip (0a47e82, seed 1) ended its sdram_clk
path at the controller. It started at the block RAM of a request queue,
whose read data leaves the DP16KD 4.26 ns after the clock because the
block's output register is not used, and ran through six LUT levels of the
controller's request decoding. Neither run above can show that path,
because each places the store or a controller alone. `tests/unit/payload/ooc.sh`
places the payload store with both controllers, connected as in `tm_top`
(`ooc_top.v`), on seeds 1 to 3 with the static placer, at 120 MHz on the
core clock and 167 MHz on sdram_clk. Run on a tree of 45ea0fa, it finds
the same path:

```
Info:   clk-to-q  4.26  4.26 Source payload.cmd_fifo_b.mem.0.0.DOB14
Info:      setup  0.00  7.27 Source payload.cmd_fifo_b.rd_fetch_LUT4_D_Z_TRELLIS_FF_CE_Q_..._TRELLIS_FF_Q.CE
Info: 4.80 ns logic, 2.47 ns routing
```

The skid register tried in 15b955d took the request a cycle later into the
controller and was withdrawn (closure record). The fixes below add no
cycle to a request in normal operation, and the payload bench gives the
same bandwidth as before (350.6 MB/s per channel on the worst mix, 364.8
MB/s with 256-byte payloads). Under back pressure the FIFO now fetches up
to three words ahead, and a flush may let one dead request start, so the
timing of flushes and stalls is not the same cycle for cycle.

* The FIFO reads its memory into a register of its own and moves the word
  into a two-word output queue (98100bf). The DP16KD output register
  (REGMODE) could hold the second stage inside the block, but Yosys maps no
  output register when it infers a block RAM, and the FIFO would need its
  memory instantiated by hand for every width it is used at, so the
  register is a fabric one. The pointers are compared in gray
  code, which saves the cycle, so `rd_valid` rises at the same read edge as
  before: a probe with both FIFO versions side by side and a reader that is
  always ready gave identical outputs on six clock ratios, and a copy with
  one more cycle gave 861 and 969 mismatching cycles on the first two.
  A fetch now waits for room among the three words held outside the
  memory, not for `rd_ready`, so the controller's ready no longer reaches
  the block RAM's enable or the read pointer.
* The controller compares the return room with its reserve of 72 words a
  cycle early. The count is then a cycle staler, which costs one word of
  the reserve; a read and the tail of the one before need 66.
* The controller keeps the wait count's zero and the owed refresh as
  flags, and a request may start in the first cycle of a flush. It then
  runs dead like one already under way, and the flush keeps its slot until
  its precharge (4308705). A flush therefore no longer holds back the start
  decision.
* The read pointer is updated in a block of its own (b732079), and the
  command address, bank and the request under way are loaded in every
  cycle of their state, so their enables do not wait for the start
  decision (d170d6e). The power-up wait has a count of its own, so the
  decisions reload four bits of wait instead of fourteen (8113161).

The placement of the whole-chip run at 45ea0fa (seed 4, before routing,
`flow/placed_paths.py`) estimates sdram_clk at 106.7 MHz with 85 failing
endpoints, all from the request queues into the controllers. Its two worst
paths are the ones the steps above remove: the queue's read-side reset
synchronizer through the flush into the start decision and the address
enables (9.37 ns), and the queue's block RAM in row 46 into the
controller's decoding in row 19 (9.14 ns, 2.73 ns of it one wire). None of
the twelve core-clock unit pairs with the most failing endpoints involves
the payload store there. The routing of that run had not finished when
this was written, so no routed figure of these commits exists.

Every whole-chip case passes at dc1b298 and again at 8113161
(`tests/top/run_case.sh`, seed 1, Verilator, three at a time after the
smoke build), each with the same completion counts as the run of all cases
at bdff0fc.
burst_r5_outbound_drop, which lost a post with the skid register, gives 200
of 200 completions.

| Step | Core seed 1 | 2 | 3 | sdram seed 1 | 2 | 3 | Worst sdram path |
|---|---|---|---|---|---|---|---|
| 45ea0fa | 128.2 | 132.6 | 127.2 | 137.5 | 141.8 | 136.7 | request queue read data into the controller's decoding |
| FIFO read register and two-step count (inside 98100bf) | 130.2 | 131.1 | 123.0 | 162.9 | 148.6 | 151.4 | flush state into the controller's ready, the fetch and the read pointer |
| output queue, fetch independent of ready (98100bf) | 132.4 | 127.1 | 123.5 | 158.9 | 152.1 | 145.5 | return room compare into the start decision |
| return room a cycle early (inside 4308705) | 128.4 | 131.2 | 126.8 | 159.4 | 160.0 | 154.6 | flush into the start decision |
| wait and refresh flags (inside 4308705) | 117.3 | 128.9 | 135.1 | 158.0 | 150.5 | 153.9 | flush into the start decision |
| start not held by a flush (4308705) | 129.9 | 127.6 | 127.0 | 165.3 | 167.7 | 168.2 | command state (1), queue read data into the output queue (2) |
| read pointer block (b732079) | 111.7 | 127.4 | 123.8 | 159.6 | 161.9 | 151.5 | command state into the address enables |
| address loaded in every cycle of its state (d170d6e, also dc1b298) | 131.5 | 132.8 | 125.9 | 155.6 | 161.8 | 164.6 | command state next-state logic |
| power-up wait with a count of its own (8113161) | 126.0 | 128.2 | 130.6 | 155.0 | 164.6 | 173.4 | refresh timer through the owed count into the command (1) |

Fmax in MHz. The rows between commits are steps of the work tree that the
named commit contains. Seed 2 of 4308705 ends at the block RAM itself:

```
Info:   clk-to-q  4.26  4.26 Source payload.cmd_fifo_a.mem.0.0.DOB13
Info:      setup  0.00  5.96 Source payload.cmd_fifo_a.rd_data_TRELLIS_FF_Q_30.DI
```

The 167 MHz aim is not met: the best commits pass on one or two seeds of
three. From 4308705 on, the worst paths lie inside the
controller's command state machine, seven LUT levels with 4.2 to 4.4 ns of
routing, and the same logic moves by up to 8 MHz from one netlist to the
next (b732079 changed only the FIFO's read pointer). Yosys already
recodes that state machine as one-hot. Taking the idle decision into a
register would shorten it, but it moves every request start by a cycle
when the controller waits for work, and it was not tried. The core side meets 120 MHz on every seed except seed 1 of
b732079, whose path ran from the channel's reset stage through its running
flag and `down_event` into the return FIFO's take (8.95 ns).

The older runs were repeated on the RTL of dc1b298. `make ooc` (seed 1,
default placer) gives 215.7 MHz for a controller alone and, for the store
alone, 125.6 MHz on the core clock and 163.1 MHz on sdram_clk, where the
request queue's block RAM (4.26 ns) feeds the output queue's select into
`rd_data` (6.13 ns). nextpnr then stops with its timing error, so the
target fails. A block RAM instantiated with its output register would take
that path off the fabric. `make iocheck` finds all 112 pins in their I/O cells and the
copy without `syn_useioff` fails with 108 of 112, as it must. `make
mutants` catches all 13 planted faults and passes the unchanged copy.
These three were not repeated on 8113161, whose controller change passed
`make test-payload` and the whole-chip cases.

## Core-side closure

The first run of the payload store reached 88.6 MHz. The path ran from the
arbiter's grant through the slot comparison against all 16 queue entries,
into ready, acceptance and the writes of the queue entry. The conflict check
now takes the cycle before the acceptance, so a request is accepted at most
every other cycle (45 million a second, against about 7 million needed).
Queue entries are written through constant part-selects, which removed about
1,000 LUTs of shifters and the two MULT18X18D cells that the variable
multiplies of the first version had inferred.

The next limits were block RAM outputs used without a register: the return
FIFO's read data (4.3 ns clock to output) feeding the decode and its own
read enable, and the lost-flag RAM feeding the queue flags. Both are now
registered once more, and the in-flight count of each channel is kept as its
own register instead of a subtraction in the decode path.

| Step | core clock Fmax |
|---|---|
| first version | 88.6 MHz |
| conflict check one cycle early | 99.6 MHz |
| return FIFO output registered | 117.8 MHz |
| lost-flag output registered | 115.0 MHz (sdram side 156 MHz) |
| in-flight count registered | 120.6 MHz |
| queue room registered | 128.8 to 134.3 MHz |

## Open

The sdram side of the payload store holds only the write side of the return
FIFOs and the read side of the command FIFOs from the common cells. Its
critical path was the gray-to-binary decode and free-level computation inside
`async_fifo`, and it passed 167 MHz on one seed of three (153 to 170 MHz).
The FIFO has since been changed (Store and controllers together, above).

## SDRAM pins

The read capture of the first controller could not work on the board. It
took read data 24 ns after the READ left its register, 7.4 ns before the
word can be valid at the capture register at any phase, and every pin
register sat in the fabric. It also waited 64 ns after a refresh, below the
70 ns of a -7 part. The I/O timing chapter gives the new budget. The
controller now issues each command one cycle ahead of a register in the
pin's I/O cell (three per DQ pin), captures at `READ_LATENCY` 4 and waits 9
cycles after a refresh. The forwarded clock stays at 180 degrees. The SDRAM
model checks the pins against the same figures.

| | Before | After |
|---|---|---|
| capture edge after the READ leaves its register | 24 ns | 32 ns |
| worst read margin at 180 degrees (budget) | -7.4 ns | 0.58 ns |
| wait after AUTO REFRESH | 64 ns | 72 ns |
| pin registers in I/O cells, per channel | 0 | 118, and the ODDRX1F |
| worst-mix bandwidth per channel (`make ci`) | 351.0 MB/s | 350.6 MB/s |
| 256-byte payloads per channel (`make ci`) | 365.3 MB/s | 364.8 MB/s |

The earlier controller fails the new model. With the testbench of this
change it stops at the first refresh of the initialization
(`tRFC`), and with the refresh wait raised to 9 cycles it fails the read
data compare at 180 degrees.

`make iocheck` places and routes both channels on the sda and sdb pins of
the chip's LPF (banks 7, 0, 1 and 2) with the PLL model's clock tree, and
`iocheck.py` then finds every pin of the routed netlist in its I/O cell.

```
sda: 56 pins, addr 12, ba 2, cas_n 1, cke 1, clk 1, cs_n 1, dq 32, dqm 4, ras_n 1, we_n 1
sdb: 56 pins, addr 12, ba 2, cas_n 1, cke 1, clk 1, cs_n 1, dq 32, dqm 4, ras_n 1, we_n 1
PASS iocheck, 112 pins
```

nextpnr used 64 IOLOGIC cells with input, output and tristate registers,
44 SIOLOGIC cells with an output register and 2 in ODDRX1F mode. CKE is a
constant. The same design with `syn_useioff` removed routes without error
and fails the check (`FAIL iocheck, 108 of 112 pins`). Without `keep` on
the pin registers Yosys merges equal pins of the two channels (both chip
selects), and nextpnr then stops on the register it cannot place in two
I/O cells. The test wrapper reaches 146.2 MHz on `sdram_clk` against 125
MHz. Its critical path runs from the wrapper's own request generator, so
this figure is not the chip's.

`make sweep` ran the payload store testbench from 90 to 306 degrees at read
latencies 3, 4 and 5. Only latency 4 from 162 to 198 degrees passes, with
the margins of the budget (ps, channel A, the model truncates to whole ps).

| Phase | Command setup | Command hold | Write setup | Write hold | Read setup | Read hold |
|---|---|---|---|---|---|---|
| 162 | 724 | 2964 | 630 | 2964 | 976 | 185 |
| 171 | 924 | 2764 | 830 | 2764 | 777 | 385 |
| 180 | 1125 | 2565 | 1030 | 2565 | 576 | 585 |
| 189 | 1324 | 2364 | 1230 | 2364 | 376 | 785 |
| 198 | 1524 | 2164 | 1430 | 2164 | 176 | 985 |

Up to 126 degrees and from 306 degrees the command setup or hold check
fails first, from 135 to 153 and from 207 to 288 degrees the capture window
check fails, and at latencies 3 and 5 the phases between fail the read data
compare.

`make mutants` plants 13 faults in copies of the design and the model, and
the testbench catches every one after passing on an unchanged copy. Among
them are read latencies 3 and 5, a refresh wait of 8 cycles, write data a
cycle early at the pins and a DQ enable that never drives.

Not checked: the figures are those of the timing database at one corner
and an assumed fast corner, not of a routed chip. No full-chip place and
route with the new controller was run here.
