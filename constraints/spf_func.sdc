# Laatzen-SPF functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Core clock
# The period is given by the environment, because one layout is judged at
# both speed grades: 1000 ps at 1 GHz and 1111.1 ps at 900 MHz.
set clk_period $::env(CLK_PERIOD_PS)
create_clock -name clk -period $clk_period [get_ports clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test inputs
# Functional mode holds the scan enable and the test mode low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register-file macros have a typical view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Port budgets on clk
set core [at_mean_arrival clk]

set lane_in [get_ports -filter "direction == input" {st0_* st1_*}]
set lane_out [get_ports -filter "direction == output" {st0_* st1_*}]
set_input_delay {*}$core -max 445 $lane_in
set_input_delay {*}$core -min 0 $lane_in
set_output_delay {*}$core -max 445 $lane_out
set_output_delay {*}$core -min 0 $lane_out

set l2_in [get_ports -filter "direction == input" l2_*]
set l2_out [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$core -max 500 $l2_in
set_input_delay {*}$core -min 0 $l2_in
set_output_delay {*}$core -max 500 $l2_out
set_output_delay {*}$core -min 0 $l2_out

set snoop_in [get_ports -filter "direction == input" snp_*]
set snoop_out [get_ports -filter "direction == output" snp_*]
set_input_delay {*}$core -max 610 $snoop_in
set_input_delay {*}$core -min 0 $snoop_in
set_output_delay {*}$core -max 610 $snoop_out
set_output_delay {*}$core -min 0 $snoop_out

# Port budgets on pclk
set apb [at_mean_arrival pclk]

set apb_in [get_ports -filter "direction == input" apb_*]
set apb_out [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 5000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Scan ports
# Chains 0 to 6 hold clk registers and chain 7 pclk registers. They carry no
# data in this mode and keep the shift mode's 40% of their clock period.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_core_delay [expr {0.4 * $clk_period}]
set_input_delay {*}$core -max $scan_core_delay $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max $scan_core_delay $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]

# Resets
# Both resets assert asynchronously and are released through a two-register
# synchronizer. The bound keeps the assertion path to the synchronizers and to
# the ready outputs within one period of the receiving clock.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports preset_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports preset_n]
set_false_path -hold -from [get_ports preset_n]

# The core also samples both reset inputs side by side for the both-resets
# level. preset_n gets the same bound to that synchronizer as rst_n, so the
# two arrive within one core period of each other.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports preset_n] -to [get_clocks clk]

# Crossings between clk and pclk
# Configuration, counter snapshots and MBIST status cross through two-register
# synchronizers or as held words that a synchronized toggle qualifies. The
# bound of one core period keeps each word settled before its qualifier arrives.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
