// Valid/ready source for descriptors and depth-unit writes
`timescale 1ns / 1ps
module ccu_top_source (
  input  logic         clk,
  input  logic         ready,
  output logic         valid,
  output logic [127:0] data
);

  logic [127:0] items [$];
  int unsigned idle_pct = 0;
  int unsigned sent = 0;
  logic enabled = 1'b1;

  initial begin
    valid = 1'b0;
    data = '0;
  end

  function automatic logic empty();
    return items.size() == 0 && !valid;
  endfunction

  task automatic push(input logic [127:0] item);
    items.push_back(item);
  endtask

  // Drop everything, including an item on offer.
  task automatic flush();
    items.delete();
    valid <= 1'b0;
  endtask

  always @(posedge clk) begin
    logic offer;
    offer = valid;
    if (valid && ready) begin
      sent++;
      offer = 1'b0;
    end
    if (!offer) begin
      if (enabled && items.size() != 0 && $urandom_range(99) >= idle_pct) begin
        data <= items.pop_front();
        valid <= 1'b1;
      end else begin
        valid <= 1'b0;
        data <= {4{$urandom()}};
      end
    end
  end

endmodule
