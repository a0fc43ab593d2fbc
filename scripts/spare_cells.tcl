set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {round(0.054 * $dbu)}]

# CLUSTER CONTENTS
# Kind, master and count, in the order the cells are laid in the cluster's
# two rows. The mix is derived in the plan, section Spare cells and metal
# revisions.
set spare_kinds {
  flop  SDFHx1_ASAP7_75t_L  2
  xnor2 XNOR2x1_ASAP7_75t_R 1
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  1
  bufs  BUFx4f_ASAP7_75t_R  1
  buf   BUFx2_ASAP7_75t_R   1
  invs  INVx3_ASAP7_75t_R   1
  inv   INVx1_ASAP7_75t_R   1
  tielo TIELOx1_ASAP7_75t_R 1
  tiehi TIEHIx1_ASAP7_75t_R 1
}

# LATTICE
# Rows of cluster points every 29.16 um (six rows over the core), and columns
# every 30 um over the west and middle bands. The logic band between the tile
# buffer rows, west of the CDF columns, gets a second set of points at the
# centres of the lattice cells. The CDF channels and the coder strip each get
# a column of their own at their centre line, and the gap between the two
# halves of the CDF columns a point over each column. In the first and last
# rows, west of the CDF columns, the macros flush with the core edge leave
# logic only in the gaps between them, so those rows get a point on the centre
# line of each gap instead of the 30 um columns.
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set macro_boxes {}
set south_macros {}
set north_macros {}
set cdf_columns {}
set cdf_south_top $core_y0
set cdf_north_bottom [expr {$core_y0 + $core_height}]
set tile_low $core_y0
set tile_high [expr {$core_y0 + $core_height}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  lappend macro_boxes [list $x0 $y0 $x1 $y1]
  if {$y0 == $core_y0} {
    lappend south_macros [list $x0 $x1]
  }
  if {$y1 == $core_y0 + $core_height} {
    lappend north_macros [list $x0 $x1]
  }
  if {$master eq "fakeram_256x128"} {
    lappend cdf_columns [list $x0 $x1]
    if {$y0 == $core_y0} {
      set cdf_south_top [expr {max($cdf_south_top, $y1)}]
    } else {
      set cdf_north_bottom [expr {min($cdf_north_bottom, $y0)}]
    }
  }
  if {$master eq "fakeram_256x64"} {
    if {$y0 == $core_y0} {
      set tile_low [expr {max($tile_low, $y1)}]
    } else {
      set tile_high [expr {min($tile_high, $y0)}]
    }
  }
}
set cdf_columns [lsort -unique -real -index 0 $cdf_columns]
set cdf_west [lindex $cdf_columns 0 0]

set pitch_x 30.0
set pitch_y [expr {$core_height / 6}]
set points {}
for {set row 1} {$row < 5} {incr row} {
  set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
  for {set x [expr {$core_x0 + $pitch_x / 2}]} {$x < $cdf_west} {set x [expr {$x + $pitch_x}]} {
    lappend points [list $x $y]
  }
}

# Gaps along the south and north edges. A gap narrower than a cluster sends
# its point to the nearest slot beyond the end of the shorter macro, so that
# the port buffers in the gap are not left to the clusters of the channels on
# either side, 27 um away.
foreach {macros row} [list $south_macros 0 $north_macros 5] {
  set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
  set east $core_x0
  foreach macro [lsort -real -index 0 $macros] {
    lassign $macro x0 x1
    if {$x0 - $east > 1.0} {
      lappend points [list [expr {($east + $x0) / 2}] $y]
    }
    if {$x0 >= $cdf_west} {
      break
    }
    set east [expr {max($east, $x1)}]
  }
}
for {set row 0} {$row < 5} {incr row} {
  set y [expr {$core_y0 + ($row + 1) * $pitch_y}]
  if {$y < $tile_low || $y > $tile_high} {
    continue
  }
  for {set x [expr {$core_x0 + $pitch_x}]} {$x < $cdf_west - $pitch_x / 2} {set x [expr {$x + $pitch_x}]} {
    lappend points [list $x $y]
  }
}

# Channel and strip centre lines east of the first CDF column
set east_lines {}
for {set i 0} {$i < [llength $cdf_columns] - 1} {incr i} {
  set west_edge [lindex $cdf_columns $i 1]
  set east_edge [lindex $cdf_columns [expr {$i + 1}] 0]
  if {$east_edge - $west_edge > 10.0} {
    lappend east_lines [expr {($west_edge + $east_edge) / 2}]
  }
}
lappend east_lines [expr {([lindex $cdf_columns end 1] + $core_x0 + $core_width) / 2}]
foreach x $east_lines {
  for {set row 0} {$row < 6} {incr row} {
    lappend points [list $x [expr {$core_y0 + ($row + 0.5) * $pitch_y}]]
  }
}

