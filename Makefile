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
UNIT_TESTS := test-common test-slice test-link test-linklayer test-payload test-classifier test-completion test-control

export TMPDIR ?= /tmp

.PHONY: test-fifo $(UNIT_TESTS) all test lint test-model test-unit test-top test-flash synth pincheck pack mutation mutation-pins crossings-selftest test-nak-recovery test-payload-pacing model pnr seeds release clean flash-image bitstream

all: test

# every check runs and records its result and seconds; the closing table
# lists them. Synthesis is the longest check, so it is started first and the
# others run beside it. JOBS defaults to every core of the machine
CHECKS := synth lint test-model test-fifo $(UNIT_TESTS) test-flash test-top pincheck pack mutation mutation-pins \
    crossings-selftest test-stress test-stress-cut test-nak-recovery test-payload-pacing
JOBS ?= $(shell nproc)

test:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/results.txt
	@date +%s > $(BUILD)/test_start
	-@$(MAKE) --no-print-directory -k -j$(JOBS) PASSED=$(BUILD)/results.txt $(addprefix check-,$(CHECKS))
	@python3 flow/summary.py $(BUILD)/results.txt $(CHECKS) --start $(BUILD)/test_start

RESULTS ?= $(BUILD)/results.txt

# every check but synthesis runs at a lower priority, so that the longest
# check keeps a whole core however many others run beside it
check-%:
	@RESULTS=$(RESULTS) $(if $(filter synth,$*),,nice -n 10) sh flow/check.sh $* -- $(MAKE) --no-print-directory $*

# the planted-fault table takes the passing unit checks of this run as its
# runs on an unchanged copy, and waits for their results while its copies
# run. Its pin-plan rows need the netlist and run apart, so the others run
# beside synthesis
MUTATION_CHECKS := $(sort $(shell awk -F'\t' '$$8 == "active" { print $$7 }' tests/cases/mutations.tsv))

check-pincheck check-pack: check-synth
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

test-common:
	sh tests/unit/common/run.sh
	sh tests/unit/common/planted_faults.sh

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

# the NAK recovery cases of design review rows R17 and R18, listed misses
test-nak-recovery:
	BUILD=$(BUILD)/linklayer-nak CASES="bad_frame_resent bad_frame_held_fifo" sh tests/unit/linklayer/run.sh

# the builder held to the pacing limit of the formats chapter (row R19), a
# listed miss
test-payload-pacing:
	BUILD=$(BUILD)/completion-pacing PLUSARGS=+pace_below=18 sh tests/unit/completion/run.sh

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
ROUTER    ?= router1

pnr: pnr-seed$(SEED)

seeds: $(addprefix pnr-seed,$(PNR_SEEDS))

pnr-seed%: synth
	@mkdir -p $(BUILD)/pnr/seed$*
	$(STAGE) pnr-seed$* --inputs $(BUILD)/synth/$(TOP).json $(LPF) $(FLOORPLAN) flow/floorplan.py flow/placed_dump.py \
	    --outputs $(BUILD)/pnr/seed$*/pnr.log -- \
	    sh -c 'FLOORPLAN=$(FLOORPLAN) PLACED_DUMP=$(BUILD)/pnr/seed$*/placed.json ROUTED_DUMP=$(BUILD)/pnr/seed$*/routed.json \
	        nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(BUILD)/synth/$(TOP).json \
	        --lpf $(LPF) --placer static --router $(ROUTER) --seed $* --report $(BUILD)/pnr/seed$*/report.json \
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
	python3 flow/timing.py $(BUILD)/pnr/seed$*/pnr.log > $(BUILD)/pnr/seed$*/timing.txt; \
	    timing=$$?; cat $(BUILD)/pnr/seed$*/timing.txt; \
	    python3 flow/crossings.py $(BUILD)/pnr/seed$*/pnr.log --dump \
	        $$(ls $(BUILD)/pnr/seed$*/routed.json $(BUILD)/pnr/seed$*/placed.json 2>/dev/null | head -1) \
	        > $(BUILD)/pnr/seed$*/crossings.txt; \
	    crossings=$$?; cat $(BUILD)/pnr/seed$*/crossings.txt; \
	    test $$timing = 0 && test $$crossings = 0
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

