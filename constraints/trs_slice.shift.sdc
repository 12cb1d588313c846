# ----------------------------------------------------------------------------
# trs_slice.shift.sdc : scan shift constraints of the traversal slice
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF

# ============================================================================
# Clock
# ============================================================================

set shift_period 10000

create_clock -name core_clk -period $shift_period [get_ports core_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Every scan flop shifts from its scan input. The value is held on the scan
# flops' enable pins rather than on the port, because the
# timer passes no clock edge through a clock gate whose test enable is held
# high, which would leave every gated flop untimed.
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
if {[llength $scan_enables] > 0} {
    set_case_analysis 1 $scan_enables
}

# ============================================================================
# Drive, load and limits
# ============================================================================

set data_inputs [get_ports -filter "direction == input" {bt_* lret_* rin_* rout_* req_* wake_* bank_space* spec_enable prefetch_flush phase* core_rst_n scan_*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs

# Timing views of the block are written with ::timing_model_views set, which
# leaves the clock port undriven, because write_timing_model would add the
# driving cell to every arc of the view.
if {!([info exists ::timing_model_views] && $::timing_model_views)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports core_clk]
}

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
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ============================================================================
# Port budgets on core_clk
# ============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Every port gets the top's shift budget of 4 ns. The scan enable reaches the
# clock gates' test enables as data.
set shift_inputs  [get_ports -filter "direction == input" {bt_* lret_* rin_* rout_* req_* wake_* bank_space* spec_enable prefetch_flush phase* core_rst_n scan_in* scan_en}]
set shift_outputs [all_outputs]
set_input_delay  {*}$core_outside -max 4000 $shift_inputs
set_input_delay  {*}$core_outside -min 0    $shift_inputs

# The registered ports are launched by a top flop in shift mode too, at least
# 25 ps after its clock at FF.
set registered_inputs [get_ports -filter "direction == input" {rin_* rout_* lret_* req_grant wake_* bank_space* spec_enable prefetch_flush phase* core_rst_n}]
set_input_delay  {*}$core_outside -min 25   $registered_inputs
set_output_delay {*}$core_outside -max 4000 $shift_outputs
set_output_delay {*}$core_outside -min 0    $shift_outputs
