// Tile testbench at a chosen CTX_ENTRIES, set with -GENTRIES=N
`timescale 1ns/1ps

module ccu_tile_entries_tb #(
  parameter int ENTRIES = 32
);

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic [2:0]   tile_id;
  logic         nrq_valid;
  logic [9:0]   nrq_index;
  logic         nrs_valid;
  logic [127:0] nrs_data;
  logic         hrq_valid;
  logic [9:0]   hrq_addr;
  logic         hrs_valid;
  logic [63:0]  hrs_data;
  logic         ctx_valid;
  logic [80:0]  ctx_data;
  logic         ctx_ready;
  logic         srv_valid;
  logic [63:0]  srv_data;
  logic         srv_credit;
  logic         cfg_valid;
  logic [9:0]   cfg_addr;
  logic [31:0]  cfg_data;
  logic         cfg_hiz_enable;
  logic [4:0]   cfg_depth_shift;
  logic [5:0]   sts_headroom;
  logic         sts_idle;
  logic         sts_test_start;
  logic [2:0]   sts_bypass_hits;
  logic         sts_hiz_valid;
  logic [3:0]   sts_hiz_cycles;
  logic         sts_done_valid;
  logic         sts_done_half;
  logic         sts_err_valid;
  logic [15:0]  sts_err_instance;

  ccu_tile #(
    .CTX_ENTRIES (ENTRIES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .tile_id          (tile_id),
    .nrq_valid        (nrq_valid),
    .nrq_index        (nrq_index),
    .nrs_valid        (nrs_valid),
    .nrs_data         (nrs_data),
    .hrq_valid        (hrq_valid),
    .hrq_addr         (hrq_addr),
    .hrs_valid        (hrs_valid),
    .hrs_data         (hrs_data),
    .ctx_valid        (ctx_valid),
    .ctx_data         (ctx_data),
    .ctx_ready        (ctx_ready),
    .srv_valid        (srv_valid),
    .srv_data         (srv_data),
    .srv_credit       (srv_credit),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .cfg_hiz_enable   (cfg_hiz_enable),
    .cfg_depth_shift  (cfg_depth_shift),
    .sts_headroom     (sts_headroom),
    .sts_idle         (sts_idle),
    .sts_test_start   (sts_test_start),
    .sts_bypass_hits  (sts_bypass_hits),
    .sts_hiz_valid    (sts_hiz_valid),
    .sts_hiz_cycles   (sts_hiz_cycles),
    .sts_done_valid   (sts_done_valid),
    .sts_done_half    (sts_done_half),
    .sts_err_valid    (sts_err_valid),
    .sts_err_instance (sts_err_instance)
  );

  ccu_tile_env #(
    .ENTRIES      (ENTRIES),
    .DEFAULT_TEST ("r1_full_trees")
  ) env (.*);

endmodule
