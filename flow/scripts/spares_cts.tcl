# SPARE FLOPS
# The tree is built, so the spare flops become do-not-touch before repair.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "spares: $spare_flops spare flops set do-not-touch"

source [file join [file dirname [info script]] cts_repair.tcl]
