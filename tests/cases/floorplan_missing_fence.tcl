# Partition settings with a fence that the layout does not have

source [file dirname [info script]]/../../flow/scripts/settings_mie_pc.tcl
proc fence_boxes {block} {
  return {{tracker {u_tracker.*} {10.0 10.0 60.0 40.0}}}
}
