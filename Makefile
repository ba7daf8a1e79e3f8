# huangpu-qrd: build, test and full-size runs
SHELL := /bin/bash
BUILD := build
PYTHON := python3
SEEDS := 1 2 3 4
JOBS ?= 12

# Compiled C++ of the testbench builds, kept by ccache. A planted-fault row builds a copy of the tree
# that differs in one line, so most of its C++ is found here once the clean tree has been built.
# An empty value builds without the cache.
export QRD_OBJECT_CACHE ?= $(abspath $(BUILD))/ccache

.PHONY: test lint constraints hold-check flow-test mutants model-test multiboot-check sim-build sim synth pack model four-state full \
        ooc margin-units cases coverage results recovery-synth recovery netlist-smoke harness harness-test retrain harness-faults clean FORCE

# What CI runs. The parts run side by side, each into its own log, because the planted faults, the
# simulations and the synthesis take minutes each. Pack waits for synth, and the simulations and the
# planted faults wait for the clean testbench builds, whose objects their own builds then reuse.
# The logs are shown in a fixed order at the end, then one line for each part.
TEST_PARTS := lint constraints hold-check flow-test model-test sim-build sim synth pack mutants harness-test
TEST_LOGS := $(BUILD)/test
test:
	@rm -rf $(TEST_LOGS) && mkdir -p $(TEST_LOGS)
	@$(MAKE) --no-print-directory -k -j $(words $(TEST_PARTS)) $(TEST_PARTS:%=$(TEST_LOGS)/%.status) || true
	@for part in $(TEST_PARTS); do \
	  echo "=== $$part"; cat $(TEST_LOGS)/$$part.log 2> /dev/null || echo "(no log)"; \
	done
	@status=0; for part in $(TEST_PARTS); do \
	  if [ ! -f $(TEST_LOGS)/$$part.status ]; then echo "test: $$part FAILED, not run because a part it waits for failed"; status=1; continue; fi; \
	  read code seconds < $(TEST_LOGS)/$$part.status; \
	  if [ "$$code" = 0 ]; then echo "test: $$part passed ($$seconds s)"; \
	  else echo "test: $$part FAILED ($$seconds s), see $(TEST_LOGS)/$$part.log"; status=1; fi; \
	done; exit $$status

$(TEST_LOGS)/pack.status: $(TEST_LOGS)/synth.status
$(TEST_LOGS)/sim.status $(TEST_LOGS)/mutants.status: $(TEST_LOGS)/sim-build.status

$(TEST_LOGS)/%.status:
	@echo "test: $* started"
	@start=$$(date +%s); $(MAKE) --no-print-directory $* > $(TEST_LOGS)/$*.log 2>&1; code=$$?; \
	  echo "$$code $$(( $$(date +%s) - start ))" > $@; \
	  echo "test: $* finished with exit code $$code"; exit $$code

lint:
	flow/lint.sh $(BUILD)/lint

constraints:
	flow/check_constraints.sh $(BUILD)/pins

# nextpnr's hold check must report a planted hazard
hold-check:
	flow/hold_selftest.sh $(BUILD)/hold
	flow/routed_clock_selftest.sh

# report scripts and the region check on planted good and bad reports
flow-test:
	$(PYTHON) -m pytest -q tests/flow

# planted faults must each be caught by their check
MUTANT_JOBS ?= 8
mutants:
	$(PYTHON) tools/mutants.py check --work $(BUILD)/mutants --jobs $(MUTANT_JOBS)

model-test:
	$(PYTHON) -m pytest -q tests/model software/tests tests/host

sim-build:
	$(PYTHON) sim/run_tests.py --build-dir $(BUILD)/sim --jobs $(JOBS) --build-only

sim:
	$(PYTHON) sim/run_tests.py --build-dir $(BUILD)/sim --jobs $(JOBS)

sim-long:
	$(PYTHON) sim/run_tests.py --jobs $(JOBS) --long

# line coverage of every file under rtl/ over the short cases, the unit testbenches and the recovery
# image, failing below the release rule's 90% (outside CI: its builds and runs would double sim)
coverage:
	$(PYTHON) sim/run_tests.py --build-dir $(BUILD)/sim-coverage --jobs $(JOBS) --coverage --no-checks

synth: $(BUILD)/synth/qrd_top.json

