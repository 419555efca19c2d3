# Lines that a parent adds to the hand-off constraints when it times dgm_top by its LEF and
# Liberty, in place of their own ring_clk definition, which names the top's inner pins. Set
# dgm_top to the instance's path, core_clk_source to the pin or port where core_clk is
# created (the timer stalled with the instance's core_clk pin as the source), and
# apb_presetn_source to the port or pin where the path to the instance's apb_presetn starts.

# RING CLOCK
# The view passes core_clk to the ring_clk pin as a combinational arc. The forwarded clock is
# defined on that pin with the quarter clock's edges, as the block generates it.
create_generated_clock -name ring_clk -source $core_clk_source -edges {1 2 9} [get_pins $dgm_top/ring_clk]
set_clock_uncertainty -setup 110 [get_clocks ring_clk]

# RING PORTS ON THE QUARTER CLOCK
# The view launches the ring outputs and captures ring_credit on every core edge, where the block
# does both on the quarter clock, one core edge in four. These put back the quarter clock's
# relation and its setup uncertainty of 110 ps where it captures.
set ring_outputs [get_pins "$dgm_top/ring_data* $dgm_top/ring_id* $dgm_top/ring_valid"]
set ring_credit [get_pins "$dgm_top/ring_credit*"]
set_multicycle_path -setup -start 4 -from [get_clocks core_clk] -through $ring_outputs -to [get_clocks ring_clk]
set_multicycle_path -hold -start 3 -from [get_clocks core_clk] -through $ring_outputs -to [get_clocks ring_clk]
set_multicycle_path -setup -end 4 -from [get_clocks ring_clk] -to $ring_credit
set_multicycle_path -hold -end 3 -from [get_clocks ring_clk] -to $ring_credit
set_clock_uncertainty -setup 110 -from [get_clocks ring_clk] -to [get_clocks core_clk]

# APB RESET INTO THE CORE CLOCK
# The hand-off constraints bound apb_presetn to its core-clock synchronizer by a line that names
# the synchronizer's inner pin, which a timer of the view can't read. In the view that
# synchronizer is apb_presetn's only capture on core_clk, so the same bound stands from the same
# start to core_clk. Without it the view times apb_presetn against the 10 ns bound of the APB
# side alone.
set_max_delay 5941.176 -ignore_clock_latency -from $apb_presetn_source -to [get_clocks core_clk]
