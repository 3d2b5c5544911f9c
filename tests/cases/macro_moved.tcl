read_db $::env(MOVED_IN)
set inst [[ord::get_db_block] findInst u_pilot_est.u_est_ram.u_macro]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 480}] $y
write_db $::env(MOVED_OUT)
