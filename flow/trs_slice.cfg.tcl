# ------------------------------------------------------------------------------
# trs_slice.cfg.tcl : floorplan and placement settings of the slice
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
set utilization_target   0.60
set utilization_bounds   {0.55 0.75}
# Four slices and three channels of 6.48 um fill the top's core of 415.15 um,
# and each copy starts on the top's 0.432 um track step.
set die_width            98.928
set core_margin          2.16

# The dispatch and result registers sit in a band along the north edge.
set port_band_density    0.50

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set macro_halo           2.16
set macro_orientations   {R0 MY}
set hold_buffers_per_pin 5
set hold_buffer_density  0.50

# Rows narrower than this get no tap, so channels are either closed or wider.
set row_min_width        14.0

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set pin_layers_vertical   {M3 M5}
# Side pins on M4 alone keep the top's step for the slice row at 2.16 um, the
# common multiple of rows and M4 tracks (with M6 it would be 8.64 um).
set pin_layers_horizontal {M4}

set pin_sides(north)     {bt_*}
set pin_sides(south)     {core_clk core_rst_n scan_en req_* lret_* rin_* rout_* wake_* bank_space* spec_enable prefetch_flush phase* slice_busy}
set pin_sides(west)      {scan_in*}
set pin_sides(east)      {scan_out*}
set pins_at_middle       {core_clk core_rst_n}

# Pins held to the corridor between the geometry macro and the stack column
set corridor_pins        {bt_dsp_node* north}
set corridor_min_width   40.0

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
set unconstrained_allowed {}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set signal_layers        {M2 M6}
set clock_layers         {M2 M6}
set supply_pin_layer     M6

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# M5 at half the M6 pitch: at 11.88 um the clock buffers between the rows of
# M6 pins (near 44, 6 um) read 5.3 mV and 5.6 mV against the 5.6 mV allowed
# once the regfiles were mended, and 2.4 mV and 2.5 mV at 5.94 um (run 025).
set straps(M5)           {width 0.12  spacing 0.072 pitch 5.94  offset 0.300}
set straps(M6)           {width 0.288 spacing 0.096 pitch 12.0  offset 0.513}
# The M5 pitch leaves 5.2 um of rows east of the last pair on the new width,
# and above the stack column those rows reached M5 only 10 um to the west
# (run 027: 7.31 mV at the two SRAM clock buffers at the row ends). So one
# more pair runs along the core's east edge.
set edge_straps(M5)      {margin 0.3}

# M5 straps over each macro. Each regfile draws 8.2 mA (5.7 mW) in 8.4 um
# of width, about eight times the current per area of the geometry macro,
# so regfiles get wide straps at half the pitch.
set macro_straps(default)            {width 0.12  spacing 0.072 pitch 2.4 offset 0.6}
set macro_straps(fakeregfile_64x64)  {width 0.216 spacing 0.072 pitch 1.2 offset 0.3}
set macro_straps(fakeregfile_128x64) {width 0.216 spacing 0.072 pitch 1.2 offset 0.3}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density        0.62
set setup_margin_ps      0
set tap_distance         25

# Stripes of hard blockage keep a quarter of the rows along the south pins
# free until the tree stage, which takes them out before its hold repair.
# The port buffers, capture flops and hold cells of about 800 south pins
# filled those rows, and later repairs legalized their cells up to 20 um from
# their loads (run 035).
set south_reserve        {height 10.8 pitch 4.32 width 1.08}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# ICGx5 has the clock pin load of the ICGx1 from synthesis and five times its
# drive, for 0.06 um2 more a gate.
set clock_gate_master    ICGx5_ASAP7_75t_L
set clock_gate_part_size 16
set clock_gate_part_um   20
set clock_gate_leaf_size 8
set clock_tree_buffer    BUFx24_ASAP7_75t_L
set clock_leaf_buffer    BUFx12_ASAP7_75t_L
set clock_sram_buffer    BUFx24_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_chains          8
set scan_ports           {scan_in scan_out}
