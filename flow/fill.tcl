read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# a changed routing comes back with its old fill taken off
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}

set shapes [open $::env(FILL_SHAPES)]
set count 0
while {[gets $shapes line] >= 0} {
    lassign $line name x0 y0 x1 y1
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "fill: no layer $name"
    }
    odb::dbFill_create $block 0 0 $layer $x0 $y0 $x1 $y1
    incr count
}
close $shapes
puts "fill: $count shapes"

write_db $::env(FILL_RESULTS)/6_1_fill.odb
