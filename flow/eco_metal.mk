# ============================================================================
# eco_metal.mk   Spare-cell patch and the metal-only revision
# ============================================================================

METAL_DIR   := build/che-eco-metal
METAL_ROOT   = $(abspath $(PROJECT_ROOT)/$(METAL_DIR))
METAL_WORK   = $(METAL_ROOT)/flow
TRIAL_ROOT   = $(METAL_ROOT)/trial

# Types of the spare islands, each in sizes 1, 2 and 4. Synthesis maps the
# patch's registers to the plain flop, which the ECO takes as the spare
# scan flop, as the base's scan swap does.
SPARE_TYPES  = inv buf nand2 nor2 xor2 xnor2 mux2 a21oi o21ai
SPARE_LOGIC  = $(foreach type,$(SPARE_TYPES),$(foreach size,1 2 4,sky130_fd_sc_hd__$(type)_$(size)))
SPARE_CELLS := $(SPARE_LOGIC) sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__conb_1

.PHONY: eco-spare-patch eco-spare-trial

# ----------------------------------------------------------------------------
# Patch on the spare types
# ----------------------------------------------------------------------------
# The revision's patch is written out as a module of cell functions, mapped
# by synthesis onto the spare types alone, and read back as a patch with
# the base references that it started from.
SPARE_PATCH = $(PYTHON) $(PROJECT_ROOT)/flow/eco_spare_patch.py

$(METAL_DIR)/patch/eco_patch.v $(METAL_DIR)/patch/eco_patch.sdc $(METAL_DIR)/patch/ports.json &: $(METAL_DIR)/patch/inputs/eco_patch.v
	$(SPARE_PATCH) module --patch $(ECO_WORK)/patch.tcl --liberty $(SLOW_CELL_LIB) \
	  --module $(METAL_DIR)/patch/eco_patch.v --sdc $(METAL_DIR)/patch/eco_patch.sdc --ports $(METAL_DIR)/patch/ports.json

$(METAL_DIR)/patch/inputs/eco_patch.v: $(ECO_WORK)/patch.tcl $(SLOW_CELL_LIB) $(addprefix $(PROJECT_ROOT)/flow/,eco_spare_patch.py eco_cones.py) FORCE
	$(call inputs)

$(METAL_WORK)/patch.tcl: $(METAL_WORK)/inputs/patch.tcl
	$(SPARE_PATCH) patch --netlist $(METAL_ROOT)/synth/patch.v --ports $(METAL_ROOT)/patch/ports.json \
	  --lef $(ECO_CELL_LEFS) --output $@ | tee $(METAL_WORK)/patch.txt

$(METAL_WORK)/inputs/patch.tcl: $(METAL_DIR)/synth/patch.v $(METAL_DIR)/patch/ports.json $(ECO_CELL_LEFS) \
                                $(addprefix $(PROJECT_ROOT)/flow/,eco_spare_patch.py eco_cones.py) FORCE
	$(call inputs)

eco-spare-patch: $(METAL_WORK)/patch.tcl

# ----------------------------------------------------------------------------
# Trial of the spare patch on the base
# ----------------------------------------------------------------------------
# The spare patch placed as the revision places its cells, held at sizes
# up to 4 and repaired with the spare buffers alone, sets the counts of the
# islands beside it.
# TRIAL_BASE names a routed base other than this build's, such as that of
# the release before the spares.
TRIAL_BASE ?= $(FLOW_RESULTS)/6_final.odb
TRIAL_ENV   = $(subst $(FLOW_RESULTS)/6_final.odb,$(TRIAL_BASE),$(subst $(ECO_WORK)/patch.tcl,$(METAL_WORK)/patch.tcl,\
              $(subst $(ECO_RESULTS),$(TRIAL_ROOT)/results,$(subst $(ECO_REPORTS),$(TRIAL_ROOT)/reports,$(ECO_ENV))))) \
              ECO_SIZE_CAP=4 ECO_REPAIR_BUFFERS="$(addprefix sky130_fd_sc_hd__buf_,1 2 4)"
TRIAL_INPUTS = $(METAL_WORK)/patch.tcl $(TRIAL_BASE) $(filter-out $(ECO_WORK)/patch.tcl $(FINAL)/che.v $(FLOW_RESULTS)/6_final.odb,$(ECO_LAYOUT_INPUTS))

