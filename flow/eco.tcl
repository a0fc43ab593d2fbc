set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set_routing_layers -signal M2-M7 -clock M4-M7

# EXTRACTED PARASITICS
# The routed wires were extracted in a session of their own, since
# extraction drops the router's patches from the database. The one SPEF
# serves both corners, as at sign-off. The SDC is read again after it,
# because the port budgets count from the propagated clock arrival.
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
read_sdc $::env(SDC_FILE)

# Fanout violations are not counted, because the count crashes on the routed
# database (signal 11 in the fanout check).
proc report_figures {when} {
  foreach corner {slow fast} {
    puts [format "ECO %s, %s: setup WNS %.2f TNS %.2f, hold WNS %.2f TNS %.2f (ps)" $when $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  puts "ECO $when: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

report_figures "before repair"
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_drv_before.txt

# REPAIR
# Slew, capacitance and fanout are repaired first, against the Liberty limits.
# Setup is then repaired by sizing with 10 ps of margin. Pin swaps are left
# out, because the extracted network of a swapped net no longer fits its
# pins: on the backend-2 database two swaps showed +2.4 ps here and -13.4 ps
# at sign-off. Buffer removal is left out too, since its slew estimate
# crashes on the routed database.
# The tree stage keeps the same nets out of its own repair, and they stay
# kept until the end of the repair here. The metal-only ECO must be able to
# reconnect the spares' tie nets.
puts "ECO: [keep_nets_of_kept_cells] nets of kept cells kept out of repair"

set masters [dict create]
set placement [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set placement [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# CLOCK BALANCE
# Off by default (ECO_CLOCK_BALANCE=0), as in release-2. With 1 the clock tree
# is balanced again on the extracted arrivals (clock_balance.tcl); with 2 a
# second pass runs on a block that the first pass has padded and routed,
# which can also remove pads (clock_balance_pass2.tcl). The SDC is read
# again after either, since the port budgets count from the new mean
# arrival.
set balance_mode 0
if {[info exists ::env(ECO_CLOCK_BALANCE)] && $::env(ECO_CLOCK_BALANCE) ne ""} {
  set balance_mode $::env(ECO_CLOCK_BALANCE)
}
set ::balance_rewired {}
if {$balance_mode eq "1"} {
  source $::env(FLOW_DIR)/clock_balance.tcl
} elseif {$balance_mode eq "2"} {
  source $::env(FLOW_DIR)/clock_balance_pass2.tcl
} elseif {$balance_mode ne "0"} {
  fail_stage "ECO_CLOCK_BALANCE must be 0, 1 or 2, not $balance_mode"
}
if {$balance_mode ne "0"} {
  read_sdc $::env(SDC_FILE)
  report_figures "after clock balance"
}

repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal -skip_pin_swap
# Hold is repaired with 4 ps of margin, and with 10 ps after a clock balance,
# whose pad nets have no extracted wires here: with 4 ps, release-3 read
# +4.1 ps of hold at SS here and -2.2 ps at sign-off, on a capture register
# behind three pads.
repair_timing -hold -hold_margin [expr {$balance_mode eq "0" ? 4 : 10}]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 0
      }
    }
  }
}
# The changed nets have no extracted wires, so the figures after repair leave
# out their wire load. The routed result is measured at sign-off.
report_figures "after repair"
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_drv_after.txt
foreach corner {slow fast} {
  if {[sta::worst_slack -min -corner $corner] < 0} {
    fail_stage "hold at $corner is below zero after repair"
  }
}

# LEGALIZATION OF THE CHANGED CELLS
# Every cell that is neither new nor resized is locked, whatever its status,
# so that detailed placement moves only the changed ones. Each cell gets its
# own status back afterwards, so taps and macros stay LOCKED and FIRM cells
# stay FIRM.
set changed {}
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend changed $inst
    lappend new_cells $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } else {
    $inst setPlacementStatus LOCKED
  }
}
puts "ECO: [llength $changed] new or resized cells ([llength $new_cells] new)"

# New cells keep a site free on each side, so that they take no pin access
# from the routed cells next to them.
if {[llength $new_cells] > 0} {
  set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left 1 -right 1
}
detailed_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placement $name]} {
    continue
  }
  lassign [dict get $placement $name] status location orient
  $inst setPlacementStatus $status
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
}
puts "ECO: $moved existing cells moved"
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
# Nets whose pins changed because a pad was removed are routed again too.
foreach name $::balance_rewired {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

set reroute 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr reroute
  }
}
puts "ECO: $reroute nets routed again, [dict size $touched] of them on changed cells"

# DETAILED ROUTE
# A routed pin can have no access point in a new session, and the router
# then stops (DRT-1231). Running the router again in the same session routes
# the whole block, so that net loses its wires and pin access is run again,
# which rebuilds the router's view of the database from scratch.
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  pin_access
  utl::teeStringBegin
  set failed [catch {detailed_route -no_pin_access -output_drc $report_dir/eco_drc.rpt -verbose 1} message]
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
  odb::dbWire_destroy [$net getWire]
}
if {$failed} {
  fail_stage "detailed route stopped after $attempt attempts"
}
set violations [regexp -all -inline {Number of violations = (\d+)} $output]
if {[llength $violations] == 0} {
  fail_stage "the router reported no violation count"
}
puts "ECO: router started from [lindex $violations 1] violations and ended with [lindex $violations end]"

# NETS LEFT IN VIOLATION
# The router can leave a wire against a fixed grid shape that its repair
# passes do not move (release-1: one M3 spacing to a VSS via stack). Such a
# net loses its wires and is routed again from scratch, which cleared that
# one on a copy of release-1's ECO database.
for {set round 1} {$round <= 2 && [lindex $violations end] > 0} {incr round} {
  set report [open $report_dir/eco_drc.rpt]
  set offenders [dict create]
  foreach line [split [read $report] "\n"] {
    foreach source [regexp -all -inline {net:(\S+)} $line] {
      if {[string match net:* $source]} {
        continue
      }
      set net [$block findNet $source]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $source]]
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        dict set offenders $source $net
      }
    }
  }
  close $report
  if {[dict size $offenders] == 0} {
    break
  }
  puts "ECO: [dict size $offenders] nets in violation routed again: [dict keys $offenders]"
  global_route -start_incremental
  foreach net [dict values $offenders] {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  pin_access
  utl::teeStringBegin
  set failed [catch {detailed_route -no_pin_access -output_drc $report_dir/eco_drc.rpt -verbose 1} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    fail_stage "detailed route stopped while routing the nets in violation: $message"
  }
  set violations [regexp -all -inline {Number of violations = (\d+)} $output]
  if {[llength $violations] == 0} {
    fail_stage "the router reported no violation count"
  }
  puts "ECO: round $round ended with [lindex $violations end] violations"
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
