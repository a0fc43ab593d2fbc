# CLASSES
# Clock levels count the cells from core_clk, gates included.
read_db $::env(POWER_DB)
set block [ord::get_db_block]
set out [open $::env(POWER_CLASSES) w]
puts $out "instance\tclass\tlevel\tgate\tunit"

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(u_[A-Za-z0-9_]+|g_[A-Za-z0-9_]+\[[0-9]+\]\.u_[A-Za-z0-9_]+)} $name unit]} {
    return $unit
  }
  if {[string match spare_* $name]} {
    return spares
  }
  return top
}

# CLOCK TREE WALK
set class_of [dict create]
set queue {}
foreach port {core_clk apb_clk} {
  lappend queue [list [[$block findBTerm $port] getNet] 0 "" $port]
}
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net level gate root
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $class_of $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set next_level [expr {$level + 1}]
    if {[$inst isBlock]} {
      dict set class_of $name [list sram $next_level $gate]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      dict set class_of $name [list clock_buffer_$root $next_level $gate]
      set out_net [[lindex [lmap t [$inst getITerms] {expr {[$t isOutputSignal] ? $t : [continue]}}] 0] getNet]
      if {$out_net ne "NULL"} {
        lappend queue [list $out_net $next_level $gate $root]
      }
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      dict set class_of $name [list clock_gate_$root $next_level $gate]
      set out_net [[$inst findITerm GCLK] getNet]
      if {$out_net ne "NULL"} {
        lappend queue [list $out_net $next_level [string map {\\ {}} $name] $root]
      }
    } elseif {[[$inst getMaster] isSequential] || [string match *DFF* $master] || [string match SDF* $master]} {
      if {$gate eq ""} {
        dict set class_of $name [list register_bare_$root $next_level ""]
      } else {
        dict set class_of $name [list register_gated_$root $next_level $gate]
      }
    }
  }
}

# LOGIC UNITS
# A synthesized gate keeps no module name, so it takes the unit of the
# nearest register or SRAM that it feeds, as the spare reach counts it.
set unit_of_logic [dict create]
set frontier {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    lappend frontier [list $inst [unit_of [$inst getName]]]
  }
}
while {[llength $frontier] > 0} {
  set next {}
  foreach entry $frontier {
    lassign $entry inst unit
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        set source_master [$source getMaster]
        if {[$source_master isBlock] || [$source_master isSequential] ||
            [dict exists $unit_of_logic [$source getName]] || [dict exists $class_of [$source getName]]} {
          continue
        }
        dict set unit_of_logic [$source getName] $unit
        lappend next [list $source $unit]
      }
    }
  }
  set frontier $next
}

# EVERY INSTANCE
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[dict exists $class_of $name]} {
    lassign [dict get $class_of $name] class level gate
  } elseif {[$master isBlock]} {
    lassign {sram "" ""} class level gate
  } elseif {[$master getType] ne "CORE"} {
    lassign {physical "" ""} class level gate
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lassign {physical "" ""} class level gate
  } elseif {[$master isSequential]} {
    lassign {register_unclocked "" ""} class level gate
  } else {
    lassign {logic "" ""} class level gate
  }
  set unit [unit_of $name]
  if {$class eq "logic" && [dict exists $unit_of_logic $name]} {
    set unit [dict get $unit_of_logic $name]
  } elseif {$gate ne ""} {
    set unit [unit_of $gate]
  }
  puts $out [join [list [string map {\\ {}} $name] $class $level $gate $unit] \t]
}
close $out
puts "classes written to $::env(POWER_CLASSES)"
