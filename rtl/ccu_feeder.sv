// Descriptor queue, staging-half bookkeeping and root dealing.
// Descriptors wait in a four-entry queue and leave it in order. An INSTANCE
// goes to the ready tile with the most headroom once its half has no load
// pending or running, and we register that choice a cycle ahead together with
// a second choice that leaves out the tile being dealt. A NODE_LOAD always
// parks in its half's pending register and starts from there once the half
// has no instance left and the AXI master is free.
module ccu_feeder (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            run,

  input  logic            gfe_valid,
  output logic            gfe_ready,
  input  logic [1:0]      gfe_kind,
  input  logic [80:0]     gfe_fields,

  input  logic [7:0]      tile_ready,
  input  logic [7:0][5:0] tile_headroom,
  input  logic [1:0][3:0] done_count,
  output logic [7:0]      ctx_valid,
  output logic [80:0]     ctx_data,

  output logic            load_start,
  output logic            load_half,
  output logic [34:0]     load_address,
  output logic [7:0]      load_pair,
  output logic [7:0]      load_beats_minus_one,
  input  logic            load_done,

  output logic            bad_descriptor,
  output logic [1:0]      half_loading,
  output logic            idle
);

  localparam logic [1:0] KIND_LOAD     = 2'b01;
  localparam logic [1:0] KIND_INSTANCE = 2'b10;

  // Descriptor fields
  localparam int ROOT_HALF  = 64;
  localparam int FIRST_HALF = 49;

  logic            arrival_valid;
  logic [1:0]      arrival_kind;
  logic [80:0]     arrival_fields;
  logic            arrival_clk;
  logic            push;

  logic [3:0]      entry_load;
  logic [3:0][80:0] entry_fields;
  logic [1:0]      write_pointer;
  logic [1:0]      read_pointer;
  logic [2:0]      queue_count;

  logic            head_valid;
  logic            head_load;
  logic [80:0]     head_fields;
  logic            head_half;
  logic            head_blocked;
  logic            deal;
  logic            park;
  logic            pop;
  logic            ctx_clk;

  logic [1:0]      pending;
  logic [1:0][50:0] pending_fields;
  logic [50:0]     load_fields;
  logic [1:0]      active;
  logic [1:0]      half_busy;
  logic [1:0]      can_start;
  logic            start;
  logic            start_half;
  logic [1:0][5:0] instance_count;

  logic [7:0][2:0] hold;
  logic [7:0]      eligible;
  logic [7:0]      eligible_other;
  logic [7:0][7:0] wins;
  logic [7:0]      best;
  logic [7:0]      best_other;
  logic [7:0]      choice;

  // Descriptor input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gfe_ready     <= 1'b0;
      arrival_valid <= 1'b0;
    end else begin
      gfe_ready     <= ({1'b0, queue_count} + {3'd0, arrival_valid} + {3'd0, gfe_ready}) <= 4'd3;
      arrival_valid <= gfe_valid & gfe_ready;
    end
  end

  ccu_clock_gate u_arrival_gate (
    .clk       (clk),
    .enable    (gfe_ready),
    .scan_en   (scan_en),
    .gated_clk (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_kind   <= gfe_kind;
    arrival_fields <= gfe_fields;
  end

  assign push           = arrival_valid & ((arrival_kind == KIND_LOAD) | (arrival_kind == KIND_INSTANCE));
  assign bad_descriptor = arrival_valid & !push;

  // Descriptor queue
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic        entry_clk;
    logic        load;
    logic [80:0] fields;

    ccu_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == 2'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      load   <= (arrival_kind == KIND_LOAD);
      fields <= arrival_fields;
    end

    assign entry_load[e]   = load;
    assign entry_fields[e] = fields;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer  <= read_pointer + {1'b0, pop};
      queue_count   <= queue_count + {2'b0, push} - {2'b0, pop};
    end
  end

  // Head of the queue
  assign head_valid   = (queue_count != 3'd0);
  assign head_load    = entry_load[read_pointer];
  assign head_fields  = entry_fields[read_pointer];
  assign head_half    = head_load ? head_fields[FIRST_HALF] : head_fields[ROOT_HALF];
  assign half_busy    = pending | active;
  assign head_blocked = half_busy[head_half];

  assign deal = run & head_valid & !head_load & !head_blocked & (|choice);
  assign park = run & head_valid & head_load & !head_blocked;
  assign pop  = deal | park;

  // Root to the chosen tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_valid <= '0;
    end else begin
      ctx_valid <= choice & {8{deal}};
    end
  end

  ccu_clock_gate u_ctx_gate (
    .clk       (clk),
    .enable    (deal),
    .scan_en   (scan_en),
    .gated_clk (ctx_clk)
  );

  always_ff @(posedge ctx_clk) begin
    ctx_data <= head_fields;
  end

  // Tile choice
  // A tile wins against a lower-numbered tile only with more headroom.
  for (genvar i = 0; i < 8; i++) begin : g_choice
    for (genvar j = 0; j < 8; j++) begin : g_against
      if (i < j) begin : g_lower
        assign wins[i][j] = (tile_headroom[i] >= tile_headroom[j]);
      end else if (i > j) begin : g_higher
        assign wins[i][j] = (tile_headroom[i] > tile_headroom[j]);
      end else begin : g_self
        assign wins[i][j] = 1'b1;
      end
    end

    assign eligible[i]   = tile_ready[i] & (hold[i] == 3'd0);
    assign best[i]       = eligible[i] & (&(wins[i] | ~eligible));
    assign best_other[i] = eligible_other[i] & (&(wins[i] | ~eligible_other));
  end

  assign eligible_other = eligible & ~choice;

  // The tile dealt now shows no hold until the next cycle, so the next
  // choice is taken without it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice <= '0;
    end else begin
      choice <= deal ? best_other : best;
    end
  end

  // Eight cycles between two roots to one tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (deal & choice[t]) begin
          hold[t] <= 3'd6;
        end else if (hold[t] != 3'd0) begin
          hold[t] <= hold[t] - 3'd1;
        end
      end
    end
  end

  // Instances in the tiles per half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      instance_count <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        instance_count[h] <= instance_count[h] + {5'd0, deal & (head_half == 1'(h))} - {2'd0, done_count[h]};
      end
    end
  end

  // Pending loads
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic        park_here;
    logic        pending_clk;
    logic [50:0] fields;

    assign park_here = park & (head_half == 1'(h));

    ccu_clock_gate u_gate (
      .clk       (clk),
      .enable    (park_here),
      .scan_en   (scan_en),
      .gated_clk (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      fields <= {head_fields[57:50], head_fields[48:41], head_fields[39:5]};
    end

    assign pending_fields[h] = fields;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[h] <= 1'b0;
        active[h]  <= 1'b0;
      end else begin
        if (park_here) begin
          pending[h] <= 1'b1;
        end else if (start & (start_half == 1'(h))) begin
          pending[h] <= 1'b0;
        end
        if (start & (start_half == 1'(h))) begin
          active[h] <= 1'b1;
        end else if (load_done) begin
          active[h] <= 1'b0;
        end
      end
    end

    assign can_start[h] = run & pending[h] & (instance_count[h] == 6'd0);
  end

  // Load start, one load at a time, halves in turn
  assign start      = (|can_start) & !(|active);
  assign start_half = (&can_start) ? !load_half : can_start[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_start <= 1'b0;
      load_half  <= 1'b0;
    end else begin
      load_start <= start;
      if (start) begin
        load_half <= start_half;
      end
    end
  end

  // pending_fields stays put while its half is active
  assign load_fields          = pending_fields[load_half];
  assign load_address         = load_fields[34:0];
  assign load_pair            = load_fields[42:35];
  assign load_beats_minus_one = load_fields[50:43];

  // Status
  assign half_loading = half_busy;
  assign idle = !arrival_valid & !head_valid & !(|half_busy) & (hold == '0) & (instance_count == '0);

endmodule
