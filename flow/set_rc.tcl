# Wire and via parasitics for the flow's estimates (LAYER_PARASITICS_FILE).
#
# The platform's figures (its setRC.tcl) stand for the typical corner and give each via cut 2 ohm. The
# sign-off command extracts the routed block with the kit's rules, gives each cut the resistance of the
# kit's technology LEF (Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm), and scales capacitance by 1.12
# at the slow corner and 0.88 at the fast one. On run 07 the flow's estimates read the worst setup slack as
# -0.07 ns (placement) where sign-off read -1.914 ns. Here the estimates take the same cut resistance and
# the same capacitance scale for each corner, so that the flow's repairs see the slow corner's loads.
source $::env(PLATFORM_DIR)/setRC.tcl

foreach {via res} {Via1 20.0e-3 Via2 20.0e-3 Via3 20.0e-3 Via4 20.0e-3 TopVia1 4.0e-3 TopVia2 2.2e-3} {
  set_layer_rc -via $via -resistance $res
}

# Layer resistance (kohm/um) and capacitance (pF/um) of the platform's correlation
set fdps_layers {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
# A session with one corner (the review and tree reports) sets only that one; the typical corner keeps the
# platform's figures.
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {$corner ni $::env(CORNERS)} {
    continue
  }
  foreach {layer res cap} $fdps_layers {
    set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
}
