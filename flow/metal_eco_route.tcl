source $::env(FLOW_DIR)/metal_eco_procs.tcl
set platform $::env(PLATFORM_DIR)
set work $::env(ECO_WORK)

# SCRATCH DESIGN
# The scratch design is read from the patched DEF, because a scratch session
# read from the .odb crashes the router (signoff help closing, ECOs).
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$master.lef
}
read_def $work/patched.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set changed [dict create]
set list_file [open $work/changed_nets.txt]
foreach name [split [string trim [read $list_file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    stop "changed net $name is not in the patched design"
  }
  dict set changed $name $net
}
close $list_file

# HELD NETS
# Every other net becomes special, with its routed shapes as special wires,
# so that the router keeps off it and routes nothing but the changed nets.
# Routing with global_route -start_incremental and detailed_route on the
# routed design also moves neighbours and clock trunks, whatever their wire
# type or dont_touch (signoff help closing, ECOs).
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire $tech] {
      if {[lindex $shape 0] eq "via"} {
        odb::dbSBox_create $swire {*}[lrange $shape 1 3] NONE
      } else {
        odb::dbSBox_create $swire {*}[lrange $shape 1 5] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal ECO: $held nets held with $held_shapes shapes, [dict size $changed] nets to route"

# KEEP-OUTS
# Spots where the routing check after an earlier splice found a marker on a
# changed net (flow/metal_eco_splice.tcl) become obstructions on their layer,
# grown to at least the layer's width, so that the changed wires keep their
# spacing from them. The obstructions stay in the scratch design: only the
# changed nets' wiring is spliced.
set keepouts 0
if {[file exists $work/keepouts.txt]} {
  set dbu [$block getDbUnitsPerMicron]
  set list_file [open $work/keepouts.txt]
  foreach line [split [string trim [read $list_file]] "\n"] {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 1]]} {
      stop "keep-out line not understood: $line"
    }
    lassign $line name x0 y0 x1 y1
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      stop "keep-out on $name, which is no routing layer"
    }
    set grow [expr {max(0, ([$layer getWidth] - min(round(($x1 - $x0) * $dbu), round(($y1 - $y0) * $dbu))) / 2)}]
    odb::dbObstruction_create $block $layer [expr {round($x0 * $dbu) - $grow}] [expr {round($y0 * $dbu) - $grow}] \
      [expr {round($x1 * $dbu) + $grow}] [expr {round($y1 * $dbu) + $grow}]
    incr keepouts
  }
  close $list_file
}
puts "metal ECO: $keepouts routing keep-outs from earlier routing checks"

# ROUTING OF THE CHANGED NETS
# Layers as in the flow's own routing stages.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $work/congestion.rpt -verbose
# A change of a few nets cleared in four iterations on release 1.2's routed
# block with spare clusters added, and a violation still standing after 20 lay
# at a pin that held wires cover, which no later iteration moved.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $work/route_drc.rpt -droute_end_iter 20 -verbose 1} message]
set output [utl::teeStringEnd]
if {$failed} {
  stop "detailed route stopped: $message"
}
set violations [regexp -all -inline {Number of violations = (\d+)} $output]
if {[llength $violations] == 0} {
  stop "the router reported no violation count"
}
# SPARES UNDER VIOLATIONS
# A spare whose pin the held wires leave no access to cannot be used in
# metal alone. Spares under a violation are listed, and make maps again
# without them.
if {[lindex $violations end] > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set report_file [open $work/route_drc.rpt]
  set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $report_file]]
  close $report_file
  set blocked [dict create]
  foreach {match x0 y0 x1 y1} $boxes {
    foreach inst [$block getInsts] {
      if {![string match spare_c* [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMin] <= round($x1 * $dbu) && round($x0 * $dbu) <= [$box xMax]
          && [$box yMin] <= round($y1 * $dbu) && round($y0 * $dbu) <= [$box yMax]} {
        dict set blocked [$inst getName] 1
      }
    }
  }
  set list_file [open $work/blocked_spares.txt w]
  puts -nonewline $list_file [join [lmap name [dict keys $blocked] {string cat $name "\n"}] ""]
  close $list_file
  set where [expr {[dict size $blocked] > 0 ? ", at [join [dict keys $blocked] {, }]" : ", at no spare cell"}]
  stop "the router ended with [lindex $violations end] violations$where ($work/route_drc.rpt)"
}

set unrouted {}
dict for {name net} $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  stop "changed nets left without wires: [join $unrouted {, }]"
}
write_def $work/routed.def
puts "metal ECO: [dict size $changed] nets routed, router ended with 0 violations"
