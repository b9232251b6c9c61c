// Four-state check of the control outputs through power-on and single resets
`timescale 1ns / 1ps

module reset_check_tb;

  localparam real CLK_PERIOD = 1.25;
  localparam real PCLK_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 200;
  localparam int CONTROLS = 7;

  // stimulus, every input known from time zero
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         axi_aresetn = 1'b0;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;
  logic         gfe_valid = 1'b0;
  logic         gfe_ready;
  logic [127:0] gfe_data = '0;
  logic         dpu_valid = 1'b0;
  logic         dpu_ready;
  logic [9:0]   dpu_addr = '0;
  logic [63:0]  dpu_data = '0;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [39:0]  axi_araddr;
  logic [3:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [255:0] axi_rdata = '0;
  logic [3:0]   axi_rid = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         lch_valid;
  logic [127:0] lch_data;
  logic         lch_credit = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  kratie_ccu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .gfe_valid   (gfe_valid),
    .gfe_ready   (gfe_ready),
    .gfe_data    (gfe_data),
    .dpu_valid   (dpu_valid),
    .dpu_ready   (dpu_ready),
    .dpu_addr    (dpu_addr),
    .dpu_data    (dpu_data),
    .axi_aresetn (axi_aresetn),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .lch_valid   (lch_valid),
    .lch_data    (lch_data),
    .lch_credit  (lch_credit),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // clocks, pclk with an arbitrary phase against clk
  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #3.3;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  wire [CONTROLS-1:0] controls = {gfe_ready, dpu_ready, axi_arvalid, axi_rready,
                                  lch_valid, apb_pready, apb_pslverr};
  string names [CONTROLS] = '{"gfe_ready", "dpu_ready", "axi_arvalid", "axi_rready",
                              "lch_valid", "apb_pready", "apb_pslverr"};

  // Cycles are counted on clk from the start of power-on.
  int  cycle = 0;
  int  first_known = -1;
  bit  checking = 1'b0;
  int  checked = 0;
  int  unknown = 0;
  logic value;

  always @(negedge clk) begin
    cycle++;
    if (first_known < 0 && !$isunknown(controls)) begin
      first_known = cycle;
    end
    if (checking) begin
      checked++;
      for (int index = 0; index < CONTROLS; index++) begin
        value = controls[CONTROLS - 1 - index];
        if (value !== 1'b0 && value !== 1'b1) begin
          unknown++;
          if (unknown <= 10) begin
            $display("cycle %0d: %s is %b", cycle, names[index], value);
          end
        end
      end
    end
  end

  // Each reset is released after its own clock's falling edge, once it
  // has seen exactly its minimum count of rising edges.
  task automatic core_reset();
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset();
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  // one APB read, which must end within 64 pclk cycles
  task automatic apb_read(input logic [11:0] address);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 64 && apb_pready !== 1'b1; wait_cycles++) begin
      @(negedge pclk);
    end
    $display("read 0x%03h: pready %b, pslverr %b, prdata %h", address, apb_pready, apb_pslverr, apb_prdata);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    // power-on: both resets from time zero, each at its minimum length, and
    // the fabric's reset until both have ended
    fork
      core_reset();
      apb_reset();
    join
    axi_aresetn = 1'b1;
    checking = 1'b1;
    $display("power-on reset released at cycle %0d", cycle);
    apb_read(12'h004);
    repeat (SETTLE_CYCLES) @(negedge clk);

    // each reset alone
    core_reset();
    repeat (SETTLE_CYCLES) @(negedge clk);
    apb_reset();
    apb_read(12'h004);
    repeat (SETTLE_CYCLES) @(negedge clk);

    $display("after the resets: gfe_ready %b, dpu_ready %b, axi_arvalid %b, axi_rready %b, lch_valid %b, apb_pready %b, apb_pslverr %b",
             gfe_ready, dpu_ready, axi_arvalid, axi_rready, lch_valid, apb_pready, apb_pslverr);
    if (first_known < 0) begin
      $display("reset check: control outputs never all known, %0d cycles checked after power-on, %0d unknown samples",
               checked, unknown);
    end else begin
      $display("reset check: control outputs known from cycle %0d, %0d cycles checked after power-on, %0d unknown samples",
               first_known, checked, unknown);
    end
    if (unknown != 0 || first_known < 0) begin
      $fatal(1, "unknown control outputs after reset");
    end
    $finish;
  end

endmodule
