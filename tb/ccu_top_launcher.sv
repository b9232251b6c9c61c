// Mesh-shader launcher: credits, back-pressure and the survivor multiset
`timescale 1ns / 1ps
module ccu_top_launcher (
  input  logic         clk,
  input  logic         checking,
  input  logic         lch_valid,
  input  logic [127:0] lch_data,
  output logic         lch_credit
);

  localparam int CREDITS = 8;

  // credit return delay in cycles, and a hold that keeps every credit
  int unsigned delay_min = 1;
  int unsigned delay_max = 4;
  logic hold = 1'b0;

  // credits the unit should hold
  int credits = CREDITS;
  longint unsigned due [$];
  int unsigned held = 0;

  int unsigned beats = 0;
  int unsigned records = 0;
  int unsigned errors = 0;
  longint unsigned cycle = 0;

  // expected survivors, count per record
  int unsigned expected [logic [63:0]];
  int unsigned remaining = 0;
  logic strict = 1'b1;

  initial begin
    lch_credit = 1'b0;
  end

  function automatic void report(input string text);
    $display("BENCH FAIL launcher: %s at %0t", text, $time);
    errors++;
  endfunction

  function automatic void expect_clear();
    expected.delete();
    remaining = 0;
  endfunction

  function automatic void expect_record(input logic [63:0] record);
    if (expected.exists(record)) begin
      expected[record]++;
    end else begin
      expected[record] = 1;
    end
    remaining++;
  endfunction

  // Power-on with the unit: eight credits and nothing owed.
  task automatic power_on();
    due.delete();
    held = 0;
    credits = CREDITS;
    lch_credit <= 1'b0;
  endtask

  function automatic void take(input logic [63:0] record);
    records++;
    if (!record[63]) begin
      if (record != 64'd0) begin
        report($sformatf("empty half not zero: %h", record));
      end
      return;
    end
    if (!strict) begin
      return;
    end
    if (!expected.exists(record) || expected[record] == 0) begin
      report($sformatf("unexpected survivor %h (cluster %h instance %h views %h level %0d)",
                       record, record[31:0], record[47:32], record[51:48], record[54:52]));
      return;
    end
    expected[record]--;
    remaining--;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // beats
    if (checking && lch_valid === 1'b1) begin
      beats++;
      if (credits <= 0) begin
        report("beat without a credit");
      end
      credits--;
      take(lch_data[63:0]);
      take(lch_data[127:64]);
      if (hold) begin
        held++;
      end else begin
        due.push_back(cycle + $urandom_range(delay_max, delay_min));
      end
    end

    // returns, one pulse per cycle
    if (!hold && held != 0) begin
      due.push_back(cycle + $urandom_range(delay_max, delay_min));
      held--;
    end
    if (due.size() != 0 && due[0] <= cycle) begin
      void'(due.pop_front());
      lch_credit <= 1'b1;
      credits++;
    end else begin
      lch_credit <= 1'b0;
    end
  end

  // Every return delivered, except those a hold keeps back on purpose
  function automatic logic settled();
    return due.size() == 0 && (hold || held == 0);
  endfunction

endmodule
