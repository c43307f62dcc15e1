# Deliberate bad input: the delivery's functional ECO constraints with the base's 80 ps of data transition
source constraints/reasm_delivery_eco_func.sdc
set_max_transition 80 [current_design]
