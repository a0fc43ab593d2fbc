set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_en [[$block findBTerm scan_en] getNet]
set scan_faults 0

# CLOCK DOMAINS
# Each CLK pin is traced back through buffers, inverters and clock gates to its port. An odd
# number of inverters would make the flop shift on the falling edge, which no chain allows.
set members(core_clk) {}
set members(apb_clk) {}
set synchronizers(core_clk) 0
set synchronizers(apb_clk) 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match spare_* $name]} {
    continue
  }
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    puts "scan stitch: $name ($master) is not a rising-edge scan flop"
    incr scan_faults
    continue
  }
  if {[string match ICG* $master] || [string match SDFH* $master]} {
    if {[[$inst findITerm SE] getNet] ne $scan_en} {
      puts "scan stitch: SE of $name is not on scan_en"
      incr scan_faults
    }
  }
  if {![string match SDFH* $master]} {
    continue
  }
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
    puts "scan stitch: $name is not placed"
    incr scan_faults
    continue
  }

  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  set source ""
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set port [lindex [$net getBTerms] 0]
    if {$port ne ""} {
      set source [$port getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    switch -regexp [[$driver getMaster] getName] {
      {^ICG} {set net [[$driver findITerm CLK] getNet]}
      {^BUF} {set net [[$driver findITerm A] getNet]}
      {^INV} {
        set inverted [expr {!$inverted}]
        set net [[$driver findITerm A] getNet]
      }
      default {break}
    }
  }
  if {$source ni {core_clk apb_clk}} {
    puts "scan stitch: clock of $name does not trace back to core_clk or apb_clk"
    incr scan_faults
    continue
  }
  if {$inverted} {
    puts "scan stitch: $name is clocked on the falling edge of $source"
    incr scan_faults
    continue
  }

  set box [$inst getBBox]
  set first_stage [regexp {sync\.stage1_q} $name]
  incr synchronizers($source) $first_stage
  set domain($name) $source
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend members($source) [list $inst $x $y $first_stage]
}

# The first stages are found by name only. A domain without one fails, because a renamed
# synchronizer would otherwise go unnoticed.
foreach clock {core_clk apb_clk} {
  puts "scan stitch: $clock has [llength $members($clock)] flops, $synchronizers($clock) synchronizer first stages"
  if {$synchronizers($clock) == 0} {
    puts "scan stitch: no synchronizer first stage found in $clock"
    incr scan_faults
  }
}
if {$scan_faults > 0} {
  fail_stage "$scan_faults scan faults before stitching"
}

