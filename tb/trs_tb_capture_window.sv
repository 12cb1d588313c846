// ----------------------------------------------------------------------------
// trs_tb_capture_window.sv : register port read capture window check
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module trs_tb_capture_window
  import trs_tb_pkg::*;
(
  input logic core_clk,
  input logic csr_clk,
  input logic csr_write,
  input logic read_load,
  input logic ack_rise
);

  localparam real NEVER_NS = -1.0e12;

  real core_edge_ns;
  real core_period_ns;
  real load_ns;
  real capture_ns;

  // read_hold crosses into csr_rdata untimed, so it must be steady for a
  // whole core period on both sides of the csr_clk edge that takes it. Zero
  // delay simulation shows no torn value, so the edge times are compared.
  function automatic void judge(real distance_ns, string order);
    if (distance_ns < capture_closest_ns)
      capture_closest_ns = distance_ns;
    if (distance_ns < core_period_ns) begin
      capture_faults++;
      fail($sformatf("capture window: read_hold loaded at %0.3f ns, %0.0f ps %s the csr_clk edge at %0.3f ns that loads csr_rdata for a read (read_load and ack_rise in dut.u_csr_port), inside one core_clk period (%0.0f ps)",
                     load_ns, distance_ns * 1000.0, order, capture_ns, core_period_ns * 1000.0));
    end
  endfunction

  // Both processes sample the port's signals before the edge's own updates
  always @(posedge core_clk) begin
    if (core_edge_ns != NEVER_NS)
      core_period_ns = $realtime - core_edge_ns;
    core_edge_ns = $realtime;
    capture_core_edges++;
    if (read_load === 1'b1) begin
      load_ns = $realtime;
      capture_loads++;
      if (capture_ns != NEVER_NS)
        judge(load_ns - capture_ns, "after");
    end
  end

  always @(posedge csr_clk) begin
    if (ack_rise === 1'b1 && csr_write === 1'b0) begin
      capture_ns = $realtime;
      capture_reads++;
      if (load_ns != NEVER_NS)
        judge(capture_ns - load_ns, "before");
    end
  end

  initial begin
    core_edge_ns   = NEVER_NS;
    core_period_ns = 0.0;
    load_ns        = NEVER_NS;
    capture_ns     = NEVER_NS;
  end

endmodule

// Sign-off's bench may not reach inside the design, so this file is left out
// of its file list and compiled only by make capture-window.
bind trs_csr_port trs_tb_capture_window u_capture_window (
  .core_clk  (core_clk),
  .csr_clk   (csr_clk),
  .csr_write (csr_write),
  .read_load (read_load),
  .ack_rise  (ack_rise)
);
