# Implementation flow for uoc_bank and uoc_top, stage by stage

FLOW_THREADS ?= 8
FLOW_BUILD ?= build
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
FLOW_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
FLOW_LEF_DIR := $(PLATFORM_DIR)/lef
FLOW_MODE ?= func

# Stages rerun on a change of their inputs' content, not of their dates.
# Each stage depends on a stamp that holds a hash of its inputs and settings,
# and the stamp is rewritten only when that hash changes.
.PHONY: flow-force
flow-force:

define flow_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

# approved cells
FLOW_CELL_DIR := $(FLOW_BUILD)/cells
CELL_LIST := $(FLOW_CELL_DIR)/cells.txt

$(FLOW_CELL_DIR)/stamp.sha256: flow/cell_list.py flow-force
	$(call flow_stamp,$(filter-out flow-force,$^),$(FLOW_LIB_DIR) $(FLOW_LEF_DIR))

$(CELL_LIST): $(FLOW_CELL_DIR)/stamp.sha256
	python3 flow/cell_list.py $(FLOW_CELL_DIR)

# libraries
FLOW_VTS ?= RVT LVT
flow_cell_libs = $(foreach vt,$(FLOW_VTS), \
  $(FLOW_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
flow_vt_tag = $(patsubst RVT,R,$(patsubst LVT,L,$(patsubst SLVT,SL,$(1))))
FLOW_CELL_LEFS := $(FLOW_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(FLOW_VTS),$(FLOW_LEF_DIR)/asap7sc7p5t_28_$(call flow_vt_tag,$(vt))_1x_220121a.lef)
FLOW_CELL_GDS := $(foreach vt,$(FLOW_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call flow_vt_tag,$(vt))_220121a.gds)

# macros of each level; the top also takes the bank's views
MACROS_uoc_bank := fakeram_256x128 fakeram7_64x256
MACROS_uoc_top := fakeram7_64x28 fakeregfile_64x64
BLOCK_VIEWS_uoc_bank :=
BLOCK_VIEWS_uoc_top := $(FLOW_BUILD)/uoc_bank/uoc_bank.lef $(FLOW_BUILD)/uoc_bank/uoc_bank_slow.lib $(FLOW_BUILD)/uoc_bank/uoc_bank_fast.lib \
  $(FLOW_BUILD)/uoc_bank/uoc_bank_typical.lib $(FLOW_BUILD)/uoc_bank/uoc_bank_slow.latency
BLOCK_GDS_uoc_bank :=
BLOCK_GDS_uoc_top := $(FLOW_BUILD)/uoc_bank/6_1_eco.gds

flow_slow_libs = $(call flow_cell_libs,SS) $(foreach m,$(MACROS_$(1)),$(FLOW_LIB_DIR)/$(m).lib) \
  $(filter %_slow.lib,$(BLOCK_VIEWS_$(1)))
flow_fast_libs = $(call flow_cell_libs,FF) $(foreach m,$(MACROS_$(1)),$(FLOW_LIB_DIR)/$(m).lib) \
  $(filter %_fast.lib,$(BLOCK_VIEWS_$(1)))
flow_typical_libs = $(call flow_cell_libs,TT) $(foreach m,$(MACROS_$(1)),$(FLOW_LIB_DIR)/$(m).lib) \
  $(filter %_typical.lib,$(BLOCK_VIEWS_$(1)))
flow_lefs = $(FLOW_CELL_LEFS) $(foreach m,$(MACROS_$(1)),$(FLOW_LEF_DIR)/$(m).lef) $(filter %.lef,$(BLOCK_VIEWS_$(1)))

# sources
RTL_FILES := rtl/uoc_pkg.sv $(sort $(filter-out rtl/uoc_pkg.sv,$(wildcard rtl/*.sv)))
FLOW_RTL ?= $(RTL_FILES)
SDC_uoc_bank := constraints/uoc_bank$(GRADE_SUFFIX).sdc
SDC_uoc_top := constraints/uoc_top$(GRADE_SUFFIX).sdc
SCAN_SWAP ?= flow/scan/swap.tcl
SCAN_STITCH ?= flow/scan/stitch.tcl

# what every layout step is given
flow_env = LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(FLOW_THREADS) \
  SLOW_LIBS="$(strip $(call flow_slow_libs,$(1)))" FAST_LIBS="$(strip $(call flow_fast_libs,$(1)))" \
  TYPICAL_LIBS="$(strip $(call flow_typical_libs,$(1)))" \
  LEF_FILES="$(strip $(call flow_lefs,$(1)))" CELL_LIST=$(CELL_LIST) \
  BLOCK_LATENCY="$(filter %.latency,$(BLOCK_VIEWS_$(1)))" \
  SDC_FILE=$(SDC_$(1)) SIGNOFF_MODE=$(FLOW_MODE) SCAN_EN_FREE=1 \
  SCAN_SWAP=$(SCAN_SWAP) SCAN_STITCH=$(SCAN_STITCH) FLOW_GRADE=$(GRADE) $(PNR_ENV)

FLOW_STAGES := 2_floorplan 3_1_global 3_2_detail 4_cts 5_1_groute 5_2_route 6_final
FLOW_INPUT_2_floorplan := 1_synth.v
FLOW_INPUT_3_1_global := 2_floorplan.odb
FLOW_INPUT_3_2_detail := 3_1_global.odb
FLOW_INPUT_4_cts := 3_2_detail.odb
FLOW_INPUT_5_1_groute := 4_cts.odb
FLOW_INPUT_5_2_route := 5_1_groute.odb
FLOW_INPUT_6_final := 5_2_route.odb
FLOW_LEVEL_FILES_2_floorplan := floorplan.tcl pins.tcl pdn.tcl pins_release_1.txt
FLOW_LEVEL_FILES_4_cts := clock.tcl
FLOW_SCAN_2_floorplan := $(SCAN_SWAP)
FLOW_SCAN_3_1_global := $(SCAN_STITCH) flow/common/spares.tcl
FLOW_TREE_5_1_groute := 1
FLOW_TREE_5_2_route := 1
FLOW_TREE_6_final := 1

# Sign-off, the hand-off and the checks read the ECO stage.
SIGNOFF_STAGE := 6_1_eco
ECO_MODES := func shift
SIGNOFF_VERSION := $(shell signoff --version 2>/dev/null)

# sign-off's extraction of one stage of a level, which the ECO reads
define eco_extract
signoff run signoff/$(1)$(GRADE_SUFFIX).toml --only parasitics -D stage=$(2) -j $(FLOW_THREADS) --out $(FLOW_BUILD)/$(1)/eco_rc/$(2) \
  > $(FLOW_BUILD)/$(1)/logs/eco_rc_$(2).log 2>&1 || { tail -5 $(FLOW_BUILD)/$(1)/logs/eco_rc_$(2).log; exit 1; }; \
test -s $(FLOW_BUILD)/$(1)/eco_rc/$(2)/parasitics/SS.spef -a -s $(FLOW_BUILD)/$(1)/eco_rc/$(2)/parasitics/FF.spef \
  || { echo "eco: no sign-off parasitics of $(1) $(2)"; exit 1; }
endef

# synthesis, stages and views of one level
define flow_level
$(FLOW_BUILD)/$(1)/stamps/1_synth.sha256: $(FLOW_RTL) $(SDC_$(1)) $(SYNTH_SCRIPT) $(CELL_LIST) \
    $(filter %.lib,$(BLOCK_VIEWS_$(1))) flow-force
	$$(call flow_stamp,$$(filter-out flow-force,$$^),$(SYNTH_VERSION) $(FLOW_VTS) $(call flow_slow_libs,$(1)))

$(FLOW_BUILD)/$(1)/1_synth.v $(FLOW_BUILD)/$(1)/1_synth.sdc &: $(FLOW_BUILD)/$(1)/stamps/1_synth.sha256
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	@echo "flow: $(1) synthesis"
	@$(call synth_command,$(1)) > $(FLOW_BUILD)/$(1)/logs/1_synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/logs/1_synth.log; exit 1; }
	@cp $(SDC_$(1)) $(FLOW_BUILD)/$(1)/1_synth.sdc
	@awk '$$$$1 ~ /^[A-Za-z][A-Za-z0-9_]*$$$$/ && $$$$1 !~ /^(module|input|output|inout|wire|assign|endmodule)$$$$/ && $$$$3 == "(" { \
	    name = $$$$2; sub(/^\\/, "", name); unit = index(name, ".") ? substr(name, 1, index(name, ".") - 1) : "(top)"; \
	    cells[unit]++; total++ } \
	  END { for (unit in cells) printf "%-14s %7d\n", unit, cells[unit]; printf "%-14s %7d\n", "total", total }' \
	  $(FLOW_BUILD)/$(1)/1_synth.v | sort -k2 -n -r > $(FLOW_BUILD)/$(1)/1_synth.units.rpt
	@cat $(FLOW_BUILD)/$(1)/1_synth.units.rpt

.PHONY: $(1)-synth $(1)-floorplan $(1)-global $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-views $(1)-check-global
$(1)-synth: $(FLOW_BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(FLOW_BUILD)/$(1)/2_floorplan.odb
$(1)-global: $(FLOW_BUILD)/$(1)/3_1_global.odb
$(1)-place: $(FLOW_BUILD)/$(1)/3_2_detail.odb
$(1)-cts: $(FLOW_BUILD)/$(1)/4_cts.odb
$(1)-route: $(FLOW_BUILD)/$(1)/5_2_route.odb
$(1)-final: $(FLOW_BUILD)/$(1)/6_final.odb
$(1)-eco: $(FLOW_BUILD)/$(1)/6_1_eco.odb $(FLOW_BUILD)/$(1)/6_1_eco.gds $(FLOW_BUILD)/$(1)/6_1_eco.cells.pass $(FLOW_BUILD)/$(1)/eq/6_1_eco.pass
$(1)-views: $(FLOW_BUILD)/$(1)/$(1).lef

# Timing ECO on the routed level, one mode a session, each on sign-off's
# extraction of the stage before it; then the slack after each change, its
# approved cells and (in tools/tools.mk) its equivalence with the RTL
$(FLOW_BUILD)/$(1)/stamps/6_1_eco.sha256: $(FLOW_BUILD)/$(1)/6_final.odb $(SDC_$(1)) $(CELL_LIST) signoff/$(1)$(GRADE_SUFFIX).toml \
    flow/common/setup.tcl flow/common/6_1_eco.tcl flow/common/6_1_eco_report.tcl flow/$(1)/settings.tcl \
    $(wildcard flow/$(1)/settings$(GRADE_SUFFIX).tcl) flow-force
	$$(call flow_stamp,$$(filter-out flow-force,$$^),$(PNR_VERSION) $(SIGNOFF_VERSION) $(FLOW_VTS) $(ECO_MODES))

$(FLOW_BUILD)/$(1)/6_1_eco.odb $(FLOW_BUILD)/$(1)/6_1_eco.def $(FLOW_BUILD)/$(1)/6_1_eco.v $(FLOW_BUILD)/$(1)/6_1_eco.sdc \
    $(FLOW_BUILD)/$(1)/6_1_eco.spef &: $(FLOW_BUILD)/$(1)/stamps/6_1_eco.sha256 $(MACRO_POWER_LIBS)
	@echo "flow: $(1) 6_1_eco"
	@rm -rf $(FLOW_BUILD)/$(1)/eco_rc $(FLOW_BUILD)/$(1)/6_1_eco_*
	@in=6_final; \
	for mode in $(ECO_MODES); do \
	  $(call eco_extract,$(1),$$$$in); \
	  $(call flow_env,$(1)) SIGNOFF_MODE=$$$$mode SCAN_EN_FREE=0 CLOCK_TREE_BUILT=1 STAGE_IN=$(FLOW_BUILD)/$(1)/$$$$in.odb \
	    STAGE_SPEF_SLOW=$(FLOW_BUILD)/$(1)/eco_rc/$$$$in/parasitics/SS.spef STAGE_SPEF_FAST=$(FLOW_BUILD)/$(1)/eco_rc/$$$$in/parasitics/FF.spef \
	    STAGE_OUT=$(FLOW_BUILD)/$(1)/6_1_eco_$$$$mode $(PNR) flow/common/6_1_eco.tcl > $(FLOW_BUILD)/$(1)/logs/6_1_eco_$$$$mode.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/$(1)/logs/6_1_eco_$$$$mode.log; exit 1; }; \
	  in=6_1_eco_$$$$mode; \
	done; \
	for suffix in odb def v sdc; do cp $(FLOW_BUILD)/$(1)/$$$$in.$$$$suffix $(FLOW_BUILD)/$(1)/6_1_eco.$$$$suffix; done
	@$(call eco_extract,$(1),6_1_eco)
	@cp $(FLOW_BUILD)/$(1)/eco_rc/6_1_eco/parasitics/SS.spef $(FLOW_BUILD)/$(1)/6_1_eco.spef
	@cat $(foreach mode,$(ECO_MODES),$(FLOW_BUILD)/$(1)/6_1_eco_$(mode).changes.tsv) > $(FLOW_BUILD)/$(1)/6_1_eco.changes.tsv
	@for mode in $(ECO_MODES); do \
	  $(call flow_env,$(1)) SIGNOFF_MODE=$$$$mode SCAN_EN_FREE=0 CLOCK_TREE_BUILT=1 STAGE_IN=$(FLOW_BUILD)/$(1)/6_1_eco.odb \
	    STAGE_SPEF_SLOW=$(FLOW_BUILD)/$(1)/eco_rc/6_1_eco/parasitics/SS.spef STAGE_SPEF_FAST=$(FLOW_BUILD)/$(1)/eco_rc/6_1_eco/parasitics/FF.spef \
	    ECO_CHANGES=$(FLOW_BUILD)/$(1)/6_1_eco.changes.tsv ECO_REPORT=$(FLOW_BUILD)/$(1)/6_1_eco_$$$$mode.after.rpt \
	    $(PNR) flow/common/6_1_eco_report.tcl > $(FLOW_BUILD)/$(1)/logs/6_1_eco_report_$$$$mode.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/$(1)/logs/6_1_eco_report_$$$$mode.log; exit 1; }; \
	  cat $(FLOW_BUILD)/$(1)/6_1_eco_$$$$mode.changes.rpt $(FLOW_BUILD)/$(1)/6_1_eco_$$$$mode.after.rpt; echo; \
	done > $(FLOW_BUILD)/$(1)/6_1_eco.changes.rpt
	@grep -E '^(ECO|before|after|changed|not mended|no changes)' $(FLOW_BUILD)/$(1)/6_1_eco.changes.rpt

$(FLOW_BUILD)/$(1)/6_1_eco.cells.pass: $(FLOW_BUILD)/$(1)/6_1_eco.v $(FLOW_BUILD)/$(1)/6_1_eco.def $(CELL_LIST) flow/checks/check_cells.py
	@for design in $(FLOW_BUILD)/$(1)/6_1_eco.v $(FLOW_BUILD)/$(1)/6_1_eco.def; do \
	  python3 flow/checks/check_cells.py $$$$design --cells $(CELL_LIST) --macro 'fake*' --macro uoc_bank || exit 1; \
	done
	@touch $$@

# GDS: the DEF that sign-off reads with the kit's cell layouts; macros without one stay empty
$(FLOW_BUILD)/$(1)/stamps/6_1_eco_gds.sha256: $(FLOW_BUILD)/$(1)/6_1_eco.def flow/common/gds_merge.py $(BLOCK_GDS_$(1)) flow-force
	$$(call flow_stamp,$$(filter-out flow-force,$$^),$(FLOW_CELL_GDS) $(call flow_lefs,$(1)))

$(FLOW_BUILD)/$(1)/6_1_eco.gds: $(FLOW_BUILD)/$(1)/stamps/6_1_eco_gds.sha256
	@echo "flow: $(1) GDS"
	@klayout -zz -r flow/common/gds_merge.py -rd design=$(FLOW_BUILD)/$(1)/6_1_eco.def -rd gds=$$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(strip $(call flow_lefs,$(1)))" \
	  -rd cells="$(strip $(FLOW_CELL_GDS) $(BLOCK_GDS_$(1)))" -rd empty="fake*" \
	  > $(FLOW_BUILD)/$(1)/logs/6_1_eco_gds.log 2>&1 || { tail -5 $(FLOW_BUILD)/$(1)/logs/6_1_eco_gds.log; exit 1; }

# abstract and timing views, one corner a session, from constraints without a driving cell, and the
# register clock latency that the parent balances its tree against
$(FLOW_BUILD)/$(1)/stamps/7_views.sha256: $(FLOW_BUILD)/$(1)/6_1_eco.odb $(FLOW_BUILD)/$(1)/6_1_eco.spef $(SDC_$(1)) \
    flow/common/setup.tcl flow/common/7_views.tcl flow-force
	$$(call flow_stamp,$$(filter-out flow-force,$$^),$(PNR_VERSION) $(FLOW_VTS))

$(FLOW_BUILD)/$(1)/$(1).lef $(FLOW_BUILD)/$(1)/$(1)_slow.lib $(FLOW_BUILD)/$(1)/$(1)_typical.lib $(FLOW_BUILD)/$(1)/$(1)_fast.lib \
    $(FLOW_BUILD)/$(1)/$(1)_slow.latency &: \
    $(FLOW_BUILD)/$(1)/stamps/7_views.sha256
	@for corner in slow typical fast; do \
	  echo "flow: $(1) views, $$$$corner"; \
	  $(call flow_env,$(1)) NO_DRIVING_CELL=1 CLOCK_TREE_BUILT=1 VIEW_CORNER=$$$$corner \
	    VIEW_SPEF=$(FLOW_BUILD)/$(1)/6_1_eco.spef VIEW_DIR=$(FLOW_BUILD)/$(1) STAGE_IN=$(FLOW_BUILD)/$(1)/6_1_eco.odb \
	    STAGE_OUT=$(FLOW_BUILD)/$(1)/7_views_$$$$corner $(PNR) flow/common/7_views.tcl \
	    > $(FLOW_BUILD)/$(1)/logs/7_views_$$$$corner.log 2>&1 || { tail -5 $(FLOW_BUILD)/$(1)/logs/7_views_$$$$corner.log; exit 1; }; \
	done

# checks on the globally placed level, in both modes
$(1)-check-global: $(FLOW_BUILD)/$(1)/3_1_global.odb $(CELL_LIST)
	@for mode in func shift; do \
	  $(call flow_env,$(1)) SIGNOFF_MODE=$$$$mode STAGE_IN=$(FLOW_BUILD)/$(1)/3_1_global.odb \
	    $(PNR) flow/common/checks.tcl > $(FLOW_BUILD)/$(1)/logs/checks_$$$$mode.log 2>&1 \
	    || { grep -E '^check' $(FLOW_BUILD)/$(1)/logs/checks_$$$$mode.log; exit 1; }; \
	done
	@echo "$(1): constraint, macro and supply checks passed"
endef

define flow_stage
$(FLOW_BUILD)/$(1)/stamps/$(2).sha256: $(FLOW_BUILD)/$(1)/$(FLOW_INPUT_$(2)) $(SDC_$(1)) $(CELL_LIST) \
    flow/common/setup.tcl flow/common/$(2).tcl flow/$(1)/settings.tcl $(wildcard flow/$(1)/settings$(GRADE_SUFFIX).tcl) \
    $(wildcard $(addprefix flow/$(1)/,$(FLOW_LEVEL_FILES_$(2)))) $(FLOW_SCAN_$(2)) $(wildcard $(HOOK_DIR)/*.tcl) \
    $(BLOCK_VIEWS_$(1)) flow-force
	$$(call flow_stamp,$$(filter-out flow-force,$$^),$(PNR_VERSION) $(FLOW_VTS) $(FLOW_MODE))

$(FLOW_BUILD)/$(1)/$(2).odb $(FLOW_BUILD)/$(1)/$(2).def $(FLOW_BUILD)/$(1)/$(2).v $(FLOW_BUILD)/$(1)/$(2).sdc &: $(FLOW_BUILD)/$(1)/stamps/$(2).sha256
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	@echo "flow: $(1) $(2)"
	@$(call flow_env,$(1)) STAGE_IN=$(FLOW_BUILD)/$(1)/$(FLOW_INPUT_$(2)) STAGE_OUT=$(FLOW_BUILD)/$(1)/$(2) \
	  $(if $(FLOW_TREE_$(2)),CLOCK_TREE_BUILT=1) \
	  $(PNR) flow/common/$(2).tcl > $(FLOW_BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1)/logs/$(2).log; exit 1; }
	@grep -E '^(worst slack|tns|Design area)' $(FLOW_BUILD)/$(1)/logs/$(2).log || true
endef

FLOW_LEVELS := uoc_bank uoc_top
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))
$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(level),$(stage)))))

# A wrong ECO change, an inverter in place of a buffer, that equivalence must refuse
$(FLOW_BUILD)/%/6_1_eco_bad.v: $(FLOW_BUILD)/%/6_1_eco.v flow/checks/eco_damage.py
	python3 flow/checks/eco_damage.py $< $@

# pictures of a checkpoint, drawn from its DEF
$(FLOW_BUILD)/%.png: $(FLOW_BUILD)/%.def
	@$(call flow_env,$(firstword $(subst /, ,$*))) IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=900 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(FLOW_THREADS) flow/common/image.tcl \
	  > $(basename $@).image.log 2>&1

# equivalence of the synthesized and globally placed netlists with the RTL
$(foreach level,$(FLOW_LEVELS),$(foreach stage,1_synth 3_1_global 6_1_eco 6_1_eco_bad,$(eval $(call eq_stage,$(level),$(stage)))))

.PHONY: $(foreach level,$(FLOW_LEVELS),$(level)-eq-synth $(level)-eq-global $(level)-eq-final) uoc_bank-ci
$(foreach level,$(FLOW_LEVELS),$(eval $(level)-eq-synth: $(FLOW_BUILD)/$(level)/eq/1_synth.pass))
$(foreach level,$(FLOW_LEVELS),$(eval $(level)-eq-global: $(FLOW_BUILD)/$(level)/eq/3_1_global.pass))
$(foreach level,$(FLOW_LEVELS),$(eval $(level)-eq-final: $(FLOW_BUILD)/$(level)/eq/6_1_eco.pass))

# The checks above must fail on each damaged case.
FLOW_CHECK_CASES := SDC_FILE=tests/cases/pd_unmatched.sdc SDC_FILE=tests/cases/pd_unconstrained.sdc \
  CHECK_CASE=tests/cases/pd_rotated_macro.tcl CHECK_CASE=tests/cases/pd_open_supply.tcl
.PHONY: flow-check-cases
flow-check-cases: $(FLOW_BUILD)/uoc_bank/3_1_global.odb $(CELL_LIST)
	@for case in $(FLOW_CHECK_CASES); do \
	  if $(call flow_env,uoc_bank) STAGE_IN=$(FLOW_BUILD)/uoc_bank/3_1_global.odb env $$case \
	      $(PNR) flow/common/checks.tcl > $(FLOW_BUILD)/uoc_bank/logs/check_case.log 2>&1; then \
	    echo "flow-check-cases: $$case passed the checks"; exit 1; \
	  fi; \
	  echo "$$case: $$(grep -m1 '^check' $(FLOW_BUILD)/uoc_bank/logs/check_case.log)"; \
	done

# CI: the bank through global placement, its checks and their failing cases,
# then equivalence of that netlist with the RTL
uoc_bank-ci: uoc_bank-check-global
	@$(MAKE) --no-print-directory flow-check-cases
	@$(MAKE) --no-print-directory uoc_bank-eq-global
