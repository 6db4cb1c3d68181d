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

# patched copy of the sources
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_SOURCE_FILES := $(sort $(shell find rtl tb model -type f))
ECO_SRC_FILES := $(addprefix $(ECO_SRC)/,$(ECO_SOURCE_FILES))

# The patched copy needs no start, so that CI can run its bench without release 1.0's layouts.
$(ECO_BUILD)/stamps/sources.sha256: $(ECO_PATCHES) $(ECO_SOURCE_FILES) flow-force
	$(call flow_stamp,$(filter-out flow-force,$^),)

$(ECO_SRC_FILES) &: $(ECO_BUILD)/stamps/sources.sha256
	@echo "eco: sources with $(notdir $(ECO_PATCHES))"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "eco: $$patch does not apply"; rm -rf $(ECO_SRC); exit 1; }; \
	done

.PHONY: eco-sources
eco-sources: $(ECO_SRC_FILES)

# synthesis of the patched bank
$(ECO_BANK)/stamps/1_synth.sha256: $(ECO_RTL_FILES) $(SDC_uoc_bank) $(SYNTH_SCRIPT) $(ECO_BUILD)/stamps/start.sha256 flow-force
	$(call flow_stamp,$(filter-out flow-force,$^) $(CELL_LIST),$(SYNTH_VERSION) $(FLOW_VTS) $(call flow_slow_libs,uoc_bank))

$(ECO_BANK)/1_synth.v: $(ECO_BANK)/stamps/1_synth.sha256
	@mkdir -p $(ECO_BANK)/logs
	@echo "eco: uoc_bank synthesis"
	@$(call synth_command,uoc_bank,$(ECO_BANK),$(ECO_RTL_FILES)) > $(ECO_BANK)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(ECO_BANK)/logs/1_synth.log; exit 1; }
	@grep -E '^(cells|registers|area)' $(ECO_BANK)/logs/1_synth.log

.PHONY: eco-uoc_bank-synth
eco-uoc_bank-synth: $(ECO_BANK)/1_synth.v

# The changed registers' input cones, copied from the patched synthesis into
# release 1.0's routed bank
$(ECO_BANK)/stamps/8_1_patch.sha256: $(ECO_BANK)/1_synth.v $(ECO_DIR)/registers.txt flow/eco/cones.py flow/checks/netlist.py \
    flow/common/setup.tcl flow/common/8_1_patch.tcl flow/uoc_bank/settings.tcl $(SDC_uoc_bank) \
    $(ECO_BUILD)/stamps/start.sha256 flow-force
	$(call flow_stamp,$(filter-out flow-force,$^) $(ECO_START_DB) $(CELL_LIST),$(PNR_VERSION) $(FLOW_VTS))

$(ECO_BANK)/8_1_patch.odb $(ECO_BANK)/8_1_patch.def $(ECO_BANK)/8_1_patch.v $(ECO_BANK)/8_1_patch.sdc \
    $(ECO_BANK)/8_1_patch.changes.txt &: \
    $(ECO_BANK)/stamps/8_1_patch.sha256
	@echo "eco: uoc_bank 8_1_patch"
	@python3 flow/eco/cones.py $(ECO_BANK)/1_synth.v --registers $(ECO_DIR)/registers.txt \
	  --lef $(call flow_lefs,uoc_bank) --out $(ECO_BANK)/8_1_patch.cones.tcl
	@$(call flow_env,uoc_bank) CLOCK_TREE_BUILT=1 STAGE_IN=$(ECO_START_DB) STAGE_OUT=$(ECO_BANK)/8_1_patch \
	  ECO_PATCH=$(ECO_BANK)/8_1_patch.cones.tcl $(PNR) flow/common/8_1_patch.tcl > $(ECO_BANK)/logs/8_1_patch.log 2>&1 \
	  || { tail -20 $(ECO_BANK)/logs/8_1_patch.log; exit 1; }
	@grep '^eco:' $(ECO_BANK)/logs/8_1_patch.log
	@for design in $(ECO_BANK)/8_1_patch.v $(ECO_BANK)/8_1_patch.def; do \
	  python3 flow/checks/check_cells.py $$design --cells $(CELL_LIST) --macro 'fake*' || exit 1; \
	done

