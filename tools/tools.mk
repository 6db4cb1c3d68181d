# Team tools: gatesyn for synthesis, laypnr for layout, eqcheck for equivalence

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
EQ_VERSION := $(shell eqcheck --version 2>/dev/null)

# layout steps
PNR = laypnr -threads $(FLOW_THREADS) -exit -no_splash
HOOK_DIR := tools/hooks
PNR_ENV = HOOK_DIR=$(HOOK_DIR)

# synthesis of one level; the top reads the bank as a black box with its slow view.
# An ECO passes its own folder and patched RTL as the second and third arguments.
synth_command = SYNTH_TOP=$(1) THREADS=$(FLOW_THREADS) CELL_LIST=$(CELL_LIST) \
  SYNTH_LIBS="$(strip $(call flow_slow_libs,$(1)))" SYNTH_RTL="$(or $(3),$(FLOW_RTL))" \
  SYNTH_SDC=$(SDC_$(1)) SIGNOFF_MODE=func SCAN_EN_FREE=1 \
  SYNTH_BLACKBOX="$(if $(filter uoc_top,$(1)),uoc_bank)" \
  SYNTH_STAGES=$(or $(2),$(FLOW_BUILD)/$(1))/1_synth_stages SYNTH_NETLIST=$(or $(2),$(FLOW_BUILD)/$(1))/1_synth.v \
  SYNTH_REPORT=$(or $(2),$(FLOW_BUILD)/$(1))/1_synth.cells.rpt \
  gatesyn $(SYNTH_SCRIPT)

# Equivalence of a stage's netlist with the RTL; an ECO passes its own folder and
# patched RTL as the third and fourth arguments. eqcheck refuses paths through
# links and inputs in its own folder, so it runs in the real folder with its
# inputs one level down. Scan is held off by scan_en and its outputs are taken
# off both sides.
EQ_WALL_S ?= 900
EQ_CLOCKS_uoc_bank := clk
EQ_CLOCKS_uoc_top := clk apb_clk
define eq_stage
$(or $(3),$(FLOW_BUILD)/$(1))/eq/$(2).sha256: $(or $(3),$(FLOW_BUILD)/$(1))/$(2).v $(or $(3),$(FLOW_BUILD)/$(1))/1_synth.v $(or $(4),$(FLOW_RTL)) tools/tools.mk tools/eq_job.sh tools/strip_port.py flow-force
	$$(call flow_stamp,$$(filter-out flow-force,$$^),$(EQ_VERSION) $(EQ_WALL_S))

$(or $(3),$(FLOW_BUILD)/$(1))/eq/$(2).pass: $(or $(3),$(FLOW_BUILD)/$(1))/eq/$(2).sha256
	@echo "eq: $(1) $(2) against the RTL"
	@rm -rf $(or $(3),$(FLOW_BUILD)/$(1))/eq/$(2) && mkdir -p $(or $(3),$(FLOW_BUILD)/$(1))/eq/$(2)/in
	@gatesyn ref --top $(1) --threads $(FLOW_THREADS) --remove-port scan_out \
	  $(addprefix --lib ,$(call flow_slow_libs,$(1))) $(if $(filter uoc_top,$(1)),--blackbox uoc_bank) \
	  -o $(or $(3),$(FLOW_BUILD)/$(1))/eq/$(2)/in/ref.v $(or $(4),$(FLOW_RTL)) > $(or $(3),$(FLOW_BUILD)/$(1))/eq/$(2)/ref.log 2>&1 \
	  || { tail -5 $(or $(3),$(FLOW_BUILD)/$(1))/eq/$(2)/ref.log; exit 1; }
	@cp -r $(or $(3),$(FLOW_BUILD)/$(1))/1_synth_stages $(or $(3),$(FLOW_BUILD)/$(1))/eq/$(2)/in/stages
	@python3 tools/strip_port.py scan_out < $(or $(3),$(FLOW_BUILD)/$(1))/$(2).v > $(or $(3),$(FLOW_BUILD)/$(1))/eq/$(2)/in/net.v
	@EQ_TOP=$(1) EQ_CLOCKS="$(EQ_CLOCKS_$(1))" EQ_LIBS="$(strip $(abspath $(call flow_slow_libs,$(1))))" \
	  EQ_THREADS=$(FLOW_THREADS) EQ_WALL_S=$(EQ_WALL_S) sh tools/eq_job.sh > $(or $(3),$(FLOW_BUILD)/$(1))/eq/$(2)/job.yaml
	@cd $$$$(realpath $(or $(3),$(FLOW_BUILD)/$(1))/eq/$(2)) && eqcheck --config job.yaml > eq.log 2>&1; \
	  status=$$$$?; grep -m1 Verdict eq.log; test $$$$status -eq 0
	@touch $$@
endef

# An ECO netlist with a wrong change must be refused: the check passes only on
# the equivalence tool's NOT-EQUIVALENT verdict, never on a crash or a time-out.
eco-eq-case-%: $(FLOW_BUILD)/%/6_1_eco_bad.v
	@rm -f $(FLOW_BUILD)/$*/eq/6_1_eco_bad.pass
	@if $(MAKE) --no-print-directory $(FLOW_BUILD)/$*/eq/6_1_eco_bad.pass; then \
	  echo "eco-eq-case: $* passed equivalence with a wrong ECO change"; exit 1; fi
	@grep -q 'Verdict: NOT-EQUIVALENT' $(FLOW_BUILD)/$*/eq/6_1_eco_bad/eq.log \
	  || { echo "eco-eq-case: $* ended without a NOT-EQUIVALENT verdict"; exit 1; }
	@echo "eco-eq-case: $* refused, as it must be"
