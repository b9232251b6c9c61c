// AXI4 read master that fills the node staging buffer.
// A load is split into INCR bursts of up to 16 beats that stay inside a 4 KB
// page, with up to four bursts open, and each beat waits in one register
// until neither of its two staging banks is read by a tile. A request and the
// count of open bursts are cleared only while the fabric is in reset, because
// after a core reset alone we must still finish the AR handshake and take
// every beat of the bursts already taken, with axi_rready high, before the
// core may restart.
module ccu_axi_rd (
  input  logic         clk,
  input  logic         axi_in_reset,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         load_start,
  input  logic         load_half,
  input  logic [34:0]  load_address,
  input  logic [7:0]   load_pair,
  input  logic [7:0]   load_beats_minus_one,
  output logic         load_done,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [34:0]  axi_araddr,
  output logic [3:0]   axi_arlen,

  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  output logic         fill_valid,
  output logic         fill_odd_pair,
  output logic [7:0]   fill_word,
  output logic [255:0] fill_data,
  input  logic         fill_grant,

  output logic         response_error,
  output logic         drained
);

  logic         busy;
  logic         half;
  logic [34:0]  request_address;
  logic [8:0]   request_left;
  logic [8:0]   write_left;
  logic [7:0]   write_pair;
  logic [4:0]   burst_beats;
  logic         burst_ready;
  logic [4:0]   left_cap;
  logic [4:0]   page_cap;
  logic [2:0]   bursts_open;
  logic         burst_send;
  logic         burst_taken;
  logic         ar_clk;

  logic         beat_valid;
  logic         beat_last;
  logic [1:0]   beat_response;
  logic [255:0] beat_data;
  logic         beat_clk;
  logic         beat_good;
  logic         consume;
  logic         last_beat;
  logic         drain;

  assign drain = !core_rst_n;

  // Burst length
  assign left_cap = (request_left > 9'd15) ? 5'd16 : {1'b0, request_left[3:0]};
  assign page_cap = (request_address[6:4] == 3'b111) ? 5'd16 - {1'b0, request_address[3:0]} : 5'd16;

  always_ff @(posedge clk) begin
    burst_beats <= (left_cap < page_cap) ? left_cap : page_cap;
  end

  // burst_beats lags the request registers by a cycle, so a send waits for it
  assign burst_send = core_rst_n & !axi_in_reset & busy & burst_ready & (request_left != 9'd0) & !axi_arvalid & !bursts_open[2];

  // Load state
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      busy        <= 1'b0;
      burst_ready <= 1'b0;
      load_done   <= 1'b0;
    end else begin
      burst_ready <= !(load_start | burst_send);
      load_done   <= last_beat;
      if (load_start) begin
        busy <= 1'b1;
      end else if (last_beat) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      half            <= load_half;
      request_address <= load_address;
      request_left    <= {1'b0, load_beats_minus_one} + 9'd1;
      write_left      <= {1'b0, load_beats_minus_one} + 9'd1;
      write_pair      <= load_pair;
    end else begin
      if (burst_send) begin
        request_address <= request_address + 35'(burst_beats);
        request_left    <= request_left - 9'(burst_beats);
      end
      if (busy & consume) begin
        write_pair <= write_pair + 8'd1;
        write_left <= write_left - 9'd1;
      end
    end
  end

  // AR channel
  // axi_arready passes one gate into the ARVALID flop, because AXI forbids
  // holding ARVALID for a cycle after its handshake.
  always_ff @(posedge clk) begin
    if (axi_in_reset) begin
      axi_arvalid <= 1'b0;
    end else begin
      axi_arvalid <= burst_send | (axi_arvalid & !axi_arready);
    end
  end

  ccu_clock_gate u_ar_gate (
    .clk       (clk),
    .enable    (burst_send),
    .scan_en   (scan_en),
    .gated_clk (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    axi_araddr <= request_address;
    axi_arlen  <= 4'(burst_beats - 5'd1);
  end

  // Open bursts, counted from the AR handshake, since a request withdrawn
  // in reset brings no beats
  assign burst_taken = axi_arvalid & axi_arready;

  always_ff @(posedge clk) begin
    if (axi_in_reset) begin
      bursts_open <= 3'd0;
    end else if (burst_taken & !(consume & beat_last) & (bursts_open != 3'd7)) begin
      bursts_open <= bursts_open + 3'd1;
    end else if (!burst_taken & consume & beat_last & (bursts_open != 3'd0)) begin
      bursts_open <= bursts_open - 3'd1;
    end
  end

  // R channel
  assign beat_good = busy & (beat_response == 2'b00);
  assign consume   = beat_valid & (drain | !beat_good | fill_grant);
  assign last_beat = busy & consume & (write_left == 9'd1);

  // No reset here: in any reset the core is held, so axi_rready is high and
  // the fabric's RVALID, low in a power-on, clears the beat register.
  always_ff @(posedge clk) begin
    axi_rready <= drain | (!axi_rready & (!beat_valid | consume));
    if (axi_rready) begin
      beat_valid <= axi_rvalid;
    end else if (consume) begin
      beat_valid <= 1'b0;
    end
  end

  ccu_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (axi_rready),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data     <= axi_rdata;
    beat_response <= axi_rresp;
    beat_last     <= axi_rlast;
  end

  // Staging fill
  assign fill_valid     = beat_valid & core_rst_n & beat_good;
  assign fill_odd_pair  = write_pair[0];
  assign fill_word      = {half, write_pair[7:1]};
  assign fill_data      = beat_data;
  assign response_error = beat_valid & core_rst_n & busy & (beat_response != 2'b00);

  // A request still waiting for ARREADY counts as open, since its beats
  // would otherwise reach the next load.
  assign drained = (bursts_open == 3'd0) & !beat_valid & !axi_arvalid;

endmodule
