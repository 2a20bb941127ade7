# ============================================================================
# handoff.mk   Hand-off views of each revision
# ============================================================================

# Kit views, run-time SRAM views and pinning come from flow.mk, which is
# included first.
HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

include $(HANDOFF_ROOT)/flow/content.mk
-include $(HANDOFF_ROOT)/tools/handoff.mk

REVISIONS    ?= che che-eco
REVISION     ?= che
VIEWS_EXE    ?= $(shell command -v openroad)
EXTRACT_EXE  ?= $(shell command -v openroad)

LAYOUT       = build/$(REVISION)/final
HANDOFF      = $(HANDOFF_ROOT)/build/handoff/$(REVISION)
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_IN   = $(HANDOFF_WORK)/inputs
HANDOFF_RC   = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Sign-off extracts the slow corner with maximum RC and the fast corner with
# minimum RC, from the kit's rules. The SRAM has a typical view only, which
# serves at every corner.
CORNER_NAMES         = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RC_ss_100C_1v60      = max
RC_tt_025C_1v80      = nom
RC_ff_n40C_1v95      = min

HANDOFF_LIBERTY  = $(foreach corner,$(CORNER_NAMES),$(HANDOFF)/che_$(corner).lib)
HANDOFF_SPEF     = $(foreach corner,$(CORNER_NAMES),$(HANDOFF)/che_$(corner).spef)
HANDOFF_SDC      = $(addprefix $(HANDOFF)/sdc/,che_func.sdc che_shift.sdc)
HANDOFF_ARRIVALS = $(foreach corner,$(CORNER_NAMES),$(HANDOFF_WORK)/arrivals_$(corner).tsv)
CONSTRAINTS      = $(addprefix $(HANDOFF_ROOT)/constraints/,che_func.sdc che_shift.sdc che_common.tcl che_ports.tcl)
HANDOFF_ALL      = $(HANDOFF)/che.gds $(HANDOFF)/che.lef $(HANDOFF)/che.v $(HANDOFF)/che_pg.v \
                   $(HANDOFF_LIBERTY) $(HANDOFF_SPEF) $(HANDOFF)/che.pins $(HANDOFF_SDC)

.PHONY: handoff handoff-views handoff-check handoff-check-bad integration-figures

# ----------------------------------------------------------------------------
# Every revision
# ----------------------------------------------------------------------------
# Each revision is tried, and the target fails if any of them did.
handoff:
	@failed=""; \
	for revision in $(REVISIONS); do \
	  $(MAKE) --no-print-directory handoff-views handoff-check-bad REVISION=$$revision || failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "hand-off views failed for:$$failed"; exit 1; fi

handoff-views: $(HANDOFF)/views.txt

# ----------------------------------------------------------------------------
# Routed layout of the revision
# ----------------------------------------------------------------------------
# The layout is named from the project's root, not by the absolute path of
# the layout targets, so the views never start a layout run. A revision
# without its final layout stops here.
build/%/final/che.def build/%/final/che.gds:
	@echo "revision $*: no routed layout, $@ is missing"; exit 1

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The flow draws the pin shapes into the final GDS, which sign-off's DRC
# and LVS read. The hand-off takes that file as it is.
$(HANDOFF)/che.gds: $(HANDOFF_IN)/che.gds
	cp $(LAYOUT)/che.gds $@
	cmp $(LAYOUT)/che.gds $@
	sha256sum $(LAYOUT)/che.gds $@

$(HANDOFF_IN)/che.gds: $(LAYOUT)/che.gds FORCE
	$(call inputs)

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------
$(HANDOFF)/che.lef $(HANDOFF)/che.v $(HANDOFF)/che_pg.v &: $(HANDOFF_IN)/che.lef
	rm -f $(HANDOFF)/che.lef $(HANDOFF)/che.v $(HANDOFF)/che_pg.v
	HANDOFF_LEFS="$(KIT_LEFS)" HANDOFF_DEF=$(LAYOUT)/che.def HANDOFF_OUT=$(HANDOFF) \
	  $(PINNED) $(VIEWS_EXE) -exit -no_init -threads $(THREADS) \
	  $(HANDOFF_ROOT)/flow/handoff_physical.tcl > $(HANDOFF_WORK)/physical.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/physical.log; exit 1; }
	test -s $(HANDOFF)/che.lef && test -s $(HANDOFF)/che.v && test -s $(HANDOFF)/che_pg.v

