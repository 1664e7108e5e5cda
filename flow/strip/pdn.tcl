# Strip power grid: channel rails and straps, M7 over the PEs, M8 and M9 up to the bumps

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
read_db $::env(STRIP_IN)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# PE supply pins
# The channel M6 straps repeat the PEs' M6 pins, so that both line up across
# a gap. pdngen's offset is the center of the first strap.
set block [ord::get_db_block]
set pe_master [[ord::get_db] findMaster $strip_pe_master]
set straps {}
foreach net {VDD VSS} {
  foreach mpin [[$pe_master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend straps [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]] $net]
      }
    }
  }
}
set straps [lsort -real -index 0 [lsort -unique $straps]]
lassign [lindex $straps 0] first_low first_high first_net
set other [lsearch -exact -index 2 -inline $straps [expr {$first_net eq "VDD" ? "VSS" : "VDD"}]]
set same [lsearch -exact -index 2 -inline [lrange $straps 1 end] $first_net]
if {$other eq "" || $same eq "" || [lindex $same 0] <= $first_low} {
  utl::error FLW 2 "the PE abstract has no M6 straps of both VDD and VSS"
}
set pe_y [ord::dbu_to_microns [lindex [[$block findInst u_pe0] getLocation] 1]]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set m6_width [expr {$first_high - $first_low}]
set m6_spacing [expr {[lindex $other 0] - $first_high}]
set m6_pitch [expr {[lindex $same 0] - $first_low}]
set m6_offset [expr {$pe_y - $core_y + ($first_low + $first_high) / 2}]
puts [format "channel M6: width %.3f, spacing %.3f, pitch %.3f, offset %.3f um, %s first" \
  $m6_width $m6_spacing $m6_pitch $m6_offset $first_net]

# Channel rails, and M5 and M6 straps where the PEs leave room
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

# Mesh over the whole strip
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0

# M8 and M9 carry nothing but power, so they are dense. pdngen takes straps
# of at most 2 um, and at that width the deck wants 1 um between them. The
# bumps stand on a 50 um pitch with VDD and VSS in alternate columns, and
# each column gets a band of M9 straps of its own net, centered under it.
# Separate add_pdn_stripe calls of one net on one layer drop every second
# call's straps, so each band is one call with its net repeated.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set band_pitch 4.0
set band_first [expr {-($strip_m9_straps - 1) * $band_pitch / 2}]
foreach net {VDD VSS} column {0 1} {
  set center [expr {$strip_bump_x_um + $column * $strip_bump_pitch_um}]
  add_pdn_stripe -grid top -layer M9 -nets [lrepeat $strip_m9_straps $net] -width 2.0 \
    -spacing [expr {$band_pitch - 2.0}] -pitch [expr {2 * $strip_bump_pitch_um}] -offset [expr {$center + $band_first - $core_x}]
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PEs: their M6 grid joins the M7 mesh
define_pdn_grid -name pe -voltage_domains CORE -macro -cells $strip_pe_master
add_pdn_connect -grid pe -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STRIP_OUT)
