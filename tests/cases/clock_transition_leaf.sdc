# ----------------------------------------------------------------------------
# clock_transition_leaf.sdc : core clock of the small clock tree case
# ----------------------------------------------------------------------------
# Times in ps

create_clock -name core_clk -period 1176 [get_ports core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports core_clk]
set_max_transition 90 [current_design]
