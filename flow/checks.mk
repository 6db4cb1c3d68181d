# Project checks: approved cells, scan shift, reset from X and from ones, floorplan and scan targets, flat timing
#
# SIM_RUN (the simulator, run as SIM_RUN FILE_LIST TOP) and PNR come from tools/tools.mk.

# An ECO runs these checks on its own tree by setting the level folder, stages, sign-off runs and RTL.
LEVEL_BUILD ?= build
CHECK_DIR ?= $(LEVEL_BUILD)/checks
SCAN_STAGE ?= $(SIGNOFF_STAGE)
RESET_STAGE ?= $(SIGNOFF_STAGE)
TARGETS_STAGE ?= 3_2_detail
CELL_CHECK_FILES ?= [2-6]_*.v $(SIGNOFF_STAGE).def
SIGNOFF_RUN_uoc_bank ?= $(SIGNOFF_OUT)/uoc_bank
SIGNOFF_RUN_uoc_top ?= $(SIGNOFF_OUT)/uoc_top
FLAT_TOP_DIR ?= $(SIGNOFF_RUN_uoc_top)
FLAT_BANK_DIR ?= $(SIGNOFF_RUN_uoc_bank)
CHECK_RTL ?= $(RTL_FILES)
CHECK_MACRO_MODELS := $(wildcard macros/*.v)
CHECK_ALL_MACROS := $(MACROS_uoc_bank) $(MACROS_uoc_top)

# Pattern rules (check-cells-%, check-vt-%, check-early-%) stay off .PHONY, since make skips pattern rules for phony targets.
.PHONY: check-scan-uoc_bank check-scan-uoc_top check-reset-x check-reset-netlist check-targets-uoc_bank check-targets-uoc_top \
  check-flat-timing check-cases checks

# approved cells in every netlist and DEF of a level
check-cells-%: $(LEVEL_BUILD)/%/1_synth.v $(CELL_LIST)
	@for design in $(LEVEL_BUILD)/$*/1_synth.v $(wildcard $(addprefix $(LEVEL_BUILD)/$*/,$(CELL_CHECK_FILES))); do \
	  python3 flow/checks/check_cells.py $$design --cells $(CELL_LIST) --macro 'fake*' --macro uoc_bank || exit 1; \
	done

# Vt mix of the final netlist, SLVT at most 35% of the instances
check-vt-%: $(LEVEL_BUILD)/%/$(SIGNOFF_STAGE).v
	python3 flow/checks/vt_mix.py $<

# scan shift through every chain; the top shifts through the banks' final netlist too
check-scan-uoc_bank: $(LEVEL_BUILD)/uoc_bank/$(SCAN_STAGE).v
	SIM_RUN="$(SIM_RUN)" flow/checks/scan_shift.sh uoc_bank $< $(CHECK_DIR)/scan_uoc_bank

check-scan-uoc_top: $(LEVEL_BUILD)/uoc_top/$(SCAN_STAGE).v $(LEVEL_BUILD)/uoc_bank/$(SIGNOFF_STAGE).v
	SIM_RUN="$(SIM_RUN)" flow/checks/scan_shift.sh uoc_top $< $(CHECK_DIR)/scan_uoc_top $(LEVEL_BUILD)/uoc_bank/$(SIGNOFF_STAGE).v

# control outputs known and every lookup a miss after reset, RTL from all X
check-reset-x: $(CHECK_RTL) flow/checks/reset_x_tb.sv
	SIM_RUN="$(SIM_RUN)" flow/checks/reset_x.sh $(CHECK_DIR)/reset_x $(CHECK_MACRO_MODELS) $(CHECK_RTL)

# the same on the routed netlists, from all X and from every register and SRAM bit at 1
RESET_NETLISTS := $(LEVEL_BUILD)/uoc_bank/$(RESET_STAGE).v $(LEVEL_BUILD)/uoc_top/$(RESET_STAGE).v
check-reset-netlist: $(RESET_NETLISTS) flow/checks/reset_x_tb.sv flow/checks/reset_ones_preset.sv
	@for start in x ones; do \
	  SIM_RUN="$(SIM_RUN)" flow/checks/reset_x.sh --from $$start $(CHECK_DIR)/reset_netlist_$$start \
	    $(CHECK_MACRO_MODELS) $(firstword $(CHECK_RTL)) $(RESET_NETLISTS) || exit 1; \
	done

# floorplan and scan targets on a placed or final level
check-targets-uoc_bank: $(LEVEL_BUILD)/uoc_bank/$(TARGETS_STAGE).def $(LEVEL_BUILD)/uoc_bank/$(TARGETS_STAGE).v
	python3 flow/checks/targets.py uoc_bank --def $< --netlist $(LEVEL_BUILD)/uoc_bank/$(TARGETS_STAGE).v \
	  --settings flow/uoc_bank/settings.tcl --lef $(call flow_lefs,uoc_bank)

check-targets-uoc_top: $(LEVEL_BUILD)/uoc_top/$(TARGETS_STAGE).def $(LEVEL_BUILD)/uoc_top/$(TARGETS_STAGE).v \
    $(LEVEL_BUILD)/uoc_bank/$(SIGNOFF_STAGE).v
	python3 flow/checks/targets.py uoc_top --def $< --netlist $(LEVEL_BUILD)/uoc_top/$(TARGETS_STAGE).v \
	  --settings flow/uoc_top/settings.tcl --lef $(call flow_lefs,uoc_top) --partition $(LEVEL_BUILD)/uoc_bank/$(SIGNOFF_STAGE).v

# flat timing from the sign-off runs' netlists and parasitics, one corner a session
check-flat-timing:
	@mkdir -p $(CHECK_DIR)
	@for corner in slow fast; do \
	  libs="$(call flow_cell_libs,SS) $(foreach macro,$(CHECK_ALL_MACROS),$(FLOW_LIB_DIR)/$(macro).lib)"; \
	  spef=SS; \
	  if [ $$corner = fast ]; then \
	    spef=FF; \
	    libs="$(call flow_cell_libs,FF) $(foreach macro,$(CHECK_ALL_MACROS),$(FLOW_LIB_DIR)/$(macro).lib)"; \
	  fi; \
	  CORNER=$$corner LIBS="$$libs" \
	  LEF_FILES="$(FLOW_CELL_LEFS) $(foreach macro,$(CHECK_ALL_MACROS),$(FLOW_LEF_DIR)/$(macro).lef)" \
	  TOP_NETLIST=$(FLAT_TOP_DIR)/layout/final.v BANK_NETLIST=$(FLAT_BANK_DIR)/layout/final.v \
	  TOP_SPEF=$(FLAT_TOP_DIR)/parasitics/$$spef.spef BANK_SPEF=$(FLAT_BANK_DIR)/parasitics/$$spef.spef \
	  SDC_FILE=$(SDC_uoc_top) OUT=$(CHECK_DIR)/flat_timing/$$corner \
	    $(PNR) flow/checks/flat_timing.tcl > $(CHECK_DIR)/flat_timing_$$corner.log 2>&1; \
	  status=$$?; grep '^flat_timing' $(CHECK_DIR)/flat_timing_$$corner.log; \
	  test $$status -eq 0 || exit 1; \
	done

# constraints against the limits before routing
check-early-%: build/%/$(TARGETS_STAGE).def
	signoff run signoff/$*.toml --early $< --out $(CHECK_DIR)/early_$*

# each check once on its bad input, which must fail
check-cases: $(CELL_LIST)
	@mkdir -p $(CHECK_DIR)/cases
	! python3 flow/checks/check_cells.py tests/cases/cells_bad.v --cells $(CELL_LIST)
	! python3 flow/checks/vt_mix.py tests/cases/vt_mix_bad.v
	SIM_RUN="$(SIM_RUN)" flow/checks/scan_shift.sh scan_small tests/cases/scan_small.v $(CHECK_DIR)/cases/scan_small
	! SIM_RUN="$(SIM_RUN)" flow/checks/scan_shift.sh scan_gate_closed tests/cases/scan_gate_closed.v \
	  $(CHECK_DIR)/cases/scan_gate_closed
	! SIM_RUN="$(SIM_RUN)" flow/checks/reset_x.sh $(CHECK_DIR)/cases/reset_x_bad rtl/uoc_pkg.sv tests/cases/reset_x_bad.sv
	! SIM_RUN="$(SIM_RUN)" flow/checks/reset_x.sh --from ones $(CHECK_DIR)/cases/reset_ones_bad rtl/uoc_pkg.sv \
	  rtl/uoc_icg.sv tests/cases/reset_ones_bad.sv
	grep -q 'RESET_X FAIL: every lookup' $(CHECK_DIR)/cases/reset_ones_bad/sim.log
	! python3 flow/checks/targets.py uoc_top --def tests/cases/targets_top_bad.def \
	  --netlist tests/cases/targets_top_bad.v --settings tests/cases/targets_top_bad.settings.tcl \
	  --lef $(FLOW_CELL_LEFS) tests/cases/targets_block.lef
	@LEVEL=sdc_small LIBS="$(strip $(call flow_cell_libs,SS))" NETLIST=tests/cases/sdc_small.v \
	  SDC_FILE=tests/cases/sdc_damaged.sdc sta -exit -no_splash flow/handoff/check_sdc.tcl \
	  > $(CHECK_DIR)/cases/sdc_damaged.log 2>&1; grep -E '^(check_sdc|Error)' $(CHECK_DIR)/cases/sdc_damaged.log
	grep -q 'check_sdc: FAIL' $(CHECK_DIR)/cases/sdc_damaged.log
	! python3 flow/handoff/manifest.py --stage case --out $(CHECK_DIR)/cases/manifest.txt tests/cases/handoff_bad \
	  uoc_bank.v uoc_bank.spef uoc_bank.lef
	! python3 flow/checks/worst_paths.py --worst tests/cases/worst_paths_bad.tsv --history $(CHECK_DIR)/paths \
	  --count $(HISTORY_COUNT) --title "Worst paths" -o $(CHECK_DIR)/cases/worst_paths.rst
	@echo "check-cases: every bad input failed its check"

LAYOUT_CHECKS := check-vt-uoc_bank check-vt-uoc_top check-cells-uoc_bank check-cells-uoc_top check-scan-uoc_bank check-scan-uoc_top \
  check-reset-x check-reset-netlist check-targets-uoc_bank check-targets-uoc_top check-flat-timing worst-paths
checks: $(LAYOUT_CHECKS) eco-eq-case-uoc_bank eco-eq-case-uoc_top

# worst ten paths of each level and of the flat timing, with the stage where each first appeared
HISTORY_STAGES ?= 3_2_detail 4_cts 5_1_groute 5_2_route 6_final 6_1_eco
HISTORY_STAGES_uoc_bank ?= $(HISTORY_STAGES)
HISTORY_STAGES_uoc_top ?= $(HISTORY_STAGES)
HISTORY_SPEF_STAGES ?= 5_2_route 6_final 6_1_eco
HISTORY_COUNT := 100
HISTORY_FILES := $(foreach level,$(FLOW_LEVELS),$(foreach stage,$(HISTORY_STAGES_$(level)),$(CHECK_DIR)/paths/$(level).$(stage).txt))
WORST_PATHS_ARGS ?= --title "Worst paths"

# Stages that another build owns, such as release 1.0's under an ECO, are read by path behind
# a content stamp, so that these checks never remake them.
HISTORY_SOURCE_STAGES ?=
HISTORY_SOURCE_BUILD ?= build
history_dir = $(if $(filter $(2),$(HISTORY_SOURCE_STAGES)),$(HISTORY_SOURCE_BUILD),$(LEVEL_BUILD))/$(1)
history_spef = $(or $(HISTORY_SPEF_$(2)),$(call history_dir,$(1),$(2))/$(2).spef)
history_files = $(call history_dir,$(1),$(2))/$(2).odb $(if $(filter $(HISTORY_SPEF_STAGES),$(2)),$(call history_spef,$(1),$(2)))

define history_source
$(CHECK_DIR)/paths/$(1).$(2).sha256: flow-force
	@for file in $(call history_files,$(1),$(2)); do test -s $$$$file || { echo "path_history: no $$$$file"; exit 1; }; done
	$$(call flow_stamp,$(call history_files,$(1),$(2)) $(filter %.lib %.latency,$(BLOCK_VIEWS_$(1))),$(2))
endef
$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(filter $(HISTORY_SOURCE_STAGES),$(HISTORY_STAGES_$(level))), \
  $(eval $(call history_source,$(level),$(stage)))))

