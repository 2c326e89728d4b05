# Partition settings with signals allowed on M7

source [file dirname [info script]]/../../flow/scripts/settings_mie_pc.tcl
set flow(signal_layers) M2-M7
