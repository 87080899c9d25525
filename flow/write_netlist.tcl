source flow/config.tcl

read_libraries
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# PORTS
# Ports named in NETLIST_DROP_PORTS (glob patterns) are taken off the copy. The database itself is never written back.
set dropped 0
if {[info exists ::env(NETLIST_DROP_PORTS)]} {
    foreach bterm [$block getBTerms] {
        foreach pattern $::env(NETLIST_DROP_PORTS) {
            if {[string match $pattern [$bterm getName]]} {
                odb::dbBTerm_destroy $bterm
                incr dropped
                break
            }
        }
    }
}
puts "NETLIST dropped $dropped ports"

# CELLS WITHOUT LOGIC
# Taps, fillers and end caps have no timing view and no function, so they are left out.
set physical_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set name [$master getName]
        if {$name ni $physical_masters} {
            lappend physical_masters $name
        }
    }
}
puts "NETLIST left out: $physical_masters"

write_verilog -remove_cells $physical_masters $::env(NETLIST_FILE)
