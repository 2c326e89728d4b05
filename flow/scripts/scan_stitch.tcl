# Scan chain stitch by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock pin back through buffers and gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {CLK A}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

# Order flops in strips, in a loop that starts and ends at the chain's ports
# The flops are cut into strips and into a north and a south half. The chain runs west from its ports
# through the north half, back east through the south half to the far east strip, and west again
# through the north half to its ports, so it makes no long jump and ends beside its scan output.
proc serpentine {flops strip_width port_x} {
  global dbu
  set points {}
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend points [list $x $y $inst]
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set strips [expr {max(1, int(round(($x_max - $x_min) / $strip_width)))}]
  set step [expr {($x_max - $x_min) / $strips + 1e-6}]
  set y_middle [expr {($y_min + $y_max) / 2.0}]
  set first [expr {min($strips - 1, max(0, int(($port_x - $x_min) / $step)))}]
  set visits {}
  for {set strip $first} {$strip >= 0} {incr strip -1} {
    lappend visits [list $strip north]
  }
  for {set strip 0} {$strip < $strips} {incr strip} {
    lappend visits [list $strip south]
  }
  for {set strip [expr {$strips - 1}]} {$strip > $first} {incr strip -1} {
    lappend visits [list $strip north]
  }
  set members [dict create]
  foreach point $points {
    set strip [expr {min($strips - 1, int(([lindex $point 0] - $x_min) / $step))}]
    set half [expr {[lindex $point 1] >= $y_middle ? "north" : "south"}]
    dict lappend members [list $strip $half] $point
  }
  set ordered {}
  set turn 0
  foreach visit $visits {
    set direction [expr {$turn % 2 ? "-increasing" : "-decreasing"}]
    incr turn
    if {![dict exists $members $visit]} {
      continue
    }
    foreach point [lsort -real $direction -index 1 [dict get $members $visit]] {
      lappend ordered [lindex $point 2]
    }
  }
  return $ordered
}

# Remove a tie or buffer chain that no longer drives anything
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# Sort the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {[$inst findITerm SI] eq "NULL" || $clock_pin eq "NULL"} {
    continue
  }
  dict lappend domains [clock_root $clock_pin] $inst
}

foreach {clock chains} $flow(scan_domains) {
  if {![dict exists $domains $clock]} {
    error "scan: no scan flops on $clock"
  }
  set flops [dict get $domains $clock]

  # Cut the domain into balanced chains from west to east
  set by_x {}
  foreach inst $flops {
    lappend by_x [list [[$inst getBBox] xMin] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set count [llength $chains]
  set total [llength $by_x]
  for {set index 0} {$index < $count} {incr index} {
    set from [expr {$index * $total / $count}]
    set to [expr {($index + 1) * $total / $count - 1}]
    set members {}
    foreach pair [lrange $by_x $from $to] {
      lappend members [lindex $pair 1]
    }
    set chain [lindex $chains $index]
    set port_box [[lindex [[$block findBTerm "$flow(scan_in_port)\[$chain\]"] getBPins] 0] getBBox]
    set order [serpentine $members $flow(scan_strip) [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]]

    # Keep a synchronizer's first stage off the end of the chain
    for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
      set name [[lindex $order $last] getName]
      set first_stage 0
      foreach pattern $flow(sync_first) {
        if {[string match $pattern $name]} {
          set first_stage 1
        }
      }
      if {!$first_stage} {
        break
      }
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # Stitch scan in, each flop's output to the next scan input, and the last output to scan out
    set net [[$block findBTerm "$flow(scan_in_port)\[$chain\]"] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_net_[$inst getId]"]
        $output connect $net
      }
    }
    set scan_out [$block findBTerm "$flow(scan_out_port)\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old ne "NULL"} {
      remove_dead_driver $old
    }
    puts "scan: chain $chain on $clock has [llength $order] flops, last [[lindex $order end] getName]"
  }
}
