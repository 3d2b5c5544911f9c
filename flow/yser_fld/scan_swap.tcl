source $::env(FLOW_LIB_DIR)/scan.tcl
source $::env(YSER_FLD_DIR)/pads.tcl
source $::env(FLOW_LIB_DIR)/report.tcl

# SCAN FLOPS
# scan_replace crashes on IHP once the power grid exists, so it runs at the floorplan.
write_cell_count $::env(REPORTS_DIR)/cells_synth.txt
scan_replace
set scan_enable [pad_core_net scan_en p2c]
set cells [scan_cells]
foreach inst $cells {
  [$inst findITerm SCE] connect $scan_enable
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" && [$master findMTerm SCD] eq "NULL"} {
    utl::error FLW 927 "flop [$inst getName] ([$master getName]) has no scan twin"
  }
}
utl::info FLW 928 "Swapped [llength $cells] flops for scan flops."
write_cell_count $::env(REPORTS_DIR)/cells_scan.txt
