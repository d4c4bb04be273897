# rows stop one halo short of every SRAM. Narrower pieces, as in the channels between neighbouring
# SRAMs, are dropped, so that those channels carry only wires.
cut_rows -halo_width_x $::env(PDA_HALO) -halo_width_y $::env(PDA_HALO) -row_min_width [expr {1.5 * $::env(PDA_HALO)}]
