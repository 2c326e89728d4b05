# Floorplan and scan check

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set settings $::env(CHECK_SETTINGS)
source $settings
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "check: $name: PASS ($detail)"
  } else {
    puts "check: $name: FAIL ($detail)"
    incr failures
  }
}

# Read one value of a TOML table, as the limits file writes it
proc limit {file table key} {
  set in [open $file]
  set current ""
  set value ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*\[([^\]]+)\]\s*$} $line -> name]} {
      set current $name
    } elseif {$current eq $table && [regexp "^\\s*$key\\s*=\\s*\"?(\[^\"#\]*)\"?" $line -> found]} {
      set value [string trim $found]
    }
  }
  close $in
  return $value
}

# Read the views and the placed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $flow(vt_list) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $flow(macros) {
  read_lef $platform/lef/$macro.lef
}
foreach block_name $flow(blocks) {
  read_lef $::env(BLOCK_VIEWS)/$block_name.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
puts "check: $level, [file tail $::env(CHECK_DEF)] against [file tail $settings]"

# Collect the macros and the standard cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Check the starting utilization on the floorplan, before scan and repair
if {$flow(outline) eq "utilization"} {
  set start_area 0.0
  set def_in [open $::env(CHECK_FLOORPLAN_DEF)]
  set in_components 0
  set masters {}
  while {[gets $def_in line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      dict incr masters $master_name
    }
  }
  close $def_in
  set db [ord::get_db]
  dict for {master_name count} $masters {
    set master [$db findMaster $master_name]
    if {$master_name eq $flow(tap_cell)} {
      continue
    }
    set start_area [expr {$start_area + $count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set start [expr {$start_area / $core_area}]
  result utilization [expr {abs($start - $flow(utilization)) <= 0.01}] \
    [format "start %.1f%% of the core, target %.1f%%" [expr {100 * $start}] [expr {100 * $flow(utilization)}]]
}

# Report the placed utilization
set placed_area 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "check: placed utilization %.1f%% of the core" [expr {100 * $placed_area / ([um [$core dx]] * [um [$core dy]])}]]

# Check the SLVT share of the placed cells
set slvt 0
set counted 0
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {![string match TAPCELL* $master_name]} {
    incr counted
    if {[string match *_SL $master_name]} {
      incr slvt
    }
  }
}
set share [expr {$counted > 0 ? double($slvt) / $counted : 0.0}]
result slvt_share [expr {$share <= $flow(slvt_limit)}] \
  [format "%.1f%% of %d cells, limit %.0f%%" [expr {100 * $share}] $counted [expr {100 * $flow(slvt_limit)}]]

# Check that every macro is placed, fixed and inside the die
set loose {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend loose [$inst getName]
  }
}
result macros_placed [expr {[llength $loose] == 0}] "[llength $macros] macros, [llength $loose] loose or outside: [lrange $loose 0 4]"

# Check the fences: each one that the settings give is in the layout, and holds its registers
# The fences are worked out afresh from the placed macros, so a moved box counts as a fault too.
set faults {}
set expected [fence_boxes $block]
set held 0
foreach fence $expected {
  lassign $fence name patterns box
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    lappend faults "no fence $name"
    continue
  }
  lassign $box x0 y0 x1 y1
  set found 0
  foreach region_box [$region getBoundaries] {
    if {abs([um [$region_box xMin]] - $x0) < 0.01 && abs([um [$region_box yMin]] - $y0) < 0.01 \
        && abs([um [$region_box xMax]] - $x1) < 0.01 && abs([um [$region_box yMax]] - $y1) < 0.01} {
      set found 1
    }
  }
  if {!$found} {
    lappend faults "fence $name not at [format {%.1f %.1f %.1f %.1f} $x0 $y0 $x1 $y1]"
  }
  foreach inst $cells {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        set inst_box [$inst getBBox]
        if {[um [$inst_box xMin]] < $x0 - 0.01 || [um [$inst_box yMin]] < $y0 - 0.01 \
            || [um [$inst_box xMax]] > $x1 + 0.01 || [um [$inst_box yMax]] > $y1 + 0.01} {
          lappend faults "$inst_name outside fence $name"
        } else {
          incr held
        }
        break
      }
    }
  }
}
if {[llength [$block getRegions]] != [llength $expected]} {
  lappend faults "[llength [$block getRegions]] fences in the layout, [llength $expected] in the settings"
}
result fences [expr {[llength $faults] == 0}] \
  "[llength $expected] fences holding $held registers, faults: [lrange $faults 0 4]"

# Check the halos: no standard cell within the halo of a macro
set halo [expr {round($flow(macro_halo) * $dbu)}]
set intruders 0
set example ""
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      incr intruders
      set example "[$cell getName] at [$inst getName]"
    }
  }
}
result halos [expr {$intruders == 0}] [format "%.1f um around each macro, %d cells inside %s" $flow(macro_halo) $intruders $example]

