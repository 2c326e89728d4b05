# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $flow(scan_enable_port)]

# Pick the flops that have a scan twin
# The kit's scan flop has no asynchronous reset, so flops with one keep their master.
set swaps {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  foreach {plain scan} $flow(scan_swap) {
    if {[string first $plain $master_name] == 0} {
      set twin [$db findMaster $scan[string range $master_name [string length $plain] end]]
      if {$twin eq "NULL"} {
        error "scan: no scan twin for $master_name"
      }
      lappend swaps $inst $twin
    }
  }
}

# Rebuild each flop on its scan twin under the same name
# The masters differ in their pin count, so the instance is made again rather than swapped.
foreach {inst twin} $swaps {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$new findITerm $pin] connect $net
  }
  [$new findITerm SE] connect $scan_enable
}
puts "scan: [expr {[llength $swaps] / 2}] flops swapped to scan flops"

# Count the flops left without scan
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    incr plain
    puts "scan: left unscanned [$inst getName] ([$master getName])"
  }
}
puts "scan: $plain flops left unscanned"
