source /opt/signoff/sdc.tcl

# CLOCKS
# The half clock is the top's half gate output, a pulse of the core high phase on every second core edge.
create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name half_clk -period 1882.353 -waveform {0 470.588} [get_ports half_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks half_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Paths between the ratios get the core figure where the core clock captures. Where the half
# clock captures, its own 60 ps stands, the least that the sign-off limits allow it.
set_clock_uncertainty -setup 30 -from [get_clocks half_clk] -to [get_clocks core_clk]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The queue SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# MODE
# Functional mode: every scan flop takes its data input.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell ICGx4_ASAP7_75t_L -from_pin CLK -pin GCLK [get_ports {core_clk half_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {pipe_data* pipe_valid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {core_rst half_rst cfg_* head_pop scan_in* scan_en}]
set_load 5 [all_outputs]

# PIPE PORT
# The pipe inputs' minimum is the hold budget between the levels. The partition alone repairs
# their hold, and the top's trunk can bring them up to 30 ps before this partition's mean.
set core_mean [at_mean_arrival core_clk]
set_input_delay {*}$core_mean -max 440 [get_ports {pipe_data* pipe_valid}]
set_input_delay {*}$core_mean -min -30 [get_ports {pipe_data* pipe_valid}]
set_output_delay {*}$core_mean -max 440 [get_ports pipe_pause]
set_output_delay {*}$core_mean -min 0 [get_ports pipe_pause]

# RESETS AND CONFIGURATION
set_input_delay {*}$core_mean -max 300 [get_ports {core_rst half_rst}]
set_input_delay {*}$core_mean -min 0 [get_ports {core_rst half_rst}]
set_input_delay {*}$core_mean -max 470 [get_ports cfg_*]
set_input_delay {*}$core_mean -min 0 [get_ports cfg_*]

# HEAD INTERFACE
set half_mean [at_mean_arrival half_clk]
set_input_delay {*}$half_mean -max 900 [get_ports head_pop]
set_input_delay {*}$half_mean -min 0 [get_ports head_pop]
set_output_delay {*}$half_mean -max 1500 [get_ports {head_valid next_valid head_digest*}]
set_output_delay {*}$half_mean -min 0 [get_ports {head_valid next_valid head_digest*}]

# SCAN PORTS
# Scan data pins are timed in this mode too, because the scan flops' data-to-clock checks are unconditional.
set_input_delay {*}$core_mean -max 470 [get_ports scan_in*]
set_input_delay {*}$core_mean -min 0 [get_ports scan_in*]
# Each scan output leaves a lockup latch that opens on the falling edge, so it has the later
# part of the cycle only.
set_output_delay {*}$core_mean -max 200 [get_ports scan_out*]
set_output_delay {*}$core_mean -min 0 [get_ports scan_out*]
