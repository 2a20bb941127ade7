# ============================================================================
# flow.mk   Layout targets of che
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

-include $(PROJECT_ROOT)/tools/layout.mk

FLOW_WORK           ?= $(PROJECT_ROOT)/build/che/flow
GENERATED_FLOORPLAN ?= $(FLOW_WORK)/floorplan
RUNTIME_VIEWS       ?= $(FLOW_WORK)/views
NETLIST             ?= $(PROJECT_ROOT)/build/che/synth/che.v
FLOW_SDC            ?= $(PROJECT_ROOT)/constraints/che_flow.sdc
TIMING_SDC          ?= $(PROJECT_ROOT)/constraints/che_func.sdc
PIN_ORDER           ?= $(PROJECT_ROOT)/flow/che.pins
CELL_AREA           ?=

# The middle channel carries the SRAM buses and the FFT input to the spine.
# Its 133 nets need about 90 um, but at 89.7 and 96.6 um the spine and the
# inner channel overflowed at global route three to four times as much as
# at the 110.4 um that this least height gives on the tile grid.
MIDDLE_CHANNEL      ?= 108.8
THREADS             ?= 8
CPU_SET             ?= 0-7
PYTHON              ?= python3
OPENROAD_EXE        ?= $(shell command -v openroad)
PICTURE_EXE         ?= $(shell command -v openroad)
EXTRACT_EXE         ?= $(shell command -v openroad)
KLAYOUT_PY          ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

override FLOW_WORK           := $(abspath $(FLOW_WORK))
override GENERATED_FLOORPLAN := $(abspath $(GENERATED_FLOORPLAN))
override RUNTIME_VIEWS       := $(abspath $(RUNTIME_VIEWS))
override NETLIST             := $(abspath $(NETLIST))
override FLOW_SDC            := $(abspath $(FLOW_SDC))
override TIMING_SDC          := $(abspath $(TIMING_SDC))
override PIN_ORDER           := $(abspath $(PIN_ORDER))

SRAM         = sky130_sram_2kbyte_1rw1r_32x512_8
KIT_SRAMS    = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
FINAL        = $(PROJECT_ROOT)/build/che/final
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/che/base
FLOW_REPORTS = $(FLOW_WORK)/reports/sky130hd/che/base
FLOW_LOGS    = $(FLOW_WORK)/logs/sky130hd/che/base
PINNED       = taskset -c $(CPU_SET)

FLOW_SETTINGS = NETLIST=$(NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_WORK=$(FLOW_WORK) \
                GENERATED_FLOORPLAN=$(GENERATED_FLOORPLAN) RUNTIME_VIEWS=$(RUNTIME_VIEWS)

# The netlist and its SDC go straight into the results, and make is told
# that they are current, so the stock flow never runs its own synthesis.
STOCK_FLOW = cd $(FLOW_WORK) && $(PINNED) $(MAKE) -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
             NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) $(FLOW_SETTINGS) \
             -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: layout-views layout-plan layout-floorplan layout-place placed-def \
        placed-picture placed-congestion placed-timing placed-check placed-check-turned placed-check-taller layout-clean \
        layout-cts layout-grt layout-route layout-final layout-picture \
        cts-timing route-timing final-utilization final-clocks final-density final-fill-timing final-fill-check

# ----------------------------------------------------------------------------
# Run-time views
# ----------------------------------------------------------------------------
$(RUNTIME_VIEWS)/$(SRAM).lib: $(PROJECT_ROOT)/scripts/sram_liberty.py
	$(PYTHON) $< $@

# Every input pin gets an antenna gate area, and the count is checked
$(RUNTIME_VIEWS)/$(SRAM).lef: $(KIT_SRAMS)/lef/$(SRAM).lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@.part
	test $$(grep -c 'ANTENNAGATEAREA' $@.part) -eq $$(grep -c 'DIRECTION INPUT' $<)
	mv $@.part $@

# Fill shapes stream to the kit's fill layers (datatype 28), which the
# platform's layer map lacks
PLATFORM_TECH = $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
FILL_TECH     = $(RUNTIME_VIEWS)/sky130hd_fill.lyt
FILL_RULES    = $(RUNTIME_VIEWS)/fill.json

