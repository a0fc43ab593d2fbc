set block [ord::get_db_block]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend straps $box
      }
    }
  }
}
set pin_shorts 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      foreach strap $straps {
        if {[$strap getTechLayer] eq [$pin_box getTechLayer] &&
            [$strap xMin] < [$pin_box xMax] && [$pin_box xMin] < [$strap xMax] &&
            [$strap yMin] < [$pin_box yMax] && [$pin_box yMin] < [$strap yMax]} {
          puts "pin [$bterm getName] overlaps a supply strap"
          incr pin_shorts
        }
      }
    }
  }
}
puts "pins on supply straps: $pin_shorts"

# PIN PLAN
source $::env(FLOW_DIR)/pin_plan_procs.tcl
if {[catch {read_pin_plan $::env(PIN_PLAN)} plan]} {
  puts "pin plan not read: $plan"
  set pin_moves 1
} else {
  set moves [plan_pin_differences $block $plan]
  foreach move [lrange $moves 0 9] {
    puts "  $move"
  }
  set pin_moves [llength $moves]
}
puts "pins that differ from $::env(PIN_PLAN): $pin_moves"
