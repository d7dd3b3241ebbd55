# image pipeline, mode func

source /opt/signoff/sdc.tcl

# clocks, with each block's periods from periods.tcl beside this file; the flow reads a copy elsewhere
set sdc_dir [expr {[info exists ::env(IMGPIPE_SDC)] ? [file dirname $::env(IMGPIPE_SDC)] : [file dirname [info script]]}]
source [file join $sdc_dir periods.tcl]
lassign [dict get $periods [current_design]] core_period pixel_period bus_period
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pixel_clk -period $pixel_period [get_ports pixel_clk]
create_clock -name bus_clk -period $bus_period [get_ports bus_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# select core_clk for the core; clk_sel is static
set_case_analysis 0 [get_ports clk_sel]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM has a typical view only, so its own delays take twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# pixel input, pixel_clk
set pixel_inputs [get_ports {pix_valid pix_sof pix_data*}]
set outside [at_mean_arrival pixel_clk]
set_input_delay {*}$outside -max [expr {0.3 * $pixel_period}] $pixel_inputs
set_input_delay {*}$outside -min 0 $pixel_inputs
set_output_delay {*}$outside -max [expr {0.3 * $pixel_period}] [get_ports pix_ready]
set_output_delay {*}$outside -min 0 [get_ports pix_ready]

# pixel output, core_clk
set pixel_outputs [get_ports {out_valid out_sof out_data*}]
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max [expr {0.3 * $core_period}] $pixel_outputs
set_output_delay {*}$outside -min 0 $pixel_outputs

# register bus, bus_clk
set bus_inputs [get_ports {bus_req bus_we bus_addr* bus_wdata*}]
set bus_outputs [get_ports {bus_ready bus_rvalid bus_rdata*}]
set outside [at_mean_arrival bus_clk]
set_input_delay {*}$outside -max [expr {0.3 * $bus_period}] $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max [expr {0.3 * $bus_period}] $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# resets
# each raw reset is asynchronous and only enters two-stage reset synchronisers, so it is
# bounded to one period of the fastest clock and carries no hold check
set resets [get_ports {pixel_rst_n core_rst_n bus_rst_n}]
set_max_delay -ignore_clock_latency [expr {min($core_period, $pixel_period)}] -from $resets
set_false_path -hold -from $resets

# crossings
# every path between two clocks ends in a two-stage synchroniser or in held data that a
# synchronised flag qualifies, so it is bounded to one period of the receiving clock
# The FIFO's Gray pointers cross both ways between pixel_clk and core_clk. Their bits must all
# arrive within one period of the launching clock, or two codes are in flight at once, so these
# two crossings take the shorter of the two periods.
set fifo_bound [expr {min($core_period, $pixel_period)}]
set_max_delay -ignore_clock_latency $fifo_bound -from [get_clocks pixel_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $fifo_bound -from [get_clocks core_clk] -to [get_clocks pixel_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks bus_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $bus_period -from [get_clocks core_clk] -to [get_clocks bus_clk]
# the same paths have no hold check, because their receiving flip-flops sample them
# asynchronously
set_false_path -hold -from [get_clocks pixel_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pixel_clk]
set_false_path -hold -from [get_clocks bus_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks bus_clk]
