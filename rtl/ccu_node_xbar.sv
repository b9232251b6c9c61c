// Node record reads from the staging banks and the AXI fill into them.
// A tile's request is registered beside the tile, drives the bank of
// index[1:0] in the next cycle, and the record comes back through one output
// register beside the banks and an egress register beside the tile, so the
// tile's nrs_ flop holds it five edges after its nrq_ flop. Tiles take turns
// by phase, so at most one request arrives per cycle. A fill beat writes two
// banks and goes only in a cycle in which neither of them is read.
module ccu_node_xbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [7:0]        request_valid,
  input  logic [7:0][9:0]   request_index,
  output logic [7:0]        response_valid,
  output logic [7:0][127:0] response_data,

  input  logic              fill_valid,
  input  logic              fill_odd_pair,
  input  logic [7:0]        fill_word,
  input  logic [255:0]      fill_data,
  output logic              fill_grant,

  output logic [3:0]        bank_enable,
  output logic [3:0]        bank_write,
  output logic [3:0][7:0]   bank_address,
  output logic [3:0][127:0] bank_write_data,
  input  logic [3:0][127:0] bank_read_data
);

  logic [7:0]      ingress_valid;
  logic [7:0][9:0] ingress_index;
  logic            read_valid;
  logic [9:0]      read_index;
  logic [2:0]      read_tile;
  logic [3:0]      read_hit;
  logic [3:0]      fill_banks;
  logic            tag_valid;
  logic [1:0]      tag_bank;
  logic [2:0]      tag_tile;
  logic            out_valid;
  logic [2:0]      out_tile;
  logic [127:0]    out_data;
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
    ingress_index <= request_index;
  end

  // Request select
  always_comb begin
    read_index = '0;
    read_tile  = '0;
    for (int t = 0; t < 8; t++) begin
      read_index = read_index | (ingress_index[t] & {10{ingress_valid[t]}});
      read_tile  = read_tile | (3'(t) & {3{ingress_valid[t]}});
    end
  end

  assign read_valid = |ingress_valid;

  // Bank ports
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_hit[b] = read_valid & (read_index[1:0] == 2'(b));
    end
  end

  assign fill_banks = fill_odd_pair ? 4'b1100 : 4'b0011;
  assign fill_grant = fill_valid & !(|(read_hit & fill_banks));

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b]     = read_hit[b] | (fill_grant & fill_banks[b]);
      bank_write[b]      = !read_hit[b];
      bank_address[b]    = read_hit[b] ? read_index[9:2] : fill_word;
      bank_write_data[b] = b[0] ? fill_data[255:128] : fill_data[127:0];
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
    tag_bank <= read_index[1:0];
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
    logic         egress_load;
    logic         egress_clk;
    logic         egress_valid;
    logic [127:0] egress_data;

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
