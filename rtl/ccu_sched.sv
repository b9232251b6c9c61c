// Scheduler of the traversal tile: context entries, instances and the pick.
// Each instance keeps its runs as a stack linked through the entries, so its
// offer is always its newest run, and every run carries the stamp of its
// creation to order the offers. The oldest instance keeps a reserve of G
// entries, and the others may take an entry only from the headroom above it.
// Once the oldest has only sixth-level work left, its reserve shrinks to what
// it can still use and the second oldest may take the rest. Below 2G entries
// the oldest's reserve is also cut once it has no work left on the first two,
// three or four levels.
// The pick is made twice, with and without the child run that the decision
// of this cycle may write, and the Hi-Z outcome selects between the two.
module ccu_sched #(
  parameter  int ENTRIES     = 32,
  parameter  int RESERVE     = 16,
  localparam int INDEX_WIDTH = $clog2(ENTRIES),
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1),
  localparam int CUT_WIDTH   = $clog2(RESERVE + 1)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [7:0]               step,

  input  logic                     root_pending,
  output logic                     root_accept,
  output logic [1:0]               root_slot,

  input  logic                     dec_pending,
  input  logic                     dec_valid,
  input  logic [1:0]               dec_slot,
  input  logic [2:0]               dec_depth,
  input  logic [INDEX_WIDTH-1:0]   dec_entry,
  input  logic                     dec_last,
  input  logic                     dec_push,

  input  logic [2:0]               occupancy,
  input  logic [1:0]               inflight,

  output logic                     issue,
  output logic [1:0]               issue_slot,
  output logic [INDEX_WIDTH-1:0]   issue_entry,
  output logic [INDEX_WIDTH-1:0]   issue_reserve,
  input  logic [2:0]               issue_depth,

  input  logic                     writeback_last,
  output logic                     wr0_en,
  output logic                     wr0_head_only,
  output logic [INDEX_WIDTH-1:0]   wr0_addr,

  output logic                     ready,
  output logic [5:0]               headroom,
  output logic                     idle,
  output logic                     finish
);

  // entry state
  logic [ENTRIES-1:0]                    free_map;
  logic [COUNT_WIDTH-1:0]                free_count;
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0]   below;
  logic [ENTRIES-1:0]                    last_sibling;
  logic [ENTRIES-1:0][15:0]              entry_stamp;

  // instance state
  logic [3:0]                            active;
  logic [3:0][INDEX_WIDTH-1:0]           top;
  logic [3:0][COUNT_WIDTH-1:0]           runs;
  logic [3:0][COUNT_WIDTH-1:0]           held;
  logic [3:0][COUNT_WIDTH-1:0]           upper;
  logic [3:0][CUT_WIDTH-1:0]             cut;
  logic [3:0][1:0]                       near;
  logic [3:0]                            fresh;
  logic [3:0][3:0]                       older;
  logic [3:0][15:0]                      top_stamp;
  logic [15:0]                           stamp;

  logic                                  wb_pending;
  logic [INDEX_WIDTH-1:0]                wb_entry;

  // oldest instance and headroom
  logic [3:0]                    decision_slot;
  logic [3:0]                    growing;
  logic [3:0]                    held_one;
  logic [3:0]                    active_stay;
  logic [3:0][COUNT_WIDTH-1:0]   held_stay;
  logic [3:0]                    oldest;
  logic [3:0]                    oldest_stay;
  logic [3:0]                    second;
  logic [3:0]                    second_stay;
  logic                          any_active;
  logic signed [COUNT_WIDTH+2:0] margin;
  logic signed [COUNT_WIDTH+2:0] margin_stay;
  logic                          headroom_ok;
  logic                          headroom_ok_stay;
  logic signed [COUNT_WIDTH+2:0] drain_margin;
  logic                          drain_ok;
  logic                          drain_ok_stay;
  logic [3:0]                    take;
  logic [3:0]                    take_stay;
  logic                          room;

  function automatic logic [3:0] first_admitted(input logic [3:0] present, input logic [3:0][3:0] order);
    logic [3:0] result;
    for (int i = 0; i < 4; i++) begin
      result[i] = present[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i && present[j] && !order[i][j]) begin
          result[i] = 1'b0;
        end
      end
    end
    return result;
  endfunction

  function automatic logic signed [COUNT_WIDTH+2:0] headroom_of(input logic [COUNT_WIDTH:0] free, input logic [3:0] first,
                                                                input logic [3:0][COUNT_WIDTH-1:0] count);
    logic [COUNT_WIDTH-1:0] first_held;
    first_held = '0;
    for (int i = 0; i < 4; i++) begin
      if (first[i]) begin
        first_held = count[i];
      end
    end
    if (|first) begin
      return $signed({2'b00, free}) + $signed({3'b000, first_held}) - (COUNT_WIDTH+3)'(RESERVE);
    end
    return $signed({2'b00, free});
  endfunction

  // With no run above the sixth level and no test above the fifth, the
  // oldest can hold no more than its runs, one run for each fifth-level test
  // in flight and one entry for each of the three tests in flight, so its
  // reserve is cut to that.
  function automatic logic signed [COUNT_WIDTH+2:0] drain_headroom_of(input logic [COUNT_WIDTH:0] free, input logic [3:0] first,
                                                                      input logic [3:0][COUNT_WIDTH-1:0] count,
                                                                      input logic [3:0][COUNT_WIDTH-1:0] run_count,
                                                                      input logic [3:0][1:0] near_count,
                                                                      input logic [3:0] grow,
                                                                      input logic [3:0][CUT_WIDTH-1:0] reserve_cut);
    logic [COUNT_WIDTH-1:0]        first_held;
    logic [COUNT_WIDTH-1:0]        first_runs;
    logic [1:0]                    first_near;
    logic [CUT_WIDTH-1:0]          first_cut;
    logic signed [COUNT_WIDTH+2:0] full;
    logic signed [COUNT_WIDTH+2:0] drain;
    first_held = '0;
    first_runs = '0;
    first_near = '0;
    first_cut = CUT_WIDTH'(RESERVE);
    for (int i = 0; i < 4; i++) begin
      if (first[i]) begin
        first_held = count[i];
        first_runs = run_count[i];
        first_near = near_count[i];
        first_cut = reserve_cut[i];
      end
    end
    full = $signed({2'b00, free}) + $signed({3'b000, first_held}) - $signed((COUNT_WIDTH+3)'(first_cut));
    drain = $signed({2'b00, free}) + $signed({3'b000, first_held}) - $signed({3'b000, first_runs})
            - $signed({{(COUNT_WIDTH+1){1'b0}}, first_near}) - (COUNT_WIDTH+3)'(3);
    if (|(first & ~grow) && drain > full) begin
      return drain;
    end
    return full;
  endfunction

  for (genvar i = 0; i < 4; i++) begin : g_instance
    assign decision_slot[i] = dec_slot == 2'(i);
    assign held_one[i] = held[i] == COUNT_WIDTH'(1);
    assign held_stay[i] = held[i] - COUNT_WIDTH'(dec_pending && decision_slot[i]);
    assign active_stay[i] = active[i] && !(dec_pending && decision_slot[i] && held_one[i]);
    assign growing[i] = upper[i] != '0;
  end

  // Without a child run, the decision frees its entry before the pick, and
  // an instance that ends hands the reserve to the next oldest at once.
  assign oldest = first_admitted(active, older);
  assign oldest_stay = first_admitted(active_stay, older);
  assign any_active = |active;
  assign margin = headroom_of({1'b0, free_count}, oldest, held);
  assign margin_stay = headroom_of({1'b0, free_count} + (COUNT_WIDTH+1)'(dec_pending), oldest_stay, held_stay);
  assign headroom_ok = margin > 0;
  assign headroom_ok_stay = margin_stay > 0;

  // Only the second oldest may use the cut reserve. The others keep above
  // the full reserve, so the second is still covered when the oldest ends.
  assign second = first_admitted(active & ~oldest, older);
  assign second_stay = first_admitted(active_stay & ~oldest_stay, older);
  assign drain_margin = drain_headroom_of({1'b0, free_count}, oldest, held, runs, near, growing, cut);
  assign drain_ok = drain_margin > 0;
  assign drain_ok_stay = drain_headroom_of({1'b0, free_count} + (COUNT_WIDTH+1)'(dec_pending), oldest_stay, held_stay,
                                           runs, near, growing, cut) > 0;
  assign take = (oldest & {4{free_count != '0}}) | (second & {4{drain_ok}}) | {4{headroom_ok}};
  assign take_stay = (oldest_stay & {4{free_count != '0 || dec_pending}}) | (second_stay & {4{drain_ok_stay}})
                   | {4{headroom_ok_stay}};
  assign room = 3'(occupancy) + 3'(inflight) < 3'd4;

  // first free entry
  logic [INDEX_WIDTH-1:0] free_entry;

  always_comb begin
    free_entry = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (free_map[index]) begin
        free_entry = INDEX_WIDTH'(index);
      end
    end
  end

  // pick plan
  // The plan is settled in the cycle before the issue slot. Roots enter only
  // in cycles 1 to 6 of a slot, so nothing else changes this state between
  // the plan and the pick.
  logic [3:0]                    plan_runs;
  logic [3:0]                    plan_last;
  logic [3:0]                    plan_oldest;
  logic [3:0]                    plan_oldest_stay;
  logic [3:0]                    plan_take;
  logic [3:0]                    plan_take_stay;
  logic [3:0][3:0]               plan_newer;
  logic [3:0]                    plan_boost;
  logic [3:0]                    has_runs;
  logic                          draining;
  logic [3:0]                    top_last;
  logic [3:0][INDEX_WIDTH-1:0]   top_below;
  logic [3:0][3:0]               newer;

  // While the oldest has only sixth-level tests in flight, a root not yet
  // tested goes first among the instances behind the second oldest. Without
  // this, the youngest root can wait behind the newer runs of the others
  // until it is the oldest itself, and the tile idles while it is tested.
  logic [3:0] boost;

  assign draining = !(|(oldest & (has_runs | growing | {near[3] != '0, near[2] != '0, near[1] != '0, near[0] != '0})));
  assign boost = fresh & ~second & {4{draining}};

  for (genvar i = 0; i < 4; i++) begin : g_plan
    assign has_runs[i] = active[i] && runs[i] != '0;
    assign top_last[i] = last_sibling[top[i]];
    assign top_below[i] = below[top[i]];

    // Stamps are compared modulo 2^16. A live run is never more than about
    // 22,000 runs older than another, because six-level walks end.
    for (genvar j = 0; j < 4; j++) begin : g_order
      logic [15:0] age;

      assign age = top_stamp[i] - top_stamp[j];
      assign newer[i][j] = age != '0 && !age[15];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_runs <= '0;
      plan_last <= '0;
      plan_oldest <= '0;
      plan_oldest_stay <= '0;
      plan_take <= '0;
      plan_take_stay <= '0;
      plan_newer <= '0;
      plan_boost <= '0;
    end else if (step[7]) begin
      plan_runs <= has_runs;
      plan_last <= top_last;
      plan_oldest <= oldest;
      plan_oldest_stay <= oldest_stay;
      plan_take <= take;
      plan_take_stay <= take_stay;
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          plan_newer[i][j] <= (boost[i] && !boost[j]) || (boost[i] == boost[j] && newer[i][j]);
        end
      end
      plan_boost <= boost;
    end
  end

  // offers
  logic [3:0]      offer;
  logic [3:0]      offer_push;
  logic [3:0][3:0] newer_push;

  for (genvar i = 0; i < 4; i++) begin : g_offer
    assign offer[i] = plan_runs[i] && room && (plan_last[i] || plan_take_stay[i]);
    assign offer_push[i] = decision_slot[i] ? room && (dec_last || plan_take[i])
                                            : plan_runs[i] && room && (plan_last[i] || plan_take[i]);

    for (genvar j = 0; j < 4; j++) begin : g_order
      assign newer_push[i][j] = ((decision_slot[i] || plan_boost[i]) && !plan_boost[j]) || (!decision_slot[j] && plan_newer[i][j]);
    end
  end

  // The oldest instance's offer wins, otherwise the newest offer.
  function automatic logic [3:0] winner(input logic [3:0] candidate, input logic [3:0][3:0] order, input logic [3:0] first);
    logic [3:0] result;
    if (|(candidate & first)) begin
      result = first;
    end else begin
      for (int i = 0; i < 4; i++) begin
        result[i] = candidate[i];
        for (int j = 0; j < 4; j++) begin
          if (j != i && candidate[j] && !order[i][j]) begin
            result[i] = 1'b0;
          end
        end
      end
    end
    return result;
  endfunction

  logic [3:0]               win_stay;
  logic [3:0]               win_push;
  logic [INDEX_WIDTH-1:0]   entry_stay;
  logic [INDEX_WIDTH-1:0]   entry_push;
  logic                     last_stay;
  logic                     last_push;
  logic [INDEX_WIDTH-1:0]   below_stay;
  logic [INDEX_WIDTH-1:0]   below_push;

  assign win_stay = winner(offer, plan_newer, plan_oldest_stay);
  assign win_push = winner(offer_push, newer_push, plan_oldest);

  always_comb begin
    entry_stay = '0;
    entry_push = '0;
    last_stay = 1'b0;
    last_push = 1'b0;
    below_stay = '0;
    below_push = '0;
    for (int i = 0; i < 4; i++) begin
      if (win_stay[i]) begin
        entry_stay = top[i];
        last_stay = plan_last[i];
        below_stay = top_below[i];
      end
      if (win_push[i] && decision_slot[i]) begin
        entry_push = dec_entry;
        last_push = dec_last;
      end else if (win_push[i]) begin
        entry_push = top[i];
        last_push = plan_last[i];
        below_push = top_below[i];
      end
    end
  end

  // pick, selected late by the decision's outcome
  logic [3:0]  win;
  logic        taken_last;
  logic        from_push;
  logic        reserve;
  logic        pop;
  logic        release_entry;
  logic        push;
  logic [INDEX_WIDTH-1:0] pop_below;

  assign push = dec_push;
  assign win = step[0] ? (push ? win_push : win_stay) : 4'b0000;
  assign issue = |win;
  assign issue_entry = push ? entry_push : entry_stay;
  assign taken_last = push ? last_push : last_stay;
  assign pop_below = push ? below_push : below_stay;
  assign from_push = push && |(win_push & decision_slot) && step[0];
  assign reserve = issue && !taken_last;
  assign pop = issue && taken_last;
  assign release_entry = dec_valid && !push;

  // An entry freed by this cycle's decision is reserved again at once, which
  // also covers a file with no other free entry.
  assign issue_reserve = taken_last ? issue_entry : release_entry ? dec_entry : free_entry;

  always_comb begin
    issue_slot = '0;
    for (int i = 0; i < 4; i++) begin
      if (win[i]) begin
        issue_slot = 2'(i);
      end
    end
  end

  // root admission, outside the issue slot and the cycle that plans it
  logic [3:0] slot_free;
  logic       writeback;

  assign writeback = step[1] && wb_pending;
  assign slot_free = ~active;
  assign root_accept = root_pending && !step[0] && !step[7] && !writeback && |slot_free && (!any_active || headroom_ok);

  always_comb begin
    root_slot = '0;
    for (int i = 3; i >= 0; i--) begin
      if (slot_free[i]) begin
        root_slot = 2'(i);
      end
    end
  end

  // write port 0: shortened run or root
  assign wr0_en = writeback || root_accept;
  assign wr0_head_only = writeback;
  assign wr0_addr = writeback ? wb_entry : free_entry;

  // finish
  assign finish = release_entry && |(held_one & decision_slot) && !(reserve && |(win & decision_slot));

  // entry state update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      free_count <= COUNT_WIDTH'(ENTRIES);
      wb_pending <= 1'b0;
    end else begin
      if ((reserve && !release_entry) || root_accept) begin
        free_map[free_entry] <= 1'b0;
      end
      if (release_entry && !reserve) begin
        free_map[dec_entry] <= 1'b1;
      end
      free_count <= free_count + COUNT_WIDTH'(release_entry) - COUNT_WIDTH'(reserve) - COUNT_WIDTH'(root_accept);
      if (step[0]) begin
        wb_pending <= reserve;
      end else if (step[1]) begin
        wb_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      below[dec_entry] <= top[dec_slot];
      last_sibling[dec_entry] <= dec_last;
    end
    if (root_accept) begin
      last_sibling[free_entry] <= 1'b1;
    end
    if (writeback) begin
      last_sibling[wb_entry] <= writeback_last;
    end
    if (reserve) begin
      wb_entry <= issue_entry;
    end
  end

  // Depth counts, a cycle after the issue when the run's depth is read
  logic [3:0] issued;
  logic       issued_last;
  logic [2:0] dec_level;

  always_ff @(posedge clk) begin
    issued <= win;
    issued_last <= taken_last;
    if (step[6]) begin
      dec_level <= dec_depth;
    end
  end

  // instance state update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      fresh <= '0;
      upper <= '0;
      near <= '0;
      top <= '0;
      runs <= '0;
      held <= '0;
      older <= '0;
      top_stamp <= '0;
      stamp <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (pop && win[i] && !from_push) begin
          top[i] <= pop_below;
          top_stamp[i] <= entry_stamp[pop_below];
        end else if (push && decision_slot[i] && !(pop && from_push)) begin
          top[i] <= dec_entry;
          top_stamp[i] <= stamp;
        end else if (root_accept && root_slot == 2'(i)) begin
          top[i] <= free_entry;
          top_stamp[i] <= stamp;
        end

        if (root_accept && root_slot == 2'(i)) begin
          runs[i] <= COUNT_WIDTH'(1);
          held[i] <= COUNT_WIDTH'(1);
          upper[i] <= COUNT_WIDTH'(1);
          near[i] <= '0;
          active[i] <= 1'b1;
          fresh[i] <= 1'b1;
        end else begin
          if (win[i]) begin
            fresh[i] <= 1'b0;
          end
          upper[i] <= upper[i] + COUNT_WIDTH'(issued[i] && issue_depth < 3'd4)
                      - COUNT_WIDTH'(issued[i] && issued_last && issue_depth < 3'd5)
                      - COUNT_WIDTH'(release_entry && decision_slot[i] && dec_level < 3'd4);
          near[i] <= near[i] + 2'(issued[i] && issue_depth == 3'd4) - 2'(dec_valid && decision_slot[i] && dec_level == 3'd4);
          runs[i] <= runs[i] + COUNT_WIDTH'(push && decision_slot[i]) - COUNT_WIDTH'(pop && win[i]);
          held[i] <= held[i] - COUNT_WIDTH'(release_entry && decision_slot[i]) + COUNT_WIDTH'(reserve && win[i]);
          if (finish && decision_slot[i]) begin
            active[i] <= 1'b0;
          end
        end

        for (int j = 0; j < 4; j++) begin
          if (j != i) begin
            if (root_accept && root_slot == 2'(j)) begin
              older[i][j] <= 1'b1;
            end else if (root_accept && root_slot == 2'(i)) begin
              older[i][j] <= 1'b0;
            end
          end
        end
      end
      if (push || root_accept) begin
        stamp <= stamp + 16'd1;
      end
    end
  end

  // Reserve cut of the oldest. We count, for each instance, the work that can
  // still write a run on the first two levels (runs there and first-level
  // tests), on the first three and on the first four. Once the first count
  // is zero the instance never holds more than its runs plus 15, once the
  // second is zero its runs plus 12, and once the third is zero its runs
  // plus 9. These are taken only while the instance is the oldest and kept
  // as a minimum, so its need never rises. At 2G entries and more the cut
  // is left out: there it let the younger instances fill the file ahead of
  // hand-over and cost slots when roots wait at the oldest's reserve.
  if (ENTRIES < 2 * RESERVE) begin : g_cut
    logic [3:0][COUNT_WIDTH-1:0] second_work;
    logic [3:0][COUNT_WIDTH-1:0] third_work;
    logic [3:0][COUNT_WIDTH-1:0] fourth_work;
    logic [3:0][COUNT_WIDTH:0]   bound;

    for (genvar i = 0; i < 4; i++) begin : g_bound
      assign bound[i] = fourth_work[i] == '0 ? {1'b0, runs[i]} + (COUNT_WIDTH+1)'(9)
                      : third_work[i] == '0 ? {1'b0, runs[i]} + (COUNT_WIDTH+1)'(12)
                      : second_work[i] == '0 ? {1'b0, runs[i]} + (COUNT_WIDTH+1)'(15)
                      : (COUNT_WIDTH+1)'(RESERVE);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second_work <= '0;
        third_work <= '0;
        fourth_work <= '0;
        cut <= {4{CUT_WIDTH'(RESERVE)}};
      end else begin
        for (int i = 0; i < 4; i++) begin
          if (root_accept && root_slot == 2'(i)) begin
            second_work[i] <= COUNT_WIDTH'(1);
            third_work[i] <= COUNT_WIDTH'(1);
            fourth_work[i] <= COUNT_WIDTH'(1);
            cut[i] <= CUT_WIDTH'(RESERVE);
          end else begin
            second_work[i] <= second_work[i] + COUNT_WIDTH'(issued[i] && issue_depth < 3'd1)
                              - COUNT_WIDTH'(issued[i] && issued_last && issue_depth < 3'd2)
                              - COUNT_WIDTH'(release_entry && decision_slot[i] && dec_level < 3'd1);
            third_work[i] <= third_work[i] + COUNT_WIDTH'(issued[i] && issue_depth < 3'd2)
                             - COUNT_WIDTH'(issued[i] && issued_last && issue_depth < 3'd3)
                             - COUNT_WIDTH'(release_entry && decision_slot[i] && dec_level < 3'd2);
            fourth_work[i] <= fourth_work[i] + COUNT_WIDTH'(issued[i] && issue_depth < 3'd3)
                              - COUNT_WIDTH'(issued[i] && issued_last && issue_depth < 3'd4)
                              - COUNT_WIDTH'(release_entry && decision_slot[i] && dec_level < 3'd3);
            if (oldest[i] && bound[i] < (COUNT_WIDTH+1)'(cut[i])) begin
              cut[i] <= CUT_WIDTH'(bound[i]);
            end
          end
        end
      end
    end
  end else begin : g_no_cut
    assign cut = {4{CUT_WIDTH'(RESERVE)}};
  end

  // run stamps

  for (genvar index = 0; index < ENTRIES; index++) begin : g_stamp
    logic        stamp_clk;
    logic [15:0] stamp_q;

    ccu_clock_gate u_gate (
      .clk       (clk),
      .enable    ((push && dec_entry == INDEX_WIDTH'(index)) || (root_accept && free_entry == INDEX_WIDTH'(index))),
      .scan_en   (scan_en),
      .gated_clk (stamp_clk)
    );

    always_ff @(posedge stamp_clk) begin
      stamp_q <= stamp;
    end

    assign entry_stamp[index] = stamp_q;
  end

  // status
  assign ready = |slot_free && (!any_active || headroom_ok);
  assign headroom = margin < 0 ? 6'd0 : margin > 63 ? 6'd63 : 6'(margin);
  assign idle = !any_active;

  // The oldest instance's reserve always stands, and together with the second
  // oldest it is covered for G, so a reserving issue always finds a free entry.
  logic [COUNT_WIDTH-1:0] held_second;

  always_comb begin
    held_second = '0;
    for (int i = 0; i < 4; i++) begin
      if (second[i]) begin
        held_second = held[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && |oldest) begin
      assert (drain_margin >= 0);
      assert (margin + $signed({3'b000, held_second}) >= 0);
    end
    if (rst_n && reserve && !release_entry) begin
      assert (free_count != '0);
    end
  end

endmodule
