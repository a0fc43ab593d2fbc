read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

# DIE AND INSTANCES
set die [$block getDieArea]
puts $out "die - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master getType] eq "BLOCK"} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  } elseif {[regexp {^spare_(c\d+|revision)} [$inst getName] -> cluster]} {
    puts $out "spare $cluster [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    continue
  } else {
    set kind cell
  }
  set unit [lindex [split [$inst getName] .] 0]
  if {[string match g_lane* $unit]} {
    set unit [lindex [split [$inst getName] .] 1]
  }
  puts $out "$kind $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# SIGNAL PINS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin - [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
