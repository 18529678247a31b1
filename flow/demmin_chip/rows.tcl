# Rows stop a halo short of every macro, so cells keep clear of the SRAM and engine pins
cut_rows -halo_width_x $::env(CHIP_MACRO_HALO_UM) -halo_width_y $::env(CHIP_MACRO_HALO_UM)
