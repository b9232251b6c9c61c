// Top-level testbench of kratie_ccu, checked against the reference model's cases
`timescale 1ns / 1ps

module kratie_ccu_tb;

  // program operations, as written by model/gen_cases.py
  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_APB_WRITE = 4'd1;
  localparam logic [3:0] OP_DPU = 4'd2;
  localparam logic [3:0] OP_DESC = 4'd3;
  localparam logic [3:0] OP_IDLE = 4'd4;
  localparam logic [3:0] OP_L2_TAG = 4'd5;
  localparam logic [3:0] OP_PERF_START = 4'd6;
  localparam logic [3:0] OP_CHECK = 4'd7;
  localparam logic [3:0] OP_APB_READ = 4'd8;
  localparam logic [3:0] OP_DPU_WAIT = 4'd9;
  localparam logic [3:0] OP_DPU_FILL = 4'd10;
  localparam logic [3:0] OP_PLANES = 4'd11;

  localparam int PROGRAM_WORDS = 4096;
  localparam int EXPECT_WORDS = 20000;
  localparam int HEADER_WORDS = 16;

  // registers
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ERROR = 12'h008;
  localparam logic [11:0] ERROR_INSTANCE = 12'h00C;
  localparam logic [11:0] PERF_CTRL = 12'h010;
  localparam logic [11:0] PERF_NODE_TESTS = 12'h014;
  localparam logic [11:0] PERF_CYCLES = 12'h018;
  localparam logic [11:0] PERF_HIZ_RT_MAX = 12'h01C;
  localparam logic [11:0] PERF_BYPASS_HITS = 12'h020;
  localparam logic [11:0] PERF_SURVIVORS = 12'h024;
  localparam logic [11:0] PERF_INSTANCES = 12'h028;
  localparam logic [11:0] LCH_CREDITS = 12'h02C;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES = 4;

  // clocks and resets
  real clk_period = 1.25;
  real pclk_period = 10.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic axi_aresetn = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  // ports
  logic gfe_valid;
  logic gfe_ready;
  logic [127:0] gfe_data;
  logic dpu_valid;
  logic dpu_ready;
  logic [127:0] dpu_word;
  logic axi_arvalid;
  logic axi_arready;
  logic [39:0] axi_araddr;
  logic [3:0] axi_arid;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rvalid;
  logic axi_rready;
  logic [255:0] axi_rdata;
  logic [3:0] axi_rid;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic lch_valid;
  logic [127:0] lch_data;
  logic lch_credit;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // bench state
  logic checking = 1'b0;
  logic axi_checking = 1'b0;
  logic abort_case = 1'b0;
  logic case_running = 1'b0;
  int unsigned errors = 0;
  string test_name = "workload";
  logic verbose = 1'b0;

  // signature of the plane block as last written, zero after a core reset
  logic [27:0] planes_loaded = '0;

  logic [159:0] program_words [0:PROGRAM_WORDS-1];
  logic [63:0] expect_words [0:EXPECT_WORDS-1];
  logic [63:0] hiz_image [0:1023];
  logic hiz_written [0:1023];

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
    .dpu_addr    (dpu_word[73:64]),
    .dpu_data    (dpu_word[63:0]),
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

  ccu_top_axi_slave u_axi (
    .clk     (clk),
    .aresetn (axi_aresetn),
    .checking(axi_checking),
    .arready (axi_arready),
    .arvalid (axi_arvalid),
    .araddr  (axi_araddr),
    .arid    (axi_arid),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rid     (axi_rid),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  ccu_top_apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  ccu_top_source u_gfe (
    .clk   (clk),
    .ready (gfe_ready),
    .valid (gfe_valid),
    .data  (gfe_data)
  );

  ccu_top_source u_dpu (
    .clk   (clk),
    .ready (dpu_ready),
    .valid (dpu_valid),
    .data  (dpu_word)
  );

  ccu_top_launcher u_lch (
    .clk       (clk),
    .checking  (checking),
    .lch_valid (lch_valid),
    .lch_data  (lch_data),
    .lch_credit(lch_credit)
  );

  // clocks: pclk is eight clk periods with an offset, so its edges never meet clk's
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  // Reporting

  function automatic void fail(input string text);
    $display("BENCH FAIL %s: %s at %0t", test_name, text, $time);
    errors++;
  endfunction

  function automatic int unsigned all_errors();
    return errors + u_axi.errors + u_apb.errors + u_lch.errors;
  endfunction

  task automatic finish_run();
    repeat (10) @(posedge clk);
    if (u_axi.outstanding() != 0 && axi_checking) begin
      fail($sformatf("%0d bursts never drained", u_axi.outstanding()));
    end
    if (all_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", all_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (all_errors() > 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  end

  // Scan shift stays off
  // The flow times scan_en as a multicycle path, which stands for the 10 ns
  // shift clock, so no functional run may raise it at the 1.25 ns core clock.
  always @(posedge clk or posedge pclk) begin
    assert (scan_en === 1'b0)
    else $error("scan_en is %b in a functional run", scan_en);
  end

  // No transfer while the core is in reset

  int unsigned core_reset_age = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_age <= core_reset_age + 1;
    end else begin
      core_reset_age <= 0;
    end
    if (checking && !rst_n && core_reset_age >= 6) begin
      if (gfe_ready !== 1'b0) begin
        fail("gfe_ready high during core reset");
      end
      if (dpu_ready !== 1'b0) begin
        fail("dpu_ready high during core reset");
      end
      if (lch_valid !== 1'b0) begin
        fail("lch_valid high during core reset");
      end
      if (axi_checking && u_axi.outstanding() != 0 && axi_rready !== 1'b1) begin
        fail("axi_rready low while a core reset drains bursts");
      end
    end
    if (checking && rst_n && presetn) begin
      if ($isunknown({gfe_ready, dpu_ready, lch_valid, axi_arvalid, axi_rready})) begin
        fail("control output unknown");
      end
    end
  end

  // APB answers only while a transfer is selected. We look between edges and allow the
  // cycle after psel falls, because the master takes pready in the edge that raises it.
  logic apb_selected_before = 1'b0;

  always @(negedge pclk) begin
    if (checking && presetn && apb_pready === 1'b1 && !apb_psel && !apb_selected_before) begin
      fail($sformatf("pready with no transfer, paddr 0x%h", apb_paddr));
    end
    apb_selected_before = apb_psel;
  end

  // APB access tasks; an access that presetn abandons is repeated

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           output logic error);
    logic [31:0] ignored;
    logic abandoned;
    for (int attempt = 0; attempt < 8; attempt++) begin
      u_apb.lock();
      u_apb.access(1'b1, address, data, ignored, error, abandoned);
      u_apb.unlock();
      if (!abandoned) begin
        return;
      end
      wait_presetn();
    end
    fail($sformatf("APB write 0x%h abandoned repeatedly", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          output logic error);
    logic abandoned;
    for (int attempt = 0; attempt < 8; attempt++) begin
      u_apb.lock();
      u_apb.access(1'b0, address, '0, data, error, abandoned);
      u_apb.unlock();
      if (!abandoned) begin
        return;
      end
      wait_presetn();
    end
    fail($sformatf("APB read 0x%h abandoned repeatedly", address));
  endtask

  task automatic wait_presetn();
    while (!presetn) begin
      @(posedge pclk);
    end
    repeat (4) @(posedge pclk);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic error;
    apb_write(address, data, error);
    if (error) begin
      fail($sformatf("APB write 0x%h = 0x%h ended with pslverr", address, data));
    end
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_read(address, data, error);
    if (error) begin
      fail($sformatf("APB read 0x%h ended with pslverr", address));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask);
    logic [31:0] data;
    read_ok(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%h reads 0x%h, expected 0x%h (mask 0x%h)", address, data,
                     expected, mask));
    end
  endtask

  // Polls until the core answers, which is when it has left reset.
  task automatic wait_core(input int limit);
    logic [31:0] data;
    logic error;
    for (int attempt = 0; attempt < limit; attempt++) begin
      apb_read(CTRL, data, error);
      if (!error) begin
        return;
      end
    end
    fail("core registers still answer pslverr");
  endtask

  // Waits

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sources(input int limit);
    int waited = 0;
    while (!(u_gfe.empty() && u_dpu.empty()) && !abort_case) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("sources stuck: %0d descriptors, %0d depth writes left",
                       u_gfe.items.size(), u_dpu.items.size()));
        return;
      end
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int polls = 0;
    wait_sources(400000);
    while (!abort_case) begin
      read_ok(STATUS, status);
      if (status[0] && !status[3]) begin
        break;
      end
      polls++;
      if (polls > 5000) begin
        fail($sformatf("unit never idle, STATUS 0x%h", status));
        return;
      end
      wait_cycles(16);
    end
    while (!u_lch.settled() && !abort_case) begin
      @(posedge clk);
    end
    wait_cycles(24);
  endtask

  task automatic wait_dpu();
    logic [31:0] status;
    wait_sources(100000);
    for (int polls = 0; polls < 1000 && !abort_case; polls++) begin
      read_ok(STATUS, status);
      if (!status[3]) begin
        return;
      end
    end
    if (!abort_case) begin
      fail("STATUS.DPU_BUSY stays set");
    end
  endtask

  // Cases

  string case_name;

  function automatic string case_path(input string name, input string kind);
    return {"tests/cases/", name, ".", kind, ".hex"};
  endfunction

  task automatic load_case(input string name);
    case_name = name;
    u_axi.beats = 0;
    u_axi.generation++;
    if (verbose) begin
      $display("case %s at %0t", name, $time);
    end
    for (int i = 0; i < PROGRAM_WORDS; i++) begin
      program_words[i] = '0;
    end
    for (int i = 0; i < EXPECT_WORDS; i++) begin
      expect_words[i] = '0;
    end
    $readmemh(case_path(name, "prog"), program_words);
    $readmemh(case_path(name, "exp"), expect_words);
    u_axi.load(case_path(name, "l2"));
    if (program_words[0][159:156] != OP_L2_TAG) begin
      fail($sformatf("case %s has no program", name));
    end
    u_lch.expect_clear();
    for (int i = 0; i < int'(expect_words[0]); i++) begin
      u_lch.expect_record(expect_words[HEADER_WORDS + i]);
    end
    u_axi.tag = program_words[0][22:0];
  endtask

  // First DESC and DPU operation of a program, offered straight after a reset
  function automatic int first_op(input logic [3:0] code);
    for (int pc = 0; pc < PROGRAM_WORDS; pc++) begin
      if (program_words[pc][159:156] == code) begin
        return pc;
      end
      if (program_words[pc][159:156] == OP_END) begin
        break;
      end
    end
    return -1;
  endfunction

  task automatic check_case(input logic counters);
    logic [31:0] data;
    logic found;
    int drops;
    if (counters) begin
      write_ok(PERF_CTRL, 32'h0);
      read_expect(PERF_NODE_TESTS, expect_words[1][31:0], '1);
      read_expect(PERF_SURVIVORS, expect_words[0][31:0], '1);
      read_expect(PERF_INSTANCES, expect_words[2][31:0], '1);
    end
    read_expect(ERROR, expect_words[3][31:0], 32'h7);
    drops = int'(expect_words[4]);
    if (drops != 0) begin
      read_ok(ERROR_INSTANCE, data);
      found = 1'b0;
      for (int i = 0; i < drops; i++) begin
        if (data[15:0] == expect_words[5 + i][15:0]) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("ERROR_INSTANCE 0x%h names no instance that dropped children", data));
      end
    end
    if (u_lch.remaining != 0) begin
      fail($sformatf("case %s: %0d survivors never arrived", case_name, u_lch.remaining));
    end
    if (u_axi.beats != int'(expect_words[13])) begin
      fail($sformatf("case %s: %0d AXI beats, expected %0d", case_name, u_axi.beats,
                     expect_words[13]));
    end
  endtask

  // Runs a loaded program; skip names operations already sent as reset probes.
  task automatic run_program(input int skip_desc, input int skip_dpu);
    logic [159:0] word;
    logic [3:0] code;
    logic [31:0] data;
    logic error;
    case_running = 1'b1;
    for (int i = 0; i < 1024; i++) begin
      hiz_written[i] = 1'b0;
    end
    for (int pc = 0; pc < PROGRAM_WORDS && !abort_case; pc++) begin
      word = program_words[pc];
      code = word[159:156];
      if (code == OP_END) begin
        break;
      end
      case (code)
        OP_L2_TAG: begin
          u_axi.tag = word[22:0];
        end
        OP_PLANES: begin
          if (word[27:0] == planes_loaded) begin
            pc += int'(word[155:128]);
          end else begin
            planes_loaded = word[27:0];
          end
        end
        OP_APB_WRITE: begin
          if (verbose && word[11:0] < 12'h100) begin
            $display("  write 0x%h = 0x%h at %0t", word[11:0], word[63:32], $time);
          end
          apb_write(word[11:0], word[63:32], error);
          if (error !== word[128] && !abort_case) begin
            fail($sformatf("APB write 0x%h pslverr %0d, expected %0d", word[11:0], error,
                           word[128]));
          end
        end
        OP_APB_READ: begin
          apb_read(word[11:0], data, error);
          if (error !== word[128]) begin
            fail($sformatf("APB read 0x%h pslverr %0d, expected %0d", word[11:0], error,
                           word[128]));
          end else if (!error && (data & word[95:64]) !== (word[63:32] & word[95:64])) begin
            fail($sformatf("register 0x%h reads 0x%h, expected 0x%h", word[11:0], data,
                           word[63:32]));
          end
        end
        OP_DPU: begin
          hiz_image[word[73:64]] = word[63:0];
          hiz_written[word[73:64]] = 1'b1;
          if (pc != skip_dpu) begin
            u_dpu.push({54'd0, word[73:0]});
          end
        end
        OP_DPU_FILL: begin
          for (int address = 0; address < int'(word[155:128]); address++) begin
            hiz_image[address] = word[63:0];
            hiz_written[address] = 1'b1;
            if (pc != skip_dpu || address != 0) begin
              u_dpu.push({54'd0, 10'(address), word[63:0]});
            end
          end
        end
        OP_DESC: begin
          if (pc != skip_desc) begin
            u_gfe.push(word[127:0]);
          end
        end
        OP_IDLE: begin
          wait_idle();
        end
        OP_DPU_WAIT: begin
          wait_dpu();
        end
        OP_PERF_START: begin
          write_ok(PERF_CTRL, 32'h2);
          write_ok(PERF_CTRL, 32'h1);
        end
        OP_CHECK: begin
          check_case(!word[128]);
        end
        default: begin
          fail($sformatf("bad program word %0d in %s", pc, case_name));
        end
      endcase
    end
    case_running = 1'b0;
  endtask

  task automatic run_case(input string name);
    load_case(name);
    run_program(-1, -1);
  endtask

  // Mid-traffic abort: survivors that still arrive must belong to the case.
  task automatic start_case(input string name);
    load_case(name);
    abort_case = 1'b0;
    fork
      run_program(-1, -1);
    join_none
    wait (case_running);
  endtask

  task automatic abort();
    abort_case = 1'b1;
    u_gfe.flush();
    u_dpu.flush();
    while (case_running) begin
      @(posedge clk);
    end
    abort_case = 1'b0;
  endtask

  // Resets

  // Core reset of a given length, applied between clock edges.
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    planes_loaded = '0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // Power-on: all three resets fall together, and the fabric and launcher restart with the
  // unit. presetn rises skew clk cycles after rst_n, or before it when skew is negative, and
  // whichever rises first is held long enough for its own minimum.
  task automatic both_resets(input int core_cycles, input int apb_cycles, input int skew);
    int apb_clk_cycles;
    int core_stop;
    apb_clk_cycles = int'($ceil(apb_cycles * pclk_period / clk_period));
    core_stop = core_cycles;
    if (core_stop + skew < apb_clk_cycles) begin
      core_stop = apb_clk_cycles - skew;
    end

    @(negedge clk);
    u_lch.power_on();
    fork
      core_reset_window(0, core_stop);
      apb_reset_window(0, core_stop + skew);
      fabric_reset_window(0, core_stop);
    join
  endtask

  // After a core reset: a descriptor, a depth write and a credit in the first cycle.
  task automatic reset_with_probes(input string next_case, input int cycles);
    int desc_pc;
    int dpu_pc;
    u_lch.hold = 1'b1;
    core_reset(cycles);
    load_case(next_case);
    desc_pc = first_op(OP_DESC);
    dpu_pc = first_dpu();
    if (desc_pc >= 0) begin
      u_gfe.push(program_words[desc_pc][127:0]);
    end
    if (dpu_pc >= 0) begin
      u_dpu.push({54'd0, program_words[dpu_pc][159:156] == OP_DPU_FILL ? 10'd0
                                                                        : program_words[dpu_pc][73:64],
                  program_words[dpu_pc][63:0]});
    end
    u_lch.hold = 1'b0;
    probe_after_core_reset();

    // the probe load must finish before the program stops the unit
    write_ok(CTRL, 32'h1);
    wait_idle();
    run_program(desc_pc, dpu_pc);
  endtask

  function automatic int first_dpu();
    int fill;
    int single;
    fill = first_op(OP_DPU_FILL);
    single = first_op(OP_DPU);
    if (fill >= 0 && (single < 0 || fill < single)) begin
      return fill;
    end
    return single;
  endfunction

  // The first APB access after a core reset ends in pslverr or gives the reset value.
  task automatic probe_after_core_reset();
    logic [31:0] data;
    logic error;
    apb_read(CTRL, data, error);
    if (!error && data[12:0] != 13'd0) begin
      fail($sformatf("CTRL 0x%h straight after core reset", data));
    end
    wait_core(400);
    read_expect(CTRL, 32'h0, 32'h1F03);
  endtask

  // Checks

  // Credits held by the unit against the bench's count, with every return delivered.
  task automatic check_credits();
    while (!u_lch.settled()) begin
      @(posedge clk);
    end
    wait_cycles(16);
    read_expect(LCH_CREDITS, 32'(u_lch.credits), 32'hF);
  endtask

  // Tests

  // Counts node tests over a window that opens once enough descriptors are taken.
  task automatic measure(input int window_start, input int window_cycles,
                         output longint rate, output logic [31:0] round_trip,
                         output logic [31:0] bypass);
    logic [31:0] tests;
    logic [31:0] cycles;
    wait (u_gfe.sent >= window_start);
    write_ok(PERF_CTRL, 32'h2);
    write_ok(PERF_CTRL, 32'h1);
    wait_cycles(window_cycles);
    write_ok(PERF_CTRL, 32'h0);
    read_ok(PERF_NODE_TESTS, tests);
    read_ok(PERF_CYCLES, cycles);
    read_ok(PERF_HIZ_RT_MAX, round_trip);
    read_ok(PERF_BYPASS_HITS, bypass);
    if (cycles == 0) begin
      fail("PERF_CYCLES did not count");
      cycles = 1;
    end
    rate = longint'(tests) * 1000 / longint'(cycles);
    $display("window: %0d node tests in %0d cycles, %0d bypass hits", tests, cycles, bypass);
  endtask

  task automatic test_workload();
    longint rate;
    logic [31:0] round_trip;
    logic [31:0] bypass;
    u_lch.delay_min = 1;
    u_lch.delay_max = 3;
    load_case("workload");
    fork
      run_program(-1, -1);
      begin
        measure(int'(expect_words[14]) + 2, int'(expect_words[15]), rate, round_trip, bypass);
        $display("FIGURE node_tests_per_kcycle %0d", rate);
        if (rate < 1000) begin
          fail($sformatf("%0d node tests per kcycle, one per cycle expected", rate));
        end
        $display("FIGURE hiz_round_trip_cycles %0d", round_trip[3:0]);
        $display("FIGURE bypass_hits %0d", bypass);
      end
    join
  endtask

  task automatic test_cull();
    u_axi.ar_stall_pct = 30;
    u_axi.r_stall_pct = 20;
    u_gfe.idle_pct = 20;
    run_case("cull_views");
    run_case("cull_hiz");
    u_axi.latency_max = 40;
    run_case("arith");
  endtask

  // Loads into one half while the other half's instances run must not cost node tests.
  task automatic test_halves();
    longint rate;
    logic [31:0] round_trip;
    logic [31:0] bypass;
    load_case("interleave");
    fork
      run_program(-1, -1);
      begin
        measure(int'(expect_words[14]), int'(expect_words[15]), rate, round_trip, bypass);
        $display("interleaved loads: %0d node tests per kcycle", rate);
        if (rate < 990) begin
          fail($sformatf("interleaved loads hold %0d node tests per kcycle", rate));
        end
      end
    join
    u_axi.ar_stall_pct = 10;
    u_axi.r_stall_pct = 10;
    run_case("halves");
  endtask

  task automatic test_errors();
    run_case("err_cross");
    run_case("err_cycle");
    run_case("err_axi");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic error;
    logic [31:0] first;
    logic [11:0] unlisted [8] = '{12'h030, 12'h0FC, 12'h10C, 12'h164, 12'h330, 12'h3FC,
                                  12'h400, 12'hFFC};

    // reset values
    read_expect(CTRL, 32'h0, 32'h1F03);
    read_expect(STATUS, 32'h11, 32'h1F);
    read_expect(ERROR, 32'h0, 32'h7);
    read_expect(ERROR_INSTANCE, 32'h0, 32'hFFFF);
    read_expect(PERF_CTRL, 32'h0, 32'h3);
    read_expect(PERF_NODE_TESTS, 32'h0, '1);
    read_expect(PERF_CYCLES, 32'h0, '1);
    read_expect(PERF_SURVIVORS, 32'h0, '1);
    read_expect(LCH_CREDITS, 32'h8, 32'hF);

    // decode
    foreach (unlisted[i]) begin
      apb_read(unlisted[i], data, error);
      if (!error) begin
        fail($sformatf("read of unlisted 0x%h gave no pslverr", unlisted[i]));
      end
      apb_write(unlisted[i], 32'hFFFF_FFFF, error);
      if (!error) begin
        fail($sformatf("write of unlisted 0x%h gave no pslverr", unlisted[i]));
      end
    end
    read_expect(12'h100, 32'h0, '1);
    read_expect(12'h2E0, 32'h0, '1);
    read_expect(12'h328, 32'h0, '1);
    write_ok(CTRL, 32'h0000_0A02);
    read_expect(12'h003, 32'h0000_0A02, 32'h1F03);
    write_ok(CTRL, 32'h0);

    // back-to-back transfers, each answer distinct from the one before
    write_ok(CTRL, 32'h0000_1502);
    read_expect(LCH_CREDITS, 32'h8, 32'hF);
    write_ok(PERF_CTRL, 32'h0);
    read_expect(CTRL, 32'h0000_1502, 32'h1F03);
    read_expect(STATUS, 32'h11, 32'h1F);
    read_expect(CTRL, 32'h0000_1502, 32'h1F03);
    write_ok(CTRL, 32'h0);
    read_expect(LCH_CREDITS, 32'h8, 32'hF);

    // counters
    write_ok(PERF_CTRL, 32'h1);
    wait_cycles(200);
    read_ok(PERF_CYCLES, first);
    read_expect(PERF_CTRL, 32'h1, 32'h3);
    read_ok(PERF_CYCLES, data);
    if (first < 150 || data <= first) begin
      fail($sformatf("PERF_CYCLES %0d then %0d", first, data));
    end
    write_ok(PERF_CTRL, 32'h0);
    read_ok(PERF_CYCLES, first);
    wait_cycles(100);
    read_expect(PERF_CYCLES, first, '1);
    write_ok(PERF_CTRL, 32'h2);
    read_expect(PERF_CYCLES, 32'h0, '1);

    // plane writes need the unit stopped and idle
    write_ok(CTRL, 32'h1);
    apb_write(12'h104, 32'h1234, error);
    if (!error) begin
      fail("plane write while running gave no pslverr");
    end
    write_ok(CTRL, 32'h0);
    u_gfe.push({2'b10, 126'd0});
    wait_cycles(40);
    apb_write(12'h104, 32'h1234, error);
    if (!error) begin
      fail("plane write with a queued descriptor gave no pslverr");
    end
    read_expect(STATUS, 32'h0, 32'h1);

    // a bad descriptor sets BAD_DESC, which clears by writing one
    u_gfe.flush();
    core_reset(CORE_RESET_CYCLES);
    wait_core(400);
    u_gfe.push({2'b11, 126'h5});
    write_ok(CTRL, 32'h1);
    wait_sources(1000);
    wait_cycles(40);
    read_expect(ERROR, 32'h4, 32'h7);
    write_ok(ERROR, 32'h3);
    read_expect(ERROR, 32'h4, 32'h7);
    write_ok(ERROR, 32'h4);
    read_expect(ERROR, 32'h0, 32'h7);
    write_ok(CTRL, 32'h0);

    // a case whose plane writes while running must not land
    run_case("cull_views");
  endtask

  task automatic test_dpu();
    logic [31:0] writes;
    logic done;
    u_dpu.idle_pct = 0;
    load_case("dpu_race");
    done = 1'b0;
    fork
      begin
        run_program(-1, -1);
        done = 1'b1;
      end
      begin
        // Rewrite the words the lookups use with the same quads, and spare words with noise.
        wait (u_gfe.sent >= 4);
        writes = 0;
        while (!done && u_lch.remaining > 200) begin
          int address;
          if (u_dpu.items.size() < 4) begin
            address = $urandom_range(1023);
            if (hiz_written[address]) begin
              u_dpu.push({54'd0, 10'(address), hiz_image[address]});
            end else if (address >= 703) begin
              u_dpu.push({54'd0, 10'(address), {$urandom(), $urandom()}});
            end
            writes++;
          end
          @(posedge clk);
        end
        $display("dpu: %0d writes during lookups, %0d taken in all", writes, u_dpu.sent);
      end
    join
    wait_dpu();
  endtask

  // Rounds of eight instances on an idle unit, so every tile sees each scene
  task automatic test_tiles();
    u_lch.delay_min = 1;
    u_lch.delay_max = 4;
    run_case("tiles");
    full_rate("full_trees", "full trees");
    full_rate("admission", "admission at the reserve");
  endtask

  // A case whose window the scheduling model fills with one test per cycle.
  // In full_trees two full six-level trees per tile fill every context file
  // to its limit and hand the reserve over once. In admission the younger
  // instances of each tile stop exactly at the oldest's reserve, and a take
  // beyond it shows later as a lost slot.
  task automatic full_rate(input string name, input string label);
    longint rate;
    logic [31:0] round_trip;
    logic [31:0] bypass;
    int sent_before;
    load_case(name);
    sent_before = u_gfe.sent;
    fork
      run_program(-1, -1);
      begin
        measure(sent_before + int'(expect_words[14]), int'(expect_words[15]), rate, round_trip,
                bypass);
        $display("%s: %0d node tests per kcycle", label, rate);
        if (rate < 1000) begin
          fail($sformatf("%s hold %0d node tests per kcycle", label, rate));
        end
      end
    join
  endtask

  // Every tile holds 31 of its 32 context entries at its peak
  task automatic test_occupancy();
    u_lch.delay_min = 1;
    u_lch.delay_max = 4;
    run_case("occupancy");
  endtask

  task automatic test_launcher();
    // slow credits
    u_lch.delay_min = 10;
    u_lch.delay_max = 80;
    run_case("back_pressure");
    check_credits();

    // resets with credits held back
    u_lch.delay_min = 1;
    u_lch.delay_max = 10;
    for (int round = 0; round < 2; round++) begin
      start_case("traffic_a");
      wait (u_lch.beats > 40 + 30 * round);
      u_lch.hold = 1'b1;
      wait_cycles(100 + 150 * round);
      abort();
      check_credits();

      // held credits come back during the reset, or in its first cycle after
      fork
        core_reset(CORE_RESET_CYCLES + 7 * round);
        if (round == 0) begin
          wait_cycles(8);
          u_lch.hold = 1'b0;
        end
      join
      u_lch.hold = 1'b0;
      wait_core(400);
      check_credits();
      read_expect(LCH_CREDITS, 32'h8, 32'hF);
    end
    u_lch.delay_min = 5;
    u_lch.delay_max = 60;
    reset_with_probes("recover_a", CORE_RESET_CYCLES);
    check_credits();
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic error;

    // mid-traffic, with loads still to come
    start_case("traffic_a");
    wait (u_lch.beats > 200);
    abort();
    fork
      reset_with_probes("recover_a", 300);
      begin
        wait_cycles(100);
        apb_read(PERF_CYCLES, data, error);
        if (!error) begin
          fail("APB read during core reset gave no pslverr");
        end
      end
    join

    // a core reset in each cycle of an AR handshake
    u_axi.ar_hold = 10;
    for (int offset = 0; offset < 12; offset++) begin
      write_ok(CTRL, 32'h1);
      u_gfe.push(load_descriptor(offset));
      wait_arvalid(2000);
      wait_cycles(offset);
      core_reset(CORE_RESET_CYCLES);
      wait_core(400);
      wait_drained(2000);
    end
    u_axi.ar_hold = 0;

    // two close core resets with four bursts outstanding
    u_axi.latency_min = 80;
    u_axi.latency_max = 90;
    write_ok(CTRL, 32'h1);
    u_gfe.push(load_descriptor(64));
    wait_outstanding(4, 3000);
    core_reset(CORE_RESET_CYCLES);
    wait_cycles(8);
    core_reset(CORE_RESET_CYCLES);
    wait_core(800);
    wait_drained(3000);
    u_axi.latency_min = 2;
    u_axi.latency_max = 8;

    core_reset_held_request();
    reset_with_probes("recover_b", CORE_RESET_CYCLES);
  endtask

  // A NODE_LOAD of the case's L2 region, 16 beats or more, into half 1.
  function automatic logic [127:0] load_descriptor(input int beats_extra);
    logic [127:0] word;
    int beats;
    beats = beats_extra > 16 ? beats_extra : 16 + beats_extra;
    word = '0;
    word[127:126] = 2'b01;
    word[39:0] = {u_axi.tag, 17'h0};
    word[49:40] = 10'd512;
    word[57:50] = 8'(beats - 1);
    return word;
  endfunction

  task automatic wait_arvalid(input int limit);
    for (int waited = 0; waited < limit; waited++) begin
      @(posedge clk);
      if (axi_arvalid) begin
        return;
      end
    end
    fail("no AR request");
  endtask

  task automatic wait_outstanding(input int count, input int limit);
    for (int waited = 0; waited < limit; waited++) begin
      @(posedge clk);
      if (u_axi.outstanding() >= count) begin
        return;
      end
    end
    fail($sformatf("never %0d bursts outstanding", count));
  endtask

  task automatic wait_drained(input int limit);
    for (int waited = 0; waited < limit; waited++) begin
      @(posedge clk);
      if (u_axi.outstanding() == 0 && !axi_arvalid) begin
        return;
      end
    end
    fail("bursts outstanding after the core reset");
  endtask

  // An access in each clk cycle of a pclk/clk transfer, hit by a reset of the given kind.
  task automatic reset_sweep(input int kind, input int offsets);
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] pattern;
    logic error;
    logic abandoned;
    wait_presetn();
    wait_core(400);
    read_ok(CTRL, previous);
    for (int offset = 0; offset < offsets; offset++) begin
      if (verbose) begin
        $display("reset %0d at offset %0d, %0t", kind, offset, $time);
      end
      pattern = {19'd0, 5'(offset), 6'd0, 2'b10};
      fork
        begin
          u_apb.lock();
          u_apb.access(offset % 2 == 0, CTRL, pattern, data, error, abandoned);
          u_apb.unlock();
        end
        begin
          wait (apb_psel);
          wait_cycles(offset);
          case (kind)
            0: core_reset(CORE_RESET_CYCLES);
            1: apb_reset(APB_RESET_CYCLES);
            default: both_resets(CORE_RESET_CYCLES, APB_RESET_CYCLES, offset % 9 - 4);
          endcase
        end
      join
      wait_presetn();
      wait_core(400);

      // a write may land only if it can have completed; a core reset clears CTRL
      read_ok(CTRL, data);
      data &= 32'h1F03;
      if (kind != 1 && data != 32'h0 && !(offset % 2 == 0 && !error && !abandoned
                                          && data == (pattern & 32'h1F03))) begin
        fail($sformatf("CTRL 0x%h after a core reset at offset %0d", data, offset));
      end
      if (kind == 1 && data != (previous & 32'h1F03)
          && !(offset % 2 == 0 && data == (pattern & 32'h1F03))) begin
        fail($sformatf("CTRL 0x%h after an APB reset at offset %0d", data, offset));
      end
      previous = pattern | 32'h100;
      write_ok(CTRL, previous);
    end
    read_expect(CTRL, previous, 32'h1F03);
    write_ok(CTRL, 32'h0);
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    logic error;
    logic abandoned;

    // APB reset alone during a case: the case is unaffected
    fork
      run_case("recover_a");
      begin
        wait (u_axi.beats > 10);
        apb_reset(APB_RESET_CYCLES);
        wait (u_lch.beats > 50);
        apb_reset(APB_RESET_CYCLES + 3);
      end
    join

    // an access in the first pclk cycle after the APB reset ends
    write_ok(CTRL, 32'h0000_0502);
    u_apb.lock();
    fork
      apb_reset(APB_RESET_CYCLES);
      begin
        wait (!presetn);
        wait (presetn);
        u_apb.access(1'b0, CTRL, '0, data, error, abandoned);
      end
    join
    u_apb.unlock();
    if (abandoned || error || (data & 32'h1F03) != 32'h0502) begin
      fail($sformatf("first access after APB reset: 0x%h error %0d abandoned %0d", data, error,
                     abandoned));
    end
    write_ok(CTRL, 32'h0);

    reset_sweep(1, 40);
    reset_sweep(0, 40);
  endtask

  // Overlapping resets

  // L2 beats of the leaf records that these cases load
  localparam int OLD_BEAT = 0;
  localparam int HALF0_BEAT = 256;
  localparam int NEW_BEAT = 2048;

  int old_beats_left = 0;

  // Resets counted in clk cycles from the caller's reference edge
  task automatic core_reset_window(input int start, input int stop);
    repeat (start) @(negedge clk);
    rst_n = 1'b0;
    planes_loaded = '0;
    repeat (stop - start) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_window(input int start, input int stop);
    repeat (start) @(negedge clk);
    presetn = 1'b0;
    repeat (stop - start) @(negedge clk);
    presetn = 1'b1;
  endtask

  // The fabric model forgets its bursts and drops ready and valid with axi_aresetn.
  task automatic fabric_reset_window(input int start, input int stop);
    repeat (start) @(negedge clk);
    axi_aresetn = 1'b0;
    repeat (stop - start) @(negedge clk);
    axi_aresetn = 1'b1;
  endtask

  task automatic release_bursts(input int start);
    repeat (start) @(negedge clk);
    u_axi.r_stall_pct = 0;
  endtask

  task automatic release_requests(input int start);
    repeat (start) @(negedge clk);
    u_axi.ar_stall_pct = 0;
  endtask

  // A leaf whose cluster id names the L2 beat and half that it came from
  function automatic logic [127:0] leaf_record(input int beat, input int side);
    logic [127:0] record;
    record = '0;
    record[15:0] = 16'(beat * 3);
    record[31:16] = 16'(-beat);
    record[47:32] = 16'(beat * 7);
    record[63:48] = 16'(beat % 256);
    record[111:80] = 32'hC000_0000 | 32'(2 * beat + side);
    return record;
  endfunction

  function automatic logic [63:0] leaf_survivor(input int beat, input int side,
                                                input logic [15:0] instance_id);
    return {1'b1, 8'd0, 3'd0, 4'b0001, instance_id, 32'hC000_0000 | 32'(2 * beat + side)};
  endfunction

  function automatic logic [127:0] leaf_instance(input int root, input logic [15:0] instance_id);
    logic [127:0] word;
    word = '0;
    word[127:126] = 2'b10;
    word[54:51] = 4'b0001;
    word[64:55] = 10'(root);
    word[80:65] = instance_id;
    return word;
  endfunction

  function automatic logic [127:0] node_load(input int beat, input int first, input int beats);
    logic [127:0] word;
    word = '0;
    word[127:126] = 2'b01;
    word[39:0] = {u_axi.tag, 17'h0} + 40'(beat * 32);
    word[49:40] = 10'(first);
    word[57:50] = 8'(beats - 1);
    return word;
  endfunction

  task automatic leaf_image();
    for (int beat = 0; beat < 512; beat++) begin
      u_axi.mem[beat] = {4'h0, leaf_record(beat, 1), leaf_record(beat, 0)};
    end
    for (int beat = NEW_BEAT; beat < NEW_BEAT + 32; beat++) begin
      u_axi.mem[beat] = {4'h0, leaf_record(beat, 1), leaf_record(beat, 0)};
    end
  endtask

  // Every leaf lies inside the six planes of view 0, and the other views stay dead.
  task automatic open_planes();
    for (int plane = 0; plane < 6; plane++) begin
      write_ok(12'h100 + 12'(16 * plane), 32'h0);
      write_ok(12'h104 + 12'(16 * plane), 32'h0);
      write_ok(12'h108 + 12'(16 * plane), 32'h0010_0000);
    end
    write_ok(12'h160, 32'h1);
    planes_loaded = '0;
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int polls,
                             input string what, output logic reached);
    logic [31:0] status;
    reached = 1'b0;
    for (int poll = 0; poll < polls; poll++) begin
      read_ok(STATUS, status);
      if ((status & mask) == value) begin
        reached = 1'b1;
        return;
      end
      wait_cycles(16);
    end
    fail($sformatf("%s: STATUS 0x%h", what, status));
  endtask

  task automatic load_halves();
    logic loaded;
    u_axi.ar_stall_pct = 0;
    u_axi.r_stall_pct = 0;
    write_ok(CTRL, 32'h1);
    u_gfe.push(node_load(HALF0_BEAT, 0, 256));
    u_gfe.push(node_load(OLD_BEAT, 512, 256));
    wait_sources(2000);
    wait_status(32'h7, 32'h1, 100, "halves never loaded", loaded);
  endtask

  // Both halves loaded, then a full load of half 1 whose first four bursts the fabric holds
  task automatic hold_four_bursts();
    load_halves();
    u_axi.r_stall_pct = 100;
    u_gfe.push(node_load(OLD_BEAT, 512, 256));
    wait_outstanding(4, 1000);
    wait_cycles(16);
    if (u_axi.outstanding() != 4 || axi_arvalid !== 1'b0) begin
      fail($sformatf("setup holds %0d bursts, arvalid %b", u_axi.outstanding(), axi_arvalid));
    end
    u_axi.beats = 0;
    u_axi.generation++;
  endtask

  // Checks every cycle from the fall of rst_n until the beats of the bursts open then have
  // been taken. The first four edges may still pass a transfer, so checks start at cycle 7.
  task automatic watch_drain(input int beats, input int limit);
    logic rready_low;
    logic core_out;
    logic excess;
    rready_low = 1'b0;
    core_out = 1'b0;
    excess = 1'b0;
    old_beats_left = beats;
    for (int cycle = 1; cycle <= limit; cycle++) begin
      @(posedge clk);
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
        old_beats_left--;
      end
      if (cycle > 6 && axi_rready !== 1'b1 && !rready_low) begin
        fail($sformatf("axi_rready low at cycle %0d with %0d old beats to come", cycle,
                       old_beats_left));
        rready_low = 1'b1;
      end
      if (cycle > 6 && {gfe_ready, dpu_ready, lch_valid} !== 3'b000 && !core_out) begin
        fail($sformatf("core out of reset at cycle %0d with %0d old beats to come", cycle,
                       old_beats_left));
        core_out = 1'b1;
      end
      if (u_axi.outstanding() > 4 && !excess) begin
        fail($sformatf("%0d bursts open at cycle %0d", u_axi.outstanding(), cycle));
        excess = 1'b1;
      end
      if (old_beats_left == 0) begin
        return;
      end
    end
    fail($sformatf("%0d old beats still to come at cycle %0d", old_beats_left, limit));
  endtask

  // Called as rst_n rises, with nothing left open
  task automatic check_reset_exit();
    int waited;
    waited = 0;
    while (!(gfe_ready === 1'b1 && dpu_ready === 1'b1) && waited < 32) begin
      @(posedge clk);
      waited++;
    end
    if (waited < 9 || waited >= 32) begin
      fail($sformatf("core left reset %0d cycles after rst_n rose", waited));
    end
  endtask

  // Bursts that drain inside a long core reset, with an APB reset in its middle
  task automatic overlap_drain_in_reset();
    hold_four_bursts();
    @(negedge clk);
    fork
      core_reset_window(0, 250);
      apb_reset_window(40, 80);
      release_bursts(100);
      watch_drain(64, 250);
    join
    check_reset_exit();
    read_expect(CTRL, 32'h0, 32'h1F03);
    read_expect(STATUS, 32'h11, 32'h1F);
    read_expect(ERROR, 32'h0, 32'h7);
  endtask

  // Survivors of an instance on each of the first 32 new leaves
  task automatic expect_leaves(input logic [15:0] id_base);
    u_lch.expect_clear();
    for (int root = 0; root < 32; root++) begin
      u_lch.expect_record(leaf_survivor(NEW_BEAT + root / 2, root % 2, id_base + 16'(root)));
    end
  endtask

  // Two 16-beat loads of half 0 with the instances between them
  task automatic send_leaves(input logic [15:0] id_base);
    open_planes();
    write_ok(CTRL, 32'h1);
    u_gfe.push(node_load(NEW_BEAT, 0, 16));
    for (int root = 0; root < 32; root++) begin
      u_gfe.push(leaf_instance(root, id_base + 16'(root)));
    end
    u_gfe.push(node_load(NEW_BEAT + 16, 32, 16));
  endtask

  task automatic check_leaves();
    logic settled;
    wait_sources(5000);
    wait_status(32'h7, 32'h1, 100, "second NODE_LOAD of half 0 never completed", settled);
    if (!settled) begin
      u_gfe.flush();
      return;
    end
    wait_idle();
    if (u_lch.remaining != 0) begin
      fail($sformatf("%0d survivors of the new records never arrived", u_lch.remaining));
    end
    if (u_axi.beats != 32) begin
      fail($sformatf("%0d AXI beats after the resets, expected 32", u_axi.beats));
    end
    read_expect(ERROR, 32'h0, 32'h7);
  endtask

  task automatic leaf_run(input logic [15:0] id_base);
    leaf_image();
    u_axi.beats = 0;
    u_axi.generation++;
    expect_leaves(id_base);
    send_leaves(id_base);
    check_leaves();
  endtask

  // A core reset that ends before its bursts return, with an APB reset across its end
  task automatic overlap_drain_after_reset();
    hold_four_bursts();
    expect_leaves(16'h5000);

    // The fabric holds the old bursts long enough for a core that left reset early to have
    // sent the new load's AR.
    @(negedge clk);
    fork
      core_reset_window(0, 50);
      apb_reset_window(40, 80);
      release_bursts(1200);
      watch_drain(64, 3000);
      begin
        wait (presetn === 1'b0);
        wait_presetn();
        wait_core(400);
        if (old_beats_left != 0) begin
          fail($sformatf("core registers answer with %0d old beats to come", old_beats_left));
        end
        send_leaves(16'h5000);
      end
    join
    check_leaves();
  endtask

  // Launcher credits held over both resets stay spent
  task automatic overlap_held_credits();
    int beats_before;
    logic settled;
    write_ok(CTRL, 32'h0);
    wait_status(32'h1, 32'h1, 100, "unit never idle", settled);
    open_planes();
    write_ok(CTRL, 32'h1);
    u_gfe.push(node_load(NEW_BEAT, 0, 32));
    wait_sources(2000);
    wait_status(32'h7, 32'h1, 100, "load of records 0 to 63 never completed", settled);

    // eight beats taken, no credit back
    u_lch.expect_clear();
    for (int root = 0; root < 32; root++) begin
      u_lch.expect_record(leaf_survivor(NEW_BEAT + root / 2, root % 2, 16'h6000 + 16'(root)));
    end
    u_lch.hold = 1'b1;
    beats_before = u_lch.beats;
    for (int root = 0; root < 32; root++) begin
      u_gfe.push(leaf_instance(root, 16'h6000 + 16'(root)));
    end
    for (int waited = 0; u_lch.beats < beats_before + 8 && waited < 3000; waited++) begin
      @(posedge clk);
    end
    wait_cycles(100);
    if (u_lch.beats != beats_before + 8) begin
      fail($sformatf("%0d launcher beats before the resets, expected 8",
                     u_lch.beats - beats_before));
    end
    read_expect(LCH_CREDITS, 32'h0, 32'hF);

    // survivors left in the queues are dropped by the core reset
    @(negedge clk);
    fork
      core_reset_window(0, 90);
      apb_reset_window(40, 80);
    join
    u_lch.expect_clear();
    for (int root = 32; root < 64; root++) begin
      u_lch.expect_record(leaf_survivor(NEW_BEAT + root / 2, root % 2, 16'h6100 + 16'(root)));
    end
    wait_presetn();
    wait_core(400);
    read_expect(LCH_CREDITS, 32'h0, 32'hF);

    // no beat leaves while the launcher holds every credit
    write_ok(CTRL, 32'h1);
    for (int root = 32; root < 64; root++) begin
      u_gfe.push(leaf_instance(root, 16'h6100 + 16'(root)));
    end
    wait_sources(2000);
    wait_cycles(400);
    if (u_lch.beats != beats_before + 8) begin
      fail($sformatf("%0d launcher beats after the resets with no credit",
                     u_lch.beats - beats_before - 8));
    end
    read_expect(LCH_CREDITS, 32'h0, 32'hF);

    // credits back, traffic flows
    u_lch.hold = 1'b0;
    for (int waited = 0; u_lch.remaining != 0 && waited < 3000; waited++) begin
      @(posedge clk);
    end
    if (u_lch.remaining != 0) begin
      fail($sformatf("%0d survivors never arrived after the credits came back",
                     u_lch.remaining));
    end
    wait_status(32'h1, 32'h1, 100, "unit never idle after the credits came back", settled);
    if (!settled) begin
      u_gfe.flush();
      return;
    end
    wait_idle();
    check_credits();
    read_expect(LCH_CREDITS, 32'h8, 32'hF);
  endtask

  // Sampled just before each edge, counted from the first edge at which rst_n is low
  task automatic watch_held_request(input int limit);
    logic [39:0] address;
    logic [7:0] length;
    int taken;
    int beats;
    address = axi_araddr;
    length = axi_arlen;
    taken = -1;
    beats = 0;
    for (int cycle = 0; cycle < limit; cycle++) begin
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
        beats++;
      end
      if (taken < 0) begin
        if (axi_arvalid !== 1'b1) begin
          fail($sformatf("axi_arvalid fell at cycle %0d before arready", cycle));
          return;
        end
        if (axi_araddr !== address || axi_arlen !== length) begin
          fail($sformatf("held AR changed to 0x%h length %0d at cycle %0d", axi_araddr,
                         axi_arlen, cycle));
          return;
        end
        if (axi_arready === 1'b1) begin
          taken = cycle;
        end
      end else if (axi_arvalid !== 1'b0) begin
        fail($sformatf("new AR at cycle %0d within the core reset", cycle));
        return;
      end
      @(negedge clk);
    end
    if (verbose) begin
      $display("held AR taken at cycle %0d, %0d beats", taken, beats);
    end
    if (taken < 0) begin
      fail("held AR never taken");
    end else if (beats != int'(length) + 1) begin
      fail($sformatf("%0d beats of the held burst taken in the core reset, expected %0d", beats,
                     int'(length) + 1));
    end
  endtask

  // A request that the fabric holds through a core reset with an APB reset inside it
  task automatic overlap_held_request();
    load_halves();
    u_axi.ar_stall_pct = 100;
    u_gfe.push(node_load(OLD_BEAT, 512, 256));
    wait_arvalid(2000);
    @(negedge clk);
    fork
      core_reset_window(0, 220);
      apb_reset_window(40, 80);
      release_requests(120);
      watch_held_request(220);
    join
    check_reset_exit();
    read_expect(STATUS, 32'h11, 32'h1F);
    read_expect(ERROR, 32'h0, 32'h7);
  endtask

  // Sampled just before each edge, counted from the first edge at which rst_n is low. The
  // core must stay in reset until the held burst and the one open before it have returned
  // every beat, and leave it soon after.
  task automatic watch_request_past_reset(input int open_beats, input int limit);
    logic [39:0] address;
    logic [7:0] length;
    logic [2:0] size;
    logic [1:0] burst;
    logic [3:0] id;
    int taken;
    int last_beat;
    logic core_early;
    logic rready_low;
    address = axi_araddr;
    length = axi_arlen;
    size = axi_arsize;
    burst = axi_arburst;
    id = axi_arid;
    taken = -1;
    last_beat = -1;
    core_early = 1'b0;
    rready_low = 1'b0;
    old_beats_left = open_beats + int'(length) + 1;
    for (int cycle = 0; cycle < limit; cycle++) begin
      // reset exit
      if (cycle > 6 && old_beats_left > 0 && {gfe_ready, dpu_ready, lch_valid} !== 3'b000
          && !core_early) begin
        fail($sformatf("core out of reset at cycle %0d with %0d old beats to come", cycle,
                       old_beats_left));
        core_early = 1'b1;
      end
      if (cycle > 6 && old_beats_left > 0 && axi_rready !== 1'b1 && !rready_low) begin
        fail($sformatf("axi_rready low at cycle %0d with %0d old beats to come", cycle,
                       old_beats_left));
        rready_low = 1'b1;
      end
      if (old_beats_left == 0 && gfe_ready === 1'b1 && dpu_ready === 1'b1) begin
        if (verbose) begin
          $display("held AR taken at cycle %0d, last beat at %0d, core out at %0d", taken,
                   last_beat, cycle);
        end
        return;
      end
      if (old_beats_left == 0 && cycle > last_beat + 16) begin
        fail($sformatf("core still in reset %0d cycles after the last old beat",
                       cycle - last_beat));
        return;
      end

      if (axi_rvalid === 1'b1 && axi_rready === 1'b1 && old_beats_left > 0) begin
        old_beats_left--;
        if (old_beats_left == 0) begin
          last_beat = cycle;
        end
      end

      // held request
      if (taken < 0) begin
        if (axi_arvalid !== 1'b1) begin
          fail($sformatf("axi_arvalid fell at cycle %0d before arready", cycle));
          return;
        end
        if (axi_araddr !== address || axi_arlen !== length || axi_arsize !== size
            || axi_arburst !== burst || axi_arid !== id) begin
          fail($sformatf("held AR changed to 0x%h length %0d at cycle %0d", axi_araddr,
                         axi_arlen, cycle));
          return;
        end
        if (axi_arready === 1'b1) begin
          taken = cycle;
        end
      end else if (axi_arvalid !== 1'b0 && !core_early) begin
        fail($sformatf("new AR at cycle %0d within the core reset", cycle));
        return;
      end
      @(negedge clk);
    end
    fail($sformatf("%0d old beats still to come at cycle %0d", old_beats_left, limit));
  endtask

  // A core reset alone while one burst is open and the fabric holds the next AR until well
  // after rst_n rises. The new load starts as soon as the core registers answer.
  task automatic core_reset_held_request();
    int open_beats;
    leaf_image();
    u_axi.r_stall_pct = 100;
    u_axi.ar_hold = 10;
    write_ok(CTRL, 32'h1);
    u_gfe.push(node_load(OLD_BEAT, 512, 256));
    wait_outstanding(1, 1000);
    @(negedge clk);
    u_axi.ar_hold = 0;
    u_axi.ar_stall_pct = 100;
    wait_arvalid(100);
    if (u_axi.outstanding() != 1) begin
      fail($sformatf("setup holds %0d bursts", u_axi.outstanding()));
    end
    open_beats = u_axi.burst_length[0];

    @(negedge clk);
    fork
      core_reset_window(0, CORE_RESET_CYCLES);
      release_bursts(8);
      release_requests(120);
      watch_request_past_reset(open_beats, 400);
      begin
        wait_cycles(8);
        wait_core(400);
        if (old_beats_left != 0) begin
          fail($sformatf("core registers answer with %0d old beats to come", old_beats_left));
        end
        u_axi.beats = 0;
        u_axi.generation++;
        expect_leaves(16'h5200);
        send_leaves(16'h5200);
      end
    join
    check_leaves();
  endtask

  // Core and APB resets released 7 or more cycles apart, fabric and launcher left running
  task automatic overlapping_resets();
    leaf_image();
    overlap_drain_in_reset();
    overlap_drain_after_reset();
    overlap_held_credits();
    overlap_held_request();
    u_axi.r_stall_pct = 0;
    write_ok(CTRL, 32'h0);
  endtask

  // Pending AR withdrawn by a power-on

  // Samples between edges, so edge n is the value that the nth edge left.
  task automatic watch_withdrawal();
    int edges;
    int fell;
    logic raised;
    edges = 0;
    fell = 0;
    raised = 1'b0;
    wait (axi_aresetn === 1'b0);
    while (rst_n !== 1'b1 || presetn !== 1'b1 || axi_aresetn !== 1'b1) begin
      @(posedge clk);
      edges++;
      @(negedge clk);
      if (axi_arvalid === 1'b0 && fell == 0) begin
        fell = edges;
        if (verbose) begin
          $display("axi_arvalid low at edge %0d of the fabric reset, %0t", edges, $time);
        end
      end
      if (axi_arvalid !== 1'b0 && fell != 0 && !raised) begin
        fail($sformatf("axi_arvalid %b at edge %0d after it was withdrawn", axi_arvalid, edges));
        raised = 1'b1;
      end
      if (edges == 3 && fell == 0) begin
        fail("pending AR still valid after the third edge of the fabric reset");
      end
    end
  endtask

  // The fabric never takes the AR, and the next case shows that it was not left open.
  task automatic power_on_withdraws_ar();
    u_axi.ar_stall_pct = 100;
    write_ok(CTRL, 32'h1);
    u_gfe.push(load_descriptor(0));
    wait_arvalid(2000);

    fork
      both_resets(CORE_RESET_CYCLES, APB_RESET_CYCLES, 2);
      watch_withdrawal();
    join
    u_axi.ar_stall_pct = 0;

    wait_presetn();
    wait_core(400);
  endtask

  // Fabric reset inside a core reset

  // Two bursts are open and a third request waits when the core reset starts. The fabric
  // reset loses their beats, so the core must not wait for them.
  task automatic fabric_reset_in_core_reset(input int start, input int stop);
    u_axi.r_stall_pct = 100;
    u_axi.ar_hold = 10;
    write_ok(CTRL, 32'h1);
    u_gfe.push(node_load(OLD_BEAT, 512, 256));
    wait_outstanding(2, 1000);
    @(negedge clk);
    u_axi.ar_hold = 0;
    u_axi.ar_stall_pct = 100;
    wait_arvalid(100);
    if (u_axi.outstanding() != 2) begin
      fail($sformatf("setup holds %0d bursts", u_axi.outstanding()));
    end

    @(negedge clk);
    fork
      core_reset_window(0, CORE_RESET_CYCLES + 8);
      fabric_reset_window(start, stop);
    join
    check_reset_exit();
    if (axi_arvalid !== 1'b0 || u_axi.outstanding() != 0) begin
      fail($sformatf("arvalid %b with %0d bursts open after the resets", axi_arvalid,
                     u_axi.outstanding()));
    end
    u_axi.ar_stall_pct = 0;
    u_axi.r_stall_pct = 0;
    read_expect(STATUS, 32'h11, 32'h1F);
  endtask

  task automatic test_power_on();
    // a power-on in mid-traffic, presetn released last
    start_case("traffic_b");
    wait (u_lch.beats > 100);
    abort();
    both_resets(CORE_RESET_CYCLES, APB_RESET_CYCLES, 4);
    wait_core(400);
    read_expect(LCH_CREDITS, 32'h8, 32'hF);
    read_expect(ERROR, 32'h0, 32'h7);
    read_expect(PERF_CTRL, 32'h0, 32'h3);
    reset_sweep(2, 40);
    run_case("recover_c");
    overlapping_resets();
    run_case("recover_a");
    power_on_withdraws_ar();
    leaf_run(16'h7000);
    fabric_reset_in_core_reset(1, 6);
    fabric_reset_in_core_reset(16, 36);
    leaf_run(16'h7100);
  endtask

  // Start: a power-on at the minimum lengths, from whatever state the flops hold

  initial begin
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    u_lch.strict = 1'b1;
    u_axi.latency_min = 2;
    u_axi.latency_max = 8;
    rst_n = 1'b0;
    presetn = 1'b0;
    axi_aresetn = 1'b0;
    repeat (3) @(posedge pclk);
    both_resets(CORE_RESET_CYCLES, APB_RESET_CYCLES, 4);
    checking = 1'b1;
    axi_checking = 1'b1;
    wait_presetn();
    wait_core(400);
    case (test_name)
      "workload": test_workload();
      "cull": test_cull();
      "halves": test_halves();
      "errors": test_errors();
      "registers": test_registers();
      "dpu": test_dpu();
      "launcher": test_launcher();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "power_on": test_power_on();
      "tiles": test_tiles();
      "occupancy": test_occupancy();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    #150_000;
    $display("BENCH FAIL %s: watchdog at %0t", test_name, $time);
    $finish;
  end

endmodule
