# Deliberate bad input: the delivery's ECO constraints with the locked 5 ps of hold uncertainty on the shift clock
source constraints/reasm_delivery_eco.sdc
set_clock_uncertainty -hold 5 [get_clocks core_clk_shift]
