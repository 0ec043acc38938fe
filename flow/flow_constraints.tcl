# Constraints of the repair steps after placement

# Read the project constraints again
# Each step gets an SDC that OpenSTA wrote back, and that copy keeps no
# set_timing_derate, so the derates and the port budgets are read from source.
source $::env(FUNC_SDC_FILE)

# Leave scan enable free for the repairs
# Held at 0, its 17,000 pins would carry no slew, so nothing would buffer the
# net, and the shift paths from one scan flop to the next would get no hold
# repair.
unset_case_analysis [get_ports scan_en]

# Time scan enable's setup as the shift mode does
# It never changes in functional operation, so its setup against the core
# period has no meaning. Its shift budget of 4.0 ns on each clock and a bound
# of one 10 ns shift period give the repairs the setup check of the shift mode
# instead. Its hold is the same check in both modes and stays as read.
set_input_delay {*}$outside -max 4000 [get_ports scan_en]
set_input_delay {*}$fabric_outside -max 4000 -add_delay [get_ports scan_en]
set_max_delay 10000 -from [get_ports scan_en]

# Give scan enable its hclk arrival for hold again
# An input delay without -add_delay removes the port's delays on other
# clocks, so the line above for clk dropped the hclk minimum of the SDC.
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]
