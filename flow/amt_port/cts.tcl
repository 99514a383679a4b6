# Clock tree, then setup and hold repair on the built tree at the slow and fast corners

read_db $::env(PORT_BUILD)/8_detail_place.odb
set start [clock seconds]

source [file dirname [info script]]/two_corners.tcl

setup_design
read_constraints $flow_dir/func.sdc
check_constraints
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# The tree builder would put the SRAMs on a macro tree of their own, clocked well apart from
# the registers. Each SRAM is clocked through a clock gate of its own in its wrapper, which
# drives nothing but the SRAM's clock pin, so the gate's clock pin leaves the clock net while
# the builder runs, and the SRAM stays on the gate's output.
set clock_net [[$block findBTerm clk] getNet]
set sram_clocks {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set gated [$pin getNet]
  set gate ""
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    if {[$iterm isInputSignal] && $iterm ne $pin} { error "[[$iterm getInst] getName] shares the clock net of [$inst getName]" }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName] is not clocked through a clock gate of its own"
  }
  [$gate findITerm CLK] disconnect
  lappend sram_clocks $pin
  lappend sram_gates $gate
}
set sram_gate_names [lmap gate $sram_gates {$gate getName}]

# The RTL's gates are the kit's smallest (ICGx1, regular Vt). At CTS a gate drives the wire to the
# first buffer of its branch, and an SRAM's gate drives the SRAM's 25 fF clock pin itself: run
# K3 had an ICGx1 with 24 fF of wire at 363 ps of slew and 158 ps of delay, and the SRAMs
# clocked 170 ps after the registers around them. Every gate takes the tree buffers' Vt, and the
# SRAMs' gates four times the drive.
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master]} continue
  set size [expr {[$inst getName] in $sram_gate_names ? "x4" : "x2"}]
  set stronger [$db findMaster ICG${size}_ASAP7_75t_L]
  if {$stronger eq "NULL"} { error "no master ICG${size}_ASAP7_75t_L" }
  if {![$inst swapMaster $stronger]} { error "[$inst getName] cannot take ICG${size}_ASAP7_75t_L" }
}

# The builder's dummy loads stop it (CTS-0118, no physical master for CKINVDCx10), so it places
# none. Its obstruction avoidance pushed the gated branches' buffers up to 55 um from their
# registers, so buffers are legalized out of the SRAMs and channels afterwards instead. Its
# double-spacing rule on the 80 upper nets of the trees made global routing take some of them
# far round on the two clock layers (run G5: one lane's level-0 net had 276 um of route, and
# gated registers were clocked up to 80 ps late at the fast corner); without the rule, on the
# same tree, every lane's latest register came at 175 to 189 ps, so the trees have none.
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -no_obstruction_aware \
  -apply_ndr none

# The clock pin would drive the long wire down to the root buffers with a slow edge, so a
# buffer halfway between the pin and the roots takes over.
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root_x 0
set root_y 0
set roots [$clock_net getITerms]
foreach iterm $roots {
  lassign [$iterm getAvgXY] found x y
  incr root_x $x
  incr root_y $y
}
set buffer_x [expr {($pin_x + $root_x / [llength $roots]) / 2}]
set buffer_y [expr {($pin_y + $root_y / [llength $roots]) / 2}]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net clk -buffer_name clkbuf_pin -net_name clk_pin \
  -location [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $buffer_y]]

# An ICGx1 is too weak for the wire to the first buffer of its branch, which stands among the
# gated registers, so that buffer moves beside the gate and drives the wire itself. The builder
# moves each lane's gate to the root of its branch, near the centre of its registers' bounding
# box, which lies among the SRAM columns. Their blockage of M1-M4 made global routing take the
# branch's first wires round the columns (at run G2, 298 um of route for an 85 um net, up to
# 80 ps late at the fast corner), so the gate and that buffer stand below the SRAM rows instead.
set sram_base ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set base [[$inst getBBox] yMin]
  if {$sram_base eq "" || $base < $sram_base} { set sram_base $base }
}
set gate_limit [expr {$sram_base - [ord::microns_to_dbu 4.0]}]
# Only the sampler's lane gates, whose registers lie among the SRAM columns, are moved; the
# other gates clock registers of one unit each and stay where the builder put them.
set lane_gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_sampler/g_lane*u_gate*]
foreach name $lane_gates {
  set inst [$block findInst $name]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set y [expr {min($y, $gate_limit)}]
  $inst setLocation $x $y
  [lindex $loads 0] setLocation $x $y
}