define path_history
$(CHECK_DIR)/paths/$(1).$(2).txt: $(if $(filter $(2),$(HISTORY_SOURCE_STAGES)),$(CHECK_DIR)/paths/$(1).$(2).sha256,$(LEVEL_BUILD)/$(1)/$(2).odb) \
    $(CELL_LIST) flow/checks/path_history.tcl
	@mkdir -p $$(@D)
	@$(call flow_env,$(1)) SIGNOFF_MODE=func SCAN_EN_FREE=0 $(if $(filter-out 3_2_detail,$(2)),CLOCK_TREE_BUILT=1) \
	  $(if $(filter $(HISTORY_SPEF_STAGES),$(2)),STAGE_SPEF_SLOW=$(call history_spef,$(1),$(2)) STAGE_SPEF_FAST=$(call history_spef,$(1),$(2))) \
	  STAGE_IN=$(call history_dir,$(1),$(2))/$(2).odb HISTORY_OUT=$$@ HISTORY_COUNT=$(HISTORY_COUNT) \
	  $(PNR) flow/checks/path_history.tcl > $(CHECK_DIR)/paths/$(1).$(2).log 2>&1 \
	  || { tail -5 $(CHECK_DIR)/paths/$(1).$(2).log; exit 1; }
endef
$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(HISTORY_STAGES_$(level)),$(eval $(call path_history,$(level),$(stage)))))

