.. _io_timing:

I/O timing
==========

The matcher has seven external interfaces: the inbound and outbound LVDS
links at 600 Mb/s per lane, two SDR SDRAM channels at 125 MHz, the SPI host
port, the configuration flash, and the board reset and alert pins. This
chapter gives the timing budget of each. Figures from a data sheet or technical note are cited by title and
section. Every other figure is marked *assumed*. No board exists, so board
flight times, skews and the ASIC's figures are assumed targets for the
layout and for the ASIC. The ECP5 data sheet delays of the SDR input and
output paths were not found in the public documents searched. The SDRAM
section takes them from the timing database that nextpnr uses, and
elsewhere they are assumed. The margins were computed by hand from these
figures, and no timing
analysis of the I/O paths has been run. The routed design's report, once it
is recorded under ``runs/pnr/``, replaces the fabric part of the assumed
delays (register to I/O cell).

.. csv-table:: Summary
   :header: "Interface", "Clock at the pins", "Result"
   :widths: 22 30 48

   "inbound link", "forwarded 300 MHz DDR clock, UI 1.667 ns", "227 ps left on each side of the sampling point after training"
   "outbound link", "forwarded 300 MHz DDR clock from PLL C, edge aligned", "1,047 ps eye at the ASIC pins, centred half a UI after each clock edge"
   "SDRAM channels A and B", "125 MHz, forwarded from PLL B CLKOS at 180 degrees", "0.58 ns on each side of the read capture at READ_LATENCY 4, at least 1.0 ns on command and write data, with every pin register in its I/O cell"
   "SPI host port", "SCK up to 12.5 MHz, sampled at 50 MHz", "19.5 ns on the SCK level time and the MOSI hold, 10 ns on MISO setup at the host"
   "configuration flash", "12.5 MHz on CCLK through USRMCLK", "at least 12 ns on every flash and FPGA setup and hold"
   "board reset and alert", "none, asynchronous levels", "a reset pulse of 100 ns or more is always seen, alert follows its cause within 3 control cycles"

Inbound link
------------

The ASIC sends eight data lanes and a frame lane at 600 Mb/s (UI
1.667 ns) with a 300 MHz DDR clock whose edges are aligned with the data
transitions. ``link_rx`` takes the clock from PCLKT6_1 to ECLKSYNCB and
CLKDIVF (``rx_sclk`` at 150 MHz) and passes every data and frame lane
through its own DELAYF to an IDDRX2F. The clock has no delay line. The
sampling point of each lane is set by training, so any static offset
between a lane and the clock, on the ASIC, on the board or inside the
FPGA, is removed. What remains must fit into one UI.

Training sweeps each delay line over its 128 taps. At every tap it watches
the training pattern for 32 rx cycles (128 bits per lane), and a tap is
clean when the training mark recurs at one bit position without error. Each lane is then set to the
middle of its longest run of clean taps with one bit offset. A lane whose
longest run is shorter than 16 taps (``MIN_EYE``) fails training, which
starts again. With the tap step assumed at 25 ps (the step used by the
DELAYF model in ``sim/ecp5``), the sweep spans 3.2 ns or 1.92 UI and always
contains a whole eye, wherever the lane's edges fall.

.. csv-table:: Inbound eye after training
   :header: "Item", "ps", "Source"
   :widths: 54 10 36

   "unit interval at 600 Mb/s", "1,667", ""
   "ASIC: jitter of data against the forwarded clock and DDR duty-cycle distortion, peak to peak", "-200", "assumed"
   "board: intersymbol interference and crosstalk", "-100", "assumed"
   "ECP5: data valid window needed by the X2 input register, 0.344 ns on each side of the point half a UI after the clock edge (GDDRX2 aligned, given at 400 MHz and taken to hold at 300 MHz)", "-688", "ECP5 and ECP5-5G High-Speed I/O Interface, section Receive Aligned Interface"
   "eye seen by the training sweep", "679", "27 taps, 16 needed"
   "half of the eye, on each side of the sampling point", "340", ""
   "tap quantization, half a tap", "-13", "assumed tap step"
   "drift of the delay line against the clock after training (temperature and voltage)", "-100", "assumed"
   "margin left on each side of the sampling point", "227", ""

