proc pad_core_net {port pin} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 920 "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] isPad]} {
      set core [$pad findITerm $pin]
      if {$core eq "NULL" || [$core getNet] eq "NULL"} {
        utl::error FLW 921 "pad [$pad getName] of $port has no net on $pin"
      }
      return [$core getNet]
    }
  }
  utl::error FLW 922 "no pad on port $port"
}
