# Clock arrival at the port registers of each interface

# A PE that takes a port straight in, or drives one, counts as a register
# clocked at its pin's arrival plus the view's insertion delay.
proc strip_report_port_clocks {path pe_insertion_ps} {
  set interfaces {
    streams clk  {mem_*}
    ahb     hclk {ahb_*}
    south   clk  {south_*}
    east    clk  {east_*}
    jtag    tck  {tms tdi tdo}
    scan    clk  {scan_in* scan_out*}
  }
  set output [open $path w]
  puts $output "# late clock arrival in ps, the slow corner where several are loaded, against the mean over every register of the clock"
  puts $output [format "%-8s %-5s %6s %8s %8s %8s %8s  %s" interface clock count min max spread worst register]
  set registers [all_registers -edge_triggered]
  foreach {name clock patterns} $interfaces {
    set ports [get_ports $patterns]
    set pins {}
    set inputs [filter_ports $ports input]
    set outputs [filter_ports $ports output]
    if {[llength $inputs]} {
      foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend pins [get_property $path endpoint]
      }
    }
    if {[llength $outputs]} {
      foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 100] {
        lappend pins [get_property $path startpoint]
      }
    }
    set arrivals {}
    foreach pin $pins {
      set instance [get_cells -quiet -of_objects $pin]
      if {$instance eq ""} {
        continue
      }
      set inst_name [get_full_name $instance]
      if {[get_property $instance ref_name] eq "pe"} {
        set arrival [expr {[get_property [get_pins $inst_name/clk] arrival_max_rise] + $pe_insertion_ps}]
      } else {
        set clock_pin [get_pins -quiet $inst_name/CLK]
        if {$clock_pin eq ""} {
          continue
        }
        set arrival [get_property $clock_pin arrival_max_rise]
        if {$arrival eq ""} {
          continue
        }
      }
      dict set arrivals $inst_name $arrival
    }
    if {[dict size $arrivals] == 0} {
      utl::error FLW 50 "no port registers found for the $name interface"
    }
    set mean [strip_register_mean $clock]
    set values [dict values $arrivals]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set worst_name ""
    set worst 0.0
    dict for {inst_name arrival} $arrivals {
      if {abs($arrival - $mean) >= $worst} {
        set worst [expr {abs($arrival - $mean)}]
        set worst_name $inst_name
      }
    }
    puts $output [format "%-8s %-5s %6d %8.1f %8.1f %8.1f %8.1f  %s" $name $clock [dict size $arrivals] \
      $low $high [expr {$high - $low}] $worst $worst_name]
  }
  close $output
}

proc filter_ports {ports direction} {
  set found {}
  foreach port $ports {
    if {[get_property $port direction] eq $direction} {
      lappend found $port
    }
  }
  return $found
}

# Mean late arrival over every register clock pin of one clock
proc strip_register_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 51 "no registers on $clock"
  }
  return [expr {$sum / $count}]
}

# Insertion delay that a PE view gives its clk pin
proc strip_pe_insertion {lib_path} {
  set lib_file [open $lib_path]
  set text [read $lib_file]
  close $lib_file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
    utl::error FLW 52 "no max_clock_tree_path on the clk pin of $lib_path"
  }
  return $insertion
}
