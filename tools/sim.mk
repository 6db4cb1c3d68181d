# Simulator for the project's own checks, called as SIM_RUN FILE_LIST TOP
SIM_RUN := tools/sim_run.sh

# The team's tools come with the machine image and have no package to install from.
.PHONY: team-tools
team-tools:
	@for command in gatesyn laypnr eqcheck poppy; do \
	  command -v $$command > /dev/null || { echo "tools: $$command is not installed on this machine" >&2; exit 1; }; \
	done
