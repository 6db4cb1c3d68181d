# Hand-off set for chip integration, taken from the stage that sign-off reads

# An ECO hands off its own tree by setting the level folder and SIGNOFF_STAGE.
LEVEL_BUILD ?= build
HANDOFF_DIR ?= $(LEVEL_BUILD)/handoff
HANDOFF_WORK ?= $(LEVEL_BUILD)/handoff_work
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
HANDOFF_VT_LEFS := $(foreach vt,R L SL,$(FLOW_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
handoff_kit_corner = $(if $(filter slow,$(1)),SS,FF)

# views of the stage that sign-off reads, written by the flow
handoff_view_dir = $(LEVEL_BUILD)/$(1)
handoff_views = $(call handoff_view_dir,$(1))/$(1).lef \
  $(foreach corner,slow typical fast,$(call handoff_view_dir,$(1))/$(1)_$(corner).lib)

# Liberty of one level and corner, and LEF: kit cells, macros and, for the top, the bank's views in a given folder
handoff_libs = $(call flow_cell_libs,$(call handoff_kit_corner,$(2))) $(foreach macro,$(MACROS_$(1)),$(FLOW_LIB_DIR)/$(macro).lib) \
  $(if $(filter uoc_top,$(1)),$(3)/uoc_bank_$(2).lib)
handoff_lefs = $(FLOW_CELL_LEFS) $(foreach macro,$(MACROS_$(1)),$(FLOW_LEF_DIR)/$(macro).lef) \
  $(if $(filter uoc_top,$(1)),$(call handoff_view_dir,uoc_bank)/uoc_bank.lef)

# Constraints as sign-off reads them: the committed SDC after the clock tree, port delays from the mean clock
# arrival. They are written in OpenROAD, the engine that sign-off reads them in, because the router picks
# another reference register for the port delays.
define handoff_sdc
$(HANDOFF_WORK)/$(1).sha256: $(LEVEL_BUILD)/$(1)/$(SIGNOFF_STAGE).v $(LEVEL_BUILD)/$(1)/$(SIGNOFF_STAGE).spef $(SDC_$(1)) \
    flow/handoff/write_sdc.tcl $(if $(filter uoc_top,$(1)),$(call handoff_views,uoc_bank)) flow-force
	$$(call flow_stamp,$$(filter-out flow-force,$$^),$(SIGNOFF_STAGE) $(HANDOFF_MODES) $(HANDOFF_CORNERS) $(FLOW_VTS))

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1).$(mode).$(corner).sdc)) &: \
    $(HANDOFF_WORK)/$(1).sha256
	@for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    echo "handoff: $(1) constraints, $$$$mode at the $$$$corner corner"; \
	    libs="$$(call handoff_libs,$(1),slow,$(call handoff_view_dir,uoc_bank))"; \
	    if [ $$$$corner = fast ]; then libs="$$(call handoff_libs,$(1),fast,$(call handoff_view_dir,uoc_bank))"; fi; \
	    LEVEL=$(1) MODE=$$$$mode CORNER=$$$$corner STAGE=$(SIGNOFF_STAGE) LIBS="$$$$libs" \
	      LEF_FILES="$$(call handoff_lefs,$(1))" NETLIST=$(LEVEL_BUILD)/$(1)/$(SIGNOFF_STAGE).v \
	      SPEF=$(LEVEL_BUILD)/$(1)/$(SIGNOFF_STAGE).spef SDC_FILE=$(SDC_$(1)) OUT=$(HANDOFF_WORK)/$(1).$$$$mode.$$$$corner.sdc \
	      openroad -exit -no_splash -threads $(FLOW_THREADS) flow/handoff/write_sdc.tcl \
	      > $(HANDOFF_WORK)/$(1).$$$$mode.$$$$corner.log 2>&1 \
	      || { tail -5 $(HANDOFF_WORK)/$(1).$$$$mode.$$$$corner.log; exit 1; }; \
	  done; \
	done
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_sdc,$(level))))

