# RAW TIMING MODELS OF ONE MODE AND CORNER
# write_timing_model on the final database with this corner's SPEF, from the
# hand-off SDC of the mode and corner with two changes:
# - no set_driving_cell, since write_timing_model counts the driver of the
#   clock port into every arc; the input transitions are set instead;
# - in shift mode, scan_en is not held at 1 but timed as an input of both
#   clocks, so that the model carries its setup and hold arcs.
# The checks of such a model are single values at the input transition of
# the session. Two models are written: one at 0 ps on every input, and one
# at the transition that the SDC's driver gives at each pin (the port limits
# of flow/handoff_sdc.tcl). scripts/finish_model.py merges them.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set platform $::env(PLATFORM_DIR)
set views $::env(VIEW_DIR)
set raw $views/raw
file mkdir $raw
source [file dirname [info script]]/view_libs.tcl

# Signal port names, sorted; the supply ports are left out.
proc port_names {ports} {
  set names {}
  foreach port $ports {
    set name [get_full_name $port]
    if {$name ni {VDD VSS}} {
      lappend names $name
    }
  }
  return [lsort $names]
}

proc fail {message} {
  puts "VIEWS ERROR: $message"
  exit 1
}

# MODEL CONSTRAINTS
set stream [open $views/gherla_epq_${mode}_$corner.sdc]
set lines [split [read $stream] \n]
close $stream
set kept {}
set drivers 0
set scan_case 0
foreach line $lines {
  if {[string match "set_driving_cell *" $line]} {
    incr drivers
    continue
  }
  if {$mode eq "shift" && $line eq "set_case_analysis 1 \[get_ports {scan_en}\]"} {
    incr scan_case
    continue
  }
  lappend kept $line
}
if {$drivers == 0} {
  fail "no set_driving_cell in the $mode SDC at $corner"
}
if {$mode eq "shift"} {
  if {$scan_case != 1} {
    fail "the shift SDC at $corner does not hold scan_en at 1 in one line"
  }
  lappend kept "set_input_delay 0 -clock \[get_clocks {core_clk}\] \[get_ports {scan_en}\]"
  lappend kept "set_input_delay 0 -clock \[get_clocks {apb_clk}\] -add_delay \[get_ports {scan_en}\]"
}
set model_sdc $raw/model_${mode}_$corner.sdc
set stream [open $model_sdc w]
puts $stream [join $kept \n]
close $stream

read_db $::env(FLOW_INPUT)
read_spef $views/gherla_epq_$corner.spef
read_sdc $model_sdc
# write_timing_model counts source latency into the arcs, so it is zeroed.
set_clock_latency -source 0 [all_clocks]

# PORT TRANSITIONS
set stream [open $views/port_limits_$corner.txt]
set slews {}
foreach line [split [read $stream] \n] {
  if {[lindex $line 0] eq "input"} {
    dict set slews [lindex $line 1] [lindex $line 2]
  }
}
close $stream
set inputs [port_names [all_inputs]]
if {[lsort [dict keys $slews]] ne $inputs} {
  fail "the port limits of $corner do not list exactly the inputs of the block"
}

set library [dict get {func gherla_epq shift gherla_epq_shift} $mode]_$corner
set_input_transition 0 [all_inputs]
write_timing_model -library_name $library -cell_name gherla_epq $raw/gherla_epq_${mode}_${corner}_sharp.lib
foreach port $inputs {
  # Rounded up to 0.1 ps, as the limit in the model is.
  set slew [expr {ceil([dict get $slews $port] * 10.0) / 10.0}]
  set_input_transition $slew [get_ports $port]
}
write_timing_model -library_name $library -cell_name gherla_epq $raw/gherla_epq_${mode}_${corner}_limit.lib

# LEAKAGE
# write_timing_model writes no power, so the block's leakage is taken here,
# from the libraries and database that the model is written from, and
# scripts/finish_model.py puts it into the model. OpenSTA weights each cell's
# leakage states by their probability under the mode's constants.
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
set physical {}
foreach master [lsort [dict keys $counts]] {
  if {[llength [get_lib_cells -quiet */$master]] == 0} {
    set type [[[ord::get_db] findMaster $master] getType]
    if {$type ni {CORE_SPACER CORE_WELLTAP}} {
      fail "$master ($type) has no Liberty at $corner, so its leakage is unknown"
    }
    lappend physical $master [dict get $counts $master]
  }
}

# design_power gives internal, switching, leakage and total for the design,
# then for the sequential, combinational, clock, macro and pad groups.
set power [sta::design_power [sta::cmd_scene]]
set stream [open $views/leakage_${mode}_$corner.txt w]
puts $stream "# gherla_epq leakage at $corner in $mode mode, from sta::design_power on $::env(FLOW_INPUT) (W)"
puts $stream "leakage_w [lindex $power 2]"
puts $stream "standard_cells_w [expr {[lindex $power 6] + [lindex $power 10] + [lindex $power 14]}]"
puts $stream "macros_w [lindex $power 18]"
puts $stream "instances [llength [[ord::get_db_block] getInsts]] masters [dict size $counts]"
foreach {master count} $physical {
  puts $stream "no_liberty $master $count"
}
close $stream
