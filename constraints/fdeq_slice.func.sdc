# clk
set clk_period 941.0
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

# resets
# rst_n and presetn are asynchronous at the pins and reach only their own reset synchronizers.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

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

# scan, at half the core period
set scan_in [get_ports {scan_en scan_in*}]
set scan_out [get_ports scan_out*]
set_input_delay {*}$core -max [expr {0.5 * $clk_period}] $scan_in
set_input_delay {*}$core -min 0.0 $scan_in
set_output_delay {*}$core -max [expr {0.5 * $clk_period}] $scan_out
set_output_delay {*}$core -min 0.0 $scan_out
