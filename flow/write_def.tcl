# DEF of a flow result, for the picture, the floorplan check and early sign-off

read_db $::env(FLOW_DB)
write_def $::env(FLOW_DEF)
