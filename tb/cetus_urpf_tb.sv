// Self-checking top-level testbench of cetus_urpf, one test or a comma-separated list of tests per +test=NAME
`timescale 1ns/1ps

module cetus_urpf_tb;

  // APB register offsets
  localparam logic [11:0] STATUS  = 12'h000;
  localparam logic [11:0] COMMAND = 12'h004;
  localparam logic [11:0] TARGET  = 12'h008;
  localparam logic [11:0] INDEX   = 12'h00C;
  localparam logic [11:0] LAST    = 12'h010;
  localparam logic [11:0] DATA0   = 12'h020;
  localparam logic [11:0] READ0   = 12'h030;

  localparam int OP_WRITE = 1;
  localparam int OP_FILL = 2;
  localparam int OP_READ = 3;
  localparam int LATENCY = 24;

  // APB clock edges sit 0.1 ns or 0.3 ns away from every core clock edge
  localparam real APB_HALF = 5.0;
  localparam real APB_FIRST_EDGE = 3.1;

  // Clocks and resets
  real core_period;
  real core_half;
  logic core_clk;
  logic apb_clk;
  logic core_rst_n;
  logic apb_rst_n;

  // Pipes
  logic        req_valid [4];
  logic        req_ready [4];
  logic [31:0] req_addr [4];
  logic [5:0]  req_port [4];
  logic [1:0]  req_mode [4];
  logic [7:0]  req_tag [4];
  logic        rsp_valid [4];
  logic [7:0]  rsp_tag [4];
  logic        rsp_pass [4];
  logic        rsp_hit [4];

  // APB
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Scan
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  cetus_urpf dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .req0_valid  (req_valid[0]),
    .req0_ready  (req_ready[0]),
    .req0_addr   (req_addr[0]),
    .req0_port   (req_port[0]),
    .req0_mode   (req_mode[0]),
    .req0_tag    (req_tag[0]),
    .rsp0_valid  (rsp_valid[0]),
    .rsp0_tag    (rsp_tag[0]),
    .rsp0_pass   (rsp_pass[0]),
    .rsp0_hit    (rsp_hit[0]),
    .req1_valid  (req_valid[1]),
    .req1_ready  (req_ready[1]),
    .req1_addr   (req_addr[1]),
    .req1_port   (req_port[1]),
    .req1_mode   (req_mode[1]),
    .req1_tag    (req_tag[1]),
    .rsp1_valid  (rsp_valid[1]),
    .rsp1_tag    (rsp_tag[1]),
    .rsp1_pass   (rsp_pass[1]),
    .rsp1_hit    (rsp_hit[1]),
    .req2_valid  (req_valid[2]),
    .req2_ready  (req_ready[2]),
    .req2_addr   (req_addr[2]),
    .req2_port   (req_port[2]),
    .req2_mode   (req_mode[2]),
    .req2_tag    (req_tag[2]),
    .rsp2_valid  (rsp_valid[2]),
    .rsp2_tag    (rsp_tag[2]),
    .rsp2_pass   (rsp_pass[2]),
    .rsp2_hit    (rsp_hit[2]),
    .req3_valid  (req_valid[3]),
    .req3_ready  (req_ready[3]),
    .req3_addr   (req_addr[3]),
    .req3_port   (req_port[3]),
    .req3_mode   (req_mode[3]),
    .req3_tag    (req_tag[3]),
    .rsp3_valid  (rsp_valid[3]),
    .rsp3_tag    (rsp_tag[3]),
    .rsp3_pass   (rsp_pass[3]),
    .rsp3_hit    (rsp_hit[3]),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Errors and random numbers

  int errors = 0;
  string test_name;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 30)
      $display("[%0.3f ns] BENCH ERROR: %s", $realtime, msg);
    if (errors == 200) begin
      $display("BENCH FAIL (%0d errors, stopped early)", errors);
      $finish;
    end
  endfunction

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // The bench keeps its own generator so that a reseeded $urandom changes nothing
  logic [63:0] rng_state;

  function automatic logic [63:0] rnd64();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic logic [31:0] rnd32();
    logic [63:0] value;
    value = rnd64();
    return value[47:16];
  endfunction

  function automatic int rnd(int n);
    logic [63:0] value;
    value = rnd64();
    if (n <= 0)
      return 0;
    return int'(value[62:20] % 43'(n));
  endfunction

  function automatic logic [127:0] rnd128();
    return {rnd64(), rnd64()};
  endfunction

  // ---------------------------------------------------------------------------
  // Shadow table and the walk

  logic [38:0]  shadow_root [2048];
  logic [127:0] shadow_node [1:4][256];
  logic [63:0]  shadow_result [256];
  logic [63:0]  shadow_bitmap [128];

  // One command whose effect may or may not be visible yet
  bit           pend_active = 0;
  int           pend_target;
  int           pend_first;
  int           pend_last;
  logic [127:0] pend_word;
  real          pend_start_time;
  bit           pend_arm = 0;
  int           pend_owner = -1;
  int           command_count = 0;

  function automatic int target_size(int target);
    case (target)
      0: return 2048;
      1, 2, 3, 4, 5: return 256;
      6: return 128;
      default: return 0;
    endcase
  endfunction

  function automatic logic [127:0] width_mask(int target);
    case (target)
      0: return {89'd0, {39{1'b1}}};
      5, 6: return {64'd0, {64{1'b1}}};
      default: return {128{1'b1}};
    endcase
  endfunction

  function automatic logic [127:0] shadow_word(int target, int index);
    case (target)
      0: return {89'd0, shadow_root[index]};
      1, 2, 3, 4: return shadow_node[target][index];
      5: return {64'd0, shadow_result[index]};
      default: return {64'd0, shadow_bitmap[index]};
    endcase
  endfunction

  function automatic void shadow_store(int target, int index, logic [127:0] word);
    case (target)
      0: shadow_root[index] = word[38:0];
      1, 2, 3, 4: shadow_node[target][index] = word;
      5: shadow_result[index] = word[63:0];
      default: shadow_bitmap[index] = word[63:0];
    endcase
  endfunction

  function automatic bit pend_covers(int target, int index);
    return pend_active && target == pend_target && index >= pend_first && index <= pend_last;
  endfunction

  function automatic logic [127:0] table_word(int target, int index, bit use_new);
    if (use_new && pend_covers(target, index))
      return pend_word & width_mask(target);
    return shadow_word(target, index);
  endfunction

  function automatic void apply_pending();
    if (!pend_active)
      return;
    for (int i = pend_first; i <= pend_last; i++)
      shadow_store(pend_target, i, pend_word);
    pend_active = 0;
  endfunction

  function automatic int popcount(logic [63:0] value);
    return $countones(value);
  endfunction

  // Walk of the table; returns {depth[2:0], hit, pass}
  function automatic logic [4:0] walk(logic [31:0] addr, logic [5:0] port, logic [1:0] mode, bit use_new);
    logic [127:0] word;
    logic [10:0]  best;
    logic [7:0]   pointer;
    logic [4:0]   slot;
    logic [5:0]   slot4;
    logic [7:0]   result;
    logic [2:0]   depth;
    bit           active;
    bit           hit;
    bit           pass;

    word = table_word(0, int'(addr[31:21]), use_new);
    best = word[18:8];
    pointer = word[7:0];
    active = word[19];
    depth = 0;

    for (int level = 1; level <= 3; level++) begin
      slot = level == 1 ? addr[20:16] : level == 2 ? addr[15:11] : addr[10:6];
      if (active) begin
        word = table_word(level, int'(pointer), use_new);
        depth = 3'(level);
        if (word[32 + int'(slot)])
          best = word[82:72] + 11'(popcount({32'd0, word[63:32] & ((32'd1 << slot) - 32'd1)}));
        if (word[int'(slot)])
          pointer = word[71:64] + 8'(popcount({32'd0, word[31:0] & ((32'd1 << slot) - 32'd1)}));
        else
          active = 0;
      end
    end

    if (active) begin
      slot4 = addr[5:0];
      word = table_word(4, int'(pointer), use_new);
      depth = 4;
      if (word[int'(slot4)])
        best = word[74:64] + 11'(popcount(word[63:0] & ((64'd1 << slot4) - 64'd1)));
    end

    word = table_word(5, int'(best[10:3]), use_new);
    result = word[8 * int'(best[2:0]) +: 8];
    hit = result[7];
    word = table_word(6, int'(result[6:0]), use_new);
    if (mode == 2'd0)
      pass = 1;
    else if (mode == 2'd1)
      pass = hit;
    else
      pass = hit & word[int'(port)];
    return {depth, hit, pass};
  endfunction

  // Table extent: roots below root_limit, node pointers below node_limit (at most 240, so that slots
  // 240..255 stay free for copy-on-write tests) and leaves below leaf_limit
  int root_limit = 2048;
  int node_limit = 240;
  int leaf_limit = 2048;

  function automatic void compact_table();
    root_limit = 256;
    node_limit = 64;
    leaf_limit = 512;
  endfunction

  function automatic logic [127:0] random_word(int target);
    logic [127:0] word;
    word = rnd128();
    case (target)
      0: begin
        word[7:0] = 8'(rnd(node_limit));
        word[18:8] = 11'(rnd(leaf_limit));
        word[19] = rnd(4) != 0;
        word[127:39] = '0;
      end
      1, 2, 3: begin
        word[31:0] = rnd32() | rnd32();
        word[71:64] = 8'(rnd(node_limit - 31));
        word[82:72] = 11'(rnd(leaf_limit == 2048 ? 2048 : leaf_limit - 31));
      end
      4: word[74:64] = 11'(rnd(leaf_limit == 2048 ? 2048 : leaf_limit - 63));
      default: word[127:64] = '0;
    endcase
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset synchronizer models: the logic is in reset from the third edge after
  // the raw reset falls until the third edge after it rises

  logic core_sync1;
  logic core_sync2;
  logic core_in_reset;
  logic [4:0] slot_model;
  int   core_edges = 0;
  int   cycle = 0;

  always @(posedge core_clk) begin
    core_sync1 <= !core_rst_n;
    core_sync2 <= core_sync1;
    core_in_reset <= core_sync2;
    slot_model <= core_in_reset ? 5'd0 : slot_model + 5'd1;
    core_edges <= core_edges + 1;
    cycle <= cycle + 1;
  end

  logic apb_sync1;
  logic apb_sync2;
  logic apb_in_reset;
  int   apb_edges = 0;

  always @(posedge apb_clk) begin
    apb_sync1 <= !apb_rst_n;
    apb_sync2 <= apb_sync1;
    apb_in_reset <= apb_sync2;
    apb_edges <= apb_edges + 1;
  end

  // ---------------------------------------------------------------------------
  // Pipe drivers and scoreboard, all sampled and driven at the core falling edge

  typedef struct packed {
    int          due;
    int          accepted;
    logic [7:0]  tag;
    logic        hit_old;
    logic        pass_old;
    logic        hit_new;
    logic        pass_new;
    logic        either;
    logic        optional;
    logic [31:0] addr;
    logic [1:0]  mode;
    logic [5:0]  port;
  } expect_t;

  expect_t expect_queue [4][$];

  // Traffic knobs
  bit          pipe_enable [4];
  int          pipe_rate [4];
  bit          pipe_fresh [4];
  logic [7:0]  next_tag [4];
  logic [31:0] probe_addr [$];
  int          probe_percent = 0;
  int          mode_fixed = -1;

  // Statistics
  int  accepted_total [4];
  int  window_start = -1;
  int  window_end = -1;
  int  window_accepted [4];
  int  max_latency = 0;
  int  responses = 0;
  int  reserved_seen = 0;
  int  depth_count [5];
  int  either_old = 0;
  int  either_new = 0;
  int  reset_first_cycle = -1;
  int  reset_count = 0;
  bit  prev_in_reset = 0;
  bit  checks_on = 0;
  int  held_through_reset = 0;
  int  accepted_after_reset = 0;
  real slot_zero_time = 0.0;
  real reset_end_time = -1.0e9;

  // Ingress queue counts and crossbar pointer of the specification, which give ready in every cycle
  int  queue_count [4];
  int  xbar_pointer = 0;
  bit  ready_model [4];
  bit  ready_model_on = 0;

  function automatic logic [31:0] make_addr();
    logic [31:0] addr;
    if (probe_addr.size() > 0 && rnd(100) < probe_percent)
      return probe_addr[rnd(probe_addr.size())];
    addr = rnd32();
    addr[31:21] = 11'(rnd(root_limit));
    return addr;
  endfunction

  function automatic void reset_takes_effect();
    expect_t kept [$];
    reset_first_cycle = cycle;
    reset_count++;
    for (int p = 0; p < 4; p++) begin
      kept = {};
      foreach (expect_queue[p][i])
        if (expect_queue[p][i].due < cycle)
          kept.push_back(expect_queue[p][i]);
      expect_queue[p] = kept;
    end
  endfunction

  function automatic void check_response(int p, bit in_reset);
    expect_t entry;
    bit      due_now;

    while (expect_queue[p].size() > 0 && expect_queue[p][0].due < cycle) begin
      fail($sformatf("pipe %0d: no response for tag %0d accepted in cycle %0d (due %0d)",
                     p, expect_queue[p][0].tag, expect_queue[p][0].accepted, expect_queue[p][0].due));
      void'(expect_queue[p].pop_front());
    end
    due_now = expect_queue[p].size() > 0 && expect_queue[p][0].due == cycle;

    if ($isunknown(rsp_valid[p])) begin
      fail($sformatf("pipe %0d: rsp_valid unknown", p));
      return;
    end

    if (rsp_valid[p]) begin
      if (!due_now) begin
        fail($sformatf("pipe %0d: response (tag %0d) in cycle %0d without a request accepted in cycle %0d%s",
                       p, rsp_tag[p], cycle, cycle - LATENCY, in_reset ? ", core in reset" : ""));
        return;
      end
      entry = expect_queue[p].pop_front();
      responses++;
      if (cycle - entry.accepted > max_latency)
        max_latency = cycle - entry.accepted;
      if ($isunknown({rsp_tag[p], rsp_pass[p], rsp_hit[p]}))
        fail($sformatf("pipe %0d: unknown response fields", p));
      else if (rsp_tag[p] != entry.tag)
        fail($sformatf("pipe %0d cycle %0d: tag %0d, expected %0d (accepted in cycle %0d)",
                       p, cycle, rsp_tag[p], entry.tag, entry.accepted));
      else if ({rsp_hit[p], rsp_pass[p]} == {entry.hit_old, entry.pass_old}) begin
        if (entry.either && {entry.hit_old, entry.pass_old} != {entry.hit_new, entry.pass_new})
          either_old++;
      end else if (entry.either && {rsp_hit[p], rsp_pass[p]} == {entry.hit_new, entry.pass_new})
        either_new++;
      else
        fail($sformatf("pipe %0d cycle %0d tag %0d addr %h mode %0d port %0d: hit %0d pass %0d, expected hit %0d pass %0d%s",
                       p, cycle, entry.tag, entry.addr, entry.mode, entry.port, rsp_hit[p], rsp_pass[p],
                       entry.hit_old, entry.pass_old,
                       entry.either ? $sformatf(" or hit %0d pass %0d", entry.hit_new, entry.pass_new) : ""));
    end else begin
      if ({rsp_tag[p], rsp_pass[p], rsp_hit[p]} !== '0)
        fail($sformatf("pipe %0d: tag/pass/hit not 0 while rsp_valid is low", p));
      if (due_now) begin
        entry = expect_queue[p].pop_front();
        if (!entry.optional)
          fail($sformatf("pipe %0d: no response in cycle %0d for tag %0d accepted in cycle %0d",
                         p, cycle, entry.tag, entry.accepted));
      end
    end
  endfunction

  function automatic void drive_pipe(int p, bit in_reset, bit first_after_reset, real accept_time);
    bit          ready;
    expect_t     entry;
    logic [4:0]  result_old;
    logic [4:0]  result_new;

    ready = req_ready[p];
    if (!pipe_fresh[p] && req_valid[p] && pipe_rate[p] < 100 && !in_reset && rnd(4) == 0)
      pipe_fresh[p] = 1;
    if (pipe_fresh[p] || !req_valid[p]) begin
      if (pipe_enable[p] && (pipe_rate[p] >= 100 || rnd(100) < pipe_rate[p])) begin
        req_valid[p] = 1;
        req_addr[p] = make_addr();
        req_port[p] = 6'(rnd(64));
        req_mode[p] = mode_fixed >= 0 ? 2'(mode_fixed) : 2'(rnd(4));
        req_tag[p] = next_tag[p];
        next_tag[p] = next_tag[p] + 8'd1;
      end else begin
        req_valid[p] = 0;
        req_addr[p] = rnd32();
        req_port[p] = 6'(rnd(64));
        req_mode[p] = 2'(rnd(4));
        req_tag[p] = 8'(rnd(256));
      end
    end else if (first_after_reset) begin
      held_through_reset++;
    end

    pipe_fresh[p] = req_valid[p] && ready;
    if (!pipe_fresh[p])
      return;

    // accepted in this cycle
    if (first_after_reset)
      accepted_after_reset++;
    accepted_total[p]++;
    if (cycle >= window_start && cycle < window_end)
      window_accepted[p]++;
    result_old = walk(req_addr[p], req_port[p], req_mode[p], 0);
    entry.either = pend_active && accept_time > pend_start_time;
    result_new = entry.either ? walk(req_addr[p], req_port[p], req_mode[p], 1) : result_old;
    depth_count[result_old[4:2]]++;
    entry.due = cycle + LATENCY;
    entry.accepted = cycle;
    entry.tag = req_tag[p];
    entry.hit_old = result_old[1];
    entry.pass_old = result_old[0];
    entry.hit_new = result_new[1];
    entry.pass_new = result_new[0];
    entry.optional = 0;
    entry.addr = req_addr[p];
    entry.mode = req_mode[p];
    entry.port = req_port[p];
    expect_queue[p].push_back(entry);
  endfunction

  function automatic void core_step();
    bit  in_reset;
    bit  first_after_reset;
    real accept_time;

    in_reset = core_in_reset;
    accept_time = $realtime + core_half;
    first_after_reset = prev_in_reset && !in_reset;

    if (in_reset && !prev_in_reset)
      reset_takes_effect();
    if (first_after_reset)
      reset_end_time = $realtime - core_half;
    if (!in_reset && slot_model == 5'd31)
      reserved_seen++;
    if (!in_reset && slot_model == 5'd0)
      slot_zero_time = $realtime - core_half;

    for (int p = 0; p < 4; p++) begin
      check_response(p, in_reset);
      if ($isunknown(req_ready[p]))
        fail($sformatf("pipe %0d: req_ready unknown", p));
      else if (in_reset && req_ready[p])
        fail($sformatf("pipe %0d: req_ready high in cycle %0d while the core logic is in reset", p, cycle));
      else if (first_after_reset && !req_ready[p])
        fail($sformatf("pipe %0d: req_ready low in cycle %0d, the first cycle after core reset", p, cycle));
    end

    for (int p = 0; p < 4; p++)
      if (ready_model_on && req_ready[p] !== ready_model[p])
        fail($sformatf("pipe %0d: req_ready %0d in cycle %0d, expected %0d (queue %0d, slot %0d)",
                       p, req_ready[p], cycle, ready_model[p], queue_count[p], slot_model));

    for (int p = 0; p < 4; p++)
      drive_pipe(p, in_reset, first_after_reset, accept_time);

    queue_step(in_reset);
    prev_in_reset = in_reset;
  endfunction

  // Grants of this cycle, then the queue counts and ready of the next
  function automatic void queue_step(bit in_reset);
    bit grant [4];
    int granted;
    int last;
    int q;
    granted = 0;
    last = 0;
    for (int p = 0; p < 4; p++)
      grant[p] = 0;
    if (in_reset) begin
      for (int p = 0; p < 4; p++)
        queue_count[p] = 0;
      xbar_pointer = 0;
      ready_model_on = 1;
    end else begin
      if (slot_model != 5'd31) begin
        for (int k = 0; k < 4; k++) begin
          q = (xbar_pointer + k) % 4;
          if (granted < 2 && queue_count[q] > 0) begin
            grant[q] = 1;
            granted++;
            last = q;
          end
        end
        if (granted > 0)
          xbar_pointer = (last + 1) % 4;
      end
      for (int p = 0; p < 4; p++)
        queue_count[p] = queue_count[p] + (pipe_fresh[p] ? 1 : 0) - (grant[p] ? 1 : 0);
    end
    for (int p = 0; p < 4; p++)
      ready_model[p] = !core_sync2 && queue_count[p] < 2;
  endfunction

  always @(negedge core_clk) begin
    if (core_edges >= 4)
      checks_on = 1;
    if (checks_on)
      core_step();
  end

  function automatic void pipes_off();
    for (int p = 0; p < 4; p++)
      pipe_enable[p] = 0;
  endfunction

  function automatic void pipes_on(int rate);
    for (int p = 0; p < 4; p++) begin
      pipe_enable[p] = 1;
      pipe_rate[p] = rate;
    end
  endfunction

  task automatic core_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic drain();
    pipes_off();
    core_cycles(LATENCY + 12);
    for (int p = 0; p < 4; p++)
      if (expect_queue[p].size() != 0)
        fail($sformatf("pipe %0d: %0d responses still missing after traffic stopped", p, expect_queue[p].size()));
  endtask

  // Reserved cycle of the core at a given time, from the slot counter model
  function automatic int slot_at(real when);
    return int'($floor((when - slot_zero_time) / core_period)) % 32;
  endfunction

  // ---------------------------------------------------------------------------
  // APB monitor, 1 ns before each rising edge

  always @(negedge apb_clk) begin
    #(APB_HALF - 1.0);
    if (apb_edges >= 4) begin
      if ($isunknown({apb_pready, apb_pslverr}))
        fail("apb_pready or apb_pslverr unknown");
      else if (apb_in_reset && apb_pready)
        fail("apb_pready high while the APB logic is in reset");
      else if (!apb_in_reset && !apb_pready)
        fail("apb_pready low outside APB reset");
      if (!(apb_psel && apb_penable) && apb_pslverr === 1'b1)
        fail("apb_pslverr high outside an access phase");
      if (!(apb_psel && apb_penable && !apb_pwrite) && apb_prdata !== 32'd0)
        fail($sformatf("apb_prdata %h outside a read access phase", apb_prdata));
    end
  end

  // ---------------------------------------------------------------------------
  // APB master: every task starts and ends at an APB falling edge

  real apb_aligned_at = -1.0;
  real last_edge_time = 0.0;
  bit  done_seen;
  int  done_reserved;
  int  edge_reserved;

  task automatic apb_align();
    if ($realtime != apb_aligned_at)
      @(negedge apb_clk);
    apb_aligned_at = $realtime;
  endtask

  // One process runs every transfer, so the tasks below stay small where they are expanded
  bit          xfer_request = 0;
  int          xfer_count = 0;
  int          command_xfer = -10;
  bit          xfer_write;
  logic [11:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic [3:0]  xfer_strb;
  logic [31:0] xfer_rdata;
  bit          xfer_error;

  initial begin
    int waits;
    forever begin
      wait (xfer_request);
      apb_align();
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = xfer_write;
      apb_paddr = xfer_addr;
      apb_pwdata = xfer_write ? xfer_wdata : 32'd0;
      apb_pstrb = xfer_write ? xfer_strb : 4'd0;
      @(negedge apb_clk);
      apb_penable = 1;
      waits = 0;
      forever begin
        #(APB_HALF - 1.0);
        if (apb_pready === 1'b1)
          break;
        waits++;
        if (waits > 200) begin
          fail($sformatf("APB transfer to %h never completed", xfer_addr));
          break;
        end
        @(negedge apb_clk);
      end
      xfer_rdata = apb_prdata;
      xfer_error = apb_pslverr;
      last_edge_time = $realtime + 1.0;
      edge_reserved = reserved_seen;
      if ($isunknown(apb_pslverr))
        fail($sformatf("apb_pslverr unknown for %h", xfer_addr));
      if (!xfer_write && $isunknown(apb_prdata))
        fail($sformatf("apb_prdata unknown for %h", xfer_addr));
      if (xfer_write && xfer_addr[11:2] == COMMAND[11:2] && pend_arm) begin
        pend_start_time = last_edge_time;
        pend_arm = 0;
      end
      @(negedge apb_clk);
      apb_psel = 0;
      apb_penable = 0;
      apb_pwrite = 0;
      apb_aligned_at = $realtime;
      xfer_count++;
      xfer_request = 0;
    end
  end

  task automatic apb_xfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          input logic [3:0] strb, output logic [31:0] rdata, output bit error);
    xfer_write = write;
    xfer_addr = addr;
    xfer_wdata = wdata;
    xfer_strb = strb;
    xfer_request = 1;
    wait (!xfer_request);
    rdata = xfer_rdata;
    error = xfer_error;
  endtask

  // Register model
  logic [31:0] model_target;
  logic [31:0] model_index;
  logic [31:0] model_last;
  logic [31:0] model_data [4];
  logic [31:0] model_command;
  logic [31:0] model_read [4];

  function automatic void model_reset();
    model_target = 0;
    model_index = 0;
    model_last = 0;
    model_command = 0;
    for (int i = 0; i < 4; i++) begin
      model_data[i] = 0;
      model_read[i] = 0;
    end
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] value, logic [3:0] strb, logic [31:0] mask);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++)
      merged[8 * b +: 8] = strb[b] ? value[8 * b +: 8] : old[8 * b +: 8];
    return merged & mask;
  endfunction

  function automatic void model_write(logic [11:0] addr, logic [31:0] value, logic [3:0] strb);
    case ({addr[11:2], 2'b00})
      TARGET: model_target = merge(model_target, value, strb, 32'h107);
      INDEX: model_index = merge(model_index, value, strb, 32'h7FF);
      LAST: model_last = merge(model_last, value, strb, 32'h7FF);
      DATA0, DATA0 + 12'h4, DATA0 + 12'h8, DATA0 + 12'hC:
        model_data[addr[3:2]] = merge(model_data[addr[3:2]], value, strb, 32'hFFFF_FFFF);
      default: ;
    endcase
  endfunction

  task automatic do_reg_write(input logic [11:0] addr, input logic [31:0] value, input logic [3:0] strb,
                           input bit expect_error, input string what);
    logic [31:0] unused;
    bit error;
    apb_xfer(1, addr, value, strb, unused, error);
    if (error != expect_error)
      fail($sformatf("%s: write %h to %h with pstrb %b gave pslverr %0d, expected %0d",
                     what, value, addr, strb, error, expect_error));
    if (!error)
      model_write(addr, value, strb);
  endtask

  task automatic do_reg_read(input logic [11:0] addr, output logic [31:0] value, input bit expect_error,
                          input string what);
    bit error;
    apb_xfer(0, addr, 32'd0, 4'd0, value, error);
    if (error != expect_error)
      fail($sformatf("%s: read of %h gave pslverr %0d, expected %0d", what, addr, error, expect_error));
  endtask

  task automatic do_reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    do_reg_read(addr, value, 0, what);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
  endtask

  task automatic do_check_staging(input string what);
    logic [11:0] addr;
    logic [31:0] value;
    for (int r = 0; r < 12; r++) begin
      case (r)
        0: begin addr = TARGET; value = model_target; end
        1: begin addr = INDEX; value = model_index; end
        2: begin addr = LAST; value = model_last; end
        3: begin addr = COMMAND; value = model_command; end
        4, 5, 6, 7: begin addr = DATA0 + 12'(4 * (r - 4)); value = model_data[r - 4]; end
        default: begin addr = READ0 + 12'(4 * (r - 8)); value = model_read[r - 8]; end
      endcase
      do_reg_expect(addr, value, what);
    end
  endtask

  task automatic do_status_read(output logic [31:0] status);
    do_reg_read(STATUS, status, 0, "STATUS");
    if (status[31:4] != 0)
      fail($sformatf("STATUS %h has bits set above bit 3", status));
    check_done_time(status);
  endtask

  // Waits until busy is low; a done seen on the way makes the pending command visible

  task automatic do_wait_idle(input real limit_ns, input string what, output logic [31:0] status);
    real start;
    start = $realtime;
    forever begin
      do_status_read(status);
      if (status[1] && !done_seen) begin
        done_seen = 1;
        done_reserved = edge_reserved;
      end
      if (status[1] && pend_active && pend_owner == command_count)
        apply_pending();
      if (!status[0])
        break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: busy still high %0.0f ns later (STATUS %h)", what, limit_ns, status));
        break;
      end
    end
  endtask

  task automatic do_stage(input int target, input bit lane, input int index, input int last, input logic [127:0] word);
    logic [31:0] target_value;
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] current;
    target_value = {23'd0, lane, 5'd0, 3'(target)};
    for (int r = 0; r < 7; r++) begin
      case (r)
        0: begin addr = TARGET; value = target_value; current = model_target; end
        1: begin addr = INDEX; value = 32'(index); current = model_index; end
        2: begin addr = LAST; value = 32'(last); current = model_last; end
        default: begin addr = DATA0 + 12'(4 * (r - 3)); value = word[32 * (r - 3) +: 32]; current = model_data[r - 3]; end
      endcase
      if (current != value)
        do_reg_write(addr, value, 4'hF, 0, "staging");
    end
  endtask

  // Starts the staged command; write and fill become pending from the access edge
  real command_time;
  int  command_reserved;

  // Completion time of the last command started
  bit  timing_on = 0;
  int  timing_command;
  int  timing_resets;
  real done_edge;
  int  timed_commands = 0;

  // The core copies the command at the third core edge after the access edge, and its first token enters at
  // the end of the first reserved cycle that starts two cycles after the copy. The acknowledge rises 16 edges
  // after the last token, and done is set at the third APB edge after that.
  function automatic real done_set_edge(real access_edge, int tokens);
    int  first_edge;
    int  entry;
    real ack_time;
    real apb_period;
    apb_period = 2.0 * APB_HALF;
    first_edge = int'($ceil((access_edge - slot_zero_time) / core_period));
    entry = 32 * int'($ceil(real'(first_edge + 5) / 32.0));
    ack_time = slot_zero_time + real'(entry + 32 * (tokens - 1) + 16) * core_period;
    return APB_FIRST_EDGE + apb_period * ($ceil((ack_time - APB_FIRST_EDGE) / apb_period) + 2.0);
  endfunction

  // A command accepted soon after a core reset may be aborted by its event, so only later ones are timed
  function automatic void time_command(int op);
    timing_on = core_rst_n && !core_sync1 && !core_sync2 && !core_in_reset &&
                reset_end_time < command_time - 100.0;
    timing_command = command_count;
    timing_resets = reset_count;
    done_edge = done_set_edge(command_time, op == OP_FILL ? int'(model_last) - int'(model_index) + 1 : 1);
  endfunction

  // done must appear in the first STATUS read whose access edge follows the edge that sets it
  function automatic void check_done_time(logic [31:0] status);
    if (!timing_on || command_count != timing_command)
      return;
    if (reset_count != timing_resets || !core_rst_n) begin
      timing_on = 0;
    end else if (status[1] && last_edge_time < done_edge + 1.0) begin
      fail($sformatf("done read at %0.1f ns, but the APB edge that sets it is at %0.1f ns",
                     last_edge_time, done_edge));
      timing_on = 0;
    end else if (!status[1] && last_edge_time > done_edge + 1.0) begin
      fail($sformatf("done still clear at %0.1f ns, but the APB edge that sets it was at %0.1f ns (STATUS %h)",
                     last_edge_time, done_edge, status));
      timing_on = 0;
    end else if (status[1]) begin
      timed_commands++;
      timing_on = 0;
    end
  endfunction

  // The next accepted command owns the pending change
  // A repeat of a pending change keeps it open from its first access edge
  function automatic void arm_pending(int target, int first, int last, logic [127:0] word);
    if (!(pend_active && pend_target == target && pend_first == first && pend_last == last && pend_word == word)) begin
      pend_active = 1;
      pend_target = target;
      pend_first = first;
      pend_last = last;
      pend_word = word;
      pend_start_time = 1.0e12;
      pend_arm = 1;
    end
    pend_owner = command_count + 1;
  endfunction

  task automatic do_start_command(input int op, input bit expect_error, input string what);
    logic [31:0] unused;
    bit error;
    if (op == OP_WRITE || op == OP_FILL)
      arm_pending(int'(model_target[2:0]), int'(model_index), op == OP_FILL ? int'(model_last) : int'(model_index),
                  {model_data[3], model_data[2], model_data[1], model_data[0]});
    apb_xfer(1, COMMAND, 32'(op), 4'hF, unused, error);
    command_time = last_edge_time;
    command_reserved = edge_reserved;
    command_xfer = xfer_count;
    done_seen = 0;
    if (error != expect_error)
      fail($sformatf("%s: COMMAND op %0d gave pslverr %0d, expected %0d", what, op, error, expect_error));
    if (error) begin
      if (op == OP_WRITE || op == OP_FILL)
        pend_active = 0;
      pend_arm = 0;
    end else begin
      model_command = 32'(op);
      command_count++;
      time_command(op);
    end
  endtask

  task automatic do_finish_command(input string what, input real limit_ns);
    logic [31:0] status;
    bit right_after;
    right_after = xfer_count == command_xfer;
    do_status_read(status);
    if (right_after && !status[0])
      fail($sformatf("%s: busy low in the transfer right after the command started (STATUS %h)", what, status));
    if (right_after && (status[1] || status[2]))
      fail($sformatf("%s: done or aborted set in the transfer right after the command started (STATUS %h)",
                     what, status));
    if (status[1] && !done_seen) begin
      done_seen = 1;
      done_reserved = edge_reserved;
    end
    if (status[1] && pend_active && pend_owner == command_count)
      apply_pending();
    if (status[0])
      do_wait_idle(limit_ns, what, status);
    if (status[2:0] != 3'b010)
      fail($sformatf("%s: command ended with STATUS %h, expected done", what, status));
  endtask

  function automatic real command_limit(int count);
    return 200.0 + 32.0 * core_period * count * 1.2;
  endfunction

  task automatic do_table_write(input int target, input int index, input logic [127:0] word);
    do_stage(target, 0, index, int'(model_last), word);
    do_start_command(OP_WRITE, 0, "write");
    do_finish_command($sformatf("write %0d[%0d]", target, index), command_limit(1));
  endtask

  task automatic do_table_fill(input int target, input int first, input int last, input logic [127:0] word);
    do_stage(target, 0, first, last, word);
    do_start_command(OP_FILL, 0, "fill");
    do_finish_command($sformatf("fill %0d[%0d..%0d]", target, first, last), command_limit(last - first + 1));
  endtask

  task automatic do_table_read(input int target, input int index, input bit lane, output logic [127:0] word);
    logic [31:0] value;
    do_stage(target, lane, index, int'(model_last), {model_data[3], model_data[2], model_data[1], model_data[0]});
    do_start_command(OP_READ, 0, "read");
    do_finish_command($sformatf("read %0d[%0d]", target, index), command_limit(1));
    for (int i = 0; i < 4; i++) begin
      do_reg_read(READ0 + 12'(4 * i), value, 0, "READ");
      word[32 * i +: 32] = value;
      model_read[i] = value;
    end
  endtask

  // Reads a word back in a random lane and compares it with the shadow (or the pending word)
  task automatic do_table_check(input int target, input int index, input string what);
    logic [127:0] word;
    logic [127:0] old_word;
    logic [127:0] new_word;
    do_table_read(target, index, rnd(2) == 1, word);
    old_word = shadow_word(target, index);
    new_word = table_word(target, index, 1);
    if (word !== old_word && word !== new_word)
      fail($sformatf("%s: %0d[%0d] reads %h, expected %h", what, target, index, word, new_word));
  endtask

  // Register and table operations run in one server process, so that each is expanded once
  localparam int K_REG_WRITE = 0;
  localparam int K_REG_READ = 1;
  localparam int K_REG_EXPECT = 2;
  localparam int K_CHECK_STAGING = 3;
  localparam int K_STATUS = 4;
  localparam int K_WAIT_IDLE = 5;
  localparam int K_STAGE = 6;
  localparam int K_START = 7;
  localparam int K_FINISH = 8;
  localparam int K_TABLE_WRITE = 9;
  localparam int K_TABLE_FILL = 10;
  localparam int K_TABLE_READ = 11;
  localparam int K_TABLE_CHECK = 12;

  bit           server_request = 0;
  int           server_kind;
  logic [11:0]  server_addr;
  logic [31:0]  server_value;
  logic [3:0]   server_strb;
  bit           server_flag;
  string        server_what;
  int           server_target;
  int           server_index;
  int           server_last;
  bit           server_lane;
  logic [127:0] server_word;
  real          server_limit;

  initial begin
    forever begin
      wait (server_request);
      case (server_kind)
        K_REG_WRITE: do_reg_write(server_addr, server_value, server_strb, server_flag, server_what);
        K_REG_READ: do_reg_read(server_addr, server_value, server_flag, server_what);
        K_REG_EXPECT: do_reg_expect(server_addr, server_value, server_what);
        K_CHECK_STAGING: do_check_staging(server_what);
        K_STATUS: do_status_read(server_value);
        K_WAIT_IDLE: do_wait_idle(server_limit, server_what, server_value);
        K_STAGE: do_stage(server_target, server_lane, server_index, server_last, server_word);
        K_START: do_start_command(server_index, server_flag, server_what);
        K_FINISH: do_finish_command(server_what, server_limit);
        K_TABLE_WRITE: do_table_write(server_target, server_index, server_word);
        K_TABLE_FILL: do_table_fill(server_target, server_index, server_last, server_word);
        K_TABLE_READ: do_table_read(server_target, server_index, server_lane, server_word);
        default: do_table_check(server_target, server_index, server_what);
      endcase
      server_request = 0;
    end
  end

  task automatic server_call(input int kind);
    server_kind = kind;
    server_request = 1;
    wait (!server_request);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] value, input logic [3:0] strb,
                           input bit expect_error, input string what);
    server_addr = addr;
    server_value = value;
    server_strb = strb;
    server_flag = expect_error;
    server_what = what;
    server_call(K_REG_WRITE);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value, input bit expect_error,
                          input string what);
    server_addr = addr;
    server_flag = expect_error;
    server_what = what;
    server_call(K_REG_READ);
    value = server_value;
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    server_addr = addr;
    server_value = expected;
    server_what = what;
    server_call(K_REG_EXPECT);
  endtask

  task automatic check_staging(input string what);
    server_what = what;
    server_call(K_CHECK_STAGING);
  endtask

  task automatic status_read(output logic [31:0] status);
    server_call(K_STATUS);
    status = server_value;
  endtask

  task automatic wait_idle(input real limit_ns, input string what, output logic [31:0] status);
    server_limit = limit_ns;
    server_what = what;
    server_call(K_WAIT_IDLE);
    status = server_value;
  endtask

  task automatic stage(input int target, input bit lane, input int index, input int last, input logic [127:0] word);
    server_target = target;
    server_lane = lane;
    server_index = index;
    server_last = last;
    server_word = word;
    server_call(K_STAGE);
  endtask

  task automatic start_command(input int op, input bit expect_error, input string what);
    server_index = op;
    server_flag = expect_error;
    server_what = what;
    server_call(K_START);
  endtask

  task automatic finish_command(input string what, input real limit_ns);
    server_what = what;
    server_limit = limit_ns;
    server_call(K_FINISH);
  endtask

  task automatic table_write(input int target, input int index, input logic [127:0] word);
    server_target = target;
    server_index = index;
    server_word = word;
    server_call(K_TABLE_WRITE);
  endtask

  task automatic table_fill(input int target, input int first, input int last, input logic [127:0] word);
    server_target = target;
    server_index = first;
    server_last = last;
    server_word = word;
    server_call(K_TABLE_FILL);
  endtask

  task automatic table_read(input int target, input int index, input bit lane, output logic [127:0] word);
    server_target = target;
    server_index = index;
    server_lane = lane;
    server_call(K_TABLE_READ);
    word = server_word;
  endtask

  task automatic table_check(input int target, input int index, input string what);
    server_target = target;
    server_index = index;
    server_what = what;
    server_call(K_TABLE_CHECK);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // Returns in the last cycle of APB reset, so that the next access phase is the first cycle after it
  task automatic wait_apb_ready();
    int count;
    count = 0;
    do begin
      @(negedge apb_clk);
      count++;
      if (count > 100) begin
        fail("APB reset never ended");
        break;
      end
    end while (!(apb_in_reset && !apb_sync2 && !apb_sync1));
    apb_aligned_at = $realtime;
  endtask

  // A core reset pulse that starts between core edges
  task automatic core_reset_pulse(input real width_ns);
    @(negedge core_clk);
    #(0.13);
    core_rst_n = 0;
    #(width_ns);
    core_rst_n = 1;
  endtask

  // APB reset pulse placed between APB edges; the bus must be idle
  task automatic apb_reset_pulse(input real width_ns);
    timing_on = 0;
    @(negedge apb_clk);
    #(1.7);
    apb_rst_n = 0;
    #(width_ns);
    apb_rst_n = 1;
    model_reset();
  endtask

  task automatic power_on();
    logic [31:0] status;
    timing_on = 0;
    core_rst_n = 0;
    apb_rst_n = 0;
    #(50.7);
    apb_rst_n = 1;
    #(0.2);
    core_rst_n = 1;
    model_reset();
    wait_apb_ready();
    wait_idle(2000.0, "power-on", status);
    if (status !== 32'h8)
      fail($sformatf("STATUS after power-on is %h, expected 8 (core_reset set)", status));
    check_staging("after power-on");
    reg_write(STATUS, 32'h8, 4'h1, 0, "STATUS clear");
    reg_expect(STATUS, 32'h0, "STATUS after clearing core_reset");
  endtask

  // Fills every word that a lookup below root_limit can read
  task automatic init_tables(int extra_writes);
    for (int s = 0; s < (root_limit + 127) / 128; s++)
      table_fill(0, 128 * s, 128 * s + 127, random_word(0));
    for (int level = 1; level <= 4; level++)
      for (int s = 0; s < (node_limit == 240 ? 256 : node_limit) / 32; s++)
        table_fill(level, 32 * s, 32 * s + 31, random_word(level));
    for (int s = 0; s < leaf_limit / 128; s++)
      table_fill(5, 16 * s, 16 * s + 15, random_word(5));
    for (int s = 0; s < 8; s++)
      table_fill(6, 16 * s, 16 * s + 15, random_word(6));
    for (int i = 0; i < extra_writes; i++) begin
      int target;
      target = rnd(7);
      if (target == 0)
        table_write(0, rnd(root_limit), random_word(0));
      else if (target <= 4)
        table_write(target, rnd(node_limit), random_word(target));
      else if (target == 5)
        table_write(5, rnd(leaf_limit / 8), random_word(5));
      else
        table_write(6, rnd(128), random_word(6));
    end
  endtask

  // A random address whose walk reads at least the given depth
  function automatic logic [31:0] addr_with_depth(int depth);
    logic [31:0] addr;
    logic [4:0]  result;
    for (int tries = 0; tries < 4000; tries++) begin
      addr = make_addr();
      result = walk(addr, 6'd0, 2'd0, 0);
      if (int'(result[4:2]) >= depth)
        return addr;
    end
    return addr;
  endfunction

  // Best leaf of a walk (bench copy of the walk without the result stage)
  function automatic logic [10:0] best_leaf(logic [31:0] addr);
    logic [127:0] word;
    logic [10:0]  best;
    logic [7:0]   pointer;
    logic [4:0]   slot;
    bit           active;
    word = table_word(0, int'(addr[31:21]), 0);
    best = word[18:8];
    pointer = word[7:0];
    active = word[19];
    for (int level = 1; level <= 3; level++) begin
      slot = level == 1 ? addr[20:16] : level == 2 ? addr[15:11] : addr[10:6];
      if (active) begin
        word = table_word(level, int'(pointer), 0);
        if (word[32 + int'(slot)])
          best = word[82:72] + 11'(popcount({32'd0, word[63:32] & ((32'd1 << slot) - 32'd1)}));
        if (word[int'(slot)])
          pointer = word[71:64] + 8'(popcount({32'd0, word[31:0] & ((32'd1 << slot) - 32'd1)}));
        else
          active = 0;
      end
    end
    if (active) begin
      word = table_word(4, int'(pointer), 0);
      if (word[int'(addr[5:0])])
        best = word[74:64] + 11'(popcount(word[63:0] & ((64'd1 << addr[5:0]) - 64'd1)));
    end
    return best;
  endfunction

  // ---------------------------------------------------------------------------
  // Tests

  // Peak workload with a fill over unused root indices
  task automatic test_workload();
    logic [31:0] status;
    int fill_first;
    int fill_count;
    int window_cycles;
    int accepted;
    int reserved_during;
    real rate;
    real write_rate;
    real window_start_time;
    real window_end_time;

    window_cycles = 32 * 256;
    void'($value$plusargs("window=%d", window_cycles));
    window_cycles = 32 * ((window_cycles + 31) / 32);
    fill_first = 1536;
    fill_count = 512;

    power_on();
    init_tables(16);

    root_limit = fill_first;
    pipes_on(100);
    core_cycles(100);

    stage(0, 0, fill_first, fill_first + fill_count - 1, random_word(0));
    start_command(OP_FILL, 0, "workload fill");
    core_cycles(200);
    window_start = cycle + 1;
    window_end = window_start + window_cycles;
    for (int p = 0; p < 4; p++)
      window_accepted[p] = 0;
    window_start_time = $realtime + core_half;
    window_end_time = window_start_time + window_cycles * core_period;
    core_cycles(window_cycles + 2);
    if (!pend_active)
      fail("the workload fill ended before the measurement window did");
    finish_command("workload fill", command_limit(fill_count));
    reserved_during = done_reserved - command_reserved;
    drain();

    accepted = 0;
    for (int p = 0; p < 4; p++)
      accepted += window_accepted[p];
    rate = real'(accepted) / (real'(window_cycles) * 31.0 / 32.0);
    write_rate = real'(fill_count) / real'(reserved_during);
    $display("window %0d cycles, accepted %0d (pipes %0d %0d %0d %0d), responses %0d",
             window_cycles, accepted, window_accepted[0], window_accepted[1], window_accepted[2],
             window_accepted[3], responses);
    $display("walk depth 0..4: %0d %0d %0d %0d %0d", depth_count[0], depth_count[1], depth_count[2],
             depth_count[3], depth_count[4]);
    $display("fill of %0d words took %0d reserved cycles from its access edge to done", fill_count, reserved_during);
    $display("FIGURE window_start_ns %0.1f", window_start_time);
    $display("FIGURE window_end_ns %0.1f", window_end_time);
    $display("FIGURE lookups_per_cycle %0.3f", rate);
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE writes_per_reserved_cycle %0.3f", write_rate);
    for (int p = 0; p < 4; p++)
      if (window_accepted[p] < window_cycles / 64 * 31 - 2 || window_accepted[p] > window_cycles / 64 * 31 + 2)
        fail($sformatf("pipe %0d got %0d of %0d lookups in the window, not its share of 31 in 64 cycles",
                       p, window_accepted[p], accepted));
    if (accepted != window_cycles / 32 * 62)
      fail($sformatf("%0d lookups accepted in %0d cycles, expected two per non-reserved cycle (%0d)",
                     accepted, window_cycles, window_cycles / 32 * 62));
    if (max_latency != LATENCY)
      fail($sformatf("largest latency %0d cycles", max_latency));
    if (reserved_during > fill_count + 6)
      fail($sformatf("fill of %0d words needed %0d reserved cycles", fill_count, reserved_during));
    if (depth_count[4] == 0 || depth_count[0] == 0)
      fail("workload lacked walks to L4 or walks that stop at the root");
  endtask

  // Staging writes while a command is pending or a fill runs
  task automatic test_staging();
    logic [31:0] status;
    logic [31:0] addr;
    logic [10:0] best;
    logic [127:0] word;
    logic [11:0] victim [4];
    string names [4];
    int index;

    power_on();
    compact_table();
    init_tables(8);
    pipes_on(40);
    probe_percent = 50;

    victim[0] = DATA0 + 12'h4;
    victim[1] = INDEX;
    victim[2] = TARGET;
    victim[3] = LAST;
    names[0] = "DATA1";
    names[1] = "INDEX";
    names[2] = "TARGET";
    names[3] = "LAST";

    for (int v = 0; v < 4; v++) begin
      addr = addr_with_depth(2);
      best = best_leaf(addr);
      index = int'(best[10:3]);
      probe_addr = {addr};
      word = {64'd0, shadow_result[index] ^ (64'h80 << (8 * int'(best[2:0]))) ^ {rnd32(), 32'd0}};
      stage(5, 0, index, (index + 9) % 256, word);
      core_cycles(100);
      start_command(OP_WRITE, 0, "staging write");
      reg_write(victim[v], v == 2 ? 32'h6 : rnd32(), 4'hF, 1, $sformatf("%s while a write is pending", names[v]));
      status_read(status);
      if (!status[0])
        fail($sformatf("bench: write command ended before the %s write could be placed", names[v]));
      finish_command("staging write", command_limit(1));
      check_staging($sformatf("after the refused %s write", names[v]));
      table_check(5, index, "written word");
      table_check(6, index % 128, "bitmap word beside the write");
      table_check(5, (index + 1) % (leaf_limit / 8), "result word beside the write");
      core_cycles(200);
    end

    // A fill of 24 bitmap words with every staging write refused while it runs
    index = rnd(100);
    word = random_word(6);
    stage(6, 0, index, index + 23, word);
    start_command(OP_FILL, 0, "staging fill");
    for (int i = 0; i < 4; i++)
      reg_write(DATA0 + 12'(4 * i), rnd32(), 4'hF, 1, "DATA while a fill runs");
    reg_write(INDEX, 32'd3, 4'hF, 1, "INDEX while a fill runs");
    reg_write(TARGET, 32'd5, 4'hF, 1, "TARGET while a fill runs");
    reg_write(LAST, 32'd120, 4'hF, 1, "LAST while a fill runs");
    reg_write(INDEX, 32'd3, 4'h1, 1, "INDEX byte while a fill runs");
    reg_write(COMMAND, 32'd1, 4'hF, 1, "COMMAND while a fill runs");
    reg_write(STATUS, 32'h0, 4'hF, 0, "STATUS while a fill runs");
    status_read(status);
    if (!status[0])
      fail("bench: the fill ended before the staging writes were placed");
    finish_command("staging fill", command_limit(24));
    check_staging("after the refused writes during a fill");
    table_check(6, index, "first filled word");
    table_check(6, index + 23, "last filled word");
    table_check(6, index + 24, "word after the fill");
    if (index > 0)
      table_check(6, index - 1, "word before the fill");
    table_check(5, 3, "result word named by the refused INDEX");
    core_cycles(200);
    drain();
  endtask

  // APB reset in the middle of a fill, then a read command
  task automatic test_apb_reset_fill();
    logic [31:0] status;
    logic [127:0] word;
    logic [127:0] fill_word;
    bit seen_old;
    int checks [5];
    logic [63:0] old_bitmap [128];

    power_on();
    compact_table();
    init_tables(8);
    pipes_on(50);

    fill_word = random_word(6);
    for (int i = 0; i < 128; i++)
      if (shadow_bitmap[i] == fill_word[63:0])
        fill_word[0] = !fill_word[0];
    old_bitmap = shadow_bitmap;
    stage(6, 0, 0, 127, fill_word);
    start_command(OP_FILL, 0, "fill before APB reset");
    apb_align();
    #(1500.0);
    apb_reset_pulse(33.0);
    wait_apb_ready();

    // The fill goes on in the core, so busy stays high with done and aborted clear
    status_read(status);
    if (status !== 32'h9)
      fail($sformatf("STATUS right after APB reset is %h, expected 9 (busy, core_reset)", status));
    check_staging("after APB reset");
    wait_idle(command_limit(128), "fill across APB reset", status);
    if (status !== 32'h8)
      fail($sformatf("STATUS after the fill ended is %h, expected 8", status));

    // The fill's words must form a prefix of the range
    checks[0] = 0;
    checks[1] = 40;
    checks[2] = 80;
    checks[3] = 126;
    checks[4] = 127;
    seen_old = 0;
    foreach (checks[i]) begin
      table_read(6, checks[i], rnd(2) == 1, word);
      if (word === {64'd0, fill_word[63:0]}) begin
        if (seen_old)
          fail($sformatf("bitmap[%0d] has the fill word but an earlier index does not", checks[i]));
      end else if (word === {64'd0, old_bitmap[checks[i]]}) begin
        seen_old = 1;
        $display("bitmap[%0d] kept its old word across the APB reset", checks[i]);
      end else begin
        fail($sformatf("bitmap[%0d] reads %h after the fill across APB reset", checks[i], word));
      end
    end
    table_check(5, rnd(leaf_limit / 8), "result word read after APB reset");
    table_check(0, rnd(root_limit), "root word read after APB reset");

    // Repeat the fill so the shadow is exact again
    stage(6, 0, 0, 127, fill_word);
    start_command(OP_FILL, 0, "fill after APB reset");
    finish_command("fill after APB reset", command_limit(128));
    table_check(6, 77, "bitmap after the repeated fill");
    core_cycles(300);
    drain();
  endtask

  // Core resets during a command and in mid-traffic
  task automatic test_core_reset_command();
    logic [31:0] status;
    logic [31:0] value;
    logic [127:0] word;
    logic [31:0] addr;
    logic [10:0] best;
    int index;
    int tries;
    real edge_at;

    power_on();
    compact_table();
    init_tables(8);

    // A write whose token waits for the reserved cycle, hit by a 4 ns reset between APB edges
    addr = addr_with_depth(1);
    best = best_leaf(addr);
    index = int'(best[10:3]);
    word = {64'd0, shadow_result[index] ^ (64'h80 << (8 * int'(best[2:0])))};
    stage(5, 0, index, int'(model_last), word);
    // the access edge comes 15 ns after the aligned falling edge
    tries = 0;
    forever begin
      apb_align();
      edge_at = $realtime + 3.0 * APB_HALF;
      tries++;
      if (slot_at(edge_at) <= 4 || tries > 100)
        break;
      apb_aligned_at = -1.0;
    end
    start_command(OP_WRITE, 0, "write hit by core reset");
    $display("write command edge in slot %0d, core reset from 5.6 ns to 9.6 ns after it", slot_at(command_time));
    // now 5 ns after the access edge; the next APB edge is 5 ns away
    #(0.6);
    core_rst_n = 0;
    #(4.0);
    core_rst_n = 1;
    wait_idle(2000.0, "command ended by a 4 ns core reset", status);
    if (status[3:0] !== 4'b1100)
      fail($sformatf("STATUS after a core reset during a write is %h, expected c (core_reset, aborted)", status));
    reg_write(STATUS, 32'h8, 4'h1, 0, "STATUS clear");
    reg_expect(STATUS, 32'h4, "STATUS after clearing core_reset");

    // The next command completes and the word is as written
    stage(5, 0, index, int'(model_last), word);
    start_command(OP_WRITE, 0, "write after core reset");
    finish_command("write after core reset", command_limit(1));
    table_check(5, index, "word written after core reset");
    pipes_on(60);
    probe_addr = {addr};
    probe_percent = 30;
    core_cycles(200);
    drain();

    // A write accepted after a core reset but before its event reaches the APB side is aborted
    word = {64'd0, shadow_result[index] ^ 64'h8000};
    stage(5, 0, index, int'(model_last), word);
    apb_align();
    fork
      begin
        #(6.0);
        core_rst_n = 0;
        #(2.0);
        core_rst_n = 1;
      end
      start_command(OP_WRITE, 0, "write between a core reset and its event");
    join
    wait_idle(2000.0, "write between a core reset and its event", status);
    if (status[3:0] !== 4'b1100)
      fail($sformatf("STATUS after a write accepted before the core-reset event is %h, expected c", status));
    reg_write(STATUS, 32'h8, 4'h1, 0, "STATUS clear");
    stage(5, 0, index, int'(model_last), word);
    start_command(OP_WRITE, 0, "write after the event");
    finish_command("write after the event", command_limit(1));
    table_check(5, index, "word written after the event");

    // A fill of unused L4 nodes cut by a core reset; its words form a prefix
    word = random_word(4);
    stage(4, 0, 240, 255, word);
    start_command(OP_FILL, 0, "fill hit by core reset");
    core_cycles(200);
    core_reset_pulse(4.0);
    wait_idle(2000.0, "fill ended by a core reset", status);
    if (status[3:0] !== 4'b1100)
      fail($sformatf("STATUS after a core reset during a fill is %h, expected c", status));
    reg_write(STATUS, 32'h8, 4'h1, 0, "STATUS clear");
    stage(4, 0, 240, 255, word);
    start_command(OP_FILL, 0, "fill after core reset");
    finish_command("fill after core reset", command_limit(16));
    table_check(4, 255, "node filled after core reset");

    // Core resets in mid-traffic: in-flight lookups dropped, held requests accepted after
    pipes_on(100);
    probe_percent = 0;
    for (int i = 0; i < 4; i++) begin
      core_cycles(100 + rnd(40));
      if (i == 2)
        for (int p = 0; p < 4; p++)
          pipe_rate[p] = 70;
      core_reset_pulse(i == 3 ? 2.3 : 4.0);
      core_cycles(60);
      apb_align();
      wait_idle(2000.0, "core reset in mid-traffic", status);
      if (status[3] !== 1'b1)
        fail($sformatf("STATUS after a core reset in mid-traffic is %h, core_reset not set", status));
      reg_write(STATUS, 32'h8, 4'h1, 0, "STATUS clear");
    end
    core_cycles(100);
    drain();
    if (held_through_reset == 0 || accepted_after_reset < held_through_reset)
      fail($sformatf("requests held through reset: %0d, accepted in the first cycle after: %0d",
                     held_through_reset, accepted_after_reset));
    table_write(5, index, word ^ 128'h8080);
    table_check(5, index, "write after the resets");

    // The first command after a core reset is taken as promptly as any other. Its access edge is placed in
    // slot 26, so that the copy lands exactly two cycles before the reserved cycle begins, and a take one cycle
    // late would move every token, and done, on by 32 cycles.
    pipes_on(50);
    for (int i = 0; i < 3; i++) begin
      core_reset_pulse(4.0);
      core_cycles(20);
      apb_align();
      wait_idle(2000.0, "core reset before a prompt command", status);
      reg_write(STATUS, 32'h8, 4'h1, 0, "STATUS clear");
      case (i)
        0: stage(5, 0, index, int'(model_last), shadow_word(5, index));
        1: stage(0, 1, index, int'(model_last), {model_data[3], model_data[2], model_data[1], model_data[0]});
        default: stage(4, 0, 240, 243, random_word(4));
      endcase
      core_cycles(200);
      tries = 0;
      forever begin
        apb_align();
        edge_at = $realtime + 3.0 * APB_HALF;
        tries++;
        if (slot_at(edge_at) == 26 || tries > 200)
          break;
        apb_aligned_at = -1.0;
      end
      if (tries > 200)
        fail("bench: no APB access edge found in slot 26");
      start_command(i == 0 ? OP_WRITE : i == 1 ? OP_READ : OP_FILL, 0, "first command after a core reset");
      finish_command("first command after a core reset", command_limit(4));
      if (i == 1) begin
        for (int w = 0; w < 4; w++) begin
          reg_read(READ0 + 12'(4 * w), value, 0, "READ");
          word[32 * w +: 32] = value;
          model_read[w] = value;
        end
        if (word !== shadow_word(0, index))
          fail($sformatf("root[%0d] read as the first command after a core reset: %h, expected %h",
                         index, word, shadow_word(0, index)));
      end
    end
    core_cycles(100);
    drain();
  endtask

  // One and two pipes holding valid: rate and tags
  task automatic test_rates();
    int windows;
    int expected;
    int pairs [3][2];

    power_on();
    compact_table();
    init_tables(4);
    windows = 32;

    for (int p = 0; p < 4; p++) begin
      pipes_off();
      pipe_enable[p] = 1;
      pipe_rate[p] = 100;
      core_cycles(64 + rnd(32));
      window_start = cycle + 1;
      window_end = window_start + 32 * windows;
      for (int q = 0; q < 4; q++)
        window_accepted[q] = 0;
      core_cycles(32 * windows + 2);
      $display("one pipe (%0d): %0d accepted in %0d cycles, rate %0.3f per non-reserved cycle", p,
               window_accepted[p], 32 * windows, real'(window_accepted[p]) / (31.0 * windows));
      if (window_accepted[p] != 31 * windows)
        fail($sformatf("pipe %0d alone: %0d accepted in %0d cycles, expected %0d",
                       p, window_accepted[p], 32 * windows, 31 * windows));
      drain();
    end

    pairs[0] = '{0, 1};
    pairs[1] = '{2, 3};
    pairs[2] = '{1, 3};
    for (int i = 0; i < 3; i++) begin
      pipes_off();
      pipe_enable[pairs[i][0]] = 1;
      pipe_enable[pairs[i][1]] = 1;
      pipe_rate[pairs[i][0]] = 100;
      pipe_rate[pairs[i][1]] = 100;
      core_cycles(64 + rnd(32));
      window_start = cycle + 1;
      window_end = window_start + 32 * windows;
      for (int q = 0; q < 4; q++)
        window_accepted[q] = 0;
      core_cycles(32 * windows + 2);
      $display("two pipes (%0d, %0d): %0d and %0d accepted in %0d cycles", pairs[i][0], pairs[i][1],
               window_accepted[pairs[i][0]], window_accepted[pairs[i][1]], 32 * windows);
      for (int j = 0; j < 2; j++)
        if (window_accepted[pairs[i][j]] != 31 * windows)
          fail($sformatf("pipe %0d with one other: %0d accepted in %0d cycles, expected %0d",
                         pairs[i][j], window_accepted[pairs[i][j]], 32 * windows, 31 * windows));
      drain();
    end

    // Three pipes share two lanes
    pipes_on(100);
    pipe_enable[2] = 0;
    core_cycles(64);
    window_start = cycle + 1;
    window_end = window_start + 32 * windows;
    for (int q = 0; q < 4; q++)
      window_accepted[q] = 0;
    core_cycles(32 * windows + 2);
    expected = window_accepted[0] + window_accepted[1] + window_accepted[3];
    $display("three pipes: %0d %0d %0d accepted", window_accepted[0], window_accepted[1], window_accepted[3]);
    if (expected != 62 * windows)
      fail($sformatf("three pipes: %0d accepted in %0d cycles, expected %0d", expected, 32 * windows, 62 * windows));
    foreach (pairs[i])
      if (window_accepted[i == 2 ? 3 : i] < 62 * windows / 3 - 2 || window_accepted[i == 2 ? 3 : i] > 62 * windows / 3 + 2)
        fail($sformatf("three pipes: pipe %0d got %0d of %0d", i == 2 ? 3 : i, window_accepted[i == 2 ? 3 : i], expected));
    drain();
  endtask

  // In-place writes and a copy-on-write publish in mid-traffic
  task automatic test_update();
    logic [31:0] addr;
    logic [10:0] best;
    logic [127:0] word;
    logic [127:0] node;
    logic [4:0]  result;
    int index;
    int root;
    int slot_bit [1:3];
    int before_old;
    int before_new;

    power_on();
    compact_table();
    init_tables(8);
    pipes_on(70);

    // in-place result write
    for (int i = 0; i < 3; i++) begin
      addr = addr_with_depth(i + 1);
      best = best_leaf(addr);
      index = int'(best[10:3]);
      probe_addr = {addr, addr ^ 32'h1, addr ^ 32'h40};
      probe_percent = 60;
      core_cycles(150);
      word = {64'd0, shadow_result[index] ^ (64'h80 << (8 * int'(best[2:0])))};
      table_write(5, index, word);
      core_cycles(150);
    end

    // in-place bitmap write
    for (int i = 0; i < 3; i++) begin
      for (int tries = 0; tries < 1000; tries++) begin
        addr = make_addr();
        result = walk(addr, 6'd0, 2'd1, 0);
        if (result[1])
          break;
      end
      best = best_leaf(addr);
      word = {64'd0, shadow_result[best[10:3]]};
      index = int'(word[8 * int'(best[2:0]) +: 7]);
      probe_addr = {addr};
      mode_fixed = 2;
      core_cycles(150);
      table_write(6, index, {64'd0, ~shadow_bitmap[index]});
      core_cycles(150);
      mode_fixed = -1;
    end

    // copy-on-write publish: new nodes in unused slot 250 of every level, then one root write
    root = rnd(root_limit);
    for (int level = 1; level <= 3; level++)
      slot_bit[level] = rnd(32);
    node = random_word(4);
    table_write(4, 250, node);
    for (int level = 3; level >= 1; level--) begin
      node = random_word(level);
      node[31:0] = 32'd1 << slot_bit[level];
      node[71:64] = 8'd250;
      table_write(level, 250, node);
    end
    probe_addr = {};
    for (int i = 0; i < 16; i++) begin
      addr = rnd32();
      addr[31:21] = 11'(root);
      if (i % 4 != 0)
        addr[20:16] = 5'(slot_bit[1]);
      if (i % 4 > 1)
        addr[15:11] = 5'(slot_bit[2]);
      if (i % 4 == 3)
        addr[10:6] = 5'(slot_bit[3]);
      probe_addr.push_back(addr);
    end
    probe_percent = 70;
    core_cycles(200);
    before_old = either_old;
    before_new = either_new;
    word = random_word(0);
    word[7:0] = 8'd250;
    word[19] = 1;
    table_write(0, root, word);
    $display("root publish: %0d lookups in flight saw the old tree, %0d the new one",
             either_old - before_old, either_new - before_new);
    core_cycles(300);
    drain();
    table_check(0, root, "published root");
    $display("lookups that could see either table: %0d saw old, %0d saw new", either_old, either_new);
  endtask

  // A command as the first access after APB reset
  task automatic test_first_access();
    logic [31:0] status;
    logic [31:0] value;
    logic [127:0] word;
    bit error;

    power_on();
    compact_table();
    init_tables(4);
    pipes_on(40);

    // idle core: the read command is taken and completes
    apb_reset_pulse(27.0);
    wait_apb_ready();
    start_command(OP_READ, 0, "read as first access after APB reset");
    finish_command("first read", command_limit(1));
    for (int i = 0; i < 4; i++) begin
      reg_read(READ0 + 12'(4 * i), value, 0, "READ");
      word[32 * i +: 32] = value;
      model_read[i] = value;
    end
    if (word !== shadow_word(0, 0))
      fail($sformatf("root[0] read as first access: %h, expected %h", word, shadow_word(0, 0)));

    // busy core: a fill goes on in the core, the first command after APB reset is refused
    stage(4, 0, 240, 255, random_word(4));
    start_command(OP_FILL, 0, "fill before APB reset");
    apb_align();
    #(50.0);
    apb_reset_pulse(27.0);
    wait_apb_ready();
    apb_xfer(1, COMMAND, 32'd1, 4'hF, value, error);
    if ($isunknown(error) || error !== 1'b1)
      fail("COMMAND as the first access after APB reset was not refused while the core was busy");
    status_read(status);
    if (status !== 32'h9)
      fail($sformatf("STATUS after the refused command is %h, expected 9", status));
    wait_idle(command_limit(16), "fill across APB reset", status);
    if (status !== 32'h8)
      fail($sformatf("STATUS after the fill is %h, expected 8", status));
    // the fill ran on in the core; nothing reads these nodes
    table_check(4, 255, "node filled across APB reset");

    // idle core: a write as first access (all staging zero) writes root[0] with 0
    apb_reset_pulse(41.0);
    wait_apb_ready();
    arm_pending(0, 0, 0, 128'd0);
    apb_xfer(1, COMMAND, 32'd1, 4'hF, value, error);
    if ($isunknown(error) || error !== 1'b0)
      fail("COMMAND write as the first access after APB reset refused with the core idle");
    model_command = 1;
    command_count++;
    finish_command("first write", command_limit(1));
    table_check(0, 0, "root[0] after the first-access write");
    probe_addr = {32'h0000_1234, 32'h001F_FFFF};
    probe_percent = 30;
    core_cycles(300);
    drain();
  endtask

  // ready low through every core reset, held requests accepted after it
  task automatic test_ready_reset();
    logic [31:0] status;
    real widths [6];

    power_on();
    compact_table();
    init_tables(4);
    // Each pulse covers at least two core edges, so each must be seen. Shorter pulses may or may not be, and
    // none is sent.
    widths[0] = 4.0;
    widths[1] = 1.7;
    widths[2] = 2.7;
    widths[3] = 4.0;
    widths[4] = 7.7;
    widths[5] = 1.3;

    pipes_on(100);
    foreach (widths[i]) begin
      core_cycles(80 + rnd(64));
      if (i == 3)
        pipes_on(50);
      core_reset_pulse(widths[i]);
      core_cycles(80);
      apb_align();
      wait_idle(2000.0, "core reset event", status);
      if (status[3] !== 1'b1)
        fail($sformatf("STATUS %h after a core reset of %0.1f ns, core_reset not set", status, widths[i]));
      reg_write(STATUS, 32'h8, 4'h1, 0, "STATUS clear");
    end
    core_cycles(50);
    drain();
    $display("%0d core resets took effect, %0d requests held through them, %0d accepted in the first cycle after",
             reset_count, held_through_reset, accepted_after_reset);
    if (reset_count != 7)
      fail($sformatf("%0d core resets took effect, expected 7 with power-on", reset_count));
    if (accepted_after_reset < held_through_reset || held_through_reset == 0)
      fail("a request held through reset was not accepted in the first cycle after it");
    table_write(5, 7, random_word(5));
    table_check(5, 7, "write after the resets");
  endtask

  // Each reset alone in mid-traffic
  task automatic test_reset_alone();
    logic [31:0] status;
    logic [31:0] value;
    bit error;
    int refused;

    power_on();
    compact_table();
    init_tables(4);
    pipes_on(60);

    // APB reset alone: lookups stay exact, the first access right after it is answered
    for (int i = 0; i < 3; i++) begin
      core_cycles(100);
      reg_write(TARGET, 32'h105, 4'hF, 0, "TARGET before APB reset");
      reg_write(DATA0, rnd32(), 4'hF, 0, "DATA0 before APB reset");
      apb_reset_pulse(20.0 + 13.0 * i);
      wait_apb_ready();
      status_read(status);
      if (status !== 32'h8)
        fail($sformatf("STATUS as the first access after APB reset is %h, expected 8", status));
      check_staging("after APB reset alone");
    end
    reg_write(STATUS, 32'h8, 4'h1, 0, "STATUS clear");
    table_write(5, 9, random_word(5));
    table_check(5, 9, "write after APB resets");

    // Core reset alone, long enough for APB traffic to run through it
    stage(5, 0, 11, int'(model_last), random_word(5));
    apb_align();
    #(0.6);
    core_rst_n = 0;
    #(30.0);
    refused = 0;
    for (int i = 0; i < 8; i++) begin
      status_read(status);
      if (status[0] !== 1'b1 || status[3] !== 1'b1)
        fail($sformatf("STATUS during core reset is %h, expected busy and core_reset", status));
      apb_xfer(1, COMMAND, 32'd1, 4'hF, value, error);
      if (error !== 1'b1)
        fail("COMMAND accepted while the core was in reset");
      else
        refused++;
      reg_write(DATA0, 32'h1234, 4'hF, 1, "DATA0 while the core is in reset");
    end
    status_read(status);
    if (status !== 32'hb)
      fail($sformatf("STATUS after refused commands during core reset is %h, expected b (busy, done kept, core_reset)",
                     status));
    core_rst_n = 1;
    wait_idle(3000.0, "core-reset event after a long core reset", status);
    if (status[0]) begin
      fail("the core-reset event of a 30 ns+ core reset never completed, so no command can start");
      drain();
      return;
    end
    if (status !== 32'ha)
      fail($sformatf("STATUS after a long core reset is %h, expected a (done kept, core_reset)", status));
    reg_write(STATUS, 32'h8, 4'h1, 0, "STATUS clear");
    table_write(5, 11, random_word(5));
    table_check(5, 11, "write after a long core reset");
    pipes_on(60);
    core_cycles(300);
    drain();
  endtask

  // A second core reset that starts after the first event has fallen but before its acknowledge has, with STATUS
  // cleared between the two events. The second event may only rise once that acknowledge has fallen, and the APB
  // side must then see it and set core_reset again. Between the two handshakes busy reads 0 for two APB cycles
  // while the core is in reset, and a write command accepted there must end as aborted without writing.
  task automatic test_core_reset_twice();
    logic [31:0]  status;
    logic [127:0] old_word;
    logic [127:0] new_word;
    logic [127:0] word;
    int           polls;
    int           release_edge;

    power_on();

    // Old word, and the write that the gap will carry, staged while staging is still allowed
    old_word = random_word(5);
    new_word = {64'd0, ~old_word[63:0]};
    table_write(5, 3, old_word);
    stage(5, 0, 3, int'(model_last), new_word);

    // First reset, held until the APB side has seen its event and the core the acknowledge
    apb_align();
    #(0.6);
    core_rst_n = 0;
    polls = 0;
    do begin
      status_read(status);
      polls++;
    end while (status[3] !== 1'b1 && polls < 20);
    if (status !== 32'hb)
      fail($sformatf("STATUS during a held core reset is %h, expected b (busy, done kept, core_reset)", status));
    reg_write(STATUS, 32'h8, 4'h1, 0, "STATUS clear during core reset");
    reg_expect(STATUS, 32'h3, "STATUS after the clear, first event still up");

    // Release for two core edges, just after an APB edge. The first event falls at the fourth core edge after
    // the release and the second reset acts from the sixth, both within 5 ns of that APB edge, so no APB edge
    // would sample the event low if it rose again at once. The acknowledge falls at the third APB edge after the
    // release.
    @(posedge apb_clk);
    @(negedge core_clk);
    #(0.13);
    core_rst_n = 1;
    release_edge = apb_edges;
    #(2.0 * core_period);
    core_rst_n = 0;

    // Write in the gap
    // busy reads 0 from the third APB edge after the release until the second event is seen at the fifth, so
    // only an access edge at the fourth or fifth is accepted. The access phase is placed to end at the fourth,
    // counted from the release as the bench sees it. Polling STATUS for busy 0 first would put the access edge
    // at the sixth at the earliest, where the write is refused.
    wait (apb_edges == release_edge + 2);
    @(negedge apb_clk);
    apb_aligned_at = $realtime;
    start_command(OP_WRITE, 0, "write while busy reads 0 between two core-reset events");
    if (apb_edges != release_edge + 4)
      fail($sformatf("bench: the write's access edge is APB edge %0d after the release, expected 4",
                     apb_edges - release_edge));
    status_read(status);
    if (status[0] !== 1'b1)
      fail($sformatf("STATUS %h in the transfer right after the write in the gap, busy low", status));

    // By now the first acknowledge has fallen and the second event has been seen and has ended the write
    wait (apb_edges == release_edge + 10);
    status_read(status);
    if (status !== 32'hd)
      fail($sformatf("STATUS %h in a second core reset that began before the first acknowledge fell, with a write accepted between the events, expected d (busy, aborted, core_reset)",
                     status));
    core_rst_n = 1;
    wait_idle(2000.0, "second core-reset event", status);
    if (status !== 32'hc)
      fail($sformatf("STATUS after the second core-reset event is %h, expected c (aborted, core_reset)", status));
    reg_write(STATUS, 32'h8, 4'h1, 0, "STATUS clear");
    reg_expect(STATUS, 32'h4, "STATUS after clearing core_reset");

    // The aborted write left the old word, and the same write then completes
    table_read(5, 3, rnd(2) == 1, word);
    if (word !== old_word)
      fail($sformatf("result[3] after the write aborted by the second event reads %h, expected the old word %h",
                     word, old_word));
    table_write(5, 3, new_word);
    table_check(5, 3, "write after the two core resets");
  endtask

  // Register map, byte strobes and command refusals
  task automatic test_apb_map();
    logic [31:0] status;
    logic [31:0] value;
    logic [127:0] word;
    logic [11:0] unmapped [8];
    logic [31:0] command_before;
    int bad [8][4];

    power_on();

    unmapped[0] = 12'h014;
    unmapped[1] = 12'h018;
    unmapped[2] = 12'h01C;
    unmapped[3] = 12'h040;
    unmapped[4] = 12'h100;
    unmapped[5] = 12'hFFC;
    unmapped[6] = 12'h800;
    unmapped[7] = 12'h044;
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], value, 1, "unmapped read");
      reg_write(unmapped[i], rnd32(), 4'hF, 1, "unmapped write");
    end
    for (int i = 0; i < 4; i++)
      reg_write(READ0 + 12'(4 * i), rnd32(), 4'hF, 1, "write to READ");

    // staging registers with random strobes, low address bits ignored
    for (int i = 0; i < 40; i++) begin
      logic [11:0] addr;
      case (rnd(4))
        0: addr = TARGET;
        1: addr = INDEX;
        2: addr = LAST;
        default: addr = DATA0 + 12'(4 * rnd(4));
      endcase
      reg_write(addr | 12'(rnd(4)), rnd32(), 4'(rnd(16)), 0, "staging write");
      reg_expect(addr | 12'(rnd(4)), addr == TARGET ? model_target : addr == INDEX ? model_index :
                 addr == LAST ? model_last : model_data[addr[3:2]], "staging read back");
    end
    check_staging("after strobed writes");

    // refused commands leave STATUS and COMMAND alone
    bad[0] = '{1, 0, 0, 32'h0};     // pstrb[0] low
    bad[1] = '{0, 0, 0, 32'hF};     // op 0
    bad[2] = '{1, 7, 0, 32'hF};     // target 7
    bad[3] = '{1, 1, 256, 32'hF};   // L1 index out of range
    bad[4] = '{3, 6, 128, 32'hF};   // bitmap index out of range
    bad[5] = '{2, 5, 10, 32'hF};    // fill with LAST below INDEX (LAST 9)
    bad[6] = '{2, 4, 200, 32'hF};   // fill with LAST out of range (LAST 300)
    bad[7] = '{3, 5, 300, 32'hF};   // result index out of range
    reg_write(STATUS, 32'h8, 4'h1, 0, "STATUS clear");
    foreach (bad[i]) begin
      reg_write(TARGET, 32'(bad[i][1]), 4'hF, 0, "TARGET");
      reg_write(INDEX, 32'(bad[i][2]), 4'hF, 0, "INDEX");
      reg_write(LAST, i == 5 ? 32'd9 : 32'd300, 4'hF, 0, "LAST");
      reg_read(COMMAND, command_before, 0, "COMMAND");
      reg_write(COMMAND, 32'(bad[i][0]), 4'(bad[i][3]), 1, $sformatf("bad command %0d", i));
      reg_expect(STATUS, 32'h0, "STATUS after a refused command");
      reg_expect(COMMAND, command_before, "COMMAND after a refused command");
    end

    // every target read back from both lanes, each read after one of another word
    for (int t = 0; t <= 6; t++) begin
      int index;
      index = rnd(t == 0 ? 2048 : t == 6 ? 128 : 256);
      table_write(t, index, rnd128());
      table_read(t, index, 0, word);
      if (word !== shadow_word(t, index))
        fail($sformatf("lane 0 read of %0d[%0d]: %h, expected %h", t, index, word, shadow_word(t, index)));
      table_read(t, index, 1, word);
      if (word !== shadow_word(t, index))
        fail($sformatf("lane 1 read of %0d[%0d]: %h, expected %h", t, index, word, shadow_word(t, index)));
    end

    // edge indices accepted; reads are zero-extended
    table_write(6, 127, rnd128());
    table_check(6, 127, "bitmap 127");
    table_write(1, 255, rnd128());
    table_check(1, 255, "L1 255");
    table_write(0, 2047, rnd128());
    table_read(0, 2047, 1, word);
    if (word[127:39] != 0)
      fail($sformatf("root read not zero-extended: %h", word));
    table_check(0, 2047, "root 2047");
    table_write(5, 0, rnd128());
    table_check(5, 0, "result 0");
    reg_expect(COMMAND, OP_READ, "COMMAND after a read");
    table_fill(2, 250, 255, rnd128());
    reg_expect(COMMAND, OP_FILL, "COMMAND after a fill");
    table_check(2, 252, "L2 fill");

    // STATUS: only bit 3 clears, only with pstrb[0]
    reg_write(STATUS, 32'hFFFF_FFFF, 4'hF, 0, "STATUS write");
    reg_expect(STATUS, 32'h2, "STATUS after writing ones");
    core_reset_pulse(4.0);
    core_cycles(10);
    apb_align();
    wait_idle(2000.0, "core reset", status);
    if (status !== 32'ha)
      fail($sformatf("STATUS after an idle core reset is %h, expected a", status));
    reg_write(STATUS, 32'h8, 4'hE, 0, "STATUS write without pstrb[0]");
    reg_expect(STATUS, 32'ha, "STATUS after a write without pstrb[0]");
    reg_write(STATUS, 32'h7, 4'hF, 0, "STATUS write of low bits");
    reg_expect(STATUS, 32'ha, "STATUS after writing bits 2:0");
    reg_write(STATUS, 32'h8, 4'h1, 0, "STATUS clear");
    reg_expect(STATUS, 32'h2, "STATUS after clearing core_reset");
  endtask

  // The specification's worked example: 10.1.2.3 from port 12, strict
  function automatic void walk_example();
    logic [4:0] result;
    shadow_root[80] = {19'd0, 1'b1, 11'd1, 8'd4};
    shadow_node[1][4] = {45'd0, 11'd2, 8'd9, 32'h0A, 32'h83};
    shadow_node[2][10] = {45'd0, 11'd6, 8'd0, 32'h1, 32'h0};
    shadow_result[0] = 64'h0085_0000_0000_0000;
    shadow_bitmap[5] = 64'h1000;
    result = walk(32'h0A01_0203, 6'd12, 2'd2, 0);
    if (result !== 5'b010_11)
      fail($sformatf("bench walk of the specification's example gives %b", result));
    result = walk(32'h0A01_0203, 6'd13, 2'd2, 0);
    if (result[1:0] !== 2'b10)
      fail("bench walk of the example from port 13, strict");
    result = walk(32'h0A01_0203, 6'd13, 2'd1, 0);
    if (result[1:0] !== 2'b11)
      fail("bench walk of the example from port 13, loose");
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks, watchdog and test selection

  initial begin
    core_period = 0.8;
    void'($value$plusargs("period_ns=%f", core_period));
    core_half = core_period / 2.0;
    core_clk = 0;
    forever #(core_half) core_clk = !core_clk;
  end

  initial begin
    apb_clk = 0;
    #(APB_FIRST_EDGE);
    forever begin
      apb_clk = 1;
      #(APB_HALF);
      apb_clk = 0;
      #(APB_HALF);
    end
  end

  initial begin
    real limit_us;
    limit_us = 2000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH ERROR: watchdog expired after %0.0f us in test %s", limit_us, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int seed;
    core_rst_n = 0;
    apb_rst_n = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    apb_pstrb = 0;
    scan_en = 0;
    scan_in = 0;
    core_sync1 = 1;
    core_sync2 = 1;
    core_in_reset = 1;
    slot_model = 0;
    apb_sync1 = 1;
    apb_sync2 = 1;
    apb_in_reset = 1;
    for (int p = 0; p < 4; p++) begin
      req_valid[p] = 0;
      req_addr[p] = 0;
      req_port[p] = 0;
      req_mode[p] = 0;
      req_tag[p] = 0;
      pipe_enable[p] = 0;
      pipe_rate[p] = 0;
      pipe_fresh[p] = 1;
      next_tag[p] = 8'(17 * p);
      accepted_total[p] = 0;
      window_accepted[p] = 0;
    end
    for (int d = 0; d < 5; d++)
      depth_count[d] = 0;
    model_reset();

    walk_example();

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);

    // A comma-separated list runs its tests one after another, each from its own power-on
    begin
      string tests [$];
      int    first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          tests.push_back(test_name.substr(first, i - 1));
          first = i + 1;
        end
      foreach (tests[i])
        case (tests[i])
          "workload": test_workload();
          "staging": test_staging();
          "apb_reset_fill": test_apb_reset_fill();
          "core_reset_command": test_core_reset_command();
          "rates": test_rates();
          "update": test_update();
          "first_access": test_first_access();
          "ready_reset": test_ready_reset();
          "reset_alone": test_reset_alone();
          "apb_map": test_apb_map();
          "core_reset_twice": test_core_reset_twice();
          default: fail($sformatf("unknown test %s", tests[i]));
        endcase
    end

    $display("test %s: %0d lookups answered, %0d core resets, finished at %0.1f us",
             test_name, responses, reset_count, $realtime / 1000.0);
    $display("completion time checked on %0d of %0d commands", timed_commands, command_count);
    if (command_count > 0 && timed_commands == 0)
      fail("no command had its completion time checked");
    finish_run();
  end

endmodule