# The branch's next buffers, which feed the registers west of the SRAM columns, stood at the
# mouth of the logger banks' pin channel for all 20 lanes, and global routing sent some of their
# wires 250 um round (run G4: lane 8's level-0 net 333 um of route, lane 18's 93 um). Every
# buffer of a gated branch that drives buffers rather than registers also stands below the
# SRAM rows, so that those wires run in the open rows and rise into the pockets on M5.
proc lower_branch {net limit} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    set drives_buffers 0
    foreach load [$out getITerms] {
      if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} { set drives_buffers 1 }
    }
    if {!$drives_buffers} continue
    lassign [$inst getLocation] x y
    if {$y > $limit} { $inst setLocation $x $limit }
    lower_branch $out $limit
  }
}
foreach name $lane_gates {
  set inst [$block findInst $name]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lower_branch [[$inst findITerm GCLK] getNet] $gate_limit
}

# SRAM columns: macros that touch or nearly touch, merged into one box
source $flow_dir/columns.tcl
set columns [sram_columns $block]

# The registers below a clock net, through tree buffers
proc branch_sinks {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend points {*}[branch_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend points [lrange [$iterm getAvgXY] 1 2]
    }
  }
  return $points
}

# Every other gate with one buffer as its load stands beside that buffer, so that the tree's
# buffers drive the wires and the gate only its buffer's input. A gate whose registers lie on
# both sides of a column, as the lane gates' do, is lowered with its branch below the SRAM rows
# in the same way (run K4: the sampler's visit gate, at the column's edge, drove buffers on
# both sides over 24 fF, with 151 ps of slew).
set spanning_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[$inst getName] in $lane_gates || [$inst getName] in $sram_gate_names} continue
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} continue
  set buffer [lindex $loads 0]
  lassign [$buffer getLocation] x y
  set sides {}
  foreach point [branch_sinks [[$buffer findITerm Y] getNet]] { lappend sides [column_sides {*}$point] }
  set spanning 0
  for {set column 0} {$column < [llength $columns]} {incr column} {
    set seen [lsort -unique [lmap side $sides {lindex $side $column}]]
    if {"I" in $seen || ("W" in $seen && "E" in $seen)} { set spanning 1 }
  }
  if {$spanning} {
    set y [expr {min($y, $gate_limit)}]
    $buffer setLocation $x $y
    lower_branch [[$buffer findITerm Y] getNet] $gate_limit
    lappend spanning_gates [$inst getName]
  }
  $inst setLocation $x $y
}
puts "gates whose branches span a column, lowered below the SRAM rows: $spanning_gates"

# The builder places some tree cells over the SRAMs: the delay buffers of its latency balancing
# between gated and free branches, and buffers of gated branches whose registers lie on both
# sides of a column. A cell inside a column would join pins on both of its sides, so each such
# buffer or gate moves to the centre of its loads, or where that lies inside a column too, to the
# nearest point beside or below that column. Leaves go first, so that each parent follows its
# loads' new places.
proc column_inside {x y} {
  foreach box $::columns {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y > $y0 && $y < $y1} { return $box }
  }
  return ""
}
proc tree_cell_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return [$inst findITerm GCLK] }
  if {![regexp {^(BUF|HB)} $master]} { return "" }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} { return "" }
  return $output
}
# A cell placed at a point beside a column can still reach into it, since its box and pins lie
# up and right of its origin (run K10's first try: a split buffer placed at the centre of its two
# registers, just below a column, had its output pin inside it, and the split loop moved it to
# the same point on every round). Such a cell moves to the nearest place beside or below the
# column, by the sum of distances to its net's pins, keeping the side of every column that its
# pins lie on.
proc place_clear {inst x y points {sides ""}} {
  $inst setLocation $x $y
  set step [ord::microns_to_dbu 1.0]
  for {set pass 0} {$pass < 4} {incr pass} {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set hit ""
    foreach column $::columns {
      lassign $column x0 y0 x1 y1
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
      set hit $column
      break
    }
    if {$hit eq ""} return
    lassign $hit x0 y0 x1 y1
    lassign [$inst getLocation] x y
    set best ""
    foreach candidate [list [list [expr {$x0 - $width - $step}] $y] [list [expr {$x1 + $step}] $y] \
                          [list $x [expr {$y0 - $height - $step}]]] {
      lassign $candidate cx cy
      set here [column_sides [expr {$cx + $width / 2}] [expr {$cy + $height / 2}]]
      if {"I" in $here || ($sides ne "" && ![sides_agree $sides $here])} continue
      set cost 0
      foreach point $points { set cost [expr {$cost + abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}] }
      if {$best eq "" || $cost < $best} {
        set best $cost
        set target [list $cx $cy]
      }
    }
    if {$best eq ""} { set target [list $x [expr {$y0 - $height - $step}]] }
    $inst setLocation {*}$target
  }
  error "[$inst getName] could not be placed clear of the SRAM columns"
}

