# Release 2.0, the 937.5 MHz speed grade: sources, layouts, sign-off, checks and hand-off in build/g938

GRADE_938 = $(MAKE) --no-print-directory GRADE=938

.PHONY: signoff-938 layouts-938 checks-938 handoff-938 ci-938-sources ci-938-place
signoff-938:
	$(GRADE_938) grade-signoff

layouts-938:
	$(GRADE_938) layouts

checks-938:
	$(GRADE_938) grade-checks

handoff-938:
	$(GRADE_938) handoff

# CI: lock, design and bench of both levels, and the bank through global placement with its checks and equivalence
ci-938-sources:
	$(GRADE_938) grade-ci-sources

ci-938-place:
	$(GRADE_938) uoc_bank-check-global uoc_bank-eq-global

# release 1.x's top signal pins, which the grade's top places as they are
.PHONY: uoc_top-pin-list
uoc_top-pin-list:
	$(MAKE) --no-print-directory GRADE= build/uoc_top/2_floorplan.def
	python3 flow/uoc_top/pin_list.py build/uoc_top/2_floorplan.def flow/uoc_top/pins_release_1.txt

ifeq ($(GRADE),938)

include flow/spares.mk

# release 1.1's sources: release 1.0's with the ECO's patches, in the grade's own tree
GRADE_PATCHES := $(sort $(wildcard eco/uop_busy_fill_line/*.patch))
GRADE_SOURCE_FILES := $(sort $(shell find rtl tb model -type f))
GRADE_SRC_FILES := $(addprefix $(GRADE_SRC)/,$(GRADE_SOURCE_FILES))

$(FLOW_BUILD)/stamps/sources.sha256: $(GRADE_PATCHES) $(GRADE_SOURCE_FILES) flow-force
	$(call flow_stamp,$(filter-out flow-force,$^),)

$(GRADE_SRC_FILES) &: $(FLOW_BUILD)/stamps/sources.sha256
	@echo "grade: sources with $(notdir $(GRADE_PATCHES))"
	@rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC) && cp -r rtl tb model $(GRADE_SRC)/
	@for patch in $(GRADE_PATCHES); do \
	  sed 's#build/eco/src/#$(GRADE_SRC)/#g' $$patch \
	    | patch -d $(GRADE_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    || { echo "grade: $$patch does not apply"; rm -rf $(GRADE_SRC); exit 1; }; \
	done

# the bench's faults, on the grade's copy of the sources
GRADE_FAULTS := $(FLOW_BUILD)/faults/kept_line_rewrite.patch $(FLOW_BUILD)/faults/fill_line_directions.patch
$(FLOW_BUILD)/faults/kept_line_rewrite.patch: tests/faults/kept_line_rewrite_eco.patch
$(FLOW_BUILD)/faults/fill_line_directions.patch: tests/faults/fill_line_directions.patch
$(GRADE_FAULTS):
	@mkdir -p $(@D)
	sed 's#build/eco/src/#$(GRADE_SRC)/#g' $< > $@

# sign-off plants these faults, so its runs need them
signoff-uoc_bank_938 signoff-uoc_top_938: $(GRADE_FAULTS)

.PHONY: grade-sources layouts grade-signoff grade-checks grade-ci-sources
grade-sources: $(GRADE_SRC_FILES) $(GRADE_FAULTS)

# lock, design and bench of both levels
grade-ci-sources: grade-sources $(MACRO_POWER_LIBS)
	$(call sources_pair,uoc_bank_938 uoc_top_938,$(FLOW_BUILD))

layouts: uoc_bank-eco uoc_bank-views uoc_top-eco uoc_top-views

# The top keeps release 1.x's signal pins and size, so that the chip floorplan takes either grade.
# Release 1.x's abstract is built in its own tree by its own make, which also holds release 1.0's layouts
# to their recorded hashes, since the grade shares the flow's scripts with it.
RELEASE_1_TOP_LEF := build/uoc_top/uoc_top.lef
.PHONY: release-1-views check-pins-uoc_top check-pins-case
release-1-views:
	$(MAKE) --no-print-directory GRADE= uoc_top-views
	$(MAKE) --no-print-directory GRADE= eco-start-check

check-pins-uoc_top: $(FLOW_BUILD)/uoc_top/uoc_top.lef
	@test -s $(RELEASE_1_TOP_LEF) || { echo "pins: no $(RELEASE_1_TOP_LEF), make release-1-views first"; exit 1; }
	python3 flow/checks/pins.py $< --reference $(RELEASE_1_TOP_LEF)

# a copy with one signal pin moved by a track must fail it
check-pins-case: $(FLOW_BUILD)/uoc_top/uoc_top.lef
	@mkdir -p $(CHECK_DIR)/cases
	@awk '/^  PIN fetch_valid$$/ { inside = 1 } inside && $$1 == "RECT" { $$2 += 0.144; $$4 += 0.144; inside = 0 } { print }' \
	  $< > $(CHECK_DIR)/cases/pin_moved.lef
	@if python3 flow/checks/pins.py $(CHECK_DIR)/cases/pin_moved.lef --reference $<; then \
	  echo "check-pins-case: a moved pin passed"; exit 1; fi
	@echo "check-pins-case: refused, as it must be"

# the project's checks on the grade's layouts, after both sign-off runs
GRADE_CHECKS := $(LAYOUT_CHECKS) eco-eq-case-uoc_bank eco-eq-case-uoc_top check-pins-uoc_top check-pins-case \
  check-spares-uoc_bank check-spares-uoc_top check-spares-case
grade-checks: $(GRADE_CHECKS)

# Both levels from the sources to GDS and views, release 1.x's top abstract beside them, then sign-off of
# the bank and the top, and the checks.
grade-signoff:
	$(MAKE) --no-print-directory -j 2 layouts release-1-views
	$(MAKE) --no-print-directory -j 1 signoff-uoc_bank_938
	$(MAKE) --no-print-directory -j 1 signoff-uoc_top_938
	$(MAKE) --no-print-directory -j 1 grade-checks

endif
