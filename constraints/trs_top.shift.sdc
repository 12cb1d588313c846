# ----------------------------------------------------------------------------
# trs_top.shift.sdc : scan shift constraints of the scheduler top
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF

# ============================================================================
# Clocks
# ============================================================================

set shift_period 10000
set core_period  1176

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name csr_clk  -period $shift_period [get_ports csr_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Every scan flop shifts from its scan input. The value is held on the scan
# flops' enable pins and on the slices' scan enables rather than on the port,
# because the timer passes no clock edge through a clock gate whose test
# enable is held high, which would leave every gated flop untimed.
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
lappend scan_enables {*}[get_pins -quiet u_slice*/scan_en]
if {[llength $scan_enables] > 0} {
    set_case_analysis 1 $scan_enables
}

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

set core_inputs [get_ports -filter "direction == input" {bt* ray_* mem_*}]
set core_inputs [concat $core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en}]]
set core_outputs [get_ports -filter "direction == output" {bt* ray_* mem_*}]
set core_outputs [concat $core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]]
set_input_delay  {*}$core_outside -max 4000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ============================================================================
# Port budgets on csr_clk
# ============================================================================

set csr_inputs  [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*] scan_in[8]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*] scan_out[8]}]
set_input_delay  {*}$csr_outside -max 4000 $csr_inputs
set_input_delay  {*}$csr_outside -min 0    $csr_inputs
set_output_delay {*}$csr_outside -max 4000 $csr_outputs
set_output_delay {*}$csr_outside -min 0    $csr_outputs

# ============================================================================
# Resets
# ============================================================================

set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$csr_outside  0 [get_ports csr_rst_n]

# Both resets assert asynchronously at the clear pins of their synchronizers
# and are released through them. Bound the assertion by one core period, as
# in the functional mode.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n csr_rst_n}]

# Removal at the synchronizers is resolved by their second stage, so the
# asynchronous reset inputs have no hold check.
set_false_path -hold -from [get_ports {core_rst_n csr_rst_n}]

# ============================================================================
# Register port crossing
# ============================================================================

# The shift clocks are treated as unrelated, as in the functional mode, and
# chain 8 keeps the csr_clk flops apart from the core chains. Keep the
# functional bound of one core period on every remaining crossing.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks csr_clk]

# scan_en, timed on core_clk with the 4 ns budget of every shift-mode port,
# also reaches the test enables of the csr_clk clock gates of chain 8. It is
# bound there by the shift period, as on its own clock, rather than by the
# core period of the crossing above.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks csr_clk]

# The two clocks have no phase relation, so hold between them is meaningless.
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks csr_clk]
