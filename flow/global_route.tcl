# Metal2 is kept light because detailed routing slows most where it is crowded. These values are set for the
# router only, because the placer reads them too and inflates cells against them.
# With the space between the pairs blocked, the mouth of bank pair 3's channel overflowed by one track in
# nine gcells on Metal3 and Metal5 at 0.3 and 0.15, so those two layers keep a little less in reserve.
# Each SRAM pin's net leaves the SRAM's edge on Metal2 towards its driver and towards its own diode
# (flow/macro_diodes.tcl): the 308 inputs along 703 um of edge need about two Metal2 tracks a pin there,
# where 0.65 leaves 1.7, and the incremental route after the timing repair of run 30 ended in congestion
# (GRT-0116). Metal2 keeps half its tracks in reserve, 2.4 a pin.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1

# Clock layers
# On Metal2 and Metal3 a leaf net of 300 um added up to 0.5 ns at the fast corner, which left 144 hold misses
# after the tree. The clock takes Metal4 and Metal5, as the tree builder assumed (clock_wires.tcl).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# A diode beside each SRAM input and each gate that an SRAM output drives (flow/macro_diodes.tcl), before the
# first global route, so that routing and the antenna repair see them
source $::env(FLOW_DIR)/macro_diodes.tcl
fdps_place_macro_diodes
global_connect
detailed_placement
fdps_report_macro_diodes
