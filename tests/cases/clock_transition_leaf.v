// ----------------------------------------------------------------------------
// clock_transition_leaf.v : small clock tree with a gated leaf
// ----------------------------------------------------------------------------

module clock_transition_leaf (core_clk, idle_clk, enable, data_in, data_out);
  input        core_clk;
  input        idle_clk;
  input        enable;
  input  [3:0] data_in;
  output [3:0] data_out;

  wire clk_root;
  wire clk_gated;
  wire clk_leaf;
  wire clk_inverted;
  wire [27:0] tag_out;

  BUFx12_ASAP7_75t_R   root_buffer (.A(core_clk), .Y(clk_root));
  ICGx1_ASAP7_75t_R    leaf_gate (.CLK(clk_root), .ENA(enable), .SE(1'b0), .GCLK(clk_gated));
  BUFx2_ASAP7_75t_R    leaf_buffer (.A(clk_gated), .Y(clk_leaf));
  INVx2_ASAP7_75t_R    root_inverter (.A(clk_root), .Y(clk_inverted));

  DFFHQNx1_ASAP7_75t_R leaf_reg0 (.CLK(clk_leaf), .D(data_in[0]), .QN(data_out[0]));
  DFFHQNx1_ASAP7_75t_R leaf_reg1 (.CLK(clk_leaf), .D(data_in[1]), .QN(data_out[1]));
  DFFHQNx1_ASAP7_75t_R inverted_reg (.CLK(clk_inverted), .D(data_in[2]), .QN(data_out[2]));
  DLLx1_ASAP7_75t_R    root_latch (.CLK(clk_root), .D(data_in[3]), .Q(data_out[3]));
  fakeram7_64x28       tags (.clk(clk_root), .ce_in(enable), .we_in(1'b0), .rd_out(tag_out));
endmodule
