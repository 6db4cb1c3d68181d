# Kangasala-UOC build: RTL checks, flow for both levels, sign-off and hand-off views

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := uoc_bank uoc_top
SIGNOFF_OUT := build/signoff

-include tools/tools.mk
-include flow/flow.mk
-include flow/checks.mk
-include model/protocol/model.mk

.PHONY: help ci early bench-signoff signoff

help:
	@echo "make ci        checks run on every landing (README: Tests)"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off and the project's checks"
	@echo "make model     protocol models (outside CI)"

# sign-off of the sources: lock, design and bench at both levels
bench-signoff:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$$level.bench || exit 1; \
	done
