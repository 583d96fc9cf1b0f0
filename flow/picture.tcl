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
# The picture covers the die exactly, so that the spare groups' outlines can be drawn over it
# afterwards: one rectangle a group, in pixels, in ImageMagick's draw syntax.
set block [ord::get_db_block]
set die [$block getDieArea]
set x0 [ord::dbu_to_microns [$die xMin]]
set y0 [ord::dbu_to_microns [$die yMin]]
set x1 [ord::dbu_to_microns [$die xMax]]
set y1 [ord::dbu_to_microns [$die yMax]]
set resolution $env(RESOLUTION)
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    set box [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    if {[dict exists $groups $group]} {
        lassign [dict get $groups $group] gx0 gy0 gx1 gy1
        lassign $box bx0 by0 bx1 by1
        set box [list [expr {min($gx0, $bx0)}] [expr {min($gy0, $by0)}] [expr {max($gx1, $bx1)}] [expr {max($gy1, $by1)}]]
    }
    dict set groups $group $box
}
set channel [open $env(PICTURE).mvg w]
puts $channel "fill none stroke magenta stroke-width [expr {max(2, round(0.5 / $resolution))}]"
dict for {group box} $groups {
    lassign $box gx0 gy0 gx1 gy1
    set margin 1.0
    puts $channel [format "rectangle %d,%d %d,%d" \
        [expr {round(($gx0 - $margin - $x0) / $resolution)}] [expr {round(($y1 - $gy1 - $margin) / $resolution)}] \
        [expr {round(($gx1 + $margin - $x0) / $resolution)}] [expr {round(($y1 - $gy0 + $margin) / $resolution)}]]
}
close $channel
save_image -resolution $resolution -area [list $x0 $y0 $x1 $y1] {*}$options $env(PICTURE)
