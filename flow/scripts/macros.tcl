# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set halo $flow(macro_halo)

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Find the instances of one master whose path matches a pattern
# Names are matched without the netlist's escapes, so a pattern can name a generate index as \[0\].
proc find_macros {master_name pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern $name]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $pair 1]
  }
  return $insts
}

# Place the hardened partitions flush with the south edge, west to east
if {[llength $flow(blocks)] > 0} {
  set partitions [find_macros [lindex $flow(blocks) 0] $flow(partition_pattern)]
  if {[llength $partitions] == 0} {
    error "macros: no partition matches $flow(partition_pattern)"
  }
  set width [um [[[lindex $partitions 0] getMaster] getWidth]]
  set pitch [expr {$width + $flow(partition_channel)}]
  set span [expr {[llength $partitions] * $width + ([llength $partitions] - 1) * $flow(partition_channel)}]
  set die_ux [um [[$block getDieArea] xMax]]
  set x [expr {floor(($die_ux - $span) / 2.0 / $flow(die_step_x)) * $flow(die_step_x)}]
  # Set the partitions through the database, because they lie below the core's edge.
  foreach inst $partitions {
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] 0
    $inst setPlacementStatus FIRM
    puts [format "macros: %s at %.3f 0" [$inst getName] $x]
    set x [expr {$x + $pitch}]
  }
}

# Build the columns of the macro row, group by group
# Macros of one master share a column as far as the tallest macro's height allows.
set columns {}
set column_group {}
set row_height 0.0
foreach {group spec} $flow(macro_groups) {
  foreach {master_name pattern} $spec {
    foreach inst [find_macros $master_name $pattern] {
      set row_height [expr {max($row_height, [um [[$inst getMaster] getHeight]])}]
    }
  }
}
foreach {group spec} $flow(macro_groups) {
  set count 0
  foreach {master_name pattern} $spec {
    set stack {}
    set stack_height 0.0
    foreach inst [find_macros $master_name $pattern] {
      set height [um [[$inst getMaster] getHeight]]
      if {[llength $stack] > 0 && $stack_height + $height > $row_height + 0.001} {
        lappend columns $stack
        lappend column_group $group
        set stack {}
        set stack_height 0.0
      }
      lappend stack $inst
      set stack_height [expr {$stack_height + $height}]
      incr count
    }
    if {[llength $stack] > 0} {
      lappend columns $stack
      lappend column_group $group
    }
  }
  if {$count != [dict get $flow(macro_counts) $group]} {
    error "macros: group $group has $count macros, [dict get $flow(macro_counts) $group] expected"
  }
}

# Lay the columns out west to east
# Every other column, from the first of each group, is mirrored so that its pins face the next
# column's pins across one channel; a mirrored column with no partner keeps a channel of its own.
# A channel is widened beyond the pin channel where the pins that face it need more tracks to
# leave it, because the wires of both columns run down the channel to the open rows.
proc column_pins {stack} {
  set count 0
  foreach inst $stack {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        incr count
      }
    }
  }
  return $count
}

set offsets {}
set channels {}
set x 0.0
set previous_group ""
set parity 0
set centre_from -1
set centre_to -1
foreach stack $columns group $column_group next [lrange $columns 1 end] next_group [lrange $column_group 1 end] {
  if {$previous_group ne "" && $group ne $previous_group && $flow(macro_group_gap) > 0} {
    set x [expr {$x + $flow(macro_group_gap)}]
    set parity 0
  }
  set width [um [[[lindex $stack 0] getMaster] getWidth]]
  lappend offsets [list $x [expr {$parity ? "R0" : "MY"}]]
  if {$group eq $flow(macro_centre_group) || $flow(macro_centre_group) eq ""} {
    if {$centre_from < 0} {
      set centre_from $x
    }
    set centre_to [expr {$x + $width}]
  }
  set row_width [expr {$x + $width}]
  set channel $flow(pin_channel)
  if {!$parity} {
    set pins [column_pins $stack]
    if {$next ne "" && !($next_group ne $group && $flow(macro_group_gap) > 0)} {
      incr pins [column_pins $next]
    }
    set channel [expr {max($channel, ceil($pins * $flow(channel_per_pin) / $flow(die_step_x)) * $flow(die_step_x))}]
    puts [format "macros: channel of %d pins, %.3f um" $pins $channel]
  }
  lappend channels $channel
  set x [expr {$row_width + ($parity ? $halo : $channel)}]
  set parity [expr {!$parity}]
  set previous_group $group
}

# Centre the chosen group on the core, or as far from its middle as the level asks, within the core's edges
set core_middle [expr {($core_lx + $core_ux) / 2.0}]
set centre_offset [expr {[info exists flow(macro_centre_offset)] ? $flow(macro_centre_offset) : 0.0}]
set start [expr {$core_middle + $centre_offset - ($centre_from + $centre_to) / 2.0}]
set low [expr {$core_lx + $flow(pin_channel)}]
set high [expr {$core_ux - $flow(pin_channel) - $row_width}]
set start [expr {min(max($start, $low), $high)}]
set start [expr {round($start / $flow(die_step_x)) * $flow(die_step_x)}]
set top [expr {$core_uy - $flow(macro_top_gap)}]
puts [format "macros: row of %d columns, %.2f um wide, from x %.2f" [llength $columns] $row_width $start]

# Place each column's macros downward from the row's top
# A mirrored column's pins face east, so the channel east of it is kept free of the placer's cells for
# their wires. The blockage is soft, so that repair can still put hold buffers next to the pins.
# Stacked macros stand a gap apart where the level asks for one, because the kit's SRAMs have a pin
# 0.048 um above their south edge, which the router cannot reach beside an abutting macro.
set stack_gap [expr {[info exists flow(macro_stack_gap)] ? $flow(macro_stack_gap) : 0.0}]
foreach stack $columns place $offsets channel $channels {
  lassign $place offset orient
  set y $top
  foreach inst $stack {
    set height [um [[$inst getMaster] getHeight]]
    if {$y < $top} {
      set y [expr {$y - $stack_gap}]
    }
    set y [expr {$y - $height}]
    # Ask for half a pin pitch lower, so that snapping the pins onto tracks never lifts the macro out of the core.
    place_macro -macro_name [$inst getName] -location [list [expr {$start + $offset}] [expr {$y - $flow(macro_snap)}]] -orientation $orient
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %s %s at %.3f %.3f" [$inst getName] $orient [um [$box xMin]] [um [$box yMin]]]
  }
  if {$orient eq "MY"} {
    set channel_from [um [[[lindex $stack 0] getBBox] xMax]]
    set channel_to [expr {$channel_from + $channel}]
    set column_bottom [um [[[lindex $stack end] getBBox] yMin]]
    create_blockage -soft -region [list $channel_from $column_bottom $channel_to $top]
  }
}