$(FILL_TECH): $(PLATFORM_TECH)
	mkdir -p $(@D)
	sed -e "s|'li1.drawing : 67/20';|&'li1.FILL : 56/28';|" \
	    -e "s|'met1.drawing : 68/20';|&'met1.FILL : 36/28';|" \
	    -e "s|'met2.drawing : 69/20';|&'met2.FILL : 41/28';|" \
	    -e "s|'met3.drawing : 70/20';|&'met3.FILL : 34/28';|" \
	    -e "s|'met4.drawing : 71/20';|&'met4.FILL : 51/28';|" \
	    -e "s|'met5.drawing : 72/20';|&'met5.FILL : 59/28';|" $< > $@.part
	test $$(grep -o "'\(li1\|met[1-5]\).FILL : [0-9]*/28'" $@.part | wc -l) -eq 6
	mv $@.part $@

$(FILL_RULES): $(PROJECT_ROOT)/flow/fill_rules.py
	mkdir -p $(@D)
	$(PYTHON) $< $@

layout-views: $(RUNTIME_VIEWS)/$(SRAM).lib $(RUNTIME_VIEWS)/$(SRAM).lef $(FILL_TECH) $(FILL_RULES)

# ----------------------------------------------------------------------------
# Floorplan plan
# ----------------------------------------------------------------------------
$(GENERATED_FLOORPLAN)/floorplan.mk: $(PROJECT_ROOT)/flow/floorplan.py $(PROJECT_ROOT)/flow/flow.mk $(PIN_ORDER) $(NETLIST)
	mkdir -p $(GENERATED_FLOORPLAN)
	$(PYTHON) $(PROJECT_ROOT)/flow/floorplan.py --netlist $(NETLIST) --pins $(PIN_ORDER) \
	  $(if $(CELL_AREA),--area $(CELL_AREA)) $(if $(MIDDLE_CHANNEL),--middle-channel $(MIDDLE_CHANNEL)) \
	  --output $(GENERATED_FLOORPLAN) \
	  > $(GENERATED_FLOORPLAN)/derivation.txt
	cat $(GENERATED_FLOORPLAN)/derivation.txt

layout-plan: $(GENERATED_FLOORPLAN)/floorplan.mk

