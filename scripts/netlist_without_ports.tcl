set db_file $::env(NETLIST_DB)
set netlist $::env(NETLIST_OUT)
set patterns $::env(NETLIST_REMOVE_PORTS)

read_db $db_file
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
            incr removed
            break
        }
    }
}
if {$removed == 0} {
    puts "no port matches $patterns"
    exit 1
}
puts "removed $removed ports"
write_verilog $netlist