proc evict_tree_cells {block} {
  set moved 0
  set cells {}
  foreach inst [$block getInsts] {
    if {[$inst getName] in $::sram_gate_names} continue
    set output [tree_cell_output $inst]
    if {$output eq ""} continue
    lassign [clock_root [$output getNet]] root depth
    lappend cells [list $inst $output $depth]
  }
  foreach entry [lsort -integer -decreasing -index 2 $cells] {
    lassign $entry inst output depth
    lassign [$output getAvgXY] found x y
    if {[column_inside $x $y] eq ""} continue
    set points {}
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend points [lrange [$iterm getAvgXY] 1 2]
    }
    if {![llength $points]} continue
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set target_x [expr {$sum_x / [llength $points]}]
    set target_y [expr {$sum_y / [llength $points]}]
    set box [column_inside $target_x $target_y]
    if {$box ne ""} {
      lassign $box x0 y0 x1 y1
      set step [ord::microns_to_dbu 1.0]
      set best ""
      foreach candidate [list [list [expr {$x0 - $step}] $target_y] [list [expr {$x1 + $step}] $target_y] \
                            [list $target_x [expr {$y0 - $step}]]] {
        lassign $candidate cx cy
        set cost 0
        foreach point $points { set cost [expr {$cost + abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}] }
        if {$best eq "" || $cost < $best} {
          set best $cost
          set target_x $cx
          set target_y $cy
        }
      }
    }
    place_clear $inst $target_x $target_y $points
    incr moved
  }
  return $moved
}

# The clock gate or port at the root of a branch, and the number of buffers from it
proc clock_root {net} {
  foreach bterm [$net getBTerms] { return [list [$bterm getName] 0] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} { return [list [$driver getName] 0] }
    lassign [clock_root [[$driver findITerm A] getNet]] root depth
    return [list $root [expr {$depth + 1}]]
  }
  return [list "" 0]
}

# Clock nets driven by a tree buffer whose cell pins lie on both sides of one column, or inside
# it, while the driver stands beside the column rather than below it. A net driven from below
# the SRAM rows reaches each pocket straight up, so it takes no detour. SRAM clock pins and
# their buffers sit on the SRAMs' edges and are left out.
proc crossing_nets {block} {
  set crossing {}
  foreach net [$block getNets] {
    if {[net_crosses $net]} { lappend crossing $net }
  }
  return $crossing
}
proc net_crosses {net} {
    if {[$net getSigType] ne "CLOCK"} { return 0 }
    set driver ""
    set points {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getName] in $::sram_gate_names} continue
      lassign [$iterm getAvgXY] found x y
      if {[$iterm isOutputSignal]} {
        if {[string match BUF* [[$inst getMaster] getName]]} { set driver [list $x $y] }
      }
      lappend points [list $x $y]
    }
    if {$driver eq ""} { return 0 }
    lassign $driver driver_x driver_y
    foreach box $::columns {
      lassign $box x0 y0 x1 y1
      if {$driver_y <= $y0} continue
      set west 0
      set east 0
      set inside 0
      foreach point $points {
        lassign $point x y
        if {$y <= $y0 || $y >= $y1} continue
        if {$x < $x0} {
          set west 1
        } elseif {$x > $x1} {
          set east 1
        } else {
          set inside 1
        }
      }
      if {$inside || ($west && $east)} { return 1 }
    }
    return 0
}

