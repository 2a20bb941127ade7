# ============================================================================
# config.mk   Layout flow settings of che
# ============================================================================

PROJECT_ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK           ?= $(PROJECT_ROOT)/build/che/flow
GENERATED_FLOORPLAN ?= $(FLOW_WORK)/floorplan
RUNTIME_VIEWS       ?= $(FLOW_WORK)/views
NETLIST             ?= $(PROJECT_ROOT)/build/che/synth/che.v
FLOW_SDC            ?= $(PROJECT_ROOT)/constraints/che_flow.sdc
SRAM                 = sky130_sram_2kbyte_1rw1r_32x512_8
KIT_CELLS            = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
KIT_SRAMS            = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

export GENERATED_FLOORPLAN
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = che
export DESIGN_NICKNAME = che
export PLATFORM        = sky130hd
export VERILOG_FILES   = $(NETLIST)
export SDC_FILE        = $(FLOW_SDC)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The SRAM's Liberty copy has no 0.04 ns pin slew limit, and its LEF copy
# gives each input an antenna gate area, both made at run time.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(RUNTIME_VIEWS)/$(SRAM).lib
export FAST_LIB_FILES  = $(KIT_CELLS)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(RUNTIME_VIEWS)/$(SRAM).lib
export ADDITIONAL_LIBS = $(RUNTIME_VIEWS)/$(SRAM).lib
export ADDITIONAL_LEFS = $(RUNTIME_VIEWS)/$(SRAM).lef
export ADDITIONAL_GDS  = $(KIT_SRAMS)/gds/$(SRAM).gds

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Die, core, macro rows, channel blockages, pins and regions come from
# floorplan.py, which derives them from the synthesized cell area.
-include $(GENERATED_FLOORPLAN)/floorplan.mk

# A macro pin's wire leaves the edge within one global-route tile before it
# turns, so cells keep one tile (6.9 um) off the macros. The kit's 40 um
# would take most of the middle channel and a fifth of the spine.
export MACRO_PLACE_HALO     = 6.9 6.9
export MACRO_PLACEMENT_TCL  = $(GENERATED_FLOORPLAN)/macros.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/post_floorplan.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/pdn.tcl
export PWR_NETS_VOLTAGES    = VPWR 1.8
export GND_NETS_VOLTAGES    = VGND 0.0

# ----------------------------------------------------------------------------
# Place
# ----------------------------------------------------------------------------
# Scan twins, taps and the floorplan's repair fill some 60 % of the free
# rows, so the target density follows that bound with a fifth of the rest.
export PLACE_DENSITY_LB_ADDON             = 0.20

# The placer's own repair passes, run while cells are still spreading, left
# some 12,700 buffers (seven points of density) on wires that later moved.
# Repair after placement sizes the wires as they end up.
export GPL_KEEP_OVERFLOW                  = 0

# The spine's arithmetic packs more pins than its met2 tracks reach: at
# global route some 150 gcell edges there ran one track into the routing
# reserve. A site of room on each side while cells spread left under 30.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1

export POST_GLOBAL_PLACE_SKIP_IO_TCL      = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL               = $(GENERATED_FLOORPLAN)/pins.tcl
export PRE_DETAIL_PLACE_TCL               = $(FLOW_SCRIPTS)/padding.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Port budgets count from the tree's mean arrival, which exists only once
# the tree is built. Repair therefore waits for the hook, which reads the
# flow SDC again with the tree marked as built.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/padding.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export CHE_FLOW_SDC           = $(FLOW_SDC)

# ----------------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------------
export SETUP_SLACK_MARGIN     = 0.10
export HOLD_SLACK_MARGIN      = 0.10

# The fill stage, which runs the routed repair, is not given the stock margins.
export CHE_SETUP_MARGIN       = $(SETUP_SLACK_MARGIN)
export CHE_HOLD_MARGIN        = $(HOLD_SLACK_MARGIN)

# Estimated wires came out up to a quarter slower once routed and extracted,
# which put nets repaired to the exact 0.5 ns limit over it.
export SLEW_MARGIN            = 25
export CAP_MARGIN             = 20

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/padding.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/post_global_route.tcl
export MIN_ROUTING_LAYER      = met1
export MIN_CLK_ROUTING_LAYER  = met3
export MAX_ROUTING_LAYER      = met4

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------
# Decap cells take the free sites before the router runs, so that it routes
# round them, and the fillers close the gaps that are left.
export PRE_DETAIL_ROUTE_TCL         = $(FLOW_SCRIPTS)/pre_detail_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export PRE_FILLCELL_TCL             = $(FLOW_SCRIPTS)/route_eco.tcl

# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------
# The rules and the layer map that streams the fill are run-time files,
# given to the finishing stage by flow.mk. The stage's own fill covers met5,
# and li1 and met1 to met4 get bars on their tracks after it.
export USE_FILL                     = 1
export PRE_DENSITY_FILL_TCL         = $(FLOW_SCRIPTS)/fill_margins.tcl
export POST_DENSITY_FILL_TCL        = $(FLOW_SCRIPTS)/post_density_fill.tcl
