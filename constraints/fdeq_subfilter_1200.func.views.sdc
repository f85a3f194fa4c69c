# generated from fdeq_subfilter_1200.func.sdc by make without its set_driving_cell lines and without holding scan_en low
# clk
set period 833.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# ocv
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the tap banks have a typical view only, so their own delays get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# boundary
set data_inputs [get_ports {rst_n scan_en scan_in* word_* grad_* tap_req tap_write tap_bank tap_bin* tap_wdata*}]
set data_outputs [get_ports {scan_out* prod_data* tap_done tap_rdata*}]
set_load 5.0 $data_outputs

# port budgets
# Every input is captured by the partition input register and every output leaves the partition output
# register; the hub register and the wire across the channel outside take 65% of the period.
source /opt/signoff/sdc.tcl
set outside_share 0.65
set outside [at_mean_arrival clk]

# spectrum word, error and history, tap access, reset and scan
set_input_delay {*}$outside -max [expr {$outside_share * $period}] $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs

# products, tap read and scan
set_output_delay {*}$outside -max [expr {$outside_share * $period}] $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs
