# Speed grades: release 1.x builds in build, and release 2.0's 937.5 MHz grade (GRADE=938) in build/g938,
# from release 1.1's sources with its own constraints, settings and sign-off configurations

GRADE ?=
ifeq ($(GRADE),)
GRADE_SUFFIX :=
FLOW_BUILD := build
else ifeq ($(GRADE),938)
GRADE_SUFFIX := _938
FLOW_BUILD := build/g938
LEVEL_BUILD := $(FLOW_BUILD)
FLOW_VTS := RVT LVT SLVT
GRADE_FLOORPLAN_FILES := pins_release_1.txt
GRADE_SRC := $(FLOW_BUILD)/src
FLOW_RTL = $(addprefix $(GRADE_SRC)/,$(RTL_FILES))
CHECK_RTL = $(FLOW_RTL)
SIGNOFF_RUN_uoc_bank := $(FLOW_BUILD)/signoff/uoc_bank_938
SIGNOFF_RUN_uoc_top := $(FLOW_BUILD)/signoff/uoc_top_938
HANDOFF_EXTRA := $(FLOW_BUILD)/checks/spares_uoc_bank.txt $(FLOW_BUILD)/checks/spares_uoc_top.txt
else
$(error GRADE is empty for release 1.x, or 938)
endif
