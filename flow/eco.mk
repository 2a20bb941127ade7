# ============================================================================
# eco.mk   Revision che-eco as an ECO on the routed base
# ============================================================================

# The revision's own rules may name ECO_DIR relative to the project root
ECO_DIR      ?= build/che-eco
ECO_ROOT      = $(abspath $(PROJECT_ROOT)/$(ECO_DIR))
ECO_WORK      = $(ECO_ROOT)/flow
ECO_RESULTS   = $(ECO_WORK)/results/sky130hd/che/eco
ECO_REPORTS   = $(ECO_WORK)/reports/sky130hd/che/eco
ECO_LOGS      = $(ECO_WORK)/logs/sky130hd/che/eco
ECO_FINAL     = $(ECO_ROOT)/final
ECO_SYNTH     = $(ECO_ROOT)/synth
ECO_CELL_CAP ?= 200
BASE_SYNTH    = $(PROJECT_ROOT)/build/che/synth/che.v
PLATFORM_DIR  = $(FLOW_HOME)/platforms/sky130hd

ECO_RTL_FILES = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_ROOT)/design.json"))["files"]))')

.PHONY: eco-synth eco-patch eco-netlist eco-layout eco-cells eco-equivalence eco-scan-sim eco-reset-sim eco-figures eco-density eco-fill

# ----------------------------------------------------------------------------
# Revision netlist
# ----------------------------------------------------------------------------
# The patched RTL copy and its design.json come from the revision's own
# rules, and synthesis runs on them as on the base. It follows the base's
# synthesis, because a fresh build of the changed update module gave its
# products another structure than the layout's, which no equivalence run
# could then decide.
# The inner make owns this netlist under its own SYNTH_DIR, so the rule
# stands only outside it. It runs every time and judges the netlist by the
# inputs that it names there.
ECO_SYNTH_MAKE = $(MAKE) -C $(PROJECT_ROOT) SYNTH_DIR=$(ECO_SYNTH) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_FOLLOW=$(SYNTH_GUIDE)

ifneq ($(abspath $(SYNTH_DIR)),$(ECO_SYNTH))
$(ECO_SYNTH)/che.v: FORCE | $(ECO_ROOT)/design.json $(SYNTH_GUIDE)
	$(ECO_SYNTH_MAKE) $(ECO_SYNTH)/summary.txt
endif

eco-synth: $(ECO_SYNTH)/che.v
	cat $(ECO_SYNTH)/summary.txt

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
ECO_CELL_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(RUNTIME_VIEWS)/$(SRAM).lef
SLOW_CELL_LIB = $(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib

$(ECO_WORK)/patch.tcl: $(ECO_WORK)/inputs/patch.tcl
	$(PYTHON) $(PROJECT_ROOT)/flow/eco_cones.py --base $(BASE_SYNTH) --revision $(ECO_SYNTH)/che.v \
	  --layout $(FINAL)/che.v --limit $(ECO_CELL_CAP) --output $@ \
	  --lef $(ECO_CELL_LEFS) --liberty $(SLOW_CELL_LIB) | tee $(ECO_WORK)/patch.txt

$(ECO_WORK)/inputs/patch.tcl: $(ECO_SYNTH)/che.v $(BASE_SYNTH) $(FINAL)/che.v $(PROJECT_ROOT)/flow/eco_cones.py \
                              $(ECO_CELL_LEFS) $(SLOW_CELL_LIB) FORCE
	$(call inputs,ECO_CELL_CAP)

eco-patch: $(ECO_WORK)/patch.tcl

# The base's synthesized netlist with the same patch laid in, which the
# revision's layout is made from; a diagnosis of the revision's equivalence
$(ECO_ROOT)/patched/che.v: $(ECO_ROOT)/patched/inputs/che.v
	$(PYTHON) $(PROJECT_ROOT)/flow/eco_netlist.py --base $(BASE_SYNTH) --layout $(FINAL)/che.v --patch $(ECO_WORK)/patch.tcl --output $@ \
	  --lef $(ECO_CELL_LEFS)

$(ECO_ROOT)/patched/inputs/che.v: $(ECO_WORK)/patch.tcl $(BASE_SYNTH) $(FINAL)/che.v $(ECO_CELL_LEFS) \
                                  $(addprefix $(PROJECT_ROOT)/flow/,eco_netlist.py eco_cones.py) FORCE
	$(call inputs)

eco-netlist: $(ECO_ROOT)/patched/che.v

# ----------------------------------------------------------------------------
# ECO on the routed layout
# ----------------------------------------------------------------------------
# The ring's active configuration holds the erasure threshold and changes
# only at a symbol start with an empty pipeline (specification section 6.5)
ECO_STATIC_REGISTERS = ring.active_config*

# The ECO extracts with the kit's maximum-RC rules, as sign-off does at the
# slow corner, so that its repair sees the slews that sign-off will see
ECO_RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

ECO_ENV = ECO_BASE_DB=$(FLOW_RESULTS)/6_final.odb ECO_PATCH=$(ECO_WORK)/patch.tcl \
          ECO_STATIC_REGISTERS="$(ECO_STATIC_REGISTERS)" \
          ECO_LIBS="$(SLOW_CELL_LIB) $(RUNTIME_VIEWS)/$(SRAM).lib" \
          ECO_SDC=$(FLOW_SDC) ECO_RC=$(PLATFORM_DIR)/setRC.tcl ECO_RCX_RULES=$(ECO_RCX_RULES) \
          ECO_FILL_CELLS="$(addprefix sky130_fd_sc_hd__fill_,1 2 4 8)" \
          ECO_PHYSICAL_CELLS="sky130_fd_sc_hd__tapvpwrvgnd_1 $(addprefix sky130_fd_sc_hd__fill_,1 2 4 8)" \
          ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) FLOW_SCRIPTS=$(PROJECT_ROOT)/flow