# macros for read_slang, such as QRD_NO_MARGIN, named in the stamp's command so that a change reruns
SYNTH_DEFINES ?=
SYNTH_ENV = env SYNTH_DEFINES="$(SYNTH_DEFINES)"

# SYNTH_RECIPE: the whole design synthesized into folder $(1) with the macros $(2);
# PACK_RECIPE: the synthesis in folder $(1) packed into folder $(2), keeping the packed netlist
define SYNTH_RECIPE
	flow/stage.py --stamp $(1)/stamp --inputs @flow/rtl.f flow/synth.sh flow/ccu2c_blackbox.v --outputs $(1)/qrd_top.json \
	  -- env SYNTH_DEFINES="$(2)" flow/synth.sh qrd_top flow/rtl.f $(1)
endef
define PACK_RECIPE
	flow/stage.py --stamp $(2)/stamp --inputs $(1)/qrd_top.json constraints/qrd.lpf flow/pack.sh \
	  --outputs $(2)/nextpnr.log $(2)/packed.json -- flow/pack.sh $(1)/qrd_top.json $(2)
endef

$(BUILD)/synth/qrd_top.json: FORCE
	$(call SYNTH_RECIPE,$(BUILD)/synth,$(SYNTH_DEFINES))

pack: $(BUILD)/pack/packed.json
$(BUILD)/pack/packed.json: $(BUILD)/synth/qrd_top.json FORCE
	$(call PACK_RECIPE,$(BUILD)/synth,$(BUILD)/pack)

# smoke case on the synthesized netlist with the installed Yosys cell models (outside CI, its build
# alone takes longer than the CI budget)
netlist-smoke: $(BUILD)/synth/qrd_top.json
	$(PYTHON) sim/run_tests.py --build-dir $(BUILD)/sim --netlist $<