# Check the macro row: every pin edge faces a free channel, shared by mirrored neighbours
# The kit's SRAMs have their pins on the west edge, so a macro in R0 faces west and one in MY faces east.
set row {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ni $flow(blocks)} {
    lappend row $inst
  }
}
set faults {}
set shared 0
foreach inst $row {
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    lappend faults "[$inst getName] in $orient"
    continue
  }
  set box [$inst getBBox]
  set facing_east [expr {$orient eq "MY"}]
  set gap [um [expr {$facing_east ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]]
  set neighbour ""
  foreach other $row {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    set distance [um [expr {$facing_east ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]]
    if {$distance >= 0 && $distance < $gap} {
      set gap $distance
      set neighbour $other
    }
  }
  if {$gap < $flow(pin_channel) - 0.1} {
    lappend faults "[$inst getName] has [format %.2f $gap] um before its pins"
  } elseif {$neighbour ne "" && $gap <= 2 * $flow(pin_channel) + 0.1} {
    if {[$neighbour getOrient] eq $orient} {
      lappend faults "[$inst getName] and [$neighbour getName] share a channel unmirrored"
    } else {
      incr shared
    }
  }
}
result macro_orientation [expr {[llength $faults] == 0 && $shared > 0}] \
  "[llength $row] macros, [expr {$shared / 2}] mirrored pairs on channels of [format %.1f $flow(pin_channel)] to [format %.1f [expr {2 * $flow(pin_channel)}]] um, faults: [lrange $faults 0 4]"

# Check the partitions at the top: orientation N, flush south, channels at most 12 um
if {[llength $flow(blocks)] > 0} {
  set partitions {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] in $flow(blocks)} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
  }
  set partitions [lsort -integer -index 0 $partitions]
  set faults {}
  set widest 0.0
  set previous ""
  foreach entry $partitions {
    set inst [lindex $entry 1]
    if {[$inst getOrient] ne "R0"} {
      lappend faults "[$inst getName] not in N"
    }
    if {[[$inst getBBox] yMin] != [$die yMin]} {
      lappend faults "[$inst getName] not flush with the south edge"
    }
    if {$previous ne ""} {
      set gap [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
      set widest [expr {max($widest, $gap)}]
      if {$gap > 12.0} {
        lappend faults "[$previous getName] to [$inst getName] $gap um"
      }
    }
    set previous $inst
  }
  set names {}
  foreach entry $partitions {
    lappend names [[lindex $entry 1] getName]
  }
  if {$names ne [lsort -dictionary $names]} {
    lappend faults "order west to east is $names"
  }
  result partitions [expr {[llength $faults] == 0 && [llength $partitions] == 4}] \
    [format "%d partitions, widest channel %.3f um, faults: %s" [llength $partitions] $widest $faults]
}

# Take the ports in the netlist's order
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
proc port_bits {name} {
  global block
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $bterm]
    }
    if {[regexp "^$name\\\[(\\d+)\\\]\$" $bterm_name -> index]} {
      lappend bits [list $index $bterm]
    }
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $bits] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}
proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return $box
    }
  }
  return ""
}

# Check the pin sides and the south edge's order
set south {}
set north {}
foreach port [port_order $::env(CHECK_NETLIST) $level] {
  set on_south 0
  foreach pattern $flow(south_ports) {
    if {[string match $pattern $port]} {
      set on_south 1
    }
  }
  if {$on_south} {
    lappend south {*}[port_bits $port]
  } else {
    lappend north {*}[port_bits $port]
  }
}
set faults {}
set last_x -1
foreach bterm $south {
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend faults "[$bterm getName] unplaced"
    continue
  }
  if {[$box yMin] != [$die yMin]} {
    lappend faults "[$bterm getName] off the south edge"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x <= $last_x} {
    lappend faults "[$bterm getName] out of order"
  }
  set last_x $x
}
result south_pins [expr {[llength $faults] == 0 && [llength $south] > 0}] \
  "[llength $south] pins west to east in port order, faults: [lrange $faults 0 4]"
set faults {}
foreach bterm $north {
  set box [pin_box $bterm]
  if {$box eq "" || [$box yMax] != [$die yMax]} {
    lappend faults [$bterm getName]
  }
}
set clock_box [pin_box [$block findBTerm $flow(clock_port)]]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set clock_offset [um [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - $middle)}]]
if {$clock_offset > 1.0} {
  lappend faults "$flow(clock_port) [format %.2f $clock_offset] um from the middle"
}
result north_pins [expr {[llength $faults] == 0}] \
  "[llength $north] pins on the north edge, $flow(clock_port) at the middle, faults: [lrange $faults 0 4]"

