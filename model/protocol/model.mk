# Protocol models of invalidation and line commit (outside CI)

PROTOCOL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROTOCOL_RUN := sh $(PROTOCOL_DIR)/run.sh

.PHONY: model model-tool

model-tool:
	@command -v rumur > /dev/null || apt-get install -y rumur

# Variants 1 and up are the broken designs, each expected to fail on its property.
model: model-tool
	$(PROTOCOL_RUN) message 0
	$(PROTOCOL_RUN) message 1 "valid line is linked from every page"
	$(PROTOCOL_RUN) message 2 "valid line is linked from every page"
	$(PROTOCOL_RUN) message 3 "valid line is linked from every page"
	$(PROTOCOL_RUN) message 4 "every snoop is acknowledged"
	$(PROTOCOL_RUN) message 5 "no hit on a line whose page was acknowledged"
	$(PROTOCOL_RUN) message 6 "valid line is linked from every page"
	$(PROTOCOL_RUN) message 7 "no hit on a line whose page was acknowledged"
	$(PROTOCOL_RUN) pipeline 0
	$(PROTOCOL_RUN) pipeline 1 "valid line is linked from every page"
	$(PROTOCOL_RUN) pipeline 2 "valid line is linked from every page"
	$(PROTOCOL_RUN) pipeline 3 "data macro read and written at one edge"
	$(PROTOCOL_RUN) pipeline 4 "lookup hits more than one way"
	$(PROTOCOL_RUN) pipeline 5 "valid line is linked from every page"
