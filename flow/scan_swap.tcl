# every DFFHQN becomes the SDFH of its drive and threshold, and every falling-edge DFFLQN the SDFL.
# both kinds have QN only, so D, CLK and QN keep their nets and the stored value keeps its polarity;
# scan data will pass inverted from stage to stage.
set libs [ord::get_db]
set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} continue
  set scan_master [$libs findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq {}} {
    error "scan_swap: no SDF${edge}x${drive}_ASAP7_75t_$vt for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne {} && $net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}
puts "scan_swap: $swapped flops"
