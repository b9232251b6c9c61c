// Context register file of the traversal tile.
// Each entry is two clock-gated groups of flops, the head (node and siblings
// left) and the body, so write port 0 can shorten a run by writing the head
// alone. Every read port sees a same-cycle write to its entry through a
// bypass, with write port 1 taking precedence over write port 0. A read port
// returns only the fields in its mask, and bits that no port reads are not
// stored.
module ccu_ctx_rf #(
  parameter  int ENTRIES     = 32,
  parameter  int WIDTH       = 48,
  parameter  int HEAD_WIDTH  = 12,
  parameter  int READ_PORTS  = 4,
  parameter  logic [READ_PORTS-1:0][WIDTH-1:0] READ_FIELDS = '1,
  localparam int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                                    clk,
  input  logic                                    scan_en,

  input  logic                                    wr0_en,
  input  logic                                    wr0_head_only,
  input  logic [INDEX_WIDTH-1:0]                  wr0_addr,
  input  logic [WIDTH-1:0]                        wr0_data,

  input  logic                                    wr1_en,
  input  logic [INDEX_WIDTH-1:0]                  wr1_addr,
  input  logic [WIDTH-1:0]                        wr1_data,

  input  logic [READ_PORTS-1:0]                   rd_en,
  input  logic [READ_PORTS-1:0][INDEX_WIDTH-1:0]  rd_addr,
  output logic [READ_PORTS-1:0][WIDTH-1:0]        rd_data,
  output logic [READ_PORTS-1:0]                   rd_bypass
);

  localparam logic [WIDTH-1:0] STORED = stored_fields();

  function automatic logic [WIDTH-1:0] stored_fields();
    logic [WIDTH-1:0] fields;
    fields = '0;
    for (int port = 0; port < READ_PORTS; port++) begin
      fields = fields | READ_FIELDS[port];
    end
    return fields;
  endfunction

  logic [ENTRIES-1:0][WIDTH-1:0] entry;
  logic [ENTRIES-1:0]            select0;
  logic [ENTRIES-1:0]            select1;

  // write decode
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic                          head_enable;
    logic                          body_enable;
    logic                          head_clk;
    logic                          body_clk;
    logic [HEAD_WIDTH-1:0]         head_q;
    logic [WIDTH-HEAD_WIDTH-1:0]   body_q;

    assign select0[index] = wr0_en && wr0_addr == INDEX_WIDTH'(index);
    assign select1[index] = wr1_en && wr1_addr == INDEX_WIDTH'(index);
    assign head_enable = select0[index] | select1[index];
    assign body_enable = (select0[index] & ~wr0_head_only) | select1[index];

    ccu_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_enable),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    ccu_clock_gate u_body_gate (
      .clk       (clk),
      .enable    (body_enable),
      .scan_en   (scan_en),
      .gated_clk (body_clk)
    );

    always_ff @(posedge head_clk) begin
      head_q <= select1[index] ? wr1_data[HEAD_WIDTH-1:0] : wr0_data[HEAD_WIDTH-1:0];
    end

    always_ff @(posedge body_clk) begin
      body_q <= select1[index] ? wr1_data[WIDTH-1:HEAD_WIDTH] : wr0_data[WIDTH-1:HEAD_WIDTH];
    end

    assign entry[index] = {body_q, head_q} & STORED;
  end

  // read ports
  for (genvar port = 0; port < READ_PORTS; port++) begin : g_read
    logic [ENTRIES-1:0] pick;
    logic [WIDTH-1:0]   stored;
    logic               hit0;
    logic               hit1;

    for (genvar index = 0; index < ENTRIES; index++) begin : g_pick
      assign pick[index] = rd_addr[port] == INDEX_WIDTH'(index);
    end

    // One-hot AND-OR rather than an index, so the tree stays balanced and
    // shares one decoder across all bits of the port.
    always_comb begin
      stored = '0;
      for (int index = 0; index < ENTRIES; index++) begin
        stored = stored | ({WIDTH{pick[index]}} & entry[index]);
      end
    end

    assign hit0 = wr0_en && wr0_addr == rd_addr[port];
    assign hit1 = wr1_en && wr1_addr == rd_addr[port];

    always_comb begin
      if (hit1) begin
        rd_data[port] = wr1_data & READ_FIELDS[port];
      end else if (hit0 && !wr0_head_only) begin
        rd_data[port] = wr0_data & READ_FIELDS[port];
      end else if (hit0) begin
        rd_data[port] = {stored[WIDTH-1:HEAD_WIDTH], wr0_data[HEAD_WIDTH-1:0]} & READ_FIELDS[port];
      end else begin
        rd_data[port] = stored & READ_FIELDS[port];
      end
    end

    assign rd_bypass[port] = rd_en[port] & (hit0 | hit1);
  end

endmodule
