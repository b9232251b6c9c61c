// Sum of Booth products and addends, left in carry-save form.
// Each product contributes one partial-product row per Booth digit, signs are
// handled by the inverted-sign-bit method with one shared constant row, and a
// 3:2 tree reduces all rows to a sum and a carry. The caller adds the two.
module ccu_mult_csa #(
  parameter int A_WIDTH   = 24,
  parameter int B_WIDTH   = 16,
  parameter int PRODUCTS  = 3,
  parameter int ADDENDS   = 1,
  parameter int ADD_WIDTH = 32,
  parameter int OUT_WIDTH = 40
) (
  input  logic [PRODUCTS-1:0][A_WIDTH-1:0]          multiplicand,
  input  logic [PRODUCTS-1:0][B_WIDTH/2-1:0][2:0]   code,
  input  logic [ADDENDS-1:0][ADD_WIDTH-1:0]         addend,
  output logic [OUT_WIDTH-1:0]                      sum,
  output logic [OUT_WIDTH-1:0]                      carry
);

  localparam int DIGITS   = B_WIDTH / 2;
  localparam int PP_WIDTH = A_WIDTH + 1;
  localparam int ROWS     = PRODUCTS * DIGITS + ADDENDS + 1;

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels(int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  function automatic logic [OUT_WIDTH-1:0] sign_constant();
    logic [OUT_WIDTH-1:0] total;
    total = '0;
    for (int product = 0; product < PRODUCTS; product++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        total = total - (OUT_WIDTH'(1) << (PP_WIDTH - 1 + 2 * digit));
      end
    end
    for (int index = 0; index < ADDENDS; index++) begin
      total = total - (OUT_WIDTH'(1) << (ADD_WIDTH - 1));
    end
    return total;
  endfunction

  localparam int LEVELS = tree_levels(ROWS);

  logic [OUT_WIDTH-1:0] tree [LEVELS+1][ROWS] /* verilator split_var */;
  logic [PRODUCTS-1:0]  last_negative;
  logic [1:0]           last_count;

  // partial products
  for (genvar product = 0; product < PRODUCTS; product++) begin : g_product
    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic                 negative;
      logic [PP_WIDTH-1:0]  magnitude;
      logic [PP_WIDTH-1:0]  partial;
      logic [OUT_WIDTH-1:0] row;

      assign negative = code[product][digit][2];
      assign magnitude = ({PP_WIDTH{code[product][digit][0]}} & {multiplicand[product][A_WIDTH-1], multiplicand[product]})
                       | ({PP_WIDTH{code[product][digit][1]}} & {multiplicand[product], 1'b0});
      assign partial = magnitude ^ {PP_WIDTH{negative}};

      // The +1 of a negative digit rides in the free low bits of the next row.
      if (digit == 0) begin : g_first
        assign row = OUT_WIDTH'({~partial[PP_WIDTH-1], partial[PP_WIDTH-2:0]});
      end else begin : g_next
        assign row = OUT_WIDTH'({~partial[PP_WIDTH-1], partial[PP_WIDTH-2:0], 1'b0, code[product][digit-1][2]}) << (2 * digit - 2);
      end

      assign tree[0][product*DIGITS+digit] = row;
    end

    assign last_negative[product] = code[product][DIGITS-1][2];
  end

  // The last digits' +1 corrections share one weight, so we count them and
  // add the count into the constant row, whose low bits are zero.
  always_comb begin
    last_count = '0;
    for (int product = 0; product < PRODUCTS; product++) begin
      last_count = last_count + 2'(last_negative[product]);
    end
  end

  for (genvar index = 0; index < ADDENDS; index++) begin : g_addend
    assign tree[0][PRODUCTS*DIGITS+index] = OUT_WIDTH'({~addend[index][ADD_WIDTH-1], addend[index][ADD_WIDTH-2:0]});
  end

  assign tree[0][ROWS-1] = sign_constant() + (OUT_WIDTH'(last_count) << (2 * DIGITS - 2));

  // carry-save reduction
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_after(ROWS, level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT   = rows_after(ROWS, level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [OUT_WIDTH-1:0] a;
      logic [OUT_WIDTH-1:0] b;
      logic [OUT_WIDTH-1:0] c;

      assign a = tree[level][3*group];
      assign b = tree[level][3*group+1];
      assign c = tree[level][3*group+2];
      assign tree[level+1][2*group] = a ^ b ^ c;
      assign tree[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : g_pass
      assign tree[level+1][rest-GROUPS] = tree[level][rest];
    end

    for (genvar unused = NEXT; unused < ROWS; unused++) begin : g_unused
      assign tree[level+1][unused] = '0;
    end
  end

  assign sum = tree[LEVELS][0];
  assign carry = tree[LEVELS][1];

endmodule
