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

# KEPT CELLS
# Spares and revision ties are kept from here on, so that no repair resizes,
# buffers or removes them. global_connect passes over kept cells, so the
# supply pins must already be joined. The spare flops are left free, because
# the clock tree builder stops on a kept sink (ODB-0370), and their fixed
# placement, constant D and open output leave repair nothing to change.
set kept_cells {}
foreach inst [$block getInsts] {
  if {[string match spare_*_flop* [$inst getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]] || [string match *g_revision* [$inst getName]]} {
    lappend kept_cells $inst
  }
}
foreach inst $kept_cells {
  foreach pin {VDD VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $pin} {
      fail_stage "$pin of [$inst getName] is not on its supply net"
    }
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $net setDoNotTouch 1
    }
  }
}
puts "kept cells: [llength $kept_cells]"

# FEED LATTICE
# The chip feeds each rail on M7 at the points of a 50 um lattice, with VSS
# offset by 25 um in x and y. The lattice is centred on the core, and the M6
# and M7 patterns below repeat every 50 um from it, so that every feed point
# sits on a crossing of its own rail.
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
# M1 and M2 follow the platform rails. M5 carries a 0.6 um stripe of each rail
# every 2.7 um. M5 has no share limit, and against 0.216 um stripes the wide
# ones lower the routed drop by about 11% on VDD and 14% on VSS. They take
# 56% of the M5 tracks, and global route still ends without overflow.
# M6 and M7 use only 0.544 um straps snapped to the routing tracks. Next to a
# shape that wide the spacing table asks 0.072 um, so each strap takes 11
# tracks, the fewest per micron of metal of any width in the table. An
# off-track strap would take 12.
# M6 carries a VSS strap every 10 um and a VDD strap every 50/3 um, with two
# more VSS straps 2.5 um inside the south and north core edges, where the
# tile-buffer macros lie farthest from a VSS feed. M7 alternates the rails,
# seven straps of each every 50 um. The grid takes 11.6% of the M6 tracks and
# 19.6% of the M7 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.6 -spacing 0.75 -pitch 2.7 -offset 0.300

set m6_pitch [expr {50.0 / 3}]
add_pdn_stripe -grid core -layer M6 -width 0.544 -pitch $m6_pitch -nets VDD \
  -offset [expr {fmod($feed_y - $core_y, $m6_pitch)}] -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.544 -pitch 170 -number_of_straps 2 -nets VSS \
  -offset [expr {fmod($feed_y - $core_y, 10)}] -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.544 -pitch 10 -nets VSS \
  -offset [expr {fmod($feed_y - $core_y + 5, 10)}] -snap_to_grid

set m7_pitch [expr {50.0 / 7}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $m7_pitch -nets VDD \
  -offset [expr {fmod($feed_x - $core_x, $m7_pitch)}] -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $m7_pitch -nets VSS \
  -offset [expr {fmod($feed_x - $core_x + 25, $m7_pitch)}] -snap_to_grid

add_pdn_connect -grid core -layers {M1 M2}
# The M2-M5 stacks are held to four cuts across the stripe, which keeps their
# M3 and M4 pads within 0.22 um. Stacks as wide as the stripe put 0.55 um pads
# across the M3 tracks and left a spacing violation after routing.
# Where a row ends inside a stripe, pdngen drops the stack (PDN-0195). Each
# such rail keeps at least two stacks on other stripes of its net.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 4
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
