// Hi-Z request at cycle 17, quad compare at cycle 23, round-trip timer
module ccu_hiz_test (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       step,

  input  logic             test_valid,
  input  logic             view0_live,
  input  logic             hiz_enable,
  input  logic             near_positive,
  input  logic [9:0]       quad_addr,
  input  logic [3:0]       texel_cover,
  input  logic [15:0]      near_depth,

  output logic             hrq_valid,
  output logic [9:0]       hrq_addr,
  input  logic             hrs_valid,
  input  logic [63:0]      hrs_data,

  output logic             kill,
  output logic             sts_hiz_valid,
  output logic [3:0]       sts_hiz_cycles
);

  logic        request;
  logic        lookup;
  logic [3:0]  texel_cover_q;
  logic [15:0] depth_q;
  logic        hrs_valid_q;
  logic [63:0] hrs_data_q;
  logic [3:0]  farther;
  logic        waiting;
  logic [3:0]  timer;

  // request flop
  assign request = step[1] && test_valid && view0_live && hiz_enable && near_positive;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hrq_valid <= 1'b0;
      lookup <= 1'b0;
    end else if (step[1]) begin
      hrq_valid <= request;
      lookup <= request;
    end else begin
      hrq_valid <= 1'b0;
    end
  end

  logic request_clk;
  logic response_clk;

  ccu_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (step[1]),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  ccu_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (hrs_valid),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge request_clk) begin
    hrq_addr <= quad_addr;
    texel_cover_q <= texel_cover;
    depth_q <= near_depth;
  end

  // response flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hrs_valid_q <= 1'b0;
    end else begin
      hrs_valid_q <= hrs_valid;
    end
  end

  always_ff @(posedge response_clk) begin
    hrs_data_q <= hrs_data;
  end

  // result flop
  for (genvar texel = 0; texel < 4; texel++) begin : g_texel
    assign farther[texel] = !texel_cover_q[texel] || depth_q > hrs_data_q[16*texel+:16];
  end

  // A response that is not back at cycle 23 keeps view 0, which is the
  // conservative outcome.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kill <= 1'b0;
    end else if (step[7]) begin
      kill <= lookup && hrs_valid_q && &farther;
    end
  end

  // round-trip timer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      timer <= '0;
      sts_hiz_valid <= 1'b0;
      sts_hiz_cycles <= '0;
    end else begin
      if (request) begin
        waiting <= 1'b1;
        timer <= '0;
      end else if (waiting && hrs_valid_q) begin
        waiting <= 1'b0;
      end else if (waiting && timer != 4'hF) begin
        timer <= timer + 4'd1;
      end
      sts_hiz_valid <= waiting && hrs_valid_q;
      if (waiting && hrs_valid_q) begin
        sts_hiz_cycles <= timer == 4'hF ? timer : timer + 4'd1;
      end
    end
  end

endmodule
