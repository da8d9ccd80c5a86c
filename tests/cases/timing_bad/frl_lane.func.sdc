# Lane partition, functional mode with the core clock 60 ps short

source constraints/frl_lane.func.sdc

# Take 60 ps off every setup check. Raising the uncertainty keeps the clock and the port budgets that refer to it.
set_clock_uncertainty -setup 88 [get_clocks clk_core]
