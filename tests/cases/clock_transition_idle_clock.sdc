# ----------------------------------------------------------------------------
# clock_transition_idle_clock.sdc : second clock on a port without loads
# ----------------------------------------------------------------------------
# Times in ps

source tests/cases/clock_transition_leaf.sdc

create_clock -name csr_clk -period 10000 [get_ports idle_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks csr_clk]
}
