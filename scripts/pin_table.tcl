# Signal pins of the top from its hand-off LEF or final DEF, written as the pin table or held to it

set views $::env(PIN_VIEWS)
set table $::env(PIN_TABLE)
set action $::env(PIN_ACTION)
if {$action ni {write check}} { error "PIN_ACTION is $action, not write or check" }

proc need {file} {
  if {![file readable $file]} { error "$file is missing" }
  return $file
}

# views
# The abstract is read beside the kit's technology alone. The DEF needs every master that it
# places, the partition's abstract among them.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef [need $platform/lef/asap7_tech_1x_201209.lef]
set shapes [dict create]
switch -glob -- $views {
  *.lef {
    read_lef [need $views]
    set master [[ord::get_db] findMaster amt_top]
    if {$master eq "NULL"} { error "$views has no macro amt_top" }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set outline [list 0 0 [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      dict set shapes [$mterm getName] {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict lappend shapes [$mterm getName] [list [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  *.def {
    foreach vt {R L SL} {
      read_lef [need $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    read_lef [need $platform/lef/fakeram_256x64.lef]
    read_lef [need $::env(PIN_PORT_LEF)]
    read_def [need $views]
    set block [ord::get_db_block]
    if {[$block getName] ne "amt_top"} { error "$views holds [$block getName], not amt_top" }
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      dict set shapes [$bterm getName] {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict lappend shapes [$bterm getName] [list [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  default { error "PIN_VIEWS is $views, neither a LEF nor a DEF" }
}
if {![dict size $shapes]} { error "$views has no signal pins" }

# Centres are kept as twice their value in database units, so that a pin of odd width still
# has an exact centre. They are printed with as many decimals as half a unit needs, and at
# least three.
set digits [expr {max(3, int(ceil(log10(2.0 * $dbu))))}]
proc um {doubled} {
  set text [format %.*f $::digits [expr {$doubled / (2.0 * $::dbu)}]]
  regsub {(\.[0-9]{3}[0-9]*?)0+$} $text {\1} text
  return $text
}

# pins
# A lane or status pin belongs to its port. Every other pin is grouped by the edge that it
# touches, and each group runs along its edge, west to east or south to north.
lassign $outline die_left die_bottom die_right die_top
set rows [dict create]
dict for {name boxes} $shapes {
  if {![llength $boxes]} { error "pin $name has no shape" }
  set layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
  if {[llength $layers] != 1} { error "pin $name has shapes on [join $layers {, }], and the table gives one layer" }
  set left [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 4}]]
  if {$left == $die_left} {
    set edge west
  } elseif {$right == $die_right} {
    set edge east
  } elseif {$bottom == $die_bottom} {
    set edge south
  } elseif {$top == $die_top} {
    set edge north
  } else {
    set edge inside
  }
  if {[regexp {^(?:lane|status)_p([0-9]+)_} $name -> port]} {
    set group port$port
  } else {
    set group $edge
  }
  set x [expr {$left + $right - 2 * $die_left}]
  set y [expr {$bottom + $top - 2 * $die_bottom}]
  dict set rows $name [dict create group $group edge $edge layer $layers x $x y $y]
}

set groups [lsort -unique [lmap {name row} $rows {dict get $row group}]]
set group_order [lsort -dictionary [lsearch -all -inline $groups port*]]
lappend group_order west north east south inside
set lines {}
foreach group $group_order {
  set members {}
  dict for {name row} $rows {
    if {[dict get $row group] eq $group} { lappend members [list $name [dict get $row x] [dict get $row y]] }
  }
  if {$group in {west east}} {
    set axis 2
    set members [lsort -integer -index 2 [lsort -integer -index 1 $members]]
  } else {
    set axis 1
    set members [lsort -integer -index 1 [lsort -integer -index 2 $members]]
  }
  set previous ""
  foreach member $members {
    set name [lindex $member 0]
    set row [dict get $rows $name]
    set pitch ""
    if {$previous ne ""} { set pitch [um [expr {[lindex $member $axis] - $previous}]] }
    set previous [lindex $member $axis]
    lappend lines [join [list $name $group [dict get $row edge] [dict get $row layer] \
      [um [dict get $row x]] [um [dict get $row y]] $pitch] ,]
  }
}
set columns "pin,group,edge,layer,x_um,y_um,pitch_um"
puts "pins: [dict size $rows] signal pins in $views, die [um [expr {2 * ($die_right - $die_left)}]] x\
  [um [expr {2 * ($die_top - $die_bottom)}]] um"

# write
if {$action eq "write"} {
  set run $::env(PIN_RUN)
  if {$run eq ""} { error "PIN_RUN is empty, and the table must name the run whose views it reads" }
  set source_sum [lindex [exec md5sum $views] 0]
  set channel [open $table w]
  puts $channel "# Generated by scripts/pin_table.tcl (make pin-table) from the views of run $run. Do not edit."
  puts $channel "# Source: $views, MD5 $source_sum. Signal pins only, centres and pitches in um."
  puts $channel $columns
  puts $channel [join $lines \n]
  close $channel
  puts "pins: [llength $lines] rows written to $table"
  exit 0
}

# check
# Every line but the comments at the head must be a row of the table's columns, so a damaged
# table fails rather than shrinks.
set channel [open [need $table]]
set text [split [string trimright [read $channel] \n] \n]
close $channel
set failures 0
proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

set number 0
while {$number < [llength $text] && [string match #* [lindex $text $number]]} { incr number }
if {[lindex $text $number] ne $columns} { error "$table line [expr {$number + 1}] is not the column line $columns" }
set committed [dict create]
foreach line [lrange $text [expr {$number + 1}] end] {
  incr number
  set fields [split $line ,]
  lassign $fields name group edge layer x y pitch
  if {[llength $fields] != 7 || ![string is double -strict $x] || ![string is double -strict $y] ||
      ($pitch ne "" && ![string is double -strict $pitch])} {
    error "$table line [expr {$number + 1}] is not a row of the table: $line"
  }
  if {[dict exists $committed $name]} { error "$table line [expr {$number + 1}] repeats pin $name" }
  dict set committed $name $line
}
if {![dict size $committed]} { error "$table has no pins" }

set views_lines [dict create]
foreach line $lines {
  dict set views_lines [lindex [split $line ,] 0] $line
}
set missing {}
set extra {}
set moved {}
set relayered {}
set changed {}
dict for {name line} $committed {
  if {![dict exists $views_lines $name]} {
    lappend missing $name
    continue
  }
  lassign [split $line ,] - group edge layer x y pitch
  lassign [split [dict get $views_lines $name] ,] - view_group view_edge view_layer view_x view_y view_pitch
  if {$x ne $view_x || $y ne $view_y} { lappend moved "$name ($x $y) in the table, ($view_x $view_y) in the views" }
  if {$layer ne $view_layer} { lappend relayered "$name $layer in the table, $view_layer in the views" }
  if {$group ne $view_group || $edge ne $view_edge || $pitch ne $view_pitch} {
    lappend changed "$name $group $edge pitch $pitch in the table, $view_group $view_edge pitch $view_pitch in the views"
  }
}
dict for {name line} $views_lines {
  if {![dict exists $committed $name]} { lappend extra $name }
}

foreach {list what} [list $missing "missing from the views" $extra "not in the table" $moved moved \
  $relayered "on another layer" $changed "in another group or edge, or at another pitch"] {
  if {[llength $list]} { fail "pins $what: [llength $list], [join [lrange $list 0 4] {; }]" }
}
if {$failures} {
  puts "read_back pins amt_top: FAIL, $failures failed against $table"
  exit 1
}
puts "read_back pins amt_top: PASS, the same [dict size $committed] pins as $table"
