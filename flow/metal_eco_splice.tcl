source $::env(FLOW_DIR)/metal_eco_procs.tcl
set platform $::env(PLATFORM_DIR)
set work $::env(ECO_WORK)

set changed [dict create]
set list_file [open $work/changed_nets.txt]
foreach name [split [string trim [read $list_file]] "\n"] {
  dict set changed $name 1
}
close $list_file

# SPLICE
# The NETS entries of the changed nets in the routed scratch DEF replace
# theirs in the patched DEF. Every other line of the patched DEF is kept.
proc net_entries {path names} {
  set entries [dict create]
  set file [open $path]
  set inside 0
  set name ""
  while {[gets $file line] >= 0} {
    if {!$inside} {
      set inside [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {$name eq "" && [regexp {^\s*- (\S+)} $line -> candidate] && [dict exists $names $candidate]} {
      set name $candidate
    }
    if {$name ne ""} {
      dict append entries $name "$line\n"
      if {[string index [string trimright $line] end] eq ";"} {
        set name ""
      }
    }
  }
  close $file
  return $entries
}

set routed [net_entries $work/routed.def $changed]
foreach name [dict keys $changed] {
  if {![dict exists $routed $name]} {
    stop "changed net $name is not in the routed DEF"
  }
}

set input [open $work/patched.def]
set output [open $work/result.def w]
set inside 0
set skipping 0
set spliced 0
while {[gets $input line] >= 0} {
  if {!$inside} {
    set inside [string match "NETS *" $line]
  } elseif {[string match "END NETS*" $line]} {
    set inside 0
  } elseif {!$skipping && [regexp {^\s*- (\S+)} $line -> name] && [dict exists $changed $name]} {
    puts -nonewline $output [dict get $routed $name]
    incr spliced
    set skipping 1
  }
  if {$skipping} {
    if {[string index [string trimright $line] end] eq ";"} {
      set skipping 0
    }
    continue
  }
  puts $output $line
}
close $input
close $output
if {$spliced != [dict size $changed]} {
  stop "$spliced of [dict size $changed] changed nets spliced"
}

# RESULT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$master.lef
}
read_def $work/result.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE)
set base_block [[$base_db getChip] getBlock]
set base_tech [$base_db getTech]

# CELLS
# DEF carries neither FIRM placement nor dont_touch, so both come back from
# the base. Every cell, fill included, must stand as in the base.
set missing 0
set resized 0
set moved 0
foreach base_inst [$base_block getInsts] {
  set inst [$block findInst [$base_inst getName]]
  if {$inst eq "NULL"} {
    incr missing
    continue
  }
  if {[[$inst getMaster] getName] ne [[$base_inst getMaster] getName]} {
    incr resized
  }
  if {[$inst getLocation] ne [$base_inst getLocation] || [$inst getOrient] ne [$base_inst getOrient]} {
    incr moved
  }
  $inst setPlacementStatus [$base_inst getPlacementStatus]
  $inst setDoNotTouch [$base_inst isDoNotTouch]
}
set added [expr {[llength [$block getInsts]] - [llength [$base_block getInsts]] + $missing}]
puts "metal ECO: cells added $added, removed $missing, moved $moved, resized $resized, of [llength [$base_block getInsts]] with fill"
if {$added + $missing + $moved + $resized > 0} {
  stop "the cells differ from the base"
}

# NETS
# Every net that the change list left alone must have the base's pins,
# routed shapes and special wires, shape for shape.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lappend shapes "via [$via getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      } else {
        lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return [lsort $shapes]
}

proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  return [lsort $shapes]
}

set compared 0
set differ {}
foreach base_net [$base_block getNets] {
  set name [$base_net getName]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend differ "$name is missing"
    continue
  }
  $net setDoNotTouch [$base_net isDoNotTouch]
  if {[dict exists $changed $name]} {
    continue
  }
  incr compared
  if {[net_pins $net] ne [net_pins $base_net]} {
    lappend differ "$name: pins"
  }
  if {[$net getSigType] ne [$base_net getSigType] || [$net getWireType] ne [$base_net getWireType]} {
    lappend differ "$name: signal or wire type"
  }
  set shapes [expr {[$net getWire] eq "NULL" ? {} : [shape_text [$net getWire] $tech]}]
  set base_shapes [expr {[$base_net getWire] eq "NULL" ? {} : [shape_text [$base_net getWire] $base_tech]}]
  if {$shapes ne $base_shapes} {
    lappend differ "$name: [llength $base_shapes] routed shapes in the base, [llength $shapes] now"
  }
  if {[special_shapes $net] ne [special_shapes $base_net]} {
    lappend differ "$name: special wires"
  }
}
foreach base_bterm [$base_block getBTerms] {
  set bterm [$block findBTerm [$base_bterm getName]]
  if {$bterm eq "NULL" || [pin_shapes $bterm] ne [pin_shapes $base_bterm]} {
    lappend differ "pin [$base_bterm getName]"
  }
}
foreach net [$block getNets] {
  if {[$base_block findNet [$net getName]] eq "NULL" && ![dict exists $changed [$net getName]]} {
    lappend differ "[$net getName] is a new net outside the change"
  }
}
puts "metal ECO: $compared unchanged nets compared with the base, [llength $differ] differences"
foreach line [lrange $differ 0 19] {
  puts "  $line"
}
if {[llength $differ] > 0} {
  stop "[llength $differ] differences from the base outside the changed nets"
}

