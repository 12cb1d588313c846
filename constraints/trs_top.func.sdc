# ----------------------------------------------------------------------------
# trs_top.func.sdc : functional mode constraints of the scheduler top
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF

# ============================================================================
# Clocks
# ============================================================================

set core_period 1176
set csr_period  10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name csr_clk  -period $csr_period  [get_ports csr_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Functional mode runs with the scan enable low. Shift paths are timed in the
# shift mode, where it is held high.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drive, load and limits
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_max_transition 90 [current_design]

# The timer ignores -clock_path, so the 60 ps limit on the clock nets is held
# by the flow's clock repair and judged by make check-clock-transition.

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM models have a typical view only, so they get 10% at every corner.
foreach macro {fakeram7_64x256 fakeram7_64x28} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ============================================================================
# Port budgets on core_clk
# ============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set csr_outside  [at_mean_arrival csr_clk]

# Box-test dispatch and results, north edge
set bt_inputs  [get_ports {bt*_res_*}]
set bt_outputs [get_ports {bt*_dsp_*}]
set_input_delay  {*}$core_outside -max 765 $bt_inputs
set_input_delay  {*}$core_outside -min 0   $bt_inputs
set_output_delay {*}$core_outside -max 765 $bt_outputs
set_output_delay {*}$core_outside -min 0   $bt_outputs

# Ray in and out, west edge
set ray_inputs  [get_ports -filter "direction == input"  {ray_*}]
set ray_outputs [get_ports -filter "direction == output" {ray_*}]
set_input_delay  {*}$core_outside -max 530 $ray_inputs
set_input_delay  {*}$core_outside -min 0   $ray_inputs
set_output_delay {*}$core_outside -max 530 $ray_outputs
set_output_delay {*}$core_outside -min 0   $ray_outputs

# Node request and fill, south edge
set mem_inputs  [get_ports -filter "direction == input"  {mem_*}]
set mem_outputs [get_ports -filter "direction == output" {mem_*}]
set_input_delay  {*}$core_outside -max 590 $mem_inputs
set_input_delay  {*}$core_outside -min 0   $mem_inputs
set_output_delay {*}$core_outside -max 590 $mem_outputs
set_output_delay {*}$core_outside -min 0   $mem_outputs

# Scan chains 0 to 7, east edge. Each scan_in feeds u_slice0's scan input and
# each scan_out leaves the top's own chain segment. The ports carry no
# function with the scan enable low, so they get the slices' scan share of
# 30% of the cycle rather than the registered half.
set scan_budget [expr {round(0.30 * $core_period)}]
set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max $scan_budget $scan_core_inputs
set_input_delay  {*}$core_outside -min 0   $scan_core_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_core_outputs
set_output_delay {*}$core_outside -min 0   $scan_core_outputs

# ============================================================================
# Port budgets on csr_clk
# ============================================================================

# Register port, east edge
set csr_inputs  [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay  {*}$csr_outside -max 4000 $csr_inputs
set_input_delay  {*}$csr_outside -min 0    $csr_inputs
set_output_delay {*}$csr_outside -max 4000 $csr_outputs
set_output_delay {*}$csr_outside -min 0    $csr_outputs

# Scan chain 8, east edge
set_input_delay  {*}$csr_outside -max 4000 [get_ports {scan_in[8]}]
set_input_delay  {*}$csr_outside -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$csr_outside -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$csr_outside -min 0    [get_ports {scan_out[8]}]

# ============================================================================
# Resets
# ============================================================================

set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$csr_outside  0 [get_ports csr_rst_n]

# Both resets assert asynchronously at the clear pins of their synchronizers
# and are released through them. Bound the assertion by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n csr_rst_n}]

# Removal at the synchronizers is resolved by their second stage, so the
# asynchronous reset inputs have no hold check.
set_false_path -hold -from [get_ports {core_rst_n csr_rst_n}]

# ============================================================================
# Register port crossing
# ============================================================================

# Request and acknowledge cross through two-flop synchronizers, and address,
# write data and read data are held stable until the synchronized level
# qualifies them. Bound every crossing by one core period so that held data
# settles before the qualifying level arrives.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks csr_clk]

# The two clocks have no phase relation, so hold between them is meaningless.
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks csr_clk]
