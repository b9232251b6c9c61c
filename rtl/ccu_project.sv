// Screen rectangle of a node in view 0, and its Hi-Z level and quad.
// From the projection rows u, v, w and the radius term we form the near and
// far depths, bound their reciprocals by two tables, and push the four edges
// through two edge units, one rounding down (x0, y0) and one rounding up (x1,
// y1), each taking x in one cycle and y in the next. The rectangle, level,
// quad address and covered texels are ready at cycle 17 of the test.
module ccu_project (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic [7:0]            step,
  input  logic [2:0][39:0]      row_value,
  input  logic [38:0]           radius_term,
  input  logic [4:0]            depth_shift,
  output logic [9:0]            quad_addr,
  output logic [3:0]            texel_cover,
  output logic [15:0]           near_depth,
  output logic                  near_positive
);

  localparam int SCREEN_WIDTH  = 3840;
  localparam int SCREEN_HEIGHT = 2160;
  localparam int LEVELS        = 6;

  // Level 6 never qualifies first, because level 5 quads already span 4,096
  // pixels, so only levels 0 to 5 are built.
  localparam int QUAD_WIDTH [LEVELS] = '{30, 15, 8, 4, 2, 1};
  localparam int QUAD_BASE  [LEVELS] = '{0, 510, 645, 685, 697, 701};

  function automatic logic [127:0][15:0] reciprocal_table(input logic upper);
    logic [127:0][15:0] table_value;
    for (int m = 0; m < 128; m++) begin
      if (upper) begin
        table_value[m] = 16'(((1 << 22) + 127 + m) / (128 + m));
      end else begin
        table_value[m] = 16'((1 << 22) / (129 + m));
      end
    end
    return table_value;
  endfunction

  localparam logic [127:0][15:0] RCP_HI = reciprocal_table(1'b1);
  localparam logic [127:0][15:0] RCP_LO = reciprocal_table(1'b0);

  logic signed [40:0] rt;
  logic signed [40:0] rt_less;
  logic signed [40:0] u_value;
  logic signed [40:0] v_value;
  logic signed [40:0] w_value;
  logic signed [40:0] near_z;
  logic signed [40:0] far_z;
  logic [1:0][1:0][40:0] numerator;
  logic [5:0]  near_exp;
  logic [5:0]  far_exp;
  logic [6:0]  near_mant;
  logic [6:0]  far_mant;
  logic [5:0]  near_exp_q;
  logic [5:0]  far_exp_q;
  logic [6:0]  near_mant_q;
  logic [6:0]  far_mant_q;
  logic [15:0] near_rcp;
  logic [15:0] far_rcp;
  logic [39:0] near_normal;
  logic [39:0] far_normal;
  logic [39:0] depth_scaled;
  logic [1:0][11:0] edge_x;
  logic [1:0][11:0] edge_y;

  assign rt = $signed({2'b00, radius_term});
  assign u_value = $signed({row_value[0][39], row_value[0]});
  assign v_value = $signed({row_value[1][39], row_value[1]});
  assign w_value = $signed({row_value[2][39], row_value[2]});

  // The upper edges round up. We carry x - 1 for them, because
  // ceil(x / 2^k) = floor((x - 1) / 2^k) + 1 keeps every add at two operands.
  // Registers that hold a value past the next cycle have clock gates, the
  // others load in every cycle.
  logic rt_less_clk;
  logic numerator_clk;
  logic depth_clk;
  logic rcp_clk;
  logic edge_x_clk;
  logic edge_y_clk;

  ccu_clock_gate u_rt_less_gate (
    .clk       (clk),
    .enable    (step[1]),
    .scan_en   (scan_en),
    .gated_clk (rt_less_clk)
  );

  ccu_clock_gate u_numerator_gate (
    .clk       (clk),
    .enable    (step[2]),
    .scan_en   (scan_en),
    .gated_clk (numerator_clk)
  );

  ccu_clock_gate u_depth_gate (
    .clk       (clk),
    .enable    (step[3]),
    .scan_en   (scan_en),
    .gated_clk (depth_clk)
  );

  ccu_clock_gate u_rcp_gate (
    .clk       (clk),
    .enable    (step[4]),
    .scan_en   (scan_en),
    .gated_clk (rcp_clk)
  );

  ccu_clock_gate u_edge_x_gate (
    .clk       (clk),
    .enable    (step[7]),
    .scan_en   (scan_en),
    .gated_clk (edge_x_clk)
  );

  ccu_clock_gate u_edge_y_gate (
    .clk       (clk),
    .enable    (step[0]),
    .scan_en   (scan_en),
    .gated_clk (edge_y_clk)
  );

  always_ff @(posedge rt_less_clk) begin
    rt_less <= rt - 41'sd1;
  end

  // cycle 10: depths and edge numerators
  always_ff @(posedge clk) begin
    near_z <= w_value - rt;
    far_z <= w_value + rt;
  end

  always_ff @(posedge numerator_clk) begin
    numerator[0][0] <= u_value - rt;
    numerator[0][1] <= v_value - rt;
    numerator[1][0] <= u_value + rt_less;
    numerator[1][1] <= v_value + rt_less;
  end

  // cycle 11: leading one and mantissa of both depths
  always_comb begin
    near_exp = '0;
    far_exp = '0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (near_z[bit_index]) begin
        near_exp = 6'(bit_index);
      end
      if (far_z[bit_index]) begin
        far_exp = 6'(bit_index);
      end
    end
  end

  assign near_normal = near_z[39:0] << (6'd39 - near_exp);
  assign far_normal = far_z[39:0] << (6'd39 - far_exp);
  assign near_mant = near_normal[38:32];
  assign far_mant = far_normal[38:32];
  assign depth_scaled = near_z[39:0] >> depth_shift;

  always_ff @(posedge depth_clk) begin
    near_exp_q <= near_exp;
    far_exp_q <= far_exp;
    near_mant_q <= near_mant;
    far_mant_q <= far_mant;
    near_positive <= !near_z[40] && near_z != '0;
    near_depth <= |depth_scaled[39:16] ? 16'hFFFF : depth_scaled[15:0];
  end

  // cycle 12: reciprocal tables
  always_ff @(posedge rcp_clk) begin
    near_rcp <= RCP_HI[near_mant_q];
    far_rcp <= RCP_LO[far_mant_q];
  end

  // edge units, x in cycles 12 to 15 and y in cycles 13 to 16
  for (genvar unit = 0; unit < 2; unit++) begin : g_edge
    logic [40:0]      value;
    logic             near;
    logic [5:0]       exponent;
    logic [4:0]       exp_shift;
    logic [40:0]      scaled;
    logic [26:0]      clamped;
    logic [26:0]      operand_q;
    logic [4:0]       shift_q;
    logic             near_q;
    logic [15:0]      rcp;
    logic [8:0][2:0]  rcp_code;
    logic [1:0][28:0] correction;
    logic [43:0]      partial_sum;
    logic [43:0]      partial_carry;
    logic [43:0]      sum_q;
    logic [43:0]      carry_q;
    logic [4:0]       product_shift_q;
    logic [4:0]       quotient_shift_q;
    logic [43:0]      product_q;
    logic [43:0]      quotient;
    logic [11:0]      limit;
    logic [11:0]      clamped_edge;

    // S1: divide by 2^k and clamp
    assign value = step[4] ? numerator[unit][0] : numerator[unit][1];
    assign near = unit == 1 ? !value[40] : value[40];
    assign exponent = near ? near_exp_q : far_exp_q;
    assign exp_shift = exponent > 6'd13 ? 5'(exponent - 6'd13) : 5'd0;
    assign scaled = $signed(value) >>> exp_shift;

    always_comb begin
      if (!scaled[40] && |scaled[39:26]) begin
        clamped = {1'b0, {26{1'b1}}};
      end else if (scaled[40] && !(&scaled[39:26])) begin
        clamped = {1'b1, 26'b0};
      end else begin
        clamped = scaled[26:0];
      end
    end

    // The upper unit holds floor((x - 1) / 2^k), one less than ceil(x / 2^k),
    // and adds r once more in the multiplier to make up for it.
    always_ff @(posedge clk) begin
      operand_q <= clamped;
      shift_q <= exponent > 6'd13 ? 5'd28 : 5'(exponent + 6'd15);
      near_q <= near;
    end

    // S2: multiply by the table reciprocal
    assign rcp = near_q ? near_rcp : far_rcp;

    ccu_booth_code #(
      .WIDTH (18)
    ) u_rcp_code (
      .value ({2'b00, rcp}),
      .code  (rcp_code)
    );

    if (unit == 1) begin : g_ceiling
      assign correction[0] = {13'b0, rcp};
      assign correction[1] = (29'd1 << shift_q) - 29'd1;
    end else begin : g_floor
      assign correction = '0;
    end

    ccu_mult_csa #(
      .A_WIDTH   (27),
      .B_WIDTH   (18),
      .PRODUCTS  (1),
      .ADDENDS   (2),
      .ADD_WIDTH (29),
      .OUT_WIDTH (44)
    ) u_scale (
      .multiplicand (operand_q),
      .code         (rcp_code),
      .addend       (correction),
      .sum          (partial_sum),
      .carry        (partial_carry)
    );

    always_ff @(posedge clk) begin
      sum_q <= partial_sum;
      carry_q <= partial_carry;
      product_shift_q <= shift_q;
    end

    // S3: carry-propagate add
    always_ff @(posedge clk) begin
      product_q <= sum_q + carry_q;
      quotient_shift_q <= product_shift_q;
    end

    // S4: divide by 2^(e+15-k) and clamp to the screen
    assign quotient = $signed(product_q) >>> quotient_shift_q;
    assign limit = step[7] ? 12'(SCREEN_WIDTH - 1) : 12'(SCREEN_HEIGHT - 1);

    always_comb begin
      if (quotient[43]) begin
        clamped_edge = '0;
      end else if (|quotient[42:12] || quotient[11:0] > limit) begin
        clamped_edge = limit;
      end else begin
        clamped_edge = quotient[11:0];
      end
    end

    always_ff @(posedge edge_x_clk) begin
      edge_x[unit] <= clamped_edge;
    end

    always_ff @(posedge edge_y_clk) begin
      edge_y[unit] <= clamped_edge;
    end
  end

  // cycle 17: level, quad and covered texels
  logic [12:0]                  spread;
  logic [LEVELS-1:0]            level;
  logic [LEVELS-1:0][9:0]       level_addr;
  logic [LEVELS-1:0][3:0]       level_cover;

  // A zero on top keeps the level 5 shifts inside the operand.
  assign spread = {1'b0, (edge_x[0] ^ edge_x[1]) | (edge_y[0] ^ edge_y[1])};

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    logic [11:0] qx;
    logic [11:0] qy;

    if (l == 0) begin : g_lowest
      assign level[l] = spread[12:7] == '0;
    end else begin : g_higher
      assign level[l] = spread[6+l] && (spread >> (7 + l)) == '0;
    end

    assign qx = 12'({1'b0, edge_x[0]} >> (7 + l));
    assign qy = 12'({1'b0, edge_y[0]} >> (7 + l));
    assign level_addr[l] = 10'(QUAD_BASE[l] + qy * QUAD_WIDTH[l] + qx);
    assign level_cover[l][0] = !edge_x[0][6+l] && !edge_y[0][6+l];
    assign level_cover[l][1] = edge_x[1][6+l] && !edge_y[0][6+l];
    assign level_cover[l][2] = !edge_x[0][6+l] && edge_y[1][6+l];
    assign level_cover[l][3] = edge_x[1][6+l] && edge_y[1][6+l];
  end

  always_comb begin
    quad_addr = '0;
    texel_cover = '0;
    for (int l = 0; l < LEVELS; l++) begin
      quad_addr = quad_addr | ({10{level[l]}} & level_addr[l]);
      texel_cover = texel_cover | ({4{level[l]}} & level_cover[l]);
    end
  end

endmodule
