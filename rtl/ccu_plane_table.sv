// Plane and view registers, written over cfg_ and read by the four lanes.
// Lane v walks its view's six planes, and lanes 1 to 3 first take view 0's
// projection rows u, v and w. Every register word has its own clock gate, so
// the static table needs no recirculation muxes.
module ccu_plane_table (
  input  logic                       clk,
  input  logic                       scan_en,

  input  logic                       cfg_valid,
  input  logic [9:0]                 cfg_addr,
  input  logic [31:0]                cfg_data,

  input  logic [6:0]                 eval_select,
  output logic [3:0][2:0][15:0]      lane_normal,
  output logic [3:0][31:0]           lane_offset,
  output logic [3:0][15:0]           norm_bound
);

  logic [3:0][5:0][2:0][15:0] plane_normal;
  logic [3:0][5:0][31:0]      plane_offset;
  logic [2:0][2:0][15:0]      row_normal;
  logic [2:0][31:0]           row_offset;

  logic       plane_block;
  logic       row_block;
  logic [1:0] view;
  logic [2:0] item;
  logic [1:0] word;

  // address decode
  assign plane_block = cfg_valid && cfg_addr[9:8] == 2'd0 && cfg_addr[7:5] >= 3'd2 && cfg_addr[7:5] <= 3'd5;
  assign row_block = cfg_valid && cfg_addr[9:5] == 5'b00110;
  assign view = 2'(cfg_addr[7:5] - 3'd2);
  assign item = cfg_addr[4:2];
  assign word = cfg_addr[1:0];

  // frustum planes
  for (genvar v = 0; v < 4; v++) begin : g_view
    for (genvar p = 0; p < 6; p++) begin : g_plane
      logic        hit;
      logic        xy_clk;
      logic        z_clk;
      logic        offset_clk;
      logic [15:0] x_q;
      logic [15:0] y_q;
      logic [15:0] z_q;
      logic [31:0] offset_q;

      assign hit = plane_block && view == 2'(v) && item == 3'(p);

      ccu_clock_gate u_xy_gate (
        .clk       (clk),
        .enable    (hit && word == 2'd0),
        .scan_en   (scan_en),
        .gated_clk (xy_clk)
      );

      ccu_clock_gate u_z_gate (
        .clk       (clk),
        .enable    (hit && word == 2'd1),
        .scan_en   (scan_en),
        .gated_clk (z_clk)
      );

      ccu_clock_gate u_offset_gate (
        .clk       (clk),
        .enable    (hit && word == 2'd2),
        .scan_en   (scan_en),
        .gated_clk (offset_clk)
      );

      always_ff @(posedge xy_clk) begin
        x_q <= cfg_data[15:0];
        y_q <= cfg_data[31:16];
      end

      always_ff @(posedge z_clk) begin
        z_q <= cfg_data[15:0];
      end

      always_ff @(posedge offset_clk) begin
        offset_q <= cfg_data;
      end

      assign plane_normal[v][p] = {z_q, y_q, x_q};
      assign plane_offset[v][p] = offset_q;
    end

    // norm bound
    logic        bound_clk;
    logic [15:0] bound_q;

    ccu_clock_gate u_bound_gate (
      .clk       (clk),
      .enable    (plane_block && view == 2'(v) && item == 3'd6 && word == 2'd0),
      .scan_en   (scan_en),
      .gated_clk (bound_clk)
    );

    always_ff @(posedge bound_clk) begin
      bound_q <= cfg_data[15:0];
    end

    assign norm_bound[v] = bound_q;
  end

  // projection rows
  for (genvar r = 0; r < 3; r++) begin : g_row
    logic        hit;
    logic        xy_clk;
    logic        z_clk;
    logic        offset_clk;
    logic [15:0] x_q;
    logic [15:0] y_q;
    logic [15:0] z_q;
    logic [31:0] offset_q;

    assign hit = row_block && item == 3'(r);

    ccu_clock_gate u_xy_gate (
      .clk       (clk),
      .enable    (hit && word == 2'd0),
      .scan_en   (scan_en),
      .gated_clk (xy_clk)
    );

    ccu_clock_gate u_z_gate (
      .clk       (clk),
      .enable    (hit && word == 2'd1),
      .scan_en   (scan_en),
      .gated_clk (z_clk)
    );

    ccu_clock_gate u_offset_gate (
      .clk       (clk),
      .enable    (hit && word == 2'd2),
      .scan_en   (scan_en),
      .gated_clk (offset_clk)
    );

    always_ff @(posedge xy_clk) begin
      x_q <= cfg_data[15:0];
      y_q <= cfg_data[31:16];
    end

    always_ff @(posedge z_clk) begin
      z_q <= cfg_data[15:0];
    end

    always_ff @(posedge offset_clk) begin
      offset_q <= cfg_data;
    end

    assign row_normal[r] = {z_q, y_q, x_q};
    assign row_offset[r] = offset_q;
  end

  // lane operand select
  always_comb begin
    lane_normal = '0;
    lane_offset = '0;
    for (int p = 0; p < 6; p++) begin
      lane_normal[0] = lane_normal[0] | ({48{eval_select[p]}} & plane_normal[0][p]);
      lane_offset[0] = lane_offset[0] | ({32{eval_select[p]}} & plane_offset[0][p]);
    end
    for (int v = 1; v < 4; v++) begin
      lane_normal[v] = {48{eval_select[0]}} & row_normal[v-1];
      lane_offset[v] = {32{eval_select[0]}} & row_offset[v-1];
      for (int p = 0; p < 6; p++) begin
        lane_normal[v] = lane_normal[v] | ({48{eval_select[p+1]}} & plane_normal[v][p]);
        lane_offset[v] = lane_offset[v] | ({32{eval_select[p+1]}} & plane_offset[v][p]);
      end
    end
  end

endmodule
