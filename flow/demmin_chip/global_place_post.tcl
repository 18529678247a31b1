# demmin_chip after global placement

# The pads fix every pin, so the flow skips its placement without pins and the cells get their first
# places only here. The memory output flops move to their pads first, the SRAM read registers to
# their SRAMs' pins, and the scan chains are then stitched by those places.
source $::env(CHIP_FLOW)/pad_flops.tcl
source $::env(CHIP_FLOW)/sram_flops.tcl
source $::env(CHIP_FLOW)/pad_buffers.tcl
source $::env(CHIP_FLOW)/scan_stitch.tcl
