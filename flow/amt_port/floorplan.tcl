# Port partition floorplan: outline, SRAM columns, pin channels and pins

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
source [file dirname [info script]]/session.tcl

read_verilog $build_dir/synth.v
link_design amt_port
read_constraints $flow_dir/func.sdc
check_constraints

set block [ord::get_db_block]
proc um {value} { return [ord::dbu_to_microns $value] }

# Core size. Routed cell area is taken as 1.20 times the synthesized area (scan flops, the clock
# tree and repair: 1.16 at run E4, whose hold margin was smaller; 1.187 at run K7, whose clock
# gates' branches took more hold buffers, and whose core at 1.18 ended 53.2% full), taps as 1.15%
# of it (E4), SRAMs are added, and the sum is 53% of the core.
set cells 0
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set routed_area [expr {1.20 * $cell_area}]
set tap_area [expr {0.0115 * $routed_area}]
set core_area [expr {($routed_area + $tap_area + $macro_area) / 0.53}]

# The core is about square, so that eight partitions in one row give the top its 8:1. Its
# height is the whole number of rows nearest the square's side that puts the SRAM pins, 0.06 um
# above an SRAM's base, on M4 tracks (0.012 um plus multiples of 0.048) with the north row flush
# with the core's top; the width then follows from the area, in whole sites. The 0.5 um pins
# stand in a 0.54 um margin around the core, clear of the rails. The south edge keeps 1.08 um:
# its M5 pins lie between the M5 straps, and with 0.54 um the router took 22 of them up into the
# core beside a strap's end and left 59 spacing faults there (trial p6).
set site_width 0.054
set row_height 0.27
set margin 0.54
set south_margin 1.08
set sram_height 42.0
set pin_offset 0.06

# Stacked SRAMs stand 4.32 um apart (16 rows, 90 M4 tracks). Abutting, the upper bank's lowest
# pin wire came within M4 spacing of the bank below (run E4), and no net could cross a column
# without going round below it.
set sram_gap 4.32
set side [expr {sqrt($core_area)}]
set rows 0
for {set offset 0} {$offset < 8 && !$rows} {incr offset} {
  foreach candidate [list [expr {round($side / $row_height) - $offset}] [expr {round($side / $row_height) + $offset}]] {
    set pin_y [expr {$south_margin + $candidate * $row_height - 2 * $sram_height - $sram_gap + $pin_offset - 0.012}]
    if {abs($pin_y / 0.048 - round($pin_y / 0.048)) < 1e-6} {
      set rows $candidate
      break
    }
  }
}
if {!$rows} { error "no row count near [format %.1f $side] um puts the SRAM pins on M4 tracks" }
set core_height [expr {$rows * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + $south_margin + $margin}]
puts [format "synthesized cells %d, %.0f um2, routed estimate %.0f um2, SRAMs %.0f um2" $cells $cell_area $routed_area $macro_area]
puts [format "core %.3f x %.3f um (%d rows), die %.3f x %.3f um" $core_width $core_height $rows $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $south_margin [expr {$margin + $core_width}] [expr {$south_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
setup_design

# SRAM columns, west to east: logger banks with their pins to the west, where the logger and
# the readout mux sit; histogram banks 0 and 1 back to back with them, pins east; histogram
# banks 2 and 3 facing those across the histogram logic; bank 4 alone at the north-east corner.
set sram_width 16.72
set sram_span [expr {ceil($sram_width / $site_width) * $site_width}]
set channel 8.1

# The width left beside the four SRAM columns and their channels goes 35% to the logger and
# readout west of the logger banks, 35% to the histogram logic and the rest to the east of
# bank 3. The readout mux gathers every lane's statistics, and at a quarter its strip was the
# most crowded part of the placer's congestion map.
set spare [expr {$core_width - 4 * $sram_span - 4 * $channel}]
set west_logic [expr {round(0.35 * $spare / $site_width) * $site_width}]
set hist_logic [expr {round(0.35 * $spare / $site_width) * $site_width}]
set core_x $margin
set core_top [expr {$south_margin + $core_height}]
set north_row [expr {$core_top - $sram_height}]
set south_row [expr {$north_row - $sram_gap - $sram_height}]
set logger_x [expr {$core_x + $west_logic + $channel}]
set hist_west_x [expr {$logger_x + $sram_span}]
set hist_middle_x [expr {$hist_west_x + $sram_span + $channel + $hist_logic + $channel}]
set hist_east_x [expr {$core_x + $core_width - $sram_width}]

proc find_sram {srams pattern} {
  set by_name {}
  foreach inst $srams {
    if {[regexp $pattern [$inst getName]]} { dict set by_name [$inst getName] $inst }
  }
  set found {}
  foreach name [lsort -dictionary [dict keys $by_name]] { lappend found [dict get $by_name $name] }
  return $found
}
set hist_banks [find_sram $srams {hist}]
set logger_banks [find_sram $srams {logger}]
if {[llength $hist_banks] != 5 || [llength $logger_banks] != 2} {
  error "expected 5 histogram and 2 logger SRAMs by name, found [llength $hist_banks] and [llength $logger_banks]"
}

set placements [list \
  [lindex $logger_banks 0] $logger_x $north_row R0 \
  [lindex $logger_banks 1] $logger_x $south_row R0 \
  [lindex $hist_banks 0] $hist_west_x $north_row MY \
  [lindex $hist_banks 1] $hist_west_x $south_row MY \
  [lindex $hist_banks 2] $hist_middle_x $north_row R0 \
  [lindex $hist_banks 3] $hist_middle_x $south_row R0 \
  [lindex $hist_banks 4] $hist_east_x $north_row R0]
foreach {inst x y orient} $placements {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "%-40s %8.3f %8.3f %s" [$inst getName] $x $y $orient]
}

# Each SRAM must lie inside the core, on the manufacturing grid, and clear of the others.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macro_faults 0
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro [$inst getName] lies outside the core"
    incr macro_faults
  }
  foreach {x y} [$inst getLocation] {}
  if {$x % $grid || $y % $grid} {
    puts "macro [$inst getName] is off the manufacturing grid"
    incr macro_faults
  }
  foreach other $srams {
    if {$other eq $inst || [string compare [$other getName] [$inst getName]] < 0} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      puts "macros [$inst getName] and [$other getName] overlap"
      incr macro_faults
    }
  }
}
if {$macro_faults} { error "$macro_faults macro placement faults" }

