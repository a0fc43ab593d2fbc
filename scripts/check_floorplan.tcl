if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "FAIL database: set CHECK_DB to a placed database"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses 0

proc report {item ok text} {
  global misses
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr misses
  }
}

proc um {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# OUTLINE
# The height moves in steps of 2.16 um and the width is 1.5 times the height, both on the
# 1 nm grid, so the ratio is held to 1 nm of width.
set width [$die dx]
set height [$die dy]
set ratio_ok [expr {abs(2 * $width - 3 * $height) <= 2 && $width > $height}]
report outline $ratio_ok "die [um $width] x [um $height] um, width/height [format %.4f [expr {double($width) / $height}]] (3:2, longer east to west)"

# FROZEN OUTLINE
# The outline was fixed at RTL freeze from the measured area of the scan netlist.
set frozen_core {262.44 174.96}
set core_size [list [um [$core dx]] [um [$core dy]]]
set frozen_ok [expr {abs([lindex $core_size 0] - [lindex $frozen_core 0]) < 0.001 &&
  abs([lindex $core_size 1] - [lindex $frozen_core 1]) < 0.001}]
report frozen_outline $frozen_ok "core [lindex $core_size 0] x [lindex $core_size 1] um, frozen at [lindex $frozen_core 0] x [lindex $frozen_core 1] um"

# UTILIZATION
# The core is sized for 52% with the scan netlist and the macros. The height step moves the
# figure by about 1.2 points, so rounding leaves up to 0.6, and 0.4 more is allowed for cell
# area that changes after the outline is frozen. Taps, fill and decaps are not counted, since
# they come after the outline. Buffers from timing repair are counted, so the check is meant
# for the databases from the floorplan to global placement.
set target 52.0
set tolerance 1.0
set cell_area 0.0
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report utilization [expr {abs($utilization - $target) <= $tolerance}] \
  [format "%.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2), target %.0f%% +/- %.1f" \
    $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
    [expr {$core_area / $dbu / $dbu}] $target $tolerance]

# KEEP-OUTS
# The floorplan cuts the rows 2 um around every macro, so no row may come closer, and no cell
# once the cells are legal. Before legalization (fewer than 99% of the cells on a site) cells
# in the keep-out are only counted, because the legalizer moves them onto the rows.
set keepout [expr {round(2.0 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]
set row_y [dict create]
foreach row [$block getRows] {
  dict set row_y [[$row getBBox] yMin] 1
}
set on_site 0
set placed 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  incr placed
  set cell_box [$inst getBBox]
  if {[dict exists $row_y [$cell_box yMin]] && ([$cell_box xMin] - [$core xMin]) % $site_width == 0} {
    incr on_site
  }
}
set legalized [expr {$placed > 0 && $on_site >= 0.99 * $placed}]
set close_rows 0
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set ring [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
    [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$ring]} {
      incr close_rows
    }
  }
  foreach inst $cells {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] {*}$ring]} {
      lappend intruders "[$inst getName] near [$macro getName]"
    }
  }
}
set cell_state [expr {$legalized ? "legal" : "not yet legalized"}]
if {![llength $macros] || ![llength [$block getRows]]} {
  report keepouts 0 "[llength $macros] macros and [llength [$block getRows]] rows in the database"
} else {
  report keepouts [expr {!$close_rows && !($legalized && [llength $intruders])}] \
    "$close_rows rows and [llength $intruders] cells ($cell_state, $on_site of $placed on a site) within\
    [um $keepout] um of a macro[expr {[llength $intruders] ? " ([lrange $intruders 0 4])" : ""}]"
}

