# Strip scan flop swap

set flow_dir [file dirname [file normalize [info script]]]
read_db $::env(STRIP_IN)

set block [ord::get_db_block]

# The swap builds new instances, so each flop leaves its region first and
# joins it again after.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      set member([$inst getName]) $group
      $group removeInst $inst
    }
  }
}

set scan_enable_port scan_en
# The TAP keeps its asynchronous-reset flops, which sit behind scan muxes
set scan_keep {DFFASRHQNx1_ASAP7_75t_*}
source $flow_dir/../common/scan_swap.tcl

foreach name [array names member] {
  set inst [$block findInst $name]
  if {[$inst getGroup] eq "NULL"} {
    $member($name) addInst $inst
  }
}

# Scan flops by region, for the chain plan
foreach group [$block getGroups] {
  set count 0
  foreach inst [$group getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  set flops([$group getName]) $count
}
set report [open $::env(STRIP_REPORTS)/scan_flops.txt w]
foreach name [lsort -dictionary [array names flops]] {
  puts $report "$name $flops($name)"
}
close $report

write_db $::env(STRIP_OUT)
