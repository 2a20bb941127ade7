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

.PHONY: eco-synth eco-patch eco-netlist eco-layout eco-cells eco-equivalence eco-scan-sim eco-reset-sim eco-figures eco-fill

# ----------------------------------------------------------------------------
# Revision netlist
# ----------------------------------------------------------------------------
# The patched RTL copy and its design.json come from the revision's own
# rules, and synthesis runs on them as on the base. It follows the base's
# synthesis, because a fresh build of the changed update module gave its
# products another structure than the layout's, which no equivalence run
# could then decide.
# The inner make owns this netlist under its own SYNTH_DIR, so the rule
# stands only outside it.
ifneq ($(abspath $(SYNTH_DIR)),$(ECO_SYNTH))
$(ECO_SYNTH)/che.v: $(ECO_ROOT)/design.json $(SYNTH_GUIDE)
	$(MAKE) -C $(PROJECT_ROOT) SYNTH_DIR=$(ECO_SYNTH) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_FOLLOW=$(SYNTH_GUIDE) \
	  $(ECO_SYNTH)/summary.txt
endif

eco-synth: $(ECO_SYNTH)/che.v
	cat $(ECO_SYNTH)/summary.txt

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
$(ECO_WORK)/patch.tcl: $(ECO_SYNTH)/che.v $(BASE_SYNTH) $(FINAL)/che.v $(PROJECT_ROOT)/flow/eco_cones.py
	mkdir -p $(ECO_WORK)
	$(PYTHON) $(PROJECT_ROOT)/flow/eco_cones.py --base $(BASE_SYNTH) --revision $(ECO_SYNTH)/che.v \
	  --layout $(FINAL)/che.v --limit $(ECO_CELL_CAP) --output $@ \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(RUNTIME_VIEWS)/$(SRAM).lef \
	  --liberty $(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib | tee $(ECO_WORK)/patch.txt

eco-patch: $(ECO_WORK)/patch.tcl

# The base's synthesized netlist with the same patch laid in, which the
# revision's layout is made from; a diagnosis of the revision's equivalence
$(ECO_ROOT)/patched/che.v: $(ECO_WORK)/patch.tcl $(BASE_SYNTH) $(PROJECT_ROOT)/flow/eco_netlist.py $(PROJECT_ROOT)/flow/eco_cones.py
	mkdir -p $(@D)
	$(PYTHON) $(PROJECT_ROOT)/flow/eco_netlist.py --base $(BASE_SYNTH) --patch $(ECO_WORK)/patch.tcl --output $@ \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(RUNTIME_VIEWS)/$(SRAM).lef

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
          ECO_LIBS="$(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(RUNTIME_VIEWS)/$(SRAM).lib" \
          ECO_SDC=$(FLOW_SDC) ECO_RC=$(PLATFORM_DIR)/setRC.tcl ECO_RCX_RULES=$(ECO_RCX_RULES) \
          ECO_FILL_CELLS="$(addprefix sky130_fd_sc_hd__fill_,1 2 4 8)" \
          ECO_PHYSICAL_CELLS="sky130_fd_sc_hd__tapvpwrvgnd_1 $(addprefix sky130_fd_sc_hd__fill_,1 2 4 8)" \
          ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) FLOW_SCRIPTS=$(PROJECT_ROOT)/flow

$(ECO_RESULTS)/6_final.def: $(ECO_WORK)/patch.tcl $(FINAL)/che.v \
                            $(addprefix $(PROJECT_ROOT)/flow/,eco.tcl decaps.tcl track_fill.tcl)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/6_*
	$(ECO_ENV) $(PINNED) $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) \
	  $(PROJECT_ROOT)/flow/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 || { tail -20 $(ECO_LOGS)/eco.log; exit 1; }
	grep -E 'FLW-0970|FLW-0969|^worst slack|DRC violations' $(ECO_LOGS)/eco.log

# The GDS is merged by the stock flow's own step, in a variant of its own,
# with the layer map that carries the fill
ifneq ($(abspath $(FLOW_RESULTS)),$(ECO_RESULTS))
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def $(FILL_TECH)
	cd $(ECO_WORK) && $(PINNED) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	  WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco NUM_CORES=$(THREADS) $(FLOW_SETTINGS) KLAYOUT_TECH_FILE=$(FILL_TECH) do-gds > $(ECO_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
endif

# The figures' inner make takes the revision's folder as FINAL
ifneq ($(abspath $(FINAL)),$(ECO_FINAL))
$(ECO_FINAL)/che.def $(ECO_FINAL)/che.gds $(ECO_FINAL)/che.v &: $(ECO_RESULTS)/6_final.gds \
                                                               $(PROJECT_ROOT)/flow/pin_shapes.py
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/che.def
	$(KLAYOUT_PY) $(PROJECT_ROOT)/flow/pin_shapes.py --macro $(SRAM) $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/che.gds \
	  > $(ECO_LOGS)/pin_shapes.log 2>&1 || { rm -f $(ECO_FINAL)/che.gds; cat $(ECO_LOGS)/pin_shapes.log; exit 1; }
	cat $(ECO_LOGS)/pin_shapes.log
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/che.v
endif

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
eco-equivalence: $(ECO_FINAL)/che.v
	$(MAKE) -C $(PROJECT_ROOT) SYNTH_DIR=$(ECO_SYNTH) RTL_FILES="$(ECO_RTL_FILES)" EQ_DIR=$(ECO_ROOT)/eq \
	  LAYOUT_NETLIST=$(ECO_FINAL)/che.v eq-synth eq-layout

eco-scan-sim: $(ECO_FINAL)/che.v
	$(MAKE) -C $(PROJECT_ROOT) DFT_DIR=$(ECO_ROOT)/dft SCAN_NETLIST=$(ECO_FINAL)/che.v scan-sim

# The revision's RTL list would make the base's synthesis look out of date
# in the inner make, and through it the whole layout, so the routed netlist
# is taken as it stands there (-o)
eco-reset-sim: $(ECO_FINAL)/che.v
	$(MAKE) -C $(PROJECT_ROOT) -o $(ECO_FINAL)/che.v DFT_DIR=$(ECO_ROOT)/dft RTL_FILES="$(ECO_RTL_FILES)" RESET_NETLIST=$(ECO_FINAL)/che.v reset-sim

# Utilization, clock tree, density and fill of the revision, with its
# layout taken as built
eco-figures: $(ECO_FINAL)/che.def
	$(MAKE) -C $(PROJECT_ROOT) -o $(ECO_FINAL)/che.def FINAL=$(ECO_FINAL) FLOW_RESULTS=$(ECO_RESULTS) \
	  FLOW_REPORTS=$(ECO_REPORTS) FLOW_LOGS=$(ECO_LOGS) final-utilization final-clocks

eco-fill: $(ECO_FINAL)/che.def $(ECO_FINAL)/che.gds
	$(MAKE) -C $(PROJECT_ROOT) -o $(ECO_FINAL)/che.def -o $(ECO_FINAL)/che.gds FINAL=$(ECO_FINAL) \
	  FLOW_RESULTS=$(ECO_RESULTS) FLOW_REPORTS=$(ECO_REPORTS) FLOW_LOGS=$(ECO_LOGS) \
	  final-density final-fill-check final-fill-timing