# The builder clusters sinks and places buffers without regard to the SRAM columns, so a tree
# net can join pins on both sides of a column and then go round it (run E5: clknet_leaf_183
# drove a register 36 um away across banks 2 and 3 over 108 um of route, 80 ps of slew at TT;
# at G10, upper nets of the register tree had 235 to 243 um of route for 40 um spans, and
# registers east of bank 3 came 95 ps late at FF). Such a net keeps the pins of its larger side,
# and its buffer moves among them. Each other side gets a buffer of its own at the same depth,
# fed from the parent of the nearest buffer of that depth and branch on that side, so that its
# arrival matches its neighbours'. Where no such buffer exists, it is fed from the net's own
# parent, which is then split in turn. The deepest net goes first.
set evicted [evict_tree_cells $block]
set evicted [expr {$evicted + [evict_tree_cells $block]}]
puts "tree cells moved out of the SRAM columns: $evicted"

# Far loads of the free tree's lower nets
# The builder's clusters can leave a net of the free tree that feeds leaf buffers and registers
# with a few loads far from its driver. In run K10 one such net ran 188 um from below the SRAM
# rows to three leaf buffers in the west pocket, 82 um away, with 51 ps of wire delay and 158 ps
# of slew at their inputs, and the 12 port registers behind them came 53 ps after the port
# registers' mean at SS. Loads more than 60 um from the driver, with every load within 25 um of
# them, get a buffer of the driver's master at their centre, fed from the driver's input net, so
# that they keep the net's depth.
proc free_tree_lower {net} {
  if {[$net getSigType] ne "CLOCK" || [lindex [clock_root $net] 0] ne "clk"} { return 0 }
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
      set driver $inst
      continue
    }
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match ICG* $master]} { return 0 }
    if {[string match BUF* $master]} {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} { return 0 }
      }
    }
  }
  return [expr {$driver ne ""}]
}
set far_limit [ord::microns_to_dbu 60.0]
set far_reach [ord::microns_to_dbu 25.0]
set far_split 0
foreach net [$block getNets] {
  if {![free_tree_lower $net]} continue
  while 1 {
    set driver [[$net getFirstOutput] getInst]
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    set loads {}
    set farthest ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      lappend loads [list $iterm $x $y]
      if {$distance > $far_limit && ($farthest eq "" || $distance > [lindex $farthest 3])} {
        set farthest [list $iterm $x $y $distance]
      }
    }
    if {$farthest eq ""} break
    lassign $farthest far_iterm far_x far_y
    set members {}
    foreach load $loads {
      lassign $load iterm x y
      if {abs($x - $far_x) + abs($y - $far_y) <= $far_reach} { lappend members $load }
    }
    if {[llength $members] == [llength $loads]} break
    set sum_x 0
    set sum_y 0
    foreach load $members {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set points [lmap load $members {lrange $load 1 2}]
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_far_$far_split]
    set branch [odb::dbNet_create $block clknet_far_$far_split]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $branch
    foreach load $members {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $branch
    }
    place_clear $buffer [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $points \
      [column_sides $far_x $far_y]
    $buffer setPlacementStatus PLACED
    puts "[$net getName]: [llength $members] loads up to [format %.1f [ord::dbu_to_microns [lindex $farthest 3]]] um away moved to clkbuf_far_$far_split"
    incr far_split
  }
}

