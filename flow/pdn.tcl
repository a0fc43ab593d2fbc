source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

proc on_track {value layer} {
  set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set grid [$tracks getGridX]
  } else {
    set grid [$tracks getGridY]
  }
  set origin [lindex $grid 0]
  set pitch [expr {[lindex $grid 1] - $origin}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {($origin + $pitch * round(($value * $dbu - $origin) / double($pitch))) / double($dbu)}
}

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# FEED LATTICE
# The chip feeds each rail on M7 at the points of a 50 um lattice, with VSS
# offset by 25 um in x and y. The lattice is centred on the core, and both
# the M6 and the M7 patterns repeat every 10 um from it with VSS 5 um on, so
# that every feed point sits on a crossing of its own rail.
set feed_x [on_track [expr {$core_x + ($width - 25 * floor($width / 25)) / 2}] M7]
set feed_y [on_track [expr {$core_y + ($height - 25 * floor($height / 25)) / 2}] M6]
set feed_points {}
for {set x $feed_x} {$x < $core_x + $width} {set x [expr {$x + 25}]} {
  for {set y $feed_y} {$y < $core_y + $height} {set y [expr {$y + 25}]} {
    set column [expr {round(($x - $feed_x) / 25)}]
    set row [expr {round(($y - $feed_y) / 25)}]
    if {$column % 2 == 0 && $row % 2 == 0} {
      lappend feed_points [list VDD $x $y]
    } elseif {$column % 2 == 1 && $row % 2 == 1} {
      lappend feed_points [list VSS $x $y]
    }
  }
}
set report [open $::env(REPORT_DIR)/feed_points.txt w]
foreach point $feed_points {
  puts $report [format "%s M7 %.3f %.3f" {*}$point]
}
close $report
puts [format "feed lattice: VDD from (%.3f, %.3f) um, %d points" $feed_x $feed_y [llength $feed_points]]

# CORE GRID
# M1 and M2 follow the platform rails. M5 carries a 0.216 um stripe of each
# rail every 2.7 um, twice the platform's density at nearly twice the width,
# because the drop at placement was set by the path from the rails up to M6
# as much as by the mesh. M6 carries one strap of each rail every 10 um, the
# widest that its share allows, with the wider strap on VSS, which has 15
# feed points to the 24 of VDD. M7 carries 0.544 um straps on the lattice
# columns and narrower ones between them. The grid takes about 11% of the M6
# tracks, 19% of the M7 tracks and 21% of the M5 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 1.134 -pitch 2.7 -offset 0.300
set m6_offset [expr {fmod($feed_y - $core_y, 10)}]
set m7_offset [expr {fmod($feed_x - $core_x, 10)}]
add_pdn_stripe -grid core -layer M6 -width 0.416 -pitch 10 -nets VDD -offset $m6_offset
add_pdn_stripe -grid core -layer M6 -width 0.544 -pitch 10 -nets VSS \
  -offset [expr {fmod($m6_offset + 5, 10)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.456 -pitch 10 \
  -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width 0.16 -pitch 10 -nets VDD \
  -offset [expr {fmod($m7_offset + 2.5, 10)}]
add_pdn_stripe -grid core -layer M7 -width 0.288 -pitch 10 -nets VSS \
  -offset [expr {fmod($m7_offset + 7.5, 10)}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays stand closer than the deck's cut spacing allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM GRID
# The M5 stripes of the core grid cross every SRAM and pick up its M4 rails.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -orient {R0 MY MX R180} -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# FEED POINT CHECK
# Each feed point must lie on an M6 strap, an M7 strap and a V6 array of its
# own rail.
set misses 0
foreach point $feed_points {
  lassign $point net_name x y
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set found {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] <= $px && $px <= [$box xMax] && [$box yMin] <= $py && $py <= [$box yMax]} {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          lappend found [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
        } else {
          lappend found [[$box getTechLayer] getName]
        }
      }
    }
  }
  foreach layer {M6 M6-M7 M7} {
    if {$layer ni $found} {
      puts [format "feed point %s (%.3f, %.3f) has no %s" $net_name $x $y $layer]
      incr misses
    }
  }
}
if {$misses > 0} {
  fail_stage "$misses feed point layers missing"
}
puts "feed point check: [llength $feed_points] points on M6/M7 crossings"

# SUPPLY CHECK
# Only taps and macros are placed here. The placed cells are checked again
# once they are legal.
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

write_stage pdn
