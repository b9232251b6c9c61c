// Core, power-on, fabric and tile resets in the clk domain.
// We tell a power-on from two overlapping resets by their ends: both
// synchronized requests rise within WINDOW cycles of each other. Their starts
// can't decide it, because no flop holds a known value before the first reset.
// The core leaves reset once that window has passed and every burst sent
// before the reset has returned. The fabric's own reset, not the unit's,
// decides when the AXI master may drop a request.
module ccu_reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       presetn,
  input  logic       axi_aresetn,
  input  logic       axi_drained,
  output logic       power_on,
  output logic       axi_in_reset,
  output logic       core_rst_n,
  output logic [7:0] tile_rst_n
);

  localparam int WINDOW = 6;
  localparam int SETTLE = WINDOW + 3;

  logic                core_request_n;
  logic                apb_request_n;
  logic                axi_request_n;
  logic [SETTLE-1:0]   core_low_history;
  logic [WINDOW-1:0]   apb_low_history;
  logic                core_settled;
  logic                tile_stage_n;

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

  ccu_sync u_axi_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (axi_aresetn),
    .data_out (axi_request_n)
  );

  // Requests of the last cycles, newest in bit 0
  always_ff @(posedge clk) begin
    core_low_history <= {core_low_history[SETTLE-2:0], !core_request_n};
    apb_low_history  <= {apb_low_history[WINDOW-2:0], !apb_request_n};
  end

  // Power-on end
  always_ff @(posedge clk) begin
    power_on <= core_request_n & apb_request_n & (|core_low_history[WINDOW-1:0]) & (|apb_low_history);
  end

  // Fabric reset
  assign axi_in_reset = !axi_request_n;

  // Core reset
  assign core_settled = core_request_n & !(|core_low_history);

  always_ff @(posedge clk) begin
    core_rst_n <= core_settled & (core_rst_n | axi_drained);
  end

  // Tile pipeline
  always_ff @(posedge clk) begin
    tile_stage_n <= core_rst_n;
    tile_rst_n   <= {8{tile_stage_n}};
  end

endmodule