.PHONY: eco-uoc_bank-patch
eco-uoc_bank-patch: $(ECO_BANK)/8_1_patch.odb

# sign-off's extraction of one ECO stage of the bank
define eco_bank_extract
signoff run signoff/uoc_bank_eco.toml --only parasitics -D stage=$(1) -j $(FLOW_THREADS) --out $(ECO_BANK)/eco_rc/$(1) \
  > $(ECO_BANK)/logs/eco_rc_$(1).log 2>&1 || { tail -5 $(ECO_BANK)/logs/eco_rc_$(1).log; exit 1; }; \
test -s $(ECO_BANK)/eco_rc/$(1)/parasitics/SS.spef -a -s $(ECO_BANK)/eco_rc/$(1)/parasitics/FF.spef \
  || { echo "eco: no sign-off parasitics of uoc_bank $(1)"; exit 1; }
endef

# Timing ECO on the patched bank, the release's own scripts one mode a session
$(ECO_BANK)/stamps/$(ECO_STAGE).sha256: $(ECO_BANK)/8_1_patch.odb $(SDC_uoc_bank) signoff/uoc_bank_eco.toml signoff/uoc_bank.limits.toml \
    flow/common/setup.tcl flow/common/6_1_eco.tcl flow/common/6_1_eco_report.tcl flow/uoc_bank/settings.tcl \
    $(ECO_BUILD)/stamps/start.sha256 flow-force
	$(call flow_stamp,$(filter-out flow-force,$^) $(CELL_LIST) $(MACRO_POWER_LIBS),$(PNR_VERSION) $(SIGNOFF_VERSION) $(FLOW_VTS) $(ECO_MODES))

$(ECO_BANK)/$(ECO_STAGE).odb $(ECO_BANK)/$(ECO_STAGE).def $(ECO_BANK)/$(ECO_STAGE).v $(ECO_BANK)/$(ECO_STAGE).sdc \
    $(ECO_BANK)/$(ECO_STAGE).spef &: $(ECO_BANK)/stamps/$(ECO_STAGE).sha256
	@echo "eco: uoc_bank $(ECO_STAGE)"
	@rm -rf $(ECO_BANK)/eco_rc $(ECO_BANK)/$(ECO_STAGE)_*
	@in=8_1_patch; \
	for mode in $(ECO_MODES); do \
	  $(call eco_bank_extract,$$in); \
	  $(call flow_env,uoc_bank) SIGNOFF_MODE=$$mode SCAN_EN_FREE=0 CLOCK_TREE_BUILT=1 STAGE_IN=$(ECO_BANK)/$$in.odb \
	    STAGE_SPEF_SLOW=$(ECO_BANK)/eco_rc/$$in/parasitics/SS.spef STAGE_SPEF_FAST=$(ECO_BANK)/eco_rc/$$in/parasitics/FF.spef \
	    STAGE_OUT=$(ECO_BANK)/$(ECO_STAGE)_$$mode $(PNR) flow/common/6_1_eco.tcl > $(ECO_BANK)/logs/$(ECO_STAGE)_$$mode.log 2>&1 \
	    || { tail -20 $(ECO_BANK)/logs/$(ECO_STAGE)_$$mode.log; exit 1; }; \
	  in=$(ECO_STAGE)_$$mode; \
	done; \
	for suffix in odb def v sdc; do cp $(ECO_BANK)/$$in.$$suffix $(ECO_BANK)/$(ECO_STAGE).$$suffix; done
	@$(call eco_bank_extract,$(ECO_STAGE))
	@cp $(ECO_BANK)/eco_rc/$(ECO_STAGE)/parasitics/SS.spef $(ECO_BANK)/$(ECO_STAGE).spef
	@cat $(foreach mode,$(ECO_MODES),$(ECO_BANK)/$(ECO_STAGE)_$(mode).changes.tsv) > $(ECO_BANK)/$(ECO_STAGE).changes.tsv
	@for mode in $(ECO_MODES); do \
	  $(call flow_env,uoc_bank) SIGNOFF_MODE=$$mode SCAN_EN_FREE=0 CLOCK_TREE_BUILT=1 STAGE_IN=$(ECO_BANK)/$(ECO_STAGE).odb \
	    STAGE_SPEF_SLOW=$(ECO_BANK)/eco_rc/$(ECO_STAGE)/parasitics/SS.spef STAGE_SPEF_FAST=$(ECO_BANK)/eco_rc/$(ECO_STAGE)/parasitics/FF.spef \
	    ECO_CHANGES=$(ECO_BANK)/$(ECO_STAGE).changes.tsv ECO_REPORT=$(ECO_BANK)/$(ECO_STAGE)_$$mode.after.rpt \
	    $(PNR) flow/common/6_1_eco_report.tcl > $(ECO_BANK)/logs/$(ECO_STAGE)_report_$$mode.log 2>&1 \
	    || { tail -20 $(ECO_BANK)/logs/$(ECO_STAGE)_report_$$mode.log; exit 1; }; \
	  cat $(ECO_BANK)/$(ECO_STAGE)_$$mode.changes.rpt $(ECO_BANK)/$(ECO_STAGE)_$$mode.after.rpt; echo; \
	done > $(ECO_BANK)/$(ECO_STAGE).changes.rpt
	@grep -E '^(ECO|before|after|changed|not mended|no changes)' $(ECO_BANK)/$(ECO_STAGE).changes.rpt

