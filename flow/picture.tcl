# Picture of a level, drawn from the DEF of one stage

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(RAM_LEF) $env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $env(DEF)

# cells and macros only; the power grid would hide them
save_image -resolution 0.16 -display_option {Layers/* false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $env(PICTURE)
