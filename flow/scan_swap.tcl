# Scan flops in place of plain ones, before global placement, so that the
# placer spreads the flop-dense regions at the scan flops' size (five sites
# wider). The first stage of each level synchronizer stays a plain flop and
# out of the chains, so that no scan path starts or ends on a flop that may
# go metastable. flow/scan.tcl stitches the chains after placement.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set kept 0
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
    set name [$inst getName]
    if {[string match {*sync_stage1*} $name]} {
      incr kept
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    incr swapped
  }
  global_connect
  puts "SCAN $swapped flops swapped for scan flops, $kept synchronizer first stages kept out of the chains"
}
