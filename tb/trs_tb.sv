// ----------------------------------------------------------------------------
// trs_tb.sv : self-checking testbench of the scheduler top
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module trs_tb;

  import trs_pkg::*;
  import trs_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real    period_ns;
  real    csr_period_ns = 10.0;
  string  test_name;
  longint cycle;
  longint cycle_limit;
  longint run_start;

  logic core_clk;
  logic csr_clk;
  logic core_rst_n;
  logic csr_rst_n;

  initial begin
    period_ns = 1.176;
    if (!$value$plusargs("period_ns=%f", period_ns))
      note("no +period_ns given, the core clock runs at 1.176 ns");
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // csr_clk starts out of phase with the core clock. It stops low while
  // csr_clk_hold is set, so that a run can restart it at another phase.
  bit csr_clk_hold;

  initial begin
    csr_clk = 1'b0;
    csr_clk_hold = 0;
    #3.3;
    forever begin
      #(csr_period_ns / 2.0) csr_clk = ~csr_clk;
      if (!csr_clk && csr_clk_hold)
        wait (!csr_clk_hold);
    end
  end

  initial cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Design and its link partners
  // ==========================================================================

  logic                      dsp_valid [NUM_SLICES];
  logic [TAG_FIELD_BITS-1:0] dsp_tag   [NUM_SLICES];
  logic [GEOM_BITS-1:0]      dsp_ray   [NUM_SLICES];
  logic [LINE_BITS-1:0]      dsp_node  [NUM_SLICES];
  logic                      res_valid [NUM_SLICES];
  logic [TAG_FIELD_BITS-1:0] res_tag   [NUM_SLICES];
  logic [1:0]                res_hit   [NUM_SLICES];
  logic [1:0]                res_leaf  [NUM_SLICES];
  logic [63:0]               res_t     [NUM_SLICES];
  logic [55:0]               res_ptr   [NUM_SLICES];

  logic                   ray_in_valid;
  logic                   ray_in_ready;
  logic [RAY_ID_BITS-1:0] ray_in_id;
  logic [95:0]            ray_in_origin;
  logic [95:0]            ray_in_invdir;
  logic [31:0]            ray_in_tmin;
  logic [31:0]            ray_in_tmax;
  logic [PTR_BITS-1:0]    ray_in_root;
  logic                   ray_out_valid;
  logic                   ray_out_ready;
  logic [RAY_ID_BITS-1:0] ray_out_id;
  logic                   ray_out_hit;
  logic [31:0]            ray_out_t;
  logic [PTR_BITS-1:0]    ray_out_leaf;
  logic [1:0]             ray_out_status;

  logic                 mem_req_valid;
  logic                 mem_req_ready;
  logic [PTR_BITS-1:0]  mem_req_addr;
  logic                 mem_fill_valid;
  logic [PTR_BITS-1:0]  mem_fill_addr;
  logic [LINE_BITS-1:0] mem_fill_data;
  logic                 mem_fill_credit;

  logic        csr_req;
  logic        csr_write;
  logic [7:0]  csr_addr;
  logic [31:0] csr_wdata;
  logic        csr_ack;
  logic [31:0] csr_rdata;

  logic [8:0] scan_out;

  trs_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .csr_clk         (csr_clk),
    .csr_rst_n       (csr_rst_n),
    .bt0_dsp_valid   (dsp_valid[0]),
    .bt0_dsp_tag     (dsp_tag[0]),
    .bt0_dsp_ray     (dsp_ray[0]),
    .bt0_dsp_node    (dsp_node[0]),
    .bt0_res_valid   (res_valid[0]),
    .bt0_res_tag     (res_tag[0]),
    .bt0_res_hit     (res_hit[0]),
    .bt0_res_leaf    (res_leaf[0]),
    .bt0_res_t       (res_t[0]),
    .bt0_res_ptr     (res_ptr[0]),
    .bt1_dsp_valid   (dsp_valid[1]),
    .bt1_dsp_tag     (dsp_tag[1]),
    .bt1_dsp_ray     (dsp_ray[1]),
    .bt1_dsp_node    (dsp_node[1]),
    .bt1_res_valid   (res_valid[1]),
    .bt1_res_tag     (res_tag[1]),
    .bt1_res_hit     (res_hit[1]),
    .bt1_res_leaf    (res_leaf[1]),
    .bt1_res_t       (res_t[1]),
    .bt1_res_ptr     (res_ptr[1]),
    .bt2_dsp_valid   (dsp_valid[2]),
    .bt2_dsp_tag     (dsp_tag[2]),
    .bt2_dsp_ray     (dsp_ray[2]),
    .bt2_dsp_node    (dsp_node[2]),
    .bt2_res_valid   (res_valid[2]),
    .bt2_res_tag     (res_tag[2]),
    .bt2_res_hit     (res_hit[2]),
    .bt2_res_leaf    (res_leaf[2]),
    .bt2_res_t       (res_t[2]),
    .bt2_res_ptr     (res_ptr[2]),
    .bt3_dsp_valid   (dsp_valid[3]),
    .bt3_dsp_tag     (dsp_tag[3]),
    .bt3_dsp_ray     (dsp_ray[3]),
    .bt3_dsp_node    (dsp_node[3]),
    .bt3_res_valid   (res_valid[3]),
    .bt3_res_tag     (res_tag[3]),
    .bt3_res_hit     (res_hit[3]),
    .bt3_res_leaf    (res_leaf[3]),
    .bt3_res_t       (res_t[3]),
    .bt3_res_ptr     (res_ptr[3]),
    .ray_in_valid    (ray_in_valid),
    .ray_in_ready    (ray_in_ready),
    .ray_in_id       (ray_in_id),
    .ray_in_origin   (ray_in_origin),
    .ray_in_invdir   (ray_in_invdir),
    .ray_in_tmin     (ray_in_tmin),
    .ray_in_tmax     (ray_in_tmax),
    .ray_in_root     (ray_in_root),
    .ray_out_valid   (ray_out_valid),
    .ray_out_ready   (ray_out_ready),
    .ray_out_id      (ray_out_id),
    .ray_out_hit     (ray_out_hit),
    .ray_out_t       (ray_out_t),
    .ray_out_leaf    (ray_out_leaf),
    .ray_out_status  (ray_out_status),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (mem_req_ready),
    .mem_req_addr    (mem_req_addr),
    .mem_fill_valid  (mem_fill_valid),
    .mem_fill_addr   (mem_fill_addr),
    .mem_fill_data   (mem_fill_data),
    .mem_fill_credit (mem_fill_credit),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .scan_en         (1'b0),
    .scan_in         (9'd0),
    .scan_out        (scan_out)
  );

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_box
    trs_tb_boxtest #(
      .SLICE (s)
    ) u_box (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .cycle      (cycle),
      .dsp_valid  (dsp_valid[s]),
      .dsp_tag    (dsp_tag[s]),
      .dsp_ray    (dsp_ray[s]),
      .dsp_node   (dsp_node[s]),
      .res_valid  (res_valid[s]),
      .res_tag    (res_tag[s]),
      .res_hit    (res_hit[s]),
      .res_leaf   (res_leaf[s]),
      .res_t      (res_t[s]),
      .res_ptr    (res_ptr[s])
    );
  end

  trs_tb_memory u_memory (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cycle           (cycle),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (mem_req_ready),
    .mem_req_addr    (mem_req_addr),
    .mem_fill_valid  (mem_fill_valid),
    .mem_fill_addr   (mem_fill_addr),
    .mem_fill_data   (mem_fill_data),
    .mem_fill_credit (mem_fill_credit)
  );

  trs_tb_ray_source u_source (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cycle         (cycle),
    .ray_in_valid  (ray_in_valid),
    .ray_in_ready  (ray_in_ready),
    .ray_in_id     (ray_in_id),
    .ray_in_origin (ray_in_origin),
    .ray_in_invdir (ray_in_invdir),
    .ray_in_tmin   (ray_in_tmin),
    .ray_in_tmax   (ray_in_tmax),
    .ray_in_root   (ray_in_root)
  );

  trs_tb_ray_sink u_sink (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cycle          (cycle),
    .ray_out_valid  (ray_out_valid),
    .ray_out_ready  (ray_out_ready),
    .ray_out_id     (ray_out_id),
    .ray_out_hit    (ray_out_hit),
    .ray_out_t      (ray_out_t),
    .ray_out_leaf   (ray_out_leaf),
    .ray_out_status (ray_out_status)
  );

  trs_tb_csr_driver u_csr (
    .csr_clk    (csr_clk),
    .csr_rst_n  (csr_rst_n),
    .core_rst_n (core_rst_n),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata)
  );

  trs_tb_scoreboard u_scoreboard (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cycle          (cycle),
    .dsp_valid      (dsp_valid),
    .dsp_tag        (dsp_tag),
    .dsp_ray        (dsp_ray),
    .dsp_node       (dsp_node),
    .res_valid      (res_valid),
    .res_tag        (res_tag),
    .res_hit        (res_hit),
    .res_leaf       (res_leaf),
    .ray_in_valid   (ray_in_valid),
    .ray_in_ready   (ray_in_ready),
    .ray_in_id      (ray_in_id),
    .ray_in_origin  (ray_in_origin),
    .ray_in_invdir  (ray_in_invdir),
    .ray_in_tmin    (ray_in_tmin),
    .ray_in_tmax    (ray_in_tmax),
    .ray_in_root    (ray_in_root),
    .ray_out_valid  (ray_out_valid),
    .ray_out_ready  (ray_out_ready),
    .ray_out_id     (ray_out_id),
    .ray_out_hit    (ray_out_hit),
    .ray_out_t      (ray_out_t),
    .ray_out_leaf   (ray_out_leaf),
    .ray_out_status (ray_out_status)
  );

  trs_tb_port_checker u_ports (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .csr_clk         (csr_clk),
    .csr_rst_n       (csr_rst_n),
    .dsp_valid       (dsp_valid),
    .dsp_tag         (dsp_tag),
    .dsp_ray         (dsp_ray),
    .dsp_node        (dsp_node),
    .ray_in_ready    (ray_in_ready),
    .ray_out_valid   (ray_out_valid),
    .ray_out_word    ({ray_out_status, ray_out_leaf, ray_out_t, ray_out_hit, ray_out_id}),
    .mem_req_valid   (mem_req_valid),
    .mem_req_addr    (mem_req_addr),
    .mem_fill_credit (mem_fill_credit),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata)
  );

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  localparam int STALL_LIMIT = 20000;

  always @(posedge core_clk) begin
    if (cycle - run_start > cycle_limit) begin
      fail($sformatf("watchdog: %s ran past %0d cycles with %0d rays unfinished",
                     test_name, cycle_limit, rays_pending));
      finish_run();
    end
    if (rays_pending > 0 && core_rst_n && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no dispatch or ray transfer for %0d cycles, %0d rays unfinished",
                     STALL_LIMIT, rays_pending));
      finish_run();
    end
    if (stop_request)
      finish_run();
  end

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic void queue_ray(int id);
    ray_state[id] = RAY_QUEUED;
    rays_pending++;
    source_queue.push_back(id);
  endfunction

  task automatic wait_rays();
    while (rays_pending > 0)
      @(posedge core_clk);
  endtask

  task automatic wait_memory_idle();
    int waited;
    waited = 0;
    while (memory_outstanding != 0 && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (memory_outstanding != 0)
      fail($sformatf("memory: %0d fills still outstanding after %0d cycles", memory_outstanding, waited));
    cycles(200);
  endtask

  task automatic core_reset(int length);
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    clear_counts();
    cycles(length);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
  endtask

  // Register access; the driver runs it on csr_clk
  task automatic csr_begin(bit write, logic [7:0] addr, logic [31:0] wdata);
    csr_command_write = write;
    csr_command_addr  = addr;
    csr_command_wdata = wdata;
    csr_done    = 0;
    csr_aborted = 0;
    csr_start   = 1;
  endtask

  task automatic csr_finish(output logic [31:0] value);
    while (!csr_done)
      @(posedge core_clk);
    value = csr_result;
    if (csr_aborted)
      fail($sformatf("register access to %h did not complete", csr_command_addr));
  endtask

  task automatic csr_read(logic [7:0] addr, output logic [31:0] value);
    csr_begin(0, addr, 32'd0);
    csr_finish(value);
  endtask

  task automatic csr_write_register(logic [7:0] addr, logic [31:0] value);
    logic [31:0] ignored;
    csr_begin(1, addr, value);
    csr_finish(ignored);
  endtask

  task automatic expect_register(logic [7:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    csr_read(addr, value);
    if (value !== expected)
      fail($sformatf("register %h (%s): expected %h, read %h", addr, what, expected, value));
  endtask

  // ==========================================================================
  // End of run checks
  // ==========================================================================

  // Every count the bench can know exactly is compared with the block's
  // counters. Misses and prefetch counts are only bounded, because answers
  // and drops inside the cache are not seen at the ports.
  task automatic check_counters(bit speculation_used);
    logic [31:0] value;
    longint      misses;
    longint      installs;
    longint      issued;
    for (int s = 0; s < NUM_SLICES; s++) begin
      expect_register(REG_DISPATCHES + 8'(4 * s), 32'(dispatches_by_slice[s]), $sformatf("DISPATCHES[%0d]", s));
      expect_register(REG_RAYS_DONE + 8'(4 * s), 32'(rays_by_slice[s]), $sformatf("RAYS_DONE[%0d]", s));
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      expect_register(REG_BANK_HITS + 8'(4 * b), 32'(hits_by_bank[b]), $sformatf("BANK_HITS[%0d]", b));
      expect_register(REG_BANK_INSTALL + 8'(4 * b), 32'(fills_by_bank[b]), $sformatf("BANK_INSTALLS[%0d]", b));
    end
    misses = 0;
    installs = 0;
    issued = 0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      csr_read(REG_BANK_MISSES + 8'(4 * b), value);
      misses += value;
      installs += fills_by_bank[b];
      if (!speculation_used && value < fills_by_bank[b])
        fail($sformatf("BANK_MISSES[%0d] is %0d, below the %0d demand fills", b, value, fills_by_bank[b]));
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      csr_read(REG_PF_ISSUED + 8'(4 * s), value);
      issued += value;
      if (!speculation_used && value != 0)
        fail($sformatf("PF_ISSUED[%0d] is %0d with speculation off", s, value));
      csr_read(REG_PF_UNUSED + 8'(4 * s), value);
      if (!speculation_used && value != 0)
        fail($sformatf("PF_UNUSED[%0d] is %0d with speculation off", s, value));
    end
    if (misses + issued < installs)
      fail($sformatf("counters: %0d misses and %0d prefetches cannot account for %0d installs",
                     misses, issued, installs));
    if (issued > memory_requests)
      fail($sformatf("counters: %0d prefetches issued but only %0d memory requests", issued, memory_requests));
    note($sformatf("counters: %0d dispatches, %0d fills, %0d misses, %0d prefetches issued",
                   dispatch_total, installs, misses, issued));
  endtask

  task automatic check_idle(bit speculation_used);
    wait_rays();
    wait_memory_idle();
    if (fill_credits != FILL_ENTRIES)
      fail($sformatf("memory: %0d fill credits returned at the end, expected %0d", fill_credits, FILL_ENTRIES));
    expect_register(REG_STATUS, 32'h5, "STATUS idle, intake open");
    check_counters(speculation_used);
  endtask

  task automatic report_run();
    note($sformatf("%s: %0d rays entered, %0d completed, %0d dispatches, %0d memory requests, %0d cycles",
                   test_name, rays_entered, rays_completed, dispatch_total, memory_requests, cycle - run_start));
  endtask

  task automatic finish_run();
    report_run();
    if (u_scoreboard.ambiguous_dispatches != 0)
      note($sformatf("%0d dispatches matched more than one ray", u_scoreboard.ambiguous_dispatches));
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", fail_count);
    $finish;
  endtask

  // ==========================================================================
  // Scenes
  // ==========================================================================

  int next_id = 0;

  // Rays across a generated tree, with expected words
  function automatic int scene_rays(longint unsigned seed, logic [PTR_BITS-1:0] root, int count, int frame);
    int first;
    first = next_id;
    random_seed(seed);
    for (int i = 0; i < count; i++) begin
      add_ray(scene_ray(next_id, root), frame);
      next_id++;
    end
    return first;
  endfunction

  function automatic void queue_range(int first, int count);
    for (int id = first; id < first + count; id++)
      queue_ray(id);
  endfunction

  function automatic int count_status(int first, int count, int status);
    int total;
    total = 0;
    for (int id = first; id < first + count; id++)
      if (expect_word[id][78:77] == 2'(status))
        total++;
    return total;
  endfunction

  // ==========================================================================
  // Order checks
  // ==========================================================================

  function automatic logic [PTR_BITS-1:0] order_line(int bank, int index);
    return PTR_BITS'((32'h60 + 16 * bank + index) << 8) | PTR_BITS'(bank);
  endfunction

  // A blocker bank fills the request path while memory is stalled, so the
  // other banks take their first lines after a reset with all eight pending.
  task automatic first_requests(int blocker, bit [NUM_BANKS-1:0] banks);
    logic [PTR_BITS-1:0] line;
    logic [PTR_BITS-1:0] missed    [NUM_BANKS][$];
    logic [PTR_BITS-1:0] requested [NUM_BANKS][$];
    int                  bank;
    int                  id;
    for (int b = 0; b < NUM_BANKS; b++)
      for (int i = 0; i < MSHRS; i++)
        leaf_root(order_line(b, i), 28'h600000 + PTR_BITS'(32 * b + 2 * i));
    memory_stall = 1;
    for (int i = 0; i < 4; i++) begin
      line = order_line(blocker, i);
      missed[blocker].push_back(line);
      id = root_ray(line);
      queue_ray(id);
      wait_entry(id);
      cycles(40);
    end
    for (int b = 0; b < NUM_BANKS; b++)
      if (banks[b])
        for (int i = 0; i < MSHRS; i++) begin
          line = order_line(b, i);
          missed[b].push_back(line);
          id = root_ray(line);
          queue_ray(id);
          wait_entry(id);
          cycles(40);
        end
    memory_order.delete();
    memory_stall = 0;
    wait_rays();
    foreach (memory_order[i]) begin
      bank = int'(memory_order[i][BANK_BITS-1:0]);
      requested[bank].push_back(memory_order[i]);
    end
    for (int b = 0; b < NUM_BANKS; b++)
      if (requested[b] != missed[b])
        fail($sformatf("order: bank %0d requested its first lines after a reset as %p, missed as %p",
                       b, requested[b], missed[b]));
  endtask

  // The next slot that a round-robin pick may choose among those left:
  // the lowest above the previous one, else the lowest
  function automatic int next_in_turn(int picked [$], int from);
    int lowest;
    int above;
    lowest = -1;
    above  = -1;
    for (int k = from; k < picked.size(); k++) begin
      if (lowest < 0 || picked[k] < lowest)
        lowest = picked[k];
      if (picked[k] > picked[from - 1] && (above < 0 || picked[k] < above))
        above = picked[k];
    end
    return (above >= 0) ? above : lowest;
  endfunction

  // Rays of a cached root finish while ray out is held, then drain
  task automatic drain_in_turn(int count);
    int first;
    int out_start;
    int broken;
    int id;
    int slots [NUM_SLICES][$];
    int sink_percent;
    leaf_root(28'h7400, 28'h620000);
    run_one(root_ray(28'h7400));
    first = next_id;
    for (int i = 0; i < count; i++)
      void'(root_ray(28'h7400));
    sink_percent = sink_ready_percent;
    sink_ready_percent = 0;
    queue_range(first, count);
    while (source_queue.size() != 0)
      @(posedge core_clk);
    for (int i = 0; i < count; i++)
      while (visit_done[first + i] == 0 || ray_busy[first + i])
        @(posedge core_clk);
    cycles(100);
    out_start = ray_out_order.size();
    sink_ready_percent = sink_percent;
    wait_rays();
    for (int i = out_start; i < ray_out_order.size(); i++) begin
      id = ray_out_order[i];
      slots[ray_slice[id]].push_back(ray_slot[id]);
    end

    // The first two rays of a slice were picked before the wait
    broken = 0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int k = 3; k < slots[s].size(); k++)
        if (slots[s][k] != next_in_turn(slots[s], k))
          broken++;
      if (slots[s].size() < 8)
        fail($sformatf("order: slice %0d held only %0d done rays", s, slots[s].size()));
    end
    note($sformatf("order: done slots of slice 0 left as %p", slots[0]));
    if (broken != 0)
      fail($sformatf("order: %0d done rays left out of round-robin slot order", broken));
  endtask

  // Rays offered back to back into an empty block go to the slices in turn
  task automatic slices_in_turn(int count);
    int first;
    int broken;
    leaf_root(28'h7400, 28'h620000);
    first = next_id;
    for (int i = 0; i < count; i++)
      void'(root_ray(28'h7400));
    queue_range(first, count);
    wait_rays();
    broken = 0;
    for (int i = 1; i < count; i++)
      if (ray_slice[first + i] != (ray_slice[first + i - 1] + 1) % NUM_SLICES)
        broken++;
    if (broken != 0)
      fail($sformatf("order: %0d of %0d rays offered back to back did not go to the next slice",
                     broken, count - 1));
  endtask

  // ==========================================================================
  // Run: sustained workload
  // ==========================================================================

  task automatic run_workload();
    int     count;
    longint window_start;
    longint window_end;
    longint dispatch_start;
    longint dispatch_end;
    real    rate;
    real    loaded;
    longint steps;
    longint sum;
    int     worst;
    longint above;

    void'(load_nodes("workload", 0));
    count = load_rays("workload", 0, 0, 1, 0);
    cycle_limit = 400000;
    start_design();
    queue_range(0, count);

    // Steady window: from the first 256 completions to the last ray in
    while (rays_completed < 256)
      @(posedge core_clk);
    window_start   = cycle;
    dispatch_start = dispatch_total;
    clear_latency();
    latency_window = 1;
    while (source_queue.size() != 0)
      @(posedge core_clk);
    window_end   = cycle;
    dispatch_end = dispatch_total;
    latency_window = 0;
    check_idle(1);

    rate = real'(dispatch_end - dispatch_start) / real'((window_end - window_start) * NUM_BANKS);
    steps = 0;
    sum = 0;
    worst = 0;
    for (int k = 0; k < STEP_KINDS; k++) begin
      steps += latency_count[k];
      sum += latency_sum[k];
      if (latency_count[k] != 0 && latency_max[k] > worst)
        worst = latency_max[k];
    end
    loaded = (steps != 0) ? real'(sum) / real'(steps) : 0.0;
    if (steps == 0)
      fail("workload: no result-to-dispatch step measured in the steady window");
    note($sformatf("steady window: cycles %0d to %0d, %0d dispatches", window_start, window_end,
                   dispatch_end - dispatch_start));
    note($sformatf("whole run: %0.3f dispatches per bank per cycle",
                   real'(dispatch_total) / real'(cycle * NUM_BANKS)));
    note($sformatf("loaded latency: mean %0.2f, largest %0d cycles over %0d steps", loaded, worst, steps));

    // Histogram of every step. A hit cannot be told from a miss at the
    // ports, so the share above 11 cycles counts the misses as well.
    above = 0;
    for (int bin = 0; bin < LATENCY_BINS; bin++) begin
      if (latency_histogram[bin] != 0)
        note($sformatf("step latency %s%0d cycles: %0d steps", (bin == LATENCY_BINS - 1) ? "from " : "",
                       bin, latency_histogram[bin]));
      if (bin > 11)
        above += latency_histogram[bin];
    end
    $display("FIGURE step_latency_above_11_pct %0.2f", (steps != 0) ? 100.0 * real'(above) / real'(steps) : 0.0);
    $display("FIGURE dispatch_per_bank_cycle %0.4f", rate);
    $display("FIGURE loaded_latency_cycles %0.2f", loaded);
  endtask

  // ==========================================================================
  // Run: idle hit latency and one arbitration loss
  // ==========================================================================

  // Root R with inner children A (near) and B (far); A holds two leaves that
  // the rays miss, B one leaf that they hit. A full ray visits R, A, then B
  // from the stack; a ray with tmax 2.0 sees only A.
  localparam logic [PTR_BITS-1:0] LAT_ROOT = 28'h40;
  localparam logic [PTR_BITS-1:0] LAT_NEAR = 28'h45;
  localparam logic [PTR_BITS-1:0] LAT_FAR  = 28'h4a;

  function automatic void latency_scene(logic [PTR_BITS-1:0] root, logic [PTR_BITS-1:0] near,
                                       logic [PTR_BITS-1:0] far);
    node_lines[root] = make_line(make_child(make_box(1.0, 0.0, 0.0, 2.0, 1.0, 1.0), near, 0),
                                 make_child(make_box(3.0, 0.0, 0.0, 4.0, 1.0, 1.0), far, 0));
    node_lines[near] = make_line(make_child(make_box(1.2, 5.0, 0.0, 1.4, 6.0, 1.0), 28'h100, 1),
                                 make_child(make_box(1.5, 5.0, 0.0, 1.7, 6.0, 1.0), 28'h101, 1));
    node_lines[far]  = make_line(make_child(make_box(3.2, 0.0, 0.0, 3.4, 1.0, 1.0), 28'h102, 1),
                                 make_child(make_box(3.5, 5.0, 0.0, 3.7, 6.0, 1.0), 28'h103, 1));
  endfunction

  function automatic int latency_ray(real y, real tmax, logic [PTR_BITS-1:0] root = LAT_ROOT);
    int id;
    id = next_id++;
    add_ray(make_ray(id, root, f32_round(tmax), 32'd0,
                     {f32_round(50.0), f32_round(100.0), f32_round(1.0)},
                     {f32_round(0.5), f32_round(y), f32_round(0.0)}), 1);
    return id;
  endfunction

  task automatic run_one(int id);
    queue_ray(id);
    wait_rays();
    cycles(20);
  endtask

  // Four root results per slice in consecutive cycles, each pushing a cold
  // far child of a different bank behind a cached near child. Every far
  // child is probed once and requested as a prefetch.
  task automatic prefetch_burst();
    logic [PTR_BITS-1:0] root;
    int                  ids [16];
    int                  pushed [NUM_SLICES];
    logic [31:0]         issued_start [NUM_SLICES];
    logic [31:0]         after;
    bit                  waiting;

    for (int i = 0; i < 16; i++) begin
      root = 28'h33000 + PTR_BITS'(16 * i);
      latency_scene(root, root + 28'h1001, root + 28'h2000 + PTR_BITS'(i / 4));
      queue_ray(latency_ray(0.2 + 0.04 * i, 100.0, root + 28'h1001));
    end
    wait_rays();
    expect_register(REG_CTRL, 32'h1, "CTRL before the prefetch burst");
    expect_register(REG_THROTTLED, 32'h0, "THROTTLED before the prefetch burst");

    for (int s = 0; s < NUM_SLICES; s++)
      box_hold[s] = 1;
    for (int i = 0; i < 16; i++) begin
      ids[i] = latency_ray(0.2 + 0.04 * i, 100.0, 28'h33000 + PTR_BITS'(16 * i));
      queue_ray(ids[i]);
    end
    waiting = 1;
    while (waiting) begin
      @(posedge core_clk);
      waiting = 0;
      foreach (ids[i])
        if (visit_done[ids[i]] == 0)
          waiting = 1;
    end
    cycles(20);
    for (int s = 0; s < NUM_SLICES; s++) begin
      pushed[s] = 0;
      csr_read(REG_PF_ISSUED + 8'(4 * s), issued_start[s]);
    end
    foreach (ids[i])
      pushed[ray_slice[ids[i]]]++;

    // Root results only, one slice at a time, so that its probes meet no
    // other slice at the banks. The near results wait until the fills are in.
    for (int s = 0; s < NUM_SLICES; s++) begin
      @(negedge core_clk);
      box_hold[s] = 0;
      repeat (4) @(negedge core_clk);
      box_hold[s] = 1;
      cycles(40);
    end
    cycles(200);
    for (int s = 0; s < NUM_SLICES; s++)
      box_hold[s] = 0;
    wait_rays();

    for (int s = 0; s < NUM_SLICES; s++) begin
      csr_read(REG_PF_ISSUED + 8'(4 * s), after);
      if (after - issued_start[s] != 32'(pushed[s]))
        fail($sformatf("prefetch: slice %0d pushed %0d far children in consecutive cycles and issued %0d prefetches",
                       s, pushed[s], after - issued_start[s]));
    end
  endtask

  // Lines with one tag bit set, each read by a ray of every slice, so that
  // every pointer bit of each slice's request path is seen high
  task automatic pointer_bits();
    logic [PTR_BITS-1:0] line;
    int                  first;
    bit [NUM_SLICES-1:0] slices;
    for (int k = BANK_BITS + SET_BITS; k < PTR_BITS; k++) begin
      line = (PTR_BITS'(1) << k) | 28'h9b;
      leaf_root(line, 28'h680000 + PTR_BITS'(2 * k));
      first = next_id;
      for (int s = 0; s < NUM_SLICES; s++)
        queue_ray(root_ray(line));
      wait_rays();
      slices = '0;
      for (int i = 0; i < NUM_SLICES; i++)
        slices[ray_slice[first + i]] = 1'b1;
      if (slices != '1)
        fail($sformatf("pointer bits: the rays of line %h reached only slices %b", line, slices));
    end
  endtask

  task automatic run_latency();
    int idle_worst;
    int single_worst;
    int retry_best;
    int retry_worst;
    int rays [4];
    int first_slice;
    int second;
    int sweep_steps [2];
    int pair_rays [2 * NUM_SLICES];
    logic [PTR_BITS-1:0] sweep_root;
    logic [PTR_BITS-1:0] meet_root;

    latency_scene(LAT_ROOT, LAT_NEAR, LAT_FAR);
    cycle_limit = 100000;
    start_design();

    // Warm the lines
    run_one(latency_ray(0.5, 100.0));
    run_one(latency_ray(0.5, 2.0));
    idle_worst = 0;
    single_worst = 0;

    // Idle slice and bank, speculation on and off
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1)
        csr_write_register(REG_CTRL, 32'h0);
      clear_latency();
      latency_window = 1;
      run_one(latency_ray(0.5, 100.0));
      run_one(latency_ray(0.5, 2.0));
      latency_window = 0;
      if (latency_count[STEP_NEAR] == 0 || latency_count[STEP_POP] == 0 || latency_count[STEP_SINGLE] == 0)
        fail($sformatf("latency: a step was not measured (near %0d, pop %0d, single %0d)",
                       latency_count[STEP_NEAR], latency_count[STEP_POP], latency_count[STEP_SINGLE]));
      note($sformatf("latency with speculation %s: near child %0d, pop %0d, single child %0d cycles",
                     pass == 0 ? "on" : "off", latency_max[STEP_NEAR], latency_max[STEP_POP],
                     latency_max[STEP_SINGLE]));
      idle_worst = (latency_max[STEP_NEAR] > idle_worst) ? latency_max[STEP_NEAR] : idle_worst;
      idle_worst = (latency_max[STEP_POP] > idle_worst) ? latency_max[STEP_POP] : idle_worst;
      single_worst = (latency_max[STEP_SINGLE] > single_worst) ? latency_max[STEP_SINGLE] : single_worst;
    end
    csr_write_register(REG_CTRL, 32'h1);

    // Two neighbouring slices meet on each bank at each phase of the
    // schedule: results held, then released at one edge. The winner
    // dispatches at edge 10. The loser is presented again when the schedule
    // next names its bank, and it then has the bank's priority. It lacked
    // that priority against a read of its own kind at the first try, so the
    // retry comes five to seven cycles later and dispatches at edges 15 to 17.
    retry_best  = 1000;
    retry_worst = 0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      meet_root = 28'h37080 + PTR_BITS'(32 * bank);
      latency_scene(meet_root, meet_root + PTR_BITS'(4 + bank), meet_root + PTR_BITS'(8 + 2 * bank));
      run_one(latency_ray(0.5, 100.0, meet_root));
      for (int pair = 0; pair < NUM_SLICES; pair++)
      for (int offset = 0; offset < NUM_BANKS; offset++) begin
        for (int s = 0; s < NUM_SLICES; s++)
          box_hold[s] = 1;
        for (int i = 0; i < 4; i++) begin
          rays[i] = latency_ray(0.3 + 0.1 * i, 100.0, meet_root);
          queue_ray(rays[i]);
        end
        while (!(visit_done[rays[0]] != 0 && visit_done[rays[1]] != 0 &&
                 visit_done[rays[2]] != 0 && visit_done[rays[3]] != 0))
          @(posedge core_clk);
        cycles(12);
        first_slice = ray_slice[rays[pair]];
        second = ray_slice[rays[(pair + 1) % 4]];
        if (second == first_slice)
          fail($sformatf("latency: rays %0d and %0d went to one slice, so no bank conflict could be made",
                         rays[pair], rays[(pair + 1) % 4]));
        clear_latency();
        latency_window = 1;
        while (cycle % NUM_BANKS != offset)
          @(posedge core_clk);
        @(negedge core_clk);
        box_hold[first_slice] = 0;
        box_hold[second] = 0;
        cycles(30);
        latency_window = 0;
        for (int s = 0; s < NUM_SLICES; s++)
          box_hold[s] = 0;
        wait_rays();
        if (latency_count[STEP_NEAR] != 2 || latency_min[STEP_NEAR] != 10 ||
            latency_max[STEP_NEAR] < 15 || latency_max[STEP_NEAR] > 17)
          fail($sformatf("latency: slices %0d and %0d on bank %0d at phase %0d took %0d to %0d cycles over %0d steps, expected 10 and 15 to 17",
                         first_slice, second, bank, offset, latency_min[STEP_NEAR], latency_max[STEP_NEAR],
                         latency_count[STEP_NEAR]));
        retry_best  = (latency_min[STEP_NEAR] < retry_best) ? latency_min[STEP_NEAR] : retry_best;
        retry_worst = (latency_max[STEP_NEAR] > retry_worst) ? latency_max[STEP_NEAR] : retry_worst;
      end
    end
    note($sformatf("two slices on one bank: winner %0d, loser up to %0d cycles", retry_best, retry_worst));

    // Two results of one slice at consecutive edges, both for the near line.
    // The second finds the bank's queue waiting for the first's grant and
    // is loaded four edges after it, so it dispatches at edge 13.
    for (int s = 0; s < NUM_SLICES; s++)
      box_hold[s] = 1;
    for (int i = 0; i < 2 * NUM_SLICES; i++) begin
      pair_rays[i] = latency_ray(0.3 + 0.05 * i, 100.0);
      queue_ray(pair_rays[i]);
    end
    foreach (pair_rays[i])
      while (visit_done[pair_rays[i]] == 0)
        @(posedge core_clk);
    cycles(12);
    for (int s = 0; s < NUM_SLICES; s++) begin
      clear_latency();
      latency_window = 1;
      @(negedge core_clk);
      box_hold[s] = 0;
      cycles(30);
      box_hold[s] = 1;
      latency_window = 0;
      note($sformatf("two results of slice %0d for one bank: %0d and %0d cycles", s,
                     latency_min[STEP_NEAR], latency_max[STEP_NEAR]));
      if (latency_count[STEP_NEAR] != 2 || latency_min[STEP_NEAR] != 10 || latency_max[STEP_NEAR] != 13)
        fail($sformatf("latency: two results of slice %0d for one bank took %0d to %0d cycles over %0d steps, expected 10 and 13",
                       s, latency_min[STEP_NEAR], latency_max[STEP_NEAR], latency_count[STEP_NEAR]));
    end
    for (int s = 0; s < NUM_SLICES; s++)
      box_hold[s] = 0;
    wait_rays();

    // Idle steps to a line d banks after the previous request's, offered at
    // each phase of the bank schedule on every slice
    sweep_steps = '{STEP_NEAR, STEP_POP};
    clear_latency();
    for (int d = 0; d < NUM_BANKS; d++) begin
      sweep_root = 28'h36000 + PTR_BITS'(64 * d);
      latency_scene(sweep_root, sweep_root + PTR_BITS'(4 + d), sweep_root + PTR_BITS'(8 + 2 * d));
      run_one(latency_ray(0.5, 100.0, sweep_root));
      latency_window = 1;
      for (int offset = 0; offset < NUM_BANKS; offset++)
        for (int s = 0; s < NUM_SLICES; s++) begin
          while (cycle % NUM_BANKS != offset)
            @(posedge core_clk);
          run_one(latency_ray(0.5, 100.0, sweep_root));
        end
      latency_window = 0;
    end
    foreach (sweep_steps[i])
      if (latency_count[sweep_steps[i]] != NUM_SLICES * NUM_BANKS * NUM_BANKS ||
          latency_min[sweep_steps[i]] != 10 || latency_max[sweep_steps[i]] != 10)
        fail($sformatf("latency: %0d idle %s steps over the schedule phases took %0d to %0d cycles, expected 10",
                       latency_count[sweep_steps[i]], step_name(sweep_steps[i]),
                       latency_min[sweep_steps[i]], latency_max[sweep_steps[i]]));

    prefetch_burst();
    pointer_bits();

    check_idle(1);
    if (single_worst > 11)
      fail($sformatf("latency: single child step took %0d cycles, more than 11", single_worst));
    if (idle_worst > 11)
      fail($sformatf("latency: hit latency %0d cycles, more than 11", idle_worst));
    $display("FIGURE hit_latency_cycles %0d", idle_worst);
    $display("FIGURE retry_latency_cycles %0d", retry_worst);
  endtask

  // ==========================================================================
  // Run: core reset alone
  // ==========================================================================

  localparam logic [PTR_BITS-1:0] RESET_ROOT = 28'h2e000;

  // With no ray inside, the block must make no request, dispatch or ray out
  task automatic expect_quiet(int count, string where);
    repeat (count) begin
      @(negedge core_clk);
      if (mem_req_valid !== 1'b0)
        fail($sformatf("core reset: memory request %h with no ray inside, %s", mem_req_addr, where));
      if (ray_out_valid !== 1'b0)
        fail($sformatf("core reset: ray out with no ray inside, %s", where));
      for (int s = 0; s < NUM_SLICES; s++)
        if (dsp_valid[s] !== 1'b0)
          fail($sformatf("core reset: slice %0d dispatched with no ray inside, %s", s, where));
    end
  endtask

  task automatic run_core_reset();
    int          first;
    int          held;
    int          second;
    int          release_edge;
    int          entered;
    logic [31:0] value;
    longint      release_cycle;

    void'(build_tree(11, 7, 28'h0, 1, 28'h100000, 0.4, 1.0));
    first = scene_rays(111, 28'h0, 800, 1);
    cycle_limit = 200000;
    start_design();

    // First line requests of banks 0, 2 and 3 after a reset
    first_requests(1, 4'b1101);

    queue_range(first, 800);
    while (rays_completed < 200)
      @(posedge core_clk);
    csr_write_register(REG_PF_SHARE, 32'd77);
    expect_register(REG_PF_SHARE, 32'd77, "PF_SHARE before the core reset");

    // A register read waits across the core reset
    csr_begin(0, REG_PF_SHARE, 32'd0);
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    clear_counts();
    note($sformatf("core reset asserted at cycle %0d with %0d rays inside, %0d fills outstanding",
                   cycle, rays_pending, memory_outstanding));

    // New node lines at the same addresses, so a stale valid line gives a wrong result
    void'(build_tree(12, 7, 28'h0, 1, 28'h200000, 0.4, 1.0));
    second = scene_rays(112, 28'h0, 600, 2);
    cycles(25);
    queue_range(second, 600);
    cycles(5);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    release_cycle = cycle;
    entered = int'(rays_entered);
    while (rays_entered == entered && cycle < release_cycle + 100)
      @(posedge core_clk);
    release_edge = int'(cycle - release_cycle);
    note($sformatf("first ray taken %0d edges after the core reset ended", release_edge));
    if (release_edge > 9)
      fail($sformatf("core reset: ray_in_ready did not rise within 8 cycles after the reset (ray taken at edge %0d)",
                     release_edge));
    cycles(30);
    if (fill_credits != FILL_ENTRIES)
      fail($sformatf("core reset: %0d fill credits returned after the reset, expected %0d",
                     fill_credits, FILL_ENTRIES));

    csr_finish(value);
    if (value !== 32'd32)
      fail($sformatf("core reset: PF_SHARE read across the reset gave %0d, expected the reset value 32", value));

    // Reset at each edge of a hit's path, from its result register to its
    // dispatch. No answer or dispatch of the dropped ray may follow, and the
    // next ray on the same lines, cold again, must traverse correctly.
    wait_rays();
    latency_scene(RESET_ROOT, RESET_ROOT + 1, RESET_ROOT + 2);
    for (int reset_edge = 0; reset_edge < 16; reset_edge++) begin
      run_one(latency_ray(0.5, 2.0, RESET_ROOT));
      for (int s = 0; s < NUM_SLICES; s++)
        box_hold[s] = 1;
      held = latency_ray(0.5, 100.0, RESET_ROOT);
      queue_ray(held);
      while (visit_done[held] == 0)
        @(posedge core_clk);
      cycles(12);
      @(negedge core_clk);
      box_hold[ray_slice[held]] = 0;
      cycles(reset_edge);
      core_reset(10);
      for (int s = 0; s < NUM_SLICES; s++)
        box_hold[s] = 0;
      expect_quiet(10, $sformatf("after a reset at edge %0d of a hit", reset_edge));
      run_one(latency_ray(0.5, 100.0, RESET_ROOT));
    end

    // Reset of an idle block, then the first line requests of bank 1
    wait_rays();
    core_reset(10);
    cycles(10);
    first_requests(0, 4'b0010);
    check_idle(1);
  endtask

  // ==========================================================================
  // Run: register port reset alone
  // ==========================================================================

  task automatic csr_reset_pulse(string where, int length);
    longint outputs_before;
    longint dispatches_before;
    @(posedge csr_clk);
    #(csr_period_ns * 0.3);
    csr_rst_n = 1'b0;
    outputs_before = rays_completed;
    dispatches_before = dispatch_total;
    repeat (length) @(posedge csr_clk);
    if (dispatch_total == dispatches_before)
      fail($sformatf("csr reset %s: core dispatches stopped during the register port reset", where));
    note($sformatf("csr reset %s: %0d rays out and %0d dispatches during the reset", where,
                   rays_completed - outputs_before, dispatch_total - dispatches_before));
    #(csr_period_ns * 0.3);
    csr_rst_n = 1'b1;
  endtask

  task automatic run_csr_reset();
    int          first;
    logic [31:0] value;

    void'(build_tree(21, 7, 28'h0, 1, 28'h100000, 0.4, 1.0));
    first = scene_rays(121, 28'h0, 1200, 1);
    cycle_limit = 200000;
    start_design();
    queue_range(first, 1200);
    while (rays_completed < 100)
      @(posedge core_clk);
    csr_write_register(REG_PF_SHARE, 32'h55);
    expect_register(REG_PF_SHARE, 32'h55, "PF_SHARE");

    // Reset while a write waits for its acknowledgement
    csr_begin(1, REG_PF_WINDOW, 32'h200);
    while (csr_req !== 1'b1)
      @(posedge csr_clk);
    if (csr_ack === 1'b1)
      fail("csr reset: acknowledgement already high, the reset does not fall mid-request");
    csr_reset_pulse("before the acknowledgement", 5);
    if (!csr_aborted)
      fail("csr reset: the pending access was not abandoned");

    // Access in the first csr_clk cycle after the reset
    csr_begin(0, REG_PF_SHARE, 32'd0);
    csr_finish(value);
    if (value !== 32'h55)
      fail($sformatf("csr reset: PF_SHARE read %h after the reset, expected 55", value));
    csr_read(REG_PF_WINDOW, value);
    if (value !== 32'd1024 && value !== 32'h200)
      fail($sformatf("csr reset: abandoned write left PF_WINDOW at %h, neither 400 nor 200", value));

    // Reset while the acknowledgement of a write is high
    csr_begin(1, REG_PF_WINDOW, 32'h300);
    while (csr_ack !== 1'b1)
      @(posedge csr_clk);
    csr_reset_pulse("during the acknowledgement", 5);
    csr_begin(1, REG_PF_SHARE, 32'h66);
    csr_finish(value);
    expect_register(REG_PF_SHARE, 32'h66, "PF_SHARE written first after the second reset");
    expect_register(REG_PF_WINDOW, 32'h300, "PF_WINDOW acknowledged before the second reset");
    check_idle(1);
  endtask

  // ==========================================================================
  // Runs: review cases
  // ==========================================================================

  task automatic run_review_slice();
    int first;
    int wake_first;
    int pairs [4][2];
    cycle_limit = 300000;

    // Small cached tree: results of different slots arrive back to back
    void'(build_tree(31, 5, 28'h1000, 1, 28'h100000, 0.5, 1.0));
    first = scene_rays(131, 28'h1000, 700, 1);

    // Every node in bank 0: four slices meet on one bank
    void'(build_tree(32, 6, 28'h2000, 4, 28'h200000, 0.5, 1.0));
    void'(scene_rays(132, 28'h2000, 500, 1));

    // Two roots in banks 0 and 1, cold: wakes from both banks to each slice
    void'(build_tree(33, 4, 28'h3000, 1, 28'h300000, 0.5, 1.0));
    void'(build_tree(34, 4, 28'h4001, 1, 28'h400000, 0.5, 1.0));
    wake_first = next_id;
    for (int i = 0; i < 256; i++) begin
      random_seed(1000 + i);
      add_ray(scene_ray(next_id, (i % 2 == 0) ? 28'h3000 : 28'h4001), 1);
      next_id++;
    end

    start_design();
    queue_range(first, 700);
    wait_rays();
    pairs = '{'{STEP_POP, STEP_NEAR}, '{STEP_NEAR, STEP_POP}, '{STEP_POP, STEP_POP}, '{STEP_NEAR, STEP_NEAR}};
    note($sformatf("back-to-back results with ray-in traffic: %0d", back_to_back_results));
    if (back_to_back_results == 0)
      fail("review: no back-to-back results of different slots met ray-in traffic");
    foreach (pairs[i]) begin
      note($sformatf("results %s then %s on one slice: %0d", step_name(pairs[i][0]), step_name(pairs[i][1]),
                     order_pairs[pairs[i][0]][pairs[i][1]]));
      if (order_pairs[pairs[i][0]][pairs[i][1]] == 0)
        fail($sformatf("review: no %s result followed by a %s result on one slice",
                       step_name(pairs[i][0]), step_name(pairs[i][1])));
    end

    queue_range(first + 700, 500);
    wait_rays();

    queue_range(wake_first, 256);
    wait_rays();
    check_idle(1);
  endtask

  task automatic run_review_cache();
    int first;
    int burst_first;
    logic [PTR_BITS-1:0] roots [24];
    logic [31:0] value;
    cycle_limit = 300000;

    // Roots in one set of bank 0 with distinct tags
    for (int i = 0; i < 24; i++) begin
      roots[i] = PTR_BITS'((32'h10 + i) << 8) | 28'h14;
      void'(build_tree(40 + i, 1, roots[i], 1, 28'h500000 + 28'(4 * i), 0.6, 1.0));
    end
    first = next_id;
    for (int i = 0; i < 240; i++) begin
      random_seed(2000 + i);
      add_ray(scene_ray(next_id, roots[i % 24]), 1);
      next_id++;
    end
    start_design();

    // Memory stalled until every MSHR of bank 0 is taken and misses are refused
    memory_stall = 1;
    queue_range(first, 240);
    cycles(600);
    memory_stall = 0;
    wait_rays();
    note($sformatf("one set, 24 lines: at most %0d lines of bank 0 outstanding", memory_outstanding_max[0]));
    if (memory_outstanding_max[0] < MSHRS)
      fail($sformatf("review: bank 0 reached only %0d outstanding lines, all MSHRs busy not reached",
                     memory_outstanding_max[0]));

    // Two cold lines in different sets of each bank, installed together, so
    // that woken reads of two locked sets of one bank interleave
    for (int i = 0; i < 8; i++)
      void'(build_tree(48 + i, 1, 28'h9000 + 28'(4 * (i % 2)) + 28'(i / 2), 1, 28'h580000 + 28'(16 * i), 0.6, 1.0));
    first = next_id;
    for (int i = 0; i < 192; i++) begin
      random_seed(2500 + i);
      add_ray(scene_ray(next_id, 28'h9000 + 28'(4 * (i % 2)) + 28'((i / 2) % 4)), 1);
      next_id++;
    end
    queue_range(first, 192);
    wait_rays();

    // Cold root read by many rays around its install
    void'(build_tree(50, 3, 28'h6000, 1, 28'h600000, 0.6, 1.0));
    for (int burst = 0; burst < 8; burst++) begin
      csr_write_register(REG_CTRL, 32'h3);
      value = 32'h2;
      while (value[1])
        csr_read(REG_STATUS, value);
      burst_first = scene_rays(3000 + burst, 28'h6000, 48, 1);
      queue_range(burst_first, 48);
      wait_rays();
    end

    // Prefetches left waiting in long memory stalls while demands join them
    void'(build_tree(51, 8, 28'h8000, 1, 28'h700000, 0.4, 1.0));
    first = scene_rays(151, 28'h8000, 300, 1);
    memory_jitter = 40;
    box_jitter = 6;
    queue_range(first, 300);
    while (rays_pending > 0) begin
      memory_stall = 1;
      cycles(150);
      memory_stall = 0;
      cycles(30);
    end
    memory_jitter = 0;
    check_idle(1);
  endtask

  // ==========================================================================
  // Run: cases from the protocol models' counterexamples
  // ==========================================================================

  // A root whose two children are leaves that every scene ray hits
  function automatic void leaf_root(logic [PTR_BITS-1:0] ptr, logic [PTR_BITS-1:0] leaf);
    node_lines[ptr] = make_line(make_child(make_box(-1.0, -1.0, -1.0, 2.0, 2.0, 2.0), leaf, 1),
                                make_child(make_box(0.2, 0.2, 0.2, 0.8, 0.8, 0.8), leaf + 1, 1));
  endfunction

  function automatic int root_ray(logic [PTR_BITS-1:0] root);
    int id;
    id = next_id++;
    random_seed(5000 + id);
    add_ray(scene_ray(id, root), 1);
    return id;
  endfunction

  task automatic wait_entry(int id);
    while (ray_state[id] == RAY_QUEUED)
      @(posedge core_clk);
  endtask

  // Demand join against the age drop of a prefetch entry, on the latency
  // scene at JOIN_ROOT with its far line in bank 2. The probe allocates four
  // edges after the root result and the pop read compares in the cycle after
  // edge 6 of the near result, so the entry's pending cycle n (age n - 1) is
  // met by releasing the near result JOIN_LEAD edges before edge n.
  localparam logic [PTR_BITS-1:0] JOIN_ROOT    = 28'h2c000;
  localparam int                  JOIN_BLOCKER = 3;
  localparam int                  JOIN_LEAD    = 3;

  // One try from a core reset. Edge 0 is the release of the root result,
  // which pushes the far line and allocates its prefetch entry. The near
  // result, whose pop reads the far line on demand, and memory are released
  // at the given edges after it.
  task automatic join_try(int near_edge, int memory_edge, output int slice);
    int id;
    core_reset(10);
    cycles(20);
    run_one(latency_ray(0.5, 2.0, JOIN_ROOT));

    // Demand misses in bank 3 fill the port register, its skid register and
    // the arbiter register, so the prefetch entry is not taken while stalled
    memory_stall = 1;
    for (int i = 0; i < JOIN_BLOCKER; i++)
      queue_ray(root_ray(PTR_BITS'((32'h2c1 + i) << 8) | 28'h3));
    cycles(60);

    // Root result released alone at edge 0
    id = latency_ray(0.5, 100.0, JOIN_ROOT);
    queue_ray(id);
    while (visit_done[id] == 0)
      @(posedge core_clk);
    slice = ray_slice[id];
    box_hold[slice] = 1;
    cycles(10);
    @(negedge core_clk);
    box_hold[slice] = 0;
    @(negedge core_clk);
    box_hold[slice] = 1;

    for (int edge_count = 1; box_hold[slice] || memory_stall; edge_count++) begin
      if (edge_count == near_edge)
        box_hold[slice] = 0;
      if (edge_count == memory_edge)
        memory_stall = 0;
      @(negedge core_clk);
    end
    wait_rays();
  endtask

  // Root, near and far lines are requested once each, as is every blocker
  task automatic join_counts(int slice, int prefetches, string what);
    expect_register(REG_PF_ISSUED + 8'(4 * slice), 32'(prefetches), $sformatf("PF_ISSUED[%0d] %s", slice, what));
    if (memory_requests != longint'(JOIN_BLOCKER + 3))
      fail($sformatf("prefetch join %s: %0d memory requests, expected %0d", what, memory_requests, JOIN_BLOCKER + 3));
  endtask

  task automatic prefetch_join_sweep();
    int slice;
    latency_scene(JOIN_ROOT, JOIN_ROOT + 1, JOIN_ROOT + 2);
    for (int i = 0; i < JOIN_BLOCKER; i++)
      leaf_root(PTR_BITS'((32'h2c1 + i) << 8) | 28'h3, 28'h5c0000 + PTR_BITS'(2 * i));

    // Entry alone, issued when memory returns early and dropped when late
    join_try(200, 20, slice);
    join_counts(slice, 1, "issued before its age drop");
    join_try(200, 100, slice);
    join_counts(slice, 0, "dropped for age");

    // Pop read of the far line in the entry's 56th to 72nd pending cycle
    for (int pending = 56; pending <= 72; pending++) begin
      join_try(pending - JOIN_LEAD, pending - JOIN_LEAD + 20, slice);
      join_counts(slice, 0, $sformatf("joined in pending cycle %0d", pending));
    end
  endtask

  localparam int INSTALL_OFFSETS = 32;

  task automatic run_model_cases();
    logic [PTR_BITS-1:0] line;
    logic [PTR_BITS-1:0] other;
    logic [31:0]         value;
    logic [31:0]         misses_before;
    longint              issued_before;
    logic [PTR_BITS-1:0] shared_lines [6];
    int                  sharers [3];
    longint              issued_after;
    int                  refused [NUM_SLICES];
    longint              requests;
    longint              first_fill;
    longint              ninth_request;
    int                  a;
    int                  b;
    int                  id;
    int                  slice;
    cycle_limit = 300000;
    start_design();

    // A second read of a missed line, swept over its offset from the first
    // read into an empty set, over a valid line of another tag, and behind a
    // set locked by a third line's install. With the first read's line
    // installed in cycle X, the second read's cycle A moves across X. At
    // X+1 it hits and dispatches at X+4, 7 cycles before the first read's
    // woken dispatch at X+11. At X it loses to the install and is presented
    // again on its named cycle (1 to 4 before), at X-1 it meets the install
    // in cycle B and is retried (1 before), and at X-2 it parks and meets
    // the wake at its earliest, so that both woken reads meet on the bank
    // and one of them loses (4 to 7 apart). Behind a locked set the install
    // waits for the lock's last woken read, so only the hits are checked
    // there.
    memory_latency = 8;
    for (int pass = 0; pass < 3; pass++) begin
      string trail;
      int    lead [INSTALL_OFFSETS];
      int    first_hit;
      trail = "";
      for (int k = 0; k < INSTALL_OFFSETS; k++) begin
        line  = PTR_BITS'((32'h30 + 2 * pass) << 8) | PTR_BITS'(k << 2);
        other = PTR_BITS'((32'h31 + 2 * pass) << 8) | PTR_BITS'(k << 2);
        leaf_root(line, 28'h400000 + PTR_BITS'(256 * pass + 2 * k));
        leaf_root(other, 28'h480000 + PTR_BITS'(256 * pass + 2 * k));
        if (pass == 1)
          run_one(root_ray(other));
        if (pass == 2)
          for (int i = 0; i < 8; i++)
            queue_ray(root_ray(other));
        a = root_ray(line);
        b = root_ray(line);
        queue_ray(a);
        wait_entry(a);
        cycles(k);
        queue_ray(b);
        wait_rays();
        lead[k] = int'(first_dispatch_edge[b] - first_dispatch_edge[a]);
        trail = {trail, $sformatf(" %0d", lead[k])};
      end
      note($sformatf("install sweep, pass %0d: second dispatch minus first by offset:%s", pass, trail));
      first_hit = -1;
      for (int k = 0; k < INSTALL_OFFSETS; k++)
        if (lead[k] <= -7)
          first_hit = k;
      if (first_hit < 0)
        fail($sformatf("install sweep, pass %0d: no second read dispatched 7 cycles before the first, as a hit in the cycle after the install must",
                       pass));
      else if (first_hit < 3 || first_hit > INSTALL_OFFSETS - 2)
        fail($sformatf("install sweep, pass %0d: first hit after the install at offset %0d, so the sweep misses a cycle around it",
                       pass, first_hit));
      else if (lead[first_hit] != -7 || lead[first_hit + 1] != -6)
        fail($sformatf("install sweep, pass %0d: the first hits after the install dispatched %0d and %0d cycles after the first read, expected -7 and -6",
                       pass, lead[first_hit], lead[first_hit + 1]));
      else if (pass < 2 && (lead[first_hit - 1] < -4 || lead[first_hit - 1] > -1 || lead[first_hit - 2] != -1 ||
               (lead[first_hit - 3] < 0 ? -lead[first_hit - 3] : lead[first_hit - 3]) < 4 ||
               (lead[first_hit - 3] < 0 ? -lead[first_hit - 3] : lead[first_hit - 3]) > 7))
        fail($sformatf("install sweep, pass %0d: around the install the second read dispatched %0d, %0d, %0d, %0d and %0d cycles after the first, expected 4 to 7 either way, -1, -4 to -1, -7 and -6",
                       pass, lead[first_hit - 3], lead[first_hit - 2], lead[first_hit - 1], lead[first_hit],
                       lead[first_hit + 1]));
    end
    memory_latency = MEMORY_LATENCY;

    // Demand miss with every MSHR of bank 0 busy: fills held, eight lines of
    // set 0 take the MSHRs, and a ninth line must wait for the first install.
    // One refused ray per slice, since each slice keeps its own waiting bank.
    for (int i = 0; i < MSHRS + NUM_SLICES; i++)
      leaf_root(PTR_BITS'(i << 8), 28'h500000 + PTR_BITS'(2 * i));
    memory_hold_fills = 1;
    requests = memory_requests;
    for (int i = 0; i < MSHRS; i++)
      queue_ray(root_ray(PTR_BITS'(i << 8)));
    for (int wait_count = 0; wait_count < 2000 && memory_requests - requests < MSHRS; wait_count++)
      @(posedge core_clk);
    cycles(200);
    if (memory_requests - requests != MSHRS)
      fail($sformatf("model case 4.2: %0d requests for %0d lines of one set", memory_requests - requests, MSHRS));
    csr_read(REG_BANK_MISSES, misses_before);
    for (int i = 0; i < NUM_SLICES; i++) begin
      refused[i] = root_ray(PTR_BITS'((MSHRS + i) << 8));
      queue_ray(refused[i]);
    end
    cycles(300);
    if (memory_requests - requests != MSHRS)
      fail("model case 4.2: a ninth line was requested while every MSHR of its bank was busy");

    // Each refused ray waits for space, so it reads the full bank once
    csr_read(REG_BANK_MISSES, value);
    note($sformatf("model case 4.2: %0d full answers while the bank had no space", value - misses_before));
    if (value - misses_before != NUM_SLICES)
      fail($sformatf("model case 4.2: BANK_MISSES[0] rose by %0d while the bank was full, expected %0d",
                     value - misses_before, NUM_SLICES));
    memory_release.push_back(28'h0);
    while (memory_release.size() != 0)
      @(posedge core_clk);
    first_fill = cycle;
    ninth_request = -1;
    for (int wait_count = 0; wait_count < 2000 && ninth_request < 0; wait_count++) begin
      @(posedge core_clk);
      if (memory_requests - requests > MSHRS)
        ninth_request = cycle;
    end
    if (ninth_request < 0)
      fail("model case 4.2: the ninth line was never requested after the first install");
    note($sformatf("model case 4.2: ninth request %0d cycles after the first fill", ninth_request - first_fill));
    cycles(50);
    for (int i = MSHRS - 1; i >= 1; i--)
      memory_release.push_back(PTR_BITS'(i << 8));
    for (int i = 0; i < NUM_SLICES; i++)
      memory_release.push_back(PTR_BITS'((MSHRS + i) << 8));
    while (memory_release.size() != 0)
      @(posedge core_clk);
    memory_hold_fills = 0;
    wait_rays();
    for (int i = 0; i < NUM_SLICES; i++)
      for (int j = 0; j < i; j++)
        if (ray_slice[refused[i]] == ray_slice[refused[j]])
          fail($sformatf("model case 4.2: refused rays %0d and %0d share slice %0d, so a slice went unchecked",
                         refused[j], refused[i], ray_slice[refused[i]]));
    csr_read(REG_BANK_MISSES, value);
    if (value < MSHRS + 2)
      fail($sformatf("model case 4.2: BANK_MISSES[0] is %0d, so no full answer was counted", value));

    // Memory request near the age drop of a prefetch: the far child's probe
    // waits while mem_req_ready is held low for 56 to 72 cycles after the
    // result that pushes it, and the ray's pop is held back past that
    for (int hold = 56; hold <= 72; hold++) begin
      line = 28'h20000 + PTR_BITS'(8 * hold);
      latency_scene(line, line + 1, line + 2);
      run_one(latency_ray(0.5, 2.0, line));
      id = latency_ray(0.5, 100.0, line);
      queue_ray(id);
      while (!(visit_done[id] == 1 && !ray_busy[id]))
        @(posedge core_clk);
      slice = ray_slice[id];
      memory_stall = 1;
      box_hold[slice] = 1;
      cycles(hold);
      memory_stall = 0;
      cycles(20);
      box_hold[slice] = 0;
      wait_rays();
    end

    // A prefetch that waits through its 64th cycle is dropped in every entry.
    // Six held lines of bank 0 leave the far child entry 6, and four lines
    // of bank 1 fill the request path so that the prefetch stays pending.
    line = 28'h24002;
    latency_scene(line, line + 1, line + 2);
    run_one(latency_ray(0.5, 2.0, line));
    for (int i = 0; i < 10; i++)
      leaf_root(PTR_BITS'((32'h41 + i) << 8) | PTR_BITS'(i / 6), 28'h540000 + PTR_BITS'(2 * i));
    expect_register(REG_THROTTLED, 32'h0, "THROTTLED before the prefetch drop case");
    expect_register(REG_CTRL, 32'h1, "CTRL before the prefetch drop case");
    memory_hold_fills = 1;
    requests = memory_requests;
    for (int i = 0; i < 6; i++)
      queue_ray(root_ray(PTR_BITS'((32'h41 + i) << 8)));
    for (int wait_count = 0; wait_count < 2000 && memory_requests - requests < 6; wait_count++)
      @(posedge core_clk);
    cycles(50);
    memory_stall = 1;
    for (int i = 6; i < 10; i++) begin
      id = root_ray(PTR_BITS'((32'h41 + i) << 8) | 28'h1);
      queue_ray(id);
      wait_entry(id);
      cycles(40);
    end
    issued_before = 0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      csr_read(REG_PF_ISSUED + 8'(4 * s), value);
      issued_before += value;
    end
    id = latency_ray(0.5, 100.0, line);
    queue_ray(id);
    while (!(visit_done[id] == 1 && !ray_busy[id]))
      @(posedge core_clk);
    slice = ray_slice[id];
    box_hold[slice] = 1;
    cycles(200);
    memory_stall = 0;
    cycles(40);
    issued_after = 0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      csr_read(REG_PF_ISSUED + 8'(4 * s), value);
      issued_after += value;
    end
    if (issued_after != issued_before)
      fail($sformatf("prefetch drop: %0d prefetches issued after waiting 200 cycles, expected none",
                     issued_after - issued_before));
    box_hold[slice] = 0;
    for (int i = 0; i < 10; i++)
      memory_release.push_back(PTR_BITS'((32'h41 + i) << 8) | PTR_BITS'(i / 6));
    memory_release.push_back(line + 2);
    while (memory_release.size() != 0)
      @(posedge core_clk);
    memory_hold_fills = 0;
    wait_rays();

    // Two locked sets of bank 2 with interleaved woken reads, and a fill for
    // the first set waiting behind its lock. Three held lines of the bank
    // come first, so that the shared lines take its higher miss entries.
    shared_lines = '{28'h5006, 28'h500a, 28'h5106, 28'h5202, 28'h5302, 28'h5402};
    sharers = '{4, 4, 1};
    foreach (shared_lines[i])
      leaf_root(shared_lines[i], 28'h560000 + PTR_BITS'(2 * i));
    memory_hold_fills = 1;
    memory_order.delete();
    for (int i = 3; i < 6; i++)
      queue_ray(root_ray(shared_lines[i]));
    for (int i = 0; i < 3; i++) begin
      for (int wait_count = 0; wait_count < 2000 && memory_order.size() < 3 + i; wait_count++)
        @(posedge core_clk);
      for (int k = 0; k < sharers[i]; k++)
        queue_ray(root_ray(shared_lines[i]));
    end
    for (int wait_count = 0; wait_count < 2000 && memory_order.size() < 6; wait_count++)
      @(posedge core_clk);
    cycles(100);
    foreach (shared_lines[i])
      memory_release.push_back(shared_lines[i]);
    while (memory_release.size() != 0)
      @(posedge core_clk);
    memory_hold_fills = 0;
    wait_rays();
    foreach (shared_lines[i]) begin
      requests = 0;
      foreach (memory_order[k])
        if (memory_order[k] == shared_lines[i])
          requests++;
      if (requests != 1)
        fail($sformatf("locked sets: line %h requested %0d times for the rays that waited on it",
                       shared_lines[i], requests));
    end
    check_idle(1);

    prefetch_join_sweep();
    check_idle(1);
  endtask

  // ==========================================================================
  // Run: stack overflow
  // ==========================================================================

  task automatic run_overflow();
    int deep_count;
    int small_count;
    int again;
    int overflowed;
    void'(load_nodes("deep", 0));
    deep_count = load_rays("deep", 0, 0, 1, 0);
    void'(load_nodes("small", 28'h100));
    small_count = load_rays("small", 28'h100, 100, 1, 0);
    again = 200;
    for (int i = 0; i < deep_count; i++) begin
      add_ray(with_id(ray_word[i], again + i), 1);
      expect_word[again + i] = out_with_id(expect_word[i], again + i);
    end
    overflowed = count_status(0, deep_count, STATUS_OVERFLOW);
    note($sformatf("deep case: %0d of %0d rays overflow the stack", overflowed, deep_count));
    if (overflowed == 0 || overflowed == deep_count)
      fail("overflow: the deep_count case needs rays that overflow and rays that do not");
    for (int id = 0; id < deep_count; id++)
      if (expect_word[id][78:77] == STATUS_OVERFLOW && expect_word[id][76:16] != 0)
        fail($sformatf("overflow: expected word of ray %0d has a hit with the overflow status", id));
    cycle_limit = 100000;
    start_design();

    // Overflowed slots are used again by the small case and the second pass
    for (int i = 0; i < 32; i++) begin
      if (i < deep_count)
        queue_ray(i);
      if (i < small_count)
        queue_ray(100 + i);
    end
    wait_rays();
    queue_range(again, deep_count);
    wait_rays();
    check_idle(1);
  endtask

  // ==========================================================================
  // Run: invalidation between frames
  // ==========================================================================

  task automatic run_invalidate();
    int          count;
    int          chosen [$];
    bit          picked [4096];
    int          differ;
    int          changed;
    logic [31:0] value;
    logic [LINE_BITS-1:0] old_lines [$];
    localparam int FRAME = 400;
    localparam int SECOND = 2048;

    void'(load_nodes("workload", 0));
    count = load_rays("workload", 0, 0, 1, 0);

    // Lines that differ in the second frame
    for (int i = 0; i < 8192; i++)
      file_lines[i] = '1;
    if (!file_exists("tests/cases/frame2_nodes.hex"))
      fail("cannot read tests/cases/frame2_nodes.hex");
    else
      $readmemh("tests/cases/frame2_nodes.hex", file_lines);
    for (int i = 0; i < 8192 && file_lines[i] !== '1; i++)
      if (!node_lines.exists(PTR_BITS'(i)) || node_lines[PTR_BITS'(i)] != file_lines[i]) begin
        frame_switch_ptrs.push_back(PTR_BITS'(i));
        frame_switch_lines.push_back(file_lines[i]);
        old_lines.push_back(node_line(PTR_BITS'(i)));
      end
    changed = frame_switch_ptrs.size();
    if (changed == 0)
      fail("invalidate: the second frame changes no node");

    // Second frame's expected words from the changed memory
    for (int i = 0; i < changed; i++)
      node_lines[frame_switch_ptrs[i]] = frame_switch_lines[i];
    void'(load_rays("frame2", 0, SECOND, 2, count));
    for (int i = 0; i < changed; i++)
      node_lines[frame_switch_ptrs[i]] = old_lines[i];

    // Rays that visit a changed node first, then others
    for (int id = 0; id < count && chosen.size() < FRAME; id++)
      for (int i = 0; i < changed; i++)
        if (visits_node(id, frame_switch_ptrs[i]) || visits_node(SECOND + id, frame_switch_ptrs[i])) begin
          chosen.push_back(id);
          break;
        end
    foreach (chosen[i])
      picked[chosen[i]] = 1;
    for (int id = 0; id < count && chosen.size() < FRAME; id++)
      if (!picked[id])
        chosen.push_back(id);
    differ = 0;
    foreach (chosen[i])
      if (expect_word[chosen[i]][79:16] != expect_word[SECOND + chosen[i]][79:16])
        differ++;
    note($sformatf("invalidate: %0d changed lines, %0d of %0d rays change their result",
                   changed, differ, chosen.size()));
    if (differ == 0)
      fail("invalidate: no chosen ray sees the changed node");

    cycle_limit = 300000;
    start_design();
    foreach (chosen[i])
      queue_ray(chosen[i]);

    // A ray still in the ray-in register may enter after the clear and see
    // either frame, so the write waits until every ray has been dispatched.
    while (source_queue.size() != 0)
      @(posedge core_clk);
    foreach (chosen[i])
      while (visit_done[chosen[i]] == 0)
        @(posedge core_clk);
    note($sformatf("invalidate requested with %0d rays inside", rays_pending));
    csr_write_register(REG_CTRL, 32'h3);
    csr_read(REG_STATUS, value);
    if (value[2:1] != 2'b01)
      fail($sformatf("invalidate: STATUS %h just after the request, expected busy with intake closed", value));
    frame_switch_to = 2;
    foreach (chosen[i])
      queue_ray(SECOND + chosen[i]);
    wait_rays();
    if (frame_switch_cycle < 0)
      fail("invalidate: the second frame never entered");
    value = 32'h2;
    while (value[1])
      csr_read(REG_STATUS, value);

    // Once more from idle, then rays into the cold cache
    csr_write_register(REG_CTRL, 32'h3);
    value = 32'h2;
    while (value[1])
      csr_read(REG_STATUS, value);
    for (int i = 0; i < 64; i++) begin
      add_ray(with_id(ray_word[SECOND + chosen[i]], 2 * SECOND + i), 2);
      queue_ray(2 * SECOND + i);
    end
    wait_rays();
    check_idle(1);
  endtask

  // ==========================================================================
  // Run: invalidation against every slot
  // ==========================================================================

  // Ray out is held throughout. Each slot of each slice in turn holds the
  // only ray still traversing, which an invalidation must wait for. The
  // finished rays then leave one at a time, so that each slot in turn sits
  // in its slice's ray-out register, which an invalidation must not wait for.
  localparam logic [PTR_BITS-1:0] INVALIDATE_ROOT = 28'h2f000;

  task automatic run_invalidate_slots();
    int     id;
    longint start;

    leaf_root(28'h7400, 28'h620000);
    memory_latency = 8;
    sink_ready_percent = 0;
    cycle_limit = 200000;
    start_design();

    // Every slot fills, and one finished ray waits in the ray-out register
    for (int n = 0; n < NUM_SLICES * NUM_SLOTS + 1; n++) begin
      for (int s = 0; s < NUM_SLICES; s++)
        box_hold[s] = 1;
      id = root_ray(28'h7400);
      queue_ray(id);
      while (!ray_busy[id])
        @(posedge core_clk);
      csr_write_register(REG_CTRL, 32'h3);
      for (int k = 0; k < 30 && ray_in_ready !== 1'b1; k++)
        @(posedge core_clk);
      if (ray_in_ready === 1'b1)
        fail($sformatf("invalidate: intake reopened while slot %0d of slice %0d waited for its box-test result",
                       ray_slot[id], ray_slice[id]));
      for (int s = 0; s < NUM_SLICES; s++)
        box_hold[s] = 0;
      start = cycle;
      while (ray_in_ready !== 1'b1 && cycle - start < 1000)
        @(posedge core_clk);
      if (ray_in_ready !== 1'b1)
        fail($sformatf("invalidate: intake still closed %0d cycles after the last ray finished", cycle - start));
    end

    // One transfer at a time
    for (int n = 0; n < NUM_SLICES * NUM_SLOTS + 1; n++) begin
      sink_allow = 1;
      while (sink_allow != 0)
        @(posedge core_clk);
      cycles(12);
      csr_write_register(REG_CTRL, 32'h3);
      start = cycle;
      while (ray_in_ready !== 1'b1 && cycle - start < 60)
        @(posedge core_clk);
      if (ray_in_ready !== 1'b1)
        fail($sformatf("invalidate: still running %0d cycles after the request while finished rays waited for ray out (transfer %0d)",
                       cycle - start, n));
    end
    sink_ready_percent = 100;
    memory_latency = MEMORY_LATENCY;

    // Invalidation whose request reaches the core while the near and pop
    // reads of a released ray pass the relay registers. Intake must stay
    // closed until the ray's last result is in.
    latency_scene(INVALIDATE_ROOT, INVALIDATE_ROOT + 1, INVALIDATE_ROOT + 2);
    for (int offset = 0; offset < 48; offset += 2) begin
      logic [31:0] ignored;
      run_one(latency_ray(0.5, 100.0, INVALIDATE_ROOT));
      for (int s = 0; s < NUM_SLICES; s++)
        box_hold[s] = 1;
      id = latency_ray(0.5, 100.0, INVALIDATE_ROOT);
      queue_ray(id);
      while (visit_done[id] == 0)
        @(posedge core_clk);
      cycles(12);
      csr_begin(1, REG_CTRL, 32'h3);
      cycles(offset);
      @(negedge core_clk);
      for (int s = 0; s < NUM_SLICES; s++)
        box_hold[s] = 0;
      csr_finish(ignored);
      start = cycle;
      while (ray_in_ready !== 1'b1 && cycle - start < 1000)
        @(posedge core_clk);
      if (ray_in_ready !== 1'b1)
        fail($sformatf("invalidate: intake still closed %0d cycles after the request (offset %0d)",
                       cycle - start, offset));
      else if (visit_done[id] != visit_count[id] || ray_busy[id])
        fail($sformatf("invalidate: intake reopened with ray %0d at visit %0d of %0d (offset %0d)",
                       id, visit_done[id], visit_count[id], offset));
      wait_rays();
    end
    check_idle(1);
  endtask

  // ==========================================================================
  // Run: memory and ray-out backpressure
  // ==========================================================================

  task automatic run_backpressure();
    int count;
    int held;
    void'(load_nodes("workload", 0));
    count = load_rays("workload", 0, 0, 1, 0);
    memory_ready_mode = READY_ONE_IN_EIGHT;
    memory_jitter = 30;
    sink_ready_percent = 30;
    box_jitter = 12;
    cycle_limit = 300000;
    start_design();

    // Every fifth ray, so that the rays spread over the frame and miss often
    for (int id = 0; id < count; id += 5)
      queue_ray(id);

    // Ray out held off until every slot is done
    while (rays_completed < 40)
      @(posedge core_clk);
    sink_ready_percent = 0;
    cycles(6000);
    held = rays_pending - source_queue.size();
    note($sformatf("ray out held for 6000 cycles: %0d rays inside, %0d still queued", held, source_queue.size()));
    if (held < NUM_SLICES * NUM_SLOTS)
      fail($sformatf("backpressure: only %0d rays taken in while ray out was held, the slots hold %0d",
                     held, NUM_SLICES * NUM_SLOTS));
    sink_ready_percent = 30;
    wait_rays();

    // Done rays and the slice choice, in turn
    next_id = count;
    drain_in_turn(240);
    slices_in_turn(16);
    check_idle(1);
  endtask

  // ==========================================================================
  // Run: register map, counters and throttle
  // ==========================================================================

  task automatic run_registers();
    int          first;
    logic [31:0] value;
    logic [31:0] seen;
    logic [7:0]  unmapped [6];
    int          polls;
    logic [31:0] after;
    logic [31:0] issued_before [NUM_SLICES];
    logic [31:0] issued_after  [NUM_SLICES];
    int          measured;
    longint      issued_free;
    int          free_spans;

    void'(build_tree(61, 6, 28'ha000, 1, 28'h100000, 0.5, 1.0));
    void'(build_tree(62, 4, 28'hc000, 256, 28'h200000, 0.8, 1.0));
    void'(build_tree(63, 10, 28'h10000, 4, 28'h300000, 0.3, 0.8));
    cycle_limit = 300000;
    start_design();

    // Reset values
    expect_register(REG_CTRL, 32'h1, "CTRL");
    expect_register(REG_STATUS, 32'h5, "STATUS");
    expect_register(REG_PF_SHARE, 32'd32, "PF_SHARE");
    expect_register(REG_PF_WINDOW, 32'd1024, "PF_WINDOW");
    expect_register(REG_THROTTLED, 32'h0, "THROTTLED");
    for (int i = 0; i < 4; i++) begin
      expect_register(REG_DISPATCHES + 8'(4 * i), 0, "DISPATCHES");
      expect_register(REG_RAYS_DONE + 8'(4 * i), 0, "RAYS_DONE");
      expect_register(REG_PF_ISSUED + 8'(4 * i), 0, "PF_ISSUED");
      expect_register(REG_PF_UNUSED + 8'(4 * i), 0, "PF_UNUSED");
      expect_register(REG_BANK_HITS + 8'(4 * i), 0, "BANK_HITS");
      expect_register(REG_BANK_MISSES + 8'(4 * i), 0, "BANK_MISSES");
      expect_register(REG_BANK_INSTALL + 8'(4 * i), 0, "BANK_INSTALLS");
    end
    unmapped = '{8'h14, 8'h18, 8'h1c, 8'h90, 8'hc0, 8'hfc};
    foreach (unmapped[i])
      expect_register(unmapped[i], 0, "unmapped");

    // Writes, read-only and unmapped addresses
    csr_write_register(REG_PF_SHARE, 32'ha5);
    expect_register(REG_PF_SHARE, 32'ha5, "PF_SHARE");
    csr_write_register(REG_PF_WINDOW, 32'h1234);
    expect_register(REG_PF_WINDOW, 32'h1234, "PF_WINDOW");
    csr_write_register(REG_CTRL, 32'h0);
    expect_register(REG_CTRL, 32'h0, "CTRL with speculation off");
    csr_write_register(REG_STATUS, 32'hffff_ffff);
    csr_write_register(REG_THROTTLED, 32'hffff_ffff);
    csr_write_register(REG_DISPATCHES, 32'hffff_ffff);
    csr_write_register(REG_BANK_HITS + 8'd12, 32'hffff_ffff);
    foreach (unmapped[i])
      csr_write_register(unmapped[i], 32'hffff_ffff);
    expect_register(REG_STATUS, 32'h5, "STATUS after a write");
    expect_register(REG_THROTTLED, 32'h0, "THROTTLED after a write");
    expect_register(REG_DISPATCHES, 32'h0, "DISPATCHES[0] after a write");
    expect_register(REG_BANK_HITS + 8'd12, 32'h0, "BANK_HITS[3] after a write");
    foreach (unmapped[i])
      expect_register(unmapped[i], 0, "unmapped after a write");
    expect_register(REG_PF_SHARE, 32'ha5, "PF_SHARE after other writes");
    expect_register(REG_PF_WINDOW, 32'h1234, "PF_WINDOW after other writes");
    expect_register(REG_CTRL, 32'h0, "CTRL after other writes");

    // Unused bits read 0
    csr_write_register(REG_PF_SHARE, 32'hffff_ff5a);
    expect_register(REG_PF_SHARE, 32'h5a, "PF_SHARE unused bits");
    csr_write_register(REG_PF_WINDOW, 32'hffff_0040);
    expect_register(REG_PF_WINDOW, 32'h40, "PF_WINDOW unused bits");
    csr_write_register(REG_CTRL, 32'hffff_fff9);
    expect_register(REG_CTRL, 32'h1, "CTRL unused bits");
    csr_write_register(REG_CTRL, 32'h0);

    // Counters with speculation off
    first = scene_rays(161, 28'ha000, 300, 1);
    queue_range(first, 300);
    check_idle(0);

    // Clear
    csr_write_register(REG_CTRL, 32'h4);
    expect_register(REG_CTRL, 32'h0, "CTRL after CLEAR_COUNTERS");
    clear_counts();
    for (int i = 0; i < 4; i++) begin
      expect_register(REG_DISPATCHES + 8'(4 * i), 0, "DISPATCHES after clear");
      expect_register(REG_RAYS_DONE + 8'(4 * i), 0, "RAYS_DONE after clear");
      expect_register(REG_BANK_HITS + 8'(4 * i), 0, "BANK_HITS after clear");
      expect_register(REG_BANK_MISSES + 8'(4 * i), 0, "BANK_MISSES after clear");
      expect_register(REG_BANK_INSTALL + 8'(4 * i), 0, "BANK_INSTALLS after clear");
    end

    // Throttle: lines of one set evict each other's prefetches
    csr_write_register(REG_PF_SHARE, 32'h0);
    csr_write_register(REG_PF_WINDOW, 32'd256);
    csr_write_register(REG_CTRL, 32'h1);
    first = scene_rays(162, 28'hc000, 160, 1);
    seen = 0;
    polls = 0;

    // Small batches leave the request registers free for prefetch probes
    for (int batch = 0; batch < 40; batch++) begin
      queue_range(first + 4 * batch, 4);
      while (rays_pending > 0) begin
        csr_read(REG_THROTTLED, value);
        seen |= value;
        polls++;
      end
    end
    note($sformatf("throttle: slices %b seen throttled over %0d reads", seen[3:0], polls));
    if (seen == 0)
      fail("throttle: THROTTLED never read non-zero with PF_SHARE 0 and evicted prefetches");
    if (seen[31:4] != 0)
      fail($sformatf("throttle: THROTTLED read %h, bits above slice 3", seen));
    value = 0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      logic [31:0] unused;
      csr_read(REG_PF_UNUSED + 8'(4 * s), unused);
      value += unused;
    end
    if (value == 0)
      fail("throttle: no unused prefetch counted in the same-set scene");
    check_idle(1);

    // Quiet windows end the throttle
    cycles(3 * 256);
    expect_register(REG_THROTTLED, 32'h0, "THROTTLED after idle windows");

    // A slice throttled at two reads is throttled between them, since a
    // window is longer than the gap, and issues no prefetch then. Lines
    // allocated before the window are issued or dropped within 64 cycles.
    csr_write_register(REG_PF_WINDOW, 32'd8192);
    first = scene_rays(163, 28'h10000, 1000, 1);
    source_gap_percent = 97;
    queue_range(first, 1000);
    measured = 0;
    issued_free = 0;
    free_spans = 0;
    while (rays_pending > 0) begin
      csr_read(REG_THROTTLED, value);
      cycles(100);
      for (int s = 0; s < NUM_SLICES; s++)
        csr_read(REG_PF_ISSUED + 8'(4 * s), issued_before[s]);
      cycles(1500);
      for (int s = 0; s < NUM_SLICES; s++)
        csr_read(REG_PF_ISSUED + 8'(4 * s), issued_after[s]);
      csr_read(REG_THROTTLED, after);
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (value[s] && after[s]) begin
          measured++;
          if (issued_after[s] != issued_before[s])
            fail($sformatf("throttle: slice %0d issued %0d prefetches while throttled", s,
                           issued_after[s] - issued_before[s]));
        end else if (!value[s] && !after[s]) begin
          issued_free += issued_after[s] - issued_before[s];
          free_spans++;
        end
      end
    end
    source_gap_percent = 0;
    note($sformatf("throttle: %0d throttled spans checked, %0d prefetches issued in %0d free spans", measured,
                   issued_free, free_spans));
    if (measured == 0 || issued_free == 0)
      fail("throttle: no throttled span, or no prefetch in a free span, so the throttle's effect went unchecked");
  endtask

  // ==========================================================================
  // Run: register port across a core reset
  // ==========================================================================

  localparam real FAR_NS = 1.0e12;

  // Core reset from a set edge, so that it can fall anywhere in an access
  longint reset_edge = -1;
  int     reset_length = 8;
  bit     reset_over;
  real    reset_fall_ns = FAR_NS;
  real    reset_rise_ns = FAR_NS;

  always @(posedge core_clk) begin
    if (cycle == reset_edge) begin
      reset_edge = -1;
      #(period_ns * 0.3);
      core_rst_n = 1'b0;
      reset_fall_ns = $realtime;
      clear_counts();
      repeat (reset_length) @(posedge core_clk);
      #(period_ns * 0.3);
      core_rst_n = 1'b1;
      reset_rise_ns = $realtime;
      reset_over = 1;
    end
  end

  logic [31:0] known_value [logic [7:0]];

  function automatic logic [31:0] reset_value(logic [7:0] addr);
    case (addr)
      REG_CTRL:      return 32'h1;
      REG_PF_SHARE:  return 32'd32;
      REG_PF_WINDOW: return 32'd1024;
      default:       return 32'd0;
    endcase
  endfunction

  function automatic void reset_known();
    known_value[REG_CTRL]      = reset_value(REG_CTRL);
    known_value[REG_PF_SHARE]  = reset_value(REG_PF_SHARE);
    known_value[REG_PF_WINDOW] = reset_value(REG_PF_WINDOW);
  endfunction

  // A value of the field that differs from its reset value and its last one
  function automatic logic [31:0] fresh_value(logic [7:0] addr);
    logic [31:0] value;
    do begin
      value = 32'(random_next());
      value = (addr == REG_PF_SHARE) ? {24'd0, value[7:0]} : {16'd0, value[15:0]};
    end while (value < 16 || value == reset_value(addr) || value == known_value[addr]);
    return value;
  endfunction

  localparam real CSR_NOMINAL_NS = 10.0;

  task automatic set_csr_period(real period);
    @(posedge csr_clk);
    csr_period_ns = period;
    repeat (3) @(posedge csr_clk);
  endtask

  task automatic set_csr_ratio(real ratio);
    set_csr_period(ratio * period_ns);
  endtask

  // csr_clk is stopped low and restarted so that its rising edges follow a
  // core_clk rising edge by phase core periods. It may stop only while
  // csr_req and csr_ack are low.
  task automatic set_csr_phase(real phase);
    real delay;
    csr_clk_hold = 1;
    @(negedge csr_clk);
    @(posedge core_clk);
    delay = phase * period_ns - csr_period_ns / 2.0;
    while (delay < 0.0)
      delay += period_ns;
    #(delay);
    csr_clk_hold = 0;
    repeat (3) @(posedge csr_clk);
  endtask

  // A read gives the value of one core cycle between its request and its
  // acknowledge, so a window that meets the reset may give either side's value
  function automatic void check_read(logic [31:0] value, logic [31:0] old_value, logic [31:0] new_value,
                                     string what, string where);
    bit    early;
    bit    late;
    string expected;
    early = csr_ack_ns < reset_fall_ns;
    late  = csr_request_ns > reset_rise_ns;
    if (early)
      expected = $sformatf("%h", old_value);
    else if (late)
      expected = $sformatf("%h", new_value);
    else
      expected = $sformatf("%h or %h", old_value, new_value);
    if ((early && value !== old_value) || (late && value !== new_value) ||
        (!early && !late && value !== old_value && value !== new_value))
      fail($sformatf("register port %s: %s read %h, expected %s (request %0.3f ns, acknowledge %0.3f ns, core reset %0.3f to %0.3f ns)",
                     where, what, value, expected, csr_request_ns, csr_ack_ns, reset_fall_ns, reset_rise_ns));
  endfunction

  task automatic read_checked(logic [7:0] addr, logic [31:0] old_value, logic [31:0] new_value,
                              string what, string where);
    logic [31:0] value;
    csr_read(addr, value);
    check_read(value, old_value, new_value, what, where);
  endtask

  function automatic string register_name(logic [7:0] addr);
    case (addr)
      REG_CTRL:      return "CTRL";
      REG_PF_SHARE:  return "PF_SHARE";
      REG_PF_WINDOW: return "PF_WINDOW";
      default:       return $sformatf("%h", addr);
    endcase
  endfunction

  // One access to target with a core reset from the given edge after its
  // request is seen, then reads of the other registers, a write and its
  // read-back, and the target again.
  //
  // The access that is pending across the reset is accepted as follows. A
  // read may return the target's value from before the reset or its reset
  // value. After a write the target may hold the written value or its reset
  // value, since the write may have been performed before the reset only, or
  // again after it. Which one is free, but it must not change again once the
  // port has acknowledged a later access.
  task automatic port_reset_trial(bit write, logic [7:0] target, logic [7:0] other, int offset,
                                  bit prewrite, string where);
    logic [31:0] value;
    logic [31:0] fresh;
    logic [31:0] target_before;
    logic [31:0] other_before;
    logic [31:0] ctrl_before;
    real         access_request_ns;
    real         access_ack_ns;
    real         access_done_ns;
    bit          written_only;
    bit          reset_only;
    string       name;
    string       kind;

    name = register_name(target);
    kind = write ? "write" : "read";
    fresh = fresh_value(target);
    if (prewrite && !write) begin
      csr_write_register(target, fresh);
      known_value[target] = fresh;
    end
    target_before = known_value[target];
    other_before  = known_value[other];
    ctrl_before   = known_value[REG_CTRL];
    reset_fall_ns = FAR_NS;
    reset_rise_ns = FAR_NS;
    reset_over    = 0;

    // Access and reset
    csr_begin(write, target, fresh);
    while (csr_req !== 1'b1)
      @(posedge core_clk);
    reset_edge = cycle + 1 + offset;
    csr_finish(value);
    access_request_ns = csr_request_ns;
    access_ack_ns     = csr_ack_ns;
    access_done_ns    = $realtime;
    if (!write)
      check_read(value, target_before, reset_value(target), {name, ", the access across the reset"}, where);

    // Next accesses at once, while the reset may still be on
    read_checked(other, other_before, reset_value(other), register_name(other), where);
    read_checked(REG_CTRL, ctrl_before, reset_value(REG_CTRL), "CTRL", where);
    while (!reset_over)
      @(posedge core_clk);
    reset_known();

    // The target after the reset
    csr_read(target, value);
    written_only = access_request_ns > reset_rise_ns;
    reset_only   = !write || access_done_ns < reset_fall_ns;
    if ((written_only && value !== fresh) || (reset_only && value !== reset_value(target)) ||
        (!written_only && !reset_only && value !== fresh && value !== reset_value(target)))
      fail($sformatf("register port %s: %s read %h after the reset, expected %s (%s request %0.3f ns, acknowledge %0.3f ns, core reset %0.3f to %0.3f ns)",
                     where, name, value,
                     written_only ? $sformatf("%h", fresh) :
                     reset_only   ? $sformatf("%h", reset_value(target)) :
                                    $sformatf("%h or %h", fresh, reset_value(target)),
                     kind, access_request_ns, access_ack_ns, reset_fall_ns, reset_rise_ns));
    else
      known_value[target] = value;

    // Write and read-back, then every register once more
    fresh = fresh_value(other);
    csr_write_register(other, fresh);
    known_value[other] = fresh;
    expect_register(other, fresh, $sformatf("%s written after the reset, %s", register_name(other), where));
    expect_register(REG_CTRL, known_value[REG_CTRL], $sformatf("CTRL at the end, %s", where));
    expect_register(target, known_value[target], $sformatf("%s at the end, %s", name, where));
  endtask

  task automatic run_csr_core_reset();
    real         ratios [3];
    logic [31:0] value;
    int          span;
    int          trials;
    logic [7:0]  target;
    logic [7:0]  other;
    string       kind;

    cycle_limit = 200000;
    random_seed(26);
    start_design();
    reset_known();

    // The read of PF_WINDOW whose acknowledge rises inside the reset, with a
    // read of 0x02 on the pins after it, then a read of PF_SHARE
    set_csr_ratio(3.0);
    csr_scramble   = SCRAMBLE_FIXED;
    csr_junk_write = 0;
    csr_junk_addr  = 8'h02;
    csr_junk_wdata = 32'd0;
    for (int offset = 6; offset < 12; offset++)
      port_reset_trial(0, REG_PF_WINDOW, REG_PF_SHARE, offset, 0,
                       $sformatf("ratio 3.00, read at edge %0d, read of 02 after it", offset));

    // Every edge of a read and of a write, at three clock ratios
    csr_scramble = SCRAMBLE_RANDOM;
    ratios = '{3.0, 3.37, 5.0};
    trials = 0;
    foreach (ratios[r]) begin
      set_csr_ratio(ratios[r]);
      csr_read(REG_STATUS, value);
      span = int'(($realtime - csr_request_ns) / period_ns) + 4;
      note($sformatf("register port at ratio %0.2f: reset swept over %0d edges", ratios[r], span));
      for (int offset = 0; offset < span; offset++)
        for (int write = 0; write < 2; write++) begin
          target = ((offset + write) % 2 == 0) ? REG_PF_WINDOW : REG_PF_SHARE;
          other  = (target == REG_PF_WINDOW) ? REG_PF_SHARE : REG_PF_WINDOW;
          kind = write ? "write" : "read";
          port_reset_trial(write[0], target, other, offset, 1,
                           $sformatf("ratio %0.2f, %s at edge %0d", ratios[r], kind, offset));
          trials++;
        end
    end
    csr_scramble = SCRAMBLE_OFF;
    set_csr_period(CSR_NOMINAL_NS);
    note($sformatf("register port: %0d core resets inside an access", trials));
    expect_register(REG_STATUS, 32'h5, "STATUS at the end");
  endtask

  // ==========================================================================
  // Run: read capture across a core reset
  // ==========================================================================

  // A read of target, written to a fresh value first, with a core reset from
  // the given edge after its request is seen. The next read starts at once,
  // so it can meet the reset as well, and the target is read again after the
  // reset when that read began before the reset had ended.
  task automatic capture_trial(logic [7:0] target, int offset, string where);
    logic [31:0] fresh;
    logic [31:0] value;
    longint      faults;
    string       name;

    name = register_name(target);
    faults = capture_faults;
    fresh = fresh_value(target);
    csr_write_register(target, fresh);
    known_value[target] = fresh;
    reset_fall_ns = FAR_NS;
    reset_rise_ns = FAR_NS;
    reset_over    = 0;

    // Read and reset
    csr_begin(0, target, 32'd0);
    while (csr_req !== 1'b1)
      @(posedge core_clk);
    reset_edge = cycle + 1 + offset;
    csr_finish(value);
    check_read(value, fresh, reset_value(target), {name, ", the read across the reset"}, where);

    // Recovery
    read_checked(target, fresh, reset_value(target), {name, ", the next read"}, where);
    while (!reset_over)
      @(posedge core_clk);
    reset_known();
    if (csr_request_ns < reset_rise_ns)
      expect_register(target, reset_value(target), $sformatf("%s after the reset, %s", name, where));
    if (capture_faults != faults)
      note($sformatf("capture window failed at %s (core reset %0.3f to %0.3f ns)", where, reset_fall_ns,
                     reset_rise_ns));
  endtask

  task automatic run_csr_read_capture();
    real         ratios [9];
    real         phases [9];
    logic [31:0] value;
    logic [31:0] fresh;
    int          span;
    int          trials;
    logic [7:0]  target;
    string       where;

    cycle_limit = 300000;
    random_seed(30);
    start_design();
    reset_known();
    clear_capture();
    csr_scramble = SCRAMBLE_RANDOM;

    // Every edge of a read, with csr_clk from 3 to 10 core periods at a set
    // phase to core_clk. At 8.5 (the rated clocks) the phase repeats every
    // other csr_clk edge, so three phases spread over half a core period.
    ratios = '{3.0, 3.61, 4.83, 6.0, 7.29, 8.5, 8.5, 8.5, 10.0};
    phases = '{0.0, 0.4, 0.75, 0.5, 0.9, 0.005, 0.17, 0.34, 0.3};
    trials = 0;
    foreach (ratios[r]) begin
      set_csr_ratio(ratios[r]);
      set_csr_phase(phases[r]);
      csr_read(REG_STATUS, value);
      span = int'(($realtime - csr_request_ns) / period_ns) + 4;
      note($sformatf("read capture at ratio %0.2f, phase %0.3f: reset swept over %0d edges", ratios[r], phases[r],
                     span));
      for (int offset = 0; offset < span; offset++) begin
        target = (offset % 2 == 0) ? REG_PF_WINDOW : REG_PF_SHARE;
        capture_trial(target, offset, $sformatf("ratio %0.2f, phase %0.3f, read at edge %0d", ratios[r],
                                                phases[r], offset));
        trials++;
      end

      // Both registers written and read back after the sweep
      where = $sformatf("after the sweep at ratio %0.2f, phase %0.3f", ratios[r], phases[r]);
      foreach (known_value[addr]) begin
        if (addr == REG_CTRL)
          continue;
        fresh = fresh_value(addr);
        csr_write_register(addr, fresh);
        known_value[addr] = fresh;
      end
      foreach (known_value[addr])
        expect_register(addr, known_value[addr], $sformatf("%s %s", register_name(addr), where));
    end
    csr_scramble = SCRAMBLE_OFF;
    set_csr_period(CSR_NOMINAL_NS);
    expect_register(REG_STATUS, 32'h5, "STATUS at the end");
    note($sformatf("read capture: %0d core resets inside a read", trials));

    // The window check must have seen every read that the port acknowledged
    if (capture_core_edges == 0)
      note("capture window: no checker is bound in this build (sign-off's bench or a netlist), so the window was not checked");
    else if (capture_loads == 0 || capture_reads < csr_read_acks)
      fail($sformatf("capture window: the check saw %0d read_hold loads and %0d read captures for %0d reads acknowledged, so it is not bound to the port",
                     capture_loads, capture_reads, csr_read_acks));
    else
      note($sformatf("capture window: %0d read captures, %0d read_hold loads, %0d inside one core_clk period, closest %0.0f ps",
                     capture_reads, capture_loads, capture_faults, capture_closest_ns * 1000.0));
  endtask

  // ==========================================================================
  // Run: STATUS.IDLE around ray traffic
  // ==========================================================================

  real         status_request [$];
  real         status_ack     [$];
  logic [31:0] status_value   [$];

  task automatic read_status();
    logic [31:0] value;
    csr_read(REG_STATUS, value);
    status_request.push_back(csr_request_ns);
    status_ack.push_back(csr_ack_ns);
    status_value.push_back(value);
  endtask

  // Rays were inside from busy_from to busy_to (transfer edges), done rays
  // waiting in their slots included. IDLE must read 0 when every core cycle
  // of a read's window lies in that span, and 1 when the window lies wholly
  // before it on an idle block. A window that meets either end may give
  // either value, and one that holds the first transfer and reads 1 is
  // counted.
  int status_busy_reads;
  int status_idle_reads;
  int status_edge_ones;

  task automatic judge_status(real busy_from, real busy_to, bit idle_before, string where);
    for (int i = 0; i < status_value.size(); i++) begin
      if (status_value[i][31:1] != 31'b10)
        fail($sformatf("status %s: STATUS read %h, expected intake open and no invalidation", where,
                       status_value[i]));
      if (status_request[i] >= busy_from + period_ns && status_ack[i] <= busy_to - period_ns) begin
        status_busy_reads++;
        if (status_value[i][0])
          fail($sformatf("status %s: IDLE read 1 with rays inside (request %0.3f ns, acknowledge %0.3f ns, rays inside from %0.3f to %0.3f ns)",
                         where, status_request[i], status_ack[i], busy_from, busy_to));
      end else if (idle_before && status_ack[i] <= busy_from - period_ns) begin
        status_idle_reads++;
        if (!status_value[i][0])
          fail($sformatf("status %s: IDLE read 0 on an idle block (request %0.3f ns, acknowledge %0.3f ns, first ray in at %0.3f ns)",
                         where, status_request[i], status_ack[i], busy_from));
      end else if (status_value[i][0] && status_ack[i] > busy_from && status_request[i] < busy_from + period_ns) begin
        status_edge_ones++;
      end
    end
    status_request.delete();
    status_ack.delete();
    status_value.delete();
  endtask

  // IDLE must rise once the last ray has left and memory is quiet
  task automatic expect_idle_status(string where);
    logic [31:0] value;
    int          reads;
    while (memory_outstanding != 0)
      @(posedge core_clk);
    reads = 0;
    do begin
      csr_read(REG_STATUS, value);
      reads++;
    end while (value[0] !== 1'b1 && reads < 8);
    if (value !== 32'h5)
      fail($sformatf("status %s: STATUS read %h %0d reads after the last ray left, expected 5", where,
                     value, reads));
  endtask

  localparam logic [PTR_BITS-1:0] IDLE_ROOT = 28'h7c00;

  // First read of a series, begun lead edges before the event under test
  task automatic status_lead(int lead);
    csr_begin(0, REG_STATUS, 32'd0);
    cycles(lead);
  endtask

  task automatic status_lead_finish();
    logic [31:0] value;
    csr_finish(value);
    status_request.push_back(csr_request_ns);
    status_ack.push_back(csr_ack_ns);
    status_value.push_back(value);
  endtask

  // One ray into an idle block, offered lead edges after the first of the
  // reads, which run back to back until it has left
  task automatic idle_ray(logic [PTR_BITS-1:0] root, int lead, string where);
    int id;
    id = root_ray(root);
    status_lead(lead);
    queue_ray(id);
    status_lead_finish();
    while (rays_pending > 0)
      read_status();
    read_status();
    judge_status(ray_in_ns, ray_out_ns, 1, where);
    expect_idle_status(where);
  endtask

  // Finished rays held behind ray_out_ready, which rises lead edges after
  // the first of the reads; the reads run back to back through the drain
  task automatic held_drain(int count, int lead, string where);
    int first;
    first = next_id;
    for (int i = 0; i < count; i++)
      void'(root_ray(IDLE_ROOT));
    sink_ready_percent = 0;
    queue_range(first, count);
    while (source_queue.size() != 0)
      @(posedge core_clk);
    for (int i = 0; i < count; i++)
      while (visit_done[first + i] == 0 || ray_busy[first + i])
        @(posedge core_clk);
    cycles(30);
    status_busy_reads = 0;
    read_status();
    status_lead(lead);
    sink_ready_percent = 100;
    status_lead_finish();
    while (rays_pending > 0)
      read_status();
    judge_status(ray_in_ns, ray_out_ns, 0, where);
    if (status_busy_reads < 2)
      fail($sformatf("status %s: only %0d reads fell wholly inside the drain", where, status_busy_reads));
    expect_idle_status(where);
  endtask

  task automatic run_status_idle();
    int  span;
    int  counts [3];
    int  sweep_counts [2];
    real ratios [2];
    logic [31:0] value;
    cycle_limit = 200000;
    start_design();
    status_busy_reads = 0;
    status_idle_reads = 0;
    status_edge_ones  = 0;

    // A single ray, on a cached root and on cold roots, at every offset of
    // the read schedule
    leaf_root(IDLE_ROOT, 28'h640000);
    run_one(root_ray(IDLE_ROOT));
    set_csr_ratio(3.0);
    csr_read(REG_STATUS, value);
    span = int'((csr_ack_ns - csr_request_ns) / period_ns) + 4;
    for (int lead = 0; lead < 2 * span; lead++)
      idle_ray(IDLE_ROOT, lead, $sformatf("single ray, cached root, lead %0d", lead));
    for (int lead = 0; lead < 2 * span; lead++) begin
      leaf_root(IDLE_ROOT + PTR_BITS'(16 * (lead + 1)), 28'h650000 + PTR_BITS'(2 * lead));
      idle_ray(IDLE_ROOT + PTR_BITS'(16 * (lead + 1)), lead, $sformatf("single ray, cold root, lead %0d", lead));
    end
    note($sformatf("status: single rays judged on %0d reads with the ray inside and %0d before it", status_busy_reads,
                   status_idle_reads));
    note($sformatf("status: %0d reads of IDLE 1 had the ray's transfer inside their window (not judged)",
                   status_edge_ones));

    // Rays finished behind a low ray_out_ready, released at every offset of
    // the read schedule, then larger sets. At the nominal csr_clk a read
    // lasts about as long as the drain of 20 rays, so that sweep holds 40.
    ratios = '{3.0, CSR_NOMINAL_NS / period_ns};
    sweep_counts = '{20, 40};
    counts = '{63, 128, 200};
    foreach (ratios[r]) begin
      set_csr_ratio(ratios[r]);
      csr_read(REG_STATUS, value);
      span = int'((csr_ack_ns - csr_request_ns) / period_ns) + 4;
      for (int lead = 0; lead < span; lead++)
        held_drain(sweep_counts[r], lead, $sformatf("%0d rays held, ratio %0.2f, lead %0d", sweep_counts[r],
                                                    ratios[r], lead));
      foreach (counts[c])
        held_drain(counts[c], span / 2, $sformatf("%0d rays held, ratio %0.2f", counts[c], ratios[r]));
    end
    set_csr_period(CSR_NOMINAL_NS);
    check_idle(1);
  endtask

  // ==========================================================================
  // Start and run selection
  // ==========================================================================

  task automatic start_design();
    cycles(20);
    $asserton;
    #(period_ns * 0.3);
    csr_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    cycles(10);
  endtask

  // Both resets and a clean bench before the next test of a list. The
  // failures found so far are kept.
  task automatic restart_design();
    int failures;
    report_run();
    $assertoff;
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    csr_rst_n  = 1'b0;
    failures = fail_count;
    clear_tables();
    fail_count = failures;
    node_lines.delete();
    next_id = 0;
    csr_period_ns = 10.0;
    run_start = cycle;
    last_progress = cycle;
  endtask

  task automatic run_test(string name);
    test_name = name;
    note($sformatf("run %s", test_name));
    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "core_reset":   run_core_reset();
      "csr_reset":    run_csr_reset();
      "review_slice": run_review_slice();
      "review_cache": run_review_cache();
      "model_cases":  run_model_cases();
      "overflow":     run_overflow();
      "invalidate":   run_invalidate();
      "invalidate_slots": run_invalidate_slots();
      "backpressure": run_backpressure();
      "registers":    run_registers();
      "csr_core_reset": run_csr_core_reset();
      "csr_read_capture": run_csr_read_capture();
      "status_idle":  run_status_idle();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    string list;
    string names [$];
    int    from;
    core_rst_n = 1'b0;
    csr_rst_n  = 1'b0;
    // Gate-level runs start every flop at a random value, and a slice's own
    // reset follows the top's by two cycles, so the design's assertions are
    // checked from the end of the first reset on (start_design).
    $assertoff;
    cycle_limit = 100000;
    run_start = 0;
    clear_tables();
    if (!$value$plusargs("test=%s", list)) begin
      test_name = "none";
      fail("no +test given");
      finish_run();
    end

    // Sign-off takes at most twelve runs, so a run may list several tests,
    // separated by commas, which follow each other from their own resets
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list.getc(i) == ",") begin
        names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    foreach (names[i]) begin
      if (i > 0)
        restart_design();
      run_test(names[i]);
    end
    finish_run();
  end

endmodule
