# HAND-OFF SDC AGAINST THE FLOW'S TIMING
# Runs in OpenSTA (sta), a timer session apart from the flow, and reads only
# the kit's Liberty of one corner, the hand-off netlist, the hand-off SPEF of
# that corner and the hand-off SDC of one mode and corner. It writes setup
# and hold WNS and TNS beside the flow's timing summary of the same database
# (flow/handoff_sdc.tcl) and fails where one differs by more than 0.5 ps.
# It then reads the hand-off model of the mode and corner, which must load.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)
set platform $::env(KIT_PLATFORM_DIR)
set tolerance 0.5
source $::env(VIEW_LIBS)

read_verilog $views/gherla_epq.v
link_design gherla_epq
read_spef $views/gherla_epq_$corner.spef
puts "HANDOFF SDC BEGIN"
read_sdc $views/gherla_epq_${mode}_$corner.sdc
puts "HANDOFF SDC END"

proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}
set measured [dict create \
  setup_wns [ps [sta::worst_slack_cmd max]] \
  setup_tns [ps [sta::total_negative_slack_cmd max]] \
  hold_wns [ps [sta::worst_slack_cmd min]] \
  hold_tns [ps [sta::total_negative_slack_cmd min]]]

set stream [open $views/timing_${mode}_$corner.txt]
set flow {}
foreach line [split [read $stream] \n] {
  if {[llength $line] == 2 && [string index $line 0] ne "#"} {
    dict set flow [lindex $line 0] [lindex $line 1]
  }
}
close $stream

set failed 0
set out [open $views/handoff_timing_${mode}_$corner.txt w]
puts $out "# Hand-off SDC gherla_epq_${mode}_$corner.sdc in sta (netlist, kit Liberty, SPEF) against the flow's"
puts $out "# timing summary timing_${mode}_$corner.txt. Written by scripts/handoff_timing.tcl. Times in ps."
puts $out "# figure flow hand-off difference verdict (limit $tolerance ps)"
foreach key {setup_wns setup_tns hold_wns hold_tns} {
  if {![dict exists $flow $key]} {
    puts $out "$key missing - - FAIL"
    set failed 1
    continue
  }
  set a [dict get $flow $key]
  set b [dict get $measured $key]
  set difference [expr {abs($a - $b)}]
  set verdict [expr {$difference <= $tolerance ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts $out [format "%s %s %s %.3f %s" $key $a $b $difference $verdict]
}

# LEAKAGE
# The block's leakage as this timer finds it on the hand-off netlist, which
# scripts/check_views.py compares with cell_leakage_power of the model.
set power [sta::design_power [sta::cmd_scene]]
set stream [open $views/handoff_leakage_${mode}_$corner.txt w]
puts $stream "# gherla_epq leakage at $corner in $mode mode, from sta::design_power in sta on the hand-off netlist (W)"
puts $stream "leakage_w [lindex $power 2]"
puts $stream "macros_w [lindex $power 18]"
puts $stream "instances [llength [get_cells *]]"
close $stream

# The hand-off models of this corner must read in the same timer.
set model [dict get {func gherla_epq shift gherla_epq_shift} $mode]_$corner
read_liberty $views/$model.lib
set cell [get_lib_cells -quiet $model/gherla_epq]
if {[llength $cell] != 1} {
  puts $out "model $model.lib - - - FAIL (no cell gherla_epq after read_liberty)"
  set failed 1
} else {
  puts $out "model $model.lib read - - PASS"
}
close $out
exit $failed
