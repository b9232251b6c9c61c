// APB3 slave on pclk.
// We answer unmapped addresses, and core registers while the core is in
// reset, at once with apb_pslverr, and plane-block reads with zero. Every
// other access crosses to the core by a four-phase level handshake, in which
// the core acts once while request is high and raises acknowledge. The
// request registers change only while request is low, and a new request
// waits until acknowledge has fallen. An access phase seen with no setup phase
// before it starts an access too, because a transfer whose setup fell in the
// first cycle after presetn rose is already in its access phase here.
module ccu_apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_rst_n,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  localparam logic [1:0] STATE_IDLE    = 2'd0;
  localparam logic [1:0] STATE_CORE    = 2'd1;
  localparam logic [1:0] STATE_RESPOND = 2'd2;

  logic        apb_rst_n;
  logic        acknowledge_seen;
  logic        core_up;

  logic        select;
  logic        enable;
  logic        write;
  logic [9:0]  address;
  logic [31:0] write_data;

  logic [1:0]  state;
  logic        setup;
  logic        start;
  logic        answered;
  logic        core_register;
  logic        plane_row;
  logic        plane_field;
  logic        plane_register;
  logic        to_core;
  logic        request_clk;

  // Synchronizers
  ccu_sync u_reset_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .data_in  (presetn),
    .data_out (apb_rst_n)
  );

  ccu_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  ccu_sync u_core_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .data_in  (core_rst_n),
    .data_out (core_up)
  );

  // Bus input registers
  always_ff @(posedge pclk) begin
    select     <= apb_psel;
    enable     <= apb_penable;
    write      <= apb_pwrite;
    address    <= apb_paddr[11:2];
    write_data <= apb_pwdata;
  end

  // Address decode, in words
  assign setup         = select & !enable;
  assign start         = setup | (select & enable & !answered);
  assign core_register = (address[9:4] == 6'd0) & (address[3:0] < 4'd12);
  assign plane_row     = (address[9:8] == 2'b00) & (address[7:6] == 2'b11) & (address[5:2] < 4'd3) & (address[1:0] != 2'b11);
  assign plane_field   = (address[9:8] == 2'b00) & (address[7:6] != 2'b00) & (address[7:6] != 2'b11)
                       & (((address[4:2] < 3'd6) & (address[1:0] != 2'b11)) | (address[4:0] == 5'b11000));
  assign plane_register = plane_row | plane_field;
  assign to_core        = core_register | (plane_register & write);

  // Access sequence
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      state       <= STATE_IDLE;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            if (to_core & core_up) begin
              state <= STATE_CORE;
            end else begin
              state       <= STATE_RESPOND;
              apb_pready  <= 1'b1;
              apb_pslverr <= !plane_register | write;
            end
          end
        end
        STATE_CORE: begin
          if (!core_up) begin
            state       <= STATE_RESPOND;
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (request & acknowledge_seen) begin
            state       <= STATE_RESPOND;
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= response_error;
          end else if (!request & !acknowledge_seen) begin
            request <= 1'b1;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Answered transfer, still seen in the registered access phase
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      answered <= 1'b0;
    end else if (apb_pready) begin
      answered <= 1'b1;
    end else if (!select | !enable) begin
      answered <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if ((state == STATE_IDLE) & start) begin
      apb_prdata <= '0;
    end else if ((state == STATE_CORE) & request & acknowledge_seen) begin
      apb_prdata <= response_data;
    end
  end

  // Request registers, loaded only while request is low
  ccu_clock_gate u_request_gate (
    .clk       (pclk),
    .enable    ((state == STATE_IDLE) & start),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write   <= write;
    request_address <= address;
    request_data    <= write_data;
  end

endmodule