The delay lines are not retrained while the link is up, so the drift
allowance must cover the change of temperature and voltage since the last
training. A lane that drifts out of its eye causes CRC errors, replays and,
once the replays make no progress, the retrain of :doc:`specification`
(Link, Training). The training eye is measured on 128 bits per tap, so its
edges are those seen at an error ratio of about 1 in 128. The ASIC jitter
above is the peak-to-peak figure at the link's target error ratio, and the
margin left must cover the difference.

Skew tolerance
~~~~~~~~~~~~~~

Skew below one UI, between lanes or against the clock, is taken up by the delay lines. Larger skew is measured in whole bits
against the frame lane from the position of the training mark, and each
lane is delayed by 0 to 15 UI in ``link_rx_deskew``. Training accepts a
spread of up to 12 UI between the earliest and the latest lane
(``MAX_SPAN``), 20 ns. The board is assumed to keep the ten pairs within
0.5 ns of each other (about 75 mm), far inside both limits.

The ECP5 figures for X2 gearing are given at 400 MHz, 800 Mb/s per lane
(ECP5 and ECP5-5G High-Speed I/O Interface, section Receive Centered
Interface), so the link runs at three quarters of the rated rate of the
gearing.

Outbound link
-------------

``link_tx`` drives the eight data lanes and the frame lane through ODDRX2F
on ``tx_eclk`` (PLL C CLKOP, 300 MHz, through ECLKSYNCB of bank 3). The
clock lane is one more ODDRX2F whose four bits are 1, 0, 1, 0, so the
forwarded clock changes on every ECLK edge together with the data. The
clock is therefore edge aligned with the data at the FPGA pins, and a
rising clock edge starts UI 0 and UI 2 of every 4-bit group. Clock and data share the
bank, the edge clock and the output path, so their skew at the pins is the
data sheet's transition window of the aligned X2 output.

.. csv-table:: Outbound eye at the ASIC pins
   :header: "Item", "ps", "Source"
   :widths: 54 10 36

   "unit interval at 600 Mb/s", "1,667", ""
   "ECP5: data transition window around each forwarded clock edge, tDIA + tDIB (0.16 ns each, GDDRX2 aligned at 400 MHz, taken to hold at 300 MHz)", "-320", "ECP5 and ECP5-5G High-Speed I/O Interface, section DDR Clock to Out Constraints for Transmit Interfaces"
   "eye at the FPGA pins", "1,347", ""
   "board: skew of each lane against the clock, plus or minus 100 ps (lengths matched to about 15 mm)", "-200", "assumed"
   "board: intersymbol interference and crosstalk", "-100", "assumed"
   "eye at the ASIC pins", "1,047", ""

The eye at the ASIC pins is centred 833 ps (half a UI, 90 degrees of the
300 MHz clock) after every clock edge. The ASIC's receiver must sample
there, and its setup and hold, together with its own clock distribution
and jitter, must fit within the 1,047 ps, which leaves it 523 ps on each
side of the centre. A receiver that trains its lanes against the training
blocks, as the FPGA receiver does, needs only the eye itself. PLL C jitter
moves clock and data together and is not counted against the eye.

SDRAM channels
--------------

Each channel runs one 4M x 32 SDR SDRAM at 125 MHz (8 ns) with CAS latency
3. Every SDRAM pin is driven or sampled by a register in its own I/O cell
(``syn_useioff``). Command, address and mask pins have an output register,
and every DQ pin has an output register, an output-enable register and an
input register, all on ``sdram_clk`` (PLL B CLKOP). CKE is tied high. The pin
registers copy the command, address, mask and write data that the
controller issued one cycle earlier, and they have no reset, so a reset of
the sdram domain reaches the pins at a clock edge and the part never sees a
command that changes between two edges. The configuration sets them to
INHIBIT, mask high and DQ released.

The SDRAM clock leaves through an ODDRX1F on ``sdram_clk_shift`` (PLL B
CLKOS) with its data inputs tied to 1 and 0. ``SDRAM_CLOCK_PHASE`` in
``tm_clocks.v`` sets CLKOS 180 degrees (4.0 ns, CPHASE 6 and FPHASE 4 of the
625 MHz VCO) after CLKOP. The input registers take read data on
``sdram_clk`` ``READ_LATENCY`` = 4 cycles (32 ns) after the READ command
leaves its register.

