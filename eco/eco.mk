# ============================================================================
# eco.mk   Build and check targets of the revision che-eco
# ============================================================================

include flow/content.mk

ECO_DIR    := build/che-eco
ECO_CONFIG := signoff/che_eco.toml

.PHONY: eco-rtl eco-vectors eco-function

# ----------------------------------------------------------------------------
# Patched RTL and design description
# ----------------------------------------------------------------------------
# The patches act on copies, so the base rebuilds from rtl/ and model/ alone.
# No fuzz is allowed: a hunk whose context moved must be redone by hand.
eco-rtl: $(ECO_DIR)/design.json

$(ECO_DIR)/rtl/che.sv: $(ECO_DIR)/inputs/rtl
	rm -rf $(ECO_DIR)/rtl
	cp -r rtl $(ECO_DIR)/rtl
	patch -p1 -F0 --no-backup-if-mismatch -d $(ECO_DIR) < eco/che_erasure.patch

$(ECO_DIR)/inputs/rtl: $(wildcard rtl/*.sv) eco/che_erasure.patch FORCE
	$(call inputs)

$(ECO_DIR)/design.json: $(ECO_DIR)/inputs/design.json
	$(PYTHON) eco/eco_design.py design.json $@ --rtl $(ECO_DIR)/rtl --cases $(ECO_DIR)/cases

$(ECO_DIR)/inputs/design.json: design.json eco/eco_design.py $(ECO_DIR)/rtl/che.sv FORCE
	$(call inputs,,,$(ECO_DIR)/rtl)

# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------
eco-vectors: $(ECO_DIR)/vectors.txt

$(ECO_DIR)/model/gen_cases.py: $(ECO_DIR)/inputs/model
	rm -rf $(ECO_DIR)/model
	mkdir -p $(ECO_DIR)/model
	cp model/*.py $(ECO_DIR)/model/
	patch -p1 -F0 --no-backup-if-mismatch -d $(ECO_DIR) < eco/che_erasure_cases.patch

$(ECO_DIR)/inputs/model: $(wildcard model/*.py) eco/che_erasure_cases.patch FORCE
	$(call inputs)

$(ECO_DIR)/vectors.txt: $(ECO_DIR)/inputs/vectors.txt
	rm -rf $(ECO_DIR)/cases
	$(PYTHON) $(ECO_DIR)/model/gen_cases.py --out $(ECO_DIR)/cases > $@.tmp
	mv $@.tmp $@
	cat $@

$(ECO_DIR)/inputs/vectors.txt: $(ECO_DIR)/model/gen_cases.py FORCE
	$(call inputs,,,$(ECO_DIR)/model)

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------
eco-function: $(ECO_DIR)/design.json $(ECO_DIR)/vectors.txt
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/eco-function
