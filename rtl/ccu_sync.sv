// Two-flop synchronizer for a level
module ccu_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic meta;
  logic stable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta   <= RESET_VALUE;
      stable <= RESET_VALUE;
    end else begin
      meta   <= data_in;
      stable <= meta;
    end
  end

  assign data_out = stable;

endmodule
