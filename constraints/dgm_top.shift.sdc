source /opt/signoff/sdc.tcl

# SCAN CLOCK
# In shift mode both roots take the scan clock, and every gate passes it by its test enable.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# RING CLOCK
# The ring gate passes the scan clock by its test enable, and ring_clk still clocks the host's
# ring port, so it is forwarded on its own port as in functional mode.
create_generated_clock -name ring_clk -source [get_pins {*ring_gate*/GCLK}] -master_clock scan_clk -combinational [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register-file SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]

# MODE
# Shift mode: the roots take the scan clock and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk apb_pclk scan_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {pipe*_data* pipe*_valid ring_credit*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {core_rst_n apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot* scan_in* scan_mode scan_en}]
set_load 10 [get_ports {pipe*_pause ring_data* ring_valid ring_id* ring_clk}]
set_load 5 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out*}]

# PORTS
# The tester drives and reads every data port on the scan clock. ring_clk is a clock here and
# no port budget counts from it.
set scan_mean [at_mean_arrival scan_clk]
set inputs [get_ports {pipe*_data* pipe*_valid ring_credit* core_rst_n apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot* scan_in*}]
set outputs [get_ports {pipe*_pause ring_data* ring_valid ring_id* apb_prdata* apb_pready apb_pslverr scan_out*}]
set_input_delay {*}$scan_mean -max 2000 $inputs
set_input_delay {*}$scan_mean -min 0 $inputs
set_output_delay {*}$scan_mean -max 2000 $outputs
set_output_delay {*}$scan_mean -min 0 $outputs

