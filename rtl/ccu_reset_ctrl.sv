// Core, power-on and tile resets in the clk domain
module ccu_reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       presetn,
  input  logic       axi_drained,
  output logic       power_on_rst_n,
  output logic       core_rst_n,
  output logic [7:0] tile_rst_n
);

  logic core_request_n;
  logic apb_request_n;
  logic tile_stage_n;

  // Reset synchronizers
  ccu_sync u_core_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (rst_n),
    .data_out (core_request_n)
  );

  ccu_sync u_apb_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (presetn),
    .data_out (apb_request_n)
  );

  // Power-on needs both resets at once
  always_ff @(posedge clk) begin
    power_on_rst_n <= core_request_n | apb_request_n;
  end

  // We hold the core in reset after rst_n rises until every burst sent
  // before the reset has returned, so that no stale beat reaches a new load.
  always_ff @(posedge clk) begin
    core_rst_n <= core_request_n & (core_rst_n | axi_drained);
  end

  // Tile pipeline
  always_ff @(posedge clk) begin
    tile_stage_n <= core_rst_n;
    tile_rst_n   <= {8{tile_stage_n}};
  end

endmodule
