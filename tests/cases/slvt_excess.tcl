# A level whose cells were swapped to SLVT wholesale, as a repair without a Vt limit would leave it

set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} other]} {
        set master [$db findMaster $other]
        if {$master ne "NULL"} {
            $inst swapMaster $master
            incr swapped
        }
    }
}
puts "swapped $swapped cells to SLVT"
