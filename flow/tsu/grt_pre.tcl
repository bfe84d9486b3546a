# tsu global route settings

# Bound timing repair as after the tree
source [file join [file dirname [info script]] .. common repair_limit.tcl]

# Shift routing off M2 and M3
# After r15's tree the north band used about 69% of M2 and 65% of M3 but a
# quarter of M5 and M6 and almost none of M7, and detailed routing began at
# 32,316 violations and took 85 minutes. Reserving more of the two lowest
# layers moves long wires up, where the tracks are free. The placer keeps the
# platform's flat 25% from the floorplan.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.20
