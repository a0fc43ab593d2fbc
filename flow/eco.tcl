set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set platform $::env(PLATFORM_DIR)

# EXTRACTED PARASITICS
# The routed wires were extracted in a session of their own, since
# extraction drops the router's patches from the database. The one SPEF
# serves both corners, as at sign-off. The SDC is read again after it,
# because the port budgets count from the propagated clock arrival.
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
read_sdc $::env(SDC_FILE)

puts "before the ECO"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# REPAIR
# Setup is repaired by sizing with 10 ps of margin. Pin swaps are left out,
# because the extracted network of a swapped net no longer fits its pins: on
# the backend-2 database two swaps showed +2.4 ps here and -13.4 ps at
# sign-off. Buffer removal is left out too, since its slew estimate crashes
# on the routed database. Cells that exist now are locked while the new and resized ones are
# legalized, so that only those move and only their nets are routed again.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal -skip_pin_swap
repair_timing -hold -hold_margin 4

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "ECO: [llength $changed] new or resized cells"

# New cells keep a site free on each side, so that they take no pin access
# from the routed cells next to them.
set new_cells {}
foreach inst $changed {
  if {![dict exists $masters [$inst getName]]} {
    lappend new_cells $inst
  }
}
if {[llength $new_cells] > 0} {
  set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left 1 -right 1
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# ROUTING OF THE CHANGED NETS
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
set_routing_layers -signal M2-M7 -clock M4-M7

# A pin next to a new cell can lose its access point while its net keeps the
# old wires, and the router then stops (DRT-1231). That net's wires are
# removed too and the route is run again.
for {set attempt 1} {$attempt <= 6} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![regexp {Pin (\S+)/([^/\s]+) does not have access point} $output -> inst_name pin_name]} {
    fail_stage "detailed route stopped: $message"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    fail_stage "detailed route stopped at $inst_name, which is not in the database"
  }
  set net [[$inst findITerm $pin_name] getNet]
  puts "ECO: $inst_name/$pin_name has no access point, net [$net getName] routed again"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  global_route -start_incremental
  global_route -end_incremental
}
if {$failed} {
  fail_stage "detailed route stopped after $attempt attempts"
}

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "signal nets without wires: $unrouted"
if {$unrouted > 0} {
  fail_stage "$unrouted nets are not routed"
}

report_design_area
write_stage eco
