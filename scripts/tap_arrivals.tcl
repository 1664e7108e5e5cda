# Clock arrival at every clk tap of a strip database, one corner a session, as a table in ps

set flow_dir [file normalize [file join [file dirname [info script]] ../flow/strip]]
set corner $::env(TAP_CORNER)
if {$corner ni {SS FF}} {
  error "TAP_CORNER is '$corner', not SS or FF"
}

# Libraries of one corner, as sign-off reads them
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_32x46.lib
set pe_lib $::env(TAP_PE_LIB)
read_liberty $pe_lib
read_db $::env(TAP_DB)

# Parasitics
# placement and global are the flow's own estimates at the clock tree and
# global route stages (the global route's guides are kept in the database);
# anything else is a SPEF file.
set parasitics $::env(TAP_PARASITICS)
if {$parasitics in {placement global}} {
  source $flow_dir/../common/asap7_rc.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
proc read_parasitics {parasitics} {
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  } elseif {$parasitics eq "global"} {
    estimate_parasitics -global_routing
  } elseif {[file isfile $parasitics]} {
    read_spef $parasitics
  } else {
    error "TAP_PARASITICS is '$parasitics': not placement, global or a SPEF file"
  }
}
read_parasitics $parasitics
set ::clock_tree_built 1
set sdc_mode func
source [file normalize [file join [file dirname [info script]] ../sdc/strip.sdc]]
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_parasitics $parasitics

# Tap of each clock pin
# A register belongs to the clk_tap_* buffer that its clock tree climbs to.
# Delay buffers sit above the tap buffers, leaf and far-pin buffers below.
set block [ord::get_db_block]
proc tap_above {net} {
  global tap_of_net
  set name [$net getName]
  if {[info exists tap_of_net($name)]} {
    return $tap_of_net($name)
  }
  set tap ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^clk_tap_(.+)$} [$inst getName] -> tap]} {
      break
    }
    # Buffers pass the clock on A, clock gates on CLK
    foreach pin {A CLK} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set tap [tap_above [$input getNet]]
        break
      }
    }
  }
  set tap_of_net($name) $tap
  return $tap
}

# Arrivals
# The nominal arrival is midway between the early and the late one, which
# the 5% derates place symmetrically about it.
proc nominal {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

set clock [get_clocks clk]
set untapped {}
foreach pin [all_registers -clock $clock -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set tap [tap_above [$iterm getNet]]
  set arrival [nominal $pin]
  if {$tap eq "" || $arrival eq ""} {
    lappend untapped [get_full_name $pin]
    continue
  }
  lappend arrivals($tap) $arrival
}
if {[llength $untapped] > 0} {
  error "[llength $untapped] clk register pins reach no tap or have no arrival: [lrange $untapped 0 9]"
}

# PE insertion delay from the view, as the clock tree stage counts it
set lib_file [open $pe_lib]
set text [read $lib_file]
close $lib_file
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
  error "no max_clock_tree_path in $pe_lib"
}

# Table
set output [open $::env(TAP_OUT) w]
puts $output "# scripts/tap_arrivals.tcl: nominal clk arrival in ps, [file tail $::env(TAP_DB)], parasitics [file tail $parasitics], $corner"
puts $output [join {tap registers mean min max pin_plus_insertion} \t]
foreach inst [$block getInsts] {
  if {[regexp {^clk_tap_(.+)$} [$inst getName] -> tap]} {
    lappend taps $tap
  }
}
set all {}
foreach tap [lsort -dictionary $taps] {
  if {[regexp {^pe(\d+)$} $tap -> k]} {
    set time [nominal [get_pins u_pe$k/clk]]
    if {$time eq ""} {
      error "u_pe$k/clk has no clk arrival"
    }
    puts $output [join [list $tap 0 {*}[lrepeat 3 [format %.1f $time]] [format %.1f [expr {$time + $insertion}]]] \t]
    continue
  }
  if {![info exists arrivals($tap)]} {
    error "tap $tap has no registers"
  }
  set values $arrivals($tap)
  lappend all {*}$values
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $output [join [list $tap [llength $values] [format %.1f $mean] [format %.1f [tcl::mathfunc::min {*}$values]] \
    [format %.1f [tcl::mathfunc::max {*}$values]] -] \t]
}
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
puts $output [join [list registers [llength $all] [format %.1f $mean] [format %.1f [tcl::mathfunc::min {*}$all]] \
  [format %.1f [tcl::mathfunc::max {*}$all]] -] \t]
puts $output [join [list insertion 0 [format %.1f $insertion] - - -] \t]

# Wire capacitance of the trunk, the nets from the clk port down to the tap buffers
puts $output [join {net wire_ff pin_ff} \t]
foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk|delay)_\d+$} [$inst getName]] || [regexp {^clk_tap_} [$inst getName]]} {
    dict set trunk_nets [[[$inst findITerm A] getNet] getName] 1
  }
}
# The tree builder's own buffers on the trunk (wireN) sit between these nets.
foreach inst [$block getInsts] {
  set out_pin [$inst findITerm Y]
  set in_pin [$inst findITerm A]
  if {$out_pin ne "NULL" && $in_pin ne "NULL" && [$out_pin getNet] ne "NULL" && [$in_pin getNet] ne "NULL"
      && [dict exists $trunk_nets [[$out_pin getNet] getName]] && [[$out_pin getNet] getSigType] eq "CLOCK"} {
    dict set trunk_nets [[$in_pin getNet] getName] 1
  }
}
foreach name [lsort -dictionary [dict keys $trunk_nets]] {
  sta::redirect_string_begin
  report_net -digits 2 $name
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance:\s*([0-9.]+)} $text -> wire] || ![regexp {Pin capacitance:\s*([0-9.]+)} $text -> pin]} {
    error "no capacitance for net $name"
  }
  if {![string match clk_delay_* $name]} {
    puts $output [join [list $name $wire $pin] \t]
  }
}
close $output
puts "tap_arrivals: [llength $taps] taps, [llength $all] registers, $::env(TAP_OUT)"
