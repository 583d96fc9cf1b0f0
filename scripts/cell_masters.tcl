# Every cell of one database with its master, for comparing builds or stages

read_db $env(DB)
set channel [open $env(REPORT) w]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    puts $channel "[string map {\\ {}} [$inst getName]]\t[$master getName]"
}
close $channel
