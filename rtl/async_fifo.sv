// Asynchronous show-ahead FIFO between two clock domains. Entries are
// flip-flops, each loaded through its own clock gate, and the Gray-coded
// pointers cross through one sync_cell per bit. The read side presents the
// entry at its pointer through a mux that rd_valid qualifies. We assume that
// both resets are asserted together whenever either domain resets, so
// neither side ever has to recover from the other side being reset alone.
module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready,
  input  logic             scan_en
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR_WIDTH = DEPTH_LOG2 + 1;

  // Full when the two top Gray bits differ and the rest match
  localparam logic [PTR_WIDTH-1:0] FULL_XOR = PTR_WIDTH'(3) << (PTR_WIDTH - 2);

  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // Write pointer
  logic                 wr_fire;
  logic [PTR_WIDTH-1:0] wr_bin;
  logic [PTR_WIDTH-1:0] wr_bin_next;
  logic [PTR_WIDTH-1:0] wr_gray;
  logic [PTR_WIDTH-1:0] wr_gray_next;
  logic [PTR_WIDTH-1:0] rd_gray_at_wr;

  assign wr_fire = wr_valid & wr_ready;
  assign wr_bin_next = wr_bin + PTR_WIDTH'(wr_fire);
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
      wr_ready <= 1'b0;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_gray_next;
      wr_ready <= wr_gray_next != (rd_gray_at_wr ^ FULL_XOR);
    end
  end

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_load;
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    assign entry_load = wr_fire && (wr_bin[DEPTH_LOG2-1:0] == DEPTH_LOG2'(i));

    clock_gate u_gate (
      .clk        (wr_clk),
      .enable     (entry_load),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= wr_data;

    assign entry[i] = stored;
  end

  // Read pointer
  logic                 rd_fire;
  logic [PTR_WIDTH-1:0] rd_bin;
  logic [PTR_WIDTH-1:0] rd_bin_next;
  logic [PTR_WIDTH-1:0] rd_gray;
  logic [PTR_WIDTH-1:0] rd_gray_next;
  logic [PTR_WIDTH-1:0] wr_gray_at_rd;

  assign rd_fire = rd_valid & rd_ready;
  assign rd_bin_next = rd_bin + PTR_WIDTH'(rd_fire);
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_gray_next;
      rd_valid <= rd_gray_next != wr_gray_at_rd;
    end
  end

  // Entry mux, a crossing qualified by rd_valid
  assign rd_data = entry[rd_bin[DEPTH_LOG2-1:0]];

  // Pointer synchronizers
  for (genvar b = 0; b < PTR_WIDTH; b++) begin : g_sync
    sync_cell u_wr_to_rd (
      .clk  (rd_clk),
      .rst_n(rd_rst_n),
      .d    (wr_gray[b]),
      .q    (wr_gray_at_rd[b])
    );

    sync_cell u_rd_to_wr (
      .clk  (wr_clk),
      .rst_n(wr_rst_n),
      .d    (rd_gray[b]),
      .q    (rd_gray_at_wr[b])
    );
  end

endmodule