$(HANDOFF_IN)/che.lef: $(LAYOUT)/che.def $(KIT_LEFS) $(HANDOFF_ROOT)/flow/handoff_physical.tcl FORCE
	$(call inputs,VIEWS_EXE)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The hand-off SDC of a mode holds the files that it sources, and counts each
# port budget from a register at the mean clock arrival, so it reads alone.
# The arrival is measured on a draft that counts from the clock port.
$(HANDOFF_WORK)/draft/che_%.sdc: $(HANDOFF_IN)/draft/che_%.sdc
	mkdir -p $(@D)
	$(PYTHON) $(HANDOFF_ROOT)/flow/handoff_sdc.py $(HANDOFF_ROOT)/constraints/che_$*.sdc $@ --layout $(LAYOUT)

# The records are named in full, since make takes a record that it finds
# through a pattern alone for an intermediate file, and remakes the views
# after it on every run.
MODE_RECORDS = $(foreach mode,func shift,$(HANDOFF_IN)/draft/che_$(mode).sdc $(HANDOFF_IN)/sdc/che_$(mode).sdc)

$(filter $(HANDOFF_IN)/draft/%,$(MODE_RECORDS)): $(HANDOFF_IN)/draft/che_%.sdc: $(HANDOFF_ROOT)/constraints/che_%.sdc \
                                                 $(CONSTRAINTS) $(HANDOFF_ROOT)/flow/handoff_sdc.py FORCE
	$(call inputs,LAYOUT)

$(HANDOFF)/sdc/che_%.sdc: $(HANDOFF_IN)/sdc/che_%.sdc
	mkdir -p $(@D)
	$(PYTHON) $(HANDOFF_ROOT)/flow/handoff_sdc.py $(HANDOFF_ROOT)/constraints/che_$*.sdc $@ \
	  --layout $(LAYOUT) --arrivals $(HANDOFF_ARRIVALS)

$(filter $(HANDOFF_IN)/sdc/%,$(MODE_RECORDS)): $(HANDOFF_IN)/sdc/che_%.sdc: $(HANDOFF_ROOT)/constraints/che_%.sdc \
                                               $(CONSTRAINTS) $(HANDOFF_ROOT)/flow/handoff_sdc.py $(HANDOFF_ARRIVALS) FORCE
	$(call inputs,LAYOUT)

# The timing models are written without the input drivers. A driver's delay
# would go into every arc of the model, and the top then counts it twice.
$(HANDOFF_WORK)/model_sdc/che_func.sdc: $(HANDOFF_IN)/model_sdc/che_func.sdc
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $(HANDOFF)/sdc/che_func.sdc > $@
	grep -q 'set_driving_cell' $(HANDOFF)/sdc/che_func.sdc
	! grep -q 'set_driving_cell' $@

$(HANDOFF_IN)/model_sdc/che_func.sdc: $(HANDOFF)/sdc/che_func.sdc FORCE
	$(call inputs)

# ----------------------------------------------------------------------------
# Parasitics and clock arrival, then timing models, one session a corner
# ----------------------------------------------------------------------------
CORNER_INPUTS  = HANDOFF_CORNER=$* HANDOFF_LIBRARY=$(subst -,_,$(REVISION))_$* \
                 HANDOFF_LIBS="$(KIT_LIBS)/sky130_fd_sc_hd__$*.lib $(RUNTIME_VIEWS)/$(SRAM).lib" \
                 HANDOFF_LEFS="$(KIT_LEFS)" HANDOFF_DEF=$(LAYOUT)/che.def HANDOFF_OUT=$(HANDOFF)
CORNER_SESSION = $(CORNER_INPUTS) $(PINNED) $(VIEWS_EXE) -exit -no_init -threads $(THREADS)

# The parasitics are extracted as sign-off extracts them, by the same
# extractor with the same rules and cut resistances. The views' own tool
# read more capacitance on the same layout, partly from the metal fill that
# sign-off leaves out, and timed the revisions up to 0.28 ns slower than
# sign-off did (run H6).
EXTRACT_SESSION = $(CORNER_INPUTS) $(PINNED) $(EXTRACT_EXE) -exit -no_init -threads $(THREADS)

CORNER_FILES = $(LAYOUT)/che.def $(KIT_LEFS) $(KIT_LIBS)/sky130_fd_sc_hd__%.lib $(RUNTIME_VIEWS)/$(SRAM).lib \
               $(HANDOFF_ROOT)/flow/handoff_load.tcl
RC_RULES     = $(foreach rc,max nom min,$(HANDOFF_RC).$(rc).calibre)

