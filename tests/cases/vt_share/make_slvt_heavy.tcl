# deliberate fault: swaps every LVT cell that has an SLVT twin, kept spares aside, so the share check must fail
read_db $env(GOOD)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name]} continue
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin eq "NULL" || [$inst isDoNotTouch]} continue
    $inst swapMaster $twin
    incr swapped
}
puts "vt_share fault: $swapped cells swapped to SLVT"
write_db $env(BAD)