# ORDER WITHIN A CHAIN
# The left half runs north and the right half runs south, each in bands that alternate in x,
# so that a chain starts and ends near the scan pins on the south edge.
proc serpentine {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set ordered {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
    if {[llength $part] == 0} {
      continue
    }
    set xs [lmap flop $part {lindex $flop 1}]
    set ys [lmap flop $part {lindex $flop 2}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - $x_low + 1.0) * ([tcl::mathfunc::max {*}$ys] - $y_low + 1.0))}]
    set band [expr {max(1.0, sqrt(2.0 * $area / [llength $part]))}]
    set keyed {}
    foreach flop $part {
      set row [expr {int(([lindex $flop 2] - $y_low) / $band)}]
      set across [expr {$row % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
      lappend keyed [list [expr {$direction * $row}] $across $flop]
    }
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

# CHAINS
# Chains 0 to 6 take the core_clk flops in seven strips of equal count from west to east, and
# chain 7 takes the apb_clk flops. Every chain stays within one clock and shifts on its rising
# edge, gated branches included, so no lockup latch is needed.
set core_flops [lsort -real -index 1 $members(core_clk)]
set core_chains 7
set base_length [expr {[llength $core_flops] / $core_chains}]
set longer_chains [expr {[llength $core_flops] % $core_chains}]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [expr {$base_length + ($chain < $longer_chains)}]
  set order($chain) [serpentine [lrange $core_flops $start [expr {$start + $length - 1}]]]
  incr start $length
}
set order(7) [serpentine $members(apb_clk)]

# A chain that ends on a synchronizer's first stage fails the crossing check. The last other
# flop of such a chain is moved to its end.
foreach chain [array names order] {
  set last [llength $order($chain)]
  while {$last > 0 && [lindex $order($chain) $last-1 3]} {
    incr last -1
  }
  if {$last == 0} {
    fail_stage "chain $chain holds only synchronizer first stages"
  }
  set flop [lindex $order($chain) $last-1]
  set order($chain) [concat [lreplace $order($chain) $last-1 $last-1] [list $flop]]
}

# STITCH
foreach chain [lsort -integer [array names order]] {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $order($chain) {
    set inst [lindex $flop 0]
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low. That driver and any tie cell left without loads are removed.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set unused [list [$scan_out getNet]]
  $scan_out disconnect
  $scan_out connect $previous
  while {[llength $unused] > 0} {
    set net [lindex $unused 0]
    set unused [lrange $unused 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach driver $drivers {
      if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
        fail_stage "scan_out\[$chain\] was driven by [$driver getName], not by a tie"
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
          lappend unused [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

# READ BACK
# The chains are walked again from scan_in to scan_out through the SI pins, and the report is
# written from that walk rather than from the lists above.
set report_file $::env(REPORT_DIR)/scan_chains.txt
set report [open $report_file.tmp w]
puts $report [format "%-5s  %-8s  %6s  %-7s  %s  %s" chain clock length inverts first_flop last_flop]
set visited 0
set core_lengths {}
foreach chain [lsort -integer [array names order]] {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set clock [expr {$chain < $core_chains ? "core_clk" : "apb_clk"}]
  set flops {}
  set points {}
  while {[llength $flops] <= [array size domain]} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      }
    }
    set ports [lmap port [$net getBTerms] {$port getName}]
    if {[llength $next] == 0 && "scan_out\[$chain\]" in $ports} {
      break
    }
    if {[llength $next] != 1} {
      fail_stage "chain $chain forks or breaks after [llength $flops] flops at net [$net getName]"
    }
    set inst [lindex $next 0]
    set name [$inst getName]
    if {![info exists domain($name)] || $domain($name) ne $clock} {
      fail_stage "chain $chain reaches $name, which is not a $clock scan flop"
    }
    if {[info exists seen($name)]} {
      fail_stage "chain $chain reaches $name a second time"
    }
    set seen($name) $chain
    lappend flops $name
    lappend points [$inst getLocation]
    set net [[$inst findITerm QN] getNet]
  }
  set length [llength $flops]
  if {$length == 0} {
    fail_stage "chain $chain is empty"
  }
  if {[regexp {sync\.stage1_q} [lindex $flops end]]} {
    fail_stage "chain $chain ends on synchronizer first stage [lindex $flops end]"
  }
  if {$chain < $core_chains} {
    lappend core_lengths $length
  }
  incr visited $length
  set inverts [expr {$length % 2 ? "yes" : "no"}]
  puts $report [format "%-5d  %-8s  %6d  %-7s  %s  %s" $chain $clock $length $inverts [lindex $flops 0] [lindex $flops end]]
  set wire 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    incr wire [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  puts [format "scan stitch: chain %d %s %d flops, inverts %s, %.0f um flop to flop" \
    $chain $clock $length $inverts [expr {double($wire) / $dbu}]]
}
close $report

# BALANCE AND COVERAGE
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
puts "scan stitch: $visited of [array size domain] scan flops in chains, core chain spread $spread"
if {$visited != [array size domain]} {
  fail_stage "[expr {[array size domain] - $visited}] scan flops are in no chain"
}
if {$spread > 1} {
  fail_stage "core chains differ by $spread flops"
}
file rename -force $report_file.tmp $report_file
