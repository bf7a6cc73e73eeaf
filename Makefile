SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

PYTHON ?= python3
STAGE := $(PYTHON) scripts/stage.py
SLOT_SAMPLES ?= 15360
SHORT_SLOT ?= 480
SEED ?= 1
SEEDS ?= 1 2 3 4
JOBS ?= 4
export TMPDIR ?= /tmp

RTL_PKG := rtl/narni_pkg.sv
RTL := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*.sv)))
RTL_INC := $(wildcard rtl/*.svh)
LPF := constraints/narni.lpf
IODB ?= /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
CI_CASES := $(shell cat tests/ci_cases.txt 2>/dev/null)

.PHONY: all ci lint model-test check-tests pins sim synth pack pnr model faults explore release clean

all: ci

# CHECKS IN CI
ci:
	$(PYTHON) scripts/ci.py

CELL_MODELS := tb/ecp5/ecp5_sim_pkg.sv $(filter-out tb/ecp5/ecp5_sim_pkg.sv,$(sort $(wildcard tb/ecp5/*.sv)))

lint:
	mkdir -p build
	verilator --lint-only -Wall -Wno-fatal --timing --top-module narni_top \
	  -Irtl $(RTL) $(CELL_MODELS) 2>&1 | tee build/lint.log
	$(PYTHON) scripts/check_lint.py build/lint.log

model-test:
	$(PYTHON) -m unittest discover -s model/tests -t . -v

check-tests:
	$(PYTHON) -m unittest discover -s tests/checks -t . -v

pins:
	$(PYTHON) scripts/check_pins.py --lpf $(LPF) --iodb $(IODB) --top rtl/narni_top.sv
	$(PYTHON) scripts/check_pin_plan.py --lpf $(LPF)
	$(PYTHON) tests/pins/test_check_pins.py

# A scenario that sets its own slot length runs at that length.
sim:
	for length in $$($(PYTHON) -c 'import sys; sys.path.insert(0, "scripts"); import checks; print(" ".join(sorted({str(checks.slot_samples(c, $(SHORT_SLOT))) for c in checks.cases()})))'); do \
	  $(PYTHON) scripts/run_tb.py --slot-samples $$length --jobs $(JOBS) \
	    $$($(PYTHON) -c 'import sys; sys.path.insert(0, "scripts"); import checks; print(" ".join(c for c in checks.cases() if checks.slot_samples(c, $(SHORT_SLOT)) == '$$length'))'); \
	done

# IMPLEMENTATION
synth: build/synth/narni.json

build/synth/narni.json: $(RTL) $(RTL_INC) scripts/synth.ys FORCE_STAGE
	mkdir -p build/synth
	$(STAGE) synth --in $(RTL) $(RTL_INC) scripts/synth.ys --out $@ -- \
	  bash -c 'yosys -q -l build/synth/yosys.log -s scripts/synth.ys'

pack: build/synth/narni.json
	$(STAGE) pack --in build/synth/narni.json $(LPF) --out build/pack/narni_pack.json -- \
	  bash scripts/pnr.sh --pack-only build/pack

pnr: build/synth/narni.json
	bash scripts/pnr.sh --seed $(SEED) build/pnr/seed$(SEED)

model:
	bash scripts/run_models.sh

faults:
	$(PYTHON) scripts/faults.py run

# FULL-SIZE RUNS, OUTSIDE CI
# allow-fail sweep of SEEDS, never a sign-off
explore:
	$(PYTHON) scripts/explore.py $(NAME) --seeds "$(SEEDS)"

release:
	$(PYTHON) scripts/release.py --seeds "$(SEEDS)" --committed-seed $(SEED)

clean:
	rm -rf build/*

FORCE_STAGE:
