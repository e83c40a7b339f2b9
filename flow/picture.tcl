# Picture of a placed level

source build/tech/tech.tcl
read_lef $::tech_lef
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]
foreach lef [concat $::tech_cell_lefs $::tech_macro_lefs $block_lefs] {
    read_lef $lef
}
read_def $::env(DEF_IN)

# Cells, memories and pins, without the supply wires that would cover the cells
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names true} [file normalize $::env(PICTURE)]
