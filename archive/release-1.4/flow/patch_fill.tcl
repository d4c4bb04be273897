foreach lef $::env(PATCH_LEFS) {
    read_lef $lef
}
read_def $::env(PATCH_ROUTED_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set shapes [open $::env(FILL_SHAPES)]
set count 0
while {[gets $shapes line] >= 0} {
    lassign $line name x0 y0 x1 y1
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "patch fill: no layer $name"
    }
    odb::dbFill_create $block 0 0 $layer $x0 $y0 $x1 $y1
    incr count
}
close $shapes
puts "patch fill: $count shapes"

write_db $::env(PATCH_RESULTS)/6_1_fill.odb
