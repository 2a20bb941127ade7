# ============================================================================
# dft.mk   Scan shift and reset simulations in poppy
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/content.mk

POPPY       ?= poppy
PYTHON      ?= python3
PDK_ROOT    ?= /opt/pdk
SIM_SEED    ?= 1
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 900
DFT_DIR     ?= build/dft

.PHONY: scan-sim scan-sim-bad scan-sim-spares reset-sim reset-sim-bad

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
SCAN_NETLIST  ?= build/che/flow/results/sky130hd/che/base/che_placed.v
RESET_NETLIST ?= build/che/synth/che.v

ifndef RTL_FILES
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
RESET_RTL ?= $(RTL_FILES)

CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_MODELS  := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
               tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
SCAN_BENCH  := tests/scan/che_scan_tb.sv
RESET_BENCH := tests/reset/che_reset_tb.sv
SCAN_TRACE  := $(PYTHON) tests/scan/scan_chains.py
SCAN_CUT    := $(PYTHON) tests/scan/cut_chain.py
SCAN_SPARES := $(PYTHON) tests/scan/add_spares.py

dft_comma := ,
SCAN_PASS          := scan chains: 8 passed$(dft_comma) 0 failed
SCAN_CUT_FAIL      := scan chains: 6 passed$(dft_comma) 2 failed
SPARE_ISLANDS      := 12
SPARES_SKIPPED     := spare flops skipped: 24
SPARES_UNTIED      := spare flops skipped: 22
RESET_PASS_RTL     := reset rtl: 5 passed$(dft_comma) 0 failed
RESET_PASS_NETLIST := reset netlist: 5 passed$(dft_comma) 0 failed
RESET_BAD_FAIL     := reset unreset_output: 3 passed$(dft_comma) 2 failed

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# No start value is given, so every register and memory begins at X
# words: folder, top, files, plusargs
define run_sim
	mkdir -p $(1)
	printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY= -nospecify $(SIM_MODELS) $(3) > $(1)/files.f
	start=$$(date +%s%N); \
	timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(1)/files.f --top $(2) --seed $(SIM_SEED) --threads $(SIM_THREADS) $(4) \
	    > $(1)/sim.log 2>&1; \
	echo $$? > $(1)/exit; \
	echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $(1)/milliseconds
	@grep -E '^(chain [0-9]|scan |check |reset |ERROR)' $(1)/sim.log || true
	@echo "$(notdir $(1)): exit $$(cat $(1)/exit) after $$(cat $(1)/milliseconds) ms"
endef

# words: folder, closing line
define sim_passes
	@test "$$(cat $(1)/exit)" = 0 && grep -qx '$(2)' $(1)/sim.log
endef

# words: folder, expected closing line
define sim_fails
	@test "$$(cat $(1)/exit)" != 0 && grep -qx '$(2)' $(1)/sim.log
endef

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
scan-sim: $(DFT_DIR)/scan/passed
	@cat $<

# The netlist is copied first, since the layout flow may rewrite it meanwhile
$(DFT_DIR)/scan/passed: $(DFT_DIR)/inputs/scan
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(SCAN_NETLIST) $(@D)/che.v
	$(SCAN_TRACE) $(@D)/che.v --out $(@D)/chains.txt
	$(call run_sim,$(@D),che_scan_tb,$(@D)/che.v $(SCAN_BENCH),+chains=$(@D)/chains.txt +pattern_seed=$(SIM_SEED))
	$(call sim_passes,$(@D),$(SCAN_PASS))
	echo "scan-sim passed on $(SCAN_NETLIST)" > $@

$(DFT_DIR)/inputs/scan: $(SCAN_NETLIST) $(SCAN_BENCH) tests/scan/scan_chains.py $(SIM_MODELS) FORCE
	$(call inputs,POPPY SIM_SEED SCAN_PASS,run_sim)

scan-sim-bad: $(DFT_DIR)/scan_bad/found
	@cat $<

# Open link on chain 3, skipped flop on chain 7
$(DFT_DIR)/scan_bad/found: $(DFT_DIR)/inputs/scan_bad
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(SCAN_NETLIST) $(@D)/whole.v
	$(SCAN_TRACE) $(@D)/whole.v --out $(@D)/chains.txt > $(@D)/whole.log
	$(SCAN_CUT) --chain 3 $(@D)/whole.v $(@D)/open.v
	$(SCAN_CUT) --chain 7 --bypass $(@D)/open.v $(@D)/che.v
	! $(SCAN_TRACE) $(@D)/che.v > $(@D)/chains.log
	grep -m 4 FAIL $(@D)/chains.log
	$(call run_sim,$(@D),che_scan_tb,$(@D)/che.v $(SCAN_BENCH),+chains=$(@D)/chains.txt +pattern_seed=$(SIM_SEED))
	$(call sim_fails,$(@D),$(SCAN_CUT_FAIL))
	grep -q '^chain 3 clock clk length none FAIL' $(@D)/sim.log
	grep -q '^chain 7 clock clk_ring length 95 FAIL' $(@D)/sim.log
	echo "scan-sim-bad: both broken chains found" > $@

$(DFT_DIR)/inputs/scan_bad: $(SCAN_NETLIST) $(SCAN_BENCH) tests/scan/scan_chains.py tests/scan/cut_chain.py $(SIM_MODELS) FORCE
	$(call inputs,POPPY SIM_SEED SCAN_CUT_FAIL,run_sim)

