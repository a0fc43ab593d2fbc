set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeram7_64x256}

# LIBERTY
# The SRAMs have only a typical view, so the same file stands in both corners.
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib*]
    }
  }
  foreach master $sram_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

# DESIGN
if {[file extension $::env(FLOW_INPUT)] eq ".odb"} {
  read_db $::env(FLOW_INPUT)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
  }
  read_verilog $::env(FLOW_INPUT)
  link_design gherla_epq
}

# CONSTRAINTS
# Unmatched SDC objects are only warnings in OpenSTA, so the messages are
# captured here and counted by the stage scripts.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
source $platform/setRC.tcl

# CELL CHOICE
# SDFH stays usable so that repair can size the scan flops.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}]

proc write_stage {name} {
  write_db $::env(FLOW_OUTPUT).tmp
  file rename -force $::env(FLOW_OUTPUT).tmp $::env(FLOW_OUTPUT)
  puts "stage $name written to $::env(FLOW_OUTPUT)"
}

proc fail_stage {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# KEPT NETS
# The nets of cells kept out of repair (the located cdr_ready buffers) are
# kept out too. Otherwise setup repair rebuffers such a net into them and
# stops on moving a kept cell's pin (ODB-0370), as it did once in the ECO of
# release-1 and once after the tree.
proc keep_nets_of_kept_cells {} {
  set kept_nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set kept_nets [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $kept_nets] {
    $net setDoNotTouch 1
  }
  return [dict size $kept_nets]
}