set tree_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  lappend tree_buffers [list $inst {*}[clock_root $output]]
}
set split 0
set last_state ""
for {set round 0} {$round < 200} {incr round} {
  set deepest ""
  foreach net [crossing_nets $block] {
    lassign [clock_root $net] root depth
    if {$deepest eq "" || $depth > $deepest_depth} {
      set deepest $net
      set deepest_depth $depth
      set deepest_root $root
    }
  }
  if {$deepest eq ""} break
  set net $deepest
  # The same net with its driver where the last round left it would come back on every round.
  set state [list [$net getName] [[[$net getFirstOutput] getInst] getLocation]]
  if {$state eq $last_state} { error "split loop makes no progress on [$net getName]" }
  set last_state $state
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set here [column_sides $x $y]
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] sides members
      if {[sides_agree $sides $here]} {
        lset groups $index [list [sides_join $sides $here] [concat $members [list $iterm]]]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list $here [list $iterm]] }
  }
  set groups [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $groups]
  set master [$driver getMaster]
  set first 1
  foreach group $groups {
    lassign $group sides members
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]

    # A group that reaches below a column can have its centre inside it: the buffer then goes
    # to the pin nearest that centre.
    set here [column_sides $centre_x $centre_y]
    if {![sides_agree $sides $here] || "I" in $here} {
      set nearest ""
      foreach iterm $members {
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set best_x $x
          set best_y $y
        }
      }
      set centre_x $best_x
      set centre_y $best_y
    }

    if {$first} {
      lassign [[$driver findITerm Y] getAvgXY] found x y
      set here [column_sides $x $y]
      if {![sides_agree $sides $here] || "I" in $here} {
        place_clear $driver $centre_x $centre_y [lmap iterm $members {lrange [$iterm getAvgXY] 1 2}] $sides
      }
      set first 0
      continue
    }
    set feed [[$driver findITerm A] getNet]
    set nearest ""
    foreach entry $tree_buffers {
      lassign $entry buffer root depth
      if {$buffer eq $driver || $root ne $deepest_root || $depth != $deepest_depth} continue
      lassign [[$buffer findITerm Y] getAvgXY] found x y
      if {![sides_agree $sides [column_sides $x $y]]} continue
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set feed [[$buffer findITerm A] getNet]
      }
    }
    set buffer [odb::dbInst_create $block $master clkbuf_split_$split]
    set branch [odb::dbNet_create $block clknet_split_$split]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $branch
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $branch
    }
    place_clear $buffer $centre_x $centre_y [lmap iterm $members {lrange [$iterm getAvgXY] 1 2}] $sides
    $buffer setPlacementStatus PLACED
    puts "[$net getName] (depth $deepest_depth): [llength $members] pins moved to clkbuf_split_$split, fed from [$feed getName]"
    lappend tree_buffers [list $buffer $deepest_root $deepest_depth]
    incr split
  }
}
proc describe_net {net} {
  puts "[$net getName]:"
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    puts [format "  %s/%s %s at %.2f %.2f, sides %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [[[$iterm getInst] getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [column_sides $x $y]]
  }
}
set crossing [crossing_nets $block]
if {[llength $crossing]} {
  foreach net [lrange $crossing 0 4] { describe_net $net }
  error "[llength $crossing] clock nets still cross an SRAM column: [lmap net $crossing {$net getName}]"
}

# SRAM clocks join the register tree. Each SRAM's clock gate stands beside its clock pin in
# place of a leaf buffer, fed from the ungated tree near the nearest leaf buffer, so that the
# SRAM is clocked with the registers around it. A leaf behind a lane's clock
# gate would stop the SRAM's clock whenever that lane is idle (run G2 hung a logger bank on
# lane 11's branch).
proc ungated {net} {
  foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq "clk"}] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master]} { return 0 }
    return [ungated [[$driver findITerm A] getNet]]
  }
  return 0
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr flops }
  }
  if {$driver ne "" && $flops && [string match BUF* [[$driver getMaster] getName]] && [ungated $net]} { lappend leaves $driver }
}
foreach pin $sram_clocks gate $sram_gates {
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  # The gate and the SRAM's pin add a stage to the leaf's, so the gate is fed one level above
  # the leaf's own input (run K6, fed from that input: SRAM clock pins 40 to 80 ps after the
  # registers' mean at the slow corner).
  set feed [[$nearest findITerm A] getNet]
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }
  [$gate findITerm CLK] connect $feed
  [$pin getNet] setSigType CLOCK
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  puts "[[$pin getInst] getName] clocked through [$gate getName] from [$feed getName], beside [$nearest getName]"
}
foreach pin $sram_clocks gate $sram_gates {
  if {[[$gate findITerm GCLK] getNet] ne [$pin getNet] || ![ungated [[$gate findITerm CLK] getNet]]} {
    error "[[$pin getInst] getName] is not clocked through its own gate from the ungated tree"
  }
}
global_connect
detailed_placement

