# CLOCK BALANCE ON THE EXTRACTED LAYOUT: SETTINGS AND PROCEDURES
# Sourced by clock_balance.tcl (first pass) and clock_balance_pass2.tcl
# (second pass), which the ECO stage sources with ECO_CLOCK_BALANCE set. The
# tree stage balances the clock on placement estimates, and routing moves
# whole gated trees by up to 20 ps against each other (release-1: a 30 ps
# spread of branch means at CTS became 82.6 ps of register skew at SS once
# routed), while the registers of one leaf net stay within 3 ps of each
# other. So the registers are grouped by the net that clocks them, and each
# group that is early against the latest register gets delay buffers ahead
# of its driver, round by round on the extracted arrivals at SS. Then each
# SRAM whose clock leads the new register mean by more than the plan allows
# gets a delay buffer ahead of its clock gate, and the registers are
# balanced once more.
#
# A pad goes ahead of the driver's clock input, so that the leaf net keeps its
# routed wires; only the net above it and the pad's own short net are routed
# again by the ECO. Where the registers' net also feeds other clock cells,
# the pad is put ahead of the registers' clock pins instead.

set balance_cell BUFx2_ASAP7_75t_L
# Width of the window at SS that the register arrivals are brought into
# before routing, against the plan's 30 ps, which leaves room for the
# rerouted nets.
set balance_window 20.0
set balance_rounds 6
# An SRAM gets a pad when its lead is over 57 ps and stays at 41 ps or more
# with the pad's delay, as measured on the register pads, taken off.
set sram_lead_high 57.0
set sram_lead_low 41.0
set balance_pad_delay 15.0

