SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

BUILD := build
SEED ?= 1
SEEDS ?= 1 2 3 4
TOP := digitizer_top
RTL_FILES := flow/rtl_files.f
LPF := constraints/digitizer.lpf
PNR_OPTIONS := $(shell grep -v '^\s*\#' flow/pnr_options.txt 2>/dev/null)
STAGE := python3 flow/stage.py
RTL_SOURCES := $(patsubst ../%,%,$(shell sed -e 's://.*::' $(RTL_FILES) 2>/dev/null | grep -v '^\s*[-+]'))

.PHONY: test ci-checks-units ci-sim ci-implement ci-planted lint unit refmodel-test pins pins-test constraints sim synth pack pnr pnr-seeds bit flash flash-test \
        model cover cover-release2 gatesim gatesim-release2 xcheck xcheck-release2 crossings crossings-all crossings-test handoff-test io-budget round-trip-budget io-budget-test planted release clean \
        synth-release2 pack-release2 pnr-release2 pnr-release2-seeds bit-release2 flash-release2 release-summary-test

# ci list: four groups side by side, each step with its own log under build/ci
CI_LOGS := $(BUILD)/ci
CI_STEPS := lint refmodel-test pins-test handoff-test constraints crossings-test io-budget-test flash-test release-summary-test \
  unit sim synth pack synth-release2 pack-release2 planted
CORES := $(shell nproc)

# one core for the checks, synthesis and packing, a quarter for the units, a
# sixth for the planted rows and the rest for the top-level tests, each job
# counted as one core because the builds with two are short
CI_UNIT_JOBS := $(shell echo $$(( $(CORES) / 4 > 2 ? $(CORES) / 4 : 2 )))
CI_PLANTED_JOBS := $(shell echo $$(( $(CORES) / 6 > 1 ? $(CORES) / 6 : 1 )))
CI_SIM_JOBS := $(shell echo $$(( $(CORES) - 1 - $(CI_UNIT_JOBS) - $(CI_PLANTED_JOBS) > 2 ? \
  $(CORES) - 1 - $(CI_UNIT_JOBS) - $(CI_PLANTED_JOBS) : 2 )))

# verilator objects that an earlier build made are taken from the cache
ifneq ($(shell command -v ccache),)
  export OBJCACHE := ccache
  export CCACHE_DIR ?= $(abspath $(BUILD))/ccache
  export CCACHE_NOHASHDIR := 1
endif

test:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@echo "ci: $(CORES) cores, jobs: top-level tests $(CI_SIM_JOBS), units $(CI_UNIT_JOBS), planted rows $(CI_PLANTED_JOBS)"
	@$(MAKE) --no-print-directory -j 4 ci-checks-units ci-sim ci-implement ci-planted
	@[ -z "$(OBJCACHE)" ] || ccache --show-stats > $(CI_LOGS)/ccache.log 2>&1 || true
	@failed=0; \
	for step in $(CI_STEPS); do \
	  read -r status seconds 2>/dev/null < $(CI_LOGS)/$$step.status || { status=missing; seconds=0; }; \
	  if [ "$$status" = 0 ]; then echo "== $$step passed in $$seconds s"; \
	  else echo "== $$step FAILED (exit $$status) in $$seconds s, log $(CI_LOGS)/$$step.log"; failed=1; fi; \
	  if [ "$$status" != 0 ]; then tail -n 20 $(CI_LOGS)/$$step.log; \
	  else grep -E "^(PASS|FAIL|KNOWN MISS|planted |units: )|[0-9]+ passed, [0-9]+ failed|known misses" $(CI_LOGS)/$$step.log \
	    || tail -n 3 $(CI_LOGS)/$$step.log; fi; \
	done; \
	[ $$failed = 0 ] && echo "ci list complete" || { echo "ci list FAILED"; exit 1; }

ci-checks-units:
	@$(call ci_step,lint); $(call ci_step,refmodel-test); $(call ci_step,pins-test); $(call ci_step,handoff-test); $(call ci_step,constraints); \
	  $(call ci_step,crossings-test); $(call ci_step,io-budget-test); $(call ci_step,flash-test); $(call ci_step,release-summary-test); \
	  $(call ci_step,unit,UNIT_JOBS=$(CI_UNIT_JOBS))

ci-sim:
	@$(call ci_step,sim,TBTOP_JOBS=$(CI_SIM_JOBS))

ci-implement:
	@$(call ci_step,synth); $(call ci_step,pack); $(call ci_step,synth-release2); $(call ci_step,pack-release2)

