source $::env(FLOW_DIR)/metal_eco_procs.tcl
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work $::env(ECO_WORK)
set changes_file $::env(ECO_CHANGES)
set reach [expr {round($::env(ECO_REACH) * $dbu)}]
set repeat_length [expr {round($::env(ECO_REPEAT_LENGTH) * $dbu)}]

proc stop_at {line message} {
  stop "$::changes_file line $line: $message"
}

proc microns {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FUNCTIONS
# Masters a function maps onto, its inputs that a change list must give, and
# its output. A spare flop keeps SE and SI on its cluster's low tie.
set functions {
  inv   {INVx1_ASAP7_75t_R INVx3_ASAP7_75t_R}   {A}           Y
  buf   {BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R}  {A}           Y
  nand2 {NAND2x1_ASAP7_75t_R}                   {A B}         Y
  nor2  {NOR2x1_ASAP7_75t_R}                    {A B}         Y
  aoi21 {AOI21x1_ASAP7_75t_R}                   {A1 A2 B}     Y
  oai21 {OAI21x1_ASAP7_75t_R}                   {A1 A2 B}     Y
  aoi22 {AOI22x1_ASAP7_75t_R}                   {A1 A2 B1 B2} Y
  xnor2 {XNOR2x1_ASAP7_75t_R}                   {A B}         Y
  flop  {SDFHx1_ASAP7_75t_L}                    {D CLK}       QN
}
set function_of [dict create]
foreach {function masters inputs output} $functions {
  foreach master $masters {
    dict set function_of $master $function
  }
  dict set function_inputs $function $inputs
  dict set function_output $function $output
}

# SPARE CELLS
# A spare is free when every input but a flop's clock is on its cluster's
# low tie and its output is open. The flops' clocks are on the core_clk tree
# in the base.
set excluded [dict create]
if {[file exists $work/excluded_spares.txt]} {
  set list_file [open $work/excluded_spares.txt]
  foreach name [split [string trim [read $list_file]] "\n"] {
    dict set excluded $name 1
  }
  close $list_file
}
set spares [dict create]
set cluster_ties [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_c[0-9]+)_} $name -> cluster]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master eq "TIELOx1_ASAP7_75t_R"} {
    dict set cluster_ties $cluster low $inst
    continue
  }
  if {$master eq "TIEHIx1_ASAP7_75t_R"} {
    dict set cluster_ties $cluster high $inst
    continue
  }
  if {![dict exists $function_of $master]} {
    continue
  }
  set function [dict get $function_of $master]
  set low_net [$block findNet ${cluster}_low]
  set free [expr {$low_net ne "NULL"}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] eq "CLK" && $function eq "flop"} {
        continue
      }
      if {[$iterm getNet] ne $low_net} {
        set free 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  if {$free && ![dict exists $excluded $name] && ![dict exists $excluded ${cluster}_tielo] && ![dict exists $excluded ${cluster}_tiehi]} {
    dict set spares $name [list $function $cluster [centre [$inst getBBox]] $inst]
  }
}
puts "metal ECO: [dict size $spares] free spares in [dict size $cluster_ties] clusters"
if {[dict size $excluded] > 0} {
  puts "metal ECO: left out after an earlier attempt: [join [dict keys $excluded] {, }]"
}