# each level's worst ten from its sign-off run's netlist and parasitics, one corner a session
define level_paths
$(CHECK_DIR)/paths/$(1).$(2).tsv: $(SIGNOFF_RUN_$(1))/layout/final.v flow/checks/level_paths.tcl
	@mkdir -p $$(@D)
	@LEVEL=$(1) CORNER=$(2) LIBS="$(call flow_$(2)_libs,$(1))" LEF_FILES="$(call flow_lefs,$(1))" \
	  NETLIST=$(SIGNOFF_RUN_$(1))/layout/final.v SPEF=$(SIGNOFF_RUN_$(1))/parasitics/$(if $(filter slow,$(2)),SS,FF).spef \
	  SDC_FILE=$(SDC_$(1)) OUT=$$@ $(PNR) flow/checks/level_paths.tcl > $(CHECK_DIR)/paths/$(1).$(2).log 2>&1 \
	  || { tail -5 $(CHECK_DIR)/paths/$(1).$(2).log; exit 1; }
endef
$(foreach level,$(FLOW_LEVELS),$(foreach corner,slow fast,$(eval $(call level_paths,$(level),$(corner)))))

WORST_PATH_FILES := $(foreach level,$(FLOW_LEVELS),$(foreach corner,slow fast,$(CHECK_DIR)/paths/$(level).$(corner).tsv)) \
  $(foreach corner,slow fast,$(foreach check,setup hold,$(CHECK_DIR)/flat_timing/$(corner)/$(check).tsv))

.PHONY: worst-paths
worst-paths: $(HISTORY_FILES) $(filter $(CHECK_DIR)/paths/%,$(WORST_PATH_FILES))
	python3 flow/checks/worst_paths.py --worst $(WORST_PATH_FILES) --history $(CHECK_DIR)/paths \
	  --count $(HISTORY_COUNT) $(WORST_PATHS_ARGS) -o $(CHECK_DIR)/worst_paths.rst