proc balance_um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc balance_location {inst} {
  set box [$inst getBBox]
  list [balance_um [expr {([$box xMin] + [$box xMax]) / 2}]] [balance_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc balance_iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc balance_pins {iterms} {
  lmap iterm $iterms {sta::find_pin [balance_iterm_name $iterm]}
}

proc balance_db_iterm {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  $inst findITerm [get_property $pin lib_pin_name]
}

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc balance_is_clock_cell {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [string match BUF* [$master getName]] || [string match ICG* [$master getName]]}
}

# Arrival in ps at SS, midway between early and late, as sign-off's port
# budgets and the clock report count it.
proc balance_arrival {iterm} {
  set pin [sta::find_pin [balance_iterm_name $iterm]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  expr {[dict get $times core_clk slow] * 1e12}
}

# {net name} -> {net arrivals register-iterms}, for every register on core_clk.
proc balance_groups {} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set groups [dict create]
  dict for {pin corners} [dict get $latencies core_clk] {
    set iterm [balance_db_iterm $pin]
    set net [$iterm getNet]
    set name [$net getName]
    if {![dict exists $groups $name]} {
      dict set groups $name [list $net {} {}]
    }
    lassign [dict get $groups $name] net times iterms
    lappend times [expr {[dict get $corners slow] * 1e12}]
    lappend iterms $iterm
    dict set groups $name [list $net $times $iterms]
  }
  return $groups
}

proc balance_spread {groups} {
  set low 1e9
  set high -1e9
  set sum 0.0
  set count 0
  dict for {name group} $groups {
    foreach time [lindex $group 1] {
      set low [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  list $low $high [expr {$sum / max(1, $count)}] $count
}

# Places a pad ahead of the given input pins, at the given location.
proc balance_pad {iterms location} {
  global balance_cell
  sta::sta_to_db_inst [insert_buffer -load_pins [balance_pins $iterms] -buffer_cell $balance_cell \
    -location $location -buffer_name clk_balance_buffer -net_name clk_balance]
}

proc balance_registers {} {
  global balance_window balance_rounds balance_pad_delay
  set pad_delay $balance_pad_delay
  set pads {}
  for {set round 1} {$round <= $balance_rounds} {incr round} {
    set groups [balance_groups]
    lassign [balance_spread $groups] low high mean count
    set target [expr {$high - $balance_window / 2}]
    puts [format "clock balance, round %d: %d registers at SS from %.1f to %.1f ps (spread %.1f, mean %.1f), pad %.1f ps" \
      $round $count $low $high [expr {$high - $low}] $mean $pad_delay]
    if {$high - $low <= $balance_window} {
      break
    }
    set padded 0
    dict for {name group} $groups {
      lassign $group net times iterms
      set group_low [tcl::mathfunc::min {*}$times]
      set group_high [tcl::mathfunc::max {*}$times]
      set group_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      if {$group_low >= $high - $balance_window || $group_high + $pad_delay > $high + 2.0 ||
          $target - $group_mean < 0.5 * $pad_delay} {
        continue
      }
      set driver [balance_driver $net]
      if {$driver eq "NULL"} {
        continue
      }
      set driver_inst [$driver getInst]
      set only_registers 1
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [balance_is_clock_cell [$iterm getInst]]} {
          set only_registers 0
        }
      }
      if {$only_registers && [string match BUF* [[$driver_inst getMaster] getName]]} {
        set pad [balance_pad [list [$driver_inst findITerm A]] [balance_location $driver_inst]]
      } elseif {$only_registers && [string match ICG* [[$driver_inst getMaster] getName]]} {
        set pad [balance_pad [list [$driver_inst findITerm CLK]] [balance_location $driver_inst]]
      } else {
        set x 0.0
        set y 0.0
        foreach iterm $iterms {
          lassign [balance_location [$iterm getInst]] load_x load_y
          set x [expr {$x + $load_x / [llength $iterms]}]
          set y [expr {$y + $load_y / [llength $iterms]}]
        }
        set pad [balance_pad $iterms [list $x $y]]
      }
      lappend pads [list $pad $group_mean [llength $iterms]]
      incr padded
    }
    puts "clock balance, round $round: $padded groups padded"
    if {$padded == 0} {
      break
    }
    # The pad delay for the next round is measured on this round's pads.
    sta::worst_slack_cmd max
    set delays {}
    foreach entry [lrange $pads end-[expr {$padded - 1}] end] {
      set pad [lindex $entry 0]
      lappend delays [expr {[balance_arrival [$pad findITerm Y]] - [balance_arrival [$pad findITerm A]]}]
    }
    set pad_delay [expr {max(5.0, [tcl::mathop::+ {*}$delays] / [llength $delays])}]
    set balance_pad_delay $pad_delay
  }
  return [llength $pads]
}

proc balance_srams {} {
  global sram_lead_high sram_lead_low balance_pad_delay
  set pads 0
  for {set round 1} {$round <= 4} {incr round} {
    sta::worst_slack_cmd max
    set register_mean [mean_clock_arrival core_clk slow]
    set padded 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set clock_pin [$inst findITerm clk]
      set lead [expr {$register_mean - [balance_arrival $clock_pin]}]
      if {$lead <= $sram_lead_high || $lead - $balance_pad_delay < $sram_lead_low} {
        continue
      }
      # The SRAM's clock gate takes the pad, or the SRAM's pin where a buffer
      # stands between them.
      set driver [balance_driver [$clock_pin getNet]]
      set driver_inst [$driver getInst]
      set loads 0
      foreach iterm [[$clock_pin getNet] getITerms] {
        incr loads [$iterm isInputSignal]
      }
      if {$loads == 1 && [string match ICG* [[$driver_inst getMaster] getName]]} {
        balance_pad [list [$driver_inst findITerm CLK]] [balance_location $driver_inst]
      } else {
        balance_pad [list $clock_pin] [balance_location $driver_inst]
      }
      puts [format "clock balance: %s leads by %.1f ps at SS, padded" [$inst getName] $lead]
      incr padded
    }
    incr pads $padded
    if {$padded == 0} {
      break
    }
  }
  return $pads
}

proc balance_report {title} {
  sta::worst_slack_cmd max
  set register_mean [mean_clock_arrival core_clk slow]
  lassign [balance_spread [balance_groups]] low high mean count
  puts [format "%s: registers %.1f to %.1f ps at SS (skew %.1f, mean %.1f)" $title $low $high [expr {$high - $low}] $mean]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      puts [format "%s:   SRAM %-60s lead %5.1f ps" $title [$inst getName] \
        [expr {$register_mean - [balance_arrival [$inst findITerm clk]]}]]
    }
  }
}

