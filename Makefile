# Kangasala-UOC build: RTL checks, flow for both levels, sign-off and hand-off views

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := uoc_bank uoc_top

# release 1.x in build, or a speed grade in a tree of its own (GRADE=938, flow/grade.mk)
include flow/grade.mk
SIGNOFF_OUT := $(FLOW_BUILD)/signoff

# SRAM views for sign-off, made below
MACRO_POWER_NAMES := fakeram_256x128 fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64
MACRO_POWER_LIBS := $(addprefix $(FLOW_BUILD)/macros/,$(addsuffix .lib,$(MACRO_POWER_NAMES)))

-include tools/tools.mk
-include tools/sim.mk
-include flow/flow.mk
-include flow/checks.mk
-include flow/handoff.mk
ifeq ($(GRADE),)
-include flow/eco.mk
-include flow/eco_top.mk
endif
-include flow/grade_938.mk
-include model/protocol/model.mk

.PHONY: help ci early bench-signoff signoff

help:
	@echo "make ci        checks run on every landing (README: Tests)"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off and the project's checks"
	@echo "make handoff   build/handoff: database, DEF, GDS, netlist, SPEF, LEF, Liberty, SDC by mode and Vt mix of"
	@echo "               each level at SIGNOFF_STAGE, the cell-list script and list, and a manifest (flow/handoff.mk)"
	@echo "make eco-signoff  release 1.1: the ECO on release 1.0's databases in build/eco, its sign-off and checks"
	@echo "make eco-handoff  build/eco/handoff: the hand-off set of the ECO databases"
	@echo "make model     protocol models (outside CI)"

# Sign-off reads the SRAMs through copies of their views whose placeholder energies are zero,
# so that power and drop rest on the specified macro power alone (power.macro_mw).
$(FLOW_BUILD)/macros/%.lib: flow/macro_power.py
	python3 flow/macro_power.py $(FLOW_LIB_DIR)/$*.lib $@

.PHONY: macro-views
macro-views: $(MACRO_POWER_LIBS)

# sign-off of the sources at one level: lock, design, bench, coverage and mutants
SOURCE_CHECKS ?= lock,design,bench,coverage,mutants
bench-signoff-%: $(MACRO_POWER_LIBS)
	signoff run signoff/$*.toml --only $(SOURCE_CHECKS) -j 6 --out $(SIGNOFF_OUT)/$*.sources

bench-signoff: $(addprefix bench-signoff-,$(LEVELS))

# CI: the bank through placement with its checks, the top from its netlist
.PHONY: ci ci-place-uoc_bank ci-eq-uoc_bank ci-targets-uoc_bank ci-early-uoc_bank ci-early-uoc_top ci-eco-sources
ci:
	scripts/ci.sh

ci-place-uoc_bank: uoc_bank-ci flow-check-cases

ci-eq-uoc_bank: uoc_bank-eq-global

ci-targets-uoc_bank: uoc_bank-place
	$(MAKE) --no-print-directory check-targets-uoc_bank TARGETS_STAGE=3_2_detail

ci-early-uoc_bank: uoc_bank-place $(MACRO_POWER_LIBS)
	signoff run signoff/uoc_bank.toml --early build/uoc_bank/3_2_detail.def --out $(SIGNOFF_OUT)/uoc_bank.early

# CI does not build the bank's views, so the top is synthesized with the bank as a black box from its RTL ports.
ci-early-uoc_top: $(MACRO_POWER_LIBS)
	$(MAKE) --no-print-directory uoc_top-synth BLOCK_VIEWS_uoc_top=
	signoff run signoff/uoc_top.toml --early build/uoc_top/1_synth.v --out $(SIGNOFF_OUT)/uoc_top.early

# Lock, design and bench of two configurations ($(1)) side by side, with their runs and logs in $(2), since
# the patched bench takes two minutes to build
define sources_pair
	@pids=; for config in $(1); do \
	  signoff run signoff/$$config.toml --only lock,design,bench -j 4 --out $(2)/signoff/$$config.sources \
	    > $(2)/$$config.sources.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(1); do \
	  tail -n 4 $(2)/$$config.sources.log; grep -q '^SIGNOFF PARTIAL' $(2)/$$config.sources.log || status=1; \
	done; \
	test $$status -eq 0
endef

# release 1.1's patched sources at both levels (coverage and mutants run in make eco-signoff)
ci-eco-sources: eco-sources $(MACRO_POWER_LIBS)
	$(call sources_pair,uoc_bank_eco uoc_top_eco,$(ECO_BUILD))

# Every level from its sources to GDS and views, then the whole sign-off of each level and the project's own checks.
# The bank signs off first, since the top's levels check and the ECO's report read its run. Release 1.0's top
# and checks then run beside release 1.1's ECO, each chain in order, with seven threads a sign-off.
# signoff-% stays off .PHONY, since make skips pattern rules for phony targets
.PHONY: layouts signoff release-top-checks
layouts: uoc_bank-eco uoc_bank-views uoc_top-eco uoc_top-views

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8
signoff-%: $(MACRO_POWER_LIBS)
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$* $(SIGNOFF_ARGS)

signoff: layouts
	$(MAKE) --no-print-directory signoff-uoc_bank
	$(MAKE) --no-print-directory -j 2 SIGNOFF_JOBS=7 release-top-checks eco-signoff

release-top-checks:
	$(MAKE) --no-print-directory -j 1 signoff-uoc_top
	$(MAKE) --no-print-directory -j 1 checks

# Release 1.1: the functional ECO on release 1.0's databases (flow/eco.mk, flow/eco_top.mk), built in
# build/eco, then its sign-off at both levels, bank first, and the project's checks on the ECO layouts
.PHONY: eco-layouts eco-signoff
eco-layouts: eco-uoc_bank eco-uoc_top

eco-signoff-%: $(MACRO_POWER_LIBS)
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --out $(ECO_BUILD)/signoff/$* $(SIGNOFF_ARGS)

eco-signoff:
	$(MAKE) --no-print-directory -j 1 eco-layouts
	$(MAKE) --no-print-directory -j 1 eco-signoff-uoc_bank_eco
	$(MAKE) --no-print-directory -j 1 eco-signoff-uoc_top_eco
	$(MAKE) --no-print-directory -j 1 eco-checks
