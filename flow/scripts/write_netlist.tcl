# netlist of a stage for the equivalence check
# Ports named in NETLIST_DROP_PORTS are taken off, and cells without logic (taps, fill) are left out.
read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

foreach pattern $::env(NETLIST_DROP_PORTS) {
    foreach port [$block getBTerms] {
        if {[string match $pattern [$port getName]]} {
            $port disconnect
            odb::dbBTerm_destroy $port
        }
    }
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