# CHANGE LIST
# Every line is read and its names are resolved against the base before
# anything is changed, so that <instance>/<pin> means the net on that pin in
# the base.
set lines {}
set source_file [open $changes_file]
set number 0
while {[gets $source_file text] >= 0} {
  incr number
  set text [string trim [lindex [split $text #] 0]]
  if {$text ne ""} {
    lappend lines [list $number [regexp -all -inline {\S+} $text]]
  }
}
close $source_file

set new_nets [dict create]
set labels [dict create]
foreach entry $lines {
  lassign $entry number words
  if {[lindex $words 0] eq "gate" && [llength $words] >= 3} {
    foreach word [lrange $words 3 end] {
      if {[regexp {^([^=]+)=(.+)$} $word -> pin value] && $pin in {Y QN}} {
        if {[dict exists $new_nets $value]} {
          stop_at $number "new net $value is already the output of line [dict get $new_nets $value line]"
        }
        dict set new_nets $value [list line $number label [lindex $words 1]]
      }
    }
  }
}

proc base_pin {number instance_name pin_name} {
  set inst [find_instance $::block $instance_name]
  if {$inst eq "NULL"} {
    stop_at $number "no instance $instance_name in the base"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    stop_at $number "[[$inst getMaster] getName] $instance_name has no pin $pin_name"
  }
  return $iterm
}

# A source is {net NET}, {new NAME} or {tie low|high}
proc resolve_source {number word} {
  if {$word in {low high}} {
    return [list tie $word]
  }
  if {[dict exists $::new_nets $word]} {
    set line [dict get $::new_nets $word line]
    if {$line >= $number} {
      stop_at $number "$word is the output of a later gate (line $line)"
    }
    return [list new $word]
  }
  set net [find_net $::block $word]
  if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> instance_name pin_name]} {
    if {[dict exists $::labels $instance_name]} {
      set gate [dict get $::labels $instance_name]
      if {$pin_name eq [dict get $gate output]} {
        return [list new [dict get $gate new_net]]
      }
      if {![dict exists $gate pins $pin_name]} {
        stop_at $number "gate $instance_name has no input $pin_name"
      }
      return [dict get $gate pins $pin_name]
    }
    set iterm [base_pin $number $instance_name $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      stop_at $number "$word has no net in the base"
    }
  }
  if {$net eq "NULL"} {
    stop_at $number "$word is neither a net nor a pin of the base, nor the output of an earlier gate"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    stop_at $number "$word is the supply net [$net getName]"
  }
  return [list net $net]
}

set edits {}
set moved_pins [dict create]
set revision_bits [dict create]
foreach entry $lines {
  lassign $entry number words
  set keyword [lindex $words 0]
  switch -- $keyword {
    revision {
      if {[llength $words] != 3 || ![regexp {^[0-7]$} [lindex $words 1]] || [lindex $words 2] ni {0 1}} {
        stop_at $number "expected: revision <bit 0 to 7> <0|1>"
      }
      lassign [lrange $words 1 2] bit value
      if {[dict exists $revision_bits $bit]} {
        stop_at $number "bit $bit was already set on line [dict get $revision_bits $bit]"
      }
      dict set revision_bits $bit $number
      set rtl_tie ""
      foreach inst [$block getInsts] {
        if {[string first "g_revision\[$bit\]" [string map {\\ {}} [$inst getName]]] >= 0
            && [[$inst getMaster] getName] in {TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}} {
          lappend rtl_tie $inst
        }
      }
      if {[llength $rtl_tie] != 1} {
        stop_at $number "[llength $rtl_tie] tie cells of version bit $bit in the base, 1 expected"
      }
      set partner [$block findInst spare_revision$bit]
      if {$partner eq "NULL"} {
        stop_at $number "no partner tie spare_revision$bit in the base"
      }
      set ties [dict create]
      foreach inst [list $rtl_tie $partner] {
        switch [[$inst getMaster] getName] {
          TIEHIx1_ASAP7_75t_R {dict set ties 1 [$inst findITerm H]}
          TIELOx1_ASAP7_75t_R {dict set ties 0 [$inst findITerm L]}
        }
      }
      if {[dict size $ties] != 2} {
        stop_at $number "[$rtl_tie getName] and spare_revision$bit are not a tie-high and a tie-low"
      }
      set target [dict get $ties $value]
      set current [dict get $ties [expr {1 - $value}]]
      set parked [$target getNet]
      if {$parked ne "NULL"} {
        if {$parked eq [$current getNet]} {
          stop_at $number "both ties of version bit $bit drive [$parked getName]"
        }
        set loads [lmap iterm [$parked getITerms] {expr {$iterm eq $target ? [continue] : $iterm}}]
        if {[llength $loads] + [llength [$parked getBTerms]] > 0} {
          stop_at $number "version bit $bit is already driven by the $value tie [[$target getInst] getName]"
        }
      }
      if {[$current getNet] eq "NULL"} {
        stop_at $number "neither tie of version bit $bit drives a net"
      }
      lappend edits [list revision $number $bit $value $current $target]
    }
    gate {
      if {[llength $words] < 4} {
        stop_at $number "expected: gate <label> <function> <pin>=<source> ... <output>=<new net>"
      }
      lassign [lrange $words 1 2] label function
      if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $label]} {
        stop_at $number "label $label is not a plain name"
      }
      if {[dict exists $labels $label]} {
        stop_at $number "label $label is already used on line [dict get $labels $label line]"
      }
      if {[find_instance $block $label] ne "NULL"} {
        stop_at $number "label $label is the name of an instance of the base"
      }
      if {![dict exists $function_inputs $function]} {
        stop_at $number "unknown function $function (inv buf nand2 nor2 aoi21 oai21 aoi22 xnor2 flop)"
      }
      set inputs [dict get $function_inputs $function]
      set output [dict get $function_output $function]
      set gate [dict create line $number label $label function $function output $output pins {}]
      foreach word [lrange $words 3 end] {
        if {![regexp {^([^=]+)=(.+)$} $word -> pin value]} {
          stop_at $number "$word is not <pin>=<source>"
        }
        if {$pin eq $output} {
          if {[dict exists $gate new_net]} {
            stop_at $number "output $output is given twice"
          }
          if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $value]} {
            stop_at $number "new net $value is not a plain name"
          }
          if {[find_net $block $value] ne "NULL"} {
            stop_at $number "new net $value is already a net of the base"
          }
          dict set gate new_net $value
          continue
        }
        if {$pin ni $inputs} {
          stop_at $number "$function has no input $pin (inputs [join $inputs {, }], output $output)"
        }
        if {[dict exists $gate pins $pin]} {
          stop_at $number "input $pin is given twice"
        }
        dict set gate pins $pin [resolve_source $number $value]
      }
      set missing [lmap pin $inputs {expr {[dict exists $gate pins $pin] ? [continue] : $pin}}]
      if {[llength $missing] > 0} {
        stop_at $number "$function $label lacks input [join $missing {, }]"
      }
      if {![dict exists $gate new_net]} {
        stop_at $number "$function $label lacks its output $output=<new net>"
      }
      dict set labels $label $gate
      lappend edits [list gate $number $label]
    }
    move {
      if {[llength $words] != 3 || ![regexp {^(.+)/([^/]+)$} [lindex $words 1] -> instance_name pin_name]} {
        stop_at $number "expected: move <instance>/<pin> <source>"
      }
      if {[dict exists $labels $instance_name]} {
        set gate [dict get $labels $instance_name]
        if {$pin_name eq [dict get $gate output]} {
          stop_at $number "$instance_name/$pin_name is an output, and only inputs can be moved"
        }
        if {$pin_name ni [dict keys [dict get $gate pins]]} {
          stop_at $number "gate $instance_name has no input $pin_name"
        }
        set target [list gate $instance_name $pin_name]
      } else {
        set iterm [base_pin $number $instance_name $pin_name]
        if {[string match spare_* [[$iterm getInst] getName]]} {
          stop_at $number "$instance_name is a spare cell, which a change list uses only through gate lines"
        }
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          stop_at $number "$instance_name/$pin_name is a supply pin"
        }
        if {![$iterm isInputSignal]} {
          stop_at $number "$instance_name/$pin_name is an output, and only inputs can be moved"
        }
        set target [list base $iterm]
      }
      set key [lindex $words 1]
      if {[dict exists $moved_pins $key]} {
        stop_at $number "$key was already moved on line [dict get $moved_pins $key]"
      }
      dict set moved_pins $key $number
      set source [resolve_source $number [lindex $words 2]]
      if {[lindex $source 0] eq "net" && [lindex $target 0] eq "base" && [lindex $source 1] eq [[lindex $target 1] getNet]} {
        stop_at $number "$key is already on [[lindex $source 1] getName]"
      }
      lappend edits [list move $number $target $source]
    }
    default {
      stop_at $number "unknown keyword $keyword (revision, gate or move)"
    }
  }
}
if {[llength $edits] == 0} {
  stop "$changes_file holds no change"
}

