# WIRE CAPACITANCE FOR ESTIMATES ON GLOBAL ROUTES
# The platform's per-layer values come from small designs. On the routed top, extracted with
# the kit's rules, the capacitance per micron of each routing layer was fitted to 6,895 nets
# of 100 um and longer (scripts/rc_fit.py on yser_fld-route-19; median ratio of extracted to
# fitted 1.02). Metal5, which runs between the Metal5 straps over the SRAM band, carries 2.5
# times the platform's figure, so estimates on global routes read long nets 1.3 to 1.6 times
# light (yser_fld-route-19), and the flow's repair left them slow. The fitted capacitance
# replaces the platform's, and its wire resistance stays. The rake's flow takes the same figures.
#   layer    platform (pF/um)  fitted (pF/um)
#   Metal2   1.69121e-04       1.2226e-04
#   Metal3   1.82832e-04       1.8024e-04
#   Metal4   1.66454e-04       1.5119e-04
#   Metal5   8.57431e-05       2.1269e-04
# Vias take the technology LEF's resistance, ten times the platform's 2 ohm, and each corner
# scales the capacitance as sign-off's extraction does (1.12 at slow, 0.88 at fast).
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
foreach name [sta::scenes] {
  set scale [expr {$name eq "slow" ? 1.12 : $name eq "fast" ? 0.88 : 1.0}]
  foreach layer {Metal2 Metal3 Metal4 Metal5} resistance {2.53519E-03 1.54329E-03 6.31424E-04 6.84051E-04} \
      capacitance {1.2226E-04 1.8024E-04 1.5119E-04 2.1269E-04} {
    set_layer_rc -corner $name -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  set_wire_rc -corner $name -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  set_wire_rc -corner $name -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
  foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} resistance {20.0E-3 20.0E-3 20.0E-3 20.0E-3 4.0E-3 2.2E-3} {
    set_layer_rc -corner $name -via $via -resistance $resistance
  }
}