# scan chains in clock-leaf order
source $flow_dir/scan_order.tcl
lassign [order_chains_by_leaf $block 8] chain_leaves chain_moves chain_buffers_removed

# Gated branches against the free tree
# The builder balances the gated branches against the free tree coarsely: at the tree stage of run
# K7 the branches' mean arrivals at SS ranged from 283 to 417 ps around a mean of 336 ps, and the
# readout words' gate, whose branch holds the port's lane_select registers, put them 67 ps after the
# port registers' mean after routing, past sign-off's 50 ps. The aim is the free tree's own
# registers, which hold the lane and status ports: aimed at every register's mean instead (run L1),
# most gated branches stayed early, and the port registers came 25 to 45 ps after that mean before
# routing. Each gate whose branch's mean is more than 15 ps from the aim moves its clock pin to the
# net of the free tree, within 60 um, whose arrival best makes up the difference, allowing 0.15 ps
# per um of new wire, if that halves its offset and the net then crosses no column. A net takes at
# most three such gates: with no limit (run K8), one level-2 net took 20 and the port registers
# below it came 20 ps later. The SRAMs' gates are branches too, with the SRAM's clock pin as their
# mean: six of the seven hung on one late level-2 net in run L3, at up to 64 ps after the aim, and
# global routing's hold repair then took setup to -67 ps on the histogram banks' write data. Two
# rounds; buffers left without a load go.
proc gate_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] { return "" }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return $driver }
    if {![regexp {^(BUF|HB)} $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
}
proc pin_arrival {name} {
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]]
}
proc remove_unloaded_buffers {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
      set loads 0
      foreach iterm [$output getITerms] { if {[$iterm isInputSignal]} { incr loads } }
      if {$loads || [llength [$output getBTerms]]} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
  }
  return $removed
}
set ::clock_tree_built 1
read_constraints $flow_dir/func.sdc
set retapped {}
set unloaded 0
set tap_loads [dict create]
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set by_gate [dict create]
  set free {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set time [sta::time_sta_ui [dict get $corners slow]]
    set gate [gate_root [[sta::sta_to_db_pin $pin] getNet]]
    if {$gate ne ""} { dict lappend by_gate [$gate getName] $time } else { lappend free $time }
  }
  set mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  foreach pin $sram_clocks gate $sram_gates {
    dict set by_gate [$gate getName] [pin_arrival [$pin getName]]
  }
  set taps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![ungated $net]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      lappend taps [list $net [pin_arrival [$driver getName]/Y] $x $y]
    }
  }
  set moved 0
  dict for {name times} $by_gate {
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    if {abs($offset) <= 15.0} continue
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    set old [$clock_pin getNet]
    set target [expr {[pin_arrival $name/CLK] - $offset}]
    lassign [$clock_pin getAvgXY] found gate_x gate_y
    set ranked {}
    foreach tap $taps {
      lassign $tap net arrival x y
      if {$net eq $old} continue
      set distance [ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
      if {$distance > 60.0} continue
      set error [expr {abs($arrival + 0.15 * $distance - $target)}]
      if {[dict exists $::tap_loads [$net getName]] && [dict get $::tap_loads [$net getName]] >= 3} continue
      if {$error < abs($offset) / 2.0} { lappend ranked [list $error $net] }
    }
    foreach entry [lsort -real -index 0 $ranked] {
      set net [lindex $entry 1]
      $clock_pin disconnect
      $clock_pin connect $net
      if {![net_crosses $net]} {
        dict incr ::tap_loads [$net getName]
        lappend retapped [format "%s: %+.1f ps, from %s to %s (%.1f ps off the aim)" $name $offset [$old getName] [$net getName] [lindex $entry 0]]
        incr moved
        break
      }
      $clock_pin disconnect
      $clock_pin connect $old
    }
  }
  incr unloaded [remove_unloaded_buffers $block]
  puts "balancing round $round: mean $mean ps, [llength [dict keys $by_gate]] gated branches, $moved gates moved"
  if {!$moved} break
}
foreach line $retapped { puts "  $line" }

# Port budgets now count from the registers' mean clock arrival on the built tree, which the
# SDC measures with wire parasitics in place.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $flow_dir/func.sdc
check_constraints
estimate_parasitics -placement
report_checks -path_delay min_max -scenes slow -format slack_only
report_checks -path_delay min_max -scenes fast -format slack_only