# Check that each south pin of the top lies exactly over its partition's pin
if {[llength $flow(south_map)] > 0} {
  lassign $flow(south_map) pattern inst_name pin_name
  set faults {}
  foreach bterm $south {
    set name [$bterm getName]
    regsub $pattern $name $inst_name partition
    regsub $pattern $name $pin_name partition_pin
    set iterm [[$block findInst $partition] findITerm $partition_pin]
    set box [pin_box $bterm]
    set pin [$iterm getBBox]
    if {[$box xMin] != [$pin xMin] || [$box xMax] != [$pin xMax] || [$box yMin] != [$pin yMin] || [$box yMax] != [$pin yMax]} {
      lappend faults $name
    }
  }
  result pins_over_partitions [expr {[llength $faults] == 0}] "[llength $south] pins, [llength $faults] off: [lrange $faults 0 4]"
}

# Check the routing layers against the limits
set limits $::env(CHECK_LIMITS)
set top_layer [limit $limits routing top_layer]
set top_supply [limit $limits routing top_supply_layer]
set highest_signal [lindex [split $flow(signal_layers) -] 1]
set highest_clock [lindex [split $flow(clock_layers) -] 1]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set faults {}
foreach layer_name [list $highest_signal $highest_clock $flow(pin_layer)] {
  if {[[$tech findLayer $layer_name] getRoutingLevel] > $top_level} {
    lappend faults "$layer_name above $top_layer"
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set supply_top 0
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set supply_top [expr {max($supply_top, [$layer getRoutingLevel])}]
        dict set supply_layers [$layer getName] 1
      }
    }
  }
}
if {$supply_top != [[$tech findLayer $top_supply] getRoutingLevel]} {
  lappend faults "supply grid ends on level $supply_top, not $top_supply"
}
if {$top_supply ne $top_layer} {
  set above {}
  for {set level_index [expr {$top_level + 1}]} {$level_index <= $supply_top} {incr level_index} {
    set layer_name [[$tech findRoutingLayer $level_index] getName]
    if {![dict exists $supply_layers $layer_name]} {
      lappend faults "no supply straps on $layer_name"
    }
  }
}
result routing_layers [expr {[llength $faults] == 0}] \
  "signals up to $highest_signal, clocks up to $highest_clock, pins on $flow(pin_layer), supply up to $top_supply, faults: [lrange $faults 0 4]"

# Follow a scan path from one net through buffers to the next scan input or scan output
proc next_scan {net} {
  set pending [list $net]
  set seen {}
  set found {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "$::flow(scan_out_port)\\\[*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Check the scan chains: count, balance, ends, and every scan flop on one chain
set scan_flops 0
foreach cell $cells {
  if {[$cell findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set chains {}
foreach {clock indexes} $flow(scan_domains) {
  lappend chains {*}$indexes
}
set lengths {}
set faults {}
set on_chain 0
foreach chain $chains {
  set bterm [$block findBTerm "$flow(scan_in_port)\[$chain\]"]
  set net [$bterm getNet]
  set length 0
  set last ""
  while 1 {
    set found [next_scan $net]
    if {[llength $found] != 1} {
      lappend faults "chain $chain forks or breaks after [expr {$last eq "" ? "scan in" : [$last getName]}]"
      break
    }
    lassign [lindex $found 0] kind item
    if {$kind eq "port"} {
      if {$item ne "$flow(scan_out_port)\[$chain\]"} {
        lappend faults "chain $chain ends at $item"
      }
      break
    }
    incr length
    set last $item
    set net [[$item findITerm QN] getNet]
    if {$length > 1000000} {
      lappend faults "chain $chain loops"
      break
    }
  }
  lappend lengths $length
  incr on_chain $length
  if {$last ne ""} {
    set name [string map {\\ {}} [$last getName]]
    foreach pattern $flow(sync_first) {
      if {[string match $pattern $name]} {
        lappend faults "chain $chain ends on the synchronizer stage $name"
      }
    }
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set per_domain [expr {[llength $chains] == [llength [dict keys $flow(scan_domains)]]}]
if {!$per_domain && $longest - $shortest > 1} {
  lappend faults "lengths $shortest to $longest"
}
if {$on_chain != $scan_flops} {
  lappend faults "$on_chain of $scan_flops scan flops on chains"
}
if {[llength $chains] != $flow(scan_chains)} {
  lappend faults "[llength $chains] chains, $flow(scan_chains) expected"
}
result scan_chains [expr {[llength $faults] == 0}] \
  "[llength $chains] chains of $lengths flops, faults: [lrange $faults 0 4]"

# Give the verdict
if {$failures > 0} {
  puts "check: $level FAILED, $failures checks missed"
  exit 1
}
puts "check: $level passed"
exit 0