# ----------------------------------------------------------------------------
# Netlist import
# ----------------------------------------------------------------------------
$(FLOW_RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(@D)
	cp $< $@

# The SDC is sourced from its own folder, which it reads its parts from
$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	echo "source $(FLOW_SDC)" > $@

# ----------------------------------------------------------------------------
# Stock flow stages
# ----------------------------------------------------------------------------
# Each stage starts again from the one before when its inputs or hooks
# change, since the stock flow itself does not watch the hooks.
FLOORPLAN_INPUTS = $(RUNTIME_VIEWS)/$(SRAM).lib $(RUNTIME_VIEWS)/$(SRAM).lef \
                   $(GENERATED_FLOORPLAN)/floorplan.mk \
                   $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc \
                   $(addprefix $(PROJECT_ROOT)/flow/,config.mk post_floorplan.tcl scan_swap.tcl pdn.tcl)
PLACE_INPUTS     = $(FLOW_RESULTS)/2_floorplan.odb \
                   $(addprefix $(PROJECT_ROOT)/flow/,scan_stitch.tcl padding.tcl)

CTS_INPUTS       = $(FLOW_RESULTS)/3_place.odb $(PROJECT_ROOT)/flow/post_cts.tcl \
                   $(addprefix $(PROJECT_ROOT)/constraints/,che_flow.sdc che_common.tcl che_ports.tcl)
GRT_INPUTS       = $(FLOW_RESULTS)/4_cts.odb $(PROJECT_ROOT)/flow/post_global_route.tcl
DRT_INPUTS       = $(FLOW_RESULTS)/5_1_grt.odb $(addprefix $(PROJECT_ROOT)/flow/,pre_detail_route.tcl decaps.tcl track_fill.tcl)
ECO_INPUTS       = $(FLOW_RESULTS)/5_2_route.odb $(addprefix $(PROJECT_ROOT)/flow/,route_eco.tcl decaps.tcl track_fill.tcl)
FINAL_INPUTS     = $(FLOW_RESULTS)/5_route.odb $(FILL_TECH) $(FILL_RULES) \
                   $(addprefix $(PROJECT_ROOT)/flow/,fill_margins.tcl post_density_fill.tcl track_fill.tcl)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOORPLAN_INPUTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	$(STOCK_FLOW) floorplan

$(FLOW_RESULTS)/3_place.odb: $(PLACE_INPUTS)
	rm -f $(FLOW_RESULTS)/3_*
	$(STOCK_FLOW) place

$(FLOW_RESULTS)/4_cts.odb: $(CTS_INPUTS)
	rm -f $(FLOW_RESULTS)/4_*
	$(STOCK_FLOW) cts

$(FLOW_RESULTS)/5_1_grt.odb: $(GRT_INPUTS)
	rm -f $(FLOW_RESULTS)/5_*
	$(STOCK_FLOW) grt

$(FLOW_RESULTS)/5_2_route.odb: $(DRT_INPUTS)
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.*
	$(STOCK_FLOW) $@

# The routed ECO runs ahead of the fillers, in their stage
$(FLOW_RESULTS)/5_route.odb: $(ECO_INPUTS)
	rm -f $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.*
	$(STOCK_FLOW) route

# The platform's settings name its own fill rules and layer map, so the
# run-time ones are given on the command line. The cells stream from the
# platform's GDS: the kit's and2_0 has a notch in its npc layer that breaks
# npc.2 beside a decap or another cell, which the platform's copy fills. The
# final views go first, so that a failed stage leaves none from an earlier
# layout.
$(FLOW_RESULTS)/6_final.gds: $(FINAL_INPUTS)
	rm -f $(FLOW_RESULTS)/6_* $(FINAL)/che.*
	$(STOCK_FLOW) FILL_CONFIG=$(FILL_RULES) KLAYOUT_TECH_FILE=$(FILL_TECH) finish

layout-floorplan: $(FLOW_RESULTS)/2_floorplan.odb

layout-place: $(FLOW_RESULTS)/3_place.odb

layout-cts: $(FLOW_RESULTS)/4_cts.odb

layout-grt: $(FLOW_RESULTS)/5_1_grt.odb

layout-route: $(FLOW_RESULTS)/5_route.odb

layout-final: $(FINAL)/che.def $(FINAL)/che.gds $(FINAL)/che.v

# ----------------------------------------------------------------------------
# Placed views
# ----------------------------------------------------------------------------
$(FLOW_RESULTS)/che_placed.def $(FLOW_RESULTS)/che_placed.v &: $(FLOW_RESULTS)/3_place.odb \
                                                              $(PROJECT_ROOT)/flow/placed_def.tcl
	PLACED_ODB=$< PLACED_DEF=$(FLOW_RESULTS)/che_placed.def PLACED_NETLIST=$(FLOW_RESULTS)/che_placed.v \
	  $(PINNED) $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) \
	  $(PROJECT_ROOT)/flow/placed_def.tcl > $(FLOW_LOGS)/che_placed_def.log 2>&1

placed-def: $(FLOW_RESULTS)/che_placed.def $(FLOW_RESULTS)/che_placed.v

placed-picture: $(FLOW_RESULTS)/che_placed.def
	PLACED_DEF=$< PICTURE_FOLDER=$(FLOW_REPORTS) SRAM_LEF=$(RUNTIME_VIEWS)/$(SRAM).lef \
	  QT_QPA_PLATFORM=offscreen $(PINNED) $(PICTURE_EXE) -no_init -threads $(THREADS) -gui \
	  -exit $(PROJECT_ROOT)/flow/placed_picture.tcl > $(FLOW_LOGS)/che_placed_picture.log 2>&1
	test -s $(FLOW_REPORTS)/che_placed.png

placed-congestion: $(FLOW_RESULTS)/3_place.odb
	PLACED_ODB=$< CONGESTION_REPORT=$(FLOW_REPORTS)/che_placed_congestion.rpt \
	  $(PINNED) $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) \
	  $(PROJECT_ROOT)/flow/placed_congestion.tcl > $(FLOW_LOGS)/che_placed_congestion.log 2>&1
	grep -i 'congestion\|overflow' $(FLOW_LOGS)/che_placed_congestion.log