# whole chip, short CI cases against the reference model
test-top:
	sh tests/top/run_case.sh smoke
	sh tests/top/run_case.sh ecc_scrub_single
	sh tests/top/asic_abort.sh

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

# whole-chip cases under timing stress, outside CI: each case on STRESS_SEEDS
# stress seeds from STRESS_FIRST, STRESS_JOBS runs at a time
STRESS_CASES ?= burst_r5_outbound_drop link_drop_mid_message credit_replay core_reset_sync \
    sdram_reset_write_burst sdram_reset_read_burst umq_full_rendezvous prq_full_refused \
    refresh_stall smoke rx_reset_traffic tx_reset_traffic sdram_reset_traffic ctrl_reset_traffic \
    core_reset_first outbad_silent outbad_nak nak_crc_stream sdram_reset_repeat
STRESS_SEEDS ?= 50
STRESS_FIRST ?= 1
STRESS_JOBS ?= 3

.PHONY: stress test-stress test-stress-cut

stress:
	sh tests/top/stress.sh --jobs $(STRESS_JOBS) --first $(STRESS_FIRST) --count $(STRESS_SEEDS) $(STRESS_CASES)

# two stress seeds of the two link-cut cases, short enough for CI
test-stress:
	sh tests/top/stress.sh --jobs 3 --runs $(BUILD)/stress-ci --first 2 --count 2 burst_r5_outbound_drop link_drop_mid_message

# the outbound cut on a seed that moves only the clocks, where a post was
# lost before the inbound fix; it shares the stress build, so it waits for
# test-stress
check-test-stress-cut: check-test-stress

test-stress-cut:
	sh tests/top/run_case.sh --tag stress --runs $(BUILD)/stress-cut --seed 28 --stress 28 burst_r5_outbound_drop

# Murphi models of the link protocol and the slice pipeline, outside CI; each
# must finish within five minutes
MODELS := link slice
# the checker's thread count is fixed when it is generated (0: every
# hardware thread)
MODEL_THREADS ?= 0

model: $(addprefix model-,$(MODELS))

model-%: formal/%.m
	@mkdir -p $(BUILD)/formal
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck formal/$*.m -o $(BUILD)/formal/$*.c
	cc -O2 -mcx16 -o $(BUILD)/formal/$* $(BUILD)/formal/$*.c -lpthread
	timeout 300 $(BUILD)/formal/$* > $(BUILD)/formal/$*.log 2>&1; status=$$?; tail -n 12 $(BUILD)/formal/$*.log; exit $$status

# every full-size run of a release, from a clean checkout, each part a check
# of its own with a closing table like make test's; the records are written to
# build/release/records for runs/. Each part is a stage, so a rerun repeats only
# the parts whose inputs changed. The stress target comes from the whole-chip
# bench and must exist
RELEASE := $(BUILD)/release
RECORDS := $(RELEASE)/records
RELEASE_PARTS := release-seeds release-rates release-coverage release-netlist release-four-state \
    release-model release-stress release-image
