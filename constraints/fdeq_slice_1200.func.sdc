# clk
set clk_period 833.0
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# pclk
set pclk_period 10000.0
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 28.0 [get_clocks pclk]
set_clock_uncertainty -hold 8.0 [get_clocks pclk]

# crossings
# clk and pclk are asynchronous. Every crossing passes a synchronizer or a handshake whose data is held
# stable while it is sampled, so its data path is bounded to one core period and its hold check is void.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# scan_en is held low here, and the flow leaves it free so that shift paths get hold repair
set_case_analysis 0 [get_ports scan_en]

# ocv
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the history banks have a typical view only, so their own delays get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# spectrum in
set spectrum_in [get_ports {spec_in_valid spec_in_first spec_in_data*}]
set_input_delay {*}$core -max 425.0 $spectrum_in
set_input_delay {*}$core -min 0.0 $spectrum_in

# spectrum out
set spectrum_out [get_ports {spec_out_valid spec_out_first spec_out_data*}]
set_output_delay {*}$core -max 425.0 $spectrum_out
set_output_delay {*}$core -min 0.0 $spectrum_out

# error in
set error_in [get_ports {err_in_valid err_in_first err_in_data*}]
set_input_delay {*}$core -max 612.0 $error_in
set_input_delay {*}$core -min 0.0 $error_in

# apb
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 5000.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# scan enable
# scan_en is held constant in both sign-off modes, so its budget here only steers the flow, which times
# it at the functional period. A quarter of the period leaves about 600 ps for the buffer tree from the
# south channel to the scan flops at the far ends of the spine.
set_input_delay {*}$core -max [expr {0.25 * $clk_period}] [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]

# scan, at half the period of the clock that shifts each chain
# Chains 0 to 8 shift on clk and chain 9 on pclk, as in shift mode, so that the flow repairs hold into
# the first flop of each chain against its own clock.
set scan_in_core [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set scan_out_core [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core -max [expr {0.5 * $clk_period}] $scan_in_core
set_input_delay {*}$core -min 0.0 $scan_in_core
set_output_delay {*}$core -max [expr {0.5 * $clk_period}] $scan_out_core
set_output_delay {*}$core -min 0.0 $scan_out_core
set_input_delay {*}$apb -max [expr {0.5 * $pclk_period}] [get_ports {scan_in[9]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$apb -max [expr {0.5 * $pclk_period}] [get_ports {scan_out[9]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[9]}]

# resets
# rst_n and presetn are asynchronous at the pins and reach only their own reset synchronizers. Each
# starts at an edge of its own clock, so that the bound of one core period has a start point, and
# its hold check is void because the synchronizer may take the pin in any cycle.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$apb 0.0 [get_ports presetn]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
