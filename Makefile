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

.PHONY: test-fifo $(UNIT_TESTS) all test lint test-model test-unit test-top test-flash synth pincheck pack mutation mutation-pins crossings-selftest model pnr seeds release clean flash-image bitstream

all: test

# every check runs and records its result and seconds; the closing table
# lists them. Synthesis is the longest check, so it is started first and the
# others run beside it. JOBS defaults to every core of the machine
CHECKS := synth lint test-model test-fifo $(UNIT_TESTS) test-flash test-top pincheck pack mutation mutation-pins \
    crossings-selftest
JOBS ?= $(shell nproc)

test:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/results.txt
	@date +%s > $(BUILD)/test_start
	-@$(MAKE) --no-print-directory -k -j$(JOBS) PASSED=$(BUILD)/results.txt $(addprefix check-,$(CHECKS))
	@python3 flow/summary.py $(BUILD)/results.txt $(CHECKS) --start $(BUILD)/test_start

RESULTS ?= $(BUILD)/results.txt

check-%:
	@RESULTS=$(RESULTS) sh flow/check.sh $* -- $(MAKE) --no-print-directory $*

# the planted-fault table takes the passing unit checks of this run as its
# runs on an unchanged copy, so it follows them. Its pin-plan rows need the
# netlist and run apart, so the others run beside synthesis
MUTATION_CHECKS := $(sort $(shell awk -F'\t' '$$8 == "active" { print $$7 }' tests/cases/mutations.tsv))

check-pincheck check-pack: check-synth
check-mutation: $(addprefix check-,$(filter-out pincheck,$(MUTATION_CHECKS)))
check-mutation-pins: check-synth check-pincheck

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
	python3 flow/crossings.py $(BUILD)/pnr/seed$*/pnr.log --dump \
	    $$(ls $(BUILD)/pnr/seed$*/routed.json $(BUILD)/pnr/seed$*/placed.json 2>/dev/null | head -1)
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

# the crossing and timing checks on a small doctored run
crossings-selftest:
	sh flow/crossings_selftest.sh $(BUILD)/crossings_selftest

# planted faults of tests/cases/mutations.tsv, each must be caught by its check;
# within make test, PASSED names the results of the checks already run
mutation:
	python3 flow/mutate.py run --checks $(filter-out pincheck,$(MUTATION_CHECKS)) --jobs $(JOBS) \
	    $(if $(PASSED),--passed $(PASSED))

mutation-pins:
	python3 flow/mutate.py run --checks pincheck --jobs $(JOBS) $(if $(PASSED),--passed $(PASSED))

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
