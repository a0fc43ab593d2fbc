# PLAN READER
# The plan is read line by line in exactly the form that scripts/pin_plan.tcl
# writes. Any other line is an error, so that an edit the reader does not
# understand can never pass as an empty or partial plan.
proc read_pin_plan {path} {
  set plan [dict create rows {} pins {} macros {}]
  set number {(-?\d+)}
  set point "\\( $number $number \\)"
  set file [open $path]
  set line_number 0
  set pin_count -1
  while {[gets $file line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" ||
        [regexp {^(VERSION \S+|DIVIDERCHAR "/"|BUSBITCHARS "\[\]") ;$} $line] ||
        $line in {"END PINS" "END COMPONENTS" "END DESIGN"}} {
      continue
    }
    if {[regexp {^DESIGN (\S+) ;$} $line -> design]} {
      dict set plan design $design
    } elseif {[regexp {^UNITS DISTANCE MICRONS (\d+) ;$} $line -> units]} {
      dict set plan units $units
    } elseif {[regexp "^DIEAREA $point $point ;\$" $line -> x1 y1 x2 y2]} {
      dict set plan die [list $x1 $y1 $x2 $y2]
    } elseif {[regexp "^ROW \\S+ (\\S+) $number $number (\\S+) DO (\\d+) BY 1 STEP (\\d+) 0 ;\$" $line \
        -> site x y orient count step]} {
      set odb_orient {N R0 W R90 S R180 E R270 FN MY FE MYR90 FS MX FW MXR90}
      if {![dict exists $odb_orient $orient]} {
        close $file
        error "$path line $line_number has the unknown orientation $orient"
      }
      dict lappend plan rows [list $site $x $y [dict get $odb_orient $orient] $count $step]
    } elseif {[regexp {^COMPONENTS (\d+) ;$} $line -> macro_count]} {
    } elseif {[regexp "^- (\\S+) (\\S+) \\+ FIXED $point (\\S+) ;\$" $line -> name master x y orient]} {
      set odb_orient {N R0 W R90 S R180 E R270 FN MY FE MYR90 FS MX FW MXR90}
      if {![dict exists $odb_orient $orient]} {
        close $file
        error "$path line $line_number has the unknown orientation $orient"
      }
      dict set plan macros $name [list $master $x $y [dict get $odb_orient $orient]]
    } elseif {[regexp {^PINS (\d+) ;$} $line -> pin_count]} {
    } elseif {[regexp "^- (\\S+) \\+ NET \\S+ \\+ DIRECTION (\\S+) \\+ USE (\\S+) \\+ PORT \\+ LAYER (\\S+)\
        $point $point \\+ FIXED $point N ;\$" $line -> name direction use layer \
        x1 y1 x2 y2 x y]} {
      dict set plan pins $name [list direction $direction use $use layer $layer \
        box [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]]
    } else {
      close $file
      error "$path line $line_number is not a pin plan line: $line"
    }
  }
  close $file
  foreach key {design units die} {
    if {![dict exists $plan $key]} {
      error "$path has no [string toupper $key]"
    }
  }
  if {$pin_count != [dict size [dict get $plan pins]] || $pin_count <= 0 || ![llength [dict get $plan rows]]} {
    error "$path holds [dict size [dict get $plan pins]] pins against PINS $pin_count and [llength [dict get $plan rows]] rows"
  }
  return $plan
}

proc plan_units_differ {block plan} {
  expr {[dict get $plan units] != [$block getDbUnitsPerMicron] || [dict get $plan design] ne [$block getName]}
}

# OUTLINE AND ROWS
# Rows are compared as a set of site, origin, orientation, count and step,
# after the macro keep-outs have cut them.
proc plan_outline_differences {block plan} {
  set differences {}
  if {[plan_units_differ $block $plan]} {
    lappend differences "design or units differ from the plan's"
  }
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if {$die_box ne [dict get $plan die]} {
    lappend differences "die $die_box, plan [dict get $plan die]"
  }
  set rows {}
  foreach row [$block getRows] {
    lappend rows [list [[$row getSite] getName] {*}[$row getOrigin] [$row getOrient] \
      [$row getSiteCount] [$row getSpacing]]
  }
  set built [lsort $rows]
  set planned [lsort [dict get $plan rows]]
  if {$built ne $planned} {
    set only_built 0
    foreach row $built {
      if {[lsearch -exact -sorted $planned $row] < 0} {
        incr only_built
      }
    }
    set only_planned 0
    foreach row $planned {
      if {[lsearch -exact -sorted $built $row] < 0} {
        incr only_planned
      }
    }
    lappend differences "[llength $built] rows against the plan's [llength $planned]:\
      $only_built not in the plan, $only_planned of the plan missing"
  }
  return $differences
}

# MACROS
proc plan_macro_differences {block plan} {
  set differences {}
  set seen {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    lappend seen $name
    set built [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set planned_name [lsearch -inline -exact [lmap key [dict keys [dict get $plan macros]] {string map {\\ {}} $key}] $name]
    if {$planned_name eq ""} {
      lappend differences "macro $name is not in the plan"
      continue
    }
    foreach key [dict keys [dict get $plan macros]] {
      if {[string map {\\ {}} $key] eq $name && [dict get $plan macros $key] ne $built} {
        lappend differences "macro $name is {$built}, plan {[dict get $plan macros $key]}"
      }
    }
  }
  if {[llength $seen] != [dict size [dict get $plan macros]]} {
    lappend differences "[llength $seen] macros against the plan's [dict size [dict get $plan macros]]"
  }
  return $differences
}

# PINS
# Every signal terminal must have exactly the plan's one rectangle on the
# plan's layer, and the plan must name no terminal that the block lacks.
proc plan_pin_differences {block plan} {
  set differences {}
  if {[plan_units_differ $block $plan]} {
    lappend differences "design or units differ from the plan's"
  }
  set seen {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    lappend seen $name
    if {![dict exists $plan pins $name]} {
      lappend differences "$name is not in the plan"
      continue
    }
    set planned [dict get $plan pins $name]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set expected [list [list [dict get $planned layer] {*}[dict get $planned box]]]
    if {$shapes ne $expected} {
      lappend differences "$name has {$shapes}, plan {$expected}"
    }
    if {[$bterm getIoType] ne [dict get $planned direction]} {
      lappend differences "$name is [$bterm getIoType], plan [dict get $planned direction]"
    }
  }
  foreach name [dict keys [dict get $plan pins]] {
    if {$name ni $seen} {
      lappend differences "$name of the plan is not a terminal of the block"
    }
  }
  return $differences
}
