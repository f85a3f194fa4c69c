# synthesized netlist of the change
# The release's synthesized netlist gets the same patch as the routed database, which gives the
# reference that the layout of the change is proved against.
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(ECO_TOP)

set ::eco_new_registers {}
source $::env(ECO_PATCH)
write_verilog $::env(ECO_RESULT)
utl::info FLW 971 "[llength $::eco_new_registers] registers added, netlist of the change in $::env(ECO_RESULT)"
