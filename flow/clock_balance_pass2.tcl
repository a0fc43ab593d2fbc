# CLOCK BALANCE, SECOND PASS
# Sourced by the ECO stage with ECO_CLOCK_BALANCE=2, on a block that a first
# pass has padded and routed, after its extracted parasitics are read. It is
# not part of the make flow: it was run once as a probe on release-3's ECO
# database (runs/clock-balance.rst), with that database as FLOW_INPUT and its
# slow SPEF as ECO_SPEF.
source $::env(FLOW_DIR)/clock_balance_procs.tcl

# SECOND PASS ON THE ROUTED, EXTRACTED LAYOUT
# Pads can be removed as well as added: a group gets k pads more or k pads
# fewer so that its mean falls in a window of width W around a centre chosen
# to give the least spread; the pad delay is the one measured on the routed
# pads.
set ::balance_rewired {}

proc is_pad {inst} {
  string match clk_balance_buffer* [$inst getName]
}

proc input_net {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  return $loads
}

# Pads that can be removed for a group, nearest first.
proc pad_chain {net} {
  set chain {}
  set driver [balance_driver $net]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {![is_pad $inst]} {
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return {}
    }
    set driver [balance_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
  }
  while {[is_pad $inst] && [input_loads [[$inst findITerm Y] getNet]] == 1 || ([is_pad $inst] && [llength $chain] == 0)} {
    lappend chain $inst
    set net [input_net $inst]
    set driver [balance_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
  }
  return $chain
}

proc remove_pad {pad} {
  set block [ord::get_db_block]
  set in [[$pad findITerm A] getNet]
  set out [[$pad findITerm Y] getNet]
  set loads {}
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in
  }
  [$pad findITerm A] disconnect
  [$pad findITerm Y] disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $out
  lappend ::balance_rewired [$in getName]
}

proc balance_pass2 {window} {
  global balance_pad_delay
  sta::worst_slack_cmd max
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_pad $inst]} {
      lappend delays [expr {[balance_arrival [$inst findITerm Y]] - [balance_arrival [$inst findITerm A]]}]
    }
  }
  set pad [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  set balance_pad_delay $pad
  puts [format "clock balance pass 2: %d pads, routed delay %.1f ps each at SS" [llength $delays] $pad]
  set groups [balance_groups]
  set rows {}
  dict for {name group} $groups {
    lassign $group net times iterms
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend rows [list $name $net $low $high $mean [llength [pad_chain $net]] $iterms]
  }
  lassign [balance_spread $groups] all_low all_high
  # The centre that gives the least spread after the moves.
  set best {}
  for {set centre [expr {int($all_low)}]} {$centre <= int($all_high)} {incr centre} {
    set low 1e9
    set high -1e9
    set moves 0
    foreach row $rows {
      lassign $row name net group_low group_high mean removable
      set shift 0
      if {$mean < $centre - $window / 2.0} {
        set shift [expr {int(ceil(($centre - $window / 2.0 - $mean) / $pad))}]
      } elseif {$mean > $centre + $window / 2.0} {
        set shift [expr {-min($removable, int(ceil(($mean - $centre - $window / 2.0) / $pad)))}]
      }
      incr moves [expr {abs($shift)}]
      set low [expr {min($low, $group_low + $shift * $pad)}]
      set high [expr {max($high, $group_high + $shift * $pad)}]
    }
    set score [list [expr {$high - $low}] $moves $centre]
    if {$best eq "" || [lindex $score 0] < [lindex $best 0] - 0.5 ||
        (abs([lindex $score 0] - [lindex $best 0]) <= 0.5 && $moves < [lindex $best 1])} {
      set best $score
    }
  }
  lassign $best spread moves centre
  puts [format "clock balance pass 2: centre %d ps, window %.0f ps, expected spread %.1f ps with %d pad moves" $centre $window $spread $moves]
  set added 0
  set removed 0
  foreach row $rows {
    lassign $row name net group_low group_high mean removable iterms
    if {$mean < $centre - $window / 2.0} {
      set count [expr {int(ceil(($centre - $window / 2.0 - $mean) / $pad))}]
      for {set i 0} {$i < $count} {incr i} {
        set driver_inst [[balance_driver $net] getInst]
        set only_registers 1
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [balance_is_clock_cell [$iterm getInst]]} {
            set only_registers 0
          }
        }
        set master [[$driver_inst getMaster] getName]
        if {$only_registers && [string match BUF* $master]} {
          balance_pad [list [$driver_inst findITerm A]] [balance_location $driver_inst]
        } elseif {$only_registers && [string match ICG* $master]} {
          balance_pad [list [$driver_inst findITerm CLK]] [balance_location $driver_inst]
        } else {
          balance_pad $iterms [balance_location [[lindex $iterms 0] getInst]]
          set net [[lindex $iterms 0] getNet]
        }
        incr added
      }
    } elseif {$mean > $centre + $window / 2.0} {
      set count [expr {min($removable, int(ceil(($mean - $centre - $window / 2.0) / $pad)))}]
      foreach pad_inst [lrange [pad_chain $net] 0 [expr {$count - 1}]] {
        remove_pad $pad_inst
        incr removed
      }
    }
  }
  puts "clock balance pass 2: $added pads added, $removed removed"
}

proc balance_srams2 {} {
  global sram_lead_high sram_lead_low balance_pad_delay
  sta::worst_slack_cmd max
  set register_mean [mean_clock_arrival core_clk slow]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set clock_pin [$inst findITerm clk]
    set lead [expr {$register_mean - [balance_arrival $clock_pin]}]
    set gate [[balance_driver [$clock_pin getNet]] getInst]
    if {$lead > 58.0 && $lead - $balance_pad_delay >= 41.0} {
      if {[string match ICG* [[$gate getMaster] getName]]} {
        balance_pad [list [$gate findITerm CLK]] [balance_location $gate]
      } else {
        balance_pad [list $clock_pin] [balance_location $gate]
      }
      puts [format "clock balance pass 2: %s leads by %.1f ps, padded" [$inst getName] $lead]
    } elseif {$lead < 42.0 && $lead + $balance_pad_delay <= 59.0} {
      set net [input_net $gate]
      set driver [balance_driver $net]
      if {$driver ne "NULL" && [is_pad [$driver getInst]]} {
        remove_pad [$driver getInst]
        puts [format "clock balance pass 2: %s leads by %.1f ps, one pad removed" [$inst getName] $lead]
      }
    }
  }
}

balance_report "clock before pass 2"
balance_pass2 22.0
balance_srams2
balance_report "clock after pass 2"
