# Filler cells

# Fill every gap in the rows, decap cells first, in each threshold voltage's implant
set fill_masters {}
foreach base $flow(fill_cells) {
  foreach vt $flow(vt_list) {
    lappend fill_masters $base$vt
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect
