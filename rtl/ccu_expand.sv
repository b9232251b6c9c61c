// Decision at cycle 24: cull, send a survivor, drop or expand the children.
// Everything but the Hi-Z outcome is settled at cycle 23, so at cycle 24 only
// the liveness of view 0 is still open when the child run is written.
module ccu_expand #(
  parameter  int ENTRIES     = 32,
  localparam int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [7:0]               step,

  input  logic                     test_valid,
  input  logic [INDEX_WIDTH-1:0]   test_reserve,
  input  logic [31:0]              test_cluster,
  input  logic [9:0]               test_first_child,
  input  logic [2:0]               test_child_count,
  input  logic                     test_wrap,
  input  logic [3:0]               test_live,
  input  logic [23:0]              test_inside,

  input  logic [2:0]               context_depth,
  input  logic [1:0]               context_slot,
  output logic [1:0]               slot,
  input  logic                     root_half,
  input  logic [15:0]              instance_id,
  input  logic                     kill,

  output logic                     dec_pending,
  output logic                     dec_valid,
  output logic [INDEX_WIDTH-1:0]   dec_entry,
  output logic                     dec_last,
  output logic                     dec_push,

  output logic                     wr1_en,
  output logic [INDEX_WIDTH-1:0]   wr1_addr,
  output logic [47:0]              wr1_data,

  output logic                     survivor_valid,
  output logic [54:0]              survivor_record,

  output logic                     error_valid,
  output logic [15:0]              error_instance
);

  logic [2:0]             depth;
  logic                   valid;
  logic [INDEX_WIDTH-1:0] reserve;
  logic                   last;
  logic                   leaf;
  logic       expand_ok;
  logic       drop;
  logic       any_live;
  logic [3:0] live_final;

  // context fields, read at cycle 22
  always_ff @(posedge clk) begin
    if (step[6]) begin
      depth <= context_depth;
      slot <= context_slot;
    end
  end

  // cycle 23
  assign dec_pending = test_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      leaf <= 1'b0;
      expand_ok <= 1'b0;
      drop <= 1'b0;
    end else if (step[7]) begin
      valid <= test_valid;
      leaf <= test_child_count == '0;
      expand_ok <= test_child_count != '0 && depth != 3'd5 && test_first_child[9] == root_half && !test_wrap;
      drop <= test_child_count != '0 && (depth == 3'd5 || test_first_child[9] != root_half || test_wrap);
    end
  end

  always_ff @(posedge clk) begin
    if (step[7]) begin
      reserve <= test_reserve;
      last <= test_child_count == 3'd1;
    end
  end

  // cycle 24
  assign live_final = {test_live[3:1], test_live[0] & ~kill};
  assign any_live = |live_final;

  assign dec_valid = step[0] && valid;
  assign dec_entry = reserve;
  assign dec_last = last;
  assign dec_push = dec_valid && expand_ok && any_live;

  assign wr1_en = dec_push;
  assign wr1_addr = reserve;
  assign wr1_data = {3'b000, depth + 3'd1, test_inside, live_final, slot, 2'(test_child_count - 3'd1), test_first_child};

  assign survivor_valid = dec_valid && leaf && any_live;
  assign survivor_record = {depth, live_final, instance_id, test_cluster};

  assign error_valid = dec_valid && drop && any_live;
  assign error_instance = instance_id;

endmodule
