source flow/setup.tcl
read_db $build/floorplan/floorplan.odb

# SCAN FLOPS
# Each plain flop becomes the scan flop of the same drive and name, with its scan enable on the
# scan_en port. The scan flop has two pins more, so it is a new instance in the old one's place.
# Scan inputs stay open until the cells are placed and the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan flop for [$inst getName] ($master_name)"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable
  incr swapped
}
puts "scan flops: $swapped"

report_design_area > $build/scan/area.rpt
save_stage scan
