# port budgets follow the built tree, so the constraints are read again with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(PDA_SDC)
source $::env(PDA_ROOT)/flow/clock_power.tcl

# Each input port meets one buffer before any logic. The timing repair below may otherwise remove that
# buffer and leave the port on logic pins, which the sign-off command's electrical check fails; the
# nets stay untouched through the later repairs too.
foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {[sta::get_property $port direction] ne "input" || $name in {clk pclk}} {
        continue
    }
    set_dont_touch [get_nets -of_objects $port]
}
repair_timing_helper
detailed_placement

source $::env(PDA_ROOT)/flow/report_cts.tcl
