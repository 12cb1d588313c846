// ----------------------------------------------------------------------------
// trs_tb_ray_sink.sv : ray-out receiver with backpressure
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module trs_tb_ray_sink
  import trs_pkg::*;
  import trs_tb_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  longint                 cycle,
  input  logic                   ray_out_valid,
  output logic                   ray_out_ready,
  input  logic [RAY_ID_BITS-1:0] ray_out_id,
  input  logic                   ray_out_hit,
  input  logic [31:0]            ray_out_t,
  input  logic [PTR_BITS-1:0]    ray_out_leaf,
  input  logic [1:0]             ray_out_status
);

  logic            ready_q;
  bit              held_valid;
  logic [78:0]     held_word;
  longint unsigned pace = 64'ha54f_f53a_5f1d_36f1;

  assign ray_out_ready = ready_q & core_rst_n;

  initial begin
    ready_q    = 1'b0;
    held_valid = 0;
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_q <= 1'b0;
      held_valid = 0;
    end else begin
      logic [78:0] word;
      word = {ray_out_status, ray_out_leaf, ray_out_t, ray_out_hit, ray_out_id};

      // Valid and payload hold until the transfer
      if (held_valid && (ray_out_valid !== 1'b1 || word !== held_word))
        fail($sformatf("ray out: word %h withdrawn or changed before it was accepted", held_word));
      held_valid = ray_out_valid === 1'b1 && !ready_q;
      held_word  = word;

      // Transfers allowed one by one, on top of the random share
      if (ray_out_valid === 1'b1 && ready_q && sink_allow > 0)
        sink_allow--;

      pace ^= pace << 13;
      pace ^= pace >> 7;
      pace ^= pace << 17;
      ready_q <= sink_allow > 0 || int'(pace % 100) < sink_ready_percent;
    end
  end

endmodule
