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

.PHONY: test lint unit refmodel-test pins pins-test constraints sim synth pack pnr pnr-seeds bit flash \
        model cover gatesim xcheck crossings planted release clean

# ci list
test: lint refmodel-test pins-test constraints unit sim synth pack planted
	@echo "ci list complete"

lint:
	verilator --lint-only -Wall --timescale 1ps/1ps -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  -Wno-PROCASSINIT -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET \
	  --top-module $(TOP) -f sim/prims/prims.f $(RTL_SOURCES)

refmodel-test:
	$(MAKE) -C refmodel test BUILD=$(abspath $(BUILD))/refmodel

pins:
	python3 scripts/pinplan.py

pins-test:
	bash tests/test_pinplan.sh

constraints:
	python3 scripts/check_constraints.py
	bash tests/test_constraints.sh

unit:
	bash tests/run_units.sh

sim:
	TBTOP_JOBS=$${TBTOP_JOBS:-8} sh tb/top/run.sh ci

synth: $(BUILD)/synth/$(TOP).json
$(BUILD)/synth/$(TOP).json: FORCE
	mkdir -p $(BUILD)/synth
	$(STAGE) --name synth --inputs $(RTL_FILES) flow/synth.tcl flow/ecp5_io_cells.v --outputs $@ -- \
	  yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl

pack: synth
	mkdir -p $(BUILD)/pack
	$(STAGE) --name pack --inputs $(BUILD)/synth/$(TOP).json $(LPF) flow/pnr_options.txt --outputs $(BUILD)/pack/pack.log -- \
	  bash flow/nextpnr.sh pack $(BUILD)/pack

pnr: synth
	mkdir -p $(BUILD)/pnr/seed$(SEED)
	$(STAGE) --name pnr$(SEED) --inputs $(BUILD)/synth/$(TOP).json $(LPF) flow/pnr_options.txt flow/nextpnr.sh flow/floorplan.py flow/floorplan_regions.py flow/post_route.py \
	  --outputs $(BUILD)/pnr/seed$(SEED)/$(TOP).config $(BUILD)/pnr/seed$(SEED)/report.json -- \
	  bash flow/nextpnr.sh route $(BUILD)/pnr/seed$(SEED) $(SEED)
	python3 scripts/timing_summary.py $(BUILD)/pnr/seed$(SEED)

pnr-seeds: synth
	for s in $(SEEDS); do $(MAKE) --no-print-directory pnr SEED=$$s & done; wait
	python3 scripts/timing_summary.py $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s))

bit: pnr
	mkdir -p $(BUILD)/bit
	$(STAGE) --name bit --inputs $(BUILD)/pnr/seed$(SEED)/$(TOP).config --outputs $(BUILD)/bit/$(TOP).bit -- \
	  ecppack --compress --input $(BUILD)/pnr/seed$(SEED)/$(TOP).config --bit $(BUILD)/bit/$(TOP).bit

flash: bit
	bash flow/flash.sh $(BUILD)

model:
	$(MAKE) -C murphi BUILD=$(abspath $(BUILD))/murphi

cover:
	TBTOP_JOBS=$${TBTOP_JOBS:-8} sh tb/top/run.sh --coverage

gatesim: synth
	sh tb/top/run.sh --gate $(BUILD)/synth/$(TOP).json

xcheck:
	bash tb/top/xcheck.sh

crossings: pnr
	python3 scripts/crossings.py $(BUILD)/pnr/seed$(SEED)

planted:
	python3 scripts/planted_bugs.py check

.PHONY: ooc-filter
ooc-filter:
	mkdir -p $(BUILD)/ooc_filter
	verilator --lint-only -Wall --top-module template_filter sim/prims/MULT18X18D.v rtl/shape/template_filter.sv
	yosys -q -l $(BUILD)/ooc_filter/yosys.log -c flow/ooc/template_filter.tcl
	python3 flow/ooc/check_mult.py $(BUILD)/ooc_filter/template_filter.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json $(BUILD)/ooc_filter/template_filter.json \
	  --pack-only --log $(BUILD)/ooc_filter/pack_filter.log > /dev/null 2>&1
	for shape in free split; do \
	  bash flow/ooc/nextpnr.sh $$shape 1 & first=$$!; bash flow/ooc/nextpnr.sh $$shape 2 & second=$$!; \
	  wait $$first || true; wait $$second || true; \
	done
	python3 flow/ooc/summary.py

release:
	bash flow/release.sh

clean:
	rm -rf $(BUILD)/*

FORCE:
