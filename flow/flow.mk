# ============================================================================
# flow.mk   Layout targets of che
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

include $(PROJECT_ROOT)/flow/content.mk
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
$(RUNTIME_VIEWS)/$(SRAM).lib: $(RUNTIME_VIEWS)/inputs/$(SRAM).lib
	$(PYTHON) $(PROJECT_ROOT)/scripts/sram_liberty.py $@

$(RUNTIME_VIEWS)/inputs/$(SRAM).lib: $(PROJECT_ROOT)/scripts/sram_liberty.py $(KIT_SRAMS)/lib/$(SRAM)_TT_1p8V_25C.lib FORCE
	$(call inputs)

# Every input pin gets an antenna gate area, and the count is checked
KIT_SRAM_LEF = $(KIT_SRAMS)/lef/$(SRAM).lef

$(RUNTIME_VIEWS)/$(SRAM).lef: $(RUNTIME_VIEWS)/inputs/$(SRAM).lef
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $(KIT_SRAM_LEF) > $@.part
	test $$(grep -c 'ANTENNAGATEAREA' $@.part) -eq $$(grep -c 'DIRECTION INPUT' $(KIT_SRAM_LEF))
	mv $@.part $@

$(RUNTIME_VIEWS)/inputs/$(SRAM).lef: $(KIT_SRAM_LEF) FORCE
	$(call inputs)

# Fill shapes stream to the kit's fill layers (datatype 28), which the
# platform's layer map lacks
PLATFORM_TECH = $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
FILL_TECH     = $(RUNTIME_VIEWS)/sky130hd_fill.lyt
FILL_RULES    = $(RUNTIME_VIEWS)/fill.json

$(FILL_TECH): $(RUNTIME_VIEWS)/inputs/$(notdir $(FILL_TECH))
	sed -e "s|'li1.drawing : 67/20';|&'li1.FILL : 56/28';|" \
	    -e "s|'met1.drawing : 68/20';|&'met1.FILL : 36/28';|" \
	    -e "s|'met2.drawing : 69/20';|&'met2.FILL : 41/28';|" \
	    -e "s|'met3.drawing : 70/20';|&'met3.FILL : 34/28';|" \
	    -e "s|'met4.drawing : 71/20';|&'met4.FILL : 51/28';|" \
	    -e "s|'met5.drawing : 72/20';|&'met5.FILL : 59/28';|" $(PLATFORM_TECH) > $@.part
	test $$(grep -o "'\(li1\|met[1-5]\).FILL : [0-9]*/28'" $@.part | wc -l) -eq 6
	mv $@.part $@

$(RUNTIME_VIEWS)/inputs/$(notdir $(FILL_TECH)): $(PLATFORM_TECH) FORCE
	$(call inputs)

$(FILL_RULES): $(RUNTIME_VIEWS)/inputs/$(notdir $(FILL_RULES))
	$(PYTHON) $(PROJECT_ROOT)/flow/fill_rules.py $@

$(RUNTIME_VIEWS)/inputs/$(notdir $(FILL_RULES)): $(PROJECT_ROOT)/flow/fill_rules.py FORCE
	$(call inputs)

layout-views: $(RUNTIME_VIEWS)/$(SRAM).lib $(RUNTIME_VIEWS)/$(SRAM).lef $(FILL_TECH) $(FILL_RULES)

# ----------------------------------------------------------------------------
# Floorplan plan
# ----------------------------------------------------------------------------
FLOORPLAN_FILES = $(addprefix $(GENERATED_FLOORPLAN)/,floorplan.mk macros.tcl pins.tcl regions.tcl floorplan.json)

$(FLOORPLAN_FILES) &: $(GENERATED_FLOORPLAN)/inputs/floorplan
	$(PYTHON) $(PROJECT_ROOT)/flow/floorplan.py --netlist $(NETLIST) --pins $(PIN_ORDER) \
	  $(if $(CELL_AREA),--area $(CELL_AREA)) $(if $(MIDDLE_CHANNEL),--middle-channel $(MIDDLE_CHANNEL)) \
	  --output $(GENERATED_FLOORPLAN) \
	  > $(GENERATED_FLOORPLAN)/derivation.txt
	cat $(GENERATED_FLOORPLAN)/derivation.txt

