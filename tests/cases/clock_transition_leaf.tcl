# ------------------------------------------------------------------------------
# clock_transition_leaf.tcl : database of the small clock tree case
# ------------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/fakeram7_64x28.lef
read_verilog tests/cases/clock_transition_leaf.v
link_design clock_transition_leaf

write_db $::env(OUT)
