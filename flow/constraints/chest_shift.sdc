# clocks
create_clock -name clk -period 10000 [get_ports clk]

# the tester drives aclk in phase with clk at the same rate
create_generated_clock -name aclk -source [get_ports clk] -divide_by 1 [get_ports aclk]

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

# shift mode: every flop on its chain, clock gates open and resets bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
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

# every port: 2 ns in and out of the 10 ns cycle
set core_in [get_ports -filter "direction == input" {tone_* desc_* est_* scan_in* rst_n}]
set core_out [get_ports -filter "direction == output" {tone_* desc_* est_* scan_out*}]
set register_in [get_ports -filter "direction == input" {s_axi_* aresetn}]
set register_out [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$register -max 2000 $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max 2000 $register_out
set_output_delay {*}$register -min 0 $register_out