placed-timing: $(FLOW_RESULTS)/3_place.odb
	PLACED_ODB=$< TIMING_SDC=$(TIMING_SDC) TIMING_REPORT=$(FLOW_REPORTS)/che_placed_timing.rpt \
	  SLOW_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(RUNTIME_VIEWS)/$(SRAM).lib" \
	  $(PINNED) $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) \
	  $(PROJECT_ROOT)/flow/placed_timing.tcl > $(FLOW_LOGS)/che_placed_timing.log 2>&1
	grep -A3 '^wns' $(FLOW_REPORTS)/che_placed_timing.rpt

CHECK_FLOORPLAN = $(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py \
                  --floorplan $(GENERATED_FLOORPLAN)/floorplan.json --pins $(PIN_ORDER) \
                  --config $(PROJECT_ROOT)/flow/config.mk --sram-lef $(RUNTIME_VIEWS)/$(SRAM).lef \
                  --netlist $(NETLIST) --middle-channel $(MIDDLE_CHANNEL)

placed-check: $(FLOW_RESULTS)/che_placed.def
	$(CHECK_FLOORPLAN) --def $< > $(FLOW_REPORTS)/che_floorplan_check.txt; \
	  status=$$?; cat $(FLOW_REPORTS)/che_floorplan_check.txt; exit $$status

# The same check must fail on the placed layout with one SRAM turned back
placed-check-turned: $(FLOW_RESULTS)/che_placed.def
	sed -f $(PROJECT_ROOT)/tests/cases/floorplan_turned_macro.sed $< > $(FLOW_RESULTS)/che_turned.def
	cmp -s $< $(FLOW_RESULTS)/che_turned.def && exit 1; \
	  $(CHECK_FLOORPLAN) --def $(FLOW_RESULTS)/che_turned.def > $(FLOW_REPORTS)/che_turned_check.txt; \
	  status=$$?; cat $(FLOW_REPORTS)/che_turned_check.txt; \
	  test $$status -ne 0 && grep -q '^FAIL macro placement' $(FLOW_REPORTS)/che_turned_check.txt

# And on the placed layout in a 3:2 die one row taller
placed-check-taller: $(FLOW_RESULTS)/che_placed.def
	awk -f $(PROJECT_ROOT)/tests/cases/floorplan_taller_die.awk $< > $(FLOW_RESULTS)/che_taller.def
	cmp -s $< $(FLOW_RESULTS)/che_taller.def && exit 1; \
	  $(CHECK_FLOORPLAN) --def $(FLOW_RESULTS)/che_taller.def > $(FLOW_REPORTS)/che_taller_check.txt; \
	  status=$$?; cat $(FLOW_REPORTS)/che_taller_check.txt; \
	  test $$status -ne 0 && grep -q '^FAIL die sizing' $(FLOW_REPORTS)/che_taller_check.txt \
	  && grep -q '^PASS die aspect' $(FLOW_REPORTS)/che_taller_check.txt

# ----------------------------------------------------------------------------
# Stage timing at both corners
# ----------------------------------------------------------------------------
KIT_LIBS     = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
STAGE_TIMING = TIMING_SDC=$(TIMING_SDC) \
               SLOW_LIBS="$(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(RUNTIME_VIEWS)/$(SRAM).lib" \
               FAST_LIBS="$(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(RUNTIME_VIEWS)/$(SRAM).lib" \
               $(PINNED) $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) $(PROJECT_ROOT)/flow/stage_timing.tcl

cts-timing: $(FLOW_RESULTS)/4_cts.odb $(PROJECT_ROOT)/flow/stage_timing.tcl
	STAGE_ODB=$< PARASITICS=estimated TIMING_REPORT=$(FLOW_REPORTS)/che_cts_timing.rpt \
	  $(STAGE_TIMING) > $(FLOW_LOGS)/che_cts_timing.log 2>&1
	head -3 $(FLOW_REPORTS)/che_cts_timing.rpt

