set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set output $::env(POWER_DIR)
set start [clock milliseconds]

# LIBERTY
# Every flavour in use, at the typical corner. The SRAMs have only the one view.
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_${release}.lib*]
  }
}
set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeram7_64x256}
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}

# DESIGN AND CONSTRAINTS
read_db $::env(POWER_DB)
set block [ord::get_db_block]

# The SDC holds scan_en low only outside the implementation flow, as in functional operation.
set ::env(SIGNOFF_MODE) 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
puts [format "power: libraries, database and activity read in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# CLOCK NETWORK
# A register is gated when its clock, followed back through buffers and inverters, comes from a
# clock gate. The buffers and inverters met on the way are the clock tree.
proc clock_source {net} {
  global tree_cells
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return port
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return gate
    }
    set cell [get_lib_cells -quiet */$master]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      return logic
    }
    dict set tree_cells [string map {\\ {}} [$driver getName]] 1
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return port
}

set tree_cells [dict create]
set class [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    dict set class [string map {\\ {}} [$inst getName]] sram
    clock_source [[$inst findITerm clk] getNet]
  } elseif {[string match ICG* $master]} {
    dict set class [string map {\\ {}} [$inst getName]] clock
    clock_source [[$inst findITerm CLK] getNet]
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} {
    set source [clock_source [[$inst findITerm CLK] getNet]]
    dict set class [string map {\\ {}} [$inst getName]] [expr {$source eq "gate" ? "register_gated" : "register_tree"}]
  }
}
dict for {name flag} $tree_cells {
  dict set class $name clock
}

# POWER BY INSTANCE
report_power

set scene [sta::cmd_scene]
set table [open $output/instances.tsv w]
puts $table "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
array set sums {}
set pins 0
set annotated 0
set missing [open $output/unannotated.txt w]
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set kind [expr {[dict exists $class $name] ? [dict get $class $name] : "logic"}]
  set power [sta::instance_power $inst $scene]
  puts $table [join [list $name $cell $kind {*}$power] \t]
  foreach part {internal switching leakage total} value $power {
    if {![info exists sums($kind,$part)]} {
      set sums($kind,$part) 0.0
    }
    set sums($kind,$part) [expr {$sums($kind,$part) + $value}]
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "saif"} {
      incr annotated
    } else {
      puts $missing [get_full_name $pin]
    }
  }
}
close $table
close $missing

# SUMMARY
# Sign-off adds the specified power of each SRAM macro on top of its Liberty power, so the
# estimate adds the same.
set macro_mw {fakeram_256x128 3.0 fakeram_256x64 2.0 fakeram7_64x256 2.0 fakeram7_128x64 1.0}
set macro_extra 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set macro_extra [expr {$macro_extra + [dict get $macro_mw $master]}]
  }
}

set summary [open $output/summary.txt w]
set labels {
  clock          "clock network (tree buffers, inverters, clock gates)"
  register_gated "registers behind a clock gate"
  register_tree  "registers on the bare tree"
  logic          "combinational logic"
  sram           "SRAM macros, Liberty"
}
set line [format "%-54s %10s %10s %10s %10s" class internal_mw switching_mw leakage_mw total_mw]
puts $line
puts $summary $line
set totals {internal 0.0 switching 0.0 leakage 0.0 total 0.0}
foreach {kind label} $labels {
  set row [list]
  foreach part {internal switching leakage total} {
    set value [expr {[info exists sums($kind,$part)] ? 1e3 * $sums($kind,$part) : 0.0}]
    lappend row [format %10.3f $value]
    dict set totals $part [expr {[dict get $totals $part] + $value}]
  }
  set line [format "%-54s %s" $label [join $row " "]]
  puts $line
  puts $summary $line
}
set liberty_total [dict get $totals total]
foreach line [list \
  [format "%-54s %10.3f %10.3f %10.3f %10.3f" "total, Liberty" {*}[dict values $totals]] \
  [format "%-54s %43.3f" "SRAM macros, specified power added as in sign-off" $macro_extra] \
  [format "%-54s %43.3f" "total" [expr {$liberty_total + $macro_extra}]] \
  [format "pins with activity from the dump: %d of %d (%.2f%%)" $annotated $pins \
    [expr {100.0 * $annotated / $pins}]]] {
  puts $line
  puts $summary $line
}
close $summary
puts [format "power: done in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

if {$annotated < 0.95 * $pins} {
  puts "POWER ERROR: only $annotated of $pins pins have activity from the dump, under 95%"
  exit 1
}