ci-planted:
	@$(call ci_step,planted,PLANTED_JOBS=$(CI_PLANTED_JOBS))

# one step of a group: its log, exit status and seconds
ci_step = begun=$$(date +%s); status=0; \
  $(2) $(MAKE) --no-print-directory -j 1 $(1) > $(CI_LOGS)/$(1).log 2>&1 || status=$$?; \
  echo "$$status $$(( $$(date +%s) - begun ))" > $(CI_LOGS)/$(1).status

# both images, release 1 (the fallback) and release 2 (the field image)
lint:
	for release in 1 2; do \
	  verilator --lint-only -Wall --timescale 1ps/1ps -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	    -Wno-PROCASSINIT -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET \
	    --top-module $(TOP) -GRELEASE=$$release -f sim/prims/prims.f $(RTL_SOURCES) || exit 1; \
	done
	python3 tb/top/coverage_report.py --texts .

refmodel-test:
	$(MAKE) -C refmodel test BUILD=$(abspath $(BUILD))/refmodel

pins:
	python3 scripts/pinplan.py

pins-test:
	bash tests/test_pinplan.sh

handoff-test:
	bash tests/test_handoff.sh

constraints:
	python3 scripts/check_constraints.py
	bash tests/test_constraints.sh

unit:
	bash tests/run_units.sh

# the CI lists of both releases
# both lists side by side, the longer release-1 list with three fifths of the jobs
sim:
	mkdir -p $(BUILD)/sim; jobs=$${TBTOP_JOBS:-8}; jobs1=$$(( jobs * 3 / 5 > 1 ? jobs * 3 / 5 : 1 )); \
	jobs2=$$(( jobs - jobs1 > 1 ? jobs - jobs1 : 1 )); \
	TBTOP_JOBS=$$jobs1 sh tb/top/run.sh ci > $(BUILD)/sim/release1.log 2>&1 & first=$$!; \
	TBTOP_JOBS=$$jobs2 sh tb/top/run.sh --release 2 ci > $(BUILD)/sim/release2.log 2>&1 & second=$$!; \
	status=0; wait $$first || status=1; wait $$second || status=1; \
	echo "release 1 CI list"; cat $(BUILD)/sim/release1.log; echo "release 2 CI list"; cat $(BUILD)/sim/release2.log; exit $$status

synth: $(BUILD)/synth/$(TOP).json
$(BUILD)/synth/$(TOP).json: FORCE
	mkdir -p $(BUILD)/synth
	$(STAGE) --name synth --inputs $(RTL_FILES) flow/synth.tcl flow/ecp5_io_cells.v --outputs $@ -- \
	  yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl

pack: synth
	mkdir -p $(BUILD)/pack
	$(STAGE) --name pack --inputs $(BUILD)/synth/$(TOP).json $(LPF) flow/pnr_options.txt flow/nextpnr.sh --outputs $(BUILD)/pack/pack.log -- \
	  bash flow/nextpnr.sh pack 1 $(BUILD)/synth/$(TOP).json $(BUILD)/pack

PNR_SCRIPTS := flow/nextpnr.sh flow/floorplan.py flow/floorplan_regions.py flow/multiplier_sites.py flow/place_copies.py flow/place_samplers.py flow/pre_route.py flow/dco_route.py flow/sampler_routes.py flow/post_route.py

pnr: synth
	mkdir -p $(BUILD)/pnr/seed$(SEED)
	$(STAGE) --name pnr$(SEED) --inputs $(BUILD)/synth/$(TOP).json $(LPF) flow/pnr_options.txt $(PNR_SCRIPTS) \
	  --outputs $(BUILD)/pnr/seed$(SEED)/$(TOP).config $(BUILD)/pnr/seed$(SEED)/report.json $(BUILD)/pnr/seed$(SEED)/drivers.tsv -- \
	  bash flow/nextpnr.sh route 1 $(BUILD)/synth/$(TOP).json $(BUILD)/pnr/seed$(SEED) $(SEED)
	python3 scripts/timing_summary.py $(BUILD)/pnr/seed$(SEED)

pnr-seeds: synth
	for s in $(SEEDS); do $(MAKE) --no-print-directory pnr SEED=$$s & done; wait
	python3 scripts/timing_summary.py $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s))

# release 2, the field image: the same sources with RELEASE=2 and the shape trigger in the area
RELEASE2 := $(BUILD)/release2