route-timing: $(FLOW_RESULTS)/5_route.odb $(PROJECT_ROOT)/flow/stage_timing.tcl
	STAGE_ODB=$< PARASITICS=extracted TIMING_REPORT=$(FLOW_REPORTS)/che_route_timing.rpt \
	  $(STAGE_TIMING) > $(FLOW_LOGS)/che_route_timing.log 2>&1
	head -3 $(FLOW_REPORTS)/che_route_timing.rpt

# ----------------------------------------------------------------------------
# Final views for sign-off
# ----------------------------------------------------------------------------
# The pin shapes are drawn on their metal here, so that sign-off's DRC and
# LVS read the same GDS that the hand-off copies.
$(FINAL)/che.def $(FINAL)/che.gds $(FINAL)/che.v &: $(FLOW_RESULTS)/6_final.gds \
                                                   $(PROJECT_ROOT)/flow/final_netlist.tcl \
                                                   $(PROJECT_ROOT)/flow/pin_shapes.py
	mkdir -p $(FINAL)
	cp $(FLOW_RESULTS)/6_final.def $(FINAL)/che.def
	$(KLAYOUT_PY) $(PROJECT_ROOT)/flow/pin_shapes.py --macro $(SRAM) $(FLOW_RESULTS)/6_final.gds $(FINAL)/che.gds \
	  > $(FLOW_LOGS)/che_pin_shapes.log 2>&1 || { rm -f $(FINAL)/che.gds; cat $(FLOW_LOGS)/che_pin_shapes.log; exit 1; }
	cat $(FLOW_LOGS)/che_pin_shapes.log
	FINAL_ODB=$(FLOW_RESULTS)/6_final.odb FINAL_NETLIST=$(FINAL)/che.v \
	  $(PINNED) $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) \
	  $(PROJECT_ROOT)/flow/final_netlist.tcl > $(FLOW_LOGS)/che_final_netlist.log 2>&1

$(FINAL)/che.png: $(FINAL)/che.def $(PROJECT_ROOT)/flow/final_picture.tcl
	FINAL_DEF=$< FINAL_PICTURE=$@ SRAM_LEF=$(RUNTIME_VIEWS)/$(SRAM).lef \
	  QT_QPA_PLATFORM=offscreen $(PINNED) $(PICTURE_EXE) -no_init -threads $(THREADS) -gui \
	  -exit $(PROJECT_ROOT)/flow/final_picture.tcl > $(FLOW_LOGS)/che_final_picture.log 2>&1
	test -s $@

layout-picture: $(FINAL)/che.png

# ----------------------------------------------------------------------------
# Own figures of the routed design
# ----------------------------------------------------------------------------
KIT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
           $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(RUNTIME_VIEWS)/$(SRAM).lef

final-utilization: $(FINAL)/che.def
	$(PYTHON) $(PROJECT_ROOT)/scripts/utilization.py --def $< --lef $(KIT_LEFS) \
	  > $(FLOW_REPORTS)/che_utilization.txt; status=$$?; cat $(FLOW_REPORTS)/che_utilization.txt; exit $$status

CLOCK_TREE = LEFS="$(KIT_LEFS)" ROUTED_DEF=$(FINAL)/che.def SPEF=$(FLOW_RESULTS)/6_final.spef \
             TIMING_SDC=$(TIMING_SDC) $(PINNED) $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) \
             $(PROJECT_ROOT)/scripts/clock_tree.tcl

final-clocks: $(FINAL)/che.def
	CORNER=slow CORNER_LIBS="$(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(RUNTIME_VIEWS)/$(SRAM).lib" \
	  $(CLOCK_TREE) > $(FLOW_LOGS)/che_clocks_slow.log 2>&1 || { tail -3 $(FLOW_LOGS)/che_clocks_slow.log; exit 1; }
	CORNER=fast CORNER_LIBS="$(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(RUNTIME_VIEWS)/$(SRAM).lib" \
	  $(CLOCK_TREE) > $(FLOW_LOGS)/che_clocks_fast.log 2>&1 || { tail -3 $(FLOW_LOGS)/che_clocks_fast.log; exit 1; }
	grep -h '^corner ' $(FLOW_LOGS)/che_clocks_slow.log > $(FLOW_REPORTS)/che_clocks.txt
	grep -h '^\(slow\|fast\) ' $(FLOW_LOGS)/che_clocks_slow.log $(FLOW_LOGS)/che_clocks_fast.log \
	  >> $(FLOW_REPORTS)/che_clocks.txt
	cat $(FLOW_REPORTS)/che_clocks.txt

