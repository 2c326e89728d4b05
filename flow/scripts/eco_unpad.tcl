# Take out hold cells that the routed layout does not need

# Time the extracted wires through a written SPEF, with the constraints read again
# An earlier stage padded these paths against a port budget whose reference register it chose on
# estimated clock arrivals. On the extracted wires the register nearest the mean clock arrival can
# differ, and some paths then keep more hold than they need while they miss setup.
extract_routed $platform/rcx_patterns.rules
set unpad_spef $::env(STAGE_OUT)_unpad.spef
write_spef $unpad_spef
foreach corner $corners {
  read_spef -corner $corner $unpad_spef
}
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Give the hold cells in the chain of single-load buffers that drives a pin, nearest first
proc unpad_chain {pin_name} {
  global flow
  set block [ord::get_db_block]
  set chain {}
  set iterm [$block findITerm $pin_name]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      break
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    if {[string match $flow(unpad_cell_pattern) [$inst getName]] && [[$inst getMaster] getName] eq $flow(eco_hold_cell)} {
      lappend chain $inst
    }
    set iterm "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set iterm $input
      }
    }
  }
  return $chain
}

# Choose the cells to take out at each register input that misses setup
# Each cell taken out costs its fast-corner delay of hold, so as many go as keep the margin.
set removed {}
set touched {}
foreach pin [get_pins -hierarchical */D] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup eq "" || $setup eq "INF" || $setup >= $flow(unpad_setup_target)} {
    continue
  }
  set hold [get_property $pin slack_min]
  if {$hold eq "" || $hold eq "INF"} {
    continue
  }
  set count [expr {int(floor(($hold - $flow(eco_hold_margin)) / $flow(eco_hold_cell_delay)))}]
  set chain [unpad_chain [get_full_name $pin]]
  set count [expr {min($count, [llength $chain])}]
  if {$count < 1} {
    puts [format "unpad: %s at %.1f ps of setup and %.1f ps of hold, %d hold cells" [get_full_name $pin] $setup $hold [llength $chain]]
    continue
  }
  foreach cell [lrange $chain 0 [expr {$count - 1}]] {
    lappend removed [$cell getName]
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched [$net getName]
      }
    }
  }
  puts [format "unpad: %s at %.1f ps of setup and %.1f ps of hold, %d of %d hold cells out" [get_full_name $pin] $setup $hold $count [llength $chain]]
}

# Remove them and route the joined nets again
global_route -start_incremental
if {[llength $removed] > 0} {
  remove_buffers [lmap name $removed {get_cells $name}]
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
if {[llength $removed] > 0} {
  lassign [split $flow(signal_layers) -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}
puts "unpad: [llength $removed] hold cells out, [llength [lsort -unique $touched]] nets routed again"
