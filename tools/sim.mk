# Simulator for the project's own checks, called as SIM_RUN FILE_LIST TOP
SIM_RUN := tools/sim_run.sh
