// ----------------------------------------------------------------------------
// trs_ray_dist.sv : ray intake to the slices and ray completion
// ----------------------------------------------------------------------------

module trs_ray_dist
  import trs_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 intake_open,

  // West edge, ray in
  input  logic                                 ray_in_valid,
  output logic                                 ray_in_ready,
  input  logic [RAY_ID_BITS-1:0]               ray_in_id,
  input  logic [95:0]                          ray_in_origin,
  input  logic [95:0]                          ray_in_invdir,
  input  logic [31:0]                          ray_in_tmin,
  input  logic [31:0]                          ray_in_tmax,
  input  logic [PTR_BITS-1:0]                  ray_in_root,

  // West edge, ray out
  output logic                                 ray_out_valid,
  input  logic                                 ray_out_ready,
  output logic [RAY_ID_BITS-1:0]               ray_out_id,
  output logic                                 ray_out_hit,
  output logic [31:0]                          ray_out_t,
  output logic [PTR_BITS-1:0]                  ray_out_leaf,
  output logic [1:0]                           ray_out_status,

  // Slices
  output logic [NUM_SLICES-1:0]                rin_valid,
  output logic                                 rin_beat,
  output logic [RAY_BEAT_BITS-1:0]             rin_data,
  input  logic [NUM_SLICES-1:0]                rin_ready,
  input  logic [NUM_SLICES-1:0]                rout_valid,
  input  logic [NUM_SLICES*RAY_OUT_BITS-1:0]   rout_data,
  output logic [NUM_SLICES-1:0]                rout_grant,

  output logic                                 dist_empty,
  output logic                                 dist_quiet
);

  localparam int                      SLICE_BITS     = $clog2(NUM_SLICES);
  localparam int                      HOLDOFF_BITS   = 3;
  localparam logic [HOLDOFF_BITS-1:0] HOLDOFF_CYCLES = 3'd4;
  localparam int                      OUT_BITS       = RAY_OUT_BITS - 1;

  // Round robin, starting after the last slice served
  function automatic logic [SLICE_BITS-1:0] next_slice(input logic [NUM_SLICES-1:0] request,
                                                      input logic [SLICE_BITS-1:0] last);
    logic                  found;
    logic [SLICE_BITS-1:0] candidate;
    next_slice = last;
    found      = 1'b0;
    for (int step = 1; step <= NUM_SLICES; step++) begin
      candidate = last + SLICE_BITS'(step);
      if (!found && request[candidate]) begin
        next_slice = candidate;
        found      = 1'b1;
      end
    end
  endfunction

  // ==========================================================================
  // Ray-in register
  // ==========================================================================

  logic                   in_full;
  logic [RAY_IN_BITS-1:0] in_ray;
  logic                   in_accept;
  logic                   second_beat;
  logic                   in_full_next;

  assign in_accept    = ray_in_valid & ray_in_ready;
  assign in_full_next = (in_full & ~second_beat) | in_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_full      <= 1'b0;
      ray_in_ready <= 1'b0;
    end else begin
      in_full      <= in_full_next;
      ray_in_ready <= ~in_full_next & intake_open;
    end
  end

  always_ff @(posedge clk) begin
    if (in_accept) begin
      in_ray <= {ray_in_id, ray_in_root, ray_in_tmax, ray_in_tmin, ray_in_invdir, ray_in_origin};
    end
  end

  // ==========================================================================
  // Slice choice
  // ==========================================================================

  logic [NUM_SLICES-1:0]   ready_seen;
  logic [HOLDOFF_BITS-1:0] holdoff [NUM_SLICES];
  logic [NUM_SLICES-1:0]   eligible;
  logic [SLICE_BITS-1:0]   in_choice;
  logic [SLICE_BITS-1:0]   in_last;
  logic                    first_beat;
  logic                    holdoff_clear;
  logic                    rin_beat_pending;
  logic [SLICE_BITS-1:0]   beat_target;

  // A slice lowers rin_ready a few cycles after the beats that fill it, so the
  // slice just served sits out HOLDOFF_CYCLES before it can be chosen again.
  always_comb begin
    holdoff_clear = 1'b1;
    for (int s = 0; s < NUM_SLICES; s++) begin
      eligible[s] = ready_seen[s] & (holdoff[s] == '0);
      if (holdoff[s] != '0) begin
        holdoff_clear = 1'b0;
      end
    end
  end

  assign in_choice = next_slice(eligible, in_last);

  assign first_beat = in_full & intake_open & ~rin_beat_pending & (|eligible);

  // ==========================================================================
  // Beats on the shared bus
  // ==========================================================================

  assign second_beat = rin_beat_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen       <= '0;
      rin_valid        <= '0;
      rin_beat         <= 1'b0;
      rin_beat_pending <= 1'b0;
      beat_target      <= '0;
      in_last          <= SLICE_BITS'(NUM_SLICES - 1);
      for (int s = 0; s < NUM_SLICES; s++) begin
        holdoff[s] <= '0;
      end
    end else begin
      ready_seen <= rin_ready;

      if (first_beat) begin
        rin_valid        <= NUM_SLICES'(1) << in_choice;
        rin_beat         <= 1'b0;
        rin_beat_pending <= 1'b1;
        beat_target      <= in_choice;
        in_last          <= in_choice;
      end else if (second_beat) begin
        rin_valid        <= NUM_SLICES'(1) << beat_target;
        rin_beat         <= 1'b1;
        rin_beat_pending <= 1'b0;
      end else begin
        rin_valid        <= '0;
        rin_beat         <= 1'b0;
      end

      for (int s = 0; s < NUM_SLICES; s++) begin
        if (second_beat && beat_target == SLICE_BITS'(s)) begin
          holdoff[s] <= HOLDOFF_CYCLES;
        end else if (holdoff[s] != '0) begin
          holdoff[s] <= holdoff[s] - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      rin_data <= in_ray[RAY_BEAT_BITS-1:0];
    end else if (second_beat) begin
      rin_data <= {{(2 * RAY_BEAT_BITS - RAY_IN_BITS){1'b0}}, in_ray[RAY_IN_BITS-1:RAY_BEAT_BITS]};
    end
  end

  // ==========================================================================
  // Ray-out register
  // ==========================================================================

  logic [SLICE_BITS-1:0] out_choice;
  logic [SLICE_BITS-1:0] out_last;
  logic                  out_load;
  logic [OUT_BITS-1:0]   out_selected;
  logic [OUT_BITS-1:0]   out_ray;

  // The register loads only when empty, which keeps ray_out_ready off the
  // selection path at a cost of one ray per two cycles. This also covers the
  // cycle after a grant, in which the slice still shows rout_valid.
  assign out_load = ~ray_out_valid & (|rout_valid);

  assign out_choice   = next_slice(rout_valid, out_last);
  assign out_selected = rout_data[out_choice*RAY_OUT_BITS +: OUT_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_out_valid <= 1'b0;
      rout_grant    <= '0;
      out_last      <= SLICE_BITS'(NUM_SLICES - 1);
    end else begin
      if (out_load) begin
        ray_out_valid <= 1'b1;
        out_last      <= out_choice;
      end else if (ray_out_ready) begin
        ray_out_valid <= 1'b0;
      end

      rout_grant <= out_load ? NUM_SLICES'(1) << out_choice : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_ray <= out_selected;
    end
  end

  assign ray_out_id     = out_ray[15:0];
  assign ray_out_hit    = out_ray[16];
  assign ray_out_t      = out_ray[48:17];
  assign ray_out_leaf   = out_ray[76:49];
  assign ray_out_status = out_ray[78:77];

  // ==========================================================================
  // Rays inside the block
  // ==========================================================================

  localparam int RAYS_MAX  = NUM_SLICES * NUM_SLOTS + 2;
  localparam int RAYS_BITS = $clog2(RAYS_MAX + 1);

  logic                 ray_leave;
  logic [RAYS_BITS-1:0] rays_inside;

  assign ray_leave = ray_out_valid & ray_out_ready;

  // A ray counts from its ray-in transfer to its ray-out transfer. A core
  // reset drops every ray, and an invalidation drops none.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rays_inside <= '0;
    end else if (in_accept && !ray_leave) begin
      rays_inside <= rays_inside + 1'b1;
    end else if (ray_leave && !in_accept) begin
      rays_inside <= rays_inside - 1'b1;
    end
  end

  // Every slot of every slice, the ray-in register and the ray-out register
  assert property (@(posedge clk) disable iff (!rst_n) rays_inside <= RAYS_BITS'(RAYS_MAX))
    else $error("%0d rays inside the block, more than %0d", rays_inside, RAYS_MAX);
  assert property (@(posedge clk) disable iff (!rst_n) ray_leave |-> rays_inside != '0)
    else $error("ray %h left with no ray counted inside", ray_out_id);

  // ==========================================================================
  // State for STATUS and invalidation
  // ==========================================================================

  // The ray-in register, the beats and the ray-out register hold counted
  // rays, so the count alone gives an empty block. The slices' busy views
  // leave out done slots, which the invalidation must not wait for.
  assign dist_empty = rays_inside == '0;
  assign dist_quiet = ~rin_beat_pending & (rin_valid == '0) & holdoff_clear;

endmodule
