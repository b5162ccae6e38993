// Clock roots and reset synchronizers for the four domains
module clock_reset (
  input  logic ring_clk,
  input  logic hclk,
  input  logic rx_clk,
  input  logic port_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic ring_rst_n,
  input  logic hrst_n,
  input  logic rx_rst_n,
  input  logic port_rst_n,
  output logic clk_ring,
  output logic clk_h,
  output logic clk_rx,
  output logic clk_port,
  output logic rst_ring_n,
  output logic rst_h_n,
  output logic rst_h_ring_n,
  output logic rst_rx_n,
  output logic rst_ring_rx_n,
  output logic rst_port_n,
  output logic rst_port_x_n,
  output logic rst_ring_port_n
);

  // Clock roots
  clock_mux u_ring_clk_mux (
    .func_clk (ring_clk),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk      (clk_ring)
  );

  clock_mux u_hclk_mux (
    .func_clk (hclk),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk      (clk_h)
  );

  clock_mux u_rx_clk_mux (
    .func_clk (rx_clk),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk      (clk_rx)
  );

  clock_mux u_port_clk_mux (
    .func_clk (port_clk),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk      (clk_port)
  );

  // Crossing resets: both sides go down when either domain does
  logic rx_ring_rst_n;
  logic port_ring_rst_n;

  assign rx_ring_rst_n = rx_rst_n & ring_rst_n;
  assign port_ring_rst_n = port_rst_n & ring_rst_n;

  reset_sync u_ring_rst (
    .clk      (clk_ring),
    .rst_in_n (ring_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_ring_n)
  );

  reset_sync u_h_rst (
    .clk      (clk_h),
    .rst_in_n (hrst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_h_n)
  );

  reset_sync u_h_ring_rst (
    .clk      (clk_h),
    .rst_in_n (ring_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_h_ring_n)
  );

  reset_sync u_rx_rst (
    .clk      (clk_rx),
    .rst_in_n (rx_ring_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_rx_n)
  );

  reset_sync u_ring_rx_rst (
    .clk      (clk_ring),
    .rst_in_n (rx_ring_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_ring_rx_n)
  );

  reset_sync u_port_rst (
    .clk      (clk_port),
    .rst_in_n (port_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_port_n)
  );

  reset_sync u_port_x_rst (
    .clk      (clk_port),
    .rst_in_n (port_ring_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_port_x_n)
  );

  reset_sync u_ring_port_rst (
    .clk      (clk_ring),
    .rst_in_n (port_ring_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_ring_port_n)
  );

endmodule