$(TRIAL_ROOT)/results/6_final.def: $(TRIAL_ROOT)/inputs/6_final
	mkdir -p $(TRIAL_ROOT)/results $(TRIAL_ROOT)/reports
	rm -f $(TRIAL_ROOT)/results/6_*
	$(TRIAL_ENV) $(PINNED) $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) \
	  $(PROJECT_ROOT)/flow/eco.tcl > $(TRIAL_ROOT)/eco.log 2>&1 || { tail -20 $(TRIAL_ROOT)/eco.log; exit 1; }
	grep -E 'FLW-0970|FLW-0971|FLW-0972|^worst slack|DRC violations' $(TRIAL_ROOT)/eco.log

$(TRIAL_ROOT)/inputs/6_final: $(TRIAL_INPUTS) FORCE
	$(call inputs,ECO_STATIC_REGISTERS OPENROAD_EXE THREADS TRIAL_BASE,TRIAL_ENV)

eco-spare-trial: $(TRIAL_ROOT)/results/6_final.def
	$(PYTHON) $(PROJECT_ROOT)/scripts/eco_sites.py $(TRIAL_ROOT)/reports/eco_cells.txt $< | tee $(TRIAL_ROOT)/reports/sites.txt

# ----------------------------------------------------------------------------
# Metal-only ECO on the routed base
# ----------------------------------------------------------------------------
METAL_RESULTS = $(METAL_WORK)/results/sky130hd/che/metal
METAL_REPORTS = $(METAL_WORK)/reports/sky130hd/che/metal
METAL_LOGS    = $(METAL_WORK)/logs/sky130hd/che/metal
METAL_FINAL   = $(METAL_ROOT)/final
METAL_ENV     = $(subst $(ECO_WORK)/patch.tcl,$(METAL_WORK)/patch.tcl,$(subst $(ECO_RESULTS),$(METAL_RESULTS),\
                $(subst $(ECO_REPORTS),$(METAL_REPORTS),$(ECO_ENV))))
METAL_INPUTS  = $(METAL_WORK)/patch.tcl $(filter-out $(ECO_WORK)/patch.tcl $(PROJECT_ROOT)/flow/eco.tcl,$(ECO_LAYOUT_INPUTS)) \
                $(PROJECT_ROOT)/flow/eco_metal.tcl
METAL_LAYOUT  = $(addprefix $(METAL_RESULTS)/6_final.,def odb v spef)

.PHONY: island-picture eco-metal-layout eco-metal-cells eco-metal-layers eco-metal-equivalence eco-metal-scan-sim eco-metal-reset-sim \
        eco-metal-figures eco-metal-density eco-metal-fill

$(METAL_LAYOUT) &: $(METAL_RESULTS)/inputs/6_final
	mkdir -p $(METAL_REPORTS) $(METAL_LOGS)
	rm -f $(METAL_RESULTS)/6_* $(METAL_RESULTS)/inputs/6_final.gds
	$(METAL_ENV) $(PINNED) $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) \
	  $(PROJECT_ROOT)/flow/eco_metal.tcl > $(METAL_LOGS)/eco_metal.log 2>&1 || { tail -20 $(METAL_LOGS)/eco_metal.log; exit 1; }
	grep -E 'FLW-095[0-9]|^worst slack|DRT-9910' $(METAL_LOGS)/eco_metal.log

$(METAL_RESULTS)/inputs/6_final: $(METAL_INPUTS) FORCE
	$(call inputs,ECO_STATIC_REGISTERS OPENROAD_EXE THREADS,METAL_ENV)

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/inputs/6_final.gds
	cd $(METAL_WORK) && $(PINNED) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	  WORK_HOME=$(METAL_WORK) FLOW_VARIANT=metal NUM_CORES=$(THREADS) $(FLOW_SETTINGS) KLAYOUT_TECH_FILE=$(FILL_TECH) GDS_FILES="$(CELL_GDS)" do-gds > $(METAL_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(METAL_LOGS)/gds.log; exit 1; }

$(METAL_RESULTS)/inputs/6_final.gds: $(METAL_RESULTS)/6_final.def $(FILL_TECH) $(CELL_GDS) FORCE
	$(call inputs)

$(METAL_FINAL)/che.def $(METAL_FINAL)/che.gds $(METAL_FINAL)/che.v &: $(METAL_FINAL)/inputs/che
	mkdir -p $(METAL_FINAL)
	cp $(METAL_RESULTS)/6_final.def $(METAL_FINAL)/che.def
	$(KLAYOUT_PY) $(PROJECT_ROOT)/flow/pin_shapes.py --macro $(SRAM) $(METAL_RESULTS)/6_final.gds $(METAL_FINAL)/che.gds \
	  > $(METAL_LOGS)/pin_shapes.log 2>&1 || { rm -f $(METAL_FINAL)/che.gds; cat $(METAL_LOGS)/pin_shapes.log; exit 1; }
	cat $(METAL_LOGS)/pin_shapes.log
	cp $(METAL_RESULTS)/6_final.v $(METAL_FINAL)/che.v

