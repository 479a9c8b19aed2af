# SLVT share of the standard cells, held to the requirements' 28%
set limit 28.0

if {![info exists env(ODB)] || ![file exists $env(ODB)]} {
    puts "vt_share: FAIL ODB not given or missing"
    exit 1
}
read_db $env(ODB)

set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
if {$total == 0} {
    puts "vt_share: FAIL no standard cells in $env(ODB)"
    exit 1
}

set share [expr {100.0 * $slvt / $total}]
if {$share > $limit} {
    puts [format "vt_share: FAIL SLVT %.1f%% of %d cells (%d), limit %.0f%%" $share $total $slvt $limit]
    exit 1
}
puts [format "vt_share: PASS SLVT %.1f%% of %d cells (%d), limit %.0f%%" $share $total $slvt $limit]
