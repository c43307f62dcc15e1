# Deliberate bad input: 5 ps of hold uncertainty on one register's clock pin, which overrides the clock's 10 ps there
source constraints/reasm_delivery_eco_func.sdc
set_clock_uncertainty -hold 5 [lindex [all_registers -clock_pins] 0]
