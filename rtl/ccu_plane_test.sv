// Frustum test of one node in four views, one lane per view.
// At cycle 6 the node's world sphere is formed, and one shared multiplier
// makes the four radius terms R * nb_v in cycles 6 to 10. The lanes then
// evaluate their planes, lanes 1 to 3 starting with view 0's projection rows,
// and at cycle 17 the plane results are combined with the context's masks.
module ccu_plane_test (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic [7:0]            step,

  input  logic [2:0][15:0]      center,
  input  logic [15:0]           radius,
  input  logic [2:0][15:0]      translation,
  input  logic [2:0]            scale,

  input  logic [3:0][2:0][15:0] lane_normal,
  input  logic [3:0][31:0]      lane_offset,
  input  logic [3:0][15:0]      norm_bound,

  input  logic [3:0]            live_in,
  input  logic [23:0]           inside_in,

  output logic [2:0][39:0]      row_value,
  output logic [38:0]           view0_radius_term,
  output logic [3:0]            live_after,
  output logic [23:0]           inside_after
);

  logic [2:0][23:0]  world;
  logic [2:0]        scale_q;
  logic [15:0]       bound;
  logic [8:0][2:0]   bound_code;
  logic [31:0]       term_sum;
  logic [31:0]       term_carry;
  logic [31:0]       term_sum_q;
  logic [31:0]       term_carry_q;
  logic [31:0]       product;
  logic [38:0]       term;
  logic [3:0][38:0]  radius_term;
  logic [3:0][5:0]   below;
  logic [3:0][5:0]   above;
  logic [3:0]        live_q;
  logic [23:0]       inside_q;

  // world sphere
  logic world_clk;

  ccu_clock_gate u_world_gate (
    .clk       (clk),
    .enable    (step[6]),
    .scan_en   (scan_en),
    .gated_clk (world_clk)
  );

  always_ff @(posedge world_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      world[axis] <= ({{8{center[axis][15]}}, center[axis]} << scale) + {{8{translation[axis][15]}}, translation[axis]};
    end
    scale_q <= scale;
  end

  // radius terms, view v multiplied in cycle 6 + v
  assign bound = ({16{step[6]}} & norm_bound[0])
               | ({16{step[7]}} & norm_bound[1])
               | ({16{step[0]}} & norm_bound[2])
               | ({16{step[1]}} & norm_bound[3]);

  ccu_booth_code #(
    .WIDTH (18)
  ) u_bound_code (
    .value ({2'b00, bound}),
    .code  (bound_code)
  );

  ccu_mult_csa #(
    .A_WIDTH   (17),
    .B_WIDTH   (18),
    .PRODUCTS  (1),
    .ADDENDS   (1),
    .ADD_WIDTH (2),
    .OUT_WIDTH (32)
  ) u_term (
    .multiplicand ({1'b0, radius}),
    .code         (bound_code),
    .addend       (2'b00),
    .sum          (term_sum),
    .carry        (term_carry)
  );

  always_ff @(posedge clk) begin
    term_sum_q <= term_sum;
    term_carry_q <= term_carry;
  end

  assign product = term_sum_q + term_carry_q;
  assign term = {7'b0, product} << scale_q;

  for (genvar v = 0; v < 4; v++) begin : g_term
    logic        term_clk;
    logic [38:0] term_q;

    ccu_clock_gate u_term_gate (
      .clk       (clk),
      .enable    (step[(7+v)%8]),
      .scan_en   (scan_en),
      .gated_clk (term_clk)
    );

    always_ff @(posedge term_clk) begin
      term_q <= term;
    end

    assign radius_term[v] = term_q;
  end

  assign view0_radius_term = radius_term[0];

  // lanes
  for (genvar v = 0; v < 4; v++) begin : g_lane
    logic [39:0] distance;

    ccu_plane_lane #(
      .FIRST_PLANE_STEP (v == 0 ? 2 : 3)
    ) u_lane (
      .clk         (clk),
      .step        (step),
      .normal      (lane_normal[v]),
      .offset      (lane_offset[v]),
      .world       (world),
      .radius_term (radius_term[v]),
      .distance    (distance),
      .below       (below[v]),
      .above       (above[v])
    );

    if (v > 0) begin : g_row
      assign row_value[v-1] = distance;
    end
  end

  // context masks, read at cycle 16
  logic mask_clk;

  ccu_clock_gate u_mask_gate (
    .clk       (clk),
    .enable    (step[0]),
    .scan_en   (scan_en),
    .gated_clk (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    live_q <= live_in;
    inside_q <= inside_in;
  end

  // mask combine
  for (genvar v = 0; v < 4; v++) begin : g_combine
    logic [5:0] tested;

    assign tested = ~inside_q[6*v+:6];
    assign live_after[v] = live_q[v] & ~|(below[v] & tested);
    assign inside_after[6*v+:6] = inside_q[6*v+:6] | ({6{live_q[v]}} & above[v]);
  end

endmodule
