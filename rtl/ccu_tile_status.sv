// Tile status registered beside each tile and summed for the counters
module ccu_tile_status (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       ctx_ready,
  input  logic [7:0][5:0]  sts_headroom,
  input  logic [7:0]       sts_idle,
  input  logic [7:0]       sts_test_start,
  input  logic [7:0][2:0]  sts_bypass_hits,
  input  logic [7:0]       sts_hiz_valid,
  input  logic [7:0][3:0]  sts_hiz_cycles,
  input  logic [7:0]       sts_done_valid,
  input  logic [7:0]       sts_done_half,
  input  logic [7:0]       sts_err_valid,
  input  logic [7:0][15:0] sts_err_instance,

  output logic [7:0]       tile_ready,
  output logic [7:0][5:0]  tile_headroom,
  output logic             tiles_idle,
  output logic [3:0]       test_starts,
  output logic [5:0]       bypass_hits,
  output logic             hiz_valid,
  output logic [3:0]       hiz_cycles,
  output logic [1:0][3:0]  done_count,
  output logic [3:0]       instances_done,
  output logic             error_valid,
  output logic [15:0]      error_instance
);

  logic [7:0]       idle;
  logic [7:0]       test_start;
  logic [7:0][2:0]  hits;
  logic [7:0]       lookup_valid;
  logic [7:0][3:0]  lookup_cycles;
  logic [7:0]       done_valid;
  logic [7:0]       done_half;
  logic [7:0]       drop_valid;
  logic [7:0][15:0] drop_instance;

  logic [3:0]       start_sum;
  logic [5:0]       hit_sum;
  logic [7:0][3:0]  lookup_masked;
  logic [3:0][3:0]  pair_max;
  logic [1:0][3:0]  quad_max;
  logic [3:0]       cycles_max;
  logic [1:0][3:0]  done_sum;
  logic [15:0]      first_instance;

  // Ingress beside each tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_ready   <= '0;
      idle         <= '0;
      test_start   <= '0;
      lookup_valid <= '0;
      done_valid   <= '0;
      drop_valid   <= '0;
    end else begin
      tile_ready   <= ctx_ready;
      idle         <= sts_idle;
      test_start   <= sts_test_start;
      lookup_valid <= sts_hiz_valid;
      done_valid   <= sts_done_valid;
      drop_valid   <= sts_err_valid;
    end
  end

  always_ff @(posedge clk) begin
    tile_headroom <= sts_headroom;
    hits          <= sts_bypass_hits;
    lookup_cycles <= sts_hiz_cycles;
    done_half     <= sts_done_half;
    drop_instance <= sts_err_instance;
  end

  // Sums over the tiles
  always_comb begin
    start_sum      = '0;
    hit_sum        = '0;
    done_sum       = '0;
    first_instance = '0;
    for (int t = 0; t < 8; t++) begin
      start_sum = start_sum + {3'd0, test_start[t]};
      hit_sum   = hit_sum + {3'd0, hits[t]};
      done_sum[0] = done_sum[0] + {3'd0, done_valid[t] & !done_half[t]};
      done_sum[1] = done_sum[1] + {3'd0, done_valid[t] & done_half[t]};
    end
    for (int t = 7; t >= 0; t--) begin
      if (drop_valid[t]) begin
        first_instance = drop_instance[t];
      end
    end
  end

  // Largest round trip, as a tree
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      lookup_masked[t] = lookup_cycles[t] & {4{lookup_valid[t]}};
    end
    for (int p = 0; p < 4; p++) begin
      pair_max[p] = (lookup_masked[2 * p] > lookup_masked[2 * p + 1]) ? lookup_masked[2 * p] : lookup_masked[2 * p + 1];
    end
    for (int q = 0; q < 2; q++) begin
      quad_max[q] = (pair_max[2 * q] > pair_max[2 * q + 1]) ? pair_max[2 * q] : pair_max[2 * q + 1];
    end
    cycles_max = (quad_max[0] > quad_max[1]) ? quad_max[0] : quad_max[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_idle     <= 1'b0;
      test_starts    <= '0;
      bypass_hits    <= '0;
      hiz_valid      <= 1'b0;
      done_count     <= '0;
      instances_done <= '0;
      error_valid    <= 1'b0;
    end else begin
      tiles_idle     <= &idle;
      test_starts    <= start_sum;
      bypass_hits    <= hit_sum;
      hiz_valid      <= |lookup_valid;
      done_count     <= done_sum;
      instances_done <= done_sum[0] + done_sum[1];
      error_valid    <= |drop_valid;
    end
  end

  always_ff @(posedge clk) begin
    hiz_cycles     <= cycles_max;
    error_instance <= first_instance;
  end

endmodule
