ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/payload
SEED  ?= 1

RTL := $(ROOT)/rtl/common/sync_bit.v \
       $(ROOT)/rtl/common/reset_sync.v \
       $(ROOT)/rtl/common/reset_stage.v \
       $(ROOT)/rtl/common/stream_register.v \
       $(ROOT)/rtl/common/async_fifo.v \
       $(ROOT)/rtl/payload/sdram_ctrl.v \
       $(ROOT)/rtl/payload/payload_channel.v \
       $(ROOT)/rtl/payload/payload_store.v

SIM := $(ROOT)/sim/ecp5/ODDRX1F.v \
       $(ROOT)/sim/models/sdram_model.v \
       $(ROOT)/tests/unit/payload/tb_payload.sv

VERILATOR_FLAGS := --binary --timing -j 0 -O2 --top-module tb_payload \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN

.PHONY: ci timing sweep full icarus ctrl ctrl-icarus mutants lint ooc iocheck clean

# short run in Verilator, the CI subset, then the pin timing cases and the
# controller alone on the PLL model
ci: $(BUILD)/verilator/Vtb_payload
	$(BUILD)/verilator/Vtb_payload +seed=$(SEED) | tee $(BUILD)/ci.log
	grep -q '^PASS' $(BUILD)/ci.log
	! grep -q 'FAIL\|%Error' $(BUILD)/ci.log
	$(MAKE) timing ctrl-icarus

# the chosen phase and read latency pass, wrong ones fail on their own check
timing: $(BUILD)/verilator/Vtb_payload
	BUILD=$(BUILD) ./timing_cases.sh > $(BUILD)/timing.log; status=$$?; cat $(BUILD)/timing.log; exit $$status

# every phase from 90 to 306 degrees at read latencies 3, 4 and 5
sweep: $(BUILD)/verilator/Vtb_payload
	BUILD=$(BUILD) ./timing_cases.sh sweep | tee $(BUILD)/sweep.log

# adds the 70 ms reset that lets refresh lapse
full: $(BUILD)/verilator/Vtb_payload
	$(BUILD)/verilator/Vtb_payload +seed=$(SEED) +lapse | tee $(BUILD)/full.log
	grep -q '^PASS' $(BUILD)/full.log
	! grep -q 'FAIL\|%Error' $(BUILD)/full.log

# controller and part alone, in both simulators
CTRL := $(ROOT)/sim/ecp5/EHXPLLL.v $(ROOT)/sim/ecp5/ECLKSYNCB.v $(ROOT)/sim/ecp5/CLKDIVF.v \
        $(ROOT)/sim/ecp5/ODDRX1F.v $(ROOT)/rtl/common/reset_sync.v $(ROOT)/rtl/top/tm_clocks.v \
        $(ROOT)/rtl/common/stream_register.v $(ROOT)/rtl/payload/sdram_ctrl.v $(ROOT)/sim/models/sdram_model.v \
        $(ROOT)/tests/unit/payload/tb_sdram_ctrl.sv

ctrl: $(CTRL)
	mkdir -p $(BUILD)/ctrl
	verilator $(VERILATOR_FLAGS:tb_payload=tb_sdram_ctrl) --Mdir $(BUILD)/ctrl/obj $(CTRL)
	$(BUILD)/ctrl/obj/Vtb_sdram_ctrl | tee $(BUILD)/ctrl/verilator.log
	grep -q '^PASS' $(BUILD)/ctrl/verilator.log

ctrl-icarus: $(CTRL)
	mkdir -p $(BUILD)/ctrl
	iverilog -g2012 -o $(BUILD)/ctrl/tb.vvp -s tb_sdram_ctrl $(CTRL)
	vvp -n $(BUILD)/ctrl/tb.vvp | tee $(BUILD)/ctrl/icarus.log
	grep -q '^PASS' $(BUILD)/ctrl/icarus.log
	! grep -q 'FAIL\|ERROR' $(BUILD)/ctrl/icarus.log

# every planted fault must make the testbench fail
mutants:
	BUILD=$(BUILD) ./mutants.sh | tee $(BUILD)/mutants.log

