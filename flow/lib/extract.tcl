# The platform's RC script sets 2 ohm on every via, a tenth of the technology LEF's value,
# and the flow stores that in the database. Sign-off extracts with the LEF's cut resistances
# and scales every capacitance by 1.12 at slow and 0.88 at fast (the C_UNIT of its SPEF
# files); the top's timing ECO first read 0.5 ns less setup than sign-off on the same layout
# (yser_fld-eco-2 against yser_fld-signoff-3). Both are done here the same way.
proc lef_cut_resistances {} {
  set stream [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
  set layer {}
  set cuts [dict create]
  foreach line [split [read $stream] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set type {}
    } elseif {[regexp {^\s+TYPE\s+(\S+)\s*;} $line -> type]} {
    } elseif {$layer ne {} && $type eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer {}
    }
  }
  close $stream
  if {[dict size $cuts] < 7} {
    utl::error FLW 986 "cut resistances found in the technology LEF: $cuts"
  }
  return $cuts
}

# The extraction orders every net's wire in place, which drops the router's patches and
# writes a jog and its end point as one path that the detailed router then refuses (DRT-1010,
# a tie cell's net at u_est_ram). A session that writes the database therefore reads the
# parasitics that eco_extract.tcl wrote in a session of its own, and extract_all serves only
# for reports after the database is written.
proc extract_to {file} {
  dict for {layer ohms} [lef_cut_resistances] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach corner {slow typ fast} scale {1.12 1 0.88} {
    set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    if {$scale != 1 && $scaled eq $text} {
      utl::error FLW 987 "$file has no *C_UNIT 1 PF line to scale"
    }
    set stream [open $file.$corner w]
    puts -nonewline $stream $scaled
    close $stream
  }
}
