# Clock skew on purpose

# Give an instance's worst setup slack into its data inputs and out of its outputs
proc skew_slacks {inst} {
  set into 1e30
  set out 1e30
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      set out [expr {min($out, [get_property $pin slack_max])}]
    } elseif {$type ne "CLOCK" && ![get_property $pin is_clock]} {
      set into [expr {min($into, [get_property $pin slack_max])}]
    }
  }
  return [list $into $out]
}

# Give the register or SRAM at a path's end, or nothing for a port or a partition
proc skew_target {pin} {
  global flow
  if {[get_property $pin is_port]} {
    return ""
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [$inst getMaster]
  if {[$master getName] in $flow(macros) || (![$master isBlock] && [$master isSequential])} {
    return $inst
  }
  return ""
}

# Give an instance's clock pin
proc skew_clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Give a clock net's arrival at its driver's output, at the slow corner
proc skew_net_arrival {net} {
  set driver [driver_of $net]
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      return [clock_pin_mid [get_pins [$driver getName]/[[$iterm getMTerm] getName]] slow]
    }
  }
  error "skew: [$net getName] has no driver"
}

# Give the tree's nets above a net, the net first
proc tree_nets_above {net levels} {
  global flow
  set nets [list $net]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "" || [[$driver getMaster] getName] ni $flow(cts_buffers)} {
      break
    }
    set net [[input_of $driver] getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend nets $net
  }
  return $nets
}

# Clock the registers and SRAMs at the ends of the worst paths apart
# An instance at either end of a path that misses by more than flow(skew_below) ps, whose other side
# has at least two steps more slack, moves by half the difference, up to flow(skew_most) ps. It moves
# earlier on a buffer of the leaf's size hung on a net higher in the tree, whose arrival the slow
# corner's clock times give, or later behind delay buffers. Instances of one leaf that ask for the
# same move share the buffer, and a leaf that drives only them moves itself.
proc skew_clock_pins {estimate} {
  global flow
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step $flow(skew_step)

  # find the ends of the worst paths
  set chosen {}
  foreach path [find_timing_paths -path_delay max -group_path_count $flow(skew_paths) -endpoint_path_count 1 \
      -slack_max $flow(skew_below) -sort_by_slack] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      set inst [skew_target $pin]
      if {$inst ne "" && ![dict exists $chosen [$inst getName]]} {
        dict set chosen [$inst getName] $inst
      }
    }
  }

  # decide each move
  set groups {}
  dict for {name inst} $chosen {
    set clock_iterm [skew_clock_iterm $inst]
    if {$clock_iterm eq ""} {
      continue
    }
    lassign [skew_slacks $inst] into out
    set want [expr {($into - $out) / 2.0}]
    if {abs($want) < $step} {
      continue
    }
    set want [expr {max(-$flow(skew_most), min($flow(skew_most), $want))}]
    set home [$clock_iterm getNet]
    set leaf [driver_of $home]
    if {$leaf eq "" || [[$leaf getMaster] getName] ni $flow(cts_buffers)} {
      continue
    }
    if {$want > 0} {
      set leaf_net [[input_of $leaf] getNet]
      set leaf_arrival [skew_net_arrival $leaf_net]
      set best_net ""
      set best_gap $want
      foreach net [lrange [tree_nets_above $leaf_net $flow(skew_levels)] 1 end] {
        set gain [expr {$leaf_arrival - [skew_net_arrival $net]}]
        if {abs($gain - $want) < $best_gap} {
          set best_gap [expr {abs($gain - $want)}]
          set best_net $net
        }
      }
      if {$best_net eq ""} {
        continue
      }
      set key [list [$home getName] earlier [$best_net getName]]
    } else {
      set key [list [$home getName] later [expr {round(-$want / $step)}]]
    }
    dict lappend groups $key [list $inst $clock_iterm $into $out]
  }

  # make the moves
  set moved 0
  dict for {key members} $groups {
    lassign $key home_name kind target
    set pins [lmap member $members {get_pins [[lindex $member 0] getName]/[[[lindex $member 1] getMTerm] getName]}]
    set first [[lindex $members 0 0] getName]
    set others [expr {[llength $members] > 1 ? " and [expr {[llength $members] - 1}] more" : ""}]
    if {$kind eq "earlier"} {
      set home_net [$block findNet $home_name]
      set leaf [driver_of $home_net]
      if {[llength [$home_net getITerms]] - 1 == [llength $pins]} {
        set buffer_input [input_of $leaf]
      } else {
        set buffer [insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins $pins \
          -buffer_name skew_clkbuf -net_name skew_clknet]
        if {[catch {set buffer_name [get_name $buffer]}]} {
          set buffer_name [$buffer getName]
        }
        set buffer_input [input_of [$block findInst $buffer_name]]
      }
      $buffer_input disconnect
      $buffer_input connect [$block findNet $target]
      puts "skew: $first$others earlier, on $target"
    } else {
      set box [[lindex $members 0 1] getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      for {set count 0} {$count < $target} {incr count} {
        insert_buffer -buffer_cell $flow(skew_delay_cell) -load_pins $pins -location $location \
          -buffer_name skew_delay -net_name skew_delaynet
      }
      puts "skew: $first$others later, behind $target delay buffers"
    }
    incr moved [llength $members]
  }
  estimate_parasitics $estimate

  # report the moved ends
  dict for {key members} $groups {
    foreach member $members {
      lassign $member inst clock_iterm into out
      lassign [skew_slacks $inst] now_into now_out
      puts [format "skew: %s into %.1f and out %.1f ps, from %.1f and %.1f" [$inst getName] $now_into $now_out $into $out]
    }
  }
  puts "skew: $moved of [dict size $chosen] registers and SRAMs at the ends of the worst paths clocked apart"
}
