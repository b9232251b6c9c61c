// Kratie-CCU top: eight traversal tiles along a central spine.
// The feeder deals instance roots to the tiles, which read node records from
// the four staging banks and Hi-Z quads from the four Hi-Z banks through
// fixed five-edge round trips. The AXI master fills the staging banks, the
// depth unit writes the Hi-Z banks, and survivors drain through two queues to
// the launcher. APB reaches the core registers from pclk by a handshake.
module kratie_ccu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,

  input  logic         gfe_valid,
  output logic         gfe_ready,
  input  logic [127:0] gfe_data,

  input  logic         dpu_valid,
  output logic         dpu_ready,
  input  logic [9:0]   dpu_addr,
  input  logic [63:0]  dpu_data,

  input  logic         axi_aresetn,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [3:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [3:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  output logic         lch_valid,
  output logic [127:0] lch_data,
  input  logic         lch_credit,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // Resets
  logic              power_on;
  logic              axi_in_reset;
  logic              core_rst_n;
  logic [7:0]        tile_rst_n;
  logic              axi_drained;

  // Tile ports
  logic [7:0]        nrq_valid;
  logic [7:0][9:0]   nrq_index;
  logic [7:0]        nrs_valid;
  logic [7:0][127:0] nrs_data;
  logic [7:0]        hrq_valid;
  logic [7:0][9:0]   hrq_addr;
  logic [7:0]        hrs_valid;
  logic [7:0][63:0]  hrs_data;
  logic [7:0]        ctx_valid;
  logic [80:0]       ctx_data;
  logic [7:0]        ctx_ready;
  logic [7:0]        srv_valid;
  logic [7:0][63:0]  srv_data;
  logic [7:0]        srv_credit;
  logic [7:0]        cfg_valid;
  logic [7:0][9:0]   cfg_addr;
  logic [7:0][31:0]  cfg_data;
  logic [7:0]        cfg_hiz_enable;
  logic [7:0][4:0]   cfg_depth_shift;
  logic [7:0][5:0]   sts_headroom;
  logic [7:0]        sts_idle;
  logic [7:0]        sts_test_start;
  logic [7:0][2:0]   sts_bypass_hits;
  logic [7:0]        sts_hiz_valid;
  logic [7:0][3:0]   sts_hiz_cycles;
  logic [7:0]        sts_done_valid;
  logic [7:0]        sts_done_half;
  logic [7:0]        sts_err_valid;
  logic [7:0][15:0]  sts_err_instance;

  // Tile status
  logic [7:0]        tile_ready;
  logic [7:0][5:0]   tile_headroom;
  logic              tiles_idle;
  logic [3:0]        test_starts;
  logic [5:0]        bypass_hits;
  logic              hiz_valid;
  logic [3:0]        hiz_cycles;
  logic [1:0][3:0]   done_count;
  logic [3:0]        instances_done;
  logic              child_drop;
  logic [15:0]       child_drop_instance;

  // Loads
  logic              load_start;
  logic              load_half;
  logic [34:0]       load_address;
  logic [7:0]        load_pair;
  logic [7:0]        load_beats_minus_one;
  logic              load_done;
  logic              fill_valid;
  logic              fill_odd_pair;
  logic [7:0]        fill_word;
  logic [255:0]      fill_data;
  logic              fill_grant;
  logic              axi_response_error;
  logic [34:0]       axi_beat_address;
  logic [3:0]        axi_burst_length;

  // Banks
  logic [3:0]        stage_enable;
  logic [3:0]        stage_write;
  logic [3:0][7:0]   stage_address;
  logic [3:0][127:0] stage_write_data;
  logic [3:0][127:0] stage_read_data;
  logic [3:0]        hiz_enable_bank;
  logic [3:0]        hiz_write;
  logic [3:0][7:0]   hiz_address;
  logic [3:0][63:0]  hiz_write_data;
  logic [3:0][63:0]  hiz_read_data;
  logic [1:0]        queue_enable;
  logic [1:0]        queue_write;
  logic [1:0][7:0]   queue_address;
  logic [1:0][63:0]  queue_write_data;
  logic [1:0][63:0]  queue_read_data;

  // Registers and status
  logic              run;
  logic              hiz_enable;
  logic [4:0]        depth_shift;
  logic              cfg_write;
  logic [9:0]        cfg_address;
  logic [31:0]       cfg_write_data;
  logic              feeder_idle;
  logic              survivor_idle;
  logic [1:0]        half_loading;
  logic              dpu_busy;
  logic              queues_empty;
  logic [3:0]        launcher_credits;
  logic [1:0]        records_written;
  logic              bad_descriptor;

  // APB handshake
  logic              request;
  logic              request_write;
  logic [9:0]        request_address;
  logic [31:0]       request_data;
  logic              acknowledge;
  logic [31:0]       response_data;
  logic              response_error;

  // Resets
  ccu_reset_ctrl u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .axi_aresetn    (axi_aresetn),
    .axi_drained    (axi_drained),
    .power_on       (power_on),
    .axi_in_reset   (axi_in_reset),
    .core_rst_n     (core_rst_n),
    .tile_rst_n     (tile_rst_n)
  );

  // Descriptors and root dealing
  ccu_feeder u_feeder (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .run                  (run),
    .gfe_valid            (gfe_valid),
    .gfe_ready            (gfe_ready),
    .gfe_kind             (gfe_data[127:126]),
    .gfe_fields           (gfe_data[80:0]),
    .tile_ready           (tile_ready),
    .tile_headroom        (tile_headroom),
    .done_count           (done_count),
    .ctx_valid            (ctx_valid),
    .ctx_data             (ctx_data),
    .load_start           (load_start),
    .load_half            (load_half),
    .load_address         (load_address),
    .load_pair            (load_pair),
    .load_beats_minus_one (load_beats_minus_one),
    .load_done            (load_done),
    .bad_descriptor       (bad_descriptor),
    .half_loading         (half_loading),
    .idle                 (feeder_idle)
  );

  // L2 reads
  ccu_axi_rd u_axi (
    .clk                  (clk),
    .axi_in_reset         (axi_in_reset),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .load_start           (load_start),
    .load_half            (load_half),
    .load_address         (load_address),
    .load_pair            (load_pair),
    .load_beats_minus_one (load_beats_minus_one),
    .load_done            (load_done),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_araddr           (axi_beat_address),
    .axi_arlen            (axi_burst_length),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .axi_rlast            (axi_rlast),
    .fill_valid           (fill_valid),
    .fill_odd_pair        (fill_odd_pair),
    .fill_word            (fill_word),
    .fill_data            (fill_data),
    .fill_grant           (fill_grant),
    .response_error       (axi_response_error),
    .drained              (axi_drained)
  );

  // Fixed AR fields
  assign axi_araddr  = {axi_beat_address, 5'd0};
  assign axi_arlen   = {4'd0, axi_burst_length};
  assign axi_arid    = 4'd0;
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'd1;

  // Node staging buffer
  ccu_node_xbar u_node_xbar (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .request_valid   (nrq_valid),
    .request_index   (nrq_index),
    .response_valid  (nrs_valid),
    .response_data   (nrs_data),
    .fill_valid      (fill_valid),
    .fill_odd_pair   (fill_odd_pair),
    .fill_word       (fill_word),
    .fill_data       (fill_data),
    .fill_grant      (fill_grant),
    .bank_enable     (stage_enable),
    .bank_write      (stage_write),
    .bank_address    (stage_address),
    .bank_write_data (stage_write_data),
    .bank_read_data  (stage_read_data)
  );

  for (genvar b = 0; b < 4; b++) begin : g_stage
    ccu_sram_256x128 u_bank (
      .clk        (clk),
      .enable     (stage_enable[b]),
      .write      (stage_write[b]),
      .address    (stage_address[b]),
      .write_data (stage_write_data[b]),
      .read_data  (stage_read_data[b])
    );
  end

  // Hi-Z buffer
  ccu_hiz_xbar u_hiz_xbar (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .request_valid   (hrq_valid),
    .request_addr    (hrq_addr),
    .response_valid  (hrs_valid),
    .response_data   (hrs_data),
    .dpu_valid       (dpu_valid),
    .dpu_ready       (dpu_ready),
    .dpu_addr        (dpu_addr),
    .dpu_data        (dpu_data),
    .write_waiting   (dpu_busy),
    .bank_enable     (hiz_enable_bank),
    .bank_write      (hiz_write),
    .bank_address    (hiz_address),
    .bank_write_data (hiz_write_data),
    .bank_read_data  (hiz_read_data)
  );

  for (genvar b = 0; b < 4; b++) begin : g_hiz
    ccu_sram_256x64 u_bank (
      .clk        (clk),
      .enable     (hiz_enable_bank[b]),
      .write      (hiz_write[b]),
      .address    (hiz_address[b]),
      .write_data (hiz_write_data[b]),
      .read_data  (hiz_read_data[b])
    );
  end

  // Survivor queues and launcher
  ccu_survivor u_survivor (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .power_on         (power_on),
    .scan_en          (scan_en),
    .record_valid     (srv_valid),
    .record_data      (srv_data),
    .record_credit    (srv_credit),
    .queue_enable     (queue_enable),
    .queue_write      (queue_write),
    .queue_address    (queue_address),
    .queue_write_data (queue_write_data),
    .queue_read_data  (queue_read_data),
    .lch_valid        (lch_valid),
    .lch_data         (lch_data),
    .lch_credit       (lch_credit),
    .launcher_credits (launcher_credits),
    .records_written  (records_written),
    .queues_empty     (queues_empty),
    .idle             (survivor_idle)
  );

  for (genvar q = 0; q < 2; q++) begin : g_queue
    ccu_sram_256x64 u_bank (
      .clk        (clk),
      .enable     (queue_enable[q]),
      .write      (queue_write[q]),
      .address    (queue_address[q]),
      .write_data (queue_write_data[q]),
      .read_data  (queue_read_data[q])
    );
  end

  // Tile status
  ccu_tile_status u_status (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ctx_ready        (ctx_ready),
    .sts_headroom     (sts_headroom),
    .sts_idle         (sts_idle),
    .sts_test_start   (sts_test_start),
    .sts_bypass_hits  (sts_bypass_hits),
    .sts_hiz_valid    (sts_hiz_valid),
    .sts_hiz_cycles   (sts_hiz_cycles),
    .sts_done_valid   (sts_done_valid),
    .sts_done_half    (sts_done_half),
    .sts_err_valid    (sts_err_valid),
    .sts_err_instance (sts_err_instance),
    .tile_ready       (tile_ready),
    .tile_headroom    (tile_headroom),
    .tiles_idle       (tiles_idle),
    .test_starts      (test_starts),
    .bypass_hits      (bypass_hits),
    .hiz_valid        (hiz_valid),
    .hiz_cycles       (hiz_cycles),
    .done_count       (done_count),
    .instances_done   (instances_done),
    .error_valid      (child_drop),
    .error_instance   (child_drop_instance)
  );

  // APB
  ccu_apb_slave u_apb_slave (
    .pclk            (pclk),
    .presetn         (presetn),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_rst_n      (core_rst_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  ccu_apb_regs u_apb_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .acknowledge         (acknowledge),
    .response_data       (response_data),
    .response_error      (response_error),
    .run                 (run),
    .hiz_enable          (hiz_enable),
    .depth_shift         (depth_shift),
    .cfg_write           (cfg_write),
    .cfg_address         (cfg_address),
    .cfg_data            (cfg_write_data),
    .feeder_idle         (feeder_idle),
    .tiles_idle          (tiles_idle),
    .survivor_idle       (survivor_idle),
    .half_loading        (half_loading),
    .dpu_busy            (dpu_busy),
    .queues_empty        (queues_empty),
    .launcher_credits    (launcher_credits),
    .child_drop          (child_drop),
    .child_drop_instance (child_drop_instance),
    .axi_response_error  (axi_response_error),
    .bad_descriptor      (bad_descriptor),
    .test_starts         (test_starts),
    .bypass_hits         (bypass_hits),
    .hiz_valid           (hiz_valid),
    .hiz_cycles          (hiz_cycles),
    .instances_done      (instances_done),
    .records_written     (records_written)
  );

  // Configuration along the spine
  ccu_cfg_bcast u_cfg (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .write_valid     (cfg_write),
    .write_address   (cfg_address),
    .write_data      (cfg_write_data),
    .hiz_enable      (hiz_enable),
    .depth_shift     (depth_shift),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .cfg_hiz_enable  (cfg_hiz_enable),
    .cfg_depth_shift (cfg_depth_shift)
  );

  // Tiles
  for (genvar t = 0; t < 8; t++) begin : g_tile
    ccu_tile u_tile (
      .clk              (clk),
      .rst_n            (tile_rst_n[t]),
      .scan_en          (scan_en),
      .scan_in          (scan_in[4 * t +: 4]),
      .scan_out         (scan_out[4 * t +: 4]),
      .tile_id          (3'(t)),
      .nrq_valid        (nrq_valid[t]),
      .nrq_index        (nrq_index[t]),
      .nrs_valid        (nrs_valid[t]),
      .nrs_data         (nrs_data[t]),
      .hrq_valid        (hrq_valid[t]),
      .hrq_addr         (hrq_addr[t]),
      .hrs_valid        (hrs_valid[t]),
      .hrs_data         (hrs_data[t]),
      .ctx_valid        (ctx_valid[t]),
      .ctx_data         (ctx_data),
      .ctx_ready        (ctx_ready[t]),
      .srv_valid        (srv_valid[t]),
      .srv_data         (srv_data[t]),
      .srv_credit       (srv_credit[t]),
      .cfg_valid        (cfg_valid[t]),
      .cfg_addr         (cfg_addr[t]),
      .cfg_data         (cfg_data[t]),
      .cfg_hiz_enable   (cfg_hiz_enable[t]),
      .cfg_depth_shift  (cfg_depth_shift[t]),
      .sts_headroom     (sts_headroom[t]),
      .sts_idle         (sts_idle[t]),
      .sts_test_start   (sts_test_start[t]),
      .sts_bypass_hits  (sts_bypass_hits[t]),
      .sts_hiz_valid    (sts_hiz_valid[t]),
      .sts_hiz_cycles   (sts_hiz_cycles[t]),
      .sts_done_valid   (sts_done_valid[t]),
      .sts_done_half    (sts_done_half[t]),
      .sts_err_valid    (sts_err_valid[t]),
      .sts_err_instance (sts_err_instance[t])
    );
  end

  // The flow stitches the top's own chains onto these later
  assign scan_out[35:32] = 4'd0;

endmodule
