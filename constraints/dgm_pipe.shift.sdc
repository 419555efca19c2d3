source /opt/signoff/sdc.tcl

# CLOCKS
# In shift mode both clock pins carry the scan clock, passed by the top's gates.
create_clock -name scan_clk -period 10000 [get_ports {core_clk half_clk}]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The queue SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# MODE
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell ICGx4_ASAP7_75t_L -from_pin CLK -pin GCLK [get_ports {core_clk half_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {pipe_data* pipe_valid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {core_rst half_rst cfg_* head_pop scan_in* scan_en}]
set_load 5 [all_outputs]

# PORTS
# The pipe inputs keep the hold budget between the levels, as in functional mode.
set scan_mean [at_mean_arrival scan_clk]
set pipe_inputs [get_ports {pipe_data* pipe_valid}]
set inputs [get_ports {core_rst half_rst cfg_* head_pop scan_in*}]
set outputs [all_outputs]
set_input_delay {*}$scan_mean -max 2000 $pipe_inputs
set_input_delay {*}$scan_mean -min -30 $pipe_inputs
set_input_delay {*}$scan_mean -max 2000 $inputs
set_input_delay {*}$scan_mean -min 0 $inputs
set_output_delay {*}$scan_mean -max 2000 $outputs
set_output_delay {*}$scan_mean -min 0 $outputs
