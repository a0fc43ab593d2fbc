read_db /var/cache/gherla-epq/rel13/build/flow/10_final.odb
set block [ord::get_db_block]
set count 0
for {set bit 0} {$bit < 8} {incr bit} {
  set inst [$block findInst spare_revision$bit]
  if {$inst eq "NULL"} { puts "ERROR: no spare_revision$bit"; exit 1 }
  set pin [expr {[[$inst getMaster] getName] eq "TIEHIx1_ASAP7_75t_R" ? "H" : "L"}]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { puts "ERROR: spare_revision$bit/$pin already on [[$iterm getNet] getName]"; exit 1 }
  set was [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $block spare_revision${bit}_out]
  $net setSigType SIGNAL
  $iterm connect $net
  $inst setDoNotTouch $was
  puts "spare_revision$bit ([[$inst getMaster] getName]) $pin -> [$net getName] dont_touch $was"
  incr count
}
puts "partner nets: $count"
write_db /var/cache/gherla-epq/h-spares/base/10_final.odb
write_def /var/cache/gherla-epq/h-spares/base/10_final.def
