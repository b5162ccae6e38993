// s_axis slave. Beats cross from port_clk to ring_clk through a FIFO. A ring
// reset clears the FIFO but not the MAC, so the rest of a packet that was
// entering is taken and dropped up to its tlast once the FIFO is back.
module seg_ingress (
  input  logic        port_clk,
  input  logic        port_rst_n,
  input  logic        mac_rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [4:0]  s_axis_tdest,
  input  logic [1:0]  s_axis_tuser,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        ig_valid,
  output logic [63:0] ig_data,
  output logic [7:0]  ig_keep,
  output logic        ig_last,
  output logic [4:0]  ig_dest,
  output logic [1:0]  ig_class,
  input  logic        ig_ready
);

  localparam int BEAT_WIDTH = 64 + 8 + 1 + 5 + 2;

  logic [BEAT_WIDTH-1:0] port_beat;
  logic [BEAT_WIDTH-1:0] ring_beat;

  assign port_beat = {s_axis_tuser, s_axis_tdest, s_axis_tlast, s_axis_tkeep, s_axis_tdata};

  // Packet state seen by the MAC, kept across a ring reset
  logic fifo_ready;
  logic fifo_up;
  logic in_packet;
  logic discard;
  logic beat_taken;

  assign s_axis_tready = discard ? fifo_up : fifo_ready;
  assign beat_taken = s_axis_tvalid && s_axis_tready;

  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n)
      fifo_up <= 1'b0;
    else
      fifo_up <= 1'b1;
  end

  always_ff @(posedge port_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      in_packet <= 1'b0;
      discard <= 1'b0;
    end else begin
      if (beat_taken)
        in_packet <= !s_axis_tlast;

      if (!fifo_up && in_packet)
        discard <= 1'b1;
      else if (beat_taken && s_axis_tlast)
        discard <= 1'b0;
    end
  end

  // tready is the FIFO's registered wr_ready, low in reset and while full
  async_fifo #(
    .WIDTH     (BEAT_WIDTH),
    .DEPTH_LOG2(3)
  ) u_fifo (
    .wr_clk  (port_clk),
    .wr_rst_n(port_rst_n),
    .wr_valid(s_axis_tvalid && !discard),
    .wr_data (port_beat),
    .wr_ready(fifo_ready),
    .rd_clk  (clk),
    .rd_rst_n(rst_n),
    .rd_valid(ig_valid),
    .rd_data (ring_beat),
    .rd_ready(ig_ready),
    .scan_en (scan_en)
  );

  assign {ig_class, ig_dest, ig_last, ig_keep, ig_data} = ring_beat;

endmodule