The SDRAM figures come from the 128Mb: x32 SDRAM data sheet
(MT48LC4M32B2), section Electrical Specifications, AC Operating Conditions.
The budget takes the worse of the -6 and -7 grades.

.. csv-table::
   :header: "Parameter", "-6", "-7", "Budget"

   "tCK at CL 3, minimum (ns)", "6", "7", "8"
   "tAC at CL 3, access time from CLK, maximum (ns)", "5.5", "5.5", "5.5"
   "tOH, data-out hold, minimum (ns)", "2.0", "2.5", "2.0"
   "tAS, tCMS, tCKS, tDS, input setup, minimum (ns)", "1.5", "2.0", "2.0"
   "tAH, tCMH, tCKH, tDH, input hold, minimum (ns)", "1.0", "1.0", "1.0"
   "tRFC, auto refresh period, minimum (ns)", "60", "70", "70"

The ECP5 data sheet figures for these paths were not found in the public
documents searched. The FPGA delays below are those of the timing database
of Project Trellis for speed grade 8, the one nextpnr uses (cells
``IOLOGIC`` in modes OREG, TSREG, ODDRX1F and IREG, and ``PIO`` as
LVCMOS33). The database holds one corner, taken here as the slow one, and
gives each buffer three figures (1.819 to 2.193 ns for the output buffer),
of which the largest is used.

.. csv-table:: FPGA paths at the slow corner
   :header: "Path", "Cells", "ns"
   :widths: 34 46 20

   "command, address, mask and write data to the pin", "OREG clock to output 1.018, output buffer 2.193", "3.211"
   "DQ enable to the pin", "TSREG clock to output 0.763, enable buffer 2.542", "3.305"
   "SDRAM clock to the pin", "ODDRX1F clock to output 0.743, output buffer 2.193", "2.936"
   "DQ pin to the input register", "input buffer", "0.970"
   "input register setup and hold", "IREG", "0.317 and 0.258"

.. csv-table:: Assumed figures
   :header: "Figure", "Value"
   :widths: 70 30

   "FPGA delays at the fast corner, as a fraction of the slow figures", "0.6"
   "CLKOS against CLKOP at the I/O cells: PLL phase error, jitter, clock net skew and path mismatch on one die", "plus or minus 0.3 ns"
   "board flight time of every SDRAM net, either way (60 to 100 mm, lengths matched)", "0.4 to 0.7 ns"

Times are measured from the ``sdram_clk`` edge at the I/O cells that
launches a command from its pin register (t = 0), and *p* is the CLKOS
delay in ns. Every FPGA
path is taken at the slow corner and at the fast corner for all paths at
once, because all of them share one die, and each margin is the worse of
the two. The skew term stands for what differs between two paths at one
corner.

Command and write data
~~~~~~~~~~~~~~~~~~~~~~

The SDRAM clock edge reaches the part between *p* + 2.936 + 0.4 - 0.3 ns
and *p* + 2.936 + 0.7 + 0.3 ns at the slow corner, and a command launched
at t = 0 arrives between 3.611 and 3.911 ns. Command setup is therefore
*p* - 3.911 + 3.036 - 2.0 = *p* - 2.875 ns. Hold is decided at the fast
corner, where the next command arrives from 8 + 1.927 + 0.4 ns and the
clock as late as *p* + 1.762 + 0.7 + 0.3 ns, which leaves 6.565 - *p* ns
after tCMH. Write data leaves through the same register, but the first word
of a burst also waits for its enable (3.305 ns), so its setup is *p* -
2.969 ns. Its hold is that of a command. Commands and write data close for
*p* between 2.97 and 6.57 ns.

Read capture window
~~~~~~~~~~~~~~~~~~~

The part registers the READ at its clock edge E0 and drives the word from
E0 + 2 tCK + tAC until E0 + 3 tCK + tOH. The start is latest at the slow
corner and the end earliest at the fast corner.

.. csv-table::
   :header: "", "Latest start of the word (ns)", "Earliest end of the word (ns)"
   :widths: 40 30 30

   "E0 at the part", "*p* + 3.936", "*p* + 1.862"
   "plus 2 tCK + tAC, or 3 tCK + tOH", "*p* + 25.436", "*p* + 27.862"
   "plus board flight", "*p* + 26.136", "*p* + 28.262"
   "plus input buffer and register setup, or minus hold", "*p* + 27.423", "*p* + 28.586"

