# ----------------------------------------------------------------------------
# trs_slice.func.sdc : functional mode constraints of the traversal slice
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF

# ============================================================================
# Clock
# ============================================================================

set core_period 1176

create_clock -name core_clk -period $core_period [get_ports core_clk]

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

# Box-test dispatch and results at the north edge. The top's 765 ps budget at
# its ports, plus about 60 ps for its port buffer and wire to the slice pins.
set bt_budget 825
set bt_inputs  [get_ports {bt_res_*}]
set bt_outputs [get_ports {bt_dsp_*}]
set_input_delay  {*}$core_outside -max $bt_budget $bt_inputs
set_input_delay  {*}$core_outside -min 0          $bt_inputs
set_output_delay {*}$core_outside -max $bt_budget $bt_outputs
set_output_delay {*}$core_outside -min 0          $bt_outputs

# Every other port is registered on both sides and gets half the cycle. The
# request and the line return meet the top's relay registers, and the grant
# and phase are taken into flops at their pins.
set registered_budget [expr {round(0.50 * $core_period)}]
set registered_inputs [get_ports -filter "direction == input" {rin_* rout_* lret_* req_grant wake_* bank_space* spec_enable prefetch_flush phase* core_rst_n}]
set registered_outputs [get_ports -filter "direction == output" {rin_* rout_* req_valid req_kind* req_ptr* req_slot* slice_busy}]
# The top launches each of them from a flop, whose clock-to-output at FF is
# at least 25 ps (SDFHx1 at the smallest load and slew, less the early derate).
set registered_min 25
set_input_delay  {*}$core_outside -max $registered_budget $registered_inputs
set_input_delay  {*}$core_outside -min $registered_min    $registered_inputs
set_output_delay {*}$core_outside -max $registered_budget $registered_outputs
set_output_delay {*}$core_outside -min 0                  $registered_outputs

# Scan ports carry no function with the scan enable low, and the lockup latch
# at each scan_out launches on the falling edge, so the chain hops between
# slices get 30% of the cycle rather than the registered half.
set scan_budget [expr {round(0.30 * $core_period)}]
set_input_delay  {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0            [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0            [get_ports scan_out*]
