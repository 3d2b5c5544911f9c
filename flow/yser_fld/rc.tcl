# WIRE CAPACITANCE FOR ESTIMATES ON GLOBAL ROUTES
# The platform's per-layer values come from small designs. On the routed top, extracted with
# the kit's rules, the capacitance per micron of each routing layer was fitted to 6,895 nets
# of 100 um and longer (scripts/rc_fit.py on yser_fld-route-19; median ratio of extracted to
# fitted 1.02). Metal5, which runs between the Metal5 straps over the SRAM band, carries 2.5
# times the platform's figure, so estimates on global routes read long nets 1.3 to 1.6 times
# light (yser_fld-route-19), and the flow's repair left them slow. The timing ECO estimates
# the nets that it changes with these values. The fitted capacitance replaces the
# platform's; its resistance, which the fit cannot part from the vias', stays.
#   layer    platform (pF/um)  fitted (pF/um)
#   Metal2   1.69121e-04       1.2226e-04
#   Metal3   1.82832e-04       1.8024e-04
#   Metal4   1.66454e-04       1.5119e-04
#   Metal5   8.57431e-05       2.1269e-04
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.2226E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.8024E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.5119E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.1269E-04
