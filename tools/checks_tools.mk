# gate-level simulation for the project's own checks, run in the folder that
# holds the file list: $(call check_simulate,bench top)
check_simulate = $(SIM_TOOL) sim -nospecify -f files.f --top $(1)
