# Picture of a level, drawn from the DEF of one stage

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(RAM_LEF) $env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $env(DEF)

# cells and macros, and the signal wires if asked for; the power grid would hide them
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {![info exists env(ROUTES)] || $env(ROUTES) ne "1"} {
    lappend options -display_option {Layers/* false}
}
save_image -resolution $env(RESOLUTION) {*}$options $env(PICTURE)