ECO_LAYOUT_INPUTS = $(ECO_WORK)/patch.tcl $(FINAL)/che.v $(FLOW_RESULTS)/6_final.odb \
                    $(SLOW_CELL_LIB) $(RUNTIME_VIEWS)/$(SRAM).lib $(FLOW_CONSTRAINTS) $(PLATFORM_DIR)/setRC.tcl $(ECO_RCX_RULES) \
                    $(PADDING) $(addprefix $(PROJECT_ROOT)/flow/,eco.tcl eco_common.tcl decaps.tcl track_fill.tcl)
ECO_LAYOUT        = $(addprefix $(ECO_RESULTS)/6_final.,def odb v spef)

$(ECO_LAYOUT) &: $(ECO_RESULTS)/inputs/6_final
	mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/6_* $(ECO_RESULTS)/inputs/6_final.gds
	$(ECO_ENV) $(PINNED) $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) \
	  $(PROJECT_ROOT)/flow/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 || { tail -20 $(ECO_LOGS)/eco.log; exit 1; }
	grep -E 'FLW-0970|FLW-0969|^worst slack|DRC violations' $(ECO_LOGS)/eco.log

$(ECO_RESULTS)/inputs/6_final: $(ECO_LAYOUT_INPUTS) FORCE
	$(call inputs,ECO_STATIC_REGISTERS OPENROAD_EXE THREADS,ECO_ENV)

# The GDS is merged by the stock flow's own step, in a variant of its own,
# with the layer map that carries the fill
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/inputs/6_final.gds
	cd $(ECO_WORK) && $(PINNED) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	  WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco NUM_CORES=$(THREADS) $(FLOW_SETTINGS) KLAYOUT_TECH_FILE=$(FILL_TECH) GDS_FILES="$(CELL_GDS)" do-gds > $(ECO_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }

$(ECO_RESULTS)/inputs/6_final.gds: $(ECO_RESULTS)/6_final.def $(FILL_TECH) $(CELL_GDS) FORCE
	$(call inputs)

$(ECO_FINAL)/che.def $(ECO_FINAL)/che.gds $(ECO_FINAL)/che.v &: $(ECO_FINAL)/inputs/che
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/che.def
	$(KLAYOUT_PY) $(PROJECT_ROOT)/flow/pin_shapes.py --macro $(SRAM) $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/che.gds \
	  > $(ECO_LOGS)/pin_shapes.log 2>&1 || { rm -f $(ECO_FINAL)/che.gds; cat $(ECO_LOGS)/pin_shapes.log; exit 1; }
	cat $(ECO_LOGS)/pin_shapes.log
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/che.v

$(ECO_FINAL)/inputs/che: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v \
                         $(PROJECT_ROOT)/flow/pin_shapes.py FORCE
	$(call inputs,KLAYOUT_PY)

eco-layout: $(ECO_FINAL)/che.def $(ECO_FINAL)/che.gds $(ECO_FINAL)/che.v
	cat $(ECO_REPORTS)/eco_cells.txt

# Cells added and moved against the ECO's budget (specification, section 13)
eco-cells: $(ECO_FINAL)/che.def
	awk '/^cells (added|moved) / {count += $$3; seen++} \
	     END {print "cells added and moved", count, "of at most $(ECO_CELL_CAP)"; exit (seen != 2 || count > $(ECO_CELL_CAP))}' \
	  $(ECO_REPORTS)/eco_cells.txt

# ----------------------------------------------------------------------------
# Checks of the revision
# ----------------------------------------------------------------------------
# The revision's synthesis is proved equal to its RTL, and the routed
# revision to that synthesis, register by register. A proof of the routed
# netlist against the RTL straight away, with the synthesis stages of the
# base and of the revision as hints, left 188 points undecided at 5,400 s
# (run E45). The inner make names the revision's synthesis as the rule
# above does, so that it finds the netlist current.
eco-equivalence: $(ECO_FINAL)/che.v
	$(ECO_SYNTH_MAKE) EQ_DIR=$(ECO_ROOT)/eq EQ_CANDIDATE=$(ECO_FINAL)/che.v eq-synth eq-netlists

eco-scan-sim: $(ECO_FINAL)/che.v
	$(MAKE) -C $(PROJECT_ROOT) DFT_DIR=$(ECO_ROOT)/dft SCAN_NETLIST=$(ECO_FINAL)/che.v scan-sim

# The revision's RTL goes to the simulation alone (RESET_RTL), since as
# RTL_FILES it would change the inputs of the base's synthesis
eco-reset-sim: $(ECO_FINAL)/che.v
	$(MAKE) -C $(PROJECT_ROOT) DFT_DIR=$(ECO_ROOT)/dft RESET_RTL="$(ECO_RTL_FILES)" RESET_NETLIST=$(ECO_FINAL)/che.v reset-sim

# Utilization and clock tree of the revision
eco-figures: $(ECO_FINAL)/che.def
	$(call utilization,$<,$(ECO_REPORTS))
	$(call clock_figures,$<,$(ECO_RESULTS)/6_final.spef,$(ECO_REPORTS),$(ECO_LOGS))

# Density windows, fill rules and timing with the fill of the revision
eco-density: $(ECO_FINAL)/che.gds
	$(call density_windows,$<,$(ECO_REPORTS))

eco-fill: $(ECO_FINAL)/che.def $(ECO_FINAL)/che.gds
	$(call fill_rules,$(ECO_FINAL)/che.gds,$(ECO_REPORTS))
	$(call fill_timing,$(ECO_FINAL)/che.def,$(ECO_REPORTS))
