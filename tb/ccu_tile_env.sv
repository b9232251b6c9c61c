// The top as one tile sees it, with the tile benches' checks
`timescale 1ns/1ps

module ccu_tile_env #(
  parameter int    ENTRIES = 32,
  parameter string DEFAULT_TEST = ""
) (
  output logic         clk,
  output logic         rst_n,
  output logic         scan_en,
  output logic [3:0]   scan_in,
  input  logic [3:0]   scan_out,
  output logic [2:0]   tile_id,
  input  logic         nrq_valid,
  input  logic [9:0]   nrq_index,
  output logic         nrs_valid,
  output logic [127:0] nrs_data,
  input  logic         hrq_valid,
  input  logic [9:0]   hrq_addr,
  output logic         hrs_valid,
  output logic [63:0]  hrs_data,
  output logic         ctx_valid,
  output logic [80:0]  ctx_data,
  input  logic         ctx_ready,
  input  logic         srv_valid,
  input  logic [63:0]  srv_data,
  output logic         srv_credit,
  output logic         cfg_valid,
  output logic [9:0]   cfg_addr,
  output logic [31:0]  cfg_data,
  output logic         cfg_hiz_enable,
  output logic [4:0]   cfg_depth_shift,
  input  logic [5:0]   sts_headroom,
  input  logic         sts_idle,
  input  logic         sts_test_start,
  input  logic [2:0]   sts_bypass_hits,
  input  logic         sts_hiz_valid,
  input  logic [3:0]   sts_hiz_cycles,
  input  logic         sts_done_valid,
  input  logic         sts_done_half,
  input  logic         sts_err_valid,
  input  logic [15:0]  sts_err_instance
);

  // Case file word kinds
  localparam logic [7:0] KIND_END      = 8'h00;
  localparam logic [7:0] KIND_SETTINGS = 8'h01;
  localparam logic [7:0] KIND_NODE     = 8'h02;
  localparam logic [7:0] KIND_HIZ      = 8'h03;
  localparam logic [7:0] KIND_CFG      = 8'h04;
  localparam logic [7:0] KIND_ROOT     = 8'h05;
  localparam logic [7:0] KIND_SURVIVOR = 8'h06;
  localparam logic [7:0] KIND_TEST     = 8'h07;
  localparam logic [7:0] KIND_LOOKUP   = 8'h08;
  localparam logic [7:0] KIND_ERROR    = 8'h09;
  localparam logic [7:0] KIND_DONE     = 8'h0A;
  localparam logic [7:0] KIND_SCENE    = 8'h0B;
  localparam logic [7:0] KIND_PUSH     = 8'h0C;

  localparam int CASE_WORDS     = 8192;
  localparam int MAX_ROOTS      = 1024;
  localparam int MAX_CFG        = 256;
  localparam int RESET_CYCLES   = 32;
  localparam int HIZ_TRIP       = 6;
  localparam int QUIET_CYCLES   = 200;
  localparam int STALL_LIMIT    = 6000;
  localparam longint CYCLE_LIMIT = 400000;
  localparam int MAX_REPORTS    = 20;
  localparam int MAX_SCENES     = 8;

  // Issue order: a test's decision is at cycle 24, in the slot of the pick
  // three tests later, and the oldest instance's reserve is G entries.
  localparam int DECISION_CYCLES = 24;
  localparam int RESERVE         = 16;

  // The specification leaves the phase origin to the tile. We count phase 0 in the first
  // cycle after the last reset edge, so a node request of tile t shows at the port in our
  // phase t + 2: one cycle for the tile's rst_n port flop and one for the request flop,
  // which is loaded at the end of the slot.
  localparam logic [2:0] PHASE_OFFSET = 3'd2;

  // Clock
  real period_ns = 1.25;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Case contents
  logic [159:0] case_words [CASE_WORDS];
  logic [127:0] node_memory [1024];
  logic [63:0]  hiz_memory [1024];
  logic [80:0]  roots [MAX_ROOTS];
  logic [9:0]   cfg_write_addr [MAX_CFG];
  logic [31:0]  cfg_write_data [MAX_CFG];
  int           root_count;
  int           cfg_count;
  int           scene_count;
  int           scene_first_cfg [MAX_SCENES + 1];
  int           scene_first_root [MAX_SCENES + 1];
  int           scene;
  bit           pushes [int];
  string        test_name;

  logic [2:0]   setting_tile_id;
  logic         setting_hiz_enable;
  logic [4:0]   setting_depth_shift;
  logic         setting_check_rate;
  logic         setting_expect_bypass;
  logic [15:0]  setting_hiz_fill;
  int           credit_delay_min;
  int           credit_delay_max;
  int           drought_every;
  int           drought_length;
  int           root_gap_max;
  int           reset_passes;
  int           cfg_gap_max;
  int           window_root;
  int           window_tail;
  int           window_end_done;
  int unsigned  seed;

  // Expected results of one complete pass
  int unsigned  expected_survivors [bit [63:0]];
  int unsigned  expected_errors [bit [15:0]];
  int unsigned  expected_tests [1024];
  int unsigned  expected_lookups [1024];
  int unsigned  expected_done [2];
  int unsigned  expected_survivor_total;
  int unsigned  expected_test_total;
  int unsigned  expected_lookup_total;
  int unsigned  expected_error_total;

  // Bench state
  longint       cycle;
  logic [2:0]   phase;
  logic         checking;
  int           errors;
  int           reset_low_cycles;

  logic         feeding;
  int           roots_dealt;
  int           holdoff;
  int           root_gap;
  int           instances_held;
  longint       done_deadline;
  longint       last_deal_cycle;
  longint       idle_deadline;
  longint       window_start;
  longint       window_end;
  longint       last_test_cycle;
  longint       first_test_cycle;
  longint       last_progress_cycle;
  int           root_spacing;

  int           credits_held;
  longint       credit_due [$];
  longint       credits_home_since;
  longint       drought_end;

  int unsigned  seen_tests [1024];
  int unsigned  seen_lookups [1024];
  int unsigned  seen_survivor_total;
  int unsigned  seen_test_total;
  int unsigned  seen_test_pulses;
  int unsigned  seen_lookup_total;
  int unsigned  seen_hiz_pulses;
  int unsigned  seen_error_total;
  int unsigned  seen_done [2];
  longint       bypass_total;
  int           hiz_trip_max;
  longint       start_ring [64];
  logic         lookup_ring [64];
  longint       slot_cycle [$];
  logic         slot_used [$];

  // Issue order model: each instance's runs as a stack, newest at the back.
  // A run written by a decision carries the cycle of that decision, which
  // orders it as the tile's creation stamp does. A root's admission cycle is
  // known within bounds: the clock edges admit_early and admit_late, where
  // admit_late is -1 while it is not known.
  typedef struct {
    int     node;
    int     left;
    int     depth;
    int     parent;
    int     sibling;
    longint created;
  } run_t;

  typedef struct {
    int     number;
    int     position;
    int     depth;
    int     node;
    longint start;
  } test_t;

  run_t         runs [MAX_ROOTS][$];
  test_t        in_flight [$];
  int           flying [MAX_ROOTS];
  longint       dealt_at [MAX_ROOTS];
  longint       admit_early [MAX_ROOTS];
  longint       admit_late [MAX_ROOTS];
  int           deal_headroom [MAX_ROOTS];
  int           live [$];
  logic         order_lost;
  int           order_checks;
  test_t        last_decided;
  logic         decided_now;
  logic         leader_ended_now;

  task automatic fail(input string text);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endtask

  // Case file
  task automatic load_case();
    string path;

    foreach (case_words[i])
      case_words[i] = '0;
    path = {"tests/cases/tile_", test_name, ".hex"};
    $readmemh(path, case_words);
    if (case_words[0][7:0] != KIND_SETTINGS) begin
      $display("BENCH FAIL cannot read %s", path);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic parse_case();
    logic [7:0]   kind;
    logic [23:0]  aux;
    logic [127:0] payload;

    root_count = 0;
    cfg_count = 0;
    scene_count = 1;
    scene_first_cfg[0] = 0;
    scene_first_root[0] = 0;
    pushes.delete();
    expected_survivors.delete();
    expected_errors.delete();
    expected_survivor_total = 0;
    expected_test_total = 0;
    expected_lookup_total = 0;
    expected_error_total = 0;
    expected_done[0] = 0;
    expected_done[1] = 0;
    foreach (node_memory[i])
      node_memory[i] = '0;
    foreach (expected_tests[i]) begin
      expected_tests[i] = 0;
      expected_lookups[i] = 0;
    end

    for (int i = 0; i < CASE_WORDS; i++) begin
      kind = case_words[i][7:0];
      aux = case_words[i][31:8];
      payload = case_words[i][159:32];
      if (kind == KIND_END)
        break;
      case (kind)
        KIND_SETTINGS: begin
          seed = 32'(aux);
          setting_tile_id = payload[2:0];
          setting_hiz_enable = payload[3];
          setting_depth_shift = payload[8:4];
          setting_check_rate = payload[9];
          setting_expect_bypass = payload[10];
          setting_hiz_fill = payload[31:16];
          credit_delay_min = int'(payload[39:32]);
          credit_delay_max = int'(payload[47:40]);
          drought_every = int'(payload[63:48]);
          drought_length = int'(payload[79:64]);
          root_gap_max = int'(payload[87:80]);
          reset_passes = int'(payload[91:88]);
          cfg_gap_max = int'(payload[99:92]);
          window_root = int'(payload[107:100]);
          window_tail = int'(payload[123:108]);
          window_end_done = int'(payload[127:124]);
          foreach (hiz_memory[j])
            hiz_memory[j] = {4{setting_hiz_fill}};
        end
        KIND_NODE:
          node_memory[aux[9:0]] = payload;
        KIND_HIZ:
          hiz_memory[aux[9:0]] = payload[63:0];
        KIND_CFG: begin
          cfg_write_addr[cfg_count] = aux[9:0];
          cfg_write_data[cfg_count] = payload[31:0];
          cfg_count++;
        end
        KIND_ROOT: begin
          roots[root_count] = payload[80:0];
          root_count++;
        end
        KIND_SURVIVOR: begin
          expected_survivors[payload[63:0]] = 32'(aux);
          expected_survivor_total += 32'(aux);
        end
        KIND_TEST: begin
          expected_tests[payload[9:0]] = 32'(aux);
          expected_test_total += 32'(aux);
        end
        KIND_LOOKUP: begin
          expected_lookups[payload[9:0]] = 32'(aux);
          expected_lookup_total += 32'(aux);
        end
        KIND_ERROR: begin
          expected_errors[payload[15:0]] = 32'(aux);
          expected_error_total += 32'(aux);
        end
        KIND_DONE:
          expected_done[payload[0]] = 32'(aux);
        KIND_SCENE: begin
          if (scene_count >= MAX_SCENES)
            fail("too many scenes in the case");
          else begin
            scene_first_cfg[scene_count] = cfg_count;
            scene_first_root[scene_count] = root_count;
            scene_count++;
          end
        end
        KIND_PUSH:
          pushes[int'(aux)] = 1'b1;
        default:
          fail($sformatf("unknown case word %0d kind %02h", i, kind));
      endcase
    end
    scene_first_cfg[scene_count] = cfg_count;
    scene_first_root[scene_count] = root_count;
  endtask

  task automatic clear_observations();
    foreach (seen_tests[i]) begin
      seen_tests[i] = 0;
      seen_lookups[i] = 0;
    end
    foreach (start_ring[i]) begin
      start_ring[i] = -1;
      lookup_ring[i] = 1'b0;
    end
    seen_survivor_total = 0;
    seen_test_total = 0;
    seen_test_pulses = 0;
    seen_lookup_total = 0;
    seen_hiz_pulses = 0;
    seen_error_total = 0;
    seen_done[0] = 0;
    seen_done[1] = 0;
    bypass_total = 0;
    hiz_trip_max = 0;
    roots_dealt = 0;
    holdoff = 0;
    root_gap = 0;
    instances_held = 0;
    done_deadline = -1;
    last_deal_cycle = -1;
    idle_deadline = -1;
    window_start = -1;
    window_end = -1;
    last_test_cycle = -1;
    first_test_cycle = -1;
    slot_cycle.delete();
    slot_used.delete();
    credits_held = 2;
    credit_due.delete();
    credits_home_since = cycle;
    drought_end = 0;
    foreach (live[i])
      runs[live[i]].delete();
    live.delete();
    in_flight.delete();
    foreach (flying[i]) begin
      flying[i] = 0;
      dealt_at[i] = -1;
      admit_early[i] = -1;
      admit_late[i] = -1;
    end
    order_lost = 1'b0;
    order_checks = 0;
    decided_now = 1'b0;
    leader_ended_now = 1'b0;
  endtask

  // Issue order model

  task automatic order_deal(input int number);
    runs[number].delete();
    runs[number].push_back('{node: int'(roots[number][64:55]), left: 0, depth: 0, parent: -1, sibling: 0,
                             created: -1});
    dealt_at[number] = cycle;

    // The tile takes a root two edges after its deal at the earliest, and
    // never in the slot's plan or pick cycle, or in a write-back cycle.
    // Only an issue that reserves an entry for a younger instance lowers the
    // headroom, once a slot, so with one entry to spare the root goes in at
    // the first cycle free of those, unless such an issue comes first
    // (order_pick drops the bound then).
    admit_early[number] = cycle + 2;
    while (order_step(admit_early[number]) == 7 || order_step(admit_early[number]) == 0)
      admit_early[number]++;
    admit_late[number] = admit_early[number];
    if (order_step(admit_late[number]) == 1)
      admit_late[number]++;
    deal_headroom[number] = int'(sts_headroom);
    if (sts_headroom == 6'd0)
      admit_late[number] = -1;
    flying[number] = 0;
    live.push_back(number);
  endtask

  // Step of the tile's slot in the cycle that ends at a given edge: the
  // pick (step 0) ends one edge before its node request shows.
  function automatic int order_step(input longint edge_cycle);
    return int'(3'(phase + 3'(edge_cycle - cycle) - tile_id - PHASE_OFFSET + 3'd1));
  endfunction

  function automatic logic order_fresh(input int number);
    return runs[number].size() > 0 && runs[number][$].parent < 0;
  endfunction

  function automatic int order_held(input int number);
    return runs[number].size() + flying[number];
  endfunction

  // Decisions of the tests that started DECISION_CYCLES ago or earlier
  task automatic order_decide();
    test_t        test;
    logic [127:0] record;
    int           count;

    decided_now = 1'b0;
    leader_ended_now = 1'b0;
    while (in_flight.size() > 0 && in_flight[0].start + DECISION_CYCLES <= cycle) begin
      test = in_flight.pop_front();
      flying[test.number]--;
      if (pushes.exists((test.number << 11) | test.position)) begin
        record = node_memory[test.node];
        count = (record[76:74] > 3'd4) ? 4 : int'(record[76:74]);
        runs[test.number].push_back('{node: int'(record[73:64]), left: count - 1, depth: test.depth + 1,
                                      parent: test.position, sibling: 0,
                                      created: test.start + DECISION_CYCLES - 1});
      end
      if (order_held(test.number) == 0)
        for (int i = 0; i < live.size(); i++)
          if (live[i] == test.number) begin
            leader_ended_now = i <= 1;
            live.delete(i);
            break;
          end
      last_decided = test;
      decided_now = 1'b1;
    end
  endtask

  // A root is admitted once ctx_ready is seen high after its deal, because
  // the tile holds ctx_ready low while a root waits in its input register.
  task automatic order_admissions();
    if (ctx_ready)
      foreach (live[i])
        if (admit_late[live[i]] < 0 && cycle >= dealt_at[live[i]] + 5)
          admit_late[live[i]] = cycle - 2;
  endtask

  // What the bench can be sure of at a pick: whether an instance is
  // admitted, whether its newest run is certainly issuable, whether a root
  // behind the second oldest is certainly first (1), certainly not (0) or
  // either (2), and whether one offer certainly goes before another.
  function automatic logic order_known(input int number);
    return !order_fresh(number) || (admit_late[number] >= 0 && admit_late[number] <= cycle - 3);
  endfunction

  function automatic int order_free();
    int free;
    free = ENTRIES;
    foreach (live[i])
      free -= order_held(live[i]);
    return free;
  endfunction

  function automatic logic order_offers(input int number, input int oldest);
    if (!order_known(number) || runs[number].size() == 0)
      return 1'b0;
    if (runs[number][$].left == 0)
      return 1'b1;
    if (number == oldest && order_free() >= 1)
      return 1'b1;
    return order_free() - 1 >= RESERVE - order_held(oldest);
  endfunction

  // Roots are boosted while the oldest instance holds no run and has only
  // sixth-level tests in flight. The plan saw neither the run that this
  // cycle's decision writes nor the end of that decision's test.
  function automatic int order_boost_state(input int oldest);
    int   plan_runs;
    logic deep_only;

    plan_runs = runs[oldest].size();
    if (decided_now && last_decided.number == oldest && pushes.exists((oldest << 11) | last_decided.position))
      plan_runs--;
    deep_only = plan_runs == 0;
    foreach (in_flight[i])
      if (in_flight[i].number == oldest && in_flight[i].depth != 5)
        deep_only = 1'b0;
    if (decided_now && last_decided.number == oldest && last_decided.depth != 5)
      deep_only = 1'b0;
    return deep_only ? 1 : 0;
  endfunction

  function automatic logic order_newer(input int first, input int second);
    longint a;
    longint b;

    if (order_fresh(first) && order_fresh(second))
      return first > second;
    a = runs[first][$].created;
    b = runs[second][$].created;
    if (order_fresh(first))
      return admit_early[first] > b;
    if (order_fresh(second))
      return admit_late[second] >= 0 && admit_late[second] < a;
    return a > b;
  endfunction

  function automatic logic order_before(input int first, input int second, input int oldest, input int next,
                                        input int boost);
    logic first_boosted;
    logic second_boosted;
    logic first_plain;
    logic second_plain;

    if (first == oldest)
      return 1'b1;
    if (second == oldest)
      return 1'b0;
    first_boosted = boost == 1 && order_fresh(first) && first != next;
    second_boosted = boost == 1 && order_fresh(second) && second != next;
    first_plain = boost == 0 || !order_fresh(first) || first == next;
    second_plain = boost == 0 || !order_fresh(second) || second == next;
    if (first_boosted && second_plain)
      return 1'b1;
    if ((first_boosted && second_boosted) || (first_plain && second_plain))
      return order_newer(first, second);
    return 1'b0;
  endfunction

  // With both credits home for more than a slot the survivor buffer is
  // empty, so a slot that issues nothing while a run is certainly issuable
  // lost a test.
  task automatic order_idle();
    int oldest;

    if (live.size() == 0)
      return;
    oldest = live[0];
    if (!order_known(oldest))
      return;
    foreach (live[i])
      if (order_offers(live[i], oldest)) begin
        fail($sformatf("no node issued while instance %0d offered node %0d", live[i], runs[live[i]][$].node));
        return;
      end
  endtask

  task automatic order_pick(input int index);
    int   candidates [$];
    int   oldest;
    int   next;
    int   boost;
    int   picked;
    int   position;
    run_t top;
    logic sure;

    foreach (live[i])
      if (runs[live[i]].size() > 0 && runs[live[i]][$].node == index
          && !(order_fresh(live[i]) && admit_early[live[i]] > cycle - 3))
        candidates.push_back(live[i]);
    if (candidates.size() == 0) begin
      fail($sformatf("node %0d requested, the next node of no instance's newest run", index));
      order_lost = 1'b1;
      return;
    end

    // The boost was planned before this cycle's decision, so when that
    // decision ends the oldest or second oldest instance, the bench does not
    // know which roots it covers.
    oldest = live[0];
    next = (live.size() > 1 && !leader_ended_now) ? live[1] : -1;
    boost = (order_known(oldest) && !leader_ended_now) ? order_boost_state(oldest) : 2;

    // Instances that walk one hierarchy can offer the same node
    picked = -1;
    if (candidates.size() == 1)
      picked = candidates[0];
    else if (order_known(oldest))
      foreach (candidates[i]) begin
        sure = order_offers(candidates[i], oldest);
        foreach (candidates[j])
          if (j != i && !order_before(candidates[i], candidates[j], oldest, next, boost))
            sure = 1'b0;
        if (sure)
          picked = candidates[i];
      end
    if (picked < 0) begin
      $display("tile bench: issue order no longer followed from cycle %0d, node %0d offered by %0d instances",
               cycle, index, candidates.size());
      order_lost = 1'b1;
      return;
    end

    // The oldest instance's offer wins, then a root behind the second oldest
    // while the oldest drains, then the newest offer.
    if (order_known(oldest)) begin
      order_checks++;
      if (picked != oldest && order_offers(oldest, oldest))
        fail($sformatf("node %0d of instance %0d issued before the oldest instance %0d's node %0d",
                       index, picked, oldest, runs[oldest][$].node));
      foreach (live[i])
        if (live[i] != picked && live[i] != oldest && order_offers(live[i], oldest)
            && order_before(live[i], picked, oldest, next, boost))
          fail($sformatf("node %0d of instance %0d issued before node %0d of instance %0d, which goes first",
                         index, picked, runs[live[i]][$].node, live[i]));
    end

    top = runs[picked][$];
    if (picked != oldest && top.left > 0)
      foreach (live[i])
        if (deal_headroom[live[i]] == 1 && order_fresh(live[i]) && cycle <= admit_late[live[i]])
          admit_late[live[i]] = -1;
    position = (top.parent < 0) ? 0 : 4 * top.parent + 1 + top.sibling;
    in_flight.push_back('{number: picked, position: position, depth: top.depth, node: top.node, start: cycle});
    flying[picked]++;
    if (top.left == 0)
      void'(runs[picked].pop_back());
    else begin
      runs[picked][$].node = (top.node + 1) % 1024;
      runs[picked][$].left = top.left - 1;
      runs[picked][$].sibling = top.sibling + 1;
    end
  endtask

  // Cycle count and the tile's phase
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      phase <= 3'd0;
      reset_low_cycles <= reset_low_cycles + 1;
    end else begin
      phase <= phase + 3'd1;
      reset_low_cycles <= 0;
    end
  end

  // Node staging buffer: ingress, bank address, bank output, egress
  logic         node_ingress_valid;
  logic [9:0]   node_ingress_index;
  logic         node_address_valid;
  logic [9:0]   node_address_index;
  logic         node_bank_valid;
  logic [127:0] node_bank_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      node_ingress_valid <= 1'b0;
      node_address_valid <= 1'b0;
      node_bank_valid <= 1'b0;
      nrs_valid <= 1'b0;
    end else begin
      node_ingress_valid <= nrq_valid;
      node_ingress_index <= nrq_index;
      node_address_valid <= node_ingress_valid;
      node_address_index <= node_ingress_index;
      node_bank_valid <= node_address_valid;
      node_bank_data <= node_memory[node_address_index];
      nrs_valid <= node_bank_valid;
    end

    // The egress flop also sees other tiles' records on the spine bus
    if (rst_n && node_bank_valid)
      nrs_data <= node_bank_data;
    else
      nrs_data <= {$urandom, $urandom, $urandom, $urandom};
  end

  // Hi-Z buffer, same four edges
  logic         hiz_ingress_valid;
  logic [9:0]   hiz_ingress_addr;
  logic         hiz_address_valid;
  logic [9:0]   hiz_address_addr;
  logic         hiz_bank_valid;
  logic [63:0]  hiz_bank_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      hiz_ingress_valid <= 1'b0;
      hiz_address_valid <= 1'b0;
      hiz_bank_valid <= 1'b0;
      hrs_valid <= 1'b0;
    end else begin
      hiz_ingress_valid <= hrq_valid;
      hiz_ingress_addr <= hrq_addr;
      hiz_address_valid <= hiz_ingress_valid;
      hiz_address_addr <= hiz_ingress_addr;
      hiz_bank_valid <= hiz_address_valid;
      hiz_bank_data <= hiz_memory[hiz_address_addr];
      hrs_valid <= hiz_bank_valid;
    end

    if (rst_n && hiz_bank_valid)
      hrs_data <= hiz_bank_data;
    else
      hrs_data <= {$urandom, $urandom};
  end

  // Scan chains idle with noise on their inputs
  always @(posedge clk)
    scan_in <= 4'($urandom);

  // Fixed root spacing
  // With +root_spacing=N, root k arrives N * k slots after the first deal and
  // is dealt no earlier. The steady window then keeps only the slots in which
  // an arrived root waits, so the tile alone sets the rate there.
  function automatic longint root_arrival(input int number);
    if (root_spacing < 0 || number == 0 || dealt_at[0] < 0)
      return 0;
    return dealt_at[0] + 8 * longint'(root_spacing) * longint'(number);
  endfunction

  function automatic logic root_waiting(input longint slot);
    for (int k = 1; k < root_count; k++)
      if (root_arrival(k) <= slot && (dealt_at[k] < 0 || slot < dealt_at[k]))
        return 1'b1;
    return 1'b0;
  endfunction

  // Feeder: one root when the tile is ready, then eight cycles of hold-off
  always @(posedge clk) begin
    ctx_valid <= 1'b0;
    ctx_data <= 81'({$urandom, $urandom, $urandom});
    if (!rst_n || !feeding) begin
      holdoff = 0;
    end else begin
      if (holdoff > 0)
        holdoff--;
      if (root_gap > 0)
        root_gap--;
      if (roots_dealt < scene_first_root[scene + 1] && holdoff == 0 && root_gap == 0 && ctx_ready
          && cycle >= root_arrival(roots_dealt)) begin
        ctx_valid <= 1'b1;
        ctx_data <= roots[roots_dealt];
        order_deal(roots_dealt);
        if (roots_dealt == window_root)
          window_start = cycle + 64;

        // The tile may raise ctx_ready a little ahead of its done pulse
        if (instances_held >= 4)
          done_deadline = cycle + 4;
        roots_dealt++;
        instances_held++;
        last_deal_cycle = cycle;
        holdoff = 7;
        root_gap = (root_gap_max > 0) ? int'($urandom_range(root_gap_max, 0)) : 0;
        last_progress_cycle = cycle;
      end
    end
    if (done_deadline >= 0 && cycle >= done_deadline) begin
      if (instances_held > 4)
        fail("ctx_ready high with four instances in the tile");
      done_deadline = -1;
    end
  end

  // Survivor sink with credit return
  always @(posedge clk) begin
    srv_credit <= 1'b0;
    if (rst_n && checking) begin
      if (drought_every > 0 && cycle % drought_every == 0)
        drought_end = cycle + drought_length;

      if (srv_valid) begin
        if (credits_held <= 0)
          fail("survivor sent without a credit");
        credits_held--;
        if (!srv_data[63])
          fail($sformatf("survivor %016h has its valid bit clear", srv_data));
        if (expected_survivors.exists(srv_data) && expected_survivors[srv_data] > 0)
          expected_survivors[srv_data]--;
        else
          fail($sformatf("unexpected survivor %016h (cluster %08h instance %04h views %01h level %0d)",
                         srv_data, srv_data[31:0], srv_data[47:32], srv_data[51:48], srv_data[54:52]));
        seen_survivor_total++;
        last_progress_cycle = cycle;
        credit_due.push_back(cycle + longint'($urandom_range(credit_delay_max, credit_delay_min)));
      end

      if (cycle >= drought_end && credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        srv_credit <= 1'b1;
        credits_held++;
      end
      if (credits_held != 2)
        credits_home_since = cycle;
    end
  end

  // Port monitors
  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_low_cycles >= 2 && checking) begin
        if (nrq_valid || hrq_valid || srv_valid || ctx_ready)
          fail("request, survivor or ctx_ready while the tile is in reset");
        if (sts_test_start || sts_hiz_valid || sts_done_valid || sts_err_valid)
          fail("status event while the tile is in reset");
      end
    end else if (checking) begin
      if (!order_lost) begin
        order_decide();
        order_admissions();
        if (nrq_valid)
          order_pick(int'(nrq_index));
        else if (phase == tile_id + PHASE_OFFSET && cycle - credits_home_since > 8)
          order_idle();
      end

      if (nrq_valid) begin
        if (phase != tile_id + PHASE_OFFSET)
          fail($sformatf("node request in phase %0d, tile %0d", phase, tile_id));
        seen_tests[nrq_index]++;
        seen_test_total++;
        start_ring[cycle % 64] = cycle;
        lookup_ring[cycle % 64] = 1'b0;
        if (last_test_cycle >= 0 && cycle - last_test_cycle < 8)
          fail("two node tests closer than eight cycles");
        if (first_test_cycle < 0)
          first_test_cycle = cycle;
        last_test_cycle = cycle;
        last_progress_cycle = cycle;
      end

      if (hrq_valid) begin
        if (phase != tile_id + PHASE_OFFSET + 3'd1)
          fail($sformatf("Hi-Z request in phase %0d, tile %0d", phase, tile_id));
        if (start_ring[(cycle - 17) % 64] != cycle - 17)
          fail("Hi-Z request not at cycle 17 of a node test");
        else if (lookup_ring[(cycle - 17) % 64])
          fail("second Hi-Z request for one node test");
        lookup_ring[(cycle - 17) % 64] = 1'b1;
        if (sts_idle)
          fail("Hi-Z request while sts_idle is set");
        seen_lookups[hrq_addr]++;
        seen_lookup_total++;
      end

      if (sts_test_start)
        seen_test_pulses++;
      bypass_total += longint'(sts_bypass_hits);

      if (sts_hiz_valid) begin
        seen_hiz_pulses++;
        if (int'(sts_hiz_cycles) > hiz_trip_max)
          hiz_trip_max = int'(sts_hiz_cycles);
        if (sts_hiz_cycles != 4'(HIZ_TRIP))
          fail($sformatf("Hi-Z round trip of %0d cycles", sts_hiz_cycles));
      end

      if (sts_done_valid) begin
        if (seen_done[0] + seen_done[1] < 8)
          $display("tile bench: instance done at cycle %0d", cycle);
        if (window_end_done > 0 && seen_done[0] + seen_done[1] + 1 == window_end_done)
          window_end = cycle;
        seen_done[sts_done_half]++;
        instances_held--;
        last_progress_cycle = cycle;
      end

      if (sts_err_valid) begin
        seen_error_total++;
        if (expected_errors.exists(sts_err_instance) && expected_errors[sts_err_instance] > 0)
          expected_errors[sts_err_instance]--;
        else
          fail($sformatf("unexpected child-drop report for instance %04h", sts_err_instance));
      end

      // sts_idle may rise a little ahead of the last done pulse, never without one
      if (sts_idle && instances_held > 0 && last_deal_cycle >= 0 && cycle >= last_deal_cycle + 3
          && idle_deadline < 0)
        idle_deadline = cycle + 3;
      if (idle_deadline >= 0 && cycle >= idle_deadline) begin
        if (instances_held > 0)
          fail("sts_idle set while the tile holds an instance");
        idle_deadline = -1;
      end

      if (int'(sts_headroom) > ENTRIES)
        fail($sformatf("headroom %0d above %0d entries", sts_headroom, ENTRIES));
    end
  end

  // Test slots of the steady window
  always @(posedge clk) begin
    if (rst_n && checking && window_start >= 0 && cycle >= window_start && phase == tile_id + PHASE_OFFSET) begin
      slot_cycle.push_back(cycle);
      slot_used.push_back(nrq_valid);
    end
  end

  // Configuration writes as the plane block sends them. Signals that a task
  // drives change 100 ps after the edge, as the always blocks' do once the
  // testbench top has delayed them, so every process sees them at the
  // following edge.
  task automatic write_configuration();
    for (int i = scene_first_cfg[scene]; i < scene_first_cfg[scene + 1]; i++) begin
      cfg_valid <= #0.1 1'b1;
      cfg_addr <= #0.1 cfg_write_addr[i];
      cfg_data <= #0.1 cfg_write_data[i];
      @(posedge clk);
      cfg_valid <= #0.1 1'b0;
      cfg_addr <= #0.1 10'($urandom);
      cfg_data <= #0.1 $urandom;
      if (cfg_gap_max > 0)
        repeat ($urandom_range(cfg_gap_max, 0)) @(posedge clk);
    end
  endtask

  task automatic hold_reset(input logic [2:0] next_tile_id);
    rst_n <= #0.1 1'b0;
    tile_id <= #0.1 next_tile_id;
    feeding = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    clear_observations();
    parse_case();
  endtask

  // Start of one pass: the first configuration write goes in the first cycle out of reset
  task automatic start_pass();
    rst_n <= #0.1 1'b1;
    scene = 0;
    write_configuration();
    repeat (4) @(posedge clk);
    if (!sts_idle || !ctx_ready || int'(sts_headroom) != ENTRIES)
      fail($sformatf("after reset: sts_idle %0d, ctx_ready %0d, headroom %0d", sts_idle, ctx_ready, sts_headroom));
    feeding = 1'b1;
  endtask

  function automatic logic pass_complete();
    return roots_dealt == root_count
        && seen_done[0] + seen_done[1] == root_count
        && seen_survivor_total >= expected_survivor_total
        && credit_due.size() == 0;
  endfunction

  // The steady window ends at a chosen done pulse, or window_tail cycles before the last test
  task automatic measure_rate(output longint slots, output longint starts, output longint lost);
    longint stop;

    slots = 0;
    starts = 0;
    lost = 0;
    stop = (window_end_done > 0) ? window_end : last_test_cycle - longint'(window_tail);
    if (root_spacing >= 0)
      stop = dealt_at[root_count - 1];

    // A slot after the case's last test has no work left to start, so the
    // window never reaches past it. Tests that never start are caught by the
    // test count, not here.
    if (stop > last_test_cycle)
      stop = last_test_cycle;
    foreach (slot_cycle[i]) begin
      if (slot_cycle[i] > stop)
        break;
      if (root_spacing >= 0 && !root_waiting(slot_cycle[i]))
        continue;
      slots++;
      if (slot_used[i])
        starts++;
      else begin
        lost++;
        if (lost <= MAX_REPORTS)
          $display("tile bench: lost test slot at cycle %0d, slot %0d after the first root's admission",
                   slot_cycle[i], (slot_cycle[i] - first_test_cycle) / 8 + 1);
      end
    end
    if (root_spacing >= 0)
      $display("tile bench: roots %0d slots apart, window ends at the last deal, cycle %0d", root_spacing, stop);
  endtask

  task automatic final_checks();
    longint slots;
    longint starts;
    longint lost;

    if (!sts_idle)
      fail("sts_idle clear after every instance finished");
    if (int'(sts_headroom) != ENTRIES)
      fail($sformatf("headroom %0d with no instance, expected %0d", sts_headroom, ENTRIES));
    if (!ctx_ready)
      fail("ctx_ready low with no instance");

    foreach (expected_survivors[record])
      if (expected_survivors[record] != 0)
        fail($sformatf("%0d missing survivor(s) %016h", expected_survivors[record], record));
    if (seen_survivor_total != expected_survivor_total)
      fail($sformatf("%0d survivors, expected %0d", seen_survivor_total, expected_survivor_total));

    if (seen_test_total != expected_test_total)
      fail($sformatf("%0d node requests, expected %0d", seen_test_total, expected_test_total));
    if (seen_test_pulses != expected_test_total)
      fail($sformatf("%0d sts_test_start pulses, expected %0d", seen_test_pulses, expected_test_total));
    for (int i = 0; i < 1024; i++)
      if (seen_tests[i] != expected_tests[i])
        fail($sformatf("node %0d tested %0d times, expected %0d", i, seen_tests[i], expected_tests[i]));

    if (seen_lookup_total != expected_lookup_total)
      fail($sformatf("%0d Hi-Z requests, expected %0d", seen_lookup_total, expected_lookup_total));
    if (seen_hiz_pulses != seen_lookup_total)
      fail($sformatf("%0d sts_hiz_valid pulses for %0d Hi-Z requests", seen_hiz_pulses, seen_lookup_total));
    for (int i = 0; i < 1024; i++)
      if (seen_lookups[i] != expected_lookups[i])
        fail($sformatf("quad %0d read %0d times, expected %0d", i, seen_lookups[i], expected_lookups[i]));

    foreach (expected_errors[instance_id])
      if (expected_errors[instance_id] != 0)
        fail($sformatf("%0d missing child-drop report(s) for instance %04h", expected_errors[instance_id], instance_id));
    if (seen_error_total != expected_error_total)
      fail($sformatf("%0d child-drop reports, expected %0d", seen_error_total, expected_error_total));

    for (int h = 0; h < 2; h++)
      if (seen_done[h] != expected_done[h])
        fail($sformatf("%0d instances of half %0d finished, expected %0d", seen_done[h], h, expected_done[h]));

    if (setting_expect_bypass && bypass_total == 0)
      fail("no register-file bypass hit");

    $display("tile bench: %0d picks checked against the issue order", order_checks);
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE bypass_hits %0d", bypass_total);
    if (seen_hiz_pulses > 0)
      $display("FIGURE hiz_round_trip_cycles %0d", hiz_trip_max);

    if (setting_check_rate) begin
      measure_rate(slots, starts, lost);
      $display("tile bench: steady window from cycle %0d, %0d slots", window_start, slots);
      if (slots < 64)
        fail($sformatf("steady window of %0d slots is too short to measure", slots));
      else begin
        $display("FIGURE tile_node_tests_per_kcycle %0.2f", 1000.0 * real'(starts) / real'(slots * 8));
        $display("FIGURE lost_slots %0d", lost);
        if (lost != 0)
          fail($sformatf("%0d of %0d test slots lost in the steady window", lost, slots));
      end
    end
  endtask

  // Run
  initial begin
    longint reset_at;

    errors = 0;
    cycle = 0;
    phase = '0;
    reset_low_cycles = 0;
    checking = 1'b0;
    feeding = 1'b0;
    last_progress_cycle = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    tile_id = '0;
    ctx_valid = 1'b0;
    ctx_data = '0;
    srv_credit = 1'b0;
    cfg_valid = 1'b0;
    cfg_addr = '0;
    cfg_data = '0;
    cfg_hiz_enable = 1'b0;
    cfg_depth_shift = '0;
    nrs_valid = 1'b0;
    nrs_data = '0;
    hrs_valid = 1'b0;
    hrs_data = '0;
    node_ingress_valid = 1'b0;
    node_ingress_index = '0;
    node_address_valid = 1'b0;
    node_address_index = '0;
    node_bank_valid = 1'b0;
    node_bank_data = '0;
    hiz_ingress_valid = 1'b0;
    hiz_ingress_addr = '0;
    hiz_address_valid = 1'b0;
    hiz_address_addr = '0;
    hiz_bank_valid = 1'b0;
    hiz_bank_data = '0;

    test_name = DEFAULT_TEST;
    void'($value$plusargs("test=%s", test_name));
    root_spacing = -1;
    void'($value$plusargs("root_spacing=%d", root_spacing));
    if (test_name == "") begin
      $display("BENCH FAIL no +test= given");
      $display("BENCH FAIL");
      $finish;
    end
    load_case();
    parse_case();
    void'($urandom(seed));
    clear_observations();
    tile_id = setting_tile_id;
    cfg_hiz_enable = setting_hiz_enable;
    cfg_depth_shift = setting_depth_shift;
    $display("tile bench: test %s, %0d entries, tile %0d, %0d roots, %0d node tests expected",
             test_name, ENTRIES, setting_tile_id, root_count, expected_test_total);

    // Outputs are not judged until the reset has acted
    repeat (3) @(posedge clk);
    checking = 1'b1;
    hold_reset(setting_tile_id);

    for (int pass = 0; pass <= reset_passes; pass++) begin
      start_pass();
      last_progress_cycle = cycle;

      // A mid-traffic reset cuts every pass but the last at a random cycle
      reset_at = (pass < reset_passes) ? cycle + 100 + longint'($urandom_range(1200, 0)) : -1;

      while (1) begin
        @(posedge clk);
        if (reset_at >= 0 && cycle >= reset_at) begin
          $display("tile bench: core reset at cycle %0d, phase %0d, %0d node tests started",
                   cycle, phase, seen_test_total);
          // Each pass runs as another tile, so the phase offset is checked for several numbers
          hold_reset(setting_tile_id + 3'(3 * (pass + 1)));
          break;
        end
        // The next scene's views are written once the tile is idle
        if (scene + 1 < scene_count && roots_dealt == scene_first_root[scene + 1] && instances_held == 0
            && sts_idle) begin
          feeding = 1'b0;
          scene++;
          $display("tile bench: scene %0d from cycle %0d", scene, cycle);
          write_configuration();
          repeat (4) @(posedge clk);
          feeding = 1'b1;
          last_progress_cycle = cycle;
        end
        if (pass_complete() && cycle - last_progress_cycle > QUIET_CYCLES) begin
          final_checks();
          break;
        end
        if (cycle - last_progress_cycle > STALL_LIMIT) begin
          fail($sformatf("no progress for %0d cycles: %0d of %0d roots dealt, %0d done, %0d of %0d survivors, %0d tests",
                         STALL_LIMIT, roots_dealt, root_count, seen_done[0] + seen_done[1],
                         seen_survivor_total, expected_survivor_total, seen_test_total));
          break;
        end
        if (cycle > CYCLE_LIMIT) begin
          fail("cycle limit reached");
          break;
        end
      end
      if (errors > 0)
        break;
    end

    if (errors > 0) begin
      $display("tile bench: %0d error(s)", errors);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  end

endmodule
