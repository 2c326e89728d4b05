# Power grid

# Join every supply pin to its net
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and the straps up to M6
define_pdn_grid -name core -voltage_domains CORE -pins $flow(pdn_pin_layers)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Add the mesh above M6 over the whole die
# The kit's default via arrays break the V6 and V8 spacing rules, so both joins take a cut pitch.
if {$flow(pdn_upper)} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0 -extend_to_boundary
  # Put several straps under each assumed bump pad, VDD and VSS pads alternating at half the bump pitch.
  set bump_spacing [expr {$flow(bump_pitch) / 2.0 - $flow(pdn_bump_strap)}]
  for {set strap 0} {$strap < $flow(pdn_pad_straps)} {incr strap} {
    set shift [expr {$strap * $flow(pdn_pad_strap_pitch)}]
    add_pdn_stripe -grid core -layer M8 -width $flow(pdn_bump_strap) -spacing $bump_spacing -pitch $flow(bump_pitch) \
      -offset [expr {$flow(pdn_m8_offset) + $shift}] -extend_to_boundary
    add_pdn_stripe -grid core -layer M9 -width $flow(pdn_bump_strap) -spacing $bump_spacing -pitch $flow(bump_pitch) \
      -offset [expr {$flow(pdn_m9_offset) + $shift}] -extend_to_boundary
  }
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# Cross each SRAM's M4 supply pins with M5 straps of its own
define_pdn_grid -name sram -macro -cells {fakeram.*} -halo $flow(sram_grid_halo) -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Join the partitions' M6 supply pins to the M7 straps
foreach block_name $flow(blocks) {
  define_pdn_grid -name partition -macro -cells $block_name -halo 0 -voltage_domains CORE
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen
global_connect

# Write the assumed bump feed points for the drop analysis
# Each point lies on an M9 strap under a pad, where that pad's M8 straps cross it.
if {$flow(pdn_upper)} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sources [open [file dirname $::env(STAGE_OUT)]/power_sources.toml w]
  puts $sources "# Feed points at the assumed 50 um bumps, written by the power grid step; not a bump map"
  puts $sources "\[power\]"
  foreach net_name {VDD VSS} {
    set columns {}
    set rows {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M9"} {
          lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        } elseif {$layer eq "M8"} {
          lappend rows [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
      }
    }
    # Take the middle of each pad's group of M8 straps as the pad's row
    set pad_rows {}
    set group {}
    foreach y [lsort -real -unique $rows] {
      if {[llength $group] > 0 && $y - [lindex $group end] > $flow(pdn_pad_strap_pitch) * 1.5} {
        lappend pad_rows [expr {([lindex $group 0] + [lindex $group end]) / 2.0}]
        set group {}
      }
      lappend group $y
    }
    if {[llength $group] > 0} {
      lappend pad_rows [expr {([lindex $group 0] + [lindex $group end]) / 2.0}]
    }
    set points {}
    foreach x [lsort -real -unique $columns] {
      foreach y $pad_rows {
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
    puts $sources "sources.$net_name = \[[join $points {, }]\]"
    puts "pdn: [llength $points] feed points on $net_name"
  }
  close $sources
}
