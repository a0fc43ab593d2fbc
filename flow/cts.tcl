source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# CLOCK WIRES
# The platform estimates clock wires at the 51 ohm/um of its average layer.
# The tree is routed on M4 to M7, near the 19 ohm/um of M5, so it is
# estimated on M5.
set_wire_rc -clock -layer M5

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc location {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# BANDS
# The band edges come from the macros: the west group ends at the last
# tile-buffer macro, the east group starts at the first CDF column, and the
# columns of lanes 1 and 2 stand back to back between channels A and B.
set west_end [$core xMin]
set cdf_columns {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      set west_end [expr {max($west_end, [$box xMax])}]
    }
    fakeram_256x128 {
      if {[lsearch -exact -index 0 $cdf_columns [$box xMin]] < 0} {
        lappend cdf_columns [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set cdf_columns [lsort -integer -index 0 $cdf_columns]
if {[llength $cdf_columns] != 4} {
  fail_stage "expected 4 CDF columns, found [llength $cdf_columns]"
}
lassign $cdf_columns lane0 lane1 lane2 lane3
set east_start [lindex $lane0 0]
set lane_split [lindex $lane1 1]
set middle_y [um [expr {([$core yMin] + [$core yMax]) / 2}]]

set branch_x(west) [um [expr {([$core xMin] + $west_end) / 2}]]
set branch_x(middle) [um [expr {($west_end + $east_start) / 2}]]
set branch_x(channel_a) [um [expr {([lindex $lane0 1] + [lindex $lane1 0]) / 2}]]
set branch_x(channel_b) [um [expr {([lindex $lane2 1] + [lindex $lane3 0]) / 2}]]
puts [format "branch points at y %.1f um: west %.1f, middle %.1f, channel A %.1f, channel B %.1f" \
  $middle_y $branch_x(west) $branch_x(middle) $branch_x(channel_a) $branch_x(channel_b)]

proc band_of {x} {
  global west_end east_start lane_split
  set x [expr {round($x * [[ord::get_db_block] getDbUnitsPerMicron])}]
  if {$x < $west_end} {
    return west
  } elseif {$x < $east_start} {
    return middle
  } elseif {$x < $lane_split} {
    return channel_a
  } else {
    return channel_b
  }
}

# CLOCK GATES
# Every clock gate hangs on the register tree after the tree is built. A
# gate whose output reaches an SRAM clock pin is an SRAM gate, and the others
# are stage gates that get a tree of their own.
set core_clk_net [[$block findBTerm core_clk] getNet]
set sram_gates {}
set stage_gates {}
foreach iterm [$core_clk_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set to_sram 0
  foreach load [$gated_net getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set to_sram 1
    }
  }
  if {$to_sram} {
    lappend sram_gates $inst
  } else {
    lappend stage_gates $inst
  }
}
puts "clock gates on core_clk: [llength $stage_gates] stage gates, [llength $sram_gates] SRAM gates"
if {[llength $sram_gates] != 19} {
  fail_stage "expected 19 SRAM clock gates, found [llength $sram_gates]"
}
foreach inst [concat $sram_gates $stage_gates] {
  [$inst findITerm CLK] disconnect
}

# TRUNK
# A root buffer stands at the pin, and a centre buffer on the middle line
# above it drives the four branch buffers. The trunk cell must stay out of the tree builder's list, or it takes a tap
# for a finished tree and skips it (CTS-0105).
set trunk_cell BUFx16f_ASAP7_75t_L
set branch_cell BUFx16f_ASAP7_75t_L
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_y [um [$core yMin]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] == [$core yMin] &&
      [um [$box xMin]] <= $pin_x && $pin_x <= [um [$box xMax]]} {
    set root_y [expr {max($root_y, [um [$box yMax]] + 3)}]
  }
}

set band_loads [dict create west {} middle {} channel_a {} channel_b {}]
foreach iterm [$core_clk_net getITerms] {
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  dict lappend band_loads [band_of [lindex [location [$iterm getInst]] 0]] $pin_name
}
foreach band {west middle channel_a channel_b} {
  puts "band $band: [llength [dict get $band_loads $band]] registers on core_clk"
}

# Pins are looked up by exact name, because get_pins reads the escaped
# brackets of register names as patterns and drops what it misses.
proc exact_pins {names} {
  lmap name $names {sta::find_pin $name}
}

# insert_buffer appends the same number to the buffer and to its net, so the
# two names must differ before it, or the netlist gets a cell and a wire of
# one name. The new buffers are kept by handle.
proc add_buffer {args} {
  sta::sta_to_db_inst [insert_buffer {*}$args]
}

set root [add_buffer -net core_clk -buffer_cell $trunk_cell -location [list $pin_x $root_y] \
  -buffer_name clk_root_buffer -net_name clk_root]
set root_loads {}
foreach iterm [[[$root findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
set centre [add_buffer -load_pins [exact_pins $root_loads] -buffer_cell $trunk_cell \
  -location [list $pin_x $middle_y] -buffer_name clk_centre_buffer -net_name clk_centre]
set centre_net [[[$centre findITerm Y] getNet] getName]

# Each branch buffer drives the SRAM gates of its band and a register
# buffer. The register buffer drives the stage gates and a tap buffer, whose
# output net is the tap that the tree builder takes. The register buffer puts
# the registers one stage behind the SRAMs, which gives the SRAM clock lead,
# and the tap buffer delays the ungated registers by about as much as a
# stage gate delays its own.
set tap_nets {}
foreach band {west middle channel_a channel_b} {
  set loads [dict get $band_loads $band]
  if {[llength $loads] == 0} {
    continue
  }
  set branch($band) [add_buffer -net $centre_net -buffer_cell $branch_cell -load_pins [exact_pins $loads] \
    -location [list $branch_x($band) $middle_y] -buffer_name clk_branch_$band -net_name clk_band_$band]
  set register($band) [add_buffer -net [[[$branch($band) findITerm Y] getNet] getName] \
    -buffer_cell $branch_cell -load_pins [exact_pins $loads] \
    -location [list $branch_x($band) [expr {$middle_y + 1.5}]] \
    -buffer_name clk_register_buffer_$band -net_name clk_register_$band]
  set tap($band) [add_buffer -net [[[$register($band) findITerm Y] getNet] getName] \
    -buffer_cell $branch_cell -load_pins [exact_pins $loads] \
    -location [list $branch_x($band) [expr {$middle_y + 3}]] \
    -buffer_name clk_tap_buffer_$band -net_name clk_tap_$band]
  lappend tap_nets [[[$tap($band) findITerm Y] getNet] getName]
}

foreach {inst expected} [list $root 1 $centre [llength $tap_nets]] {
  set loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if {$loads != $expected} {
    fail_stage "[$inst getName] drives $loads pins, not $expected"
  }
}

# TREE BELOW THE BRANCH POINTS
set gated_nets {}
foreach inst $stage_gates {
  lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
}
set apb_clk_net [[[$block findBTerm apb_clk] getNet] getName]
set clock_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The net names go in as one plain string, since Tcl would brace the escaped
# brackets of the lane nets.
clock_tree_synthesis -clk_nets [join [concat $tap_nets $gated_nets $apb_clk_net] " "] \
  -buf_list $clock_cells -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE WALK
proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc buffered_nets {net} {
  set nets {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  return $nets
}

proc end_pins {net} {
  set pins {}
  foreach tree_net [buffered_nets $net] {
    foreach iterm [$tree_net getITerms] {
      if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Arrival in ps at the slow corner, midway between early and late, as the
# port budgets count it.
proc arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  expr {[dict get $times core_clk slow] * 1e12}
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

proc distance {first second} {
  lassign [location [$first getInst]] x1 y1
  lassign [location [$second getInst]] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# HANGING THE GATES
# Each gate goes on the tree net whose arrival best gives its registers (or
# its SRAM) the wanted arrival, among the nets driven within 50 um of it.
# Wire is taken at 0.1 ps/um, which holds only over such short reaches. A
# gate moves only for a gain of 6 ps, so that the rounds settle while they
# absorb the load that each gate adds to its new net.
set hang_radius 50.0

proc hang_gates {gates wanted_of} {
  global tree_nets
  sta::worst_slack_cmd max
  set choices {}
  foreach net $tree_nets {
    set driver [driver_of $net]
    lappend choices [list $net $driver [arrival $driver]]
  }

  # Every figure is taken before the first move, since each move would
  # retime the design.
  set plans {}
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    set current [$clock_pin getNet]
    set wanted [{*}$wanted_of $gate]
    set now [arrival $clock_pin]
    set current_driver [driver_of $current]
    set wire [expr {$now - [arrival $current_driver] - 0.1 * [distance $current_driver $clock_pin]}]
    set best $current
    set best_cost [expr {abs($now - $wanted) - 6.0}]
    foreach choice $choices {
      lassign $choice net driver time
      if {[distance $driver $clock_pin] > $::hang_radius} {
        continue
      }
      set cost [expr {abs($time + $wire + 0.1 * [distance $driver $clock_pin] - $wanted)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $net
      }
    }
    lappend plans [list $clock_pin $current $best]
  }

  set moved 0
  foreach plan $plans {
    lassign $plan clock_pin current best
    if {$best ne $current} {
      $clock_pin disconnect
      $clock_pin connect $best
      incr moved
    }
  }
  estimate_parasitics -placement
  return $moved
}

proc register_times {net} {
  set times {}
  foreach iterm [end_pins $net] {
    set inst [$iterm getInst]
    if {![$inst isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend times [arrival $iterm]
    }
  }
  return $times
}

# Clock gates come as ICGx1 from the RTL wrappers. Stage gates drive whole
# trees and SRAM gates 25 fF of macro clock pin, so both are upsized to keep
# the delay and the slew through the gate small.
foreach gate $stage_gates {
  $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
}
foreach gate $sram_gates {
  $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
}

# Stage gates start on their band's register net and SRAM gates on its
# branch net.
proc band_net {inst {level branch}} {
  upvar #0 $level driver
  set band [band_of [lindex [location $inst] 0]]
  if {![info exists driver($band)]} {
    set band middle
  }
  [$driver($band) findITerm Y] getNet
}
foreach gate $stage_gates {
  [$gate findITerm CLK] connect [band_net $gate register]
}
foreach gate $sram_gates {
  [$gate findITerm CLK] connect [band_net $gate]
}
estimate_parasitics -placement

# CLOCK PIN SLEW
# Sign-off holds every register clock pin to 60 ps at TT. Slews at SS run
# 1.3 to 1.4 times those at TT on these nets, and routed leaf nets come out
# slower than their placement estimate, so the tree is held to 60 ps at SS on
# placement estimates. A net over that gets a buffer next to each group of
# registers that lies over 25 um from its driver. Without such registers its
# driver is upsized. Buffers, gates and SRAMs far down a trunk or branch net
# are left alone, since a buffer at their end does not shorten the wire.
# Distances are taken between pins, since an SRAM's clock pin lies up to
# 42 um from the macro's centre. The repair runs before the gates are
# balanced, so that its buffers do not move arrivals afterwards.
set slew_target 60.0
set slew_reach 25.0
set larger_cell [dict create \
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
  ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L \
  ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L]

proc clock_nets {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match BUF* $master]} {
        set next [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set next [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$next ne "NULL"} {
        lappend queue $next
      }
    }
  }
  return $nets
}

proc pin_slew {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_distance {first second} {
  lassign [pin_location $first] x1 y1
  lassign [pin_location $second] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc repair_clock_slew {title} {
  global slew_target slew_reach larger_cell core_clk_net block
  for {set round 1} {$round <= 4} {incr round} {
    sta::worst_slack_cmd max
    set buffered 0
    set upsized 0
    set worst_slew 0.0
    foreach net [concat [clock_nets $core_clk_net] [clock_nets [[$block findBTerm apb_clk] getNet]]] {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      set loads {}
      set slew 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
          set slew [expr {max($slew, [pin_slew $iterm])}]
        }
      }
      set worst_slew [expr {max($worst_slew, $slew)}]
      if {$slew <= $slew_target} {
        continue
      }

      set far {}
      foreach iterm $loads {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
          continue
        }
        if {[pin_distance $driver $iterm] > $slew_reach} {
          lappend far $iterm
        }
      }
      if {[llength $far] == 0} {
        set driver_inst [$driver getInst]
        set master [[$driver_inst getMaster] getName]
        if {[dict exists $larger_cell $master]} {
          $driver_inst swapMaster [[ord::get_db] findMaster [dict get $larger_cell $master]]
          incr upsized
        }
        continue
      }
      while {[llength $far] > 0} {
        set seed [lindex $far 0]
        set group {}
        set rest {}
        foreach iterm $far {
          if {[pin_distance $seed $iterm] <= $slew_reach} {
            lappend group $iterm
          } else {
            lappend rest $iterm
          }
        }
        set far $rest
        set x 0.0
        set y 0.0
        foreach iterm $group {
          lassign [pin_location $iterm] load_x load_y
          set x [expr {$x + $load_x / [llength $group]}]
          set y [expr {$y + $load_y / [llength $group]}]
        }
        add_buffer -load_pins [exact_pins [lmap iterm $group {iterm_name $iterm}]] \
          -buffer_cell BUFx12f_ASAP7_75t_L -location [list $x $y] \
          -buffer_name clk_slew_buffer -net_name clk_slew
        incr buffered
      }
    }
    puts [format "%s, round %d: worst %.1f ps at SS, %d buffers added, %d drivers upsized" \
      $title $round $worst_slew $buffered $upsized]
    if {$buffered + $upsized == 0} {
      break
    }
    estimate_parasitics -placement
  }
}

# LEAF CLUSTERS
# The tree builder puts a leaf buffer at its branch point, and where that
# point falls on a CDF column the buffer lands across the column from its
# registers, up to 100 um away. The global router keeps the clock layers only
# for nets between buffers and takes a net that reaches registers on the
# signal layers, M2 and M3 included, so such a leaf routed at up to 107 ps at
# TT. Each leaf net is therefore cut into clusters of at most 20 um across and
# 16 registers. The largest cluster keeps the driver, which moves onto it with
# its dummy loads, and every other cluster gets a copy of the driver on the
# same input net. The long reach then lies on the net above, on the clock
# layers, and no register moves to another stage.
set leaf_diameter 20.0
set leaf_size 16
set leaf_reach 10.0

proc leaf_clusters {pins} {
  global leaf_diameter leaf_size
  set points {}
  foreach iterm $pins {
    lappend points [list {*}[pin_location $iterm] $iterm]
  }
  set clusters {}
  foreach point [lsort -real -index 0 $points] {
    lassign $point x y iterm
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] x0 y0 x1 y1 members
      set nx0 [expr {min($x0, $x)}]
      set ny0 [expr {min($y0, $y)}]
      set nx1 [expr {max($x1, $x)}]
      set ny1 [expr {max($y1, $y)}]
      if {[llength $members] < $leaf_size && $nx1 - $nx0 + $ny1 - $ny0 <= $leaf_diameter} {
        lset clusters $index [list $nx0 $ny0 $nx1 $ny1 [concat $members [list $iterm]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $x $y $x $y [list $iterm]]
    }
  }
  lmap cluster $clusters {lindex $cluster 4}
}

proc centroid {pins} {
  set x 0.0
  set y 0.0
  foreach iterm $pins {
    lassign [pin_location $iterm] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  list $x $y
}

proc move_to {inst x y} {
  global dbu
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
    [expr {round($y * $dbu - [$master getHeight] / 2)}]
}

set leaf_moved 0
set leaf_copies 0
foreach net [concat [clock_nets $core_clk_net] [clock_nets [[$block findBTerm apb_clk] getNet]]] {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    continue
  }
  set registers {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[string match *INV* [$master getName]]} {
      lappend dummies [$iterm getInst]
    } else {
      lappend registers $iterm
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  set clusters [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [leaf_clusters $registers]]
  set driver_inst [$driver getInst]
  lassign [centroid [lindex $clusters 0]] x y
  lassign [pin_location $driver] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach} {
    move_to $driver_inst $x $y
    foreach dummy $dummies {
      move_to $dummy $x $y
    }
    incr leaf_moved
  }
  set input_net [[$driver_inst findITerm A] getNet]
  foreach cluster [lrange $clusters 1 end] {
    set copy [add_buffer -load_pins [exact_pins [lmap iterm $cluster {iterm_name $iterm}]] \
      -buffer_cell [[$driver_inst getMaster] getName] -location [centroid $cluster] \
      -buffer_name clk_leaf_buffer -net_name clk_leaf]
    [$copy findITerm A] disconnect
    [$copy findITerm A] connect $input_net
    incr leaf_copies
  }
}
estimate_parasitics -placement
puts "leaf clusters: $leaf_moved drivers moved to their registers, $leaf_copies drivers copied"

repair_clock_slew "clock slew on the leaf clusters"

# LEAF SIZING
# The leaf copies take the tree builder's cell, mostly BUFx12f, for a cluster
# of at most 16 registers within 20 um. Every buffer that drives registers
# therefore starts again from BUFx4, and the slew repair grows those whose
# loads then see over the target. In run release-5 these buffers drew 2/3 of
# the clock power. Buffers that drive only buffers and gates keep their size,
# so that the insertion delay stays near the tree builder's.
set leaf_cell BUFx4_ASAP7_75t_L
set downsized 0
foreach net [concat [clock_nets $core_clk_net] [clock_nets [[$block findBTerm apb_clk] getNet]]] {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
        ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  set inst [$driver getInst]
  if {$registers > 0 && [[$inst getMaster] getName] ne $leaf_cell} {
    $inst swapMaster [[ord::get_db] findMaster $leaf_cell]
    incr downsized
  }
}
estimate_parasitics -placement
puts "leaf sizing: $downsized buffers of registers set to $leaf_cell"
repair_clock_slew "clock slew after leaf sizing"

# STAGE GATES AND TAP DELAY
# The target is set once, from the latest of the ungated band means and of
# what each gated tree gives from its register net. A band whose ungated
# registers come early gets one more buffer ahead of its tap tree in each
# round, and each gate moves to the net that brings its registers to the
# target. The trunk above the band nets takes no gate, so that its delay
# stays put.
proc stage_wanted {gate} {
  global target
  expr {$target - ([mean [register_times [[$gate findITerm GCLK] getNet]]] - [arrival [$gate findITerm CLK]])}
}

proc band_tree_nets {} {
  global branch
  set nets {}
  foreach band [array names branch] {
    lappend nets {*}[buffered_nets [[$branch($band) findITerm Y] getNet]]
  }
  return $nets
}

sta::worst_slack_cmd max
set target 0.0
foreach band [array names branch] {
  set target [expr {max($target, [mean [register_times [[$tap($band) findITerm Y] getNet]]])}]
}
foreach gate $stage_gates {
  set clock_pin [$gate findITerm CLK]
  set below [expr {[mean [register_times [[$gate findITerm GCLK] getNet]]] - [arrival $clock_pin]}]
  set target [expr {max($target, [arrival [driver_of [band_net $gate register]]] + $below)}]
}
puts [format "register target %.1f ps at SS" $target]

set delay_cell BUFx4_ASAP7_75t_L
for {set round 1} {$round <= 4} {incr round} {
  sta::worst_slack_cmd max
  set delayed 0
  foreach band [array names branch] {
    set band_mean [mean [register_times [[$tap($band) findITerm Y] getNet]]]
    if {$target - $band_mean > 12.0} {
      set tops {}
      foreach iterm [[[$tap($band) findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
          lappend tops [[$iterm getInst] getName]/A
        }
      }
      lassign [location $tap($band)] x y
      add_buffer -load_pins [exact_pins $tops] -buffer_cell $delay_cell -location [list $x [expr {$y + 1}]] \
        -buffer_name clk_delay_buffer_$band -net_name clk_delay_$band
      incr delayed
    }
  }
  if {$delayed > 0} {
    estimate_parasitics -placement
  }
  set tree_nets [band_tree_nets]
  set moved [hang_gates $stage_gates stage_wanted]
  puts [format "stage gates, round %d: %d taps delayed, %d gates moved" $round $delayed $moved]
  if {$delayed + $moved == 0} {
    break
  }
}

# SRAM GATES
# The SRAM clock pins lead the mean of all registers by 50 ps at SS.
set sram_lead 50.0
proc sram_pin {gate} {
  foreach iterm [end_pins [[$gate findITerm GCLK] getNet]] {
    if {[[$iterm getInst] isBlock]} {
      return $iterm
    }
  }
  fail_stage "clock gate [$gate getName] reaches no SRAM"
}
proc sram_wanted {gate} {
  global register_mean sram_lead
  expr {$register_mean - $sram_lead - ([arrival [sram_pin $gate]] - [arrival [$gate findITerm CLK]])}
}
# The register mean is taken once, since every move shifts it a little.
set tree_nets [band_tree_nets]
sta::worst_slack_cmd max
set register_mean [mean_clock_arrival core_clk slow]
for {set round 1} {$round <= 3} {incr round} {
  set moved [hang_gates $sram_gates sram_wanted]
  puts [format "SRAM gates, round %d: register mean %.1f ps, %d gates moved" $round $register_mean $moved]
  if {$moved == 0} {
    break
  }
}

# DELAY PADDING
# A stage gate whose registers still come over 12 ps early, or an SRAM gate
# whose SRAM leads by over 60 ps, has no later net within reach. It gets a
# buffer ahead of its clock pin instead, one a round.
set pad_cell BUFx4_ASAP7_75t_L
for {set round 1} {$round <= 4} {incr round} {
  sta::worst_slack_cmd max
  set register_mean [mean_clock_arrival core_clk slow]
  set padded {}
  foreach gate $stage_gates {
    if {$register_mean - [mean [register_times [[$gate findITerm GCLK] getNet]]] > 12.0} {
      lappend padded $gate
    }
  }
  foreach gate $sram_gates {
    if {$register_mean - [arrival [sram_pin $gate]] > $sram_lead + 10.0} {
      lappend padded $gate
    }
  }
  foreach gate $padded {
    add_buffer -load_pins [exact_pins [list [$gate getName]/CLK]] -buffer_cell $pad_cell \
      -location [location $gate] -buffer_name clk_pad_buffer -net_name clk_pad
  }
  puts [format "delay padding, round %d: register mean %.1f ps, %d gates padded" $round $register_mean [llength $padded]]
  if {[llength $padded] == 0} {
    break
  }
  estimate_parasitics -placement
}

repair_clock_slew "clock slew after padding"

# CLOCK GROUPS
proc report_groups {title} {
  global branch tap stage_gates sram_gates
  sta::worst_slack_cmd max
  puts "$title"
  foreach band [lsort [array names branch]] {
    set times [lsort -real [register_times [[$tap($band) findITerm Y] getNet]]]
    puts [format "  ungated %-34s %5d registers  %6.1f to %6.1f, mean %6.1f ps" $band [llength $times] \
      [lindex $times 0] [lindex $times end] [mean $times]]
  }
  foreach gate $stage_gates {
    set times [lsort -real [register_times [[$gate findITerm GCLK] getNet]]]
    puts [format "  gated   %-34s %5d registers  %6.1f to %6.1f, mean %6.1f ps" \
      [string map {.u_icg {}} [$gate getName]] [llength $times] [lindex $times 0] [lindex $times end] [mean $times]]
  }
  set register_mean [mean_clock_arrival core_clk slow]
  foreach gate $sram_gates {
    puts [format "  SRAM    %-50s lead %6.1f ps" [string map {.u_clock_gate.u_icg {}} [$gate getName]] \
      [expr {$register_mean - [arrival [sram_pin $gate]]}]]
  }
}
report_groups "clock groups at SS after the gates are hung"

# TIMING AFTER THE TREE
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# REPAIR
puts "[keep_nets_of_kept_cells] nets of kept cells kept out of repair"
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set report_dir $::env(REPORT_DIR)
report_worst_slack -max > $report_dir/cts_slack.txt
report_tns -max >> $report_dir/cts_slack.txt
report_worst_slack -min >> $report_dir/cts_slack.txt
report_tns -min >> $report_dir/cts_slack.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $report_dir/cts_hold_paths.txt
report_groups "clock groups at SS after repair"
report_design_area

write_stage cts
