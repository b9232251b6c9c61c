// Radix-4 Booth digits of a signed multiplier, each as {negative, two, one}
module ccu_booth_code #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]          value,
  output logic [WIDTH/2-1:0][2:0]   code
);

  logic [WIDTH:0] window;

  assign window = {value, 1'b0};

  for (genvar digit = 0; digit < WIDTH / 2; digit++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high = window[2*digit+2];
    assign middle = window[2*digit+1];
    assign low = window[2*digit];
    assign code[digit][2] = high;
    assign code[digit][1] = (high & ~middle & ~low) | (~high & middle & low);
    assign code[digit][0] = middle ^ low;
  end

endmodule
