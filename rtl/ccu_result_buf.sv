// Per-test state for the three tests in flight.
// Entries rotate with the issue slots: the test started in a slot keeps its
// entry until its decision, 24 cycles later, which is the slot where the
// entry is taken again. Each stage finds its test's entry from its cycle.
module ccu_result_buf #(
  parameter  int ENTRIES     = 32,
  localparam int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [7:0]               step,

  input  logic                     issue,
  input  logic [INDEX_WIDTH-1:0]   issue_entry,
  input  logic [INDEX_WIDTH-1:0]   issue_reserve,

  input  logic [31:0]              record_cluster,
  input  logic [9:0]               record_first_child,
  input  logic [2:0]               record_child_count,

  input  logic [3:0]               mask_live,
  input  logic [23:0]              mask_inside,

  output logic                     middle_valid,
  output logic [INDEX_WIDTH-1:0]   middle_entry,

  output logic                     late_valid,
  output logic [INDEX_WIDTH-1:0]   late_entry,
  output logic [INDEX_WIDTH-1:0]   late_reserve,
  output logic [31:0]              late_cluster,
  output logic [9:0]               late_first_child,
  output logic [2:0]               late_child_count,
  output logic                     late_wrap,
  output logic [3:0]               late_live,
  output logic [23:0]              late_inside,

  output logic [1:0]               inflight
);

  logic [2:0]                        current;
  logic [2:0]                        following;
  logic [2:0]                        previous;
  logic [2:0]                        valid;
  logic [2:0][INDEX_WIDTH-1:0]       entry;
  logic [2:0][INDEX_WIDTH-1:0]       reserve;
  logic [2:0][31:0]                  cluster;
  logic [2:0][9:0]                   first_child;
  logic [2:0][2:0]                   child_count;
  logic [2:0]                        wrap;
  logic [2:0][3:0]                   live;
  logic [2:0][23:0]                  inside_mask;
  logic [2:0]                        count;
  logic [9:0]                        run_end;

  assign following = {current[1:0], current[2]};
  assign previous = {current[0], current[2:1]};

  // slot rotation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= 3'b001;
      valid <= '0;
    end else if (step[0]) begin
      current <= following;
      for (int tag = 0; tag < 3; tag++) begin
        if (following[tag]) begin
          valid[tag] <= issue;
        end
      end
    end
  end

  // Child counts of 5 to 7 are read as 4.
  assign count = record_child_count[2] ? 3'd4 : record_child_count;
  assign run_end = {1'b0, record_first_child[8:0]} + 10'(count);

  for (genvar tag = 0; tag < 3; tag++) begin : g_entry
    logic                   issue_clk;
    logic                   record_clk;
    logic                   mask_clk;
    logic [INDEX_WIDTH-1:0] entry_q;
    logic [INDEX_WIDTH-1:0] reserve_q;
    logic [31:0]            cluster_q;
    logic [9:0]             first_child_q;
    logic [2:0]             child_count_q;
    logic                   wrap_q;
    logic [3:0]             live_q;
    logic [23:0]            inside_q;

    ccu_clock_gate u_issue_gate (
      .clk       (clk),
      .enable    (step[0] && following[tag]),
      .scan_en   (scan_en),
      .gated_clk (issue_clk)
    );

    ccu_clock_gate u_record_gate (
      .clk       (clk),
      .enable    (step[6] && current[tag]),
      .scan_en   (scan_en),
      .gated_clk (record_clk)
    );

    ccu_clock_gate u_mask_gate (
      .clk       (clk),
      .enable    (step[1] && following[tag]),
      .scan_en   (scan_en),
      .gated_clk (mask_clk)
    );

    always_ff @(posedge issue_clk) begin
      entry_q <= issue_entry;
      reserve_q <= issue_reserve;
    end

    always_ff @(posedge record_clk) begin
      cluster_q <= record_cluster;
      first_child_q <= record_first_child;
      child_count_q <= count;
      wrap_q <= run_end > 10'd512;
    end

    always_ff @(posedge mask_clk) begin
      live_q <= mask_live;
      inside_q <= mask_inside;
    end

    assign entry[tag] = entry_q;
    assign reserve[tag] = reserve_q;
    assign cluster[tag] = cluster_q;
    assign first_child[tag] = first_child_q;
    assign child_count[tag] = child_count_q;
    assign wrap[tag] = wrap_q;
    assign live[tag] = live_q;
    assign inside_mask[tag] = inside_q;
  end

  // stage views
  always_comb begin
    middle_valid = 1'b0;
    middle_entry = '0;
    late_valid = 1'b0;
    late_entry = '0;
    late_reserve = '0;
    late_cluster = '0;
    late_first_child = '0;
    late_child_count = '0;
    late_wrap = 1'b0;
    late_live = '0;
    late_inside = '0;
    for (int tag = 0; tag < 3; tag++) begin
      if (previous[tag]) begin
        middle_valid = valid[tag];
        middle_entry = entry[tag];
      end
      if (following[tag]) begin
        late_valid = valid[tag];
        late_entry = entry[tag];
        late_reserve = reserve[tag];
        late_cluster = cluster[tag];
        late_first_child = first_child[tag];
        late_child_count = child_count[tag];
        late_wrap = wrap[tag];
        late_live = live[tag];
        late_inside = inside_mask[tag];
      end
    end
  end

  assign inflight = 2'(valid[0]) + 2'(valid[1]) + 2'(valid[2]);

endmodule
