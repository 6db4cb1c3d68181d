# The top's ECO stage, and the project's checks and hand-off on the ECO tree

ECO_BUILD ?= build/eco
ECO_STAGE ?= 8_2_eco
ECO_SRC ?= $(ECO_BUILD)/src
ECO_PATCH_STAGE ?= 8_1_patch

ECO_TOP_DIR := $(ECO_BUILD)/uoc_top
ECO_BANK_DIR := $(ECO_BUILD)/uoc_bank
ECO_TOP_BLOCK_VIEWS := $(patsubst build/uoc_bank/%,$(ECO_BANK_DIR)/%,$(BLOCK_VIEWS_uoc_top))
ECO_TOP_LEFS := $(subst build/uoc_bank/,$(ECO_BANK_DIR)/,$(strip $(call flow_lefs,uoc_top)))

# the top's layout steps with the ECO bank's views in place of release 1.0's
eco_top_env = $(subst build/uoc_bank/,$(ECO_BANK_DIR)/,$(call flow_env,uoc_top))

# Release 1.0's top is only read: its files have rules of their own, so they are hashed by path.
# The release stage is named here, because the checks below run with SIGNOFF_STAGE set to the ECO's.
ECO_RELEASE_STAGE := 6_1_eco
ECO_TOP_START := build/uoc_top/1_synth.v $(addprefix build/uoc_top/$(ECO_RELEASE_STAGE).,odb def v sdc spef)
ECO_TOP_COPIES := $(ECO_TOP_DIR)/1_synth.v $(addprefix $(ECO_TOP_DIR)/$(ECO_STAGE).,odb def v sdc spef)

$(ECO_TOP_DIR)/stamps/$(ECO_STAGE).sha256: $(ECO_BUILD)/stamps/start.sha256 flow-force
	@for file in $(ECO_TOP_START); do test -s $$file || { echo "eco: no $$file"; exit 1; }; done
	$(call flow_stamp,$(ECO_TOP_START),$(ECO_STAGE))

$(ECO_TOP_COPIES) &: $(ECO_TOP_DIR)/stamps/$(ECO_STAGE).sha256
	@echo "eco: uoc_top $(ECO_STAGE) from release 1.0's $(ECO_RELEASE_STAGE)"
	@cp build/uoc_top/1_synth.v $(ECO_TOP_DIR)/1_synth.v
	@for suffix in odb def v sdc spef; do \
	  cp build/uoc_top/$(ECO_RELEASE_STAGE).$$suffix $(ECO_TOP_DIR)/$(ECO_STAGE).$$suffix || exit 1; \
	done

# GDS: the top's DEF with the kit's cells and the ECO bank's GDS
$(ECO_TOP_DIR)/stamps/$(ECO_STAGE)_gds.sha256: $(ECO_TOP_DIR)/$(ECO_STAGE).def $(ECO_BANK_DIR)/$(ECO_STAGE).gds \
    $(ECO_BANK_DIR)/uoc_bank.lef flow/common/gds_merge.py flow-force
	$(call flow_stamp,$(filter-out flow-force,$^),$(FLOW_CELL_GDS) $(ECO_TOP_LEFS))

$(ECO_TOP_DIR)/$(ECO_STAGE).gds: $(ECO_TOP_DIR)/stamps/$(ECO_STAGE)_gds.sha256
	@mkdir -p $(ECO_TOP_DIR)/logs
	@echo "eco: uoc_top GDS with the ECO bank"
	@klayout -zz -r flow/common/gds_merge.py -rd design=$(ECO_TOP_DIR)/$(ECO_STAGE).def -rd gds=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(ECO_TOP_LEFS)" \
	  -rd cells="$(strip $(FLOW_CELL_GDS) $(ECO_BANK_DIR)/$(ECO_STAGE).gds)" -rd empty="fake*" \
	  > $(ECO_TOP_DIR)/logs/$(ECO_STAGE)_gds.log 2>&1 || { tail -5 $(ECO_TOP_DIR)/logs/$(ECO_STAGE)_gds.log; exit 1; }

# views, one corner a session
$(ECO_TOP_DIR)/stamps/7_views.sha256: $(ECO_TOP_DIR)/$(ECO_STAGE).odb $(ECO_TOP_DIR)/$(ECO_STAGE).spef $(ECO_TOP_BLOCK_VIEWS) \
    $(SDC_uoc_top) flow/common/setup.tcl flow/common/7_views.tcl flow-force
	$(call flow_stamp,$(filter-out flow-force,$^) build/uoc_bank/uoc_bank.lef,$(PNR_VERSION) $(FLOW_VTS))

