# Clock tree wire model

# Estimate clock nets as M5 wires, where the tree is routed. The platform's
# clock estimate of 51 ohm/um is nearly three times M5's resistance and would
# make the tree builder stack buffers.
set_wire_rc -clock -layer M5

# Leave scan_clk out of the tree build
# The flow's constraints put scan_clk on the core_clk pin as well, and two
# clocks on one pin stop the tree builder (CTS-0114). The post-tree step reads
# the constraints again, so repair still sees the shift paths.
set scan_clocks [get_clocks -quiet scan_clk]
if {[llength $scan_clocks]} {
    delete_clock $scan_clocks
}