SPEF_RECORDS  = $(foreach corner,$(CORNER_NAMES),$(HANDOFF_IN)/che_$(corner).spef)
MODEL_RECORDS = $(foreach corner,$(CORNER_NAMES),$(HANDOFF_IN)/che_$(corner).lib)

$(HANDOFF)/che_%.spef $(HANDOFF_WORK)/arrivals_%.tsv: $(HANDOFF_IN)/che_%.spef
	test -n "$(RC_$*)" || { echo "corner $* has no extraction rules"; exit 1; }
	rm -f $(HANDOFF)/che_$*.spef $(HANDOFF_WORK)/arrivals_$*.tsv
	HANDOFF_DRAFT_SDC=$(HANDOFF_WORK)/draft/che_func.sdc HANDOFF_ARRIVALS=$(HANDOFF_WORK)/arrivals_$*.tsv \
	  HANDOFF_RC_RULES=$(HANDOFF_RC).$(RC_$*).calibre $(EXTRACT_SESSION) \
	  $(HANDOFF_ROOT)/flow/handoff_parasitics.tcl > $(HANDOFF_WORK)/parasitics_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/parasitics_$*.log; exit 1; }
	test -s $(HANDOFF)/che_$*.spef && test -s $(HANDOFF_WORK)/arrivals_$*.tsv
	grep '^arrival ' $(HANDOFF_WORK)/parasitics_$*.log | sed 's/^/$*: /'

$(SPEF_RECORDS): $(HANDOFF_IN)/che_%.spef: $(CORNER_FILES) $(RC_RULES) $(HANDOFF_WORK)/draft/che_func.sdc \
                                          $(HANDOFF_ROOT)/flow/handoff_parasitics.tcl FORCE
	$(call inputs,RC_$* EXTRACT_EXE)

$(HANDOFF)/che_%.lib: $(HANDOFF_IN)/che_%.lib
	rm -f $@
	HANDOFF_SDC=$(HANDOFF_WORK)/model_sdc/che_func.sdc $(CORNER_SESSION) \
	  $(HANDOFF_ROOT)/flow/handoff_model.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/model_$*.log; exit 1; }
	test -s $@
	grep -E '^(worst slack|wns|tns)' $(HANDOFF_WORK)/model_$*.log | sed 's/^/$*: /' || true

$(MODEL_RECORDS): $(HANDOFF_IN)/che_%.lib: $(CORNER_FILES) $(HANDOFF)/che_%.spef $(HANDOFF_WORK)/model_sdc/che_func.sdc \
                                          $(HANDOFF_ROOT)/flow/handoff_model.tcl FORCE
	$(call inputs,VIEWS_EXE)

# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------
$(HANDOFF)/che.pins: $(HANDOFF_IN)/che.pins
	$(PYTHON) $(HANDOFF_ROOT)/scripts/pin_table.py --def $(LAYOUT)/che.def --output $@

$(HANDOFF_IN)/che.pins: $(LAYOUT)/che.def $(HANDOFF_ROOT)/scripts/pin_table.py FORCE
	$(call inputs)

# ----------------------------------------------------------------------------
# View check
# ----------------------------------------------------------------------------
CHECK_VIEWS = $(PYTHON) $(HANDOFF_ROOT)/scripts/check_views.py --pin-order $(HANDOFF_ROOT)/flow/che.pins \
              --def $(LAYOUT)/che.def $(addprefix --liberty ,$(HANDOFF_LIBERTY)) \
              --netlist $(HANDOFF)/che.v --netlist-pg $(HANDOFF)/che_pg.v --pin-table $(HANDOFF)/che.pins

# Each mode's SDC is read with the netlist and SPEF in a fresh session of
# its own, with the kit's cells and nothing else
COMMA        := ,
CELL_VIEWS    = $(KIT_LIBS)/sky130_fd_sc_hd__$(1).lib$(COMMA)$(RUNTIME_VIEWS)/$(SRAM).lib
CHECK_CORNER  = --corner $(1):$(HANDOFF)/che_$(1).spef:$(call CELL_VIEWS,$(1))
CHECK_SESSION = --timing-exe $(VIEWS_EXE) $(addprefix --cell-lef ,$(KIT_LEFS))

$(HANDOFF)/views.txt: $(HANDOFF_IN)/views.txt
	$(PINNED) $(CHECK_VIEWS) --lef $(HANDOFF)/che.lef $(CHECK_SESSION) $(addprefix --sdc ,$(HANDOFF_SDC)) \
	  $(foreach corner,$(CORNER_NAMES),$(call CHECK_CORNER,$(corner))) > $@.part; \
	  status=$$?; cat $@.part; test $$status -eq 0 && mv $@.part $@

