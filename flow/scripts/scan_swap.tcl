# SCAN FLOPS
# Every DFFHQN (DFFLQN) becomes the SDFH (SDFL) of the same drive and Vt, with
# SE on scan_en and SI left open until the chains are stitched. SDFH has only
# QN, like the flop it replaces, so the function is kept and the chains invert.
# No scan flop has an asynchronous reset: such flops stay as they are and are
# listed, since the design must have none outside the reset synchronizers.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  error "scan: no net scan_en"
}

set swapped 0
set left_out {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt] } {
    set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$vt"]
    if { $scan_master == "NULL" } {
      error "scan: no SDF${edge}x${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if { $net != "NULL" } {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif { [regexp {^(DFF|DHL|DLL)} $master_name] } {
    lappend left_out "[$inst getName] ($master_name)"
  }
}
puts "scan: $swapped flops swapped to scan flops"
if { $left_out != {} } {
  puts "scan: [llength $left_out] sequential cells stay without scan, such as [lrange $left_out 0 9]"
}
