set lib $::env(VIEW_LIB)
read_liberty $lib

set library [file rootname [file tail $lib]]
set cell [get_lib_cells -quiet $library/pda]
if {[llength $cell] != 1} {
    puts "VIEWS CHECK FAILED: [file tail $lib] holds no cell pda in a library $library"
    exit 1
}
puts "[file tail $lib]: cell pda with [llength [get_lib_pins $library/pda/*]] pins"
