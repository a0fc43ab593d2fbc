source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set faults 0

# UNMATCHED CONSTRAINTS
set unmatched [regexp -all -line -inline {^\[WARNING STA-\d+\].*(?:not found|no valid objects).*$} $sdc_messages]
puts "SDC objects that match nothing: [llength $unmatched]"
foreach line $unmatched {
  puts "  $line"
}
incr faults [llength $unmatched]

# TIMING SET-UP
utl::teeStringBegin
check_setup -verbose
set setup_report [string trim [utl::teeStringEnd]]
if {$setup_report ne ""} {
  puts "check_setup found problems"
  incr faults
}
if {$faults > 0} {
  fail_stage "$faults constraint faults"
}

# OUTPUT SKID STRIP
# The coder port registers, with the inverters behind their QN and the gates
# that serve their D pins alone, are held to the strip east of the last CDF column
# during global placement. Left free, they settle in channel B, about 30 um
# from their pins, and both east-edge budgets miss at SS. The region guides
# global placement only and is removed before legalization, since the port
# and repair buffers that later stages add there belong to no group.
set strip_west [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set strip_west [expr {max($strip_west, [[$inst getBBox] xMax])}]
  }
}
set strip_west [expr {$strip_west + round(1.0 * $dbu)}]

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set skid_insts {}
foreach port [get_ports {cdr_data[*] cdr_valid cdr_last}] {
  set inst [driver_inst [[$block findBTerm [get_full_name $port]] getNet]]
  while {$inst ne "NULL" && [$inst findITerm D] eq "NULL"} {
    lappend skid_insts $inst
    set inst [driver_inst [[$inst findITerm A] getNet]]
  }
  if {$inst eq "NULL"} {
    fail_stage "no register drives [get_full_name $port]"
  }
  lappend skid_insts $inst

  # The gate ahead of D, and those ahead of it that serve this register alone
  set gate [driver_inst [[$inst findITerm D] getNet]]
  if {$gate eq "NULL"} {
    continue
  }
  lappend skid_insts $gate
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    set ahead [driver_inst $net]
    if {$ahead ne "NULL" && [$ahead findITerm D] eq "NULL" && ![[$ahead getMaster] isBlock]} {
      lappend skid_insts $ahead
    }
  }
}
set skid_insts [lsort -unique $skid_insts]
set skid_region [odb::dbRegion_create $block coder_skid]
odb::dbBox_create $skid_region $strip_west [$core yMin] [$core xMax] [$core yMax]
set skid_group [odb::dbGroup_create $skid_region coder_skid]
foreach inst $skid_insts {
  $skid_group addInst $inst
}
puts [format "coder skid strip: %d cells, x %.2f to %.2f um" [llength $skid_insts] \
  [expr {$strip_west / double($dbu)}] [expr {[$core xMax] / double($dbu)}]]

# GLOBAL PLACEMENT
# The pins are fixed at the floorplan from the pin plan. The first pass still
# leaves them out, as when the plan's scan pins were placed next to the chain
# ends, so that the chains are stitched as they were then.
set density 0.55
global_placement -skip_io -density $density

# SCAN CHAINS
source $::env(SCRIPTS_DIR)/scan_stitch.tcl

global_placement -density $density -routability_driven -timing_driven
odb::dbGroup_destroy $skid_group
odb::dbRegion_destroy $skid_region

# PINS AND MACROS
source $::env(FLOW_DIR)/pin_checks.tcl
incr faults [expr {$pin_shorts + $pin_moves}]
source $::env(FLOW_DIR)/macro_checks.tcl

if {$faults > 0} {
  fail_stage "$faults placement or constraint faults"
}
write_stage global_place
