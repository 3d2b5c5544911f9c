# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Ring and straps on TopMetal1 and TopMetal2, joined to the pad ring. The TopMetal2 straps
# are 10 um wide, against 2.2 um at first, which left 2.67% of static drop on VDD and 2.39%
# on VSS (yser_fld-signoff-3). Straps as wide on TopMetal1 read lower still at placement,
# but the global route at detailed placement then stopped on an edge whose capacity had
# underflowed (GRT-0229, at about (1786, 1148) um in the SRAM band), as it did not with the
# narrow TopMetal1 straps. TopMetal2 joins only TopMetal1. At a TopMetal2
# offset of 13.6 um the topmost strap (VDD, centred on the offset plus half a
# pitch) ended 4.8 um from the ring's inner VSS rail, where TM2.bR asks 5.0 um beside lines
# wider than 2.5 um (yser_fld-signoff-5); at 13.0 um it ends 5.4 um from it.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 \
  -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 75.6 -offset 13.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4 (VDD! next to the pins,
# VDDARRAY! over the array), so Metal5 straps cross them at a pitch that puts
# two VDD straps over the 38.8 um VDD! stretch in either orientation.
define_pdn_grid -name sram -macro -voltage_domains CORE -grid_over_boundary \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.8 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# RAKE GRID
# The rake brings its own TopMetal1 straps, and the core's TopMetal2 crosses them.
define_pdn_grid -name rake -macro -voltage_domains CORE -cells rake
add_pdn_connect -grid rake -layers {TopMetal1 TopMetal2}
