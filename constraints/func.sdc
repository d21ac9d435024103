set clk_period 888.888
set cfg_period [expr {2 * $clk_period}]

# clk
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2}]] [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# cfg_clk
# clk is divided by two outside the block, so cfg_clk rises with every second clk edge. the two are
# timed together as synchronous clocks, with no clock groups or false paths between them.
create_clock -name cfg_clk -period $cfg_period -waveform [list 0 $clk_period] [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# fakeram_256x64 has a typical view only, so its arcs take 10% at every corner
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# scan off
set_case_analysis 0 [get_ports scan_en] ;# functional mode keeps every scan mux and clock gate test pin on its functional input

# drivers and loads
# 10 fF stands for a neighbour's input and about 50 um of top-level wire
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# ports on clk
set core [at_mean_arrival clk]

# echo stream
set echo_inputs [get_ports {s_echo_tdata* s_echo_tuser* s_echo_tvalid}]
set_input_delay {*}$core -max 400 $echo_inputs
set_input_delay {*}$core -min 0 $echo_inputs
set_output_delay {*}$core -max 400 [get_ports s_echo_tready]
set_output_delay {*}$core -min 0 [get_ports s_echo_tready]

# emission start
set_input_delay {*}$core -max 450 [get_ports emit_start]
set_input_delay {*}$core -min 0 [get_ports emit_start]

# beamformed stream
set bf_outputs [get_ports {m_bf_tdata* m_bf_tlast m_bf_tvalid}]
set_output_delay {*}$core -max 360 $bf_outputs
set_output_delay {*}$core -min 0 $bf_outputs
set_input_delay {*}$core -max 360 [get_ports m_bf_tready]
set_input_delay {*}$core -min 0 [get_ports m_bf_tready]

# core reset
# rst_n feeds two registers, the core reset register and the root-gate enable register in bf_clock_ctl, so
# half the period is left to its source
set_input_delay {*}$core -max [expr {$clk_period / 2}] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# scan chains
# the chain ends get the shift budget, 40% of the period, at the functional clock too
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max [expr {0.4 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# ports on cfg_clk
set config [at_mean_arrival cfg_clk]

# axi4-lite slave
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                            s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                             s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$config -max 800 $axil_inputs
set_input_delay {*}$config -min 0 $axil_inputs
set_output_delay {*}$config -max 800 $axil_outputs
set_output_delay {*}$config -min 0 $axil_outputs

# register file reset
# cfg_rst_n feeds one register at the top of the domain, so half the period is left to its source
set_input_delay {*}$config -max [expr {$cfg_period / 2}] [get_ports cfg_rst_n]
set_input_delay {*}$config -min 0 [get_ports cfg_rst_n]
