source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name core_clk -period 941.176 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]

# DIVIDED CLOCKS
# The divider gates pass the core pulse on every second (half) or fourth (quarter) core edge,
# so each divided clock is the core high phase at its own period, from the gate's output.
create_generated_clock -name half_clk -source [get_ports core_clk] -edges {1 2 5} [get_pins {*half*gate*/GCLK}]
set_clock_uncertainty -setup 60 [get_clocks half_clk]

# The ring gate opens on the quarter edges as the quarter gates do, so it drives a quarter clock too.
create_generated_clock -name quarter_clk -source [get_ports core_clk] -edges {1 2 9} [get_pins {*quarter*gate*/GCLK *ring_gate*/GCLK}]
set_clock_uncertainty -setup 110 [get_clocks quarter_clk]

# Paths between the ratios get the core figure where the core clock captures. Where a divided
# clock captures, its own figure stands, the least that the sign-off limits allow it.
set_clock_uncertainty -setup 30 -from [get_clocks half_clk] -to [get_clocks core_clk]
set_clock_uncertainty -setup 30 -from [get_clocks quarter_clk] -to [get_clocks core_clk]

# RING CLOCK
# Forwarded on its own port, where the host takes its data. The ring gate passes the core pulse on
# every fourth core edge, so ring_clk is generated from the core clock at the gate's clock input
# with the quarter edges. Generated from the gate's output, where quarter_clk is defined, the
# timers of the layout and the sign-off read the tree ahead of the gate differently: the
# sign-off's put ring_clk at its pin about 233 ps early at SS on the release 1.4 run's hand-off.
create_generated_clock -name ring_clk -source [get_pins {*ring_gate*/CLK}] -master_clock core_clk -edges {1 2 9} [get_ports ring_clk]
set_clock_uncertainty -setup 110 [get_clocks ring_clk]

# RING PORT STATE ACROSS A CORE RESET
# The quarter gate passes every core edge while the core reset is asserted, and the first of
# those edges can come one core period after the last functional quarter edge. The credit
# counters, open-batch flags and owed closing beats keep their state through a core reset and
# take that last edge's credit return, withdrawn beat and open batches at the first reset edge,
# so every path into them is bounded to one core period instead of the quarter period. The
# bound counts the clock tree at both ends, and the quarter clock's setup uncertainty applies.
set_max_delay 941.176 -to [get_pins {u_ring_port.credits*/D u_ring_port.batch_open*/D u_ring_port.close_due*/D}]

# APB CLOCK
create_clock -name apb_clk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]

set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register-file SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]

# MODE
# Functional mode: the roots take the functional clocks, the gates follow their enables and
# every scan flop takes its data input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk apb_pclk scan_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {pipe*_data* pipe*_valid ring_credit*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {core_rst_n apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot* scan_in* scan_mode scan_en}]
set_load 10 [get_ports {pipe*_pause ring_data* ring_valid ring_id* ring_clk}]
set_load 5 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out*}]

# PIPE PORTS
set core_mean [at_mean_arrival core_clk]
set_input_delay {*}$core_mean -max 420 [get_ports {pipe*_data* pipe*_valid}]
set_input_delay {*}$core_mean -min 0 [get_ports {pipe*_data* pipe*_valid}]
set_output_delay {*}$core_mean -max 420 [get_ports pipe*_pause]
set_output_delay {*}$core_mean -min 0 [get_ports pipe*_pause]

# HOST RING PORT
# Against ring_clk at its pin, as the host takes it.
set_output_delay -clock ring_clk -max 1700 [get_ports {ring_data* ring_valid ring_id*}]
set_output_delay -clock ring_clk -min 0 [get_ports {ring_data* ring_valid ring_id*}]
set_input_delay -clock ring_clk -max 1500 [get_ports ring_credit*]
set_input_delay -clock ring_clk -min 0 [get_ports ring_credit*]

# APB PORT
set apb_mean [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_mean -max 5000 $apb_inputs
set_input_delay {*}$apb_mean -min 0 $apb_inputs
set_output_delay {*}$apb_mean -max 5000 $apb_outputs
set_output_delay {*}$apb_mean -min 0 $apb_outputs

# SCAN PORTS
# Scan data pins are timed in this mode too, because the scan flops' data-to-clock checks are
# unconditional. The tester holds these ports here, so they get nearly the whole core period.
set_input_delay {*}$core_mean -max 20 [get_ports scan_in*]
set_input_delay {*}$core_mean -min 0 [get_ports scan_in*]
set_output_delay {*}$core_mean -max 20 [get_ports scan_out*]
set_output_delay {*}$core_mean -min 0 [get_ports scan_out*]

# ASYNCHRONOUS RESETS
# Both resets enter through a two-flop synchronizer on their own clock. The bound keeps each
# wire within one period of that clock, and there is no hold relation to keep.
# The input delays only give the timer a start point; the maximum delay replaces their check.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay 941.176 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay {*}$apb_mean -max 5000 [get_ports apb_presetn]
set_input_delay {*}$apb_mean -min 0 [get_ports apb_presetn]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# The link reset compares the two pins on the core root, and needs the difference of their wires
# below one core period, so the APB pin's wire to its core synchronizer has the core pin's bound
# of one core period, past the pin's input delay.
set_max_delay 5941.176 -ignore_clock_latency -from [get_ports apb_presetn] -to [get_pins {u_clock_reset.u_apb_pin_core_sync.meta*/D}]

# APB HANDSHAKE
# Request and acknowledge cross through synchronizers, and the held address, data and read
# result are stable while the handshake that qualifies them is up. A bound of one core period
# keeps every such wire well inside the two synchronizer cycles, and there is no hold relation.
# The bound also covers the scan chains, which join APB flops to flops of the divided clocks on
# paths that only the shift mode uses.
set divided [get_clocks {core_clk half_clk quarter_clk}]
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks apb_clk] -to $divided
set_false_path -hold -from [get_clocks apb_clk] -to $divided
set_max_delay 941.176 -ignore_clock_latency -from $divided -to [get_clocks apb_clk]
set_false_path -hold -from $divided -to [get_clocks apb_clk]
