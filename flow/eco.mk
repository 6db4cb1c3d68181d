# Release 1.1: functional ECO on release 1.0's signed-off bank

ECO_NAME := uop_busy_fill_line
ECO_DIR := eco/$(ECO_NAME)
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_STAGE := 8_2_eco
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BANK := $(ECO_BUILD)/uoc_bank

# Release 1.0's files are read by path and hashed, never named as
# prerequisites, so that make does not rebuild the release under the ECO.
ECO_START_LIST := eco/release_1_0.sha256
ECO_START_FILES := build/uoc_bank/6_1_eco.def build/uoc_bank/6_1_eco.v build/uoc_top/6_1_eco.def build/uoc_top/6_1_eco.v
ECO_START_DB := build/uoc_bank/6_1_eco.odb
ECO_START_SPEF := build/signoff/uoc_bank/parasitics

.PHONY: eco-start-list eco-start-check eco-start-case
eco-start-list:
	@{ echo "# sha256 of release 1.0's bank and top, the ECO's start; written by make eco-start-list"; \
	  sha256sum $(ECO_START_FILES); } > $(ECO_START_LIST)
	@cat $(ECO_START_LIST)

# The check runs on every call. Its stamp changes only with the list, so a
# start that still matches rebuilds nothing.
$(ECO_BUILD)/stamps/start.sha256: flow-force
	@mkdir -p $(@D)
	@sh flow/eco/check_start.sh $(ECO_START_LIST) > $(ECO_BUILD)/start_check.log 2>&1 \
	  || { grep -v matches $(ECO_BUILD)/start_check.log; exit 1; }
	$(call flow_stamp,$(ECO_START_LIST) flow/eco/check_start.sh,)

eco-start-check: $(ECO_BUILD)/stamps/start.sha256
	@cat $(ECO_BUILD)/start_check.log

# A list whose bank DEF hash has one digit changed must stop the ECO.
eco-start-case:
	@mkdir -p $(ECO_BUILD)/start_case
	@awk '$$2 == "build/uoc_bank/6_1_eco.def" { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } { print }' \
	  $(ECO_START_LIST) > $(ECO_BUILD)/start_case/release_1_0.sha256
	@if sh flow/eco/check_start.sh $(ECO_BUILD)/start_case/release_1_0.sha256 > $(ECO_BUILD)/start_case/check.log 2>&1; then \
	  cat $(ECO_BUILD)/start_case/check.log; echo "eco-start-case: a changed bank DEF hash passed the start check"; exit 1; fi
	@grep -q 'build/uoc_bank/6_1_eco.def differs' $(ECO_BUILD)/start_case/check.log \
	  || { cat $(ECO_BUILD)/start_case/check.log; echo "eco-start-case: refused, but not for the bank DEF"; exit 1; }
	@cat $(ECO_BUILD)/start_case/check.log
	@echo "eco-start-case: refused, as it must be"