$(HANDOFF_IN)/views.txt: $(HANDOFF_ALL) $(LAYOUT)/che.def $(KIT_LEFS) $(RUNTIME_VIEWS)/$(SRAM).lib \
                         $(foreach corner,$(CORNER_NAMES),$(KIT_LIBS)/sky130_fd_sc_hd__$(corner).lib) \
                         $(addprefix $(HANDOFF_ROOT)/scripts/,check_views.py check_views.tcl) $(HANDOFF_ROOT)/flow/che.pins FORCE
	$(call inputs,VIEWS_EXE)

handoff-check: $(HANDOFF)/views.txt

# The same check must fail on an abstract with one pin on another edge, on
# a timing model with one pin left out, and on an SDC that sources a file
# the views do not carry
handoff-check-bad: $(HANDOFF)/views.txt
	sed -f $(HANDOFF_ROOT)/tests/cases/handoff_pin_moved.sed $(HANDOFF)/che.lef > $(HANDOFF_WORK)/moved.lef
	! cmp -s $(HANDOFF)/che.lef $(HANDOFF_WORK)/moved.lef
	$(CHECK_VIEWS) --lef $(HANDOFF_WORK)/moved.lef > $(HANDOFF_WORK)/moved.txt; \
	  status=$$?; grep '^FAIL' $(HANDOFF_WORK)/moved.txt; \
	  test $$status -eq 1 && grep -q '^FAIL LEF edges: scan_en on the south edge' $(HANDOFF_WORK)/moved.txt
	sed -f $(HANDOFF_ROOT)/tests/cases/handoff_pin_dropped.sed $(HANDOFF)/che_ff_n40C_1v95.lib \
	  > $(HANDOFF_WORK)/dropped.lib
	! cmp -s $(HANDOFF)/che_ff_n40C_1v95.lib $(HANDOFF_WORK)/dropped.lib
	$(CHECK_VIEWS) --lef $(HANDOFF)/che.lef --liberty $(HANDOFF_WORK)/dropped.lib > $(HANDOFF_WORK)/dropped.txt; \
	  status=$$?; grep '^FAIL' $(HANDOFF_WORK)/dropped.txt; \
	  test $$status -eq 1 && grep -q '^FAIL Liberty dropped.lib pins: 1 missing (ring_sdo)' $(HANDOFF_WORK)/dropped.txt
	mkdir -p $(HANDOFF_WORK)/sourced
	sed -f $(HANDOFF_ROOT)/tests/cases/handoff_sdc_sourced.sed $(HANDOFF)/sdc/che_func.sdc \
	  > $(HANDOFF_WORK)/sourced/che_func.sdc
	! cmp -s $(HANDOFF)/sdc/che_func.sdc $(HANDOFF_WORK)/sourced/che_func.sdc
	$(PINNED) $(CHECK_VIEWS) --lef $(HANDOFF)/che.lef $(CHECK_SESSION) --sdc $(HANDOFF_WORK)/sourced/che_func.sdc \
	  $(call CHECK_CORNER,ss_100C_1v60) > $(HANDOFF_WORK)/sourced.txt; \
	  status=$$?; grep '^FAIL' $(HANDOFF_WORK)/sourced.txt; \
	  test $$status -eq 1 && grep -q '^FAIL timing che_func.sdc at ss_100C_1v60: .*che_budgets.tcl' $(HANDOFF_WORK)/sourced.txt

# ----------------------------------------------------------------------------
# Figures of the integration notes
# ----------------------------------------------------------------------------
# The notes include both tables as written here. The run that built the
# views must be named, since the tables quote it.
HANDOFF_RUN ?=

integration-figures: $(foreach revision,$(REVISIONS),$(HANDOFF_ROOT)/build/handoff/$(revision)/views.txt) \
                     $(HANDOFF_ROOT)/scripts/integration_figures.py
	test -n "$(HANDOFF_RUN)" || { echo "name the run that built the views: HANDOFF_RUN=..."; exit 1; }
	$(PYTHON) $(HANDOFF_ROOT)/scripts/integration_figures.py --run $(HANDOFF_RUN) \
	  $(foreach revision,$(REVISIONS),--views $(revision)=$(HANDOFF_ROOT)/build/handoff/$(revision)) \
	  --clocks $(HANDOFF_ROOT)/doc/integration_clocks.inc --ports $(HANDOFF_ROOT)/doc/integration_ports.inc