synth-release2: $(RELEASE2)/synth/$(TOP).json
$(RELEASE2)/synth/$(TOP).json: FORCE
	mkdir -p $(RELEASE2)/synth
	$(STAGE) --name release2-synth --inputs $(RTL_FILES) flow/synth_release2.tcl flow/ecp5_io_cells.v --outputs $@ -- \
	  yosys -q -l $(RELEASE2)/synth/yosys.log -c flow/synth_release2.tcl

pack-release2: synth-release2
	mkdir -p $(RELEASE2)/pack
	$(STAGE) --name release2-pack --inputs $(RELEASE2)/synth/$(TOP).json $(LPF) flow/pnr_options.txt flow/nextpnr.sh --outputs $(RELEASE2)/pack/pack.log -- \
	  bash flow/nextpnr.sh pack 2 $(RELEASE2)/synth/$(TOP).json $(RELEASE2)/pack

pnr-release2: synth-release2
	mkdir -p $(RELEASE2)/pnr/seed$(SEED)
	$(STAGE) --name release2-pnr$(SEED) --inputs $(RELEASE2)/synth/$(TOP).json $(LPF) flow/pnr_options.txt $(PNR_SCRIPTS) \
	  --outputs $(RELEASE2)/pnr/seed$(SEED)/$(TOP).config $(RELEASE2)/pnr/seed$(SEED)/report.json $(RELEASE2)/pnr/seed$(SEED)/drivers.tsv -- \
	  bash flow/nextpnr.sh route 2 $(RELEASE2)/synth/$(TOP).json $(RELEASE2)/pnr/seed$(SEED) $(SEED)
	python3 scripts/ring_utilisation.py --release 2 $(RELEASE2)/pnr/seed$(SEED)

pnr-release2-seeds: synth-release2
	for s in $(SEEDS); do $(MAKE) --no-print-directory pnr-release2 SEED=$$s & done; wait

bit: pnr
	mkdir -p $(BUILD)/bit
	$(STAGE) --name bit --inputs $(BUILD)/pnr/seed$(SEED)/$(TOP).config --outputs $(BUILD)/bit/$(TOP).bit -- \
	  ecppack --compress --input $(BUILD)/pnr/seed$(SEED)/$(TOP).config --bit $(BUILD)/bit/$(TOP).bit

flash: bit
	bash flow/flash.sh $(BUILD)

# the field image is release 2, and release 1 of the same seed is its fallback
bit-release2: pnr-release2
	mkdir -p $(RELEASE2)/bit
	$(STAGE) --name release2-bit --inputs $(RELEASE2)/pnr/seed$(SEED)/$(TOP).config --outputs $(RELEASE2)/bit/$(TOP).bit -- \
	  ecppack --compress --input $(RELEASE2)/pnr/seed$(SEED)/$(TOP).config --bit $(RELEASE2)/bit/$(TOP).bit

flash-release2: bit-release2 bit
	FALLBACK_BIT=$(BUILD)/bit/$(TOP).bit bash flow/flash.sh $(RELEASE2)

flash-test:
	bash tests/test_flash.sh

# upgrade of an old flash image's field region through the flash bridge, outside CI
.PHONY: flash-upgrade-test
flash-upgrade-test:
	@[ -n "$(FLASH_OLD)" ] && [ -n "$(FIELD_BIT)" ] || { echo "usage: make flash-upgrade-test FLASH_OLD=FLASH.bin FIELD_BIT=FIELD.bit"; exit 1; }
	bash tb/unit/flash_upgrade/run_upgrade.sh "$(FLASH_OLD)" "$(FIELD_BIT)" $(BUILD)/flash_upgrade/full

model:
	$(MAKE) -C murphi BUILD=$(abspath $(BUILD))/murphi

# line coverage over the CI list and the full list, whose rate tests need the rate build
cover:
	tests=$$(cat tb/top/tests_ci.list; grep -v '^rate_run' tb/top/tests_full.list); \
	  IFS=$$'\n'; set -f; TBTOP_JOBS=$${TBTOP_JOBS:-8} sh tb/top/run.sh --coverage $$tests

# the same on the field image: its CI list and full list, the rate run left out
cover-release2:
	tests=$$(cat tb/top/tests_r2_ci.list tb/top/tests_r2_full.list); \
	  IFS=$$'\n'; set -f; TBTOP_JOBS=$${TBTOP_JOBS:-8} sh tb/top/run.sh --release 2 --coverage $$tests

gatesim: synth
	sh tb/top/run.sh --gate $(BUILD)/synth/$(TOP).json

gatesim-release2: synth-release2
	sh tb/top/run.sh --release 2 --gate $(RELEASE2)/synth/$(TOP).json

