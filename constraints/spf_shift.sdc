# Laatzen-SPF scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Shift clocks from the tester
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test inputs
# Shift holds the test mode and the scan enable high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Ports on clk
set core [at_mean_arrival clk]

set core_in [get_ports -filter "direction == input" {st0_* st1_* l2_* snp_* rst_n test_mode scan_en}]
set core_out [get_ports -filter "direction == output" {st0_* st1_* l2_* snp_*}]
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4000 [concat $core_in $scan_core_in]
set_input_delay {*}$core -min 0 [concat $core_in $scan_core_in]
set_output_delay {*}$core -max 4000 [concat $core_out $scan_core_out]
set_output_delay {*}$core -min 0 [concat $core_out $scan_core_out]

# Ports on pclk
set apb [at_mean_arrival pclk]

set apb_in [get_ports -filter "direction == input" {apb_* preset_n scan_in[7]}]
set apb_out [get_ports -filter "direction == output" {apb_* scan_out[7]}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Crossings between clk and pclk
# Every chain holds registers of one clock, so no shift path crosses. The
# functional crossings stay bounded as in functional mode, at the shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
