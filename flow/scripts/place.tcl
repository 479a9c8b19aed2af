source [file join [file dirname [info script]] libraries.tcl]
read_db $env(RESULTS)/2_3_pdn.odb
read_sdc $env(SDC_FILE)
set_dont_use [get_lib_cells $dont_use]

source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# the placer's target density sits a few points above the utilization
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} { set keepout $box }
}
set keepout_area [expr {double([$core xMax] - [$keepout xMin]) * ([$keepout yMax] - [$core yMin])}]
set free_area [expr {double([$core dx]) * [$core dy] - $keepout_area}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$cell_area / $free_area}]
set density [expr {min(0.9, $utilization + 0.12)}]
puts [format "place: utilization %.1f%%, target density %.2f" [expr {100 * $utilization}] $density]

# tie cells
# synthesis leaves one tie cell for many loads across the die, so each load
# gets a tie cell of its own beside it; the revision field's cells are kept
# out of that, since a change in metal alone rewires them
source [file join [file dirname [info script]] spares.tcl]
spare_keep_revision
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H

# global placement
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

# spare cells and the revision field's pairs, fixed in place before repair
# and legal placement, which move the other cells around them
spare_insert

# port buffers and electrical repair
# case analysis holds scan_en in both modes, and the resizer leaves a constant
# net alone. The flow frees it, so that its fanout to every flop and clock gate
# is buffered like any other net.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports

# buffer_ports passes over scan_mode, which case analysis holds
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[[$block findBTerm scan_mode] getNet] getName] \
    -buffer_name scan_mode_buffer
repair_design

# legal placement
spare_padding
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $env(RESULTS)/3_place.odb
write_verilog $env(RESULTS)/3_place.v