# The whole top level in Verilator as a board on a TAP device, driven over a control socket
HARNESS_INPUTS := @flow/rtl.f $(wildcard sim/ecp5/*.sv) $(addprefix sim/tb/,adc_spi_slave.sv eth_phy_model.sv \
                  sdram_model.sv mdio_phy_model.sv spi_flash_model.sv tb_board_pins.svh tb_top_sdram.svh adc_lanes.svh) \
                  $(addprefix sim/harness/,harness_top.sv harness.cpp build.py) sim/run_tests.py
harness: $(BUILD)/harness/obj/harness_top
$(BUILD)/harness/obj/harness_top: FORCE
	flow/stage.py --stamp $(BUILD)/harness/stamp --inputs $(HARNESS_INPUTS) --outputs $@ \
	  -- $(PYTHON) sim/harness/build.py $(BUILD)/harness

# a session over that TAP device in a network namespace of its own (root, iproute2)
harness-test: harness
	sim/harness/netns.sh $(PYTHON) tests/harness/session.py --work $(BUILD)/harness/session

# retraining on the harness through the host package, RETRAIN_SHOTS traced shots (outside CI)
RETRAIN_SHOTS ?= 5000
retrain: harness
	sim/harness/netns.sh $(PYTHON) tests/harness/retrain.py --shots $(RETRAIN_SHOTS) --work $(BUILD)/harness/retrain

# trace requests from the live trigger count, bank loads cut by a DSP reset or a clock loss (outside CI)
harness-faults: harness
	sim/harness/netns.sh $(PYTHON) tests/harness/faults.py --work $(BUILD)/harness/faults

# Icarus four-state run of the whole top level through one traced case, 7 to 12 minutes (outside CI)
four-state:
	flow/four_state.sh $(BUILD)/four_state

# Murphi models of the shot and bank-swap protocols (outside CI)
model:
	formal/murphi/run.sh --all

cases:
	$(PYTHON) -m model.cases --out tests/cases
	$(PYTHON) -m model.eth_cases --out tests/cases
	$(PYTHON) -m model.host_cases --out tests/cases
	$(PYTHON) -m model.margin_cases --out tests/cases
	$(PYTHON) -m model.register_map_cases --out tests/cases

# full-size place and route on every seed, side by side with the recovery image and the unit
# timing runs, then the flash file from seed 1 and the recovery image (seed 1 is never placed
# again for it, even when it failed). A release run leaves
# PNR_FLAGS empty, so a missed clock fails; exploratory runs may pass --timing-allow-fail to keep
# the routed design for the record. A seed whose placer or router stops making progress is stopped
# by flow/pnr_watchdog.py, and one that has not routed in 3 hours by its time limit; both are reported.
PNR_FLAGS ?=
RECOVERY_IMAGE := $(BUILD)/full/recovery/summary.txt
FLASH_IMAGE := $(BUILD)/full/multiboot/summary.txt
full: $(BUILD)/synth/qrd_top.json hold-check
	@mkdir -p $(BUILD)/full
	-$(MAKE) -k -j 9 $(foreach seed,$(SEEDS),$(BUILD)/full/seed$(seed)/summary.txt) $(RECOVERY_IMAGE) ooc netlist-smoke \
	  $(BUILD)/pack/packed.json $(GROWTH_IMAGE) margin-units
	-$(MAKE) $(BUILD)/full/growth.txt
	-$(MAKE) -o $(BUILD)/full/seed1/summary.txt -o $(RECOVERY_IMAGE) $(FLASH_IMAGE)
	$(PYTHON) flow/collect.py $(BUILD)/full $(SEEDS) > $(BUILD)/full/summary.md; status=$$?; \
	  for image in $(RECOVERY_IMAGE) $(FLASH_IMAGE); do \
	    cat $$image >> $(BUILD)/full/summary.md || { echo "full: $$image is missing" >> $(BUILD)/full/summary.md; status=1; }; \
	  done; \
	  grep -qx "clocks failing: 0" $(RECOVERY_IMAGE) && ! grep -q "^pnr:" $(RECOVERY_IMAGE) || \
	    { echo "full: the recovery image misses a clock, hold or a check" >> $(BUILD)/full/summary.md; status=1; }; \
	  cat $(BUILD)/full/growth.txt >> $(BUILD)/full/summary.md || status=1; \
	  [ "$$(grep -c '(within)' $(BUILD)/full/growth.txt)" = 4 ] || \
	    { echo "full: the margin's growth is over its allowance or was not measured" >> $(BUILD)/full/summary.md; status=1; }; \
	  grep -q "layout as specified" $(FLASH_IMAGE) || { echo "full: no flash file as specified" >> $(BUILD)/full/summary.md; status=1; }; \
	  cat $(BUILD)/sim/netlist/summary.txt >> $(BUILD)/full/summary.md || status=1; \
	  grep -q "^FAIL" $(BUILD)/sim/netlist/summary.txt && status=1; \
	  cat $(BUILD)/full/summary.md; exit $$status

$(BUILD)/full/seed%/summary.txt: $(BUILD)/synth/qrd_top.json FORCE
	flow/stage.py --stamp $(BUILD)/full/seed$*/stamp --inputs $< constraints/qrd.lpf flow/pnr.sh flow/floorplan.py \
	  --outputs $@ -- flow/pnr.sh $< $(BUILD)/full/seed$* $* $(PNR_FLAGS)

# The margin's growth: the same design without the margin, packed for its cell counts, against the
# release build. Placement and routing add and remove no cell, which margin_growth.py checks on the
# release build's seed 1 against its own packed netlist before it counts, so the design without
# the margin is not routed (in runs 16 and 17 its router did not finish its last arcs).
GROWTH_IMAGE := $(BUILD)/growth/pack/packed.json
$(BUILD)/growth/synth/qrd_top.json: FORCE
	$(call SYNTH_RECIPE,$(BUILD)/growth/synth,QRD_NO_MARGIN)

$(GROWTH_IMAGE): $(BUILD)/growth/synth/qrd_top.json FORCE
	$(call PACK_RECIPE,$(BUILD)/growth/synth,$(BUILD)/growth/pack)

# The two charged units alone, cut out of the readout core with and without the margin, where the
# rest of the design cannot move their mapping (whole-design counts move by a few hundred LUT4)
MARGIN_UNITS := $(foreach unit,discriminators shot_control,$(foreach build,with without,$(BUILD)/margin_units/$(unit)/$(build)/utilization.txt))
margin-units: $(MARGIN_UNITS)

$(BUILD)/margin_units/%/utilization.txt: FORCE
	flow/stage.py --stamp $(BUILD)/margin_units/$*/stamp --inputs @flow/rtl.f flow/synth.sh flow/ccu2c_blackbox.v flow/margin_units.sh \
	  --outputs $@ -- flow/margin_units.sh $(subst /, ,$*) $(BUILD)/margin_units/$*

# counts only, so it reads the routed design whatever its timing
$(BUILD)/full/growth.txt: FORCE
	$(PYTHON) flow/margin_growth.py $(BUILD)/full/seed1/routed.json $(BUILD)/pack/packed.json $(GROWTH_IMAGE) \
	  $(BUILD)/margin_units > $@.new; \
	  status=$$?; mv $@.new $@; cat $@; exit $$status

# recovery image on seed 1, placed beside the seeds
$(BUILD)/full/recovery/summary.txt: $(BUILD)/recovery/synth/qrd_recovery.json FORCE
	flow/stage.py --stamp $(BUILD)/full/recovery/stamp --inputs $< constraints/qrd.lpf flow/pnr.sh flow/floorplan.py \
	  --outputs $@ -- flow/pnr.sh $< $(BUILD)/full/recovery 1 $(PNR_FLAGS)

# flash file: primary of seed 1 and the recovery image in the dual-boot layout
$(BUILD)/full/multiboot/summary.txt: $(BUILD)/full/seed1/summary.txt $(BUILD)/full/recovery/summary.txt FORCE
	flow/stage.py --stamp $(BUILD)/full/multiboot/stamp --inputs rtl/host/flash_controller.sv flow/multiboot.sh \
	  flow/check_multiboot.py $(BUILD)/full/seed1/qrd_top.bit $(BUILD)/full/recovery/qrd_top.bit --outputs $@ \
	  -- flow/multiboot.sh $(BUILD)/full/seed1/qrd_top.bit $(BUILD)/full/recovery/qrd_top.bit $(BUILD)/full/multiboot

# recovery image alone: synthesis, then the seed 1 placement that make full also uses (outside CI,
# about 10 minutes)
recovery-synth: $(BUILD)/recovery/synth/qrd_recovery.json

$(BUILD)/recovery/synth/qrd_recovery.json: FORCE
	flow/stage.py --stamp $(BUILD)/recovery/synth/stamp --inputs @flow/rtl.f flow/synth.sh flow/ccu2c_blackbox.v --outputs $@ \
	  -- $(SYNTH_ENV) flow/synth.sh qrd_recovery flow/rtl.f $(BUILD)/recovery/synth

recovery: $(RECOVERY_IMAGE)

# layout check of the packed flash file, on planted files (also part of flow-test)
multiboot-check:
	$(PYTHON) -m pytest -q tests/flow/test_check_multiboot.py

# each unit is timed about a third faster than its own clock: dsp and sys 125 MHz, sdram 100 MHz,
# ctl 50 MHz. The trace unit and the host front end have several clocks, and their pre-pack
# scripts set each one's target.
OOC_UNITS := kernel_integrator ddc_tone discriminator dsp_shot_sequencer shot_control shot_record sequencer_link register_core \
             flash_controller histogram_array snapshot dsp_units_regs trace_unit host_front_end clock_monitor \
             phase_trainer adc_capture
OOC_MHZ = $(if $(filter register_core flash_controller dsp_units_regs phase_trainer,$*),67,$(if $(filter trace_unit,$*),133,166))
OOC_ARGS = $(if $(filter trace_unit,$*),--pre-pack flow/ooc_trace_clocks.py)$(if $(filter host_front_end,$*),--pre-pack flow/ooc_host_clocks.py)
ooc: $(foreach unit,$(OOC_UNITS),$(BUILD)/ooc/$(unit)/summary.txt)

$(BUILD)/ooc/%/summary.txt: FORCE
	flow/stage.py --stamp $(BUILD)/ooc/$*/stamp --inputs @flow/rtl.f flow/ooc.sh flow/synth.sh flow/ccu2c_blackbox.v \
	  flow/ooc_host_clocks.py flow/ooc_trace_clocks.py flow/ooc/adc_capture.sv --outputs $@ -- $(SYNTH_ENV) flow/ooc.sh $* $(OOC_MHZ) $(BUILD)/ooc/$* $(OOC_ARGS)

# every result from committed files: model figures, long simulations, protocol models, full-size runs,
# line coverage
results: test model sim-long full coverage
	$(PYTHON) -m model.fidelity --out $(BUILD)/model

clean:
	rm -rf $(BUILD)/*
