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

# PIN REGIONS
# The NPU pins face the band between the two tile-buffer rows, which is
# found from the 256x64 macros standing on the north and south core edges.
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    set band_low [expr {max($band_low, [$box yMax])}]
  }
  if {[$box yMax] == [$core yMax]} {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}
set band_low [expr {$band_low / double($dbu) + 2}]
set band_high [expr {$band_high / double($dbu) - 2}]

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

set npu_pins [port_names npu_*]
set coder_pins [port_names cdr_*]
set south_pins {}
foreach name [port_names *] {
  if {$name ni $npu_pins && $name ni $coder_pins && $name ni {core_clk apb_clk}} {
    lappend south_pins $name
  }
}
set_io_pin_constraint -pin_names $npu_pins -region left:$band_low-$band_high
set_io_pin_constraint -pin_names $coder_pins -region right:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*

# CLOCK PINS
# Both clocks enter at the middle of the south edge on M5 tracks.
set die [$block getDieArea]
set m5_pitch 0.048
set middle [expr {0.012 + $m5_pitch * round(([$die xCenter] / double($dbu) - 0.012) / $m5_pitch)}]
place_pin -pin_name core_clk -layer M5 -location [list $middle 0.1] -pin_size {0.024 0.2} \
  -force_to_die_boundary
place_pin -pin_name apb_clk -layer M5 -location [list [expr {$middle + 40 * $m5_pitch}] 0.1] \
  -pin_size {0.024 0.2} -force_to_die_boundary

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
# The pins are placed after a first pass, so that each takes the slot next
# to the logic that it serves.
set density 0.55
global_placement -skip_io -density $density

# SCAN CHAINS
# Stitched on the first placement, so that the scan pins are then placed
# next to the chain ends.
source $::env(SCRIPTS_DIR)/scan_stitch.tcl

place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 2 -min_distance 2 \
  -min_distance_in_tracks
global_placement -density $density -routability_driven -timing_driven
odb::dbGroup_destroy $skid_group
odb::dbRegion_destroy $skid_region

# PINS AND MACROS
source $::env(FLOW_DIR)/pin_checks.tcl
incr faults $pin_shorts
source $::env(FLOW_DIR)/macro_checks.tcl

if {$faults > 0} {
  fail_stage "$faults placement or constraint faults"
}
write_stage global_place
