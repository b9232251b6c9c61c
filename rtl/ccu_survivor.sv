// Survivor records from the tiles into the two queues and out to the launcher.
// Each tile has two ingress slots beside it, one per srv_ credit, and we hand
// the credit back when its record moves on to a queue. Tiles 0 to 3 feed
// queue 0 and tiles 4 to 7 feed queue 1, each queue being one single-ported
// bank that is written and read in alternate cycles. A launcher beat reads
// both queues at once and spends one launcher credit as it leaves.
module ccu_survivor (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             power_on,
  input  logic             scan_en,

  input  logic [7:0]       record_valid,
  input  logic [7:0][63:0] record_data,
  output logic [7:0]       record_credit,

  output logic [1:0]       queue_enable,
  output logic [1:0]       queue_write,
  output logic [1:0][7:0]  queue_address,
  output logic [1:0][63:0] queue_write_data,
  input  logic [1:0][63:0] queue_read_data,

  output logic             lch_valid,
  output logic [127:0]     lch_data,
  input  logic             lch_credit,

  output logic [3:0]       launcher_credits,
  output logic [1:0]       records_written,
  output logic             queues_empty,
  output logic             idle
);

  logic [7:0]       head_valid;
  logic [7:0][63:0] head_data;
  logic [7:0]       slots_empty;
  logic [7:0]       pop;

  logic             write_turn;
  logic [1:0][1:0]  last_pick;
  logic [1:0][1:0]  next_pick;
  logic [1:0]       next_pick_valid;
  logic [1:0]       candidate;
  logic [1:0][1:0]  pick;
  logic [1:0]       pick_valid;
  logic [1:0]       take;
  logic [1:0][63:0] row_data;
  logic [1:0][7:0]  write_pointer;
  logic [1:0][7:0]  read_pointer;
  logic [1:0][8:0]  count;
  logic [1:0]       occupied;
  logic             read_go;
  logic [1:0]       read_take;
  logic [1:0]       read_op;
  logic [1:0]       read_tag;
  logic [1:0]       in_flight;
  logic             credit_returned;
  logic             beat_spent;

  // Ingress slots beside each tile
  for (genvar t = 0; t < 8; t++) begin : g_slot
    logic [1:0]       slot_valid;
    logic [1:0][63:0] slot_data;
    logic             write_select;
    logic             read_select;

    // Bits 62 to 55 of a record are zero and bit 63 is one, so the tiles
    // drive them as constants and only bits 54 to 0 are stored.
    for (genvar s = 0; s < 2; s++) begin : g_entry
      logic        slot_clk;
      logic [54:0] data;

      ccu_clock_gate u_gate (
        .clk       (clk),
        .enable    (record_valid[t] & (write_select == 1'(s))),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        data <= record_data[t][54:0];
      end

      assign slot_data[s] = {1'b1, 8'd0, data};

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          slot_valid[s] <= 1'b0;
        end else if (record_valid[t] & (write_select == 1'(s))) begin
          slot_valid[s] <= 1'b1;
        end else if (pop[t] & (read_select == 1'(s))) begin
          slot_valid[s] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_select     <= 1'b0;
        read_select      <= 1'b0;
        record_credit[t] <= 1'b0;
      end else begin
        write_select     <= write_select ^ record_valid[t];
        read_select      <= read_select ^ pop[t];
        record_credit[t] <= pop[t];
      end
    end

    assign head_valid[t]  = slot_valid[read_select];
    assign head_data[t]   = slot_data[read_select];
    assign slots_empty[t] = (slot_valid == 2'b00);
  end

  // Write and read turns alternate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_turn <= 1'b0;
    end else begin
      write_turn <= !write_turn;
    end
  end

  // Row arbitration, round robin
  // The pick is made in the read turn and used in the next write turn, so
  // the long run from the slots to the queues carries only the data mux. A
  // picked head stays valid because slots are popped only in write turns.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      next_pick_valid[r] = 1'b0;
      next_pick[r]       = last_pick[r];
      for (int k = 4; k >= 1; k--) begin
        candidate = last_pick[r] + 2'(k);
        if (head_valid[4 * r + int'(candidate)]) begin
          next_pick_valid[r] = 1'b1;
          next_pick[r]       = candidate;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= '0;
    end else begin
      pick_valid <= next_pick_valid & {2{!write_turn}};
    end
  end

  always_ff @(posedge clk) begin
    pick <= next_pick;
  end

  for (genvar r = 0; r < 2; r++) begin : g_row
    logic [3:0] pick_onehot;

    assign take[r]     = write_turn & pick_valid[r] & !count[r][8];
    assign pick_onehot = 4'b0001 << pick[r];

    always_comb begin
      row_data[r] = '0;
      for (int k = 0; k < 4; k++) begin
        row_data[r] = row_data[r] | (head_data[4 * r + k] & {64{pick_onehot[k]}});
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      pop[t] = take[t / 4] & (pick[t / 4] == 2'(t % 4));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pick <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (take[r]) begin
          last_pick[r] <= pick[r];
        end
      end
    end
  end

  // Queue reads, gated by credits less the beats in flight
  assign occupied[0] = (count[0] != 9'd0);
  assign occupied[1] = (count[1] != 9'd0);
  assign in_flight   = {1'b0, |read_op} + {1'b0, |read_tag};
  assign read_go     = !write_turn & (|occupied) & (launcher_credits > {2'b00, in_flight});
  assign read_take   = occupied & {2{read_go}};

  // Queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        write_pointer[r] <= write_pointer[r] + {7'd0, take[r]};
        read_pointer[r]  <= read_pointer[r] + {7'd0, read_take[r]};
        count[r]         <= count[r] + {8'd0, take[r]} - {8'd0, read_take[r]};
      end
    end
  end

  // Bank port registers beside the queues
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_enable <= '0;
      queue_write  <= '0;
    end else begin
      queue_enable <= write_turn ? take : read_take;
      queue_write  <= {2{write_turn}};
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_port
    logic        data_clk;
    logic [7:0]  address;
    logic [63:0] data;

    always_ff @(posedge clk) begin
      address <= write_turn ? write_pointer[r] : read_pointer[r];
    end

    ccu_clock_gate u_gate (
      .clk       (clk),
      .enable    (take[r]),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= row_data[r];
    end

    assign queue_address[r]    = address;
    assign queue_write_data[r] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      records_written <= '0;
    end else begin
      records_written <= take;
    end
  end

  // Launcher beat
  assign read_op = queue_enable & ~queue_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_tag  <= '0;
      lch_valid <= 1'b0;
    end else begin
      read_tag  <= read_op;
      lch_valid <= |read_tag;
    end
  end

  // The bank output is unknown after a cycle without a read, so each half
  // is masked by its own read.
  always_ff @(posedge clk) begin
    lch_data[63:0]   <= queue_read_data[0] & {64{read_tag[0]}};
    lch_data[127:64] <= queue_read_data[1] & {64{read_tag[1]}};
  end

  // Launcher credits
  always_ff @(posedge clk) begin
    credit_returned <= lch_credit;
  end

  assign beat_spent = rst_n & (|read_tag);

  always_ff @(posedge clk) begin
    if (power_on) begin
      launcher_credits <= 4'd8;
    end else if (credit_returned & !beat_spent & (launcher_credits != 4'd15)) begin
      launcher_credits <= launcher_credits + 4'd1;
    end else if (!credit_returned & beat_spent & (launcher_credits != 4'd0)) begin
      launcher_credits <= launcher_credits - 4'd1;
    end
  end

  // Status
  assign queues_empty = !(|occupied) & !(|read_op) & !(|read_tag);
  assign idle         = queues_empty & (&slots_empty) & !(|(queue_enable & queue_write));

endmodule