# Windows of the kit's density rules, which sign-off's whole-die deck leaves
# out, over the spine apart from those over the SRAMs
final-density: $(FINAL)/che.gds $(PROJECT_ROOT)/scripts/density.py
	$(PINNED) $(PYTHON) $(PROJECT_ROOT)/scripts/density.py $< --threads $(THREADS) --macro $(SRAM) \
	  --windows $(FLOW_REPORTS)/che_density.tsv > $(FLOW_REPORTS)/che_density.txt; \
	  status=$$?; cat $(FLOW_REPORTS)/che_density.txt; exit $$status

# Fill against the kit's width, spacing and area rules, which sign-off's
# KLayout deck does not read and its Magic rules do not finish on this die
final-fill-check: $(FINAL)/che.gds $(PROJECT_ROOT)/scripts/fill_check.py
	$(PINNED) $(PYTHON) $(PROJECT_ROOT)/scripts/fill_check.py $< --threads $(THREADS) \
	  --report $(FLOW_REPORTS)/che_fill_markers.txt > $(FLOW_REPORTS)/che_fill_check.txt; \
	  status=$$?; cat $(FLOW_REPORTS)/che_fill_check.txt; exit $$status

# Slack with the metal fill extracted as grounded metal, at the slow corner
# with maximum RC and the fast one with minimum RC, in both modes. Sign-off's
# extraction leaves the fill out, so this stands in for it.
RCX_DIR      = $(PDK_ROOT)/sky130A/libs.tech/openlane
FILL_TIMING  = $(FLOW_REPORTS)/fill_timing
FILL_SESSIONS = $(foreach corner,slow fast,$(foreach mode,func shift,$(FILL_TIMING)/$(corner)_$(mode).log))

slow_LIB   = $(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
fast_LIB   = $(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
slow_RULES = $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
fast_RULES = $(RCX_DIR)/rules.openrcx.sky130A.min.calibre

$(FILL_TIMING)/%.log: $(FINAL)/che.def $(PROJECT_ROOT)/flow/fill_timing.tcl
	mkdir -p $(@D)
	corner=$(word 1,$(subst _, ,$*)); mode=$(word 2,$(subst _, ,$*)); \
	FILL_TIMING_LIBS="$$( [ $$corner = slow ] && echo $(slow_LIB) || echo $(fast_LIB) ) $(RUNTIME_VIEWS)/$(SRAM).lib" \
	FILL_TIMING_RULES=$$( [ $$corner = slow ] && echo $(slow_RULES) || echo $(fast_RULES) ) \
	FILL_TIMING_LEFS="$(KIT_LEFS)" FILL_TIMING_DEF=$< FILL_TIMING_WITH_FILL=1 FILL_TIMING_SPEF=$(@D)/$*.spef \
	FILL_TIMING_SDC=$(PROJECT_ROOT)/constraints/che_$$mode.sdc FILL_TIMING_NAME=$* \
	  $(PINNED) $(EXTRACT_EXE) -exit -no_init -threads $(THREADS) $(PROJECT_ROOT)/flow/fill_timing.tcl > $@.part 2>&1 \
	  || { tail -5 $@.part; exit 1; }
	mv $@.part $@

final-fill-timing: $(FILL_SESSIONS) $(PROJECT_ROOT)/scripts/fill_timing_summary.py
	$(PYTHON) $(PROJECT_ROOT)/scripts/fill_timing_summary.py $(FILL_SESSIONS) > $(FILL_TIMING)/summary.txt; \
	  status=$$?; cat $(FILL_TIMING)/summary.txt; exit $$status

# ----------------------------------------------------------------------------
# Clean
# ----------------------------------------------------------------------------
layout-clean:
	rm -rf $(FLOW_WORK) $(FINAL)
