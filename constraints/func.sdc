# ==============================================================================
# func.sdc
# Functional mode constraints, in ps and fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# A speed grade gives its own core_clk period in ps as CORE_PERIOD
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 833
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk  -period 5000 [get_ports cfg_clk]

set_clock_uncertainty -setup 25 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold  5  [get_clocks {core_clk cfg_clk}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode holds scan_en low, so every scan flip-flop takes its data input
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers, loads and limits
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_max_transition 120            [current_design]
set_max_transition 60 -clock_path [all_clocks]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so their delays take 10%
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ------------------------------------------------------------------------------
# core_clk interfaces
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# String bytes in
set string_inputs [get_ports {s_str_tdata[*] s_str_tkeep[*] s_str_tlast s_str_tvalid}]
set_input_delay  {*}$core_outside -max 300 $string_inputs
set_input_delay  {*}$core_outside -min 0   $string_inputs
set_output_delay {*}$core_outside -max 300 [get_ports s_str_tready]
set_output_delay {*}$core_outside -min 0   [get_ports s_str_tready]

# Lengths in
set length_inputs [get_ports {s_len_data[*] s_len_valid}]
set_input_delay  {*}$core_outside -max 450 $length_inputs
set_input_delay  {*}$core_outside -min 0   $length_inputs
set_output_delay {*}$core_outside -max 450 [get_ports s_len_ready]
set_output_delay {*}$core_outside -min 0   [get_ports s_len_ready]

# Compressed bytes out
# m_code_tready drives the output register enables directly, as the stream protocol needs
set code_outputs [get_ports {m_code_tdata[*] m_code_tkeep[*] m_code_tlast m_code_tvalid}]
set_output_delay {*}$core_outside -max 320 $code_outputs
set_output_delay {*}$core_outside -min 0   $code_outputs
set_input_delay  {*}$core_outside -max 320 [get_ports m_code_tready]
set_input_delay  {*}$core_outside -min 0   [get_ports m_code_tready]

# Compressed lengths out
# m_len_ready drives the output register enables directly, as the stream protocol needs
set length_outputs [get_ports {m_len_data[*] m_len_valid}]
set_output_delay {*}$core_outside -max 450 $length_outputs
set_output_delay {*}$core_outside -min 0   $length_outputs
set_input_delay  {*}$core_outside -max 450 [get_ports m_len_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports m_len_ready]

# Scan chains 0 to 6
# The chains are idle here and get the share of the period that shift gives them
set scan_budget [expr {int(ceil(0.4 * $core_period))}]
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay  {*}$core_outside -min 0   $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs

# ------------------------------------------------------------------------------
# cfg_clk interfaces
# ------------------------------------------------------------------------------
set cfg_outside [at_mean_arrival cfg_clk]

# Register port
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$cfg_outside -max 2500 $register_inputs
set_input_delay  {*}$cfg_outside -min 0    $register_inputs
set_output_delay {*}$cfg_outside -max 2500 $register_outputs
set_output_delay {*}$cfg_outside -min 0    $register_outputs

# Scan chain 7
set_input_delay  {*}$cfg_outside -max 2000 [get_ports {scan_in[7]}]
set_input_delay  {*}$cfg_outside -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0    [get_ports {scan_out[7]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# core_rst_n is asynchronous and must reach its synchronizer and the handshake gates within two core_clk periods, port budgets included
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from [get_ports core_rst_n]
# An asynchronous reset has no hold relation to any clock edge
set_false_path -hold -from [get_ports core_rst_n]

# cfg_rst_n is asynchronous and must reach its synchronizer and the reg_ack gate within one cfg_clk period, port budget included
set_max_delay -ignore_clock_latency 5000 -from [get_ports cfg_rst_n]
# An asynchronous reset has no hold relation to any clock edge
set_false_path -hold -from [get_ports cfg_rst_n]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
# Crossings pass two-flop synchronizers or held data, which must arrive within one core_clk period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Crossings pass two-flop synchronizers or held data, which must arrive within one core_clk period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# The clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
