# SUPPLY
# Buffers that placement adds at the ports and on timing paths join no supply net by
# themselves.
global_connect

# INPUT DIODES
# The rake's own antenna repair never sees the top's wires on the nets into it, and the
# kit's rule with drivers counted only below the layer found a Metal4 ratio of 247.8 at a
# gate 10 um inside the rake's south edge (yser_fld-signoff-5). Each data input therefore
# gets a diode beside its pin, inside the block, which detailed placement then legalizes.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports
      || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode getHeight])}]
  set inst [odb::dbInst_create $block $diode input_diode_$diodes]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
}
global_connect
utl::info FLW 950 "Diodes beside $diodes inputs of [$block getName]."
