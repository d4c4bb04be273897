foreach lef $::env(PATCH_LEFS) {
    read_lef $lef
}
read_def $::env(PATCH_DEF)
set block [ord::get_db_block]
set work $::env(PATCH_WORK)

# netlist edits. Names from the DEF keep their escaped brackets, and only the nets that the edits
# list as new may be made.
proc patch_find {kind name} {
    set found [[ord::get_db_block] find$kind $name]
    if {$found eq "NULL"} {
        set found [[ord::get_db_block] find$kind [string map {[ \\[ ] \\]} $name]]
    }
    return $found
}

source $::env(PATCH_EDITS)
set touched [dict create]
foreach name $patch_new_nets {
    if {[patch_find Net $name] ne "NULL"} {
        error "patch: new net $name exists"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
}
foreach {inst_name pin_name net_name} $patch_connections {
    set inst [patch_find Inst $inst_name]
    if {$inst eq "NULL"} {
        error "patch: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "patch: $inst_name has no pin $pin_name"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    set net [patch_find Net $net_name]
    if {$net eq "NULL"} {
        error "patch: no net $net_name"
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

# every touched net is routed anew
set names [lsort [dict keys $touched]]
foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set out [open $work/touched.txt w]
puts $out [join $names "\n"]
close $out
write_def $work/patched.def
puts "patch: [llength $names] nets touched"

# In this scratch copy every other net is held as special wiring, which the router leaves as it is,
# and the fill is taken off, to be redone around the new wires afterwards.
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            lassign [$shape getViaXY] x y
            if {$via ne "NULL"} {
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getVia] $x $y NONE
            }
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "patch: $held nets held"

# the change stays on Metal1 to Metal4, and the clock leaf below Metal4, so that the fill of Metal5
# keeps its distance from clock wires
set_routing_layers -signal Metal1-Metal4
foreach name $names {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
        set_net_routing -layers Metal1-Metal3 $name
    } else {
        set_net_routing -layers Metal1-Metal4 $name
    }
}
global_route -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 -output_drc $work/route_drc.rpt -no_timing

# the held wiring stays in the patched DEF, so the scratch copy keeps only the new routes
foreach net [$block getNets] {
    if {[$net isSpecial] && ![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        odb::dbNet_destroySWires $net
    }
}
write_def $work/scratch.def
