# ============================================================================
# tools.mk   Synthesis and equivalence rules for che
# ============================================================================

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

include $(TOOLS_DIR)/../flow/content.mk

GATESYN  ?= gatesyn
EQCHECK  ?= eqcheck
PYTHON   ?= python3
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

.DELETE_ON_ERROR:
.PHONY: synth synth-taps eq-synth eq-layout eq-netlists

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
ICI_TAPS  ?= 1
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SDC := constraints/che_flow.sdc
SDC_FILES := $(SYNTH_SDC) constraints/che_common.tcl constraints/che_ports.tcl
CELL_LIB  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB  := build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
KIT_SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(notdir $(SRAM_LIB))

$(SRAM_LIB): build/kit/inputs/$(notdir $(SRAM_LIB))
	$(PYTHON) scripts/sram_liberty.py $@

build/kit/inputs/$(notdir $(SRAM_LIB)): scripts/sram_liberty.py $(KIT_SRAM_LIB) FORCE
	$(call inputs)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_DIR ?= build/che/synth
TAPS_DIRS := $(foreach taps,1 2 3,$(SYNTH_DIR)/taps_$(taps))
SYNTH_IN  := $(TOOLS_DIR)/synth.tcl $(RTL_FILES) $(SDC_FILES) $(CELL_LIB) $(SRAM_LIB)

# A revision follows the operators of an earlier synthesis (SYNTH_FOLLOW,
# that run's SYNTH_GUIDE), so that what its change leaves alone keeps the
# structure of the layout it is patched into.
SYNTH_GUIDE   := $(abspath $(SYNTH_DIR))/choices.txt
SYNTH_FOLLOW  ?=

# words: folder, taps
define synthesize
	rm -f $(1)/che.v
	mkdir -p $(1)
	SYNTH_LIKE=$(SYNTH_FOLLOW) SYNTH_THREADS=$(THREADS) $(GATESYN) --run-record $(1)/run.json $(TOOLS_DIR)/synth.tcl $(1) $(2) $(SRAM_LIB) $(SYNTH_SDC) $(RTL_FILES) \
	    2> $(1)/synth.log || { grep -E '^(ERROR|Warning)' $(1)/synth.log | head -20; exit 1; }
	grep -E 'FLOW-04[0-2]|FLOW-063' $(1)/synth.log
	grep -E '^(x|z|undriven|latch|full_case|parallel_case) ' $(1)/reference.findings || true
endef

$(SYNTH_DIR)/che.v: $(SYNTH_DIR)/inputs/che.v
	$(call synthesize,$(@D),$(ICI_TAPS))

$(SYNTH_DIR)/inputs/che.v: $(SYNTH_IN) $(SYNTH_FOLLOW) FORCE
	$(call inputs,ICI_TAPS GATESYN,synthesize)

# Every run writes its guide. A netlist built before synth.tcl wrote one
# gets it from a second run, which must give the same netlist byte for byte.
$(SYNTH_GUIDE): | $(SYNTH_DIR)/che.v
	rm -rf $(SYNTH_DIR)/again
	$(call synthesize,$(SYNTH_DIR)/again,$(ICI_TAPS))
	cmp $(SYNTH_DIR)/again/che.v $(SYNTH_DIR)/che.v
	cp $(SYNTH_DIR)/again/choices.txt $@
	rm -rf $(SYNTH_DIR)/again

$(SYNTH_DIR)/taps_%/che.v: $(SYNTH_DIR)/taps_%/inputs/che.v
	$(call synthesize,$(@D),$*)

$(addsuffix /inputs/che.v,$(TAPS_DIRS)): $(SYNTH_IN) $(SYNTH_FOLLOW) FORCE
	$(call inputs,GATESYN,synthesize)

$(SYNTH_DIR)/summary.txt: $(SYNTH_DIR)/inputs/summary.txt
	$(PYTHON) $(TOOLS_DIR)/synth_summary.py $(@D) > $@

$(SYNTH_DIR)/inputs/summary.txt: $(SYNTH_DIR)/che.v $(TOOLS_DIR)/synth_summary.py FORCE
	$(call inputs)

synth: $(SYNTH_DIR)/summary.txt
	cat $<

synth-taps: $(addsuffix /che.v,$(TAPS_DIRS))
	$(PYTHON) $(TOOLS_DIR)/synth_summary.py $(TAPS_DIRS) > $(SYNTH_DIR)/taps.txt
	cat $(SYNTH_DIR)/taps.txt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQ_DIR         ?= build/eq
LAYOUT_NETLIST ?= build/che/final/che.v

# words: folder, job; the netlists and stages lie in the folder's in/ beforehand
define prove
	cp $(2) $(1)/job.yaml
	cp $(CELL_LIB) $(1)/in/cells.lib
	cp $(SRAM_LIB) $(1)/in/sram.lib
	cd $$(realpath $(1)) && start=$$(date +%s) && \
	if $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; then \
	    echo "equivalent in $$(( $$(date +%s) - start )) s" > passed; cat passed; \
	else \
	    code=$$?; grep -E 'Verdict|diagnosis' eqcheck.out | tail -5; \
	    echo "eqcheck exit $$code after $$(( $$(date +%s) - start )) s: not proved"; exit 1; \
	fi
