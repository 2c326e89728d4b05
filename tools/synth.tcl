# Synthesis of one level

set level $::env(SYNTH_LEVEL)
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
set platform $::env(SYNTH_PLATFORM)
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
file mkdir $out_dir
puts "synth: $top ($level) into $out_dir, $::env(SYNTH_THREADS) threads"

set_thread_count $::env(SYNTH_THREADS)

# read the slow corner in three flavours, LVT first because the first library sets the units
set flavours {L LVT R RVT SL SLVT}
foreach {tag flavour} $flavours {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}

# read the SRAM views after the cells, since these are in ns and pF
foreach sram $::env(SYNTH_SRAMS) {
    read_liberty $lib_dir/$sram.lib
}

# read a hardened block's view once the layout has written one
foreach view $::env(SYNTH_BLOCK_LIBS) {
    puts "synth: block view $view"
    read_liberty $view
}

# read the geometry for the wire estimate
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach {tag flavour} $flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach sram $::env(SYNTH_SRAMS) {
    read_lef $lef_dir/$sram.lef
}
flow_source $platform/setRC.tcl

# bar cells without a scan twin, weak cells, and flops outside LVT
# The scan swap after the floorplan maps each DFFHQN to the SDFH of its size, so DFFHQx4, the
# latches and the scan flops themselves stay out. Only the reset synchronizers may take the
# flop with an asynchronous clear, and they are left out of the chains.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
if {!$::env(SYNTH_ASYNC_FLOPS)} {
    lappend barred DFFASRHQN*
}
set_dont_use $barred
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# keep every register of the RTL, under its name and polarity, for the check against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the RTL, with a hardened block left as an instance
set blackboxes $::env(SYNTH_BLACKBOXES)
set rtl_options [list -top $top]
foreach module $blackboxes {
    lappend rtl_options -blackbox $module
}
foreach define $::env(SYNTH_DEFINES) {
    lappend rtl_options -define $define
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# read the constraints of the main mode
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# keep every clock gate of the RTL, also one whose enable turns out constant
set rtl_gates [get_cells -quiet *u_icg]
if {[llength $rtl_gates]} {
    set_dont_touch $rtl_gates
}

# time the ports from the registers' clock edge
# The port budgets count from the mean clock arrival at the registers once the tree is built, so
# the estimate must neither add the tree's depth to inputs nor take it from outputs.
set_layout_estimate -figures {latency 0}

# keep the inner stages, which guide the equivalence check
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/1_synth_stages
write_netlist -flat $out_dir/1_synth.v
puts "synth: wrote $out_dir/1_synth.v"

# write the reports
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_memories > $out_dir/synth_memories.txt

# count cells by kind and flavour
set counts [dict create]
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} { set area [expr {$area + $cell_area}] }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
        dict incr counts $tag
        if {[regexp {^(DFF|SDF|ASYNC)} $master]} { dict incr counts flops }
        if {[regexp {^ICG} $master]} { dict incr counts clock_gates }
        if {[regexp {^(BUF|INV|HB)} $master]} { dict incr counts buffers }
    } else {
        dict incr counts macros
    }
}
set cells 0
foreach tag {L R SL} {
    if {![dict exists $counts $tag]} { dict set counts $tag 0 }
    incr cells [dict get $counts $tag]
}
foreach kind {flops clock_gates buffers macros} {
    if {![dict exists $counts $kind]} { dict set counts $kind 0 }
}
set slvt_pct [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
set summary [open $out_dir/synth_summary.txt w]
puts $summary "cells $cells"
foreach kind {flops clock_gates buffers macros} {
    puts $summary "$kind [dict get $counts $kind]"
}
puts $summary "rtl_clock_gates [llength $rtl_gates]"
puts $summary "lvt [dict get $counts L]"
puts $summary "rvt [dict get $counts R]"
puts $summary "slvt [dict get $counts SL]"
puts $summary [format "slvt_pct %.1f" $slvt_pct]
puts $summary [format "area_um2 %.1f" $area]
close $summary
puts "synth: [string map {\n {, }} [string trim [read [open $out_dir/synth_summary.txt]]]]"