$(GENERATED_FLOORPLAN)/inputs/floorplan: $(PROJECT_ROOT)/flow/floorplan.py $(PIN_ORDER) $(NETLIST) FORCE
	$(call inputs,CELL_AREA MIDDLE_CHANNEL)

layout-plan: $(GENERATED_FLOORPLAN)/floorplan.mk

# ----------------------------------------------------------------------------
# Netlist import
# ----------------------------------------------------------------------------
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_RESULTS)/inputs/1_2_yosys.v
	cp $(NETLIST) $@

$(FLOW_RESULTS)/inputs/1_2_yosys.v: $(NETLIST) FORCE
	$(call inputs)

# The SDC is sourced from its own folder, which it reads its parts from.
# Its parts are judged by the stages that read them.
$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_RESULTS)/inputs/1_2_yosys.sdc
	echo "source $(FLOW_SDC)" > $@

$(FLOW_RESULTS)/inputs/1_2_yosys.sdc: FORCE
	$(call inputs,FLOW_SDC)

# ----------------------------------------------------------------------------
# Stock flow stages
# ----------------------------------------------------------------------------
# Every stage reads the flow settings, the floorplan's settings and the
# run-time views, and hashes the hooks that it runs itself.
FLOW_CONSTRAINTS = $(FLOW_SDC) $(addprefix $(PROJECT_ROOT)/constraints/,che_common.tcl che_ports.tcl)
PADDING          = $(PROJECT_ROOT)/flow/padding.tcl $(ROUTE_LAYER_HOOK)
STOCK_INPUTS     = $(PROJECT_ROOT)/flow/config.mk $(GENERATED_FLOORPLAN)/floorplan.mk \
                   $(RUNTIME_VIEWS)/$(SRAM).lib $(RUNTIME_VIEWS)/$(SRAM).lef

FLOORPLAN_INPUTS = $(STOCK_INPUTS) $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_CONSTRAINTS) \
                   $(addprefix $(GENERATED_FLOORPLAN)/,macros.tcl regions.tcl) \
                   $(addprefix $(PROJECT_ROOT)/flow/,post_floorplan.tcl scan_swap.tcl pdn.tcl)
PLACE_INPUTS     = $(STOCK_INPUTS) $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc \
                   $(GENERATED_FLOORPLAN)/pins.tcl $(PADDING) $(PROJECT_ROOT)/flow/scan_stitch.tcl
CTS_INPUTS       = $(STOCK_INPUTS) $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_CONSTRAINTS) \
                   $(PADDING) $(PROJECT_ROOT)/flow/post_cts.tcl
GRT_INPUTS       = $(STOCK_INPUTS) $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc \
                   $(PADDING) $(PROJECT_ROOT)/flow/post_global_route.tcl
DRT_INPUTS       = $(STOCK_INPUTS) $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc \
                   $(addprefix $(PROJECT_ROOT)/flow/,pre_detail_route.tcl spares.tcl decaps.tcl track_fill.tcl)
ROUTE_INPUTS     = $(STOCK_INPUTS) $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_CONSTRAINTS) \
                   $(addprefix $(PROJECT_ROOT)/flow/,route_eco.tcl decaps.tcl track_fill.tcl)
FINAL_INPUTS     = $(STOCK_INPUTS) $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc \
                   $(FILL_TECH) $(FILL_RULES) $(CELL_GDS) \
                   $(addprefix $(PROJECT_ROOT)/flow/,fill_margins.tcl post_density_fill.tcl track_fill.tcl)

# A stage removes its own results and runs alone. The stock flow is told
# that the results it starts from are current (-o), since its own rules
# would go back as far as the floorplan for a hook or view that is newer.
# words: stock flow target, results it starts from
stock_stage = $(STOCK_FLOW) $(addprefix -o $(FLOW_RESULTS)/,$(2)) $(1)

$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc &: $(FLOW_RESULTS)/inputs/2_floorplan
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/2_*
	$(call stock_stage,floorplan)