# Columns that stand back to back share one gap point
set gap_y [expr {($cdf_south_top + $cdf_north_bottom) / 2}]
set column_west [lindex $cdf_columns 0 0]
set column_east [lindex $cdf_columns 0 1]
foreach column [lrange $cdf_columns 1 end] {
  if {[lindex $column 0] - $column_east < 1.0} {
    set column_east [lindex $column 1]
    continue
  }
  lappend points [list [expr {($column_west + $column_east) / 2}] $gap_y]
  lassign $column column_west column_east
}
lappend points [list [expr {($column_west + $column_east) / 2}] $gap_y]

# FREE ROW SPACE
# Rows after tap insertion, with the taps as occupied spans. A cluster takes
# two adjacent rows, each with a free span of the cluster's row width.
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_spans]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]

proc add_occupied {y x0 x1} {
  global occupied
  lappend occupied($y) [list $x0 $x1]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  add_occupied [$box yMin] [$box xMin] [$box xMax]
}

proc span_free {y x0 x1} {
  global occupied row_spans
  if {![dict exists $row_spans $y]} {
    return 0
  }
  set inside 0
  foreach span [dict get $row_spans $y] {
    if {[lindex $span 0] <= $x0 && $x1 <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[info exists occupied($y)]} {
    foreach used $occupied($y) {
      if {[lindex $used 0] < $x1 && $x0 < [lindex $used 1]} {
        return 0
      }
    }
  }
  return 1
}

proc row_orient {y x} {
  global row_spans
  foreach span [dict get $row_spans $y] {
    if {[lindex $span 0] <= $x && $x < [lindex $span 1]} {
      return [lindex $span 2]
    }
  }
}

# Cells of one cluster, split into two rows of about equal width
proc cluster_rows {cells} {
  set total 0
  foreach cell $cells {
    incr total [[lindex $cell 1] getWidth]
  }
  set first {}
  set second {}
  set width 0
  foreach cell $cells {
    if {$width < $total / 2} {
      lappend first $cell
      incr width [[lindex $cell 1] getWidth]
    } else {
      lappend second $cell
    }
  }
  return [list $first $second]
}

proc row_width {cells} {
  set width 0
  foreach cell $cells {
    incr width [[lindex $cell 1] getWidth]
  }
  return $width
}

# Nearest two-row slot to a point, searched outwards within the reach given
proc find_slot {x y rows reach} {
  global dbu site_width row_ys row_height core
  set widths [list [row_width [lindex $rows 0]] [row_width [lindex $rows 1]]]
  set span [expr {max([lindex $widths 0], [lindex $widths 1])}]
  set best {}
  set best_distance 1e30
  set reach_dbu [expr {round($reach * $dbu)}]
  set x_dbu [expr {round($x * $dbu)}]
  set y_dbu [expr {round($y * $dbu)}]
  foreach row_y $row_ys {
    set dy [expr {abs($row_y + $row_height - $y_dbu)}]
    if {$dy > $reach_dbu || $row_y + $row_height ni $row_ys} {
      continue
    }
    set upper [expr {$row_y + $row_height}]
    for {set offset 0} {$offset <= $reach_dbu} {incr offset $site_width} {
      foreach sign {1 -1} {
        set left [expr {$x_dbu - $span / 2 + $sign * $offset}]
        set left [expr {[$core xMin] + $site_width * round(($left - [$core xMin]) / double($site_width))}]
        set distance [expr {hypot($offset, $dy)}]
        if {$distance >= $best_distance} {
          continue
        }
        if {[span_free $row_y $left [expr {$left + [lindex $widths 0]}]]
            && [span_free $upper $left [expr {$left + [lindex $widths 1]}]]} {
          set best [list $left $row_y]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

proc place_cells {cells left y} {
  set x $left
  foreach cell $cells {
    lassign $cell inst master
    $inst setOrient [row_orient $y $x]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    add_occupied $y $x [expr {$x + [$master getWidth]}]
    incr x [$master getWidth]
  }
}

# REVISION PARTNERS
# Each version bit's tie cell gets a partner of the other value, so that a
# metal change moves the bit's net from one to the other. The pairs join the
# cluster nearest the register file's read path. A partner drives a net of its
# own without loads, because sign-off's frozen check counts a cell only while
# one of its pins is on a net, and would count an open partner as added when
# a revision connects it.
set revision_cells {}
foreach inst [$block getInsts] {
  if {![regexp {g_revision\\?\[(\d)\\?\]} [$inst getName] -> bit]} {
    continue
  }
  switch [[$inst getMaster] getName] {
    TIEHIx1_ASAP7_75t_R {set partner TIELOx1_ASAP7_75t_R}
    TIELOx1_ASAP7_75t_R {set partner TIEHIx1_ASAP7_75t_R}
    default {fail_stage "revision cell [$inst getName] is a [[$inst getMaster] getName]"}
  }
  set partner_inst [odb::dbInst_create $block [$db findMaster $partner] spare_revision$bit]
  set partner_net [odb::dbNet_create $block spare_revision${bit}_out]
  $partner_net setSigType SIGNAL
  [$partner_inst findITerm [expr {$partner eq "TIEHIx1_ASAP7_75t_R" ? "H" : "L"}]] connect $partner_net
  lappend revision_cells [list $inst [$inst getMaster]] [list $partner_inst [$partner_inst getMaster]]
}
if {[llength $revision_cells] != 16} {
  fail_stage "[expr {[llength $revision_cells] / 2}] revision cells found, 8 expected"
}
set revision_point [list [expr {$core_x0 + 0.45 * $core_width}] [expr {$core_y0 + 0.65 * $core_height}]]

# CLUSTERS
# The spare flops hang on the core_clk tree. With their clocks on a tie they
# would be unclocked registers to the flow's timing and to sign-off, and on
# the tree a metal change uses them without new clock wiring.
set core_clock_net [[$block findBTerm core_clk] getNet]
if {$core_clock_net eq "NULL"} {
  fail_stage "core_clk has no net"
}
set cluster 0
set cluster_report {}
set dropped 0
set points [lsort -real -index 1 [lsort -real -index 0 $points]]
set revision_index -1
set revision_distance 1e30
for {set i 0} {$i < [llength $points]} {incr i} {
  lassign [lindex $points $i] x y
  set distance [expr {hypot($x - [lindex $revision_point 0], $y - [lindex $revision_point 1])}]
  if {$distance < $revision_distance} {
    set revision_distance $distance
    set revision_index $i
  }
}
for {set i 0} {$i < [llength $points]} {incr i} {
  lassign [lindex $points $i] x y
  set name [format spare_c%02d $cluster]
  set cells {}
  foreach {kind master_name count} $spare_kinds {
    set master [$db findMaster $master_name]
    for {set n 1} {$n <= $count} {incr n} {
      set suffix [expr {$kind in {tielo tiehi} ? $kind : "${kind}_$n"}]
      lappend cells [list $name $suffix $master]
    }
  }
  set shapes {}
  foreach cell $cells {
    lappend shapes [list $cell [lindex $cell 2]]
  }
  if {$i == $revision_index} {
    set shapes [concat $shapes $revision_cells]
  }
  set rows [cluster_rows $shapes]
  set slot [find_slot $x $y $rows 15.0]
  if {$slot eq ""} {
    if {$i == $revision_index} {
      fail_stage "no room for the revision cells near [lindex $points $i]"
    }
    puts [format "spare cells: no room within 15 um of (%.1f, %.1f) um" $x $y]
    incr dropped
    continue
  }

  # Create the cluster's cells only once its slot is known
  set placed {}
  foreach row $rows {
    set row_cells {}
    foreach shape $row {
      lassign $shape cell master
      if {[llength $cell] == 3} {
        set inst [odb::dbInst_create $block $master [lindex $cell 0]_[lindex $cell 1]]
      } else {
        set inst [lindex $shape 0]
      }
      lappend row_cells [list $inst $master]
    }
    lappend placed $row_cells
  }
  lassign $slot left row_y
  place_cells [lindex $placed 0] $left $row_y
  place_cells [lindex $placed 1] $left [expr {$row_y + $row_height}]

  # Tie every input of the cluster's spares to its low tie, but for the
  # flops' clocks
  set low_net [odb::dbNet_create $block ${name}_low]
  $low_net setSigType SIGNAL
  [[$block findInst ${name}_tielo] findITerm L] connect $low_net
  foreach row $placed {
    foreach cell $row {
      set inst [lindex $cell 0]
      if {![string match ${name}_* [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $core_clock_net
        } elseif {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          $iterm connect $low_net
        }
      }
    }
  }
  lappend cluster_report [format "%s %.2f %.2f" $name [expr {($left + max([row_width [lindex $rows 0]], [row_width [lindex $rows 1]]) / 2) / double($dbu)}] \
    [expr {($row_y + $row_height) / double($dbu)}]]
  incr cluster
}

# REPORT
set spare_count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
  }
}
file mkdir $::env(REPORT_DIR)
set report [open $::env(REPORT_DIR)/spare_clusters.txt w]
puts $report "# cluster x_um y_um (centre of the two rows)"
foreach line $cluster_report {
  puts $report $line
}
close $report
puts "spare cells: $cluster clusters, $spare_count cells with the revision partners, $dropped lattice points dropped"
