source $::env(PDA_ROOT)/flow/scan_twins.tcl

set db [ord::get_db]
set block [ord::get_db_block]

set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
}

set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $::scan_twin [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# scan_replace crashes on this kit once the grid is built, so each flop is rebuilt here as its twin
# with the same name and nets. SCD stays open until the chains are stitched after global placement.
foreach flop $flops {
    set name [$flop getName]
    set twin [$db findMaster [dict get $::scan_twin [[$flop getMaster] getName]]]
    set scan_flop [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$flop getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $flop
    $scan_flop rename $name
}
puts "scan swap: [llength $flops] flops now have a scan mux"
