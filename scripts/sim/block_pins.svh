// Every pin of the block, idle until the bench drives it, the block itself
// and its clocks. The bench sets RING_PERIOD, RX_PERIOD, RX_PHASE and
// PORT_PERIOD first, and drives ahb_hready.

  // Clocks and resets
  logic         ring_clk;
  logic         hclk;
  logic         rx_clk;
  logic         port_clk;
  logic         scan_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         hrst_n = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic         port_rst_n = 1'b0;

  // Ring
  logic [127:0] rx_data = '0;
  logic         rx_start;
  logic [127:0] tx_data;
  logic         tx_start;

  // AXI4-Stream
  logic [63:0]  s_axis_tdata = '0;
  logic [7:0]   s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [4:0]   s_axis_tdest = '0;
  logic [1:0]   s_axis_tuser = '0;
  logic [63:0]  m_axis_tdata;
  logic [7:0]   m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [4:0]   m_axis_tid;
  logic [2:0]   m_axis_tuser;

  // AHB-Lite
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  // Test
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  kayagum_sar dut (.*);

  bench_clocks #(
    .RING_PERIOD(RING_PERIOD),
    .RX_PERIOD  (RX_PERIOD),
    .RX_PHASE   (RX_PHASE),
    .PORT_PERIOD(PORT_PERIOD)
  ) clocks (
    .ring_clk(ring_clk),
    .hclk    (hclk),
    .rx_clk  (rx_clk),
    .port_clk(port_clk),
    .rx_start(rx_start)
  );
