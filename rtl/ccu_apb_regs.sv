// Core-side registers behind the APB handshake, with the performance counters.
// We take a request once, in the cycle it is seen high while the block is
// armed, and the access, its snapshot and the rise of acknowledge all happen
// then. After a core reset the block arms only once it has seen request low,
// so a request left over from before the reset is never taken.
module ccu_apb_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,

  output logic        run,
  output logic        hiz_enable,
  output logic [4:0]  depth_shift,
  output logic        cfg_write,
  output logic [9:0]  cfg_address,
  output logic [31:0] cfg_data,

  input  logic        feeder_idle,
  input  logic        tiles_idle,
  input  logic        survivor_idle,
  input  logic [1:0]  half_loading,
  input  logic        dpu_busy,
  input  logic        queues_empty,
  input  logic [3:0]  launcher_credits,

  input  logic        child_drop,
  input  logic [15:0] child_drop_instance,
  input  logic        axi_response_error,
  input  logic        bad_descriptor,

  input  logic [3:0]  test_starts,
  input  logic [5:0]  bypass_hits,
  input  logic        hiz_valid,
  input  logic [3:0]  hiz_cycles,
  input  logic [3:0]  instances_done,
  input  logic [1:0]  records_written
);

  localparam logic [9:0] WORD_CTRL           = 10'h000;
  localparam logic [9:0] WORD_STATUS         = 10'h001;
  localparam logic [9:0] WORD_ERROR          = 10'h002;
  localparam logic [9:0] WORD_ERROR_INSTANCE = 10'h003;
  localparam logic [9:0] WORD_PERF_CTRL      = 10'h004;
  localparam logic [9:0] WORD_NODE_TESTS     = 10'h005;
  localparam logic [9:0] WORD_CYCLES         = 10'h006;
  localparam logic [9:0] WORD_HIZ_RT_MAX     = 10'h007;
  localparam logic [9:0] WORD_BYPASS_HITS    = 10'h008;
  localparam logic [9:0] WORD_SURVIVORS      = 10'h009;
  localparam logic [9:0] WORD_INSTANCES      = 10'h00A;
  localparam logic [9:0] WORD_LCH_CREDITS    = 10'h00B;

  logic        request_seen;
  logic        armed;
  logic        access;
  logic        write_access;
  logic        plane_access;
  logic        plane_allowed;
  logic [31:0] read_value;

  logic        idle;
  logic [2:0]  error;
  logic [15:0] error_instance;
  logic [2:0]  error_clear;
  logic        perf_enable;
  logic        perf_clear;
  logic [31:0] node_tests;
  logic [31:0] cycles;
  logic [3:0]  hiz_round_trip_max;
  logic [31:0] bypass_total;
  logic [31:0] survivors;
  logic [31:0] instances;

  // Handshake
  ccu_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign access = armed & request_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      armed <= !access & (armed | (!request_seen & !acknowledge));
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Decode
  assign write_access  = access & request_write;
  assign plane_access  = (request_address[9:6] != 4'd0);
  assign plane_allowed = !run & idle;

  // Snapshot and response
  always_comb begin
    case (request_address)
      WORD_CTRL:           read_value = {19'd0, depth_shift, 6'd0, hiz_enable, run};
      WORD_STATUS:         read_value = {27'd0, queues_empty, dpu_busy, half_loading, idle};
      WORD_ERROR:          read_value = {29'd0, error};
      WORD_ERROR_INSTANCE: read_value = {16'd0, error_instance};
      WORD_PERF_CTRL:      read_value = {31'd0, perf_enable};
      WORD_NODE_TESTS:     read_value = node_tests;
      WORD_CYCLES:         read_value = cycles;
      WORD_HIZ_RT_MAX:     read_value = {28'd0, hiz_round_trip_max};
      WORD_BYPASS_HITS:    read_value = bypass_total;
      WORD_SURVIVORS:      read_value = survivors;
      WORD_INSTANCES:      read_value = instances;
      WORD_LCH_CREDITS:    read_value = {28'd0, launcher_credits};
      default:             read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      response_data  <= read_value;
      response_error <= request_write & plane_access & !plane_allowed;
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run         <= 1'b0;
      hiz_enable  <= 1'b0;
      depth_shift <= '0;
      perf_enable <= 1'b0;
    end else if (write_access) begin
      if (request_address == WORD_CTRL) begin
        run         <= request_data[0];
        hiz_enable  <= request_data[1];
        depth_shift <= request_data[12:8];
      end
      if (request_address == WORD_PERF_CTRL) begin
        perf_enable <= request_data[0];
      end
    end
  end

  // Plane and view writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
    end else begin
      cfg_write <= write_access & plane_access & plane_allowed;
    end
  end

  always_ff @(posedge clk) begin
    if (write_access) begin
      cfg_address <= request_address;
      cfg_data    <= request_data;
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= feeder_idle & tiles_idle & survivor_idle;
    end
  end

  // Errors, write one to clear
  // An error arriving with its own clear stays set, so no event is lost.
  assign error_clear = {3{write_access & (request_address == WORD_ERROR)}} & request_data[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error          <= '0;
      error_instance <= '0;
    end else begin
      error[0] <= child_drop | (error[0] & !error_clear[0]);
      error[1] <= axi_response_error | (error[1] & !error_clear[1]);
      error[2] <= bad_descriptor | (error[2] & !error_clear[2]);
      if (child_drop & (!error[0] | error_clear[0])) begin
        error_instance <= child_drop_instance;
      end
    end
  end

  // Performance counters
  assign perf_clear = write_access & (request_address == WORD_PERF_CTRL) & request_data[1];

  always_ff @(posedge clk) begin
    if (!rst_n | perf_clear) begin
      node_tests         <= '0;
      cycles             <= '0;
      hiz_round_trip_max <= '0;
      bypass_total       <= '0;
      survivors          <= '0;
      instances          <= '0;
    end else if (perf_enable) begin
      node_tests   <= node_tests + {28'd0, test_starts};
      cycles       <= cycles + 32'd1;
      bypass_total <= bypass_total + {26'd0, bypass_hits};
      survivors    <= survivors + {31'd0, records_written[0]} + {31'd0, records_written[1]};
      instances    <= instances + {28'd0, instances_done};
      if (hiz_valid & (hiz_cycles > hiz_round_trip_max)) begin
        hiz_round_trip_max <= hiz_cycles;
      end
    end
  end

endmodule
