// Hi-Z quad reads for the tiles and depth-unit writes into the four banks.
// Reads take the same five edges as node reads: ingress beside the tile,
// bank address, bank output register, egress beside the tile. A depth-unit
// write waits in a one-entry buffer with dpu_ready low until its bank is not
// read in that cycle, so dpu_ready drops for a cycle after every write.
module ccu_hiz_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [7:0]       request_valid,
  input  logic [7:0][9:0]  request_addr,
  output logic [7:0]       response_valid,
  output logic [7:0][63:0] response_data,

  input  logic             dpu_valid,
  output logic             dpu_ready,
  input  logic [9:0]       dpu_addr,
  input  logic [63:0]      dpu_data,
  output logic             write_waiting,

  output logic [3:0]       bank_enable,
  output logic [3:0]       bank_write,
  output logic [3:0][7:0]  bank_address,
  output logic [3:0][63:0] bank_write_data,
  input  logic [3:0][63:0] bank_read_data
);

  logic [7:0]      ingress_valid;
  logic [7:0][9:0] ingress_addr;
  logic            read_valid;
  logic [9:0]      read_addr;
  logic [2:0]      read_tile;
  logic [3:0]      read_hit;
  logic            write_valid;
  logic [9:0]      write_addr;
  logic [63:0]     write_data;
  logic            write_clk;
  logic            write_grant;
  logic            tag_valid;
  logic [1:0]      tag_bank;
  logic [2:0]      tag_tile;
  logic            out_valid;
  logic [2:0]      out_tile;
  logic [63:0]     out_data;
  logic            out_clk;

  // Ingress beside each tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid <= '0;
    end else begin
      ingress_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    ingress_addr <= request_addr;
  end

  // Request select
  always_comb begin
    read_addr = '0;
    read_tile = '0;
    for (int t = 0; t < 8; t++) begin
      read_addr = read_addr | (ingress_addr[t] & {10{ingress_valid[t]}});
      read_tile = read_tile | (3'(t) & {3{ingress_valid[t]}});
    end
  end

  assign read_valid = |ingress_valid;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_hit[b] = read_valid & (read_addr[1:0] == 2'(b));
    end
  end

  // Depth-unit write buffer
  assign write_grant   = write_valid & !read_hit[write_addr[1:0]];
  assign write_waiting = write_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dpu_ready   <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      dpu_ready <= !dpu_ready & (!write_valid | write_grant);
      if (dpu_ready) begin
        write_valid <= dpu_valid;
      end else if (write_grant) begin
        write_valid <= 1'b0;
      end
    end
  end

  ccu_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (dpu_ready),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= dpu_addr;
    write_data <= dpu_data;
  end

  // Bank ports
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b]     = read_hit[b] | (write_grant & (write_addr[1:0] == 2'(b)));
      bank_write[b]      = !read_hit[b];
      bank_address[b]    = read_hit[b] ? read_addr[9:2] : write_addr[9:2];
      bank_write_data[b] = write_data;
    end
  end

  // Read tag at the bank edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_bank <= read_addr[1:0];
    tag_tile <= read_tile;
  end

  // Bank output register, loaded only after an enabled read
  ccu_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (tag_valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= bank_read_data[tag_bank];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tile <= tag_tile;
  end

  // Egress beside each tile
  for (genvar t = 0; t < 8; t++) begin : g_egress
    logic        egress_load;
    logic        egress_clk;
    logic        egress_valid;
    logic [63:0] egress_data;

    assign egress_load = out_valid & (out_tile == 3'(t));

    ccu_clock_gate u_gate (
      .clk       (clk),
      .enable    (egress_load),
      .scan_en   (scan_en),
      .gated_clk (egress_clk)
    );

    always_ff @(posedge egress_clk) begin
      egress_data <= out_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        egress_valid <= 1'b0;
      end else begin
        egress_valid <= egress_load;
      end
    end

    assign response_valid[t] = egress_valid;
    assign response_data[t]  = egress_data;
  end

endmodule