scan-sim-spares: $(DFT_DIR)/scan_spares/found
	@cat $<

# Tied spare islands are skipped and the chains still shift; a spare flop
# with CLK or SCE on a design net and a flop taken off chain 7 must fail
$(DFT_DIR)/scan_spares/found: $(DFT_DIR)/inputs/scan_spares
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(SCAN_NETLIST) $(@D)/whole.v
	$(SCAN_SPARES) --islands $(SPARE_ISLANDS) $(@D)/whole.v $(@D)/che.v
	$(SCAN_TRACE) $(@D)/che.v --out $(@D)/chains.txt > $(@D)/chains.log
	grep -x '$(SPARES_SKIPPED)' $(@D)/chains.log
	$(call run_sim,$(@D),che_scan_tb,$(@D)/che.v $(SCAN_BENCH),+chains=$(@D)/chains.txt +pattern_seed=$(SIM_SEED))
	$(call sim_passes,$(@D),$(SCAN_PASS))

	$(SCAN_SPARES) --islands $(SPARE_ISLANDS) --live-clock --live-enable $(@D)/whole.v $(@D)/untied.v
	! $(SCAN_TRACE) $(@D)/untied.v > $(@D)/untied.log
	grep FAIL $(@D)/untied.log
	grep -qx '$(SPARES_UNTIED)' $(@D)/untied.log
	grep -qx 'FAIL on no chain: spare_0_sdfxtp_1_0' $(@D)/untied.log
	grep -qx 'FAIL on no chain: spare_0_sdfxtp_1_1' $(@D)/untied.log
	test $$(grep -c '^FAIL' $(@D)/untied.log) = 2

	$(SCAN_CUT) --chain 7 --unchain $(@D)/che.v $(@D)/unchained.v > $(@D)/unchained_cut.log
	cat $(@D)/unchained_cut.log
	! $(SCAN_TRACE) $(@D)/unchained.v > $(@D)/unchained.log
	grep FAIL $(@D)/unchained.log
	grep -qx '$(SPARES_SKIPPED)' $(@D)/unchained.log
	flop=$$(sed -n 's/^chain 7: flop [0-9]* of [0-9]*, \(.*\), taken off the chain$$/\1/p' $(@D)/unchained_cut.log); \
	  test -n "$$flop" && grep -Fqx "FAIL on no chain: $$flop" $(@D)/unchained.log
	test $$(grep -c '^FAIL' $(@D)/unchained.log) = 1
	echo "scan-sim-spares: tied spares skipped, untied spare and unchained flops found" > $@

$(DFT_DIR)/inputs/scan_spares: $(SCAN_NETLIST) $(SCAN_BENCH) tests/scan/scan_chains.py tests/scan/cut_chain.py \
                               tests/scan/add_spares.py $(SIM_MODELS) FORCE
	$(call inputs,POPPY SIM_SEED SCAN_PASS SPARE_ISLANDS SPARES_SKIPPED SPARES_UNTIED,run_sim)

# ----------------------------------------------------------------------------
# Reset from X
# ----------------------------------------------------------------------------
reset-sim: $(DFT_DIR)/reset/passed
	@cat $<

# RTL and synthesized netlist
$(DFT_DIR)/reset/passed: $(DFT_DIR)/inputs/reset
	rm -rf $(@D)/rtl $(@D)/netlist
	mkdir -p $(@D)/netlist
	cp $(RESET_NETLIST) $(@D)/netlist/che.v
	$(call run_sim,$(@D)/rtl,che_reset_tb,$(RESET_RTL) $(RESET_BENCH),+label=rtl)
	$(call run_sim,$(@D)/netlist,che_reset_tb,$(@D)/netlist/che.v $(RESET_BENCH),+label=netlist)
	$(call sim_passes,$(@D)/rtl,$(RESET_PASS_RTL))
	$(call sim_passes,$(@D)/netlist,$(RESET_PASS_NETLIST))
	echo "reset-sim passed on the RTL and $(RESET_NETLIST)" > $@

$(DFT_DIR)/inputs/reset: $(RESET_NETLIST) $(RESET_BENCH) $(RESET_RTL) $(SIM_MODELS) FORCE
	$(call inputs,POPPY SIM_SEED RESET_PASS_RTL RESET_PASS_NETLIST,run_sim)

reset-sim-bad: $(DFT_DIR)/reset/bad/found
	@cat $<

# Output register without its reset
$(DFT_DIR)/reset/bad/found: $(DFT_DIR)/inputs/reset_bad
	rm -rf $(@D)
	mkdir -p $(@D)
	sed -f tests/cases/reset_output_unreset.sed rtl/che_output.sv > $(@D)/che_output.sv
	! cmp -s rtl/che_output.sv $(@D)/che_output.sv
	$(call run_sim,$(@D),che_reset_tb,$(filter-out rtl/che_output.sv,$(RTL_FILES)) $(@D)/che_output.sv $(RESET_BENCH),+label=unreset_output)
	$(call sim_fails,$(@D),$(RESET_BAD_FAIL))
	grep -q '^check assert FAIL' $(@D)/sim.log
	grep -q '^check known FAIL' $(@D)/sim.log
	echo "reset-sim-bad: the unreset output register was found" > $@

$(DFT_DIR)/inputs/reset_bad: $(RESET_BENCH) $(RTL_FILES) tests/cases/reset_output_unreset.sed $(SIM_MODELS) FORCE
	$(call inputs,POPPY SIM_SEED RESET_BAD_FAIL,run_sim)