icarus: $(BUILD)/tb_payload.vvp
	vvp -n $(BUILD)/tb_payload.vvp +seed=$(SEED) | tee $(BUILD)/icarus.log
	grep -q '^PASS' $(BUILD)/icarus.log
	! grep -q 'FAIL\|ERROR' $(BUILD)/icarus.log

$(BUILD)/verilator/Vtb_payload: $(RTL) $(SIM)
	mkdir -p $(BUILD)/verilator
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/verilator $(RTL) $(SIM)

$(BUILD)/tb_payload.vvp: $(RTL) $(SIM)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $@ -s tb_payload $(RTL) $(SIM)

lint:
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET -Wno-BLKSEQ \
	    --top-module payload_store $(RTL)
	verilator --lint-only -Wall --top-module sdram_ctrl \
	    $(ROOT)/rtl/common/stream_register.v $(ROOT)/rtl/payload/sdram_ctrl.v $(ROOT)/sim/ecp5/ODDRX1F.v

# out-of-context timing: sdram_ctrl at 167 MHz, payload_store at 120 MHz
# (core) and 167 MHz (sdram side of its FIFOs)
ooc:
	mkdir -p $(BUILD)/ooc
	cd $(BUILD)/ooc && yosys -q -l ctrl_yosys.log -p "read_verilog -nosynthesis $(ROOT)/rtl/common/stream_register.v $(ROOT)/rtl/payload/sdram_ctrl.v; \
	    setattr -unset syn_useioff; synth_ecp5 -nowidelut -top sdram_ctrl; delete t:ODDRX1F; tribuf -formal; \
	    opt_clean; write_json sdram_ctrl.json"
	cd $(BUILD)/ooc && nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	    --json sdram_ctrl.json --freq 167 --log ctrl_pnr.log > /dev/null
	cd $(BUILD)/ooc && yosys -q -l store_yosys.log -p "read_verilog $(filter %sync_bit.v %reset_sync.v %reset_stage.v %async_fifo.v %payload_channel.v %payload_store.v,$(RTL)); \
	    synth_ecp5 -nowidelut -top payload_store -json payload_store.json"
	printf 'ctx.addClock("clk", 120)\nctx.addClock("sdram_clk", 167)\n' > $(BUILD)/ooc/store_clocks.py
	cd $(BUILD)/ooc && nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed $(SEED) \
	    --json payload_store.json --pre-pack store_clocks.py --log store_pnr.log > /dev/null

clean:
	rm -rf $(BUILD)/verilator $(BUILD)/tb_payload.vvp $(BUILD)/ctrl

# both channels on the pins of the chip's LPF, placed and routed; every pin
# register must sit in its I/O cell, and a copy without syn_useioff must fail
IO_RTL := $(ROOT)/rtl/common/reset_sync.v $(ROOT)/rtl/common/stream_register.v $(ROOT)/rtl/top/tm_clocks.v \
          $(ROOT)/rtl/payload/sdram_ctrl.v \
          $(ROOT)/tests/unit/payload/io_top.v

iocheck:
	mkdir -p $(BUILD)/io
	grep -E '^(SYSCONFIG|FREQUENCY PORT "ref_clk_25"|FREQUENCY NET "sdram_clk")|"(ref_clk_25|sd[ab]_[a-z_]+(\[[0-9]+\])?)"' \
	    $(ROOT)/constraints/tm_top.lpf > $(BUILD)/io/io.lpf
	cd $(BUILD)/io && yosys -q -l yosys.log -p "read_verilog $(IO_RTL); synth_ecp5 -nowidelut -top io_top -json io_top.json"
	cd $(BUILD)/io && nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json io_top.json --lpf io.lpf \
	    --write routed.json --log pnr.log > /dev/null 2>&1
	python3 iocheck.py $(BUILD)/io/routed.json
	cd $(BUILD)/io && yosys -q -l stripped_yosys.log -p "read_verilog $(IO_RTL); setattr -unset syn_useioff; \
	    synth_ecp5 -nowidelut -top io_top -json stripped.json"
	cd $(BUILD)/io && nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json stripped.json --lpf io.lpf \
	    --write stripped_routed.json --log stripped_pnr.log > /dev/null 2>&1
	! python3 iocheck.py $(BUILD)/io/stripped_routed.json > $(BUILD)/io/stripped.log
	tail -1 $(BUILD)/io/stripped.log
