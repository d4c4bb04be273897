# extraction of the filled layout as the sign-off run extracts it, with each fill shape joined to VSS
# as supply wiring, which the extractor reads where it passes over fill
foreach lef $::env(FILL_RC_LEFS) {
    read_lef $lef
}
read_def $::env(FILL_RC_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set fills [$block getFills]
if {$::env(FILL_RC_WITH_FILL) && [llength $fills] == 0} {
    puts "FILL EXTRACTION FAILED: the layout holds no fill"
    exit 1
}
if {$::env(FILL_RC_WITH_FILL)} {
    set ground [odb::dbSWire_create [$block findNet VSS] ROUTED]
    foreach fill $fills {
        set box [$fill getRect]
        odb::dbSBox_create $ground [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    puts "fill extraction: [llength $fills] fill shapes tied to VSS"
}
foreach fill $fills {
    odb::dbFill_destroy $fill
}

# cut resistances of the sign-off extraction
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FILL_RC_RULES)
write_spef $::env(FILL_RC_SPEF)
puts "FILL EXTRACTION WRITTEN"