# Pin channels: 8.1 um beside each SRAM pin edge, free of cells, for the 139 M4 pins.
set pin_channels [list \
  [expr {$logger_x - $channel}] $south_row $logger_x $core_top \
  [expr {$hist_west_x + $sram_span}] $south_row [expr {$hist_west_x + $sram_span + $channel}] $core_top \
  [expr {$hist_middle_x - $channel}] $south_row $hist_middle_x $core_top \
  [expr {$hist_east_x - $channel}] $north_row $hist_east_x $core_top]

# The gaps between stacked SRAMs carry wires only.
set gap_bottom [expr {$south_row + $sram_height}]
set sram_gaps [list \
  $logger_x $gap_bottom [expr {$hist_west_x + $sram_span}] $north_row \
  $hist_middle_x $gap_bottom [expr {$hist_middle_x + $sram_span}] $north_row]
set keepouts [concat $pin_channels $sram_gaps]
foreach {x1 y1 x2 y2} $keepouts {
  create_blockage -region [list $x1 $y1 $x2 $y2]
}

# The rows are cut at the channels and gaps too, so that no tap or end cap lands in one. Row
# pieces keep whole sites from the core's west edge.
set site_dbu [ord::microns_to_dbu $site_width]
set core_x_dbu [ord::microns_to_dbu $core_x]
foreach {x1 y1 x2 y2} $keepouts {
  set cut_left [expr {$core_x_dbu + int(floor(([ord::microns_to_dbu $x1] - $core_x_dbu) / double($site_dbu))) * $site_dbu}]
  set cut_right [expr {$core_x_dbu + int(ceil(([ord::microns_to_dbu $x2] - $core_x_dbu) / double($site_dbu))) * $site_dbu}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [ord::microns_to_dbu $y1] || [$box yMin] >= [ord::microns_to_dbu $y2]} continue
    if {[$box xMax] <= $cut_left || [$box xMin] >= $cut_right} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set row_left [$box xMin]
    set row_right [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    if {$cut_left > $row_left} {
      odb::dbRow_create $block ${name}_west $site $row_left $row_y $orient HORIZONTAL \
        [expr {($cut_left - $row_left) / $site_dbu}] $site_dbu
    }
    if {$row_right > $cut_right} {
      odb::dbRow_create $block ${name}_east $site $cut_right $row_y $orient HORIZONTAL \
        [expr {($row_right - $cut_right) / $site_dbu}] $site_dbu
    }
  }
}

