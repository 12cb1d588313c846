# ------------------------------------------------------------------------------
# trs_top.cfg.tcl : floorplan and placement settings of the top
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
set utilization_target   0.52

# Cells with scan and macros of the four slices and the top at RTL freeze,
# from which the outline is fixed
set frozen_area          44791
set utilization_bounds   {0.45 0.75}

# The south band's height is set by the east-west wires at its cuts rather
# than by cell area, and the north margin holds only port buffers, so their
# cell density is judged against the routing limit alone.
set region_utilization_bounds {
  "north"        0.00 0.75
  "band west"    0.15 0.75
  "band middle"  0.15 0.75
  "band east"    0.15 0.75
  "south strip"  0.15 0.75
  "core"         0.15 0.75
}
set aspect_ratio         0.5
set core_margin          2.16

# The north margin and the south strip are sized for one port buffer a pin.
set port_buffer_cell     BUFx2_ASAP7_75t_L
set port_buffer_density  0.50

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------
set slice_instances      {u_slice0 u_slice1 u_slice2 u_slice3}
set slice_channel        {6.0 12.0}
set slice_halo_y         1.08

# ------------------------------------------------------------------------------
# Cache macros
# ------------------------------------------------------------------------------
set macro_halo           2.16
set macro_orientations   {R0 MY}
set hold_buffers_per_pin 5
set hold_buffer_density  0.50
set row_min_width        14.0

# Instance names tell the two halves of a bank's line and the bank number.
set data_low_pattern     {u_data_low}
set data_high_pattern    {u_data_high}
set bank_pattern         {gen_bank\\?\[([0-9]+)\\?\]}

# East-west wires through the south band use at most this share of the
# M2, M4 and M6 tracks at any cut, and the wires of a pair channel's pins
# this share of its M3, M5 and M7 tracks.
set track_use_limit      0.70

# ------------------------------------------------------------------------------
# Placement groups
# ------------------------------------------------------------------------------

# Request and line relay registers stand in rows under their own slice. In
# one box at the band's centre (run 027) their wires to four slices and both
# macro halves overflowed the band's middle, and in one strip across the
# core (run 027, second placement) about 200 of their wires still crossed
# each cut of the band.
# Synthesis names the line relay after the slice ports it drives and the
# request relay after the first arbiter that reads it.
set slice_pipeline_patterns {lret_* u_cache.gen_bank*.u_arb.req_*}

# Name, instance patterns, area and split. A gated group gets one region for
# each clock gate that drives its registers. Each fill half lies under the
# data macros of its line half, whose write data it drives.
set placement_groups [list \
  "fill low"        {u_cache.u_fill.entry_low*}   "strip west"   gated \
  "fill high"       {u_cache.u_fill.entry_high*}  "strip east"   gated \
  "slice pipeline"  $slice_pipeline_patterns      "band top"     slice]

# The line crossbar's output nets, and the banks' line outputs at which its
# cones end. Its parts fill their rows to half.
set crossbar_line_pattern {^u_cache\.crossbar_line\\?\[([0-9]+)\\?\]$}
set bank_line_pattern     {u_cache.gen_bank*.u_bank.line_*}
set crossbar_density      0.50

# Groups in the strip fill it to this density, which leaves room for the fill
# data registers, the install multiplexers and the port buffers.
set strip_density        0.45

# The relay rows under the slices also take the slices' south pins and the
# line wires that climb to them, so their flops fill a third of the rows.
set relay_density        0.33

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set pin_layers_vertical   {M3 M5}
set pin_layers_horizontal {M4 M6}

set pin_sides(north)     {bt0_* bt1_* bt2_* bt3_*}
set pin_sides(south)     {core_clk core_rst_n mem_*}
set pin_sides(west)      {ray_*}
set pin_sides(east)      {csr_* scan_*}
set pins_at_middle       {core_clk core_rst_n}