# ROUTED CHANGES
# Wire length of the changed nets by layer, and nothing above M7.
set lengths [dict create]
set vias 0
set rerouted {}
set open_nets {}
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    lappend open_nets $name
    continue
  }
  lappend rerouted $name
  foreach shape [wire_shapes [$net getWire] $tech] {
    if {[lindex $shape 0] eq "via"} {
      set layer [[lindex $shape 1] getTopLayer]
      incr vias
    } else {
      set layer [lindex $shape 1]
      lassign [lrange $shape 2 5] x0 y0 x1 y1
      dict incr lengths [$layer getName] [expr {max($x1 - $x0, $y1 - $y0)}]
    }
    if {[$layer getRoutingLevel] > 7} {
      stop "$name has a shape on [$layer getName]"
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
set summary {}
foreach layer [lsort [dict keys $lengths]] {
  lappend summary "$layer [format %.1f [expr {[dict get $lengths $layer] / double($dbu)}]] um"
}
set report [open $work/rerouted_nets.txt w]
puts $report [join $rerouted "\n"]
close $report
puts "metal ECO: [dict size $changed] nets changed, [llength $rerouted] routed again ([join $summary {, }], $vias vias)"
if {[llength $open_nets] > 0} {
  puts "metal ECO: without wires, as they have fewer than two pins: [join $open_nets {, }]"
}

# ROUTING CHECK
# The router of the scratch design saw the held nets only as special shapes,
# and it does not hold M3's corner spacing against them: on release-6's base
# it left such markers between changed and held nets, which sign-off's
# routing check found. The router's checker therefore runs again here over
# the changed nets with every net a normal one. Each marker that names a
# changed net becomes a routing keep-out on its layer (keepouts_new.txt,
# layer and box in um), and make routes the scratch design again with the
# keep-outs as obstructions, so that the changed wire keeps its spacing from
# the spot. The mapping of spares stays. Markers on unchanged nets alone are
# left to sign-off, since the checker also reports false ones at the edges of
# its box.
set margin [expr {10 * $dbu}]
set check_box {}
foreach name $rerouted {
  set box [[$block findNet $name] getTermBBox]
  if {$box eq "NULL"} {
    continue
  }
  set grown [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  if {$check_box eq ""} {
    set check_box $grown
  } else {
    lassign $check_box x0 y0 x1 y1
    lassign $grown a0 b0 a1 b1
    set check_box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
  }
}
if {$check_box ne ""} {
  drt::check_drc -box $check_box -output_file $work/splice_drc.rpt
  set report_file [open $work/splice_drc.rpt]
  set lines [split [read $report_file] "\n"]
  close $report_file
  # A marker is three lines: its type, its sources and its box with layer.
  set markers {}
  set type ""
  set sources ""
  foreach line $lines {
    if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> type]} {
      set sources ""
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
                 -> x0 y0 x1 y1 layer]} {
      if {$type eq ""} {
        stop "the routing check's report has a box without a type ($work/splice_drc.rpt)"
      }
      set names {}
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && [dict exists $changed $name]} {
          lappend names $name
        }
      }
      if {[llength $names] > 0} {
        lappend markers [list $type $layer $x0 $y0 $x1 $y1 $names]
      }
      set type ""
    } elseif {[string trim $line] ne ""} {
      stop "the routing check's report has a line that is not understood: $line"
    }
  }
  if {[llength $markers] > 0} {
    set keepouts [open $work/keepouts_new.txt w]
    foreach marker $markers {
      lassign $marker type layer x0 y0 x1 y1 names
      puts "metal ECO: routing check marker $type on $layer ($x0 $y0) - ($x1 $y1), [join $names {, }]"
      puts $keepouts "$layer $x0 $y0 $x1 $y1"
    }
    close $keepouts
    stop "the routing check found [llength $markers] markers on changed nets ($work/splice_drc.rpt)"
  }
  puts "metal ECO: routing check over the changed nets, 0 markers on them"
}

write_db $work/spliced.odb
