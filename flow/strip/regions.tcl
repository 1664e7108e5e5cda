# Regions for the cells that synthesis and repair leave loose

proc strip_box_distance {box x y} {
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  return [expr {$dx + $dy}]
}

proc strip_nearest_group {x y} {
  set block [ord::get_db_block]
  set best ""
  foreach region [$block getRegions] {
    set distance [strip_box_distance [lindex [$region getBoundaries] 0] $x $y]
    if {$best eq "" || $distance < $best_distance} {
      set best [$block findGroup [$region getName]]
      set best_distance $distance
    }
  }
  return $best
}

proc strip_neighbor_group {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {$group ne "NULL"} {
        return $group
      }
      if {[[[$other getInst] getMaster] isBlock]} {
        set box [$other getBBox]
        lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $points] == 0} {
    return "NULL"
  }
  return [strip_nearest_group {*}[lrange $points 0 1]]
}

# The regions tile the core, and both placers keep a cell of no group out of
# every region, so each movable cell must join one before a placement: the
# region at its place, or while unplaced the region of a neighbor on its nets.
proc strip_join_regions {} {
  set block [ord::get_db_block]
  set joined 0
  set loose 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      set group [strip_nearest_group [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      set group [strip_neighbor_group $inst]
    }
    if {$group eq "NULL"} {
      incr loose
      continue
    }
    $group addInst $inst
    incr joined
  }
  puts "strip_join_regions: $joined cells joined a region, $loose without a neighbor"
}