# MAPPING
# Gates are mapped from the base logic backwards: first those whose output is
# moved onto a pin of the base, then the gates that feed them, level by
# level, in list order within a level, and last any gate that reaches no pin
# of the base. A gate on a path into the base thus takes the spare next to
# that logic, and the gates behind it follow. With the list order alone, a
# trial's next-state gates took the spares beside the register file, and its
# read path, mapped last, ran through spares 27 um away and missed setup at
# SS by 79 ps. Each gate takes the free spare of its function nearest
# (Manhattan) to the centroid of its placed drivers and loads: pins of the
# base and gates mapped before it.
set mapped [dict create]
set used [dict create]

proc pin_location {iterm} {
  return [centre [$iterm getBBox]]
}

proc net_drivers {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend points [pin_location $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend points [centre [$bterm getBBox]]
    }
  }
  return $points
}

proc target_location {target} {
  if {[lindex $target 0] eq "base"} {
    return [pin_location [lindex $target 1]]
  }
  set label [lindex $target 1]
  if {[dict exists $::mapped $label]} {
    return [lindex [dict get $::spares [dict get $::mapped $label]] 2]
  }
  return ""
}

# A gate with no placed pin of its own (a flop with D low) goes near the
# first placed pins down its fan-out: the drivers of the other inputs of the
# gates that read it, or the pins moved onto their outputs, level by level.
proc fanout_points {net_name} {
  set frontier [list $net_name]
  set seen [dict create $net_name 1]
  while {[llength $frontier] > 0} {
    set points {}
    set next {}
    foreach name $frontier {
      foreach edit $::edits {
        if {[lindex $edit 0] eq "move" && [lindex $edit 3] eq [list new $name]} {
          set location [target_location [lindex $edit 2]]
          if {$location ne ""} {
            lappend points $location
          }
        }
        if {[lindex $edit 0] ne "gate"} {
          continue
        }
        set reader [dict get $::labels [lindex $edit 2]]
        if {[list new $name] ni [dict values [dict get $reader pins]]} {
          continue
        }
        dict for {pin source} [dict get $reader pins] {
          if {[lindex $source 0] eq "net" && $pin ne "CLK"} {
            set points [concat $points [net_drivers [lindex $source 1]]]
          }
        }
        set output [dict get $reader new_net]
        if {![dict exists $seen $output]} {
          dict set seen $output 1
          lappend next $output
        }
      }
    }
    if {[llength $points] > 0} {
      return $points
    }
    set frontier $next
  }
  return {}
}

