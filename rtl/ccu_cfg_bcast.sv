// Plane and view writes along the spine to every tile
module ccu_cfg_bcast (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            write_valid,
  input  logic [9:0]      write_address,
  input  logic [31:0]     write_data,
  input  logic            hiz_enable,
  input  logic [4:0]      depth_shift,

  output logic [7:0]       cfg_valid,
  output logic [7:0][9:0]  cfg_addr,
  output logic [7:0][31:0] cfg_data,
  output logic [7:0]       cfg_hiz_enable,
  output logic [7:0][4:0]  cfg_depth_shift
);

  logic        spine_valid;
  logic [9:0]  spine_address;
  logic [31:0] spine_data;
  logic        spine_hiz_enable;
  logic [4:0]  spine_depth_shift;
  logic        spine_clk;

  // Spine stage at the centre
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= 1'b0;
    end else begin
      spine_valid <= write_valid;
    end
  end

  ccu_clock_gate u_spine_gate (
    .clk       (clk),
    .enable    (write_valid),
    .scan_en   (scan_en),
    .gated_clk (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    spine_address <= write_address;
    spine_data    <= write_data;
  end

  always_ff @(posedge clk) begin
    spine_hiz_enable  <= hiz_enable;
    spine_depth_shift <= depth_shift;
  end

  // Egress beside each tile
  for (genvar t = 0; t < 8; t++) begin : g_egress
    logic        egress_valid;
    logic [9:0]  egress_address;
    logic [31:0] egress_data;
    logic        egress_hiz_enable;
    logic [4:0]  egress_depth_shift;
    logic        egress_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        egress_valid <= 1'b0;
      end else begin
        egress_valid <= spine_valid;
      end
    end

    ccu_clock_gate u_gate (
      .clk       (clk),
      .enable    (spine_valid),
      .scan_en   (scan_en),
      .gated_clk (egress_clk)
    );

    always_ff @(posedge egress_clk) begin
      egress_address <= spine_address;
      egress_data    <= spine_data;
    end

    always_ff @(posedge clk) begin
      egress_hiz_enable  <= spine_hiz_enable;
      egress_depth_shift <= spine_depth_shift;
    end

    assign cfg_valid[t]       = egress_valid;
    assign cfg_addr[t]        = egress_address;
    assign cfg_data[t]        = egress_data;
    assign cfg_hiz_enable[t]  = egress_hiz_enable;
    assign cfg_depth_shift[t] = egress_depth_shift;
  end

endmodule
