# Spare cells of the speed grade: the list for the hand-off, the pool's rules and reach, and the check's failing case

SPARE_STAGE ?= 6_1_eco
SPARE_DIR := $(FLOW_BUILD)/checks
spare_settings = flow/$(1)/settings.tcl flow/$(1)/settings$(GRADE_SUFFIX).tcl
spare_check = python3 flow/checks/spares.py $(1) --def $(2) --lef $(call flow_lefs,$(1)) \
  --settings $(call spare_settings,$(1)) --cells $(CELL_LIST) -o $(3)

.PHONY: check-spares-uoc_bank check-spares-uoc_top check-spares-case

# The list is kept only when the check passes, so that a failing level is checked again on the next call.
define spare_level
$(SPARE_DIR)/stamps/spares_$(1).sha256: $(FLOW_BUILD)/$(1)/$(SPARE_STAGE).def flow/checks/spares.py $(CELL_LIST) \
    $(call spare_settings,$(1)) $(call flow_lefs,$(1)) flow-force
	$$(call flow_stamp,$$(filter-out flow-force,$$^),$(SPARE_STAGE))

$(SPARE_DIR)/spares_$(1).txt: $(SPARE_DIR)/stamps/spares_$(1).sha256
	@$(call spare_check,$(1),$(FLOW_BUILD)/$(1)/$(SPARE_STAGE).def,$$@.new) > $(SPARE_DIR)/spares_$(1).rpt \
	  || { cat $(SPARE_DIR)/spares_$(1).rpt; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@

check-spares-$(1): $(SPARE_DIR)/spares_$(1).txt
	@cat $(SPARE_DIR)/spares_$(1).rpt
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call spare_level,$(level))))

# The bank's layout with every spare taken out, which the check must refuse for its missing pool alone
SPARE_CASE_DIR := $(SPARE_DIR)/cases
check-spares-case: $(FLOW_BUILD)/uoc_bank/$(SPARE_STAGE).def $(CELL_LIST)
	@mkdir -p $(SPARE_CASE_DIR)
	@awk 'FNR == 1 { pass++ } /^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  pass == 1 { if (inside && $$1 == "-" && $$2 ~ /^spare_/) removed++; next } \
	  /^COMPONENTS / { print "COMPONENTS", $$2 - removed, ";"; next } \
	  inside && $$1 == "-" && $$2 ~ /^spare_/ { next } \
	  { gsub(/\( spare_[^ ]+ [^ ]+ \) ?/, ""); print }' $< $< > $(SPARE_CASE_DIR)/spares_removed.def
	@if grep -q '^ *- spare_[^ ]* [A-Z]' $(SPARE_CASE_DIR)/spares_removed.def; then \
	  echo "check-spares-case: spares are left in the case's layout"; exit 1; fi
	@$(call spare_check,uoc_bank,$(SPARE_CASE_DIR)/spares_removed.def,$(SPARE_CASE_DIR)/spares_removed.txt) \
	  > $(SPARE_CASE_DIR)/spares_removed.rpt; status=$$?; tail -2 $(SPARE_CASE_DIR)/spares_removed.rpt; \
	  if [ $$status -ne 1 ] || ! grep -q '^spares: FAIL uoc_bank, no spare cells' $(SPARE_CASE_DIR)/spares_removed.rpt; then \
	    echo "check-spares-case: the check did not refuse the layout without spares (exit $$status)"; exit 1; fi
	@echo "check-spares-case: the layout without spares was refused, as it must be"
