# The 937.5 MHz speed grade: layouts, sign-off, checks and hand-off in build/g938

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

# Both grades place the top's signal pins of release 1.x, so that the chip floorplan takes either. The list
# was written from release 1.0's top floorplan (flow/uoc_top/pin_list.py, at commit 6763996).
.PHONY: check-pins-uoc_top
check-pins-uoc_top:
	@for lef in build/g938/uoc_top/uoc_top.lef build/uoc_top/uoc_top.lef; do \
	  test -s $$lef || { echo "pins: no $$lef, build both grades' views first"; exit 1; }; \
	done
	python3 flow/checks/pins.py build/g938/uoc_top/uoc_top.lef --reference build/uoc_top/uoc_top.lef

ifeq ($(GRADE),938)

include flow/spares.mk

.PHONY: layouts grade-signoff grade-checks grade-ci-sources check-pins-case

# lock, design and bench of both levels
grade-ci-sources: $(MACRO_POWER_LIBS)
	$(call sources_pair,uoc_bank_938 uoc_top_938,$(FLOW_BUILD))

layouts: uoc_bank-eco uoc_bank-views uoc_top-eco uoc_top-views

# a copy with one signal pin moved by a track must fail it
check-pins-case: $(FLOW_BUILD)/uoc_top/uoc_top.lef
	@mkdir -p $(CHECK_DIR)/cases
	@awk '/^  PIN fetch_valid$$/ { inside = 1 } inside && $$1 == "RECT" { $$2 += 0.144; $$4 += 0.144; inside = 0 } { print }' \
	  $< > $(CHECK_DIR)/cases/pin_moved.lef
	@if python3 flow/checks/pins.py $(CHECK_DIR)/cases/pin_moved.lef --reference $<; then \
	  echo "check-pins-case: a moved pin passed"; exit 1; fi
	@echo "check-pins-case: refused, as it must be"

# the project's checks on the grade's layouts, after both sign-off runs
GRADE_CHECKS := $(LAYOUT_CHECKS) eco-eq-case-uoc_bank eco-eq-case-uoc_top check-pins-case \
  check-spares-uoc_bank check-spares-uoc_top check-spares-case
grade-checks: $(GRADE_CHECKS)

# Both levels from the sources to GDS and views, then sign-off of the bank and the top, and the checks.
grade-signoff:
	$(MAKE) --no-print-directory -j 1 layouts
	$(MAKE) --no-print-directory -j 1 signoff-uoc_bank_938
	$(MAKE) --no-print-directory -j 1 signoff-uoc_top_938
	$(MAKE) --no-print-directory -j 1 grade-checks

endif
