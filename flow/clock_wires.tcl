# Clock nets are routed on Metal4 and Metal5 (global_route.tcl), whose resistance per micron is a quarter of
# Metal2's. The tree is built and its hold repaired against the same wires, so that global routing finds
# the skew that the tree builder balanced.
set_wire_rc -clock -layers {Metal4 Metal5}