# the set, in the order of the manifest
HANDOFF_FILES := $(foreach level,$(LEVELS),$(addprefix $(level),.odb .def .gds .v .spef .lef _slow.lib _typical.lib _fast.lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(level).$(mode).$(corner).sdc)) $(level).vt_mix.txt) \
  cell_list.py cells.txt

# A speed grade adds files of its own to the set, such as its spare lists.
HANDOFF_EXTRA ?=

HANDOFF_INPUTS := $(foreach level,$(LEVELS),$(addprefix $(LEVEL_BUILD)/$(level)/$(SIGNOFF_STAGE),.odb .def .gds .v .spef) \
  $(call handoff_views,$(level)) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(level).$(mode).$(corner).sdc))) \
  $(CELL_LIST) $(HANDOFF_EXTRA)

# make handoff writes build/handoff afresh. For each level (uoc_top, uoc_bank) it holds the database and DEF, the
# GDS (the top with the banks merged), the netlist, the parasitics, the LEF, the Liberty at SS, TT and FF, the
# constraints of each mode at the slow and fast corners and the Vt mix, all named by level. The cell-list script
# and its list are added, and manifest.txt gives every file's size and sha256 and the commit that built them.
# It fails when a constraints file does not load cleanly on the hand-off views, or a file is missing or empty.
.PHONY: handoff
handoff: $(HANDOFF_INPUTS)
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	@echo "handoff: $(SIGNOFF_STAGE) of $(LEVELS) into $(HANDOFF_DIR)"
	@for level in $(LEVELS); do \
	  for suffix in odb def gds v spef; do \
	    cp $(LEVEL_BUILD)/$$level/$(SIGNOFF_STAGE).$$suffix $(HANDOFF_DIR)/$$level.$$suffix || exit 1; \
	  done; \
	done
	@cp $(foreach level,$(LEVELS),$(call handoff_views,$(level))) $(HANDOFF_DIR)/
	@cp $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  $(HANDOFF_WORK)/$(level).$(mode).$(corner).sdc))) $(HANDOFF_DIR)/
	@for level in $(LEVELS); do \
	  python3 flow/checks/vt_mix.py $(HANDOFF_DIR)/$$level.v --lef $(HANDOFF_VT_LEFS) > $(HANDOFF_DIR)/$$level.vt_mix.txt \
	    || { cat $(HANDOFF_DIR)/$$level.vt_mix.txt; exit 1; }; \
	done
	@cp flow/cell_list.py $(CELL_LIST) $(HANDOFF_EXTRA) $(HANDOFF_DIR)/
	$(MAKE) --no-print-directory handoff-check-sdc
	@python3 flow/handoff/manifest.py --stage $(SIGNOFF_STAGE) --out $(HANDOFF_DIR)/manifest.txt $(HANDOFF_DIR) $(HANDOFF_FILES) \
	  $(notdir $(HANDOFF_EXTRA))

# each hand-off SDC on the hand-off netlist, Liberty and parasitics, in a timing session of its own
define handoff_check_sdc
	@LEVEL=$(1) LIBS="$(strip $(call handoff_libs,$(1),$(3),$(HANDOFF_DIR)))" NETLIST=$(HANDOFF_DIR)/$(1).v SPEF=$(HANDOFF_DIR)/$(1).spef \
	  SDC_FILE=$(HANDOFF_DIR)/$(1).$(2).$(3).sdc SLACK_FILE=$(HANDOFF_WORK)/$(1).$(2).$(3).sdc.slack \
	  sta -exit -no_splash flow/handoff/check_sdc.tcl > $(HANDOFF_WORK)/check_$(1).$(2).$(3).log 2>&1; \
	  status=$$?; grep '^check_sdc' $(HANDOFF_WORK)/check_$(1).$(2).$(3).log | tail -1; \
	  test $$status -eq 0 || { grep -E '^(check_sdc|Error)' $(HANDOFF_WORK)/check_$(1).$(2).$(3).log; exit 1; }

endef

.PHONY: handoff-check-sdc
handoff-check-sdc:
	$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_check_sdc,$(level),$(mode),$(corner)))))