# The top's database holds release 1.0's abstract of the bank, so the ECO bank must keep
# that abstract's outline and pins exactly; only its obstructions may differ.
$(addprefix $(ECO_TOP_DIR)/uoc_top,.lef _slow.lib _typical.lib _fast.lib _slow.latency) &: $(ECO_TOP_DIR)/stamps/7_views.sha256
	@mkdir -p $(ECO_TOP_DIR)/logs
	@cmp -s <(sed -n '/^MACRO/,/^ *OBS/p' build/uoc_bank/uoc_bank.lef) <(sed -n '/^MACRO/,/^ *OBS/p' $(ECO_BANK_DIR)/uoc_bank.lef) \
	  || { echo "eco: the ECO bank's outline or pins differ from release 1.0's"; exit 1; }
	@for corner in slow typical fast; do \
	  echo "eco: uoc_top views, $$corner"; \
	  $(eco_top_env) NO_DRIVING_CELL=1 CLOCK_TREE_BUILT=1 VIEW_CORNER=$$corner \
	    VIEW_SPEF=$(ECO_TOP_DIR)/$(ECO_STAGE).spef VIEW_DIR=$(ECO_TOP_DIR) STAGE_IN=$(ECO_TOP_DIR)/$(ECO_STAGE).odb \
	    STAGE_OUT=$(ECO_TOP_DIR)/7_views_$$corner $(PNR) flow/common/7_views.tcl \
	    > $(ECO_TOP_DIR)/logs/7_views_$$corner.log 2>&1 || { tail -5 $(ECO_TOP_DIR)/logs/7_views_$$corner.log; exit 1; }; \
	done

.PHONY: eco-uoc_top eco-checks eco-handoff
eco-uoc_top: $(ECO_TOP_COPIES) $(ECO_TOP_DIR)/$(ECO_STAGE).gds $(ECO_TOP_DIR)/uoc_top.lef

# checks and hand-off of release 1.0, run on the ECO tree
ECO_RELEASE_STAGES := $(HISTORY_STAGES)
ECO_PATCH_SPEF := $(ECO_BANK_DIR)/eco_rc/$(ECO_PATCH_STAGE)/parasitics/SS.spef
eco_bank_stages = $(if $(wildcard $(ECO_BANK_DIR)/$(ECO_PATCH_STAGE).odb),$(ECO_PATCH_STAGE)) $(ECO_STAGE)
eco_spef_stages = $(if $(wildcard $(ECO_PATCH_SPEF)),$(ECO_PATCH_STAGE)) $(ECO_STAGE)
ECO_CHECK_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_LEVEL_VARS = LEVEL_BUILD=$(ECO_BUILD) SIGNOFF_STAGE=$(ECO_STAGE) 'BLOCK_VIEWS_uoc_top=$(ECO_TOP_BLOCK_VIEWS)'

# The top's own history is release 1.0's stages, read with the ECO bank's views, since its ECO stage is a copy of the last.
ECO_CHECK_VARS = $(ECO_LEVEL_VARS) TARGETS_STAGE=$(ECO_STAGE) 'CELL_CHECK_FILES=8_*.v 8_*.def' \
  SIGNOFF_RUN_uoc_bank=$(ECO_BUILD)/signoff/uoc_bank_eco SIGNOFF_RUN_uoc_top=$(ECO_BUILD)/signoff/uoc_top_eco \
  'CHECK_RTL=$$(ECO_CHECK_RTL)' \
  'HISTORY_SOURCE_STAGES=$(ECO_RELEASE_STAGES)' 'HISTORY_STAGES_uoc_bank=$(ECO_RELEASE_STAGES) $(eco_bank_stages)' \
  'HISTORY_SPEF_STAGES=$(HISTORY_SPEF_STAGES) $(eco_spef_stages)' HISTORY_SPEF_$(ECO_PATCH_STAGE)=$(ECO_PATCH_SPEF) \
  'WORST_PATHS_ARGS=--title "Worst paths of the ECO layouts" --stages uoc_bank $(ECO_RELEASE_STAGES) $(eco_bank_stages)'

eco-checks: eco-uoc_top eco-top-frozen eco-top-frozen-case eco-start-case
	@test -d $(ECO_SRC)/rtl || { echo "eco: no patched RTL in $(ECO_SRC)/rtl"; exit 1; }
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) $(LAYOUT_CHECKS)

eco-handoff: eco-uoc_top
	$(MAKE) --no-print-directory $(ECO_LEVEL_VARS) handoff

# The top's ECO keeps release 1.0's DEF exactly. Sign-off's frozen check compares the netlist with
# release 1.0's, and this comparison shows the DEF, and with it placement, pins and outline, unchanged.
.PHONY: eco-top-frozen eco-top-frozen-case
eco-top-frozen: $(ECO_TOP_COPIES)
	@sh flow/eco/check_top_frozen.sh build/uoc_top $(ECO_RELEASE_STAGE) $(ECO_TOP_DIR) $(ECO_STAGE)

# a copy with one placed cell moved must fail it
eco-top-frozen-case: $(ECO_TOP_COPIES)
	@mkdir -p $(ECO_BUILD)/top_frozen_case
	@cp $(ECO_TOP_DIR)/$(ECO_STAGE).v $(ECO_BUILD)/top_frozen_case/
	@awk '!done && /^ *- .* PLACED \( [0-9]+ [0-9]+ \)/ { sub(/PLACED \( [0-9]+/, "&54"); done = 1 } { print }' \
	  $(ECO_TOP_DIR)/$(ECO_STAGE).def > $(ECO_BUILD)/top_frozen_case/$(ECO_STAGE).def
	@if sh flow/eco/check_top_frozen.sh build/uoc_top $(ECO_RELEASE_STAGE) $(ECO_BUILD)/top_frozen_case $(ECO_STAGE); then \
	  echo "eco-top-frozen-case: a moved cell passed"; exit 1; fi
	@echo "eco-top-frozen-case: refused, as it must be"