endef

PROOF_FILES := $(addprefix $(SYNTH_DIR)/,reference.v reference.v.boxes stages)

$(EQ_DIR)/synth/passed: $(EQ_DIR)/inputs/synth
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(SYNTH_DIR)/che.v $(@D)/in/
	cp -r $(SYNTH_DIR)/stages $(@D)/in/stages
	$(call prove,$(@D),$(TOOLS_DIR)/eqcheck.yaml)

$(EQ_DIR)/inputs/synth: $(SYNTH_DIR)/che.v $(TOOLS_DIR)/eqcheck.yaml $(CELL_LIB) $(SRAM_LIB) FORCE
	$(call inputs,EQCHECK,prove,$(PROOF_FILES))

# scan_out goes from the reference and from a copy of the netlist. The
# stages' ladder names registers by their instances in synthesis, and a
# metal-only ECO puts new ones on spare flops of other names, so the copy of
# the ladder follows the netlist.
$(EQ_DIR)/layout/passed: $(EQ_DIR)/inputs/layout
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(GATESYN) ref --top che --lib $(CELL_LIB) --lib $(SRAM_LIB) -G ICI_TAPS=$(ICI_TAPS) --remove-port scan_out \
	    --findings $(@D)/reference.findings -o $(@D)/in/reference.v $(RTL_FILES) 2> $(@D)/reference.log
	grep -E '^(x|z|undriven|latch|full_case|parallel_case) ' $(@D)/reference.findings || true
	$(PYTHON) $(TOOLS_DIR)/strip_outputs.py --top che --port scan_out $(LAYOUT_NETLIST) $(@D)/in/che.v
	cp -r $(SYNTH_DIR)/stages $(@D)/in/stages
	$(PYTHON) $(TOOLS_DIR)/layout_ladder.py $(@D)/in/stages/ladder.txt $(@D)/in/che.v
	$(call prove,$(@D),$(TOOLS_DIR)/eqcheck_layout.yaml)

$(EQ_DIR)/inputs/layout: $(LAYOUT_NETLIST) $(SYNTH_DIR)/che.v $(RTL_FILES) $(TOOLS_DIR)/eqcheck_layout.yaml \
                         $(TOOLS_DIR)/strip_outputs.py $(TOOLS_DIR)/layout_ladder.py $(CELL_LIB) $(SRAM_LIB) FORCE
	$(call inputs,ICI_TAPS GATESYN EQCHECK,prove,$(SYNTH_DIR)/stages)

# A routed netlist against the synthesized one that it was made from. Both
# lose scan_out; EQ_GOLDEN and EQ_CANDIDATE name them.
EQ_GOLDEN    ?= $(SYNTH_DIR)/che.v
EQ_CANDIDATE ?= $(LAYOUT_NETLIST)

$(EQ_DIR)/netlists/passed: $(EQ_DIR)/inputs/netlists
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(PYTHON) $(TOOLS_DIR)/strip_outputs.py --top che --port scan_out $(EQ_GOLDEN) $(@D)/in/golden.v
	$(PYTHON) $(TOOLS_DIR)/strip_outputs.py --top che --port scan_out $(EQ_CANDIDATE) $(@D)/in/che.v
	$(call prove,$(@D),$(TOOLS_DIR)/eqcheck_netlists.yaml)

$(EQ_DIR)/inputs/netlists: $(EQ_GOLDEN) $(EQ_CANDIDATE) $(TOOLS_DIR)/eqcheck_netlists.yaml $(TOOLS_DIR)/strip_outputs.py \
                           $(CELL_LIB) $(SRAM_LIB) FORCE
	$(call inputs,EQCHECK,prove)

eq-synth: $(EQ_DIR)/synth/passed
eq-layout: $(EQ_DIR)/layout/passed
eq-netlists: $(EQ_DIR)/netlists/passed

# ----------------------------------------------------------------------------
# ECO patch on the spare cells
# ----------------------------------------------------------------------------
# The patch module and its SDC come from flow/eco_metal.mk; SPARE_CELLS are
# the types and sizes that the base's islands hold.
SPARE_SYNTH_DIR ?= build/che-eco-metal/synth
SPARE_MODULE    ?= build/che-eco-metal/patch/eco_patch.v
SPARE_CELLS     ?=

$(SPARE_SYNTH_DIR)/patch.v: $(SPARE_SYNTH_DIR)/inputs/patch.v
	rm -f $@
	mkdir -p $(@D)
	$(GATESYN) --run-record $(@D)/run.json $(TOOLS_DIR)/spare_synth.tcl $(@D) $(SPARE_MODULE) $(SPARE_MODULE:.v=.sdc) $(SPARE_CELLS) \
	    2> $(@D)/synth.log || { grep -E '^(ERROR|Warning)' $(@D)/synth.log | head -20; exit 1; }
	grep -E 'FLOW-040' $(@D)/synth.log

$(SPARE_SYNTH_DIR)/inputs/patch.v: $(TOOLS_DIR)/spare_synth.tcl $(SPARE_MODULE) $(SPARE_MODULE:.v=.sdc) $(CELL_LIB) FORCE
	$(call inputs,SPARE_CELLS GATESYN)
