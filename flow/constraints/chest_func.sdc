# clocks
create_clock -name clk -period 1000 [get_ports clk]

# aclk is divided from clk in the SoC and enters on its own port. As a generated
# clock of clk its rising edges fall on alternate clk edges, so paths between the
# two domains are timed at 1 ns.
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 [get_ports aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The SoC brings clk and aclk to their ports with at most 20 ps of skew between
# coincident rising edges, either way (specification, Clocks, resets and modes).
# Paths between the two clocks carry that skew on top of the uncertainty.
foreach {from to} {clk aclk aclk clk} {
    set_clock_uncertainty -setup 50 -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold 28 -from [get_clocks $from] -to [get_clocks $to]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode: scan shift off and the reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
# The block's timing views are written without the driving cell, which would
# otherwise count into every arc of the model (flow/scripts/views.tcl sets
# timing_view); sign-off and the flow read it.
if {!([info exists ::timing_view] && $::timing_view)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the memory macros have a typical view only, so they are derated by 10%
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    set cells [get_lib_cells -quiet */$macro]
    if {![llength $cells]} { error "no library cell $macro" }
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival aclk]

# west: tones and descriptor
set west_in [get_ports -filter "direction == input" {tone_* desc_*}]
set west_out [get_ports -filter "direction == output" {tone_* desc_*}]
set_input_delay {*}$core -max 450 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 450 $west_out
set_output_delay {*}$core -min 0 $west_out

# east: estimates
set east_in [get_ports -filter "direction == input" est_*]
set east_out [get_ports -filter "direction == output" est_*]
set_input_delay {*}$core -max 550 $east_in
set_input_delay {*}$core -min 0 $east_in
set_output_delay {*}$core -max 550 $east_out
set_output_delay {*}$core -min 0 $east_out

# north: axi4-lite registers on aclk
set axi_in [get_ports -filter "direction == input" s_axi_*]
set axi_out [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$register -max 900 $axi_in
set_input_delay {*}$register -min 0 $axi_in
set_output_delay {*}$register -max 900 $axi_out
set_output_delay {*}$register -min 0 $axi_out

# north: scan ports, idle in this mode, with half a core cycle outside
set_input_delay {*}$core -max 500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports aresetn]

# rst_n and aresetn are asserted asynchronously and enter only through their
# two-flop synchronizers. The bound keeps the wire to the first stage within
# one cycle of its own clock, and hold does not apply to an asynchronous edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]