The word is good at the input register from *p* + 27.423 to *p* + 28.586
ns, a window of 1.16 ns. The capture edge for ``READ_LATENCY`` *L* is at 8
*L* ns, so read setup is 8 *L* - 27.423 - *p* and read hold *p* + 28.586 - 8
*L*.

Phase and read latency
~~~~~~~~~~~~~~~~~~~~~~

For every *p* that commands accept the window lies between 30.4 and 35.2
ns, and the only edge that can fall into it is the one at 32 ns, so
``READ_LATENCY`` is 4. The window is centred on that edge at *p* = 4.0 ns,
which is 180 degrees on the 9 degree grid of the PLL. The read then limits
the interface, and commands and write data keep at least 1.0 ns.

.. csv-table:: Margins at READ_LATENCY 4 (ns)
   :header: "Phase (degrees)", "*p*", "Command setup", "Command hold", "Write setup", "Write hold", "Read setup", "Read hold"

   "153", "3.4", "0.525", "3.165", "0.431", "3.165", "1.177", "-0.014"
   "162", "3.6", "0.725", "2.965", "0.631", "2.965", "0.977", "0.186"
   "171", "3.8", "0.925", "2.765", "0.831", "2.765", "0.777", "0.386"
   "180 (RTL)", "4.0", "1.125", "2.565", "1.031", "2.565", "0.577", "0.586"
   "189", "4.2", "1.325", "2.365", "1.231", "2.365", "0.377", "0.786"
   "198", "4.4", "1.525", "2.165", "1.431", "2.165", "0.177", "0.986"
   "207", "4.6", "1.725", "1.965", "1.631", "1.965", "-0.023", "1.186"

The earlier setting, ``READ_LATENCY`` 3 at 180 degrees, captured at 24 ns,
7.4 ns before the word is good. Against the -6 grade alone command and
write setup grow by 0.5 ns, and against the -7 grade alone read hold grows
by 0.5 ns.

The fast-corner fraction is the weakest figure of the budget, because the
end of the read window moves with it. Each 0.1 of that fraction moves the
end by 0.39 ns and the best phase by about 9 degrees, 0.5 giving 189
degrees and 0.7 giving 171 degrees. Once the routed design's delays are
known at both corners, the phase should be centred again. Taking the clock
at the fast corner and a command at the slow one, which one die does not
allow, would leave command setup at -0.05 ns and write setup at -0.14 ns
at 180 degrees.

Simulation
~~~~~~~~~~

The SDRAM model (``sim/models/sdram_model.v``) applies the figures of this
section to the pins it sees without delay. At every clock edge it checks
command, address and mask setup, and at every change of them their hold,
and it checks the setup and hold of every write word it takes, each against
the worse corner. It drives a read word onto DQ only inside the window at
the input register and drives its complement outside it, so a capture at
the wrong edge fails the testbench's data compare. When the testbench
connects the capture clock, the model also checks that every word is
taken by one capture edge inside its window, and it reports the smallest
margins seen. The controller testbench takes its clocks from the PLL model
through ``tm_clocks.v``, and the payload store testbench makes its own
with the phase given by ``+phase``. Both report the margins of the table
at 180 degrees. At 180 degrees with ``READ_LATENCY`` 3 the read data
compare fails, at 144 and 216 degrees the capture window check fails, and
at 90 and 315 degrees the command setup and hold checks fail.

Other SDRAM timing
~~~~~~~~~~~~~~~~~~

The controller waits ``T_RFC`` = 9 cycles (72 ns) after each AUTO REFRESH,
which meets tRFC of both grades. Its other waits (tRCD and tRP of 3
cycles, 24 ns, and tRAS of 6 cycles, 48 ns) meet both grades. After a
reset of the sdram domain alone it waits ``T_RFC`` cycles before its
PRECHARGE ALL, because the reset may have cut short the tRAS, tWR or tRFC
of the last command before it. All pins
follow the issued command by the same cycle, so these intervals hold at
the pins as issued. Each request closes its row, so a write never follows
a read within tRP + tRCD (48 ns), long after the read data has left the
bus (tHZ 5.5 ns). The clock high and low times (4.0 ns, assumed within 0.3
ns) meet tCH and tCL (2.75 ns for -7).

