# Extraction of ECO_IN into ECO_SPEF and its copies for each corner, in a session that writes
# no database (see extract_to in eco_common.tcl).
if {![info exists ::env(ECO_SPEF)] || $::env(ECO_SPEF) eq ""} {
  utl::error FLW 991 "ECO_SPEF is not set"
}
source $::env(YSER_FLD_DIR)/eco_common.tcl
extract_to $::env(ECO_SPEF)