# Port registers, found before hold buffers stand between them and their pins
set port_clocks {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match lane_* $name]} { set direction in } elseif {[string match status_* $name]} { set direction out } else continue
  set register [port_register [$bterm getNet] $direction]
  if {$register eq ""} { error "port $name has no register in reach" }
  lappend port_clocks [sta::find_pin [$register getName]/CLK]
}
set port_clocks [lsort -unique $port_clocks]

# Setup with 10 ps to spare for routed wires, then hold with 10 ps: flat timing in the top
# reads hold inside a partition 4 to 6 ps worse than here, and extracted wires move the tree
# by a few more.
repair_timing -setup -repair_tns 100 -setup_margin 10
set cells [llength [$block getInsts]]
repair_timing -hold -hold_margin 10
set hold_buffers [expr {[llength [$block getInsts]] - $cells}]
detailed_placement
estimate_parasitics -placement

# Legalizing the hold buffers moves their neighbours, so both repairs run once more.
repair_timing -setup -repair_tns 100 -setup_margin 10
set cells [llength [$block getInsts]]
repair_timing -hold -hold_margin 10
incr hold_buffers [expr {[llength [$block getInsts]] - $cells}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set crossing [crossing_nets $block]
foreach net $crossing {
  puts "crossing after legalization: [$net getName]"
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    puts [format "  %s/%s at %.2f %.2f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
set crossing [llength $crossing]
if {$crossing} { error "$crossing clock nets cross an SRAM column after legalization" }

# tree, repair and Vt share
set summary [open $report_dir/9_summary.txt w]
set clock_buffers 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_SL $master]} { incr slvt }
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} { incr clock_buffers }
}
puts $summary [format "cells %d, clock buffers %d, hold buffers %d, SLVT cells %.1f%%" $cells $clock_buffers $hold_buffers \
  [expr {100.0 * $slvt / $cells}]]
puts $summary "tree cells moved out of the SRAM columns $evicted, gates lowered below the SRAM rows for their branches [llength $spanning_gates], tree nets split at an SRAM column $split, tree nets crossing a column $crossing, far loads given a buffer of their own $far_split"
puts $summary "gates moved to another tap of the free tree [llength $retapped], tree buffers left without a load removed $unloaded"
puts $summary "scan chains in clock-leaf order: $chain_leaves leaves over 8 chains, $chain_moves flops moved in their chain,\
 $chain_buffers_removed buffers left without a load removed"

# Clock arrival at each corner: every register, the port registers against the registers' mean,
# and the SRAMs
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
foreach scene {slow fast} {
  set all {}
  set ports {}
  dict for {pin corners} $latencies {
    set time [sta::time_sta_ui [dict get $corners $scene]]
    lappend all $time
    if {$pin in $port_clocks} { lappend ports $time }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set low [tcl::mathfunc::min {*}$ports]
  set high [tcl::mathfunc::max {*}$ports]
  puts $summary [format "%s: %d registers, insertion %.1f ps on average, %.1f to %.1f ps, skew %.1f ps" $scene [llength $all] \
    $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  puts $summary [format "%s: %d port registers at %.1f to %.1f ps, %+.1f to %+.1f ps from the mean" $scene [llength $ports] \
    $low $high [expr {$low - $mean}] [expr {$high - $mean}]]
  set srams {}
  foreach pin $sram_clocks {
    set vertex [lindex [[sta::find_pin [$pin getName]] vertices] 0]
    lappend srams [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk $scene]]
  }
  puts $summary [format "%s: SRAM clock pins at %.1f to %.1f ps" $scene [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
}
foreach scene {slow fast} {
  puts $summary [format "%s: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" $scene \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]]
}
puts $summary [format "runtime %d s" [expr {[clock seconds] - $start}]]
close $summary

report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout input_pins} -digits 1 > $report_dir/9_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout input_pins} -digits 1 > $report_dir/9_hold_paths.txt
report_checks -path_delay min_max -scenes slow -format slack_only
report_checks -path_delay min_max -scenes fast -format slack_only
write_db $build_dir/9_cts.odb