$(ECO_BANK)/$(ECO_STAGE).cells.pass: $(ECO_BANK)/$(ECO_STAGE).v $(ECO_BANK)/$(ECO_STAGE).def flow/checks/check_cells.py
	@for design in $(ECO_BANK)/$(ECO_STAGE).v $(ECO_BANK)/$(ECO_STAGE).def; do \
	  python3 flow/checks/check_cells.py $$design --cells $(CELL_LIST) --macro 'fake*' || exit 1; \
	done
	@touch $@

# GDS and views of the ECO bank, as release 1.0 makes them
$(ECO_BANK)/stamps/$(ECO_STAGE)_gds.sha256: $(ECO_BANK)/$(ECO_STAGE).def flow/common/gds_merge.py flow-force
	$(call flow_stamp,$(filter-out flow-force,$^),$(FLOW_CELL_GDS) $(call flow_lefs,uoc_bank))

$(ECO_BANK)/$(ECO_STAGE).gds: $(ECO_BANK)/stamps/$(ECO_STAGE)_gds.sha256
	@echo "eco: uoc_bank GDS"
	@klayout -zz -r flow/common/gds_merge.py -rd design=$(ECO_BANK)/$(ECO_STAGE).def -rd gds=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(strip $(call flow_lefs,uoc_bank))" \
	  -rd cells="$(strip $(FLOW_CELL_GDS))" -rd empty="fake*" \
	  > $(ECO_BANK)/logs/$(ECO_STAGE)_gds.log 2>&1 || { tail -5 $(ECO_BANK)/logs/$(ECO_STAGE)_gds.log; exit 1; }

$(ECO_BANK)/stamps/7_views.sha256: $(ECO_BANK)/$(ECO_STAGE).odb $(ECO_BANK)/$(ECO_STAGE).spef $(SDC_uoc_bank) \
    flow/common/setup.tcl flow/common/7_views.tcl flow-force
	$(call flow_stamp,$(filter-out flow-force,$^),$(PNR_VERSION) $(FLOW_VTS))