# Pins, 0.5 um long, inside the die. Lane and status pins take the south edge on M5, bus 0 to the west and bus 1 to the
# east, each bus as valid, tag[4:0], block[65:0], then its status valid, tag[4:0], marker,
# locked and pcs_lane[4:0], every bus in ascending bit order from west to east.
proc port_bits {names} {
  set bits {}
  foreach name $names {
    set ports [lsort -dictionary [get_name [get_ports $name]]]
    foreach port $ports { lappend bits $port }
  }
  return $bits
}
proc get_name {objects} {
  set names {}
  foreach object $objects { lappend names [get_full_name $object] }
  return $names
}

set south_pins {}
foreach bus {0 1} {
  lappend south_pins {*}[port_bits [list lane_${bus}_valid lane_${bus}_tag* lane_${bus}_block*]]
  lappend south_pins {*}[port_bits [list status_${bus}_valid status_${bus}_tag* status_${bus}_marker \
    status_${bus}_locked status_${bus}_pcs_lane*]]
}
set track 0.048
set south_pitch [expr {floor(($core_width - 2.0) / [llength $south_pins] / $track) * $track}]
set south_start [expr {0.012 + ceil(($die_width - $south_pitch * ([llength $south_pins] - 1)) / 2 / $track) * $track}]
set index 0
foreach pin $south_pins {
  set x [expr {$south_start + $index * $south_pitch}]
  place_pin -pin_name $pin -layer M5 -location [list $x 0.25] -pin_size {0.024 0.5}
  incr index
}

# Request in and response out on the west edge, and their partners on the east edge at the
# same height, so that each bit crosses a channel straight. From the south: scan, response,
# request, each in ascending bit order. They stay below the north-east SRAM.
set west_pins [port_bits {scan_in* rsp_out_valid rsp_out_tag* rsp_out_rdata* rsp_out_done* rsp_out_alarm* \
  req_in_rst req_in_valid req_in_hop* req_in_write req_in_addr* req_in_wdata* req_in_tag* req_in_cmd* req_in_wait*}]
set east_pins [port_bits {scan_out* rsp_in_valid rsp_in_tag* rsp_in_rdata* rsp_in_done* rsp_in_alarm* \
  req_out_rst req_out_valid req_out_hop* req_out_write req_out_addr* req_out_wdata* req_out_tag* req_out_cmd* req_out_wait*}]
if {[llength $west_pins] != [llength $east_pins]} { error "west and east pin lists differ in length" }
set side_pitch [expr {floor(($north_row - $south_margin - 2.0) / [llength $west_pins] / $track) * $track}]
set side_start [expr {0.012 + ceil(($south_margin + 1.0) / $track) * $track}]
set index 0
foreach west $west_pins east $east_pins {
  set y [expr {$side_start + $index * $side_pitch}]
  place_pin -pin_name $west -layer M4 -location [list 0.25 $y] -pin_size {0.5 0.024}
  place_pin -pin_name $east -layer M4 -location [list [expr {$die_width - 0.25}] $y] -pin_size {0.5 0.024}
  incr index
}

# clk at the middle of the north edge, scan_en beside it; the grid stage moves both to the middle
# of gaps between its M5 straps
set middle [expr {0.012 + round($die_width / 2 / $track) * $track}]
place_pin -pin_name clk -layer M5 -location [list $middle [expr {$die_height - 0.25}]] -pin_size {0.024 0.5}
place_pin -pin_name scan_en -layer M5 -location [list [expr {$middle + 20 * $track}] [expr {$die_height - 0.25}]] -pin_size {0.024 0.5}

set placed [concat $south_pins $west_pins $east_pins clk scan_en]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} { error "port [$bterm getName] has no place in the pin plan" }
}

write_db $build_dir/2_floorplan.odb
