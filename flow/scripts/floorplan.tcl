# Die, core and rows

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set margin $flow(core_margin)

# Sum the synthesized cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

if {$flow(outline) eq "utilization"} {
  # Size the core at the starting utilization and the outline's aspect
  set core_area [expr {($cell_area + $macro_area) / $flow(utilization)}]
  set core_height [expr {ceil(sqrt($core_area / $flow(aspect)) / $row_height) * $row_height}]
  set die_width [expr {ceil(($core_area / $core_height + 2 * $margin) / $flow(die_step_x)) * $flow(die_step_x)}]
  set die_height [expr {$core_height + 2 * $margin}]

  # Keep within the outline at RTL freeze, where the level gives one
  if {[info exists flow(outline_max)]} {
    lassign $flow(outline_max) max_width max_height
    set die_width [expr {min($die_width, floor($max_width / $flow(die_step_x) + 1e-6) * $flow(die_step_x))}]
    set core_height [expr {min($core_height, floor(($max_height - 2 * $margin) / $row_height + 1e-6) * $row_height)}]
    set die_height [expr {$core_height + 2 * $margin}]
  }
} else {
  # Size the die from the row of partitions and the band above them
  set partition [[ord::get_db] findMaster [lindex $flow(blocks) 0]]
  set partition_width [expr {[$partition getWidth] / double($dbu)}]
  set partition_height [expr {[$partition getHeight] / double($dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [lindex $flow(blocks) 0]} {
      incr count
    }
  }
  set span [expr {$count * $partition_width + ($count - 1) * $flow(partition_channel)}]
  set core_height [expr {ceil(($partition_height + $flow(band_height) - 2 * $margin) / $row_height) * $row_height}]
  set die_height [expr {$core_height + 2 * $margin}]
  set die_width [expr {max($flow(aspect) * $die_height, $span + 2 * $flow(edge_margin))}]
  set die_width [expr {ceil($die_width / $flow(die_step_x)) * $flow(die_step_x)}]
}
puts [format "floorplan: die %.3f x %.3f um, core %.1f um2" $die_width $die_height \
  [expr {($die_width - 2 * $margin) * $core_height}]]

initialize_floorplan -site $flow(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# Make the routing tracks
source $platform/openRoad/make_tracks.tcl
