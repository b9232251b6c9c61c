// L2 read slave with random stalls, error beats and AXI4 read-channel checks
`timescale 1ns / 1ps
module ccu_top_axi_slave (
  input  logic         clk,
  input  logic         aresetn,
  input  logic         checking,
  output logic         arready,
  input  logic         arvalid,
  input  logic [39:0]  araddr,
  input  logic [3:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [3:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam int BEATS = 4096;

  logic [259:0] mem [0:BEATS-1];

  // knobs set by the test
  int unsigned ar_stall_pct = 0;
  int unsigned r_stall_pct = 0;
  int unsigned latency_min = 2;
  int unsigned latency_max = 8;
  int unsigned ar_hold = 0;
  logic [22:0] tag = '0;

  // statistics; beats count only for bursts taken since generation last changed
  int unsigned generation = 0;
  int unsigned beats = 0;
  int unsigned errors = 0;

  // accepted bursts, oldest first
  logic [39:0] burst_address [$];
  int unsigned burst_length [$];
  longint unsigned burst_due [$];
  int unsigned burst_generation [$];

  longint unsigned cycle = 0;
  int unsigned beat_index = 0;
  int unsigned hold_left = 0;
  logic ar_pending = 1'b0;
  logic [39:0] ar_address_seen;
  logic [7:0] ar_length_seen;
  logic [2:0] ar_size_seen;
  logic [1:0] ar_burst_seen;
  logic [3:0] ar_id_seen;

  // Ready and valid fall with aresetn itself, so no edge that samples the reset sees a
  // handshake.
  logic address_ready = 1'b0;
  logic data_valid = 1'b0;

  assign arready = aresetn && address_ready;
  assign rvalid = aresetn && data_valid;

  // edges with aresetn low, and edges since it rose after three or more
  int unsigned reset_edges = 0;
  int unsigned release_edges = 0;
  logic window_failed = 1'b0;

  initial begin
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 1'b0;
    for (int i = 0; i < BEATS; i++) begin
      mem[i] = '0;
    end
  end

  task automatic load(input string path);
    for (int i = 0; i < BEATS; i++) begin
      mem[i] = {4'h0, {8{32'hDEAD_BEEF}}};
    end
    $readmemh(path, mem);
  endtask

  function automatic int unsigned outstanding();
    return burst_address.size();
  endfunction

  function automatic void report(input string text);
    $display("BENCH FAIL axi: %s at %0t", text, $time);
    errors++;
  endfunction

  // Fabric reset window, reported once per reset. Each edge sees the arvalid that the
  // previous edge left, and the master's synchronizer takes two edges each way.
  always @(posedge clk) begin
    if (reset_edges == 0 && release_edges == 0) begin
      window_failed <= 1'b0;
    end
    if (reset_edges >= 3 && arvalid !== 1'b0 && !window_failed) begin
      report($sformatf("arvalid %b after edge %0d of the fabric reset", arvalid, reset_edges));
      window_failed <= 1'b1;
    end
    if ((release_edges == 1 || release_edges == 2) && arvalid !== 1'b0 && !window_failed) begin
      report($sformatf("arvalid %b after edge %0d past the fabric reset", arvalid,
                       release_edges));
      window_failed <= 1'b1;
    end

    if (!aresetn) begin
      reset_edges <= reset_edges + 1;
      release_edges <= 0;
    end else if (reset_edges >= 3) begin
      reset_edges <= 0;
      release_edges <= 1;
    end else begin
      reset_edges <= 0;
      release_edges <= (release_edges == 1 || release_edges == 2) ? release_edges + 1 : 0;
    end
  end

  // address channel
  always @(posedge clk) begin
    cycle <= cycle + 1;

    // request checks; arvalid may fall without arready only while the fabric is in reset
    if (checking && aresetn) begin
      if (ar_pending && !arvalid) begin
        report("arvalid dropped before arready");
      end
      if (ar_pending && arvalid && (araddr !== ar_address_seen || arlen !== ar_length_seen
          || arsize !== ar_size_seen || arburst !== ar_burst_seen || arid !== ar_id_seen)) begin
        report("AR fields changed while waiting for arready");
      end
      if (arvalid) begin
        if (arsize !== 3'd5 || arburst !== 2'd1 || arid !== 4'd0) begin
          report($sformatf("AR size %0d burst %0d id %0d", arsize, arburst, arid));
        end
        if (arlen > 8'd15) begin
          report($sformatf("arlen %0d", arlen));
        end
        if (araddr[4:0] != 5'd0) begin
          report($sformatf("araddr 0x%h not 32-byte aligned", araddr));
        end
        if ({1'b0, araddr[11:0]} + ({5'd0, arlen} + 13'd1) * 13'd32 > 13'd4096) begin
          report($sformatf("burst at 0x%h length %0d crosses 4 KB", araddr, arlen));
        end
        if (araddr[39:17] !== tag) begin
          report($sformatf("araddr 0x%h outside the case's L2 region", araddr));
        end
      end
    end

    // handshake
    if (arvalid && arready) begin
      burst_address.push_back(araddr);
      burst_length.push_back(int'(arlen) + 1);
      burst_due.push_back(cycle + $urandom_range(latency_max, latency_min));
      burst_generation.push_back(generation);
      if (checking && burst_address.size() > 4) begin
        report("more than four bursts outstanding");
      end
      ar_pending <= 1'b0;
    end else if (arvalid && aresetn) begin
      ar_pending <= 1'b1;
    end else begin
      ar_pending <= 1'b0;
    end
    ar_address_seen <= araddr;
    ar_length_seen <= arlen;
    ar_size_seen <= arsize;
    ar_burst_seen <= arburst;
    ar_id_seen <= arid;

    // ready for the next cycle; with ar_hold set, each request waits that many cycles
    if (!aresetn) begin
      hold_left = 0;
      address_ready <= 1'b0;
    end else if (ar_hold != 0) begin
      if (arvalid && arready) begin
        hold_left = 0;
        address_ready <= 1'b0;
      end else if (arvalid) begin
        hold_left++;
        address_ready <= (hold_left >= ar_hold);
      end else begin
        hold_left = 0;
        address_ready <= 1'b0;
      end
    end else begin
      address_ready <= ($urandom_range(99) >= ar_stall_pct);
    end
  end

  // data channel; a fabric in reset forgets every burst that it has taken
  always @(posedge clk) begin
    if (!aresetn) begin
      burst_address.delete();
      burst_length.delete();
      burst_due.delete();
      burst_generation.delete();
      beat_index = 0;
      data_valid <= 1'b0;
      rlast <= 1'b0;
    end else begin
      if (rvalid && rready) begin
        if (burst_generation[0] == generation) begin
          beats++;
        end
        beat_index++;
        if (beat_index == burst_length[0]) begin
          void'(burst_address.pop_front());
          void'(burst_length.pop_front());
          void'(burst_due.pop_front());
          void'(burst_generation.pop_front());
          beat_index = 0;
        end
      end
      if (rvalid && !rready) begin
        // hold the beat
      end else if (burst_address.size() != 0 && cycle >= burst_due[0]
                   && $urandom_range(99) >= r_stall_pct) begin
        logic [259:0] word;
        logic [39:0] address;
        address = burst_address[0] + 40'(beat_index * 32);
        word = mem[address[16:5]];
        data_valid <= 1'b1;
        rdata <= word[255:0];
        rresp <= word[256] ? 2'b10 : 2'b00;
        rid <= 4'd0;
        rlast <= (beat_index + 1 == burst_length[0]);
      end else begin
        data_valid <= 1'b0;
        rlast <= 1'b0;
        rdata <= {8{32'hBAD0_BAD0}};
      end
    end
  end

endmodule