# Each box-test group lies over its slice, pin for pin.
set pins_over_blocks {
  bt0_ u_slice0 bt_
  bt1_ u_slice1 bt_
  bt2_ u_slice2 bt_
  bt3_ u_slice3 bt_
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Until the chains are stitched, the slice drives its scan outputs from a tie
# cell and its timing model has no arc to them, so the top's last chain
# segment has no start point.
set unconstrained_allowed {scan_out*}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set signal_layers        {M2 M7}
set clock_layers         {M2 M7}
set supply_pin_layer     M9

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set straps(M5)           {width 0.12  spacing 0.072 pitch 11.88 offset 0.300}
set straps(M6)           {width 0.288 spacing 0.096 pitch 12.0  offset 0.513}
set macro_straps(default) {width 0.12  spacing 0.072 pitch 2.4 offset 0.6}
# Each slice draws about 44 mA through its M6 pins from the M7 straps, and
# each rail carries about 274 mA from 32 bumps. M8 and M9 carry no signals,
# so they are drawn at their widest (2 um) at an eighth of the 50 um bump
# pitch, which puts two straps of each rail under every 16 um pad wherever
# the outline places it. With 1.6 um at 12.5 um the bump spreading alone
# took about 7.5 mV of the 15.4 mV allowed (run 025).
set straps(M7)           {width 0.544 spacing 0.544 pitch 5.4   offset 1.0}
set straps(M8)           {width 2.0   spacing 1.125 pitch 6.25  offset 1.0}
set straps(M9)           {width 2.0   spacing 1.125 pitch 6.25  offset 1.0}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The global route of run 010 overflowed by 12,600 units (M6 4,158, M2 2,168)
# over the dense logic in the middle of the band (x 178 to 240 um, y 40 to
# 98 um), where cells were packed to 60% while the core is at 31%. The
# placement inflates cells by the router's congestion estimate there. A
# density of 50% was tried and the first placement diverged (GPL-0305: HPWL
# rose tenfold after iteration 400 and the overflow never fell below 0.21),
# so the density stays at 60% (run 012).
set place_density        0.60
set place_routability_driven 1
# The first placement only serves pin assignment, and it stops at 40%
# overflow: on the mended RTL and run 036's slice views it reached 37% by
# iteration 300 and then diverged the same way (GPL-0305).
set pin_pass_overflow    0.40

# The detailed router of run 018 left 67,624 violations, 81% of them shorts,
# end-of-line keep-outs and spacing on M2 to M4, in the densest 20 um bins:
# the channels between the data macros at 58% to 83% of their free area hold
# 1,200 to 3,200 markers each, while the bins under 30% hold almost none.
# Cells are padded by one site on either side, in global placement and in
# every legalization after it, to spread the pins that the router reaches on
# M1 and M2. The padding is set here, before each stage loads its database,
# since every stage sources this file. The placement stage legalizes without
# it (PLACE_PADDING=0 from mk/pnr.mk), on the spread that global placement
# gave with it: with the slice views of run 028, the padded legalizer stopped
# in its padding check (signal 11 in dpl::PlacementDRC::checkPadding) after
# the stage's repair had added 4,601 buffers.
set place_padding_sites  [env_or PLACE_PADDING 1]
if {[info commands set_placement_padding] ne ""} {
  set_placement_padding -global -left $place_padding_sites -right $place_padding_sites
}
set setup_margin_ps      0
set tap_distance         25

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_chains          9
set scan_ports           {scan_in scan_out}
# Chains 0 to 7 run through the slices from their scan_in ports, and the top's
# own segment follows slice 3 (flow/scan.tcl).
set scan_segment_after_blocks 1

# Each clock gate's registers are chained tile by tile.
set scan_group_tile_um   20

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
set balance_tolerance_ps 10.0

# The legalizer's default reach of about 27 um left fill_data[71] without a
# site beside the fill strips once the tree's buffers had joined their rows,
# and a second pass with a wider reach leaves the first one's failure flagged
# (DPL-0036, run 035), so the first legalization after the tree reaches 100 um.
set tree_legalize_reach_um 100

# Clock gates are cloned by location as in the slice, so that no gated leaf
# spans more than a leaf cluster. The fill buffer's gates drove 256 registers
# each along a 180 um stripe, with 507 ps transitions on the leaves (run 018).
set clock_gate_master    ICGx5_ASAP7_75t_L
set clock_gate_part_size 16
set clock_gate_part_um   20
set clock_gate_leaf_size 8
set clock_tree_buffer    BUFx24_ASAP7_75t_L
set clock_leaf_buffer    BUFx12_ASAP7_75t_L
