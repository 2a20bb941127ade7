# ============================================================================
# content.mk   Stage inputs judged by content
# ============================================================================

ifndef STAGE_INPUTS

PYTHON       ?= python3
STAGE_INPUTS := $(PYTHON) $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../scripts/stage_inputs.py)

.PHONY: FORCE
FORCE:

define newline


endef

# one shell word on one line
quoted = '$(subst ','\'',$(subst $(newline), ,$(1)))'

# Every stage depends on a record in an inputs/ folder, whose own rule runs
# on each make after the products it hashes are current. The record holds
# the hashes of its prerequisites and of the further paths, and the values
# of the named settings and recipe macros (unexpanded). It is rewritten
# only when that content changes, so time stamps of the sources never start
# a stage. The further paths are side products and folders of a stage that
# has run before, which need no rule of their own.
# The line runs under make -n as well, so a dry run lists the stages whose
# own inputs changed.
# words: settings, recipe macros, further paths
define inputs
	+@$(STAGE_INPUTS) $@ $(filter-out FORCE,$^) $(3) \
	  $(foreach name,$(1),--setting $(call quoted,$(name) = $($(name)))) \
	  $(foreach name,$(2),--setting $(call quoted,$(name) = $(value $(name))))
endef

endif