xcheck:
	bash tb/top/xcheck.sh

xcheck-release2:
	bash tb/top/xcheck.sh --release 2

crossings: pnr
	python3 scripts/crossings.py $(BUILD)/pnr/seed$(SEED)

# every routed run of both releases, each report beside its run
crossings-all:
	status=0; for run in $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s) $(RELEASE2)/pnr/seed$(s)); do \
	  if python3 scripts/crossings.py $$run > $$run/crossings.txt 2>&1; then echo "crossings: $$run: PASS"; \
	  else echo "crossings: $$run: FAIL"; tail -n 5 $$run/crossings.txt; status=1; fi; \
	done; exit $$status

crossings-test:
	bash tests/test_crossings.sh

io-budget: pnr
	python3 scripts/io_budget.py $(BUILD)/pnr/seed$(SEED)

# the per-chip round trip over every routed run of both builds
round-trip-budget:
	python3 scripts/round_trip_budget.py $(foreach s,$(SEEDS),release1-seed$(s)=$(BUILD)/pnr/seed$(s) release2-seed$(s)=$(RELEASE2)/pnr/seed$(s))

io-budget-test:
	bash tests/test_io_budget.sh

planted:
	python3 scripts/planted_bugs.py check

# the coefficient store alone, for the release-3 growth estimate of the shape trigger section
.PHONY: ooc-store
ooc-store:
	mkdir -p $(BUILD)/ooc_store
	yosys -q -l $(BUILD)/ooc_store/yosys.log -c flow/ooc/shape_store.tcl
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json $(BUILD)/ooc_store/shape_store.json \
	  --pack-only --log $(BUILD)/ooc_store/pack_store.log > /dev/null 2>&1
	grep -A 5 "Logic utilisation before packing" $(BUILD)/ooc_store/pack_store.log
	python3 scripts/flop_cones.py $(BUILD)/ooc_store/shape_store.json shape_store pmt

.PHONY: ooc-filter
ooc-filter:
	mkdir -p $(BUILD)/ooc_filter
	verilator --lint-only -Wall --top-module template_filter sim/prims/MULT18X18D.v rtl/shape/template_filter.sv
	yosys -q -l $(BUILD)/ooc_filter/yosys.log -c flow/ooc/template_filter.tcl
	python3 flow/ooc/check_mult.py $(BUILD)/ooc_filter/template_filter.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json $(BUILD)/ooc_filter/template_filter.json \
	  --pack-only --log $(BUILD)/ooc_filter/pack_filter.log > /dev/null 2>&1
	for shape in free split band; do \
	  bash flow/ooc/nextpnr.sh $$shape 1 & first=$$!; bash flow/ooc/nextpnr.sh $$shape 2 & second=$$!; \
	  wait $$first || true; wait $$second || true; \
	done
	python3 flow/ooc/summary.py

release:
	bash flow/release.sh

# the release run's judges: the seed judge and the pin comparison with release 1.0
release-summary-test:
	status=0; bash tests/test_release_summary.sh || status=1; bash tests/test_same_pins.sh || status=1; exit $$status

clean:
	rm -rf $(BUILD)/*

FORCE:

# full-length run at the specification's event rate, outside CI
.PHONY: full-run
full-run:
	check=0; directed=0; run=0; \
	TBTOP_BUILD=$(abspath $(BUILD))/fullrun sh tb/top/run.sh rate_check || check=1; \
	TBTOP_BUILD=$(abspath $(BUILD))/fullrun TBTOP_THREADS=$${TBTOP_THREADS:-1} sh tb/top/run.sh rate_directed || directed=1; \
	TBTOP_BUILD=$(abspath $(BUILD))/fullrun TBTOP_THREADS=$${TBTOP_THREADS:-1} sh tb/top/run.sh rate || run=1; \
	[ $$check -eq 0 ] && [ $$directed -eq 0 ] && [ $$run -eq 0 ]

# the same run on release 2, with shape triggers enabled among the others
.PHONY: full-run-release2
full-run-release2:
	check=0; run=0; \
	TBTOP_BUILD=$(abspath $(BUILD))/fullrun-r2 sh tb/top/run.sh --release 2 rate_check || check=1; \
	TBTOP_BUILD=$(abspath $(BUILD))/fullrun-r2 TBTOP_THREADS=$${TBTOP_THREADS:-1} sh tb/top/run.sh --release 2 rate || run=1; \
	[ $$check -eq 0 ] && [ $$run -eq 0 ]