SPI host port
-------------

The host drives SCK at up to 12.5 MHz (80 ns) in mode 0. ``spi_port``
samples SCK, MOSI and ``spi_cs_n`` with two-flop synchronizers on the
50 MHz control clock (T = 20 ns), four samples per SCK period, and takes a
bit when the synchronized SCK shows a rising edge. No logic runs on SCK. The
limits seen by the host are listed in the Registers and host port chapter
(section Timing). The margins behind them follow from the oversampling. The
aperture of the first synchronizer flop, together with the skew between the
SCK and MOSI synchronizers, is taken as 0.5 ns (*assumed*).

.. csv-table::
   :header: "Item", "Needed", "Available at 12.5 MHz", "Margin"
   :widths: 40 20 20 20

   "SCK high time and low time, so that every level is sampled", "T + 0.5 = 20.5 ns", "40 ns", "19.5 ns"
   "MOSI stable before the rising SCK edge", "0.5 ns", "40 ns (changed on the falling edge)", "39.5 ns"
   "MOSI stable after the rising SCK edge (the edge is seen at the first or second control clock edge)", "T + 0.5 = 20.5 ns", "40 ns", "19.5 ns"
   "MISO valid before the next rising edge at the host", "host setup", "80 - 3T - tCO - board = 10 ns", "10 ns less host setup"

The MISO line takes t\ :sub:`CO` = 6 ns and a board delay of 4 ns
(*assumed*). The margins above also cover duty-cycle distortion of SCK and
board skew between SCK and MOSI (*assumed* below 2 ns).

Configuration flash
-------------------

After configuration the flash bridge drives the flash at 12.5 MHz
(control clock / 4) in mode 0. Its clock leaves on the dedicated CCLK pin
through USRMCLK, whose select input is tied low, so the pin is driven from
the end of configuration on. A bit takes four control cycles. Taking the
control clock edge that raises SCK as t = 0, MOSI changes at -20 ns, MISO
is sampled at +20 ns, SCK falls at +40 ns and the next bit's MOSI changes
at +60 ns. The chip select falls four control cycles (80 ns) before the
first rising edge and rises 60 ns after the last one, and stays high for at
least 8 control cycles.

.. csv-table:: Figures, all *assumed*
   :header: "Figure", "Value"
   :widths: 70 30

   "USRMCLK path to the CCLK pin (no figure found)", "2 to 10 ns"
   "fabric register to MOSI and CS pins", "3.0 to 6.0 ns"
   "MISO pin to the capture register", "0.8 to 3.5 ns"
   "board flight time of each flash net", "up to 1 ns"
   "flash data-in setup and hold (104 MHz class part, W25Q128 type)", "3 ns each"
   "flash clock low to output valid, maximum, and output hold, minimum", "8 ns, 0 ns"

.. csv-table:: Margins
   :header: "Check", "Margin"
   :widths: 70 30

   "MOSI setup at the flash: SCK at the flash from 2 ns, MOSI there by -13 ns", "12 ns"
   "MOSI hold at the flash: SCK there by 11 ns, next MOSI from 63 ns", "49 ns"
   "MISO setup at the capture register: the previous falling edge reaches the flash by -29 ns, data valid at the register by -16.5 ns, sampled at 20 ns", "36 ns"
   "MISO hold: the next falling edge reaches the flash from 42 ns, sampled at 20 ns", "22 ns"
   "CS setup and hold around SCK, against about 5 ns for the flash", "over 60 ns"

The boot read at configuration is not part of this budget. The device reads
its image at the ``MCCLK_FREQ`` of 62 MHz set in the LPF, so the flash must
be rated for that clock with the read command the device issues, which a
104 MHz class part is assumed to be.

Board reset and alert
---------------------

``board_rst_n`` is an asynchronous level with the pin's pull-up. It is
inverted in the fabric and taken by a two-flop synchronizer on the 25 MHz
reference clock (40 ns), which runs before any PLL locks. A low pulse is
always seen when it lasts longer than one reference period plus the
aperture of the first flop, and the board should give at least 100 ns
(*assumed* board reset supervisor, whose pulses are far longer). After the
pin rises, the power-on hold keeps the chip reset for 128 reference cycles
(5.12 us) and every domain then leaves reset on its own clock, as given in
the clocks and resets chapter. Glitches shorter than one reference period
may or may not reset the chip, so the board must keep the pin free of them.

