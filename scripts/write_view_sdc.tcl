foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

# the port delays are set against the routed tree, so the written file names its reference pins
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
write_sdc $::env(VIEW_SDC)
