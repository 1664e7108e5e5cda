# Trial: the routed strip with every tap of the strip's own rows swapped to
# another master of the same footprint (TRIAL_TAP_MASTER), written to a
# scratch folder as a database and a DEF for streaming. It changes no other
# cell, wire or via, so a sign-off lvs run on its GDS shows what the tap
# master alone does to the well-tap item (runs/strip_taps_1.rst).
#
#   TRIAL_IN=build/strip/final.odb TRIAL_OUT=build/trials/tap_r TRIAL_TAP_MASTER=TAPCELL_ASAP7_75t_R \
#   openroad -no_init -no_splash -threads 4 -exit flow/strip/trial_tap_master.tcl

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/tap.tcl
read_db $::env(TRIAL_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set master [$db findMaster $::env(TRIAL_TAP_MASTER)]
if {$master eq "NULL"} {
  utl::error FLW 70 "no master $::env(TRIAL_TAP_MASTER)"
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $flow_tap_master} {
    continue
  }
  if {[$inst swapMaster $master]} {
    incr swapped
  } else {
    incr kept
  }
}
if {$swapped == 0 || $kept > 0} {
  utl::error FLW 71 "swapped $swapped taps, $kept could not be swapped"
}
puts "trial: $swapped taps swapped from $flow_tap_master to $::env(TRIAL_TAP_MASTER)"
file mkdir $::env(TRIAL_OUT)
write_db $::env(TRIAL_OUT)/final.odb
write_def $::env(TRIAL_OUT)/final.def
