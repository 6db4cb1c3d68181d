# Speed grades of one RTL: 800 MHz builds in build, and 937.5 MHz (GRADE=938) in build/g938 with its own
# constraints, settings and sign-off configurations

GRADE ?=
ifeq ($(GRADE),)
GRADE_SUFFIX :=
FLOW_BUILD := build
else ifeq ($(GRADE),938)
GRADE_SUFFIX := _938
FLOW_BUILD := build/g938
LEVEL_BUILD := $(FLOW_BUILD)
FLOW_VTS := RVT LVT SLVT
SIGNOFF_RUN_uoc_bank := $(FLOW_BUILD)/signoff/uoc_bank_938
SIGNOFF_RUN_uoc_top := $(FLOW_BUILD)/signoff/uoc_top_938
HANDOFF_EXTRA := $(FLOW_BUILD)/checks/spares_uoc_bank.txt $(FLOW_BUILD)/checks/spares_uoc_top.txt
else
$(error GRADE is empty for 800 MHz, or 938)
endif
