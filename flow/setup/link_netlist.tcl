# Link one netlist against a platform copy

set platform $::env(LINK_PLATFORM)
set netlist $::env(LINK_NETLIST)
set top $::env(LINK_TOP)

# read every view of the copy
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/fakeram*.lef]] {
    read_lef $lef
}
foreach lib [lsort [glob $platform/lib/NLDM/fakeram*.lib]] {
    read_liberty $lib
}

# link, and say how it ended
read_verilog $netlist
if {[catch {link_design $top} message]} {
    puts "link: FAILED $top: $message"
    exit 1
}
puts "link: linked $top with [llength [get_cells *]] instances"
exit 0
