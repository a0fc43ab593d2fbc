# Every refusal of the stage ends the session with this line, before any
# database is written.
proc stop {message} {
  puts "METAL ECO STOP: $message"
  exit 1
}

# NAMES
# The database keeps the brackets of instance and net names escaped, as
# read_verilog stores them, so a name from a change list is looked up as
# written first and then with its brackets escaped.
proc find_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# WIRE SHAPES
# The shapes of a net's routed wire, in the order and form of odb's wire
# shape iterator, which Tcl does not reach. Segments come from the wire's own
# getShape, vias stand at the current point, and patches (RECT) lie relative
# to it. Each shape is {box LAYER XMIN YMIN XMAX YMAX} or {via VIA X Y}.
proc junction_point {wire tech index} {
  set block [$wire getBlock]
  set x ""
  set y ""
  set layer ""
  while {$index >= 0} {
    set opcode [$wire getOpcode $index]
    set data [$wire getData $index]
    switch [expr {$opcode & 0x1f}] {
      0 - 1 {
        if {$layer eq ""} {
          set layer [odb::dbTechLayer_getTechLayer $tech $data]
        }
      }
      2 {
        set index $data
        continue
      }
      4 {
        if {$x eq ""} {
          set x $data
        }
      }
      5 {
        if {$y eq ""} {
          set y $data
        }
      }
      7 - 8 {
        if {$layer eq ""} {
          if {($opcode & 0x1f) == 7} {
            set via [odb::dbVia_getVia $block $data]
          } else {
            set via [odb::dbTechVia_getTechVia $tech $data]
          }
          set layer [expr {$opcode & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
        }
      }
    }
    if {$x ne "" && $y ne "" && $layer ne ""} {
      break
    }
    incr index -1
  }
  return [list $x $y $layer]
}

proc wire_shapes {wire tech} {
  set block [$wire getBlock]
  set shapes {}
  set length [$wire length]
  set x 0
  set y 0
  set layer NULL
  set points 0
  set extended 0
  for {set i 0} {$i < $length} {incr i} {
    set opcode [$wire getOpcode $i]
    set data [$wire getData $i]
    switch [expr {$opcode & 0x1f}] {
      0 - 1 - 13 {
        set layer [odb::dbTechLayer_getTechLayer $tech $data]
        set points 0
      }
      2 {
        lassign [junction_point $wire $tech $data] x y layer
        set points 0
        set extended 0
      }
      4 {
        incr points
        if {$points == 1} {
          set x $data
          incr i
          set y [$wire getData $i]
          set extended [expr {([$wire getOpcode $i] & 0x80) != 0}]
          continue
        }
        set shape [$wire getShape $i]
        lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set x $data
        set extended [expr {($opcode & 0x80) != 0}]
      }
      5 {
        incr points
        set shape [$wire getShape $i]
        lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set y $data
        set extended [expr {($opcode & 0x80) != 0}]
      }
      6 {
        incr points
        if {$opcode & 0x80} {
          set extended 1
          continue
        }
        if {$extended} {
          set extended 0
          continue
        }
        if {$points > 1} {
          set shape [$wire getShape $i]
          lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
      7 - 8 {
        if {($opcode & 0x1f) == 7} {
          set via [odb::dbVia_getVia $block $data]
        } else {
          set via [odb::dbTechVia_getTechVia $tech $data]
        }
        set layer [expr {$opcode & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
        set extended 0
        if {[$via getBBox] ne "NULL"} {
          lappend shapes [list via $via $x $y]
        }
      }
      14 {
        set corners [list $data [$wire getData [expr {$i + 1}]] [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
        incr i 3
        lappend shapes [list box $layer [expr {$x + [lindex $corners 0]}] [expr {$y + [lindex $corners 1]}] \
          [expr {$x + [lindex $corners 2]}] [expr {$y + [lindex $corners 3]}]]
      }
    }
  }
  return $shapes
}

# One line a shape, sorted, so that two wires compare as text
proc shape_text {wire tech} {
  set lines {}
  foreach item [wire_shapes $wire $tech] {
    if {[lindex $item 0] eq "via"} {
      lappend lines "via [[lindex $item 1] getName] [lrange $item 2 end]"
    } else {
      lappend lines "[[lindex $item 1] getName] [lrange $item 2 end]"
    }
  }
  return [lsort $lines]
}
