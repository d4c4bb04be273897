# The ECO on the routed database, of every level. It repairs what fails in its own extraction of the
# routed layout, and counts hold as failing wherever its worst slack lies under the target below: the
# sign-off margin of 0.1 ns that hold repair aims at, and about 0.05 ns that this extraction reads above
# the sign-off command's. Where it repairs, it places the decoupling cells again before its detailed
# routing, since removing the fill takes them out too.
set ::eco_hold_target 0.15
# the flow's decoupling cells (PDA_DECAP_CELLS of flow/config.mk)
set ::eco_decap_cells {sg13g2_decap_8 sg13g2_decap_4}

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(PDA_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
set results $::env(ECO_RESULTS)
define_process_corner -ext_model_index 0 X

proc ::violations {} {
    dict create \
        setup [expr {[sta::worst_slack_cmd max] < 0}] \
        hold [expr {[sta::worst_slack_cmd min] < $::eco_hold_target}] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count] \
        antenna [check_antennas -report_file $::env(ECO_REPORTS)/antenna.txt]
}

# timing sees the extracted wires only once they are read back as SPEF
proc ::extract {stage} {
    set spef $::env(ECO_REPORTS)/eco_$stage.spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

proc ::report_figures {stage} {
    set file $::env(ECO_REPORTS)/eco_$stage.txt
    report_tns -digits 3 > $file
    report_tns -min -digits 3 >> $file
    report_worst_slack -max -digits 3 >> $file
    report_worst_slack -min -digits 3 >> $file
    foreach corner {slow fast} {
        report_check_types -max_delay -min_delay -corner $corner -digits 3 >> $file
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_design_area >> $file
    report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 3 > $::env(ECO_REPORTS)/eco_${stage}_setup.txt
    report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 3 > $::env(ECO_REPORTS)/eco_${stage}_hold.txt
    set ::sram_clock_report $::env(ECO_REPORTS)/eco_${stage}_sram_clock.txt
    source $::env(PDA_ROOT)/flow/report_sram_clock.tcl
}

# pins of every net, so that the nets whose pins changed or moved can be found after the edits
proc ::net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

extract before
report_figures before
set found [violations]
puts "eco: violations before $found"

set fixes 0
dict for {kind count} $found {
    incr fixes $count
}

# the routed database goes on unchanged, because extraction drops the router's patches from it
if {$fixes == 0} {
    file copy -force $::env(ROUTED_DB) $results/6_1_fill.odb
    write_sdc -no_timestamp $results/6_1_fill.sdc
    puts "eco: nothing to repair"
    exit
}

set before [net_pins $block]
remove_fillers
global_route -start_incremental

if {[dict get $found slew] || [dict get $found capacitance] || [dict get $found fanout]} {
    repair_design
}
if {[dict get $found setup]} {
    repair_timing -setup -setup_margin 0
}
if {[dict get $found hold]} {
    repair_timing -hold -hold_margin $::eco_hold_target
}
detailed_placement

set after [net_pins $block]
set touched 0
dict for {name terms} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "eco: $touched nets rerouted"

# remove_fillers took the decoupling cells out with the fill, so they take the rows' gaps again before
# the router runs, the widest first and plain fill where none fits, as in the flow (flow/decaps.tcl)
filler_placement [concat $::eco_decap_cells $::env(FILL_CELLS)]
global_connect
set decaps 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $::eco_decap_cells [[$inst getMaster] getName]] >= 0} {
        incr decaps
    }
}
puts "eco: $decaps decoupling cells placed again"

global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

# rerouted long nets can break antenna rules again
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc

extract after
report_figures after
puts "eco: violations after [violations]"