$(ECO_BANK)/uoc_bank.lef $(ECO_BANK)/uoc_bank_slow.lib $(ECO_BANK)/uoc_bank_typical.lib $(ECO_BANK)/uoc_bank_fast.lib \
    $(ECO_BANK)/uoc_bank_slow.latency &: $(ECO_BANK)/stamps/7_views.sha256
	@for corner in slow typical fast; do \
	  echo "eco: uoc_bank views, $$corner"; \
	  $(call flow_env,uoc_bank) NO_DRIVING_CELL=1 CLOCK_TREE_BUILT=1 VIEW_CORNER=$$corner \
	    VIEW_SPEF=$(ECO_BANK)/$(ECO_STAGE).spef VIEW_DIR=$(ECO_BANK) STAGE_IN=$(ECO_BANK)/$(ECO_STAGE).odb \
	    STAGE_OUT=$(ECO_BANK)/7_views_$$corner $(PNR) flow/common/7_views.tcl \
	    > $(ECO_BANK)/logs/7_views_$$corner.log 2>&1 || { tail -5 $(ECO_BANK)/logs/7_views_$$corner.log; exit 1; }; \
	done

# equivalence of the patched and the final netlist with the patched RTL
$(eval $(call eq_stage,uoc_bank,8_1_patch,$(ECO_BANK),$(ECO_RTL_FILES)))
$(eval $(call eq_stage,uoc_bank,$(ECO_STAGE),$(ECO_BANK),$(ECO_RTL_FILES)))

# What the ECO changed against release 1.0, and the tag-to-data-address
# slack before and after, each from sign-off's extraction
$(ECO_BANK)/eco.report.txt: $(ECO_BANK)/$(ECO_STAGE).def $(ECO_BANK)/$(ECO_STAGE).spef $(ECO_BANK)/8_1_patch.def \
    $(ECO_DIR)/registers.txt flow/eco/timing.tcl flow/eco/report.py
	@for side in before after; do \
	  if [ $$side = before ]; then db=$(ECO_START_DB); rc=$(ECO_START_SPEF); else db=$(ECO_BANK)/$(ECO_STAGE).odb; rc=$(ECO_BANK)/eco_rc/$(ECO_STAGE)/parasitics; fi; \
	  $(call flow_env,uoc_bank) SIGNOFF_MODE=func SCAN_EN_FREE=0 CLOCK_TREE_BUILT=1 STAGE_IN=$$db \
	    STAGE_SPEF_SLOW=$$rc/SS.spef STAGE_SPEF_FAST=$$rc/FF.spef ECO_REGISTERS=$(ECO_DIR)/registers.txt \
	    TIMING_OUT=$(ECO_BANK)/eco_timing_$$side.txt $(PNR) flow/eco/timing.tcl \
	    > $(ECO_BANK)/logs/eco_timing_$$side.log 2>&1 || { tail -20 $(ECO_BANK)/logs/eco_timing_$$side.log; exit 1; }; \
	done
	@python3 flow/eco/report.py --start build/uoc_bank/6_1_eco.def --patch $(ECO_BANK)/8_1_patch.def \
	  --final $(ECO_BANK)/$(ECO_STAGE).def \
	  --timing-changes $(ECO_BANK)/$(ECO_STAGE).changes.tsv \
	  --before $(ECO_BANK)/eco_timing_before.txt --after $(ECO_BANK)/eco_timing_after.txt > $@
	@head -12 $@

.PHONY: eco-uoc_bank
eco-uoc_bank: $(ECO_BANK)/$(ECO_STAGE).odb $(ECO_BANK)/$(ECO_STAGE).gds $(ECO_BANK)/uoc_bank.lef $(ECO_BANK)/$(ECO_STAGE).cells.pass \
    $(ECO_BANK)/eq/$(ECO_STAGE).pass $(ECO_BANK)/eco.report.txt

# picture of the ECO bank, the added cells marked (runs/ keeps a copy)
$(ECO_BANK)/$(ECO_STAGE).marked.png: $(ECO_BANK)/$(ECO_STAGE).gds $(ECO_BANK)/$(ECO_STAGE).def flow/eco/image.py
	@$${PYTHON_EXE:-python3} flow/eco/image.py $(ECO_BANK)/$(ECO_STAGE).gds build/uoc_bank/6_1_eco.def \
	  $(ECO_BANK)/$(ECO_STAGE).def $@ $(call flow_lefs,uoc_bank)

.PHONY: eco-image
eco-image: $(ECO_BANK)/$(ECO_STAGE).marked.png
