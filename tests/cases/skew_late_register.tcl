# One register of u_slice3 whose clock wire is given a delay by hand, so that it is clocked far
# apart from the rest of its slice, as a broken leaf of the tree would clock it

set pin ""
foreach candidate [get_pins -hierarchical */CLK] {
    if {[string match u_slice3/* [get_full_name $candidate]] && [get_property $candidate is_register_clock]} {
        set pin $candidate
        break
    }
}
if {$pin eq ""} {
    error "no register clock pin found in u_slice3"
}
set net [get_nets -of_objects $pin]
foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set_assigned_delay -net -from $driver -to $pin 150
}
