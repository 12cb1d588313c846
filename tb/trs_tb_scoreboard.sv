// ----------------------------------------------------------------------------
// trs_tb_scoreboard.sv : ray, visit and latency checks
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module trs_tb_scoreboard
  import trs_pkg::*;
  import trs_tb_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  longint                    cycle,
  input  logic                      dsp_valid [NUM_SLICES],
  input  logic [TAG_FIELD_BITS-1:0] dsp_tag   [NUM_SLICES],
  input  logic [GEOM_BITS-1:0]      dsp_ray   [NUM_SLICES],
  input  logic [LINE_BITS-1:0]      dsp_node  [NUM_SLICES],
  input  logic                      res_valid [NUM_SLICES],
  input  logic [TAG_FIELD_BITS-1:0] res_tag   [NUM_SLICES],
  input  logic [1:0]                res_hit   [NUM_SLICES],
  input  logic [1:0]                res_leaf  [NUM_SLICES],
  input  logic                      ray_in_valid,
  input  logic                      ray_in_ready,
  input  logic [RAY_ID_BITS-1:0]    ray_in_id,
  input  logic [95:0]               ray_in_origin,
  input  logic [95:0]               ray_in_invdir,
  input  logic [31:0]               ray_in_tmin,
  input  logic [31:0]               ray_in_tmax,
  input  logic [PTR_BITS-1:0]       ray_in_root,
  input  logic                      ray_out_valid,
  input  logic                      ray_out_ready,
  input  logic [RAY_ID_BITS-1:0]    ray_out_id,
  input  logic                      ray_out_hit,
  input  logic [31:0]               ray_out_t,
  input  logic [PTR_BITS-1:0]       ray_out_leaf,
  input  logic [1:0]                ray_out_status
);

  int     geometry_ids [longint unsigned][$];
  int     slot_owner   [NUM_SLICES][NUM_SLOTS];
  bit     step_open    [NUM_SLICES][NUM_SLOTS];
  longint step_edge    [NUM_SLICES][NUM_SLOTS];
  int     step_type    [NUM_SLICES][NUM_SLOTS];
  longint last_result_edge [NUM_SLICES];
  int     last_result_slot [NUM_SLICES];
  int     last_result_kind [NUM_SLICES];
  longint last_ray_in_edge;
  longint switch_check_cycle;
  int     ambiguous_dispatches;

  function automatic longint unsigned geometry_key(logic [223:0] geometry);
    longint unsigned hash;
    hash = 64'hcbf2_9ce4_8422_2325;
    for (int i = 0; i < 7; i++) begin
      hash ^= longint'(geometry[32*i +: 32]);
      hash *= 64'h0000_0100_0000_01b3;
    end
    return hash;
  endfunction

  function automatic void forget_geometry(int id);
    longint unsigned key;
    key = geometry_key(ray_word[id][223:0]);
    if (!geometry_ids.exists(key))
      return;
    for (int i = 0; i < geometry_ids[key].size(); i++)
      if (geometry_ids[key][i] == id) begin
        geometry_ids[key].delete(i);
        break;
      end
  endfunction

  // The ray whose geometry matches and that still has visits to make
  function automatic int find_ray(logic [223:0] geometry, int slice, int slot);
    longint unsigned key;
    int              found;
    int              candidates;
    key = geometry_key(geometry);
    found = -1;
    candidates = 0;
    if (!geometry_ids.exists(key))
      return -1;
    for (int i = 0; i < geometry_ids[key].size(); i++) begin
      int id;
      id = geometry_ids[key][i];
      if (ray_word[id][223:0] == geometry && visit_done[id] < visit_count[id]) begin
        candidates++;
        if (found < 0 || slot_owner[slice][slot] == id)
          found = id;
      end
    end
    if (candidates > 1)
      ambiguous_dispatches++;
    return found;
  endfunction

  // ==========================================================================
  // Ray in
  // ==========================================================================

  function automatic void ray_in(int id);
    logic [RAY_IN_BITS-1:0] seen;
    seen = {ray_in_id, ray_in_root, ray_in_tmax, ray_in_tmin, ray_in_invdir, ray_in_origin};
    if (ray_state[id] != RAY_QUEUED) begin
      fail($sformatf("ray in: ray %0d transferred but not offered (state %0d)", id, ray_state[id]));
      return;
    end
    if (seen != ray_word[id])
      fail($sformatf("ray in: ray %0d fields differ from the bench's ray", id));
    ray_state[id] = RAY_INSIDE;
    ray_slice[id] = -1;
    ray_slot[id] = -1;
    visit_done[id] = 0;
    ray_busy[id] = 0;
    first_dispatch_edge[id] = -1;
    geometry_ids[geometry_key(ray_word[id][223:0])].push_back(id);
    rays_entered++;
    ray_in_ns = $realtime;
    last_ray_in_edge = cycle;
    last_progress = cycle;

    // Node memory of the next frame
    if (frame_switch_to != 0 && ray_frame[id] == frame_switch_to && frame_switch_cycle < 0) begin
      frame_switch_cycle = cycle;
      switch_check_cycle = cycle + 2;
      for (int i = 0; i < frame_switch_ptrs.size(); i++)
        node_lines[frame_switch_ptrs[i]] = frame_switch_lines[i];
      for (int other = 0; other < MAX_RAYS; other++)
        if (ray_state[other] == RAY_INSIDE && ray_frame[other] != frame_switch_to &&
            visit_done[other] < visit_count[other])
          fail($sformatf("invalidation: ray %0d of the earlier frame still has visits when ray %0d enters",
                         other, id));
    end
  endfunction

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  function automatic void dispatch(int slice);
    int          slot;
    int          depth;
    int          id;
    int          owner;
    visit_t      visit;
    int          latency;
    slot  = int'(dsp_tag[slice][5:0]);
    depth = int'(dsp_tag[slice][9:6]);
    dispatch_total++;
    dispatches_by_slice[slice]++;
    last_progress = cycle;

    id = find_ray(dsp_ray[slice][223:0], slice, slot);
    if (id < 0) begin
      fail($sformatf("dispatch: slice %0d slot %0d tag %h carries a ray with no visit due",
                     slice, slot, dsp_tag[slice]));
      return;
    end

    // One ray per slot, one slice per ray, one visit in flight
    owner = slot_owner[slice][slot];
    if (owner >= 0 && owner != id && ray_state[owner] == RAY_INSIDE &&
        visit_done[owner] < visit_count[owner])
      fail($sformatf("dispatch: slice %0d slot %0d carries ray %0d while ray %0d is still active",
                     slice, slot, id, owner));
    if (ray_slice[id] >= 0 && ray_slice[id] != slice)
      fail($sformatf("dispatch: ray %0d moved from slice %0d to slice %0d", id, ray_slice[id], slice));
    if (ray_busy[id])
      fail($sformatf("dispatch: ray %0d dispatched again before its box result", id));
    slot_owner[slice][slot] = id;
    if (ray_slice[id] < 0) begin
      ray_slice[id] = slice;
      ray_slot[id]  = slot;
    end
    ray_busy[id] = 1;

    // Visit order of the reference traversal
    visit = visit_list[visit_first[id] + visit_done[id]];
    if (dsp_node[slice] != node_line(visit.ptr))
      fail($sformatf("dispatch: ray %0d visit %0d on slice %0d carries the wrong line (expected node %h)",
                     id, visit_done[id], slice, visit.ptr));
    if (dsp_ray[slice][255:224] != visit.distance)
      fail($sformatf("dispatch: ray %0d visit %0d tmax %h, expected hit distance %h",
                     id, visit_done[id], dsp_ray[slice][255:224], visit.distance));
    if (dsp_tag[slice][9:6] != visit.depth)
      fail($sformatf("dispatch: ray %0d visit %0d tag depth %0d, expected %0d",
                     id, visit_done[id], depth, visit.depth));
    if (visit_done[id] == 0)
      first_dispatch_edge[id] = cycle - 1;
    visit_done[id]++;
    hits_by_bank[int'(visit.ptr[BANK_BITS-1:0])]++;

    // Latency from the result register, edge E, to this dispatch register, edge D
    if (step_open[slice][slot]) begin
      latency = int'((cycle - 1) - step_edge[slice][slot]);
      step_open[slice][slot] = 0;
      if (latency_window) begin
        latency_count[step_type[slice][slot]]++;
        latency_sum[step_type[slice][slot]] += latency;
        if (latency > latency_max[step_type[slice][slot]])
          latency_max[step_type[slice][slot]] = latency;
        if (latency < latency_min[step_type[slice][slot]])
          latency_min[step_type[slice][slot]] = latency;
        latency_histogram[(latency < LATENCY_BINS - 1) ? latency : LATENCY_BINS - 1]++;
      end
    end
  endfunction

  // ==========================================================================
  // Box result
  // ==========================================================================

  function automatic void result(int slice);
    int          slot;
    int          id;
    int          kind;
    box_result_t value;
    slot = int'(res_tag[slice][5:0]);
    id   = slot_owner[slice][slot];
    if (id < 0 || !ray_busy[id]) begin
      fail($sformatf("box result: slice %0d slot %0d has no dispatch waiting", slice, slot));
      return;
    end
    ray_busy[id] = 0;
    value = '0;
    value.hit  = res_hit[slice];
    value.leaf = res_leaf[slice];
    kind = step_kind(value, res_tag[slice][9:6]);
    step_open[slice][slot] = kind == STEP_NEAR || kind == STEP_SINGLE || kind == STEP_POP;
    step_edge[slice][slot] = cycle;
    step_type[slice][slot] = kind;

    // Back-to-back results of different slots
    if (last_result_edge[slice] == cycle - 1 && last_result_slot[slice] != slot) begin
      order_pairs[last_result_kind[slice]][kind]++;
      if (cycle - last_ray_in_edge <= 4)
        back_to_back_results++;
    end
    last_result_edge[slice] = cycle;
    last_result_slot[slice] = slot;
    last_result_kind[slice] = kind;
  endfunction

  // ==========================================================================
  // Ray out
  // ==========================================================================

  function automatic void ray_out();
    logic [RAY_OUT_BITS-1:0] word;
    int                      id;
    word = {1'b0, ray_out_status, ray_out_leaf, ray_out_t, ray_out_hit, ray_out_id};
    id = int'(ray_out_id);
    last_progress = cycle;
    case (ray_state[id])
      RAY_INSIDE: ;
      RAY_OUT:     begin fail($sformatf("ray out: ray %0d sent twice", id)); return; end
      RAY_DROPPED: begin fail($sformatf("ray out: ray %0d was dropped by a core reset", id)); return; end
      default:     begin fail($sformatf("ray out: ray %0d never entered", id)); return; end
    endcase
    if (word != expect_word[id])
      fail($sformatf("ray out: expected %s, seen %s", ray_text(expect_word[id]), ray_text(word)));
    if (visit_done[id] != visit_count[id] || ray_busy[id])
      fail($sformatf("ray out: ray %0d made %0d of %0d visits", id, visit_done[id], visit_count[id]));
    ray_state[id] = RAY_OUT;
    ray_out_ns = $realtime;
    rays_completed++;
    rays_pending--;
    ray_out_order.push_back(id);
    if (ray_slice[id] >= 0)
      rays_by_slice[ray_slice[id]]++;
    forget_geometry(id);
  endfunction

  // ==========================================================================
  // Edges
  // ==========================================================================

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (ray_in_valid === 1'b1 && ray_in_ready === 1'b1)
        ray_in(int'(ray_in_id));
      for (int s = 0; s < NUM_SLICES; s++)
        if (dsp_valid[s] === 1'b1)
          dispatch(s);
      for (int s = 0; s < NUM_SLICES; s++)
        if (res_valid[s] === 1'b1)
          result(s);
      if (ray_out_valid === 1'b1 && ray_out_ready === 1'b1)
        ray_out();
      if (cycle == switch_check_cycle) begin
        if (memory_outstanding != 0 || fill_credits != FILL_ENTRIES)
          fail($sformatf("invalidation: the next frame entered with %0d fills outstanding and %0d credits",
                         memory_outstanding, fill_credits));
      end
    end
  end

  // The core reset drops every ray inside, and the partners drop theirs
  always @(negedge core_rst_n) begin
    for (int id = 0; id < MAX_RAYS; id++)
      if (ray_state[id] == RAY_INSIDE || ray_state[id] == RAY_QUEUED) begin
        ray_state[id] = RAY_DROPPED;
        rays_pending--;
        forget_geometry(id);
      end
    clear_slots();
  end

  function automatic void clear_slots();
    for (int s = 0; s < NUM_SLICES; s++) begin
      last_result_edge[s] = -10;
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        slot_owner[s][slot] = -1;
        step_open[s][slot]  = 0;
      end
    end
  endfunction

  initial begin
    clear_slots();
    last_ray_in_edge = -100;
    switch_check_cycle = -1;
    ambiguous_dispatches = 0;
  end

endmodule
