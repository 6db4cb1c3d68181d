# Kangasala-UOC build: RTL checks, flow for both levels, sign-off and hand-off views

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := uoc_bank uoc_top

# 800 MHz in build, or the 937.5 MHz grade in a tree of its own (GRADE=938, flow/grade.mk)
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
-include flow/grade_938.mk
-include model/protocol/model.mk

.PHONY: help ci early bench-signoff signoff

help:
	@echo "make ci        checks run on every landing (README: Tests)"
	@echo "make signoff   800 MHz: every level from a clean checkout to GDS, then sign-off and the project's checks"
	@echo "make signoff-938  the same for the 937.5 MHz grade in build/g938"
	@echo "make signoff-all  both grades side by side, then the check that their tops' pins are equal"
	@echo "make handoff   build/handoff: database, DEF, GDS, netlist, SPEF, LEF, Liberty, SDC by mode and Vt mix of"
	@echo "               each level at SIGNOFF_STAGE, the cell-list script and list, and a manifest (flow/handoff.mk)"
	@echo "make handoff-938  build/g938/handoff, with the spare lists"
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
.PHONY: ci ci-place-uoc_bank ci-eq-uoc_bank ci-targets-uoc_bank ci-early-uoc_bank ci-early-uoc_top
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

# Every level from its sources to GDS and views, then the whole sign-off of each level and the project's own
# checks. The bank signs off first, since the top's levels check reads its run.
# signoff-% stays off .PHONY, since make skips pattern rules for phony targets
.PHONY: layouts signoff signoff-all
layouts: uoc_bank-eco uoc_bank-views uoc_top-eco uoc_top-views

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8
signoff-%: $(MACRO_POWER_LIBS)
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$* $(SIGNOFF_ARGS)

signoff: layouts
	$(MAKE) --no-print-directory -j 1 signoff-uoc_bank
	$(MAKE) --no-print-directory -j 1 signoff-uoc_top
	$(MAKE) --no-print-directory -j 1 checks

# Both grades: the layouts one after the other, on the flow's pinned thread count, so that they repeat, then
# the two sign-off chains side by side with seven threads a run, then the pins that the chip floorplan relies on.
signoff-all:
	$(MAKE) --no-print-directory -j 1 layouts
	$(MAKE) --no-print-directory -j 1 layouts-938
	$(MAKE) --no-print-directory -j 2 SIGNOFF_JOBS=7 signoff signoff-938
	$(MAKE) --no-print-directory check-pins-uoc_top
