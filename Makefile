# ============================================================================
# Makefile   Build, check and sign-off targets of che
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/che.toml
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

.PHONY: all ci signoff vectors vectors-check model-test function bench-taps early reserved-check

all: synth layout-place

include tools/tools.mk
include tools/dft.mk
include flow/flow.mk
include flow/handoff.mk
include eco/eco.mk
include flow/eco.mk

# ----------------------------------------------------------------------------
# Vectors and model
# ----------------------------------------------------------------------------
vectors:
	$(PYTHON) model/gen_cases.py

vectors-check:
	$(PYTHON) model/p2_weights.py --check
	$(PYTHON) model/gen_cases.py --check

model-test:
	$(PYTHON) -m pytest -q tests

# ----------------------------------------------------------------------------
# Bench, coverage and mutants
# ----------------------------------------------------------------------------
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# The sign-off bench runs the planned taps; this runs the same bench at 1 and 3.
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_RUNS  := $(shell $(PYTHON) -c 'import json; print(" ".join(a.split()[0][6:] for a in json.load(open("design.json"))["bench"]["plusargs"]))')

bench-taps: build/bench_taps/2/passed build/bench_taps/3/passed

build/bench_taps/%/passed: build/bench_taps/inputs/%
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	$(PYTHON) model/gen_cases.py --taps $* --out $(@D)/cases
	for file in $(RTL_FILES); do cp $$file $(@D)/rtl/; done
	sed -i 's/parameter int ICI_TAPS = 1/parameter int ICI_TAPS = $*/' $(@D)/rtl/che.sv
	grep -q 'parameter int ICI_TAPS = $*' $(@D)/rtl/che.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module che_tb -Mdir $(@D)/obj \
	    -DFUNCTIONAL -DUNIT_DELAY= $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
	    tb/models/*.v $(addprefix $(@D)/rtl/,$(notdir $(RTL_FILES))) tb/che_tb.sv -o che_tb > $(@D)/build.log 2>&1
	for run in $(BENCH_RUNS); do \
	    $(@D)/obj/che_tb +test=$$run +cases=$(@D)/cases +verilator+quiet > $(@D)/$$run.log 2>&1; \
	    grep FIGURE $(@D)/$$run.log | sed "s/^/taps $* $$run: /"; \
	    tail -1 $(@D)/$$run.log | grep -qx 'BENCH PASS' || { echo "taps $* $$run: failed"; exit 1; }; \
	done
	touch $@

build/bench_taps/inputs/2 build/bench_taps/inputs/3: $(RTL_FILES) tb/che_tb.sv tb/models/*.v $(addprefix model/,che_model.py gen_cases.py channel.py) \
                           $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v FORCE
	$(call inputs,BENCH_RUNS)

# ----------------------------------------------------------------------------
# Constraints on the placed design, and the reserved ring field
# ----------------------------------------------------------------------------
early: $(FLOW_RESULTS)/che_placed.def
	$(SIGNOFF) run $(CONFIG) --early $< --out build/signoff/early

reserved-check: $(SYNTH_DIR)/che.v
	$(PYTHON) scripts/check_reserved.py $<

# ----------------------------------------------------------------------------
# Sign-off from a clean build
# ----------------------------------------------------------------------------
# Both revisions to GDS, the whole command on each, then the own figures.
signoff:
	bash scripts/signoff.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	bash scripts/ci.sh
