# Placement fences

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Gather the instances whose path matches one of the patterns, without the netlist's escapes
proc fence_members {patterns} {
  global block
  set members {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend members $inst
        break
      }
    }
  }
  return $members
}

# Make one fence a unit, from the boxes that the settings give
# Each entry names the fence, its instance patterns and its box in um. Synthesis keeps the RTL's
# names on registers only, so a fence holds registers, and the logic between them is placed freely.
# An inclusive fence keeps its registers in, but lets other logic share its rows.
set fence_type EXCLUSIVE
if {[info exists flow(fence_type)]} {
  set fence_type $flow(fence_type)
}
set fence_count 0
foreach fence [fence_boxes $block] {
  lassign $fence name patterns box
  set members [fence_members $patterns]
  if {[llength $members] == 0} {
    error "fences: $name matches no instance ($patterns)"
  }
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $fence_type
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "fences: %s holds %d instances in %.1f %.1f %.1f %.1f" $name [llength $members] $x0 $y0 $x1 $y1]
  incr fence_count
}
puts "fences: $fence_count fences"
