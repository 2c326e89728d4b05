# Partition views for the top

set views $::env(VIEWS)
file mkdir $views

# Write the abstract, or the timing view of the one corner loaded
# A routed partition is timed on its extracted wires, a placed one on estimates.
if {$::env(VIEW_KIND) eq "lef"} {
  # Cut each supply pin into pieces of the top's M7 strap pitch
  # The drop analysis draws a block's current at the centre of each pin shape, so whole straps put all of
  # it in the partition's middle column. The pieces overlap by more than an M7 strap, so that each of the
  # top's joins lands wholly on one piece.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set piece [expr {round(10.8 * $dbu)}]
  set overlap [expr {round(1.08 * $dbu)}]
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
      set pin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
        set low [expr {$horizontal ? $x0 : $y0}]
        set high [expr {$horizontal ? $x1 : $y1}]
        set count [expr {max(1, round(double($high - $low) / $piece))}]
        for {set index 0} {$index < $count} {incr index} {
          set start [expr {max($low, $low + ($high - $low) * $index / $count - $overlap / 2)}]
          set end [expr {min($high, $low + ($high - $low) * ($index + 1) / $count + $overlap / 2)}]
          if {$horizontal} {
            odb::dbBox_create $pin $layer $start $y0 $end $y1
          } else {
            odb::dbBox_create $pin $layer $x0 $start $x1 $end
          }
        }
      }
      $pin setPlacementStatus FIRM
    }
  }
  puts "abstract: supply pins cut into pieces of about [expr {$piece / double($dbu)}] um"
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
} else {
  if {[info exists ::env(SPEF_PREFIX)]} {
    read_spef -corner $corners $::env(SPEF_PREFIX)_$corners.spef
  } else {
    set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
    estimate_parasitics -placement
  }
  # Leave the ports that only a maximum delay bounds out of the view
  # The view writer turns a maximum delay with the clock's latency ignored into a clocked setup arc,
  # which for the top's resets was about 500 ps more optimistic than flat timing at SS.
  if {[info exists flow(view_bound_ports)] && [llength $flow(view_bound_ports)] > 0} {
    set_false_path -from [get_ports $flow(view_bound_ports)]
  }
  write_timing_model -corner $corners -library_name ${level}_$corners $views/${level}_$corners.lib
}