``alert_n`` is driven by a control-domain flip-flop in the fabric. It is a
level for the host's interrupt input and has no timing relation to any host
clock. It changes one control cycle after the ALERT_CAUSE or ALERT_MASK
change that moves it, and a cause raised by a core-domain event (error log
not empty, entries lost) is first taken by a two-flop synchronizer, so it
follows the event within 3 control cycles (60 ns) plus the output delay of
the pin (3 to 6 ns, *assumed* as for the flash pins).

I/O registers
-------------

Which register sits at each pin was read from the synthesized netlist with
``flow/io_registers.py`` (``build/synth/tm_top.json`` of 45ea0fa, from the
clean-clone CI run of the CI record). Flip-flops marked ``syn_useioff`` are
moved into the pin's IOLOGIC or SIOLOGIC cell by nextpnr's packer. The
first place and route of the whole design packed 83 IOLOGIC and 46
SIOLOGIC cells (runs/pnr/README.md, 5a15a54), one for every pin marked
below.

.. list-table::
   :header-rows: 1
   :widths: 20 10 38 32

   * - Interface
     - Pins
     - Register at the pin
     - Without an I/O register
   * - inbound link
     - 10
     - DELAYF and IDDRX2F on each data and frame lane
     - the clock pin drives ECLKSYNCB directly, as intended
   * - outbound link
     - 10
     - ODDRX2F on every lane and on the clock
     -
   * - SDRAM channel A, B
     - 56 each
     - output, enable and input registers on the 32 DQ pins, output
       registers on the 22 command, address and mask pins, ODDRX1F on the
       clock
     - CKE, tied high
   * - SPI host port
     - 4
     - none
     - SCK, MOSI and CS are taken by synchronizer flip-flops in the
       fabric, and MISO leaves from a fabric flip-flop
   * - configuration flash
     - 5
     - none
     - CS, MOSI and WP leave from fabric flip-flops, MISO is taken by a
       fabric flip-flop, HOLD is tied high
   * - board reset and alert
     - 2
     - none
     - the reset pin enters an inverter before its synchronizer, alert
       leaves from a fabric flip-flop
   * - reference clock
     - 1
     - none
     - PLL A input and the clock of the power-on hold

Where no I/O register is used the pin-to-register delay depends on the
placement. For the SPI port this adds the routed skew between the SCK and
MOSI paths to their first synchronizer flops to the 0.5 ns assumed above,
and the routed delay of MISO to t\ :sub:`CO`. The 19.5 ns margins of the
host port absorb several nanoseconds of skew, but the 10 ns MISO margin
holds only while the routed MISO path stays within the 6 ns assumed. For
the flash the fabric delays are already the assumed ranges of its figures
table, and the routed figures replace them. The reset and alert pins carry
asynchronous levels, so their routed delay decides nothing.

Routed figures
--------------

The figures below come from the routed design and replace the assumed
ones. They are written by ``make release`` for every seed
(``flow/io_registers.py`` with the routed dump, and the timing report of
nextpnr) and are to be filled from the release run of the final RTL. No
routed run of the final RTL had finished when this chapter was written, so
every row is still open.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Assumed here
     - Routed (run, commit, seed)
   * - pins with an IOLOGIC or SIOLOGIC cell, per bus
     - every pin marked in the table above
     - open
   * - sdram_clk and sdram_clk_shift insertion at the SDRAM I/O cells, and
       their difference
     - CLKOS against CLKOP within 0.3 ns
     - open
   * - SDRAM read capture: window at the input register against the capture
       edge at READ_LATENCY 4
     - 0.58 ns setup and hold at 180 degrees
     - open
   * - MISO path, fabric flip-flop to pin
     - t\ :sub:`CO` 6 ns
     - open
   * - SCK and MOSI, pin to first synchronizer flip-flop, difference
     - 0.5 ns
     - open
   * - flash CS and MOSI, fabric flip-flop to pin; MISO, pin to capture
       flip-flop
     - 3.0 to 6.0 ns; 0.8 to 3.5 ns
     - open
