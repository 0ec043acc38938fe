# Constraint reload

# Read the project constraints again
# Each step gets an SDC that OpenSTA wrote back, and that copy keeps no
# set_timing_derate, so the derates and the port budgets are read from source.
source $::env(FUNC_SDC_FILE)
