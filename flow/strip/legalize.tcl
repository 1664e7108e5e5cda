# Legalization of new and resized cells alone
#
# A full detailed_placement moves hundreds of legal cells in the gaps by tens
# of microns once a few new cells stand on illegal sites. Cells whose master
# and place are unchanged since strip_snapshot are locked while it runs.

proc strip_snapshot {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $masters
}

proc strip_legalize {masters} {
  strip_join_regions
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "strip_legalize: [llength $locked] cells held"
}
