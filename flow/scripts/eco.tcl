# Timing repair on the routed layout

# Take the fillers out for new and larger cells
remove_fillers

# Split the nets whose loads are over the slew limit, where the level asks
if {[info exists flow(eco_slew_cell)]} {
  source $scripts/eco_slew.tcl
}

# Fix the last misses on the extracted wires where the level asks
if {[info exists flow(eco_fix)] && $flow(eco_fix)} {
  source $scripts/eco_fix.tcl
}

# Repair setup and hold on extracted wires, with routing after each round
# The router's repair keeps a round only where it gains, so a layout that meets timing stays as it is.
if {[llength [info procs repair_routed]] == 0} {
  error "eco: routed repair needs repair_routed from the router's hooks"
}
# The rounds time the wires that they extract themselves, which leave the clock wires out, so a level
# can ask them for more setup than the reports will show.
set eco_setup_margin [expr {[info exists flow(eco_round_setup_margin)] ? $flow(eco_round_setup_margin) : $flow(setup_margin)}]
repair_routed $platform/rcx_patterns.rules $eco_setup_margin $flow(hold_margin) $flow(eco_rounds)

# Take out the hold cells that paths short of setup do not need, where the level asks
if {[info exists flow(eco_unpad)] && $flow(eco_unpad)} {
  source $scripts/eco_unpad.tcl
}

# Fill the rows again
set fill_masters {}
foreach base $flow(fill_cells) {
  foreach vt $flow(vt_list) {
    lappend fill_masters $base$vt
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect
