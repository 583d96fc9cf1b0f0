# Picture of a level, drawn from the DEF of one stage

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(RAM_LEF) $env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $env(DEF)

# cells and macros, and the signal wires if asked for; the power grid would hide them
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
set routes [expr {[info exists env(ROUTES)] ? $env(ROUTES) : 0}]
if {$routes eq "0"} {
    lappend options -display_option {Layers/* false}
}

# The top's view: slices and memories in colours of their own, and the top's wires on M4 to M7,
# which show where its logic lies.
if {$routes eq "top"} {
    foreach layer {M1 M2 M3 M8 M9} {
        lappend options -display_option "Layers/$layer false"
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "attn_slice"} {
            gui::highlight_inst [$inst getName] 2
        } elseif {$master eq "fakeram_256x128"} {
            gui::highlight_inst [$inst getName] 4
        }
    }
}
# spare groups, in every picture
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        gui::highlight_inst [$inst getName] 0
    }
}
save_image -resolution $env(RESOLUTION) {*}$options $env(PICTURE)
