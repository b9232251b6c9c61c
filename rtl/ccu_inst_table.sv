// Instance slots: id, translation, scale and root half, one gated bank each
module ccu_inst_table (
  input  logic                  clk,
  input  logic                  scan_en,

  input  logic                  write_en,
  input  logic [1:0]            write_slot,
  input  logic [15:0]           write_id,
  input  logic [2:0][15:0]      write_translation,
  input  logic [2:0]            write_scale,
  input  logic                  write_half,

  input  logic [1:0]            world_slot,
  output logic [2:0][15:0]      world_translation,
  output logic [2:0]            world_scale,

  input  logic [1:0]            decision_slot,
  output logic [15:0]           decision_id,
  output logic                  decision_half
);

  logic [3:0][15:0]       instance_id;
  logic [3:0][2:0][15:0]  translation;
  logic [3:0][2:0]        scale;
  logic [3:0]             half;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic            slot_clk;
    logic [15:0]     id_q;
    logic [2:0][15:0] translation_q;
    logic [2:0]      scale_q;
    logic            half_q;

    ccu_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_en && write_slot == 2'(slot)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      id_q <= write_id;
      translation_q <= write_translation;
      scale_q <= write_scale;
      half_q <= write_half;
    end

    assign instance_id[slot] = id_q;
    assign translation[slot] = translation_q;
    assign scale[slot] = scale_q;
    assign half[slot] = half_q;
  end

  assign world_translation = translation[world_slot];
  assign world_scale = scale[world_slot];
  assign decision_id = instance_id[decision_slot];
  assign decision_half = half[decision_slot];

endmodule