# PIN SIDES AND LAYERS
# npu_ pins on the west edge, cdr_ pins on the east edge, on M4 or M6, and all others on the
# south edge on M5.
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  if {[string match npu_* $name]} {
    set side west
    set layers {M4 M6}
  } elseif {[string match cdr_* $name]} {
    set side east
    set layers {M4 M6}
  } else {
    set side south
    set layers {M5}
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name has no pin shape"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set touches [dict create \
        west [expr {[$box xMin] == [$die xMin]}] \
        east [expr {[$box xMax] == [$die xMax]}] \
        south [expr {[$box yMin] == [$die yMin]}]]
      if {![dict get $touches $side] || $layer ni $layers} {
        lappend misplaced "$name ($layer at [um [$box xMin]] [um [$box yMin]])"
      }
    }
  }
}
report pins [expr {$pin_count > 0 && ![llength $misplaced]}] \
  "$pin_count signal pins, [llength $misplaced] off their edge or layer[expr {[llength $misplaced] ? " ([lrange $misplaced 0 4])" : ""}]"

# PIN PLAN
# Every signal pin keeps the layer and rectangle of the released pin plan.
set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow pin_plan_procs.tcl]
set plan_path [expr {[info exists ::env(PIN_PLAN)] ? $::env(PIN_PLAN) : [file join $root flow pin_plan.def]}]
if {[catch {read_pin_plan $plan_path} plan]} {
  report pin_plan 0 "plan not read: $plan"
} else {
  set moves [plan_pin_differences $block $plan]
  report pin_plan [expr {![llength $moves]}] \
    "[dict size [dict get $plan pins]] planned pins, [llength $moves] differ from $plan_path[expr {[llength $moves] ? " ([lrange $moves 0 4])" : ""}]"
}

# MACRO ORIENTATION
# The SRAM pins sit on M4 at a 0.048 um pitch along one edge and have no legal access when
# turned by 90 degrees.
set turned {}
foreach macro $macros {
  if {[$macro getOrient] ni {R0 MY MX R180}} {
    lappend turned "[$macro getName] [$macro getOrient]"
  }
}
report orientation [expr {[llength $macros] == 19 && ![llength $turned]}] \
  "[llength $macros] macros, [llength $turned] turned[expr {[llength $turned] ? " ([lrange $turned 0 4])" : ""}]"

# MACRO EDGES
# Tile bank 0 and the weight macro are flush north, tile bank 1 and the anchor macros flush
# south, and each lane has one CDF macro on either edge.
set astray {}
set lane_edges {}
foreach macro $macros {
  set name [$macro getName]
  set master [[$macro getMaster] getName]
  set box [$macro getBBox]
  set edge none
  if {[$box yMax] == [$core yMax]} {
    set edge north
  } elseif {[$box yMin] == [$core yMin]} {
    set edge south
  }
  if {$master eq "fakeram_256x64" && [regexp {bank\D*([01])\D} $name -> bank]} {
    set planned [expr {$bank == 0 ? "north" : "south"}]
  } elseif {$master eq "fakeram7_64x256"} {
    set planned north
  } elseif {$master eq "fakeram7_128x64"} {
    set planned south
  } elseif {$master eq "fakeram_256x128" && [regexp {lane\D*([0-3])\D} $name -> lane]} {
    dict lappend lane_edges $lane $edge
    set planned [expr {$edge eq "none" ? "north or south" : $edge}]
  } else {
    set planned unknown
  }
  if {$edge ne $planned} {
    lappend astray "$name ($edge, planned $planned)"
  }
}
foreach lane {0 1 2 3} {
  if {![dict exists $lane_edges $lane] || [lsort [dict get $lane_edges $lane]] ne {north south}} {
    lappend astray "CDF lane $lane is not one north and one south"
  }
}
report edges [expr {[llength $macros] == 19 && ![llength $astray]}] \
  "[llength $astray] macros off their planned core edge[expr {[llength $astray] ? " ([lrange $astray 0 4])" : ""}]"

# ROUTING LAYERS
# Signals route on M2 to M7, and the reduced stack has nothing above M7.
set above {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 7} {
    lappend above [$layer getName]
  }
}
set min_level [$block getMinRoutingLayer]
set max_level [$block getMaxRoutingLayer]
set layer_ok [expr {![llength $above] && $min_level == 2 && $max_level == 7}]
report layers $layer_ok "signal routing levels $min_level to $max_level (M2 to M7 planned), technology layers above M7: [expr {[llength $above] ? $above : "none"}]"