$(METAL_FINAL)/inputs/che: $(METAL_RESULTS)/6_final.gds $(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.v \
                           $(PROJECT_ROOT)/flow/pin_shapes.py FORCE
	$(call inputs,KLAYOUT_PY)

eco-metal-layout: $(METAL_FINAL)/che.def $(METAL_FINAL)/che.gds $(METAL_FINAL)/che.v
	head -5 $(METAL_REPORTS)/eco_cells.txt

# No cell added, moved, removed or resized
eco-metal-cells: $(METAL_FINAL)/che.def
	awk '/^cells (added|moved|removed|resized) / {count += $$3; seen++} \
	     END {print "cells added, moved, removed and resized", count; exit (seen != 4 || count != 0)}' \
	  $(METAL_REPORTS)/eco_cells.txt
	$(PYTHON) $(PROJECT_ROOT)/scripts/compare_places.py $(FINAL)/che.def $< | tee $(METAL_REPORTS)/places.txt
	awk '$$1 == "moved" || $$1 == "resized" || $$1 == "removed" || $$1 == "added" {count += $$2} \
	     END {exit count != 0}' $(METAL_REPORTS)/places.txt

# ----------------------------------------------------------------------------
# Checks of the metal-only revision
# ----------------------------------------------------------------------------
# The function is the revision's, so its synthesis and RTL serve the proofs
# li1 and met5 as drawn in the base; the mcon cuts may change
eco-metal-layers: $(FINAL)/che.gds $(METAL_FINAL)/che.gds
	$(KLAYOUT_PY) $(PROJECT_ROOT)/scripts/layer_compare.py $^ --keep li1 met5 --show mcon --threads $(THREADS) \
	  | tee $(METAL_REPORTS)/layers.txt; exit $${PIPESTATUS[0]}

eco-metal-equivalence: $(METAL_FINAL)/che.v
	$(ECO_SYNTH_MAKE) EQ_DIR=$(METAL_ROOT)/eq LAYOUT_NETLIST=$(METAL_FINAL)/che.v eq-synth eq-layout

eco-metal-scan-sim: $(METAL_FINAL)/che.v
	$(MAKE) -C $(PROJECT_ROOT) DFT_DIR=$(METAL_ROOT)/dft SCAN_NETLIST=$(METAL_FINAL)/che.v scan-sim

eco-metal-reset-sim: $(METAL_FINAL)/che.v
	$(MAKE) -C $(PROJECT_ROOT) DFT_DIR=$(METAL_ROOT)/dft RESET_RTL="$(ECO_RTL_FILES)" RESET_NETLIST=$(METAL_FINAL)/che.v reset-sim

eco-metal-figures: $(METAL_FINAL)/che.def
	$(call utilization,$<,$(METAL_REPORTS))
	$(call clock_figures,$<,$(METAL_RESULTS)/6_final.spef,$(METAL_REPORTS),$(METAL_LOGS))

eco-metal-density: $(METAL_FINAL)/che.gds
	$(call density_windows,$<,$(METAL_REPORTS))

eco-metal-fill: $(METAL_FINAL)/che.def $(METAL_FINAL)/che.gds
	$(call fill_rules,$(METAL_FINAL)/che.gds,$(METAL_REPORTS))
	$(call fill_timing,$(METAL_FINAL)/che.def,$(METAL_REPORTS))

# ----------------------------------------------------------------------------
# Picture of one patch island, on the base and on the revision
# ----------------------------------------------------------------------------
PICTURE_ISLAND ?= 46

island-picture: $(FINAL)/che.def $(METAL_FINAL)/che.def
	for layout in base:$(FINAL)/che.def metal:$(METAL_FINAL)/che.def; do \
	  PICTURE_DEF=$${layout#*:} PICTURE_FILE=$(METAL_REPORTS)/island_$${layout%%:*}.png PICTURE_ISLAND=$(PICTURE_ISLAND) \
	    SRAM_LEF=$(RUNTIME_VIEWS)/$(SRAM).lef QT_QPA_PLATFORM=offscreen $(PINNED) $(PICTURE_EXE) -no_init -threads $(THREADS) -gui \
	    -exit $(PROJECT_ROOT)/flow/island_picture.tcl > $(METAL_LOGS)/island_$${layout%%:*}.log 2>&1 || exit 1; \
	  test -s $(METAL_REPORTS)/island_$${layout%%:*}.png || exit 1; \
	done
