# The slice at ten times the checked load, as a grid too thin for its cells would see it

set load_factor [expr {10 * $load_factor}]