# SCAN CHAINS
# A chain runs from scan_in[n] through SI and QN of scan flops to scan_out[n]. Buffers and
# inverters may stand between two links. Chains 0 to 6 are clocked by core_clk and chain 7
# by apb_clk. No chain may end on a synchronizer's first stage, whose output would then
# also drive a port.
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan flops and scan outputs reached from a net through repeaters, as {kind name-or-instance}
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
        lappend nets [output_net $inst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  return $found
}

# Clock port behind a clock pin, through repeaters and clock gates, cached by net
set clock_sources [dict create]
proc clock_source {iterm} {
  global clock_sources
  set start [$iterm getNet]
  if {$start eq "NULL"} {
    return none
  }
  if {[dict exists $clock_sources [$start getName]]} {
    return [dict get $clock_sources [$start getName]]
  }
  set net $start
  set source none
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set port [lindex [$net getBTerms] 0]
    if {$port ne "" && [$port getIoType] eq "INPUT"} {
      set source [$port getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set next NULL
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && ([is_repeater $inst] || [[$candidate getMTerm] getName] eq "CLK")} {
        set next [$candidate getNet]
      }
    }
    set net $next
  }
  dict set clock_sources [$start getName] $source
  return $source
}

# Registers with and without a scan input. Spare flops stay out of the chains.
set flops {}
set plain_flops {}
set spare_flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
  } elseif {[$master findMTerm SI] ne "NULL"} {
    lappend flops $inst
  } elseif {[$master findMTerm D] ne "NULL"} {
    lappend plain_flops $inst
  }
}

set chained 0
set stitched_inputs 0
set chain_faults {}
set lengths {}
set on_chain [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] missing or unconnected"
    continue
  }
  set clock [expr {$chain == 7 ? "apb_clk" : "core_clk"}]
  set loads [scan_loads [$port getNet]]
  if {![llength $loads]} {
    continue
  }
  incr stitched_inputs
  set length 0
  set previous ""
  set kind ""
  while 1 {
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $chain forks or ends after $length flops"
      break
    }
    lassign [lindex $loads 0] kind next
    if {$kind eq "port"} {
      if {$next eq "scan_out\[$chain\]"} {
        incr chained
      } else {
        lappend chain_faults "chain $chain ends on $next"
      }
      break
    }
    set name [$next getName]
    if {[dict exists $on_chain $name]} {
      lappend chain_faults "chain $chain reaches $name again"
      break
    }
    dict set on_chain $name $chain
    incr length
    set source [clock_source [$next findITerm CLK]]
    if {$source ne $clock} {
      lappend chain_faults "chain $chain holds $name clocked from $source"
    }
    set previous $name
    set loads [scan_loads [output_net $next]]
  }
  if {$length && [regexp {stage1_q} $previous] && $kind eq "port"} {
    lappend chain_faults "chain $chain ends on synchronizer stage $previous"
  }
  lappend lengths $length
}
set loose 0
foreach inst $flops {
  if {![dict exists $on_chain [$inst getName]]} {
    incr loose
  }
}
foreach inst $spare_flops {
  if {[dict exists $on_chain [$inst getName]]} {
    lappend chain_faults "spare [$inst getName] is on a chain"
  }
}
if {$stitched_inputs == 0} {
  report scan 0 "not stitched yet ([llength $flops] scan flops, [llength $plain_flops] plain flops)"
} else {
  set scan_ok [expr {$chained == 8 && ![llength $chain_faults] && $loose == 0 && ![llength $plain_flops]}]
  report scan $scan_ok "$chained of 8 chains complete, lengths {$lengths}, [llength $plain_flops] plain flops,\
    $loose scan flops off the chains, [llength $spare_flops] spare flops left out[expr {[llength $chain_faults] ? ", [lrange $chain_faults 0 4]" : ""}]"
}

puts "check_floorplan: $misses of 9 items missed on $::env(CHECK_DB)"
exit [expr {$misses ? 1 : 0}]