$(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc &: $(FLOW_RESULTS)/inputs/3_place
	rm -f $(FLOW_RESULTS)/3_*
	$(call stock_stage,place,2_floorplan.odb 2_floorplan.sdc)

$(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc &: $(FLOW_RESULTS)/inputs/4_cts
	rm -f $(FLOW_RESULTS)/4_*
	$(call stock_stage,cts,3_place.odb 3_place.sdc)

$(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc &: $(FLOW_RESULTS)/inputs/5_1_grt
	rm -f $(FLOW_RESULTS)/5_1_*
	$(call stock_stage,grt,4_cts.odb 4_cts.sdc)

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/inputs/5_2_route
	rm -f $(FLOW_RESULTS)/5_2_*
	$(call stock_stage,$@,5_1_grt.odb 5_1_grt.sdc)

# The routed ECO runs ahead of the fillers, in their stage
$(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc &: $(FLOW_RESULTS)/inputs/5_route
	rm -f $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.*
	$(call stock_stage,route,5_2_route.odb 5_1_grt.odb 5_1_grt.sdc)

# Records of the stages up to routing
STOCK_RECORDS = $(addprefix $(FLOW_RESULTS)/inputs/,2_floorplan 3_place 4_cts 5_1_grt 5_2_route 5_route)

$(FLOW_RESULTS)/inputs/2_floorplan: $(FLOORPLAN_INPUTS)
$(FLOW_RESULTS)/inputs/3_place:     $(PLACE_INPUTS)
$(FLOW_RESULTS)/inputs/4_cts:       $(CTS_INPUTS)
$(FLOW_RESULTS)/inputs/5_1_grt:     $(GRT_INPUTS)
$(FLOW_RESULTS)/inputs/5_2_route:   $(DRT_INPUTS)
$(FLOW_RESULTS)/inputs/5_route:     $(ROUTE_INPUTS)

$(STOCK_RECORDS): FORCE
	$(call inputs,OPENROAD_EXE THREADS,STOCK_FLOW)

# The platform's settings name its own fill rules, layer map and cell GDS,
# so the run-time ones are given on the command line. The cells stream from
# the kit's own GDS, since Magic's rules find licon.8a faults in some of the
# platform's copies; the decap step keeps decaps off the npc notch of the
# kit's and2_0. The final views go first, so that a failed stage leaves none
# from an earlier layout.
CELL_GDS       = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(KIT_SRAMS)/gds/$(SRAM).gds
FINISH_OPTIONS = FILL_CONFIG=$(FILL_RULES) KLAYOUT_TECH_FILE=$(FILL_TECH) GDS_FILES="$(CELL_GDS)"
FINAL_RESULTS  = $(addprefix $(FLOW_RESULTS)/6_final.,gds def odb v spef)

$(FINAL_RESULTS) &: $(FLOW_RESULTS)/inputs/6_final
	rm -f $(FLOW_RESULTS)/6_* $(FINAL)/che.*
	$(call stock_stage,$(FINISH_OPTIONS) finish,5_route.odb 5_route.sdc)

$(FLOW_RESULTS)/inputs/6_final: $(FINAL_INPUTS) FORCE
	$(call inputs,OPENROAD_EXE THREADS,STOCK_FLOW FINISH_OPTIONS)

layout-floorplan: $(FLOW_RESULTS)/2_floorplan.odb

layout-place: $(FLOW_RESULTS)/3_place.odb

layout-cts: $(FLOW_RESULTS)/4_cts.odb

layout-grt: $(FLOW_RESULTS)/5_1_grt.odb

layout-route: $(FLOW_RESULTS)/5_route.odb

layout-final: $(FINAL)/che.def $(FINAL)/che.gds $(FINAL)/che.v

# ----------------------------------------------------------------------------
# Placed views
# ----------------------------------------------------------------------------
$(FLOW_RESULTS)/che_placed.def $(FLOW_RESULTS)/che_placed.v &: $(FLOW_RESULTS)/inputs/che_placed
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb PLACED_DEF=$(FLOW_RESULTS)/che_placed.def PLACED_NETLIST=$(FLOW_RESULTS)/che_placed.v \
	  $(PINNED) $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) \
	  $(PROJECT_ROOT)/flow/placed_def.tcl > $(FLOW_LOGS)/che_placed_def.log 2>&1

$(FLOW_RESULTS)/inputs/che_placed: $(FLOW_RESULTS)/3_place.odb $(PROJECT_ROOT)/flow/placed_def.tcl FORCE
	$(call inputs,OPENROAD_EXE)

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

cts-timing: $(FLOW_RESULTS)/4_cts.odb
	STAGE_ODB=$< PARASITICS=estimated TIMING_REPORT=$(FLOW_REPORTS)/che_cts_timing.rpt \
	  $(STAGE_TIMING) > $(FLOW_LOGS)/che_cts_timing.log 2>&1
	head -3 $(FLOW_REPORTS)/che_cts_timing.rpt

route-timing: $(FLOW_RESULTS)/5_route.odb
	STAGE_ODB=$< PARASITICS=extracted TIMING_REPORT=$(FLOW_REPORTS)/che_route_timing.rpt \
	  $(STAGE_TIMING) > $(FLOW_LOGS)/che_route_timing.log 2>&1
	head -3 $(FLOW_REPORTS)/che_route_timing.rpt

# ----------------------------------------------------------------------------
# Final views for sign-off
# ----------------------------------------------------------------------------
# The pin shapes are drawn on their metal here, so that sign-off's DRC and
# LVS read the same GDS that the hand-off copies.
$(FINAL)/che.def $(FINAL)/che.gds $(FINAL)/che.v &: $(FINAL)/inputs/che
	cp $(FLOW_RESULTS)/6_final.def $(FINAL)/che.def
	$(KLAYOUT_PY) $(PROJECT_ROOT)/flow/pin_shapes.py --macro $(SRAM) $(FLOW_RESULTS)/6_final.gds $(FINAL)/che.gds \
	  > $(FLOW_LOGS)/che_pin_shapes.log 2>&1 || { rm -f $(FINAL)/che.gds; cat $(FLOW_LOGS)/che_pin_shapes.log; exit 1; }
	cat $(FLOW_LOGS)/che_pin_shapes.log
	FINAL_ODB=$(FLOW_RESULTS)/6_final.odb FINAL_NETLIST=$(FINAL)/che.v \
	  $(PINNED) $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) \
	  $(PROJECT_ROOT)/flow/final_netlist.tcl > $(FLOW_LOGS)/che_final_netlist.log 2>&1

$(FINAL)/inputs/che: $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.odb \
                     $(addprefix $(PROJECT_ROOT)/flow/,final_netlist.tcl pin_shapes.py) FORCE
	$(call inputs,OPENROAD_EXE KLAYOUT_PY)

$(FINAL)/che.png: $(FINAL)/inputs/che.png
	FINAL_DEF=$(FINAL)/che.def FINAL_PICTURE=$@ SRAM_LEF=$(RUNTIME_VIEWS)/$(SRAM).lef \
	  QT_QPA_PLATFORM=offscreen $(PINNED) $(PICTURE_EXE) -no_init -threads $(THREADS) -gui \
	  -exit $(PROJECT_ROOT)/flow/final_picture.tcl > $(FLOW_LOGS)/che_final_picture.log 2>&1
	test -s $@

$(FINAL)/inputs/che.png: $(FINAL)/che.def $(RUNTIME_VIEWS)/$(SRAM).lef $(PROJECT_ROOT)/flow/final_picture.tcl FORCE
	$(call inputs,PICTURE_EXE)

layout-picture: $(FINAL)/che.png

# ----------------------------------------------------------------------------
# Own figures of the routed design
# ----------------------------------------------------------------------------
KIT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
           $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(RUNTIME_VIEWS)/$(SRAM).lef

# The revision's figures use the same recipes on its own layout.
# words: routed DEF, reports folder
define utilization
	$(PYTHON) $(PROJECT_ROOT)/scripts/utilization.py --def $(1) --lef $(KIT_LEFS) \
	  > $(2)/che_utilization.txt; status=$$?; cat $(2)/che_utilization.txt; exit $$status
endef

# words: routed DEF, SPEF, reports folder, logs folder
CLOCK_TREE = LEFS="$(KIT_LEFS)" ROUTED_DEF=$(1) SPEF=$(2) \
             TIMING_SDC=$(TIMING_SDC) $(PINNED) $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) \
             $(PROJECT_ROOT)/scripts/clock_tree.tcl

define clock_figures
	CORNER=slow CORNER_LIBS="$(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(RUNTIME_VIEWS)/$(SRAM).lib" \
	  $(call CLOCK_TREE,$(1),$(2)) > $(4)/che_clocks_slow.log 2>&1 || { tail -3 $(4)/che_clocks_slow.log; exit 1; }
	CORNER=fast CORNER_LIBS="$(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(RUNTIME_VIEWS)/$(SRAM).lib" \
	  $(call CLOCK_TREE,$(1),$(2)) > $(4)/che_clocks_fast.log 2>&1 || { tail -3 $(4)/che_clocks_fast.log; exit 1; }
	grep -h '^corner ' $(4)/che_clocks_slow.log > $(3)/che_clocks.txt
	grep -h '^\(slow\|fast\) ' $(4)/che_clocks_slow.log $(4)/che_clocks_fast.log >> $(3)/che_clocks.txt
	cat $(3)/che_clocks.txt
endef

final-utilization: $(FINAL)/che.def
	$(call utilization,$<,$(FLOW_REPORTS))

final-clocks: $(FINAL)/che.def
	$(call clock_figures,$<,$(FLOW_RESULTS)/6_final.spef,$(FLOW_REPORTS),$(FLOW_LOGS))

# Windows of the kit's density rules, which sign-off's whole-die deck leaves
# out, over the spine apart from those over the SRAMs
# words: GDS, reports folder
define density_windows
	$(PINNED) $(PYTHON) $(PROJECT_ROOT)/scripts/density.py $(1) --threads $(THREADS) --macro $(SRAM) \
	  --windows $(2)/che_density.tsv > $(2)/che_density.txt; \
	  status=$$?; cat $(2)/che_density.txt; exit $$status
endef

# Fill against the kit's width, spacing and area rules, which sign-off's
# KLayout deck does not read and its Magic rules do not finish on this die
# words: GDS, reports folder
define fill_rules
	$(PINNED) $(PYTHON) $(PROJECT_ROOT)/scripts/fill_check.py $(1) --threads $(THREADS) \
	  --report $(2)/che_fill_markers.txt > $(2)/che_fill_check.txt; \
	  status=$$?; cat $(2)/che_fill_check.txt; exit $$status
endef

# Slack with the metal fill extracted as grounded metal, at the slow corner
# with maximum RC and the fast one with minimum RC, in both modes. Sign-off's
# extraction leaves the fill out, so this stands in for it.
RCX_DIR    = $(PDK_ROOT)/sky130A/libs.tech/openlane
slow_LIB   = $(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
fast_LIB   = $(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
slow_RULES = $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
fast_RULES = $(RCX_DIR)/rules.openrcx.sky130A.min.calibre

# words: routed DEF, reports folder, corner, mode
define fill_session
	FILL_TIMING_LIBS="$($(3)_LIB) $(RUNTIME_VIEWS)/$(SRAM).lib" FILL_TIMING_RULES=$($(3)_RULES) \
	FILL_TIMING_LEFS="$(KIT_LEFS)" FILL_TIMING_DEF=$(1) FILL_TIMING_WITH_FILL=1 \
	FILL_TIMING_SPEF=$(2)/fill_timing/$(3)_$(4).spef FILL_TIMING_SDC=$(PROJECT_ROOT)/constraints/che_$(4).sdc \
	FILL_TIMING_NAME=$(3)_$(4) $(PINNED) $(EXTRACT_EXE) -exit -no_init -threads $(THREADS) \
	  $(PROJECT_ROOT)/flow/fill_timing.tcl > $(2)/fill_timing/$(3)_$(4).log 2>&1 \
	  || { tail -5 $(2)/fill_timing/$(3)_$(4).log; exit 1; }

endef

# words: routed DEF, reports folder
define fill_timing
	rm -rf $(2)/fill_timing
	mkdir -p $(2)/fill_timing
	$(foreach corner,slow fast,$(foreach mode,func shift,$(call fill_session,$(1),$(2),$(corner),$(mode))))
	$(PYTHON) $(PROJECT_ROOT)/scripts/fill_timing_summary.py $(2)/fill_timing/*.log > $(2)/fill_timing/summary.txt; \
	  status=$$?; cat $(2)/fill_timing/summary.txt; exit $$status
endef

final-density: $(FINAL)/che.gds
	$(call density_windows,$<,$(FLOW_REPORTS))

final-fill-check: $(FINAL)/che.gds
	$(call fill_rules,$<,$(FLOW_REPORTS))

final-fill-timing: $(FINAL)/che.def
	$(call fill_timing,$<,$(FLOW_REPORTS))

# ----------------------------------------------------------------------------
# Clean
# ----------------------------------------------------------------------------
layout-clean:
	rm -rf $(FLOW_WORK) $(FINAL)
