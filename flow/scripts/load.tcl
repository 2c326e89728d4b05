# Design and library load

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set scripts [file dirname [info script]]
source $scripts/settings_$level.tcl

# Read the router's hooks, which a step needs for per-net layers
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# Name the corners before any library is read
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners

# Read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $flow(vt_list) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $flow(macros) {
  read_lef $platform/lef/$macro.lef
}
foreach block $flow(blocks) {
  read_lef $::env(BLOCK_VIEWS)/$block.lef
}

# Read timing views, slow for setup and fast for hold
set lib_dir $platform/lib/NLDM
foreach corner $corners {
  set tag [dict get {slow SS fast FF typical TT} $corner]
  foreach vt $flow(vt_list) {
    set vt_name [dict get {R RVT L LVT SL SLVT} $vt]
    foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${family}_${vt_name}_${tag}_nldm_$release
    }
  }
  foreach macro $flow(macros) {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  foreach block $flow(blocks) {
    read_liberty -corner $corner $::env(BLOCK_VIEWS)/${block}_$corner.lib
  }
}

# Open the netlist or the previous stage
if {[string match *.v $::env(STAGE_IN)]} {
  read_verilog $::env(STAGE_IN)
  link_design $level
} else {
  read_db $::env(STAGE_IN)
}

# Read constraints and wire values
# The partition's timing views come from constraints without input drivers.
set ::sdc_without_drivers [expr {[info exists ::env(SDC_WITHOUT_DRIVERS)] && $::env(SDC_WITHOUT_DRIVERS)}]
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops any drop analysis of the upper grid.
if {$flow(pdn_upper)} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
set_dont_use $flow(dont_use)
