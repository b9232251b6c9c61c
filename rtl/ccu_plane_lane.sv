// One plane-test lane: an exact dot product n.W + d per cycle, in four stages.
// Stage O registers the Booth digits of the selected normal, stage A reduces
// the three products and the offset to carry-save form, stage B adds them, and
// stage C compares the distance with the view's radius term. Each plane's
// result is kept until the masks are combined at cycle 17 of the test.
module ccu_plane_lane #(
  parameter int FIRST_PLANE_STEP = 2
) (
  input  logic                  clk,
  input  logic [7:0]            step,
  input  logic [2:0][15:0]      normal,
  input  logic [31:0]           offset,
  input  logic [2:0][23:0]      world,
  input  logic [38:0]           radius_term,
  output logic [39:0]           distance,
  output logic [5:0]            below,
  output logic [5:0]            above
);

  logic [2:0][7:0][2:0] code;
  logic [2:0][7:0][2:0] code_q;
  logic [31:0]          offset_q;
  logic [39:0]          partial_sum;
  logic [39:0]          partial_carry;
  logic [39:0]          sum_q;
  logic [39:0]          carry_q;
  logic signed [40:0]   near_side;
  logic signed [40:0]   far_side;

  // stage O
  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    ccu_booth_code #(
      .WIDTH (16)
    ) u_code (
      .value (normal[axis]),
      .code  (code[axis])
    );
  end

  always_ff @(posedge clk) begin
    code_q <= code;
    offset_q <= offset;
  end

  // stage A
  ccu_mult_csa #(
    .A_WIDTH   (24),
    .B_WIDTH   (16),
    .PRODUCTS  (3),
    .ADDENDS   (1),
    .ADD_WIDTH (32),
    .OUT_WIDTH (40)
  ) u_dot (
    .multiplicand (world),
    .code         (code_q),
    .addend       (offset_q),
    .sum          (partial_sum),
    .carry        (partial_carry)
  );

  always_ff @(posedge clk) begin
    sum_q <= partial_sum;
    carry_q <= partial_carry;
  end

  // stage B
  always_ff @(posedge clk) begin
    distance <= sum_q + carry_q;
  end

  // stage C
  assign near_side = $signed({distance[39], distance}) + $signed({2'b00, radius_term});
  assign far_side = $signed({distance[39], distance}) - $signed({2'b00, radius_term});

  for (genvar p = 0; p < 6; p++) begin : g_plane
    always_ff @(posedge clk) begin
      if (step[(FIRST_PLANE_STEP+p)%8]) begin
        below[p] <= near_side < 0;
        above[p] <= far_side >= 0;
      end
    end
  end

endmodule
