# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# Take the ports in the order of the netlist's port list
# The netlist keeps the RTL's declaration order, which is the order the edge must show.
proc port_order {netlist module} {
  set file [open $netlist]
  set text [read $file]
  close $file
  regexp "module\\s+$module\\s*\\((\[^)\]*)\\)" $text -> header
  set names {}
  foreach word [split $header ","] {
    lappend names [string trim $word]
  }
  return $names
}

# Expand a port into its bits, lowest first
proc port_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $name]
    }
    if {[regexp "^$name\\\[(\\d+)\\\]\$" $bterm_name -> index]} {
      lappend bits [list $index $bterm_name]
    }
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $bits] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

set ports [port_order $::env(NETLIST) $level]
set south {}
set north {}
foreach port $ports {
  set on_south 0
  foreach pattern $flow(south_ports) {
    if {[string match $pattern $port]} {
      set on_south 1
    }
  }
  if {$port eq $flow(clock_port)} {
    continue
  }
  if {$on_south} {
    lappend south {*}[port_bits $block $port]
  } else {
    lappend north {*}[port_bits $block $port]
  }
}
puts "pins: [llength $south] south, [llength $north] north and the clock"

# Spread a list of pins evenly along one edge, on the layer's tracks
set layer [[ord::get_db_tech] findLayer $flow(pin_layer)]
set pitch [expr {[$layer getPitchX] / double($dbu)}]
set offset [expr {[$layer getOffsetX] / double($dbu)}]
proc place_edge {names y from to} {
  global pitch offset flow
  set count [llength $names]
  set step [expr {max(1, int(($to - $from) / $count / $pitch)) * $pitch}]
  set start [expr {($from + $to) / 2.0 - $step * ($count - 1) / 2.0}]
  set start [expr {$offset + round(($start - $offset) / $pitch) * $pitch}]
  set x $start
  foreach name $names {
    place_pin -pin_name $name -layer $flow(pin_layer) -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  return $step
}

set edge_from [expr {$die_lx + $flow(pin_edge_margin)}]
set edge_to [expr {$die_ux - $flow(pin_edge_margin)}]
if {[llength $flow(south_map)] == 0} {
  # Place the wide interfaces on the south edge
  set step [place_edge $south 0 $edge_from $edge_to]
  puts [format "pins: south pitch %.3f um" $step]
} else {
  # Place each south pin exactly over the partition pin that it feeds
  lassign $flow(south_map) pattern inst_name pin_name
  foreach name $south {
    regsub $pattern $name $inst_name partition
    regsub $pattern $name $pin_name partition_pin
    set inst [$block findInst $partition]
    if {$inst eq "NULL"} {
      error "pins: no partition $partition for $name"
    }
    set iterm [$inst findITerm $partition_pin]
    if {$iterm eq "NULL"} {
      error "pins: $partition has no pin $partition_pin for $name"
    }
    set box [$iterm getBBox]
    set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
    set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer $flow(pin_layer) -location [list $x $y] -pin_size [list $width $height]
  }
  puts "pins: [llength $south] south pins over the partitions' pins"
}

# Place each scan chain's pins over its own part of the north edge
# A partition's chain i covers the i-th slice of the core from west to east, so its pins stand at that
# slice's middle. The top's pins of a partition's chain stand right above that partition's pins.
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set placed {}
foreach name $north {
  set x ""
  if {[llength [info procs north_target]] > 0} {
    set target [north_target $name]
    if {$target ne ""} {
      set box [[[$block findInst [lindex $target 0]] findITerm [lindex $target 1]] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  } elseif {[regexp "^($flow(scan_in_port)|$flow(scan_out_port))\\\[(\\d+)\\\]\$" $name -> port chain]} {
    set x [expr {$core_lx + ($chain + 0.5) * $core_width / $flow(scan_chains)}]
    if {$port eq $flow(scan_out_port)} {
      set x [expr {$x + 2 * $pitch}]
    }
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
  }
  if {$x ne ""} {
    place_pin -pin_name $name -layer $flow(pin_layer) -location [list $x $die_uy] -force_to_die_boundary
    lappend placed $name
  }
}
set rest {}
foreach name $north {
  if {$name ni $placed} {
    lappend rest $name
  }
}
set north $rest
puts "pins: [llength $placed] scan pins over their chains"

# Place the clock at the middle of the north edge, the other ports in the north range
set middle [expr {$offset + round((($die_lx + $die_ux) / 2.0 - $offset) / $pitch) * $pitch}]
place_pin -pin_name $flow(clock_port) -layer $flow(pin_layer) -location [list $middle $die_uy] -force_to_die_boundary
lassign $flow(north_range) low high
set north_from [expr {max($edge_from, $die_lx + $low * ($die_ux - $die_lx))}]
set north_to [expr {min($edge_to, $die_lx + $high * ($die_ux - $die_lx))}]
set gap [expr {4 * $pitch}]
if {$north_from < $middle && $middle < $north_to} {
  # Keep the named ports nearest the clock, split at a port between the two sides, and the rest outward
  set near {}
  set far {}
  foreach name $north {
    set base [regsub {\[\d+\]$} $name {}]
    set is_near 0
    foreach pattern $flow(north_near_clock) {
      if {[string match $pattern $base]} {
        set is_near 1
      }
    }
    if {$is_near} {
      lappend near $name
    } else {
      lappend far $name
    }
  }
  set near_west {}
  set near_east {}
  set previous ""
  set east_side 0
  foreach name $near {
    set base [regsub {\[\d+\]$} $name {}]
    if {!$east_side && $base ne $previous && [llength $near_west] >= [llength $near] / 2} {
      set east_side 1
    }
    if {$east_side} {
      lappend near_east $name
    } else {
      lappend near_west $name
    }
    set previous $base
  }
  set far_west_count [expr {max(0, [llength $north] / 2 - [llength $near_west])}]
  set west [concat [lrange $far 0 [expr {$far_west_count - 1}]] $near_west]
  set east [concat $near_east [lrange $far $far_west_count end]]
  place_edge $west $die_uy $north_from [expr {$middle - $gap}]
  set step [place_edge $east $die_uy [expr {$middle + $gap}] $north_to]
} else {
  set step [place_edge $north $die_uy $north_from $north_to]
}
puts [format "pins: north pitch %.3f um" $step]
