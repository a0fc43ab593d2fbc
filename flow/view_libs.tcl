# Reads the Liberty of one corner: the standard cells of the three flavours
# and the SRAM macros. Only this corner's libraries are read, since with
# several corners loaded a view of the fast corner takes slow delays.
# Sourced by the view scripts with corner (slow, typical or fast) and platform set.
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform/lib/NLDM
if {[info commands ord::get_db] ne ""} {
  source $platform/liberty_suppressions.tcl
}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib*]
    if {[llength $files] != 1} {
      puts "VIEWS ERROR: [llength $files] Liberty files for $group $vt $tag in $lib_dir"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
foreach master {fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeram7_64x256} {
  read_liberty $lib_dir/$master.lib
}
