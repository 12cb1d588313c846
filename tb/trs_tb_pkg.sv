// ----------------------------------------------------------------------------
// trs_tb_pkg.sv : testbench reference model and shared state
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

package trs_tb_pkg;

  import trs_pkg::*;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int MAX_RAYS       = 65536;
  localparam int MAX_VISITS     = 262144;
  localparam int VISIT_GUARD    = 4096;
  localparam int MEMORY_LATENCY = 60;
  localparam int BOX_LATENCY    = 8;
  localparam int FAIL_LIMIT     = 20;

  // Ray states kept by the scoreboard
  localparam int RAY_IDLE    = 0;
  localparam int RAY_QUEUED  = 1;
  localparam int RAY_INSIDE  = 2;
  localparam int RAY_OUT     = 3;
  localparam int RAY_DROPPED = 4;

  // Kinds of box result, by what the block must do next
  localparam int STEP_NEAR     = 0;
  localparam int STEP_SINGLE   = 1;
  localparam int STEP_POP      = 2;
  localparam int STEP_FINISH   = 3;
  localparam int STEP_OVERFLOW = 4;
  localparam int STEP_KINDS    = 5;
  localparam int LATENCY_BINS  = 33;

  // Memory ready patterns
  localparam int READY_ALWAYS       = 0;
  localparam int READY_ONE_IN_EIGHT = 1;

  typedef struct packed {
    logic [PTR_BITS-1:0] ptr;
    logic [31:0]         distance;
    logic [3:0]          depth;
  } visit_t;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int  fail_count;
  bit  stop_request;

  function automatic void fail(string text);
    fail_count++;
    if (fail_count <= FAIL_LIMIT)
      $display("BENCH FAIL %0.3f ns: %s", $realtime, text);
    if (fail_count == FAIL_LIMIT)
      $display("BENCH FAIL further failures not printed");
    if (fail_count >= 4 * FAIL_LIMIT)
      stop_request = 1;
  endfunction

  function automatic void note(string text);
    $display("note: %s", text);
  endfunction

  // ==========================================================================
  // Pseudo-random numbers
  // ==========================================================================

  // Scenes and pacing use their own generator, because gate-level runs
  // reseed $urandom and the bench must build the same cases there.
  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic void random_seed(longint unsigned seed);
    random_state = seed ^ 64'h9e37_79b9_7f4a_7c15;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic longint unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic real random_real(real low, real high);
    real unit;
    unit = real'(random_next() >> 11) / 9007199254740992.0;
    return low + (high - low) * unit;
  endfunction

  // ==========================================================================
  // IEEE single precision
  // ==========================================================================

  // Reals are doubles, and a double result rounded once more to single
  // precision is the correctly rounded single result for add and multiply.
  // The pure functions are kept out of line, since Verilator otherwise copies
  // them into every caller and the build takes minutes.
  function automatic real f32_real(logic [31:0] bits);
    /* verilator no_inline_task */
    logic [63:0] d;
    real         magnitude;
    if (bits[30:23] == 8'hff) begin
      d = {bits[31], 11'h7ff, bits[22:0], 29'd0};
      return $bitstoreal(d);
    end
    if (bits[30:23] == 8'h00) begin
      magnitude = real'(bits[22:0]) * $bitstoreal({1'b0, 11'd874, 52'd0});
      return bits[31] ? -magnitude : magnitude;
    end
    d = {bits[31], 11'(int'(bits[30:23]) + 896), bits[22:0], 29'd0};
    return $bitstoreal(d);
  endfunction

  function automatic logic [31:0] f32_round(real value);
    /* verilator no_inline_task */
    logic [63:0] d;
    logic [63:0] significand;
    logic [63:0] quotient;
    logic [63:0] remainder;
    logic [63:0] half;
    int          exponent;
    int          shift;
    logic [30:0] magnitude;
    d = $realtobits(value);
    if (d[62:52] == 11'h7ff)
      return {d[63], 8'hff, (d[51:0] != 0) ? 23'h400000 : 23'h0};
    if (d[62:52] == 11'h000)
      return {d[63], 31'd0};
    exponent = int'(d[62:52]) - 1023;
    if (exponent > 127)
      return {d[63], 8'hff, 23'd0};
    significand = {11'd0, 1'b1, d[51:0]};
    shift = (exponent >= -126) ? 29 : 29 + (-126 - exponent);
    if (shift >= 63)
      return {d[63], 31'd0};
    quotient  = significand >> shift;
    remainder = significand & ((64'd1 << shift) - 1);
    half      = 64'd1 << (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient = quotient + 1;
    if (exponent >= -126)
      magnitude = 31'(((exponent + 127) << 23) + int'(quotient) - (1 << 23));
    else
      magnitude = 31'(quotient);
    return {d[63], magnitude};
  endfunction

  function automatic logic [31:0] f32_sub(logic [31:0] a, logic [31:0] b);
    return f32_round(f32_real(a) - f32_real(b));
  endfunction

  function automatic logic [31:0] f32_mul(logic [31:0] a, logic [31:0] b);
    return f32_round(f32_real(a) * f32_real(b));
  endfunction

  // ==========================================================================
  // Box test
  // ==========================================================================

  // Geometry is {tmax, tmin, invdir, origin}, bounds {max zyx, min zyx}
  function automatic void box_test(input logic [255:0] geometry, input logic [191:0] bounds,
                                   output bit hit, output logic [31:0] entry);
    /* verilator no_inline_task */
    logic [31:0] near_limit;
    logic [31:0] far_limit;
    logic [31:0] t0;
    logic [31:0] t1;
    logic [31:0] low;
    logic [31:0] high;
    near_limit = geometry[223:192];
    far_limit  = geometry[255:224];
    for (int axis = 0; axis < 3; axis++) begin
      t0 = f32_mul(f32_sub(bounds[32*axis +: 32], geometry[32*axis +: 32]), geometry[96+32*axis +: 32]);
      t1 = f32_mul(f32_sub(bounds[96+32*axis +: 32], geometry[32*axis +: 32]), geometry[96+32*axis +: 32]);
      low  = (f32_real(t1) < f32_real(t0)) ? t1 : t0;
      high = (f32_real(t1) > f32_real(t0)) ? t1 : t0;

      // Strict compares keep the earlier value on a tie, so -0.0 never wins
      if (f32_real(low) > f32_real(near_limit))
        near_limit = low;
      if (f32_real(high) < f32_real(far_limit))
        far_limit = high;
    end
    hit   = f32_real(near_limit) <= f32_real(far_limit);
    entry = near_limit;
  endfunction

  typedef struct packed {
    logic [1:0]  hit;
    logic [1:0]  leaf;
    logic [63:0] t;
    logic [55:0] ptr;
  } box_result_t;

  function automatic box_result_t box_node(logic [255:0] geometry, logic [511:0] line);
    /* verilator no_inline_task */
    box_result_t result;
    bit          hit;
    logic [31:0] entry;
    for (int c = 0; c < 2; c++) begin
      box_test(geometry, line[CHILD_BITS*c +: 192], hit, entry);
      result.hit[c]         = hit;
      result.leaf[c]        = line[CHILD_BITS*c + CHILD_LEAF_BIT];
      result.t[32*c +: 32]  = entry;
      result.ptr[28*c +: 28] = line[CHILD_BITS*c + CHILD_PTR_LSB +: PTR_BITS];
    end
    return result;
  endfunction

  // What the block must do with a result at stack depth
  function automatic int step_kind(box_result_t result, logic [3:0] depth);
    logic [1:0] inner;
    inner = result.hit & ~result.leaf;
    if (inner == 2'b11)
      return (depth == STACK_DEPTH) ? STEP_OVERFLOW : STEP_NEAR;
    if (inner != 2'b00)
      return STEP_SINGLE;
    return (depth != 0) ? STEP_POP : STEP_FINISH;
  endfunction

  function automatic string step_name(int kind);
    case (kind)
      STEP_NEAR:     return "near child";
      STEP_SINGLE:   return "single child";
      STEP_POP:      return "pop";
      STEP_FINISH:   return "finish";
      default:       return "overflow";
    endcase
  endfunction

  // ==========================================================================
  // Node memory and rays
  // ==========================================================================

  logic [LINE_BITS-1:0] node_lines [logic [PTR_BITS-1:0]];

  logic [RAY_IN_BITS-1:0]  ray_word   [MAX_RAYS];
  logic [RAY_OUT_BITS-1:0] expect_word[MAX_RAYS];
  int                      ray_state  [MAX_RAYS];
  int                      ray_frame  [MAX_RAYS];
  int                      visit_first[MAX_RAYS];
  int                      visit_count[MAX_RAYS];
  int                      visit_done [MAX_RAYS];
  int                      ray_slice  [MAX_RAYS];
  int                      ray_slot   [MAX_RAYS];
  bit                      ray_busy   [MAX_RAYS];
  longint                  first_dispatch_edge [MAX_RAYS];

  visit_t visit_list[MAX_VISITS];
  int     visit_total;

  function automatic logic [LINE_BITS-1:0] node_line(logic [PTR_BITS-1:0] ptr);
    if (node_lines.exists(ptr))
      return node_lines[ptr];
    return '0;
  endfunction

  function automatic logic [RAY_IN_BITS-1:0] make_ray(int id, logic [PTR_BITS-1:0] root,
                                                      logic [31:0] tmax, logic [31:0] tmin,
                                                      logic [95:0] invdir, logic [95:0] origin);
    /* verilator no_inline_task */
    return {16'(id), root, tmax, tmin, invdir, origin};
  endfunction

  function automatic logic [RAY_IN_BITS-1:0] with_id(logic [RAY_IN_BITS-1:0] ray, int id);
    /* verilator no_inline_task */
    ray[299:284] = 16'(id);
    return ray;
  endfunction

  function automatic logic [RAY_OUT_BITS-1:0] out_with_id(logic [RAY_OUT_BITS-1:0] word, int id);
    word[15:0] = 16'(id);
    return word;
  endfunction

  function automatic string ray_text(logic [RAY_OUT_BITS-1:0] word);
    return $sformatf("id %0d hit %0d t %h leaf %h status %0d",
                     word[15:0], word[16], word[48:17], word[76:49], word[78:77]);
  endfunction

  // ==========================================================================
  // Reference traversal
  // ==========================================================================

  // Follows the traversal rules of the specification, section 2. With
  // record set, the visits are appended to the visit list of the ray.
  function automatic logic [RAY_OUT_BITS-1:0] trace_ray(logic [RAY_IN_BITS-1:0] ray, bit record);
    logic [PTR_BITS-1:0] node;
    logic [PTR_BITS-1:0] stack [STACK_DEPTH];
    logic [31:0]         distance;
    logic [PTR_BITS-1:0] leaf;
    logic [3:0]          depth;
    logic [1:0]          status;
    bit                  hit;
    box_result_t         result;
    int                  id;
    int                  near;
    int                  first;
    int                  c;
    int                  steps;
    logic [1:0]          inner;

    id     = int'(ray[299:284]);
    node   = ray[283:256];
    distance   = ray[255:224];
    hit    = 0;
    leaf   = '0;
    depth  = '0;
    status = STATUS_DONE;
    steps  = 0;
    if (record) begin
      visit_first[id] = visit_total;
      visit_count[id] = 0;
    end

    forever begin
      if (record) begin
        if (visit_total >= MAX_VISITS) begin
          fail("visit list full");
          break;
        end
        visit_list[visit_total].ptr      = node;
        visit_list[visit_total].distance = distance;
        visit_list[visit_total].depth    = depth;
        visit_total++;
        visit_count[id]++;
      end
      steps++;
      if (steps > VISIT_GUARD) begin
        fail($sformatf("reference traversal of ray %0d did not end", id));
        break;
      end
      result = box_node({distance, ray[223:0]}, node_line(node));

      // Leaf children, near first
      first = (result.t[63:32] < result.t[31:0]) ? 1 : 0;
      for (int k = 0; k < 2; k++) begin
        c = (k == 0) ? first : 1 - first;
        if (result.hit[c] && result.leaf[c])
          if (!hit || result.t[32*c +: 32] < distance) begin
            hit  = 1;
            distance = result.t[32*c +: 32];
            leaf = result.ptr[28*c +: 28];
          end
      end

      // Inner children
      inner = result.hit & ~result.leaf;
      if (inner == 2'b11) begin
        near = (result.t[63:32] < result.t[31:0]) ? 1 : 0;
        if (depth == STACK_DEPTH) begin
          status = STATUS_OVERFLOW;
          hit    = 0;
          break;
        end
        stack[depth[2:0]] = result.ptr[28*(1-near) +: 28];
        depth++;
        node = result.ptr[28*near +: 28];
      end else if (inner != 2'b00) begin
        node = inner[0] ? result.ptr[27:0] : result.ptr[55:28];
      end else if (depth != 0) begin
        depth--;
        node = stack[depth[2:0]];
      end else begin
        break;
      end
    end

    if (!hit)
      return {1'b0, status, 28'd0, 32'd0, 1'b0, 16'(id)};
    return {1'b0, status, leaf, distance, 1'b1, 16'(id)};
  endfunction

  function automatic bit visits_node(int id, logic [PTR_BITS-1:0] ptr);
    for (int v = visit_first[id]; v < visit_first[id] + visit_count[id]; v++)
      if (visit_list[v].ptr == ptr)
        return 1;
    return 0;
  endfunction

  // ==========================================================================
  // Scene building
  // ==========================================================================

  typedef real box_t [6];

  function automatic logic [CHILD_BITS-1:0] make_child(box_t box, logic [PTR_BITS-1:0] ptr, bit leaf);
    /* verilator no_inline_task */
    logic [CHILD_BITS-1:0] child;
    child = '0;
    for (int k = 0; k < 6; k++)
      child[32*k +: 32] = f32_round(box[k]);
    child[CHILD_PTR_LSB +: PTR_BITS] = ptr;
    child[CHILD_LEAF_BIT] = leaf;
    return child;
  endfunction

  function automatic logic [LINE_BITS-1:0] make_line(logic [CHILD_BITS-1:0] child0,
                                                     logic [CHILD_BITS-1:0] child1);
    /* verilator no_inline_task */
    return {64'd0, child1, child0};
  endfunction

  function automatic box_t make_box(real xmin, real ymin, real zmin, real xmax, real ymax, real zmax);
    /* verilator no_inline_task */
    box_t box;
    box = '{xmin, ymin, zmin, xmax, ymax, zmax};
    return box;
  endfunction

  // Leaf boxes of a grid in Morton order, so a complete tree over them is a
  // spatial hierarchy. Node k of the tree has children 2k+1 and 2k+2 and is
  // stored at base + k * stride.
  function automatic logic [PTR_BITS-1:0] build_tree(longint unsigned seed, int levels,
                                                     logic [PTR_BITS-1:0] base, int stride,
                                                     logic [PTR_BITS-1:0] leaf_base,
                                                     real fill_low, real fill_high);
    int    inner_count;
    int    leaf_count;
    int    cells;
    int    grid [3];
    box_t  boxes [];
    real   size;
    real   centre;
    real   half;

    random_seed(seed);
    inner_count = (1 << levels) - 1;
    leaf_count  = 1 << levels;
    cells = 1 << ((levels + 2) / 3);
    size  = 1.0 / real'(cells);
    boxes = new[inner_count + leaf_count];

    // Leaf boxes
    for (int j = 0; j < leaf_count; j++) begin
      grid = '{0, 0, 0};
      for (int b = 0; b < levels; b++)
        grid[b % 3] |= ((j >> b) & 1) << (b / 3);
      for (int axis = 0; axis < 3; axis++) begin
        centre = (real'(grid[axis]) + random_real(0.3, 0.7)) * size;
        half   = 0.5 * size * random_real(fill_low, fill_high);
        boxes[inner_count + j][axis]     = centre - half;
        boxes[inner_count + j][axis + 3] = centre + half;
      end
    end

    // Inner boxes, bottom up
    for (int k = inner_count - 1; k >= 0; k--)
      for (int axis = 0; axis < 3; axis++) begin
        boxes[k][axis]     = (boxes[2*k+1][axis] < boxes[2*k+2][axis]) ? boxes[2*k+1][axis] : boxes[2*k+2][axis];
        boxes[k][axis + 3] = (boxes[2*k+1][axis+3] > boxes[2*k+2][axis+3]) ? boxes[2*k+1][axis+3] : boxes[2*k+2][axis+3];
      end

    // Node lines
    for (int k = 0; k < inner_count; k++) begin
      logic [CHILD_BITS-1:0] children [2];
      for (int c = 0; c < 2; c++) begin
        int j;
        j = 2 * k + 1 + c;
        if (j >= inner_count)
          children[c] = make_child(boxes[j], leaf_base + PTR_BITS'(j - inner_count), 1);
        else
          children[c] = make_child(boxes[j], base + PTR_BITS'(j * stride), 0);
      end
      node_lines[base + PTR_BITS'(k * stride)] = make_line(children[0], children[1]);
    end
    return base;
  endfunction

  // A ray from the plane x = -0.5 across the unit cube
  function automatic logic [RAY_IN_BITS-1:0] scene_ray(int id, logic [PTR_BITS-1:0] root);
    real origin [3];
    real target [3];
    real direction;
    logic [95:0] invdir_bits;
    logic [95:0] origin_bits;
    origin[0] = -0.5;
    origin[1] = random_real(0.1, 0.9);
    origin[2] = random_real(0.1, 0.9);
    target[0] = 1.5;
    target[1] = random_real(0.0, 1.0);
    target[2] = random_real(0.0, 1.0);
    for (int axis = 0; axis < 3; axis++) begin
      direction = target[axis] - origin[axis];
      if (direction < 1.0e-3 && direction > -1.0e-3)
        direction = 1.0e-3;
      invdir_bits[32*axis +: 32] = f32_round(1.0 / direction);
      origin_bits[32*axis +: 32] = f32_round(origin[axis]);
    end
    return make_ray(id, root, f32_round(100.0), 32'd0, invdir_bits, origin_bits);
  endfunction

  // Adds a ray with its expected word and visit list
  function automatic void add_ray(logic [RAY_IN_BITS-1:0] ray, int frame);
    int id;
    id = int'(ray[299:284]);
    if (ray_state[id] != RAY_IDLE)
      fail($sformatf("bench reuses ray id %0d", id));
    ray_word[id]    = ray;
    ray_frame[id]   = frame;
    expect_word[id] = trace_ray(ray, 1);
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  logic [LINE_BITS-1:0]    file_lines   [8192];
  logic [RAY_IN_BITS-1:0]  file_rays    [4096];
  logic [RAY_OUT_BITS-1:0] file_expects [4096];

  // Loads NAME_nodes.hex at base; inner pointers and roots move with it
  function automatic int load_nodes(string name, logic [PTR_BITS-1:0] base);
    string                path;
    int                   count;
    path = {"tests/cases/", name, "_nodes.hex"};
    if (!file_exists(path)) begin
      fail({"cannot read ", path});
      return 0;
    end
    for (int i = 0; i < 8192; i++)
      file_lines[i] = '1;
    $readmemh(path, file_lines);
    count = 0;
    while (count < 8192 && file_lines[count] !== '1 && !$isunknown(file_lines[count]))
      count++;
    if (count == 0)
      fail({"no node lines in ", path});
    for (int i = 0; i < count; i++) begin
      logic [LINE_BITS-1:0] line;
      line = file_lines[i];
      for (int c = 0; c < 2; c++)
        if (!line[CHILD_BITS*c + CHILD_LEAF_BIT])
          line[CHILD_BITS*c + CHILD_PTR_LSB +: PTR_BITS] += base;
      node_lines[base + PTR_BITS'(i)] = line;
    end
    return count;
  endfunction

  // Loads rays and expected words; rays get ids from first_id on, and the
  // bench's own traversal must agree with every expected word
  function automatic int load_rays(string name, logic [PTR_BITS-1:0] base, int first_id, int frame,
                                   int limit);
    string                   ray_path;
    string                   expect_path;
    int                      count;
    int                      disagree;
    logic [RAY_IN_BITS-1:0]  ray;
    logic [RAY_OUT_BITS-1:0] word;
    ray_path    = {"tests/cases/", name, "_rays.hex"};
    expect_path = {"tests/cases/", name, "_expect.hex"};
    if (!file_exists(ray_path) || !file_exists(expect_path)) begin
      fail({"cannot read ", ray_path, " or ", expect_path});
      return 0;
    end
    for (int i = 0; i < 4096; i++) begin
      file_rays[i]    = '1;
      file_expects[i] = '1;
    end
    $readmemh(ray_path, file_rays);
    $readmemh(expect_path, file_expects);
    count = 0;
    while (count < 4096 && file_rays[count] !== '1 && !$isunknown(file_rays[count]))
      count++;
    if (count == 0)
      fail({"no rays in ", ray_path});
    if (limit > 0 && count > limit)
      count = limit;
    disagree = 0;
    for (int i = 0; i < count; i++) begin
      if (file_rays[i][299:284] != 16'(i) || file_expects[i][15:0] != 16'(i) || $isunknown(file_expects[i]))
        fail($sformatf("%s row %0d: ray or expected word has another id", name, i));
      ray = with_id(file_rays[i], first_id + i);
      ray[283:256] = ray[283:256] + base;
      add_ray(ray, frame);
      word = out_with_id(file_expects[i], first_id + i);
      if (expect_word[first_id + i] != word) begin
        disagree++;
        if (disagree <= 4)
          fail($sformatf("reference disagreement, %s ray %0d: file %s, bench %s", name, i,
                         ray_text(word), ray_text(expect_word[first_id + i])));
      end
      expect_word[first_id + i] = word;
    end
    if (disagree != 0)
      fail($sformatf("%s: bench traversal disagrees with the expected file on %0d rays", name, disagree));
    return count;
  endfunction

  // ==========================================================================
  // Bench controls
  // ==========================================================================

  int  source_queue[$];
  int  source_gap_percent;
  int  sink_ready_percent = 100;
  int  sink_allow;
  int  memory_ready_mode;
  bit  memory_stall;
  int  memory_jitter;
  int  memory_latency;
  bit  memory_hold_fills;
  logic [PTR_BITS-1:0] memory_release [$];
  bit  box_hold [NUM_SLICES];
  int  box_jitter;
  int  frame_switch_to;
  longint frame_switch_cycle = -1;
  logic [PTR_BITS-1:0]  frame_switch_ptrs  [$];
  logic [LINE_BITS-1:0] frame_switch_lines [$];

  // Register port command, taken by the driver on csr_clk
  bit          csr_start;
  bit          csr_command_write;
  logic [7:0]  csr_command_addr;
  logic [31:0] csr_command_wdata;
  logic [31:0] csr_result;
  bit          csr_done;
  bit          csr_aborted;

  // Times of the last request rise and acknowledge rise at the pins
  real         csr_request_ns;
  real         csr_ack_ns;

  // What the initiator drives once it has seen the acknowledge
  localparam int SCRAMBLE_OFF    = 0;
  localparam int SCRAMBLE_RANDOM = 1;
  localparam int SCRAMBLE_FIXED  = 2;

  int          csr_scramble;
  bit          csr_junk_write;
  logic [7:0]  csr_junk_addr;
  logic [31:0] csr_junk_wdata;

  // Read captures and read_hold loads seen by the checker bound into the
  // register port, and reads acknowledged at the pins
  longint      capture_core_edges;
  longint      capture_loads;
  longint      capture_reads;
  longint      capture_faults;
  real         capture_closest_ns;
  longint      csr_read_acks;

  // Ray-in and ray-out transfer times, for the STATUS.IDLE windows
  real         ray_in_ns;
  real         ray_out_ns;

  // ==========================================================================
  // Counts kept for the end of a run
  // ==========================================================================

  longint dispatch_total;
  longint dispatches_by_slice [NUM_SLICES];
  longint hits_by_bank        [NUM_BANKS];
  longint fills_by_bank       [NUM_BANKS];
  longint rays_by_slice       [NUM_SLICES];
  longint memory_requests;
  longint rays_entered;
  longint rays_completed;
  int     rays_pending;
  int     memory_outstanding;
  int     memory_outstanding_max [NUM_BANKS];
  int     fill_credits;
  longint last_progress;

  // Transfer order, for the runs that check it
  logic [PTR_BITS-1:0] memory_order [$];
  int                  ray_out_order [$];

  // Latency steps: result register edge to the next dispatch edge
  bit     latency_window;
  longint latency_count [STEP_KINDS];
  longint latency_sum   [STEP_KINDS];
  int     latency_max   [STEP_KINDS];
  int     latency_min   [STEP_KINDS];
  longint latency_histogram [LATENCY_BINS];

  // Review cases reached
  longint back_to_back_results;
  longint order_pairs [STEP_KINDS][STEP_KINDS];

  function automatic void clear_latency();
    for (int k = 0; k < STEP_KINDS; k++) begin
      latency_count[k] = 0;
      latency_sum[k]   = 0;
      latency_max[k]   = 0;
      latency_min[k]   = 1000000;
    end
    for (int bin = 0; bin < LATENCY_BINS; bin++)
      latency_histogram[bin] = 0;
  endfunction

  // Every table is set at time zero, because gate-level runs start the
  // bench's variables at random values.
  function automatic void clear_tables();
    for (int id = 0; id < MAX_RAYS; id++) begin
      ray_state[id]   = RAY_IDLE;
      ray_frame[id]   = 0;
      visit_first[id] = 0;
      visit_count[id] = 0;
      visit_done[id]  = 0;
      ray_slice[id]   = -1;
      ray_slot[id]    = -1;
      ray_busy[id]    = 0;
      first_dispatch_edge[id] = -1;
      expect_word[id] = '0;
    end
    visit_total = 0;
    fail_count = 0;
    stop_request = 0;
    source_queue.delete();
    source_gap_percent = 0;
    sink_ready_percent = 100;
    sink_allow = 0;
    memory_ready_mode = READY_ALWAYS;
    memory_stall = 0;
    memory_jitter = 0;
    memory_latency = MEMORY_LATENCY;
    memory_hold_fills = 0;
    memory_release.delete();
    memory_order.delete();
    ray_out_order.delete();
    for (int s = 0; s < NUM_SLICES; s++)
      box_hold[s] = 0;
    box_jitter = 0;
    frame_switch_to = 0;
    frame_switch_cycle = -1;
    csr_start = 0;
    csr_done = 0;
    csr_aborted = 0;
    csr_request_ns = 0.0;
    csr_ack_ns = 0.0;
    csr_scramble = SCRAMBLE_OFF;
    csr_junk_write = 0;
    csr_junk_addr = 8'd0;
    csr_junk_wdata = 32'd0;
    clear_capture();
    ray_in_ns = 0.0;
    ray_out_ns = 0.0;
    rays_entered = 0;
    rays_completed = 0;
    rays_pending = 0;
    memory_outstanding = 0;
    fill_credits = 0;
    last_progress = 0;
    latency_window = 0;
    back_to_back_results = 0;
    for (int a = 0; a < STEP_KINDS; a++)
      for (int b = 0; b < STEP_KINDS; b++)
        order_pairs[a][b] = 0;
    for (int b = 0; b < NUM_BANKS; b++)
      memory_outstanding_max[b] = 0;
    random_seed(1);
    clear_counts();
    clear_latency();
  endfunction

  function automatic void clear_capture();
    capture_core_edges = 0;
    capture_loads      = 0;
    capture_reads      = 0;
    capture_faults     = 0;
    capture_closest_ns = 1.0e12;
    csr_read_acks      = 0;
  endfunction

  function automatic void clear_counts();
    dispatch_total  = 0;
    memory_requests = 0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      dispatches_by_slice[s] = 0;
      rays_by_slice[s]       = 0;
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      hits_by_bank[b]  = 0;
      fills_by_bank[b] = 0;
    end
  endfunction

endpackage
