# A slice floorplan with five faults: a memory turned upside down, a pin on the north edge, a
# cell in a memory's keep-out, signals routed up to M7 and a memory supply rail without a via

set block [ord::get_db_block]
proc memory {kind index} {
    foreach inst [[ord::get_db_block] getInsts] {
        set pattern [format {^u_kv_store\.(%s%d|g_macro\\?\[%d\\?\]\.%s)\.} $kind $index $index $kind]
        if {[regexp $pattern [$inst getName]]} {
            return $inst
        }
    }
}
set memory [memory u_key 1]
set corner [$memory getBBox]
set x [$corner xMin]
set y [$corner yMin]
$memory setPlacementStatus PLACED
$memory setOrient MX
$memory setLocation $x $y
$memory setPlacementStatus FIRM

set pin [lindex [[$block findBTerm rb_load] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 [expr {[$die yMax] - $height}] $x1 [$die yMax]

set keep [[memory u_value 2] getBBox]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        $inst setLocation [expr {[$keep xMax] + 100}] [expr {[$keep yMin] + 1000}]
        break
    }
}

set signal_layers M2-M7

set rail [[memory u_value 3] getBBox]
foreach swire [[$block findNet VSS] getSWires] {
    foreach wire [$swire getWires] {
        if {![$wire isVia] || [$wire xMin] < [$rail xMin] || [$wire xMax] > [$rail xMax]} continue
        if {[$wire yMin] < [$rail yMin] + 200 && [$wire yMax] > [$rail yMin]} {
            odb::dbSBox_destroy $wire
        }
    }
}
