read_db $env(GOOD)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set corner_x [expr {[$die xMax] - 5000}]
set corner_y [expr {[$die yMin] + 5000}]

# a tap cell in the keep-out
foreach inst [$block getInsts] {
    if {[string match TAP* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation $corner_x $corner_y
        puts "moved [$inst getName] into the keep-out"
        break
    }
}

# a west pin on the south edge
set bpin [lindex [[$block findBTerm tone_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 50000 0 50048 500
puts "moved tone_valid to the south edge"

# a mirrored bank macro
foreach inst [$block getInsts] {
    if {[string match *u_bank_x_hi* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
        puts "turned [$inst getName] to R180"
    }
}

# a signal wire through the keep-out
set net [lindex [$block getNets] 0]
set wire [$net getWire]
if {$wire eq "NULL"} { set wire [odb::dbWire_create $net] }
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint [expr {$corner_x - 20000}] $corner_y
$encoder addPoint $corner_x $corner_y
$encoder end
puts "routed [$net getName] into the keep-out"

# a spare flop's scan enable on scan_en
foreach inst [$block getInsts] {
    if {[string match spare_g*_flop [$inst getName]]} {
        set iterm [$inst findITerm SE]
        [$iterm getNet] setDoNotTouch 0
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect [[$block findBTerm scan_en] getNet]
        puts "put [$inst getName] SE on scan_en"
        break
    }
}

write_db $env(BAD)