.PHONY: $(RELEASE_PARTS)
SIM_INPUTS := rtl/*/*.v rtl/include/*.vh sim/*/*.v sim/*/*.sv tests/top/*.sv tests/top/*.sh tests/top/*.py \
    tests/unit/control/spi_flash_model.sv model/*.py tests/cases/*.case tests/cases/*.expect

release:
	@test -z "$$(git status --porcelain)" || \
	    { git status --short; echo "release: FAIL, the work tree has changes; a release runs on a clean checkout"; exit 1; }
	@mkdir -p $(RECORDS)
	@rm -f $(RELEASE)/results.txt
	@date +%s > $(RELEASE)/start
	@git rev-parse HEAD > $(RECORDS)/commit.txt
	-@$(MAKE) --no-print-directory -k -j$(JOBS) $(addprefix check-,$(RELEASE_PARTS)) RESULTS=$(RELEASE)/results.txt
	@python3 flow/summary.py $(RELEASE)/results.txt $(RELEASE_PARTS) --start $(RELEASE)/start > $(RECORDS)/summary.txt; \
	    status=$$?; cat $(RECORDS)/summary.txt; exit $$status

release-seeds:
	@mkdir -p $(RECORDS)/pnr
	$(MAKE) --no-print-directory -k seeds; status=$$?; \
	for seed in $(PNR_SEEDS); do \
	    for file in timing.txt crossings.txt placed_paths.txt routed_paths.txt report.json units.png; do \
	        test ! -f $(BUILD)/pnr/seed$$seed/$$file || cp $(BUILD)/pnr/seed$$seed/$$file $(RECORDS)/pnr/seed$${seed}_$$file; \
	    done; \
	    grep -E "^Info: (Program finished|Max frequency|Max delay)|^ERROR" $(BUILD)/pnr/seed$$seed/pnr.log \
	        > $(RECORDS)/pnr/seed$${seed}_pnr_summary.txt || status=1; \
	    python3 flow/io_registers.py $(BUILD)/synth/$(TOP).json --dump \
	        $$(ls $(BUILD)/pnr/seed$$seed/routed.json $(BUILD)/pnr/seed$$seed/placed.json 2>/dev/null | head -1) \
	        > $(RECORDS)/pnr/seed$${seed}_io_registers.txt || status=1; \
	done; \
	exit $$status

release-rates:
	$(STAGE) release-rates --inputs $(SIM_INPUTS) tests/release/run_rates.sh tests/release/measure.py \
	    tests/release/rates_report.py --outputs $(RECORDS)/rates.md -- \
	    env RECORD=$(RECORDS)/rates.md sh tests/release/run_rates.sh

release-coverage:
	$(STAGE) release-coverage --inputs $(SIM_INPUTS) tests/release/coverage.sh tests/release/coverage_report.py \
	    --outputs $(RECORDS)/coverage.md -- env RECORD=$(RECORDS)/coverage.md sh tests/release/coverage.sh

release-netlist:
	$(STAGE) release-netlist --inputs $(SIM_INPUTS) tests/release/netlist_smoke.sh tests/release/netlist_*.py \
	    tests/release/dp16kd_*.v tests/release/dp16kd_check.sv --outputs $(RECORDS)/netlist.md -- \
	    env RECORD=$(RECORDS)/netlist.md sh tests/release/netlist_smoke.sh

release-four-state:
	$(STAGE) release-four-state --inputs $(SIM_INPUTS) tests/release/four_state.sh tests/release/four_state_report.py \
	    --outputs $(RECORDS)/four_state.md -- env RECORD=$(RECORDS)/four_state.md sh tests/release/four_state.sh

release-model:
	$(STAGE) release-model --inputs formal/*.m --outputs $(addprefix $(BUILD)/formal/,$(addsuffix .log,$(MODELS))) -- \
	    $(MAKE) --no-print-directory model
	@mkdir -p $(RECORDS)/model
	cp $(addprefix $(BUILD)/formal/,$(addsuffix .log,$(MODELS))) $(RECORDS)/model/

release-stress:
	@grep -q '^stress:' $(MAKEFILE_LIST) || \
	    { echo "release: FAIL, no stress target on this branch, so the timing-shift stress cannot run"; exit 1; }
	$(MAKE) --no-print-directory stress

# the bitstream and flash image of the chosen seed (SEED), recorded by their
# digests; the files themselves stay in the build folder. It follows the seeds
# so that no seed is placed twice at once
check-release-image: check-release-seeds

release-image: flash-image
	cd $(BUILD)/pnr/seed$(SEED) && sha256sum $(TOP).bit $(TOP)_flash.bin > $(abspath $(RECORDS))/image_seed$(SEED).sha256
	python3 flow/flash_image.py check $(BUILD)/pnr/seed$(SEED)/$(TOP)_flash.bin > $(RECORDS)/flash_image_check.txt
