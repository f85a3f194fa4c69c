# scan flops
# Every DFFHQNx* of the top becomes the SDFHx* of the same drive and Vt, in the same fence. Its scan
# input is tied to its own output until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  if { ![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] - drive flavour] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if { $scan_master eq "NULL" } {
    utl::error FLW 951 "no scan flop for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  if { $group ne "NULL" } {
    $group addInst $scan_flop
  }
  incr swapped
}
utl::info FLW 952 "$swapped flops swapped to scan flops"

# memory clock gates
# The history banks' x8 gates take SLVT, as in the partition, for the sharper edge at the memory's clock pin.
set gates 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "ICGx8DC_ASAP7_75t_R" } {
    $inst swapMaster [$db findMaster ICGx8DC_ASAP7_75t_SL]
    incr gates
  }
}
utl::info FLW 956 "$gates memory clock gates swapped to SLVT"
