# Strip floorplan: outline, PEs, rows, taps, regions and pins

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/../common/asap7_lef.tcl
read_lef $::env(STRIP_PE_LEF)
read_verilog $::env(STRIP_IN)
link_design strip

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_w [$site getWidth]
set row_h [$site getHeight]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap_down {value grid} {
  return [expr {($value / $grid) * $grid}]
}

# Outline
set pe [$db findMaster $strip_pe_master]
set pe_w [$pe getWidth]
set pe_h [$pe getHeight]

# The PEs' origins sit on a common grid of the site and the M4 and M5 tracks,
# so that every PE's pins land on the top's tracks as they do on its own.
proc gcd {a b} {
  return [expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}]
}
set track [[[ord::get_db_tech] findLayer M5] getPitch]
set pe_grid [expr {$site_w * $track / [gcd $site_w $track]}]
set west [expr {[snap_down [expr {[um $strip_die_margin_um] + [um $strip_west_um]}] $pe_grid] - [um $strip_die_margin_um]}]
set pitch_x [snap_down [expr {$pe_w + [um $strip_gap_um]}] $pe_grid]
set gap [expr {$pitch_x - $pe_w}]
set core_w [snap_down [expr {$west + ($strip_pe_count - 1) * $pitch_x + $pe_w + [um $strip_east_um]}] $site_w]
set core_h [snap_down [expr {$pe_h + [um $strip_north_um]}] $row_h]
set margin [um $strip_die_margin_um]

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_w}]
set core_y1 [expr {$core_y0 + $core_h}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$die_x1 / double($dbu)}] [expr {$die_y1 / double($dbu)}]] \
  -core_area [list [expr {$core_x0 / double($dbu)}] [expr {$core_y0 / double($dbu)}] \
                   [expr {$core_x1 / double($dbu)}] [expr {$core_y1 / double($dbu)}]]
source $platform_dir/openRoad/make_tracks.tcl

# PEs west to east, at the south edge of the core on the track grid
set pe_y [expr {(($core_y0 + $track - 1) / $track) * $track}]
set pe_top [expr {$pe_y + $pe_h}]
for {set k 0} {$k < $strip_pe_count} {incr k} {
  set inst [$block findInst u_pe$k]
  set pe_x($k) [expr {$core_x0 + $west + $k * $pitch_x}]
  $inst setOrient $strip_pe_orient
  $inst setLocation $pe_x($k) $pe_y
  $inst setPlacementStatus FIRM
}
set pe_east7 [expr {$pe_x([expr {$strip_pe_count - 1}]) + $pe_w}]

puts [format "strip core %.3f x %.3f um, die %.3f x %.3f um" \
  [expr {$core_w / double($dbu)}] [expr {$core_h / double($dbu)}] \
  [expr {$die_x1 / double($dbu)}] [expr {$die_y1 / double($dbu)}]]
puts [format "west %.3f, gaps %.3f, east %.3f, north %.3f um" \
  [expr {$west / double($dbu)}] [expr {$gap / double($dbu)}] \
  [expr {($core_x1 - $pe_east7) / double($dbu)}] [expr {($core_y1 - $pe_top) / double($dbu)}]]

# Rows
cut_rows -halo_width_x $strip_pe_halo_um -halo_width_y $strip_pe_halo_um

# Taps
# The gaps and columns are narrower than tapcell serves beside a macro, so
# every row gets a tap at its west end and then every strip_tap_pitch_um.
# The master is the PE's, so the strip's database names one tap master.
# An ASAP7 tap ties both wells of its row, so no cell is further than the
# pitch from one.
source $flow_dir/../common/tap.tcl
set tap [$db findMaster $flow_tap_master]
set tap_w [$tap getWidth]
set tap_pitch [snap_down [um $strip_tap_pitch_um] $site_w]
set tap_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [$box xMin]} {$x + $tap_w <= [$box xMax]} {incr x $tap_pitch} {
    set inst [odb::dbInst_create $block $tap TAP_$tap_count]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
    $inst setSourceType DIST
    incr tap_count
  }
}
puts "taps $tap_count in [llength [$block getRows]] rows"

# Regions
# Each top module is fenced to its channel by instance name. The regions tile
# the core, and the placers keep cells of no group out of every region, so
# later cells join one by place (flow/strip/regions.tcl).
proc make_region {name x0 y0 x1 y1 prefix} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $prefix/* [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts "region $name: $count cells"
  if {$count == 0} {
    utl::error FLW 1 "no cells under $prefix for region $name"
  }
}

make_region west $core_x0 $core_y0 [expr {$core_x0 + $west}] $core_y1 u_west
make_region east $pe_east7 $core_y0 $core_x1 $core_y1 u_east
for {set k 0} {$k < $strip_pe_count - 1} {incr k} {
  make_region gap$k [expr {$pe_x($k) + $pe_w}] $core_y0 $pe_x([expr {$k + 1}]) $pe_top u_gap$k
}
for {set k 0} {$k < $strip_pe_count} {incr k} {
  set x0 [expr {$k == 0 ? $pe_x(0) : $pe_x($k) - $gap / 2}]
  set x1 [expr {$k == $strip_pe_count - 1 ? $pe_east7 : $pe_x($k) + $pe_w + $gap / 2}]
  make_region north$k $x0 $pe_top $x1 $core_y1 u_north$k
}

source $flow_dir/pins.tcl

write_db $::env(STRIP_OUT)
