source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# The outline is sized from the scan netlist, so the swap comes first.
source $::env(SCRIPTS_DIR)/scan_swap.tcl

# AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The core height moves in steps of 2.16 um, a multiple of both the row
# height and the 0.048 um M4 pitch, so that the north-flush SRAMs keep their
# pins on M4 tracks. CORE_HEIGHT is set once the outline is frozen.
set utilization 0.52
set step [expr {round(2.16 * $dbu)}]
if {[info exists ::env(CORE_HEIGHT)] && $::env(CORE_HEIGHT) ne ""} {
  set steps [expr {round($::env(CORE_HEIGHT) * $dbu / $step)}]
} else {
  set steps [expr {round(sqrt(($cell_area + $macro_area) / $utilization / 1.5) * $dbu / $step)}]
}
set height [expr {$steps * $step / double($dbu)}]
set width [expr {1.5 * $height}]

# The margin keeps the outer rails and their vias inside the die. It is one
# height step, so rows and M4 tracks stay aligned, and 1.5 times that in x
# keeps the die at 3:2 as well.
set core_y 2.16
set core_x 3.24
initialize_floorplan \
  -die_area [list 0 0 [expr {$width + 2 * $core_x}] [expr {$height + 2 * $core_y}]] \
  -core_area [list $core_x $core_y [expr {$core_x + $width}] [expr {$core_y + $height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set core_area [expr {$width * $height}]
puts [format "outline: %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $width $height $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# MACRO LOOKUP
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail_stage "[llength $found] instances of $master match '$pattern'"
  }
  return [lindex $found 0]
}

proc put_macro {inst x y orient} {
  global core_x core_y
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] -orientation $orient -exact
}

proc on_site {x} {
  expr {0.054 * ceil($x / 0.054 - 1e-9)}
}

foreach {name master} {tile fakeram_256x64 anchor fakeram7_128x64 weight fakeram7_64x256 cdf fakeram_256x128} {
  set lef [[ord::get_db] findMaster $master]
  set ${name}_width [expr {[$lef getWidth] / double($dbu)}]
  set ${name}_height [expr {[$lef getHeight] / double($dbu)}]
}
set pin_channel 10.0
set lane_channel 20.0
set skid_strip 15.0

# WEST GROUP
# Bank 0 runs along the north edge and bank 1 along the south edge. In each
# group the latent macro (MY) and the hyperprior macro (R0) face each other
# across a channel, and the two groups stand back to back.
set x 0.0
foreach group {0 1} {
  set latent_x [on_site $x]
  set hyper_x [on_site [expr {$latent_x + $tile_width + $pin_channel}]]
  foreach {bank y} [list 0 [expr {$height - $tile_height}] 1 0.0] {
    set tile_pattern "bank\\D*${bank}\\D.*group\\D*${group}\\D"
    put_macro [find_macro fakeram_256x64 "${tile_pattern}.*latent"] $latent_x $y MY
    put_macro [find_macro fakeram_256x64 "${tile_pattern}.*hyper"] $hyper_x $y R0
  }
  set x [expr {$hyper_x + $tile_width}]
}
set west_end $x

# EAST GROUP
# Lanes 0 and 1 face channel A, lanes 2 and 3 channel B, and the columns of
# lanes 1 and 2 stand back to back. Half 0 of each table is placed south.
set lane_x(3) [expr {0.054 * floor(($width - $skid_strip - $cdf_width) / 0.054)}]
set lane_x(2) [expr {$lane_x(3) - [on_site [expr {$lane_channel + $cdf_width}]]}]
set lane_x(1) [expr {$lane_x(2) - [on_site $cdf_width]}]
set lane_x(0) [expr {$lane_x(1) - [on_site [expr {$lane_channel + $cdf_width}]]}]
foreach {lane orient} {0 MY 1 R0 2 MY 3 R0} {
  set lane_pattern "lane\\D*${lane}\\D.*macro\\D*"
  put_macro [find_macro fakeram_256x128 "${lane_pattern}0\\D"] $lane_x($lane) 0.0 $orient
  put_macro [find_macro fakeram_256x128 "${lane_pattern}1\\D"] $lane_x($lane) \
    [expr {$height - $cdf_height}] $orient
}

# MIDDLE
# The weight macro hangs from the north edge with its pins facing west. The
# anchor pair stands on the south edge, centred between the groups, with the
# two macros facing each other.
set weight_x [on_site [expr {$west_end + $pin_channel}]]
put_macro [find_macro fakeram7_64x256 "weight"] $weight_x [expr {$height - $weight_height}] R0
set pair_width [expr {2 * $anchor_width + $pin_channel}]
set anchor_x [on_site [expr {($west_end + $lane_x(0) - $pair_width) / 2}]]
put_macro [find_macro fakeram7_128x64 "bank\\D*0\\D"] $anchor_x 0.0 MY
put_macro [find_macro fakeram7_128x64 "bank\\D*1\\D"] \
  [on_site [expr {$anchor_x + $anchor_width + $pin_channel}]] 0.0 R0
puts [format "bands: west group to %.2f, middle to %.2f, east group from %.2f um" \
  $west_end $lane_x(0) $lane_x(0)]

# KEEP-OUTS AND TAPS
# Rows are cut 2 um around each macro, which leaves the pin channels 6 um of
# rows for the read and write muxes.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 \
  -halo_width_y 2

# SPARE CELLS
# Clusters of spare gates and flops, fixed before placement, for metal-only
# changes once the base layers are out.
source $::env(SCRIPTS_DIR)/spare_cells.tcl

# PINS
# The boundary is the chip's interface, so every signal pin is created from
# the released pin plan with its layer and rectangle, fixed (FIXED in DEF is
# FIRM in the database). The die, the macros and the rows cut around them
# must be the plan's as well, or the pins would no longer sit at the die edge.
source $::env(FLOW_DIR)/pin_plan_procs.tcl
if {[catch {read_pin_plan $::env(PIN_PLAN)} plan]} {
  fail_stage $plan
}
set outline_differences [concat [plan_outline_differences $block $plan] [plan_macro_differences $block $plan]]
if {[llength $outline_differences]} {
  fail_stage "outline, rows or macros differ from $::env(PIN_PLAN): [join [lrange $outline_differences 0 4] {, }]"
}
set tech [ord::get_db_tech]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || ![dict exists $plan pins $name]} {
    continue
  }
  set planned [dict get $plan pins $name]
  set layer [$tech findLayer [dict get $planned layer]]
  if {$layer eq "NULL"} {
    fail_stage "$name is planned on [dict get $planned layer], which the technology lacks"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}[dict get $planned box]
  $bpin setPlacementStatus FIRM
}
set pin_differences [plan_pin_differences $block $plan]
puts "pins from $::env(PIN_PLAN): [dict size [dict get $plan pins]] planned, [llength $pin_differences] differences"
if {[llength $pin_differences]} {
  fail_stage "pins differ from $::env(PIN_PLAN): [join [lrange $pin_differences 0 4] {, }]"
}

# CHECKS
source $::env(FLOW_DIR)/macro_checks.tcl

write_stage floorplan
