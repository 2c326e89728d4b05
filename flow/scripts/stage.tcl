# Stage driver

set stage_start [clock milliseconds]
source [file dirname [info script]]/load.tcl

# Run the stage's steps in order
foreach stage_step $::env(STAGE_STEPS) {
  set step_start [clock milliseconds]
  puts "stage: $stage_step"
  source $scripts/$stage_step.tcl
  puts [format "stage: %s took %.1f s" $stage_step [expr {([clock milliseconds] - $step_start) / 1000.0}]]
}

# Save the stage
if {$::env(STAGE_OUT) ne ""} {
  write_db $::env(STAGE_OUT).odb
  if {$::env(STAGE_DEF)} {
    write_def $::env(STAGE_OUT).def
    write_verilog $::env(STAGE_OUT).v
  }
}
puts [format "stage: %s done in %.1f s" $::env(STAGE_STEPS) [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
