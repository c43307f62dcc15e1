# Deliberate bad input: the delivery's ECO constraints with no uncertainty on the shift clock
source constraints/reasm_delivery_eco.sdc
unset_clock_uncertainty [get_clocks core_clk_shift]
