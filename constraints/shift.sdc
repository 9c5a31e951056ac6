source /opt/signoff/sdc.tcl

# MODE
# scan_en is left free, so that its paths to the scan flops' enables and the clock gates' test enables
# are timed at the shift clock, under which it rises and falls around each capture edge. Every scan
# flop's shift and functional inputs are then both timed here.

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their instances take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
# Their setup and hold times take the same 10%. Both factors are set, so that the check grows
# whichever of the two the timer applies to it.
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CORE CLOCK PORTS
set clk_outside [at_mean_arrival clk]
set clk_inputs [get_ports {s_re_tdata[*] s_re_tuser[*] s_re_tlast s_re_tvalid s_llr_tdata[*] s_llr_tlast s_llr_tvalid m_rpt_tready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_outputs [get_ports {s_re_tready s_llr_tready m_fwd_tdata[*] m_fwd_tuser[*] m_fwd_tlast m_fwd_tvalid m_rpt_tdata[*] m_rpt_tlast m_rpt_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_outside -max 5000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 5000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# RING CLOCK PORTS
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in[*] ring_in_valid scan_in[15]}]
set ring_outputs [get_ports {ring_out[*] ring_out_valid scan_out[15]}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# SHIFT ENABLE
# scan_en reaches the flops of both clocks, and the tester moves it against the clock that shifts,
# so it has a delay against each clock. Against the other clock it has the rest of the shift
# period after its 5 ns outside the block, one period in all, in place of the half period of the
# ring handshake's crossings.
set_input_delay {*}$ring_outside -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
# Same bound in the other direction.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# Both resets enter a two-flop synchronizer in their own domain, so only the wire to its first stage is bounded.
set_max_delay -ignore_clock_latency 5000 -from [get_ports {rst_n ring_rst_n}]
# A reset edge may land anywhere in the cycle, so its hold check has no meaning.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CROSSINGS BETWEEN CLK AND RING_CLK
# The ring handshake holds its words until the synchronized request or acknowledge is seen, so each crossing only needs to arrive within half a shift cycle.
set_max_delay -ignore_clock_latency 5000 -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound in the other direction.
set_max_delay -ignore_clock_latency 5000 -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks have no phase relation, so hold between them is not defined.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same in the other direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
