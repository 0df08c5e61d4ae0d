# Clock nets above the leaf cluster buffers route on M5 and M6. The clock
# stage sources this file after the tree is built: the trunk nets, those that
# drive no register, get these layers, and leaf nets keep the signal range.
set clock_trunk_layers {M5 M6}

# Before the tree, clock wires are estimated on the trunk layer.
set_wire_rc -clock -layer [lindex $clock_trunk_layers 0]
