# build/ is expected to be a link to a cache folder; every stage reruns when the
# content of its inputs changes (flow/stage.py), not when their dates do

TOP      := tm_top
BUILD    := build
STAGE    := python3 flow/stage.py
RTL      := $(sort $(wildcard rtl/*/*.v))
SIM_ECP5 := $(sort $(wildcard sim/ecp5/*.v))
LPF      := constraints/tm_top.lpf
FLOORPLAN := constraints/floorplan.csv
SEED     ?= 1

# unit testbenches, one target each so a planted fault runs only its own
UNIT_TESTS := test-slice test-link test-linklayer test-payload test-classifier test-completion test-control

export TMPDIR ?= /tmp

.PHONY: test-fifo $(UNIT_TESTS) all test lint test-model test-unit test-top test-flash synth pincheck pack mutation model pnr seeds release clean flash-image

all: test

# every check runs and records its result; the closing line counts them
CHECKS := lint test-model test-fifo $(UNIT_TESTS) test-flash synth pincheck pack test-top mutation

test:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/results.txt
	-@$(MAKE) --no-print-directory -k -j6 $(addprefix check-,$(CHECKS))
	@python3 flow/summary.py $(BUILD)/results.txt $(CHECKS)

check-%:
	@RESULTS=$(BUILD)/results.txt sh flow/check.sh $* -- $(MAKE) --no-print-directory $*

check-pincheck check-pack check-mutation: check-synth

# unused status bits and pin-connect style are allowed; width, driver and
# process warnings are not
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	    -Wno-PINCONNECTEMPTY -Wno-TIMESCALEMOD -Wno-SYNCASYNCNET -Irtl/include \
	    flow/lint.vlt $(RTL) $(addprefix -v ,$(SIM_ECP5)) --top-module $(TOP)

test-model:
	python3 -m model.secded
	python3 -m model.smoke
	python3 -m pytest -q tests/model

test-fifo:
	SEEDS="1 2 3" sh tests/top/fifo_solo_reset/run.sh

test-unit: $(UNIT_TESTS)

test-slice:
	sh tests/unit/slice/run.sh

test-link:
	sh tests/unit/link/run.sh

test-linklayer:
	sh tests/unit/linklayer/run.sh

test-payload:
	$(MAKE) -C tests/unit/payload ci

test-classifier:
	sh tests/unit/classifier/run.sh

test-completion:
	sh tests/unit/completion/run.sh

test-control:
	$(MAKE) -C tests/unit/control test

synth: $(LPF)
	@mkdir -p $(BUILD)/synth
	$(STAGE) synth --inputs $(RTL) rtl/include/tm_defs.vh --outputs $(BUILD)/synth/$(TOP).json -- \
	    yosys -q -l $(BUILD)/synth/yosys.log -p "read_verilog -Irtl/include $(RTL); \
	    synth_ecp5 -nowidelut -top $(TOP) -json $(BUILD)/synth/$(TOP).json; \
	    tee -o $(BUILD)/synth/stat.txt stat"

$(LPF): flow/pinplan.py
	python3 flow/pinplan.py $(LPF)

# a planted-fault copy checks against the netlist of the main build
NETLIST := $(or $(MAIN_BUILD),$(BUILD))/synth/$(TOP).json

pincheck: $(if $(MUTANT),,synth)
	python3 flow/pincheck.py $(LPF) --netlist $(NETLIST) --top $(TOP)
	python3 flow/pintable.py --check doc/pin_plan.rst
	$(if $(MUTANT),,sh flow/pincheck_selftest.sh $(LPF) $(NETLIST) $(BUILD)/pincheck)

pack: synth
	@mkdir -p $(BUILD)/pack
	$(STAGE) pack --inputs $(BUILD)/synth/$(TOP).json $(LPF) --outputs $(BUILD)/pack/pack.log -- \
	    sh -c 'nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(BUILD)/synth/$(TOP).json \
	        --lpf $(LPF) --pack-only --log $(BUILD)/pack/pack.log.tmp && mv $(BUILD)/pack/pack.log.tmp $(BUILD)/pack/pack.log'
	python3 flow/utilization.py $(BUILD)/pack/pack.log

clean:
	rm -rf $(BUILD)/*

# place and route of the whole design, one seed per target so seeds run side by side
PNR_SEEDS := 1 2 3 4

pnr: pnr-seed$(SEED)

seeds: $(addprefix pnr-seed,$(PNR_SEEDS))

pnr-seed%: synth
	@mkdir -p $(BUILD)/pnr/seed$*
	$(STAGE) pnr-seed$* --inputs $(BUILD)/synth/$(TOP).json $(LPF) $(FLOORPLAN) flow/floorplan.py flow/placed_dump.py \
	    --outputs $(BUILD)/pnr/seed$*/pnr.log -- \
	    sh -c 'FLOORPLAN=$(FLOORPLAN) PLACED_DUMP=$(BUILD)/pnr/seed$*/placed.json ROUTED_DUMP=$(BUILD)/pnr/seed$*/routed.json \
	        nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(BUILD)/synth/$(TOP).json \
	        --lpf $(LPF) --placer static --seed $* --report $(BUILD)/pnr/seed$*/report.json \
	        --pre-place flow/floorplan.py --pre-route flow/placed_dump.py --post-route flow/placed_dump.py \
	        --placed-svg $(BUILD)/pnr/seed$*/placed.svg --textcfg $(BUILD)/pnr/seed$*/$(TOP).config \
	        --log $(BUILD)/pnr/seed$*/pnr.log.tmp > $(BUILD)/pnr/seed$*/nextpnr.out 2>&1; \
	        echo $$? > $(BUILD)/pnr/seed$*/exit_code; mv $(BUILD)/pnr/seed$*/pnr.log.tmp $(BUILD)/pnr/seed$*/pnr.log'
	python3 flow/utilization.py $(BUILD)/pnr/seed$*/pnr.log
	python3 flow/placed_paths.py $(BUILD)/pnr/seed$*/placed.json --lpf $(LPF) > $(BUILD)/pnr/seed$*/placed_paths.txt
	test ! -f $(BUILD)/pnr/seed$*/routed.json || \
	    python3 flow/placed_paths.py $(BUILD)/pnr/seed$*/routed.json --lpf $(LPF) > $(BUILD)/pnr/seed$*/routed_paths.txt
	python3 flow/placement_png.py $(BUILD)/pnr/seed$*/placed.svg $(BUILD)/pnr/seed$*/placement.png
	python3 flow/placement_units.py $(BUILD)/pnr/seed$*/placed.json $(BUILD)/pnr/seed$*/units.png
	python3 flow/timing.py $(BUILD)/pnr/seed$*/pnr.log
	python3 flow/crossings.py $(BUILD)/pnr/seed$*/pnr.log
	test "$$(cat $(BUILD)/pnr/seed$*/exit_code)" = 0

bitstream: pnr
	ecppack --compress --freq 62.0 $(BUILD)/pnr/seed$(SEED)/$(TOP).config $(BUILD)/pnr/seed$(SEED)/$(TOP).bit

# flash image with the routed bitstream in both regions; GOLDEN names the kept
# shipping bitstream when an upgrade is packed
GOLDEN ?= $(BUILD)/pnr/seed$(SEED)/$(TOP).bit

flash-image: bitstream
	python3 flow/flash_image.py build --golden $(GOLDEN) --upgrade $(BUILD)/pnr/seed$(SEED)/$(TOP).bit \
	    --output $(BUILD)/pnr/seed$(SEED)/$(TOP)_flash.bin

test-flash:
	sh tests/flash/selftest.sh $(BUILD)/flash

# whole chip, short CI case against the reference model
test-top:
	sh tests/top/run_case.sh smoke

# planted faults of tests/cases/mutations.tsv, each must be caught by its check
mutation:
	python3 flow/mutate.py run

# whole-chip cases under timing stress, outside CI: each case on STRESS_SEEDS
# stress seeds from STRESS_FIRST, STRESS_JOBS runs at a time
STRESS_CASES ?= burst_r5_outbound_drop link_drop_mid_message credit_replay core_reset_sync \
    sdram_reset_write_burst sdram_reset_read_burst umq_full_rendezvous prq_full_refused \
    refresh_stall smoke rx_reset_traffic tx_reset_traffic sdram_reset_traffic ctrl_reset_traffic \
    core_reset_first
STRESS_SEEDS ?= 50
STRESS_FIRST ?= 1
STRESS_JOBS ?= 3

.PHONY: stress test-stress test-stress-loss

stress:
	sh tests/top/stress.sh --jobs $(STRESS_JOBS) --first $(STRESS_FIRST) --count $(STRESS_SEEDS) $(STRESS_CASES)

# two stress seeds of the two link-cut cases, short enough for CI
test-stress:
	sh tests/top/stress.sh --jobs 3 --runs $(BUILD)/stress-ci --first 2 --count 2 burst_r5_outbound_drop link_drop_mid_message

# the post lost at the outbound cut, on a seed that moves only the clocks;
# it shares the stress build, so it waits for test-stress
check-test-stress-loss: check-test-stress

test-stress-loss:
	sh tests/top/run_case.sh --tag stress --runs $(BUILD)/stress-loss --seed 28 --stress 28 burst_r5_outbound_drop

# Murphi models of the link protocol and the slice pipeline, outside CI; each
# must finish within five minutes
MODELS := link slice

model: $(addprefix model-,$(MODELS))

model-%: formal/%.m
	@mkdir -p $(BUILD)/formal
	rumur --deadlock-detection stuck formal/$*.m -o $(BUILD)/formal/$*.c
	cc -O2 -mcx16 -o $(BUILD)/formal/$* $(BUILD)/formal/$*.c -lpthread
	timeout 300 $(BUILD)/formal/$* > $(BUILD)/formal/$*.log 2>&1; status=$$?; tail -n 12 $(BUILD)/formal/$*.log; exit $$status

# release runs outside CI: rates and latency, coverage, netlist smoke,
# four-state run, place and route on four seeds and both Murphi models
release: model seeds
	sh tests/release/run_rates.sh
	sh tests/release/coverage.sh
	sh tests/release/netlist_smoke.sh
	sh tests/release/four_state.sh