proc nearest_spare {function point what} {
  set best ""
  set best_distance ""
  foreach name [lsort [dict keys $::spares]] {
    lassign [dict get $::spares $name] spare_function cluster location
    if {$spare_function ne $function || [dict exists $::used $name]} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - [lindex $point 0]) + abs([lindex $location 1] - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set at "([microns [lindex $point 0]], [microns [lindex $point 1]]) um"
  if {$best eq ""} {
    stop "$what: no free $function spare is left"
  }
  if {$best_distance > $::reach} {
    stop "$what: no free $function spare within [microns $::reach] um of $at, the nearest is $best at [microns $best_distance] um"
  }
  dict set ::used $best 1
  return [list $best $best_distance]
}

# Placed points of a source: the drivers of a base net, or a mapped gate
proc source_points {source} {
  lassign $source source_kind value
  if {$source_kind eq "net"} {
    return [net_drivers $value]
  }
  if {$source_kind eq "new"} {
    set driver [dict get $::new_nets $value label]
    if {[dict exists $::mapped $driver]} {
      return [list [lindex [dict get $::spares [dict get $::mapped $driver]] 2]]
    }
  }
  return {}
}

# Levels: 0 for a gate whose output is moved onto a pin of the base, and one
# more for each gate between a gate and such a pin.
set gate_order {}
foreach edit $edits {
  if {[lindex $edit 0] eq "gate"} {
    lappend gate_order [lindex $edit 2]
  }
}
set level [dict create]
set frontier {}
foreach edit $edits {
  if {[lindex $edit 0] eq "move" && [lindex $edit 2 0] eq "base" && [lindex $edit 3 0] eq "new"} {
    set label [dict get $new_nets [lindex $edit 3 1] label]
    if {![dict exists $level $label]} {
      dict set level $label 0
      lappend frontier $label
    }
  }
}
for {set depth 1} {[llength $frontier] > 0} {incr depth} {
  set next {}
  foreach label $frontier {
    set sources [dict values [dict get $labels $label pins]]
    foreach edit $edits {
      if {[lindex $edit 0] eq "move" && [lindex $edit 2 0] eq "gate" && [lindex $edit 2 1] eq $label} {
        lappend sources [lindex $edit 3]
      }
    }
    foreach source $sources {
      if {[lindex $source 0] ne "new"} {
        continue
      }
      set driver [dict get $new_nets [lindex $source 1] label]
      if {![dict exists $level $driver]} {
        dict set level $driver $depth
        lappend next $driver
      }
    }
  }
  set frontier $next
}
set unreached [llength $gate_order]
set ranked {}
foreach label $gate_order {
  lappend ranked [list [expr {[dict exists $level $label] ? [dict get $level $label] : $unreached}] \
    [lsearch -exact $gate_order $label] $label]
}
set ranked [lsort -integer -index 0 [lsort -integer -index 1 $ranked]]

set report {}
foreach entry $ranked {
  set label [lindex $entry 2]
  set gate [dict get $labels $label]
  set number [dict get $gate line]
  set output_net [dict get $gate new_net]

  # Drivers: the gate's own inputs and any input moved onto a source later
  set points {}
  dict for {pin source} [dict get $gate pins] {
    if {$pin ne "CLK"} {
      set points [concat $points [source_points $source]]
    }
  }
  foreach edit $edits {
    if {[lindex $edit 0] eq "move" && [lindex $edit 2 0] eq "gate" && [lindex $edit 2 1] eq $label
        && [lindex $edit 2 2] ne "CLK"} {
      set points [concat $points [source_points [lindex $edit 3]]]
    }
  }

  # Loads: pins moved onto the output, and mapped gates that read it
  foreach edit $edits {
    if {[lindex $edit 0] eq "move" && [lindex $edit 3] eq [list new $output_net]} {
      set location [target_location [lindex $edit 2]]
      if {$location ne ""} {
        lappend points $location
      }
    }
  }
  foreach reader $gate_order {
    if {$reader ne $label && [dict exists $mapped $reader]
        && [list new $output_net] in [dict values [dict get $labels $reader pins]]} {
      lappend points [lindex [dict get $spares [dict get $mapped $reader]] 2]
    }
  }
  if {[llength $points] == 0} {
    set points [fanout_points $output_net]
  }
  if {[llength $points] == 0} {
    stop_at $number "gate $label has neither a placed driver nor a placed load to be mapped near"
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set centroid [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  lassign [nearest_spare [dict get $gate function] $centroid "$changes_file line $number, gate $label"] spare distance
  dict set mapped $label $spare
  lappend report [format "gate %-16s %-6s %-24s %7s um from the centroid (%s, %s) of %d pins, level %s" $label \
    [dict get $gate function] $spare [microns $distance] [microns [lindex $centroid 0]] [microns [lindex $centroid 1]] \
    [llength $points] [expr {[lindex $entry 0] == $unreached ? "-" : [lindex $entry 0]}]]
}

# LONG NEW NETS
# A new net whose pins span more than the repeat length in half-perimeter
# gets a spare buffer nearest the midpoint between its driver and the
# centroid of its loads, and the loads move to the buffer's output.
proc new_net_pins {net_name} {
  set driver [lindex [dict get $::spares [dict get $::mapped [dict get $::new_nets $net_name label]]] 2]
  set loads {}
  foreach edit $::edits {
    if {[lindex $edit 0] eq "gate"} {
      set gate [dict get $::labels [lindex $edit 2]]
      dict for {pin source} [dict get $gate pins] {
        if {$source eq [list new $net_name]} {
          lappend loads [lindex [dict get $::spares [dict get $::mapped [lindex $edit 2]]] 2]
        }
      }
    } elseif {[lindex $edit 0] eq "move" && [lindex $edit 3] eq [list new $net_name]} {
      lappend loads [target_location [lindex $edit 2]]
    }
  }
  return [list $driver $loads]
}

set repeaters [dict create]
foreach net_name [dict keys $new_nets] {
  lassign [new_net_pins $net_name] driver loads
  if {[llength $loads] == 0} {
    stop_at [dict get $new_nets $net_name line] "new net $net_name has no load"
  }
  set xs [lmap point [concat [list $driver] $loads] {lindex $point 0}]
  set ys [lmap point [concat [list $driver] $loads] {lindex $point 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set note ""
  if {$span > $repeat_length} {
    set x 0
    set y 0
    foreach point $loads {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set midpoint [list [expr {([lindex $driver 0] + $x / [llength $loads]) / 2}] [expr {([lindex $driver 1] + $y / [llength $loads]) / 2}]]
    lassign [nearest_spare buf $midpoint "new net $net_name of [microns $span] um"] spare distance
    dict set repeaters $net_name $spare
    set note ", buffered by $spare ([microns $distance] um from the midpoint)"
  }
  lappend report [format "net  %-16s %d loads, half-perimeter %s um%s" $net_name [llength $loads] [microns $span] $note]
}

# RECONNECTION
# Kept cells and nets are released only while their pins move, because odb
# refuses to change a kept cell's connections.
set changed [dict create]
set kept [dict create]

proc release {object} {
  if {[$object isDoNotTouch]} {
    dict set ::kept $object 1
    $object setDoNotTouch 0
  }
}

proc connect_pin {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  release [$iterm getInst]
  if {$old ne "NULL"} {
    release $old
    dict set ::changed [$old getName] $old
    $iterm disconnect
  }
  release $net
  $iterm connect $net
  dict set ::changed [$net getName] $net
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
  }
  return $net
}

proc tie_net {cluster value} {
  if {$value eq "low"} {
    return [$::block findNet ${cluster}_low]
  }
  set tie [dict get $::cluster_ties $cluster high]
  set iterm [$tie findITerm H]
  if {[$iterm getNet] eq "NULL"} {
    connect_pin $iterm [new_net ${cluster}_high]
  }
  return [$iterm getNet]
}

proc source_net {source cluster} {
  lassign $source kind value
  switch $kind {
    net {return $value}
    new {return [new_net $value]}
    tie {return [tie_net $cluster $value]}
  }
}

# The clock net a clock pin reaches through buffers alone
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1 || ![string match BUF* [[$inst getMaster] getName]] || [[lindex $inputs 0] getNet] eq "NULL"} {
      return $net
    }
    set net [[lindex $inputs 0] getNet]
  }
}

foreach edit $edits {
  switch [lindex $edit 0] {
    gate {
      set label [lindex $edit 2]
      set gate [dict get $labels $label]
      lassign [dict get $spares [dict get $mapped $label]] function cluster location inst
      dict for {pin source} [dict get $gate pins] {
        set iterm [$inst findITerm $pin]
        set net [source_net $source $cluster]
        # A spare flop's clock stays on its own tree net when that reaches
        # the same clock as the source through buffers alone, so that the
        # tree's wires stay as they are.
        if {$pin eq "CLK" && [$iterm getNet] ne "NULL" && [clock_root [$iterm getNet]] eq [clock_root $net]} {
          lappend report "gate $label: CLK stays on [[$iterm getNet] getName], which reaches [[clock_root $net] getName] as [$net getName] does"
          continue
        }
        connect_pin $iterm $net
      }
      connect_pin [$inst findITerm [dict get $gate output]] [new_net [dict get $gate new_net]]
    }
    move {
      lassign $edit kind number target source
      if {[lindex $target 0] eq "base"} {
        set iterm [lindex $target 1]
        set inst [$iterm getInst]
        set cluster ""
        if {[lindex $source 0] eq "tie"} {
          stop_at $number "low and high are the ties of a gate's own cluster, and [$inst getName] is not a gate of this list"
        }
      } else {
        lassign [dict get $spares [dict get $mapped [lindex $target 1]]] function cluster location inst
        set iterm [$inst findITerm [lindex $target 2]]
      }
      connect_pin $iterm [source_net $source $cluster]
    }
    revision {
      lassign $edit kind number bit value current target
      set net [$current getNet]
      set parked [$target getNet]
      release [$current getInst]
      release $net
      $current disconnect
      connect_pin $target $net

      # The tie that gave up the bit takes the output net without loads that
      # the other tie leaves, so the two ties swap nets and no net is added
      # or removed. A base whose partner tie has no net gets a new one.
      # Sign-off's frozen check counts a cell only while one of its pins is
      # on a net, and would count a tie left open as removed.
      set vacant [expr {$parked ne "NULL" ? $parked : [new_net revision${bit}_vacant]}]
      connect_pin $current $vacant
      lappend report "revision bit $bit: [$net getName] from [[$current getInst] getName] to [[$target getInst] getName],\
        which keeps [$vacant getName] without loads"
    }
  }
}

dict for {net_name spare} $repeaters {
  set net [$block findNet $net_name]
  set buffered [new_net ${net_name}_buffered]
  set inst [lindex [dict get $spares $spare] 3]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  connect_pin [$inst findITerm A] $net
  connect_pin [$inst findITerm Y] $buffered
  foreach iterm $loads {
    connect_pin $iterm $buffered
  }
}

foreach object [dict keys $kept] {
  $object setDoNotTouch 1
}

# CHANGED NETS
# Every net that gained or lost a pin loses its wire and is routed again.
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
file mkdir $work
set list_file [open $work/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $list_file $name
}
close $list_file
lappend report "changed nets: [dict size $changed]"
set report_file [open $work/mapping.txt w]
puts $report_file [join $report "\n"]
close $report_file
puts [join $report "\n"]
write_def $work/patched.def
puts "metal ECO: [llength $edits] changes mapped, [dict size $changed] nets to route"
