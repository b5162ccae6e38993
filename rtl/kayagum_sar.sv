// Kayagum-SAR slotted-ring segmentation and reassembly node
module kayagum_sar #(
  parameter int NUM_DEST = 32
) (
  // Ring receive
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [127:0] rx_data,
  input  logic         rx_start,

  // Ring transmit
  output logic [127:0] tx_data,
  output logic         tx_start,

  // Clocks and resets by the inner corner
  input  logic         ring_clk,
  input  logic         hclk,
  input  logic         scan_clk,
  input  logic         ring_rst_n,
  input  logic         hrst_n,

  // Packet port
  input  logic         port_clk,
  input  logic         port_rst_n,

  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [4:0]   s_axis_tdest,
  input  logic [1:0]   s_axis_tuser,

  output logic [63:0]  m_axis_tdata,
  output logic [7:0]   m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [4:0]   m_axis_tid,
  output logic [2:0]   m_axis_tuser,

  // Control
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // Test
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Clocks and resets
  logic clk_ring;
  logic clk_h;
  logic clk_rx;
  logic clk_port;
  logic rst_ring_n;
  logic rst_h_n;
  logic rst_h_ring_n;
  logic rst_rx_n;
  logic rst_ring_rx_n;
  logic rst_port_n;
  logic rst_port_x_n;
  logic rst_ring_port_n;

  clock_reset u_clock_reset (
    .ring_clk       (ring_clk),
    .hclk           (hclk),
    .rx_clk         (rx_clk),
    .port_clk       (port_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .ring_rst_n     (ring_rst_n),
    .hrst_n         (hrst_n),
    .rx_rst_n       (rx_rst_n),
    .port_rst_n     (port_rst_n),
    .clk_ring       (clk_ring),
    .clk_h          (clk_h),
    .clk_rx         (clk_rx),
    .clk_port       (clk_port),
    .rst_ring_n     (rst_ring_n),
    .rst_h_n        (rst_h_n),
    .rst_h_ring_n   (rst_h_ring_n),
    .rst_rx_n       (rst_rx_n),
    .rst_ring_rx_n  (rst_ring_rx_n),
    .rst_port_n     (rst_port_n),
    .rst_port_x_n   (rst_port_x_n),
    .rst_ring_port_n(rst_ring_port_n)
  );

  // Configuration, hclk registers read by ring_clk logic
  logic        cfg_enable;
  logic        cfg_master;
  logic [4:0]  cfg_node_id;
  logic [7:0]  cfg_quota;
  logic [3:0]  cfg_token_timeout;
  logic [15:0] cfg_sweep_interval;

  // Status and counters, ring_clk registers read by ahb_regs
  logic        st_locked;
  logic [3:0]  st_fill;
  logic        st_token_seen;
  logic [15:0] st_rotation_slots;
  logic [6:0]  cnt_index;
  logic [31:0] cnt_data;

  // Events counted by dest_counters
  logic        ev_sent;
  logic [4:0]  ev_sent_dest;
  logic        ev_returned;
  logic [4:0]  ev_returned_dest;
  logic        ev_crc_error;
  logic        ev_payload_crc_error;
  logic        ev_unclaimed;
  logic        ev_no_buffer;
  logic        ev_seq_drop;
  logic        ev_stale;
  logic        ev_cut;
  logic        ev_token_removed;
  logic        ev_token_regenerated;
  logic        ev_slip;
  logic        ev_ingress_drop;
  logic        ev_egress_drop;
  logic        ev_local;

  // Ring path: elastic buffer, classify, access
  logic [127:0] eb_data;
  logic         eb_start;
  logic         eb_live;

  logic [127:0] cl_data;
  logic         cl_start;
  logic [1:0]   cl_word;
  logic         cl_full;
  logic         cl_token;
  logic         cl_monitor;
  logic         cl_crc_ok;
  logic         cl_local;
  logic         cl_returned;
  logic [4:0]   cl_src;
  logic [4:0]   cl_dst;

  logic         ins_valid;
  logic [511:0] ins_data;
  logic [4:0]   ins_dest;
  logic         ins_take;

  logic         rm_valid;
  logic         rm_start;
  logic [127:0] rm_data;

  ring_rx_buffer u_ring_rx_buffer (
    .rx_clk     (clk_rx),
    .rx_rst_n   (rst_rx_n),
    .rx_data    (rx_data),
    .rx_start   (rx_start),
    .clk        (clk_ring),
    .rst_n      (rst_ring_rx_n),
    .frame_rst_n(rst_ring_n),
    .scan_en    (scan_en),
    .eb_data    (eb_data),
    .eb_start   (eb_start),
    .eb_live    (eb_live),
    .st_locked  (st_locked),
    .st_fill    (st_fill),
    .ev_slip    (ev_slip)
  );

  slot_classify u_slot_classify (
    .clk        (clk_ring),
    .rst_n      (rst_ring_n),
    .cfg_node_id(cfg_node_id),
    .eb_data    (eb_data),
    .eb_start   (eb_start),
    .eb_live    (eb_live),
    .cl_data    (cl_data),
    .cl_start   (cl_start),
    .cl_word    (cl_word),
    .cl_full    (cl_full),
    .cl_token   (cl_token),
    .cl_monitor (cl_monitor),
    .cl_crc_ok  (cl_crc_ok),
    .cl_local   (cl_local),
    .cl_returned(cl_returned),
    .cl_src     (cl_src),
    .cl_dst     (cl_dst)
  );

  slot_access u_slot_access (
    .clk                 (clk_ring),
    .rst_n               (rst_ring_n),
    .scan_en             (scan_en),
    .cfg_enable          (cfg_enable),
    .cfg_master          (cfg_master),
    .cfg_quota           (cfg_quota),
    .cfg_token_timeout   (cfg_token_timeout),
    .cl_data             (cl_data),
    .cl_start            (cl_start),
    .cl_word             (cl_word),
    .cl_full             (cl_full),
    .cl_token            (cl_token),
    .cl_monitor          (cl_monitor),
    .cl_crc_ok           (cl_crc_ok),
    .cl_local            (cl_local),
    .cl_returned         (cl_returned),
    .cl_src              (cl_src),
    .cl_dst              (cl_dst),
    .ins_valid           (ins_valid),
    .ins_data            (ins_data),
    .ins_dest            (ins_dest),
    .ins_take            (ins_take),
    .tx_data             (tx_data),
    .tx_start            (tx_start),
    .rm_valid            (rm_valid),
    .rm_start            (rm_start),
    .rm_data             (rm_data),
    .st_token_seen       (st_token_seen),
    .st_rotation_slots   (st_rotation_slots),
    .ev_sent             (ev_sent),
    .ev_sent_dest        (ev_sent_dest),
    .ev_returned         (ev_returned),
    .ev_returned_dest    (ev_returned_dest),
    .ev_crc_error        (ev_crc_error),
    .ev_unclaimed        (ev_unclaimed),
    .ev_local            (ev_local),
    .ev_token_removed    (ev_token_removed),
    .ev_token_regenerated(ev_token_regenerated)
  );

  // Segmentation: ingress FIFO, cell writer, queues, staging
  logic        ig_valid;
  logic [63:0] ig_data;
  logic [7:0]  ig_keep;
  logic        ig_last;
  logic [4:0]  ig_dest;
  logic [1:0]  ig_class;
  logic        ig_ready;

  logic        seg_alloc_valid;
  logic [6:0]  seg_alloc_cell;
  logic        seg_alloc_take;
  logic        seq_req;
  logic [6:0]  seq_index;
  logic        seq_ack;
  logic [7:0]  seq_value;
  logic        enq_valid;
  logic [6:0]  enq_cell;
  logic [4:0]  enq_dest;
  logic        enq_ready;
  logic        q_valid;
  logic [6:0]  q_cell;
  logic [4:0]  q_dest;
  logic        q_take;
  logic        seg_free_valid;
  logic [6:0]  seg_free_cell;

  logic [3:0]   seg_wr_en;
  logic [8:0]   seg_wr_addr;
  logic [127:0] seg_wr_data;
  logic         seg_rd_en;
  logic [8:0]   seg_rd_addr;
  logic [127:0] seg_rd_data;
  logic         link_wr_en;
  logic [7:0]   link_wr_addr;
  logic [31:0]  link_wr_data;
  logic         link_rd_en;
  logic [7:0]   link_rd_addr;
  logic [31:0]  link_rd_data;

  seg_ingress u_seg_ingress (
    .port_clk     (clk_port),
    .port_rst_n   (rst_port_x_n),
    .mac_rst_n    (rst_port_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tkeep (s_axis_tkeep),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdest (s_axis_tdest),
    .s_axis_tuser (s_axis_tuser),
    .clk          (clk_ring),
    .rst_n        (rst_ring_port_n),
    .scan_en      (scan_en),
    .ig_valid     (ig_valid),
    .ig_data      (ig_data),
    .ig_keep      (ig_keep),
    .ig_last      (ig_last),
    .ig_dest      (ig_dest),
    .ig_class     (ig_class),
    .ig_ready     (ig_ready)
  );

  seg_writer u_seg_writer (
    .clk            (clk_ring),
    .rst_n          (rst_ring_n),
    .ingress_rst_n  (rst_ring_port_n),
    .scan_en        (scan_en),
    .cfg_node_id    (cfg_node_id),
    .ig_valid       (ig_valid),
    .ig_data        (ig_data),
    .ig_keep        (ig_keep),
    .ig_last        (ig_last),
    .ig_dest        (ig_dest),
    .ig_class       (ig_class),
    .ig_ready       (ig_ready),
    .alloc_valid    (seg_alloc_valid),
    .alloc_cell     (seg_alloc_cell),
    .alloc_take     (seg_alloc_take),
    .seq_req        (seq_req),
    .seq_index      (seq_index),
    .seq_ack        (seq_ack),
    .seq_value      (seq_value),
    .seg_wr_en      (seg_wr_en),
    .seg_wr_addr    (seg_wr_addr),
    .seg_wr_data    (seg_wr_data),
    .enq_valid      (enq_valid),
    .enq_cell       (enq_cell),
    .enq_dest       (enq_dest),
    .enq_ready      (enq_ready),
    .ev_ingress_drop(ev_ingress_drop)
  );

  seg_queues #(
    .NUM_DEST(NUM_DEST)
  ) u_seg_queues (
    .clk         (clk_ring),
    .rst_n       (rst_ring_n),
    .scan_en     (scan_en),
    .alloc_valid (seg_alloc_valid),
    .alloc_cell  (seg_alloc_cell),
    .alloc_take  (seg_alloc_take),
    .seq_req     (seq_req),
    .seq_index   (seq_index),
    .seq_ack     (seq_ack),
    .seq_value   (seq_value),
    .enq_valid   (enq_valid),
    .enq_cell    (enq_cell),
    .enq_dest    (enq_dest),
    .enq_ready   (enq_ready),
    .q_valid     (q_valid),
    .q_cell      (q_cell),
    .q_dest      (q_dest),
    .q_take      (q_take),
    .free_valid  (seg_free_valid),
    .free_cell   (seg_free_cell),
    .link_wr_en  (link_wr_en),
    .link_wr_addr(link_wr_addr),
    .link_wr_data(link_wr_data),
    .link_rd_en  (link_rd_en),
    .link_rd_addr(link_rd_addr),
    .link_rd_data(link_rd_data)
  );

  insert_stage u_insert_stage (
    .clk        (clk_ring),
    .rst_n      (rst_ring_n),
    .scan_en    (scan_en),
    .q_valid    (q_valid),
    .q_cell     (q_cell),
    .q_dest     (q_dest),
    .q_take     (q_take),
    .seg_rd_en  (seg_rd_en),
    .seg_rd_addr(seg_rd_addr),
    .seg_rd_data(seg_rd_data),
    .free_valid (seg_free_valid),
    .free_cell  (seg_free_cell),
    .ins_valid  (ins_valid),
    .ins_data   (ins_data),
    .ins_dest   (ins_dest),
    .ins_take   (ins_take)
  );

  // Reassembly: cell writer, contexts, egress
  logic         ras_alloc_valid;
  logic [6:0]   ras_alloc_cell;
  logic         ras_alloc_take;
  logic         cd_valid;
  logic         cd_has_cell;
  logic [6:0]   cd_cell;
  logic [4:0]   cd_src;
  logic [1:0]   cd_class;
  logic [7:0]   cd_seq;
  logic         cd_first;
  logic         cd_last;
  logic         cd_crc_ok;
  logic         out_valid;
  logic [6:0]   out_cell;
  logic         out_ready;
  logic         ras_free_valid;
  logic [6:0]   ras_free_cell;

  logic [3:0]   ras_wr_en;
  logic [8:0]   ras_wr_addr;
  logic [127:0] ras_wr_data;
  logic         ras_rd_en;
  logic [8:0]   ras_rd_addr;
  logic [127:0] ras_rd_data;
  logic         ctx_wr_en;
  logic [7:0]   ctx_wr_addr;
  logic [31:0]  ctx_wr_data;
  logic         ctx_rd_en;
  logic [7:0]   ctx_rd_addr;
  logic [31:0]  ctx_rd_data;

  ras_writer u_ras_writer (
    .clk                 (clk_ring),
    .rst_n               (rst_ring_n),
    .rm_valid            (rm_valid),
    .rm_start            (rm_start),
    .rm_data             (rm_data),
    .alloc_valid         (ras_alloc_valid),
    .alloc_cell          (ras_alloc_cell),
    .alloc_take          (ras_alloc_take),
    .ras_wr_en           (ras_wr_en),
    .ras_wr_addr         (ras_wr_addr),
    .ras_wr_data         (ras_wr_data),
    .cd_valid            (cd_valid),
    .cd_has_cell         (cd_has_cell),
    .cd_cell             (cd_cell),
    .cd_src              (cd_src),
    .cd_class            (cd_class),
    .cd_seq              (cd_seq),
    .cd_first            (cd_first),
    .cd_last             (cd_last),
    .cd_crc_ok           (cd_crc_ok),
    .ev_payload_crc_error(ev_payload_crc_error),
    .ev_no_buffer        (ev_no_buffer)
  );

  ras_context u_context (
    .clk               (clk_ring),
    .rst_n             (rst_ring_n),
    .scan_en           (scan_en),
    .cfg_sweep_interval(cfg_sweep_interval),
    .cd_valid          (cd_valid),
    .cd_has_cell       (cd_has_cell),
    .cd_cell           (cd_cell),
    .cd_src            (cd_src),
    .cd_class          (cd_class),
    .cd_seq            (cd_seq),
    .cd_first          (cd_first),
    .cd_last           (cd_last),
    .cd_crc_ok         (cd_crc_ok),
    .alloc_valid       (ras_alloc_valid),
    .alloc_cell        (ras_alloc_cell),
    .alloc_take        (ras_alloc_take),
    .out_valid         (out_valid),
    .out_cell          (out_cell),
    .out_ready         (out_ready),
    .free_valid        (ras_free_valid),
    .free_cell         (ras_free_cell),
    .ctx_wr_en         (ctx_wr_en),
    .ctx_wr_addr       (ctx_wr_addr),
    .ctx_wr_data       (ctx_wr_data),
    .ctx_rd_en         (ctx_rd_en),
    .ctx_rd_addr       (ctx_rd_addr),
    .ctx_rd_data       (ctx_rd_data),
    .ev_seq_drop       (ev_seq_drop),
    .ev_stale          (ev_stale),
    .ev_cut            (ev_cut)
  );

  ras_egress u_ras_egress (
    .clk            (clk_ring),
    .rst_n          (rst_ring_n),
    .fifo_rst_n     (rst_ring_port_n),
    .scan_en        (scan_en),
    .out_valid      (out_valid),
    .out_cell       (out_cell),
    .out_ready      (out_ready),
    .ras_rd_en      (ras_rd_en),
    .ras_rd_addr    (ras_rd_addr),
    .ras_rd_data    (ras_rd_data),
    .free_valid     (ras_free_valid),
    .free_cell      (ras_free_cell),
    .ev_egress_drop (ev_egress_drop),
    .port_clk       (clk_port),
    .port_rst_n     (rst_port_n),
    .port_fifo_rst_n(rst_port_x_n),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tid     (m_axis_tid),
    .m_axis_tuser   (m_axis_tuser)
  );

  // Counters and control
  dest_counters u_dest_counters (
    .clk                 (clk_ring),
    .rst_n               (rst_ring_n),
    .scan_en             (scan_en),
    .ev_sent             (ev_sent),
    .ev_sent_dest        (ev_sent_dest),
    .ev_returned         (ev_returned),
    .ev_returned_dest    (ev_returned_dest),
    .ev_crc_error        (ev_crc_error),
    .ev_payload_crc_error(ev_payload_crc_error),
    .ev_unclaimed        (ev_unclaimed),
    .ev_no_buffer        (ev_no_buffer),
    .ev_seq_drop         (ev_seq_drop),
    .ev_stale            (ev_stale),
    .ev_cut              (ev_cut),
    .ev_token_removed    (ev_token_removed),
    .ev_token_regenerated(ev_token_regenerated),
    .ev_slip             (ev_slip),
    .ev_ingress_drop     (ev_ingress_drop),
    .ev_egress_drop      (ev_egress_drop),
    .ev_local            (ev_local),
    .cnt_index           (cnt_index),
    .cnt_data            (cnt_data)
  );

  ahb_regs u_ahb_regs (
    .clk               (clk_h),
    .rst_n             (rst_h_n),
    .ring_rst_n        (rst_h_ring_n),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .cfg_enable        (cfg_enable),
    .cfg_master        (cfg_master),
    .cfg_node_id       (cfg_node_id),
    .cfg_quota         (cfg_quota),
    .cfg_token_timeout (cfg_token_timeout),
    .cfg_sweep_interval(cfg_sweep_interval),
    .st_locked         (st_locked),
    .st_fill           (st_fill),
    .st_token_seen     (st_token_seen),
    .st_rotation_slots (st_rotation_slots),
    .cnt_index         (cnt_index),
    .cnt_data          (cnt_data)
  );

  // Memories
  sram_512x32 u_seg_data0 (
    .clk    (clk_ring),
    .wr_en  (seg_wr_en[0]),
    .wr_addr(seg_wr_addr),
    .wr_data(seg_wr_data[31:0]),
    .rd_en  (seg_rd_en),
    .rd_addr(seg_rd_addr),
    .rd_data(seg_rd_data[31:0])
  );

  sram_512x32 u_seg_data1 (
    .clk    (clk_ring),
    .wr_en  (seg_wr_en[1]),
    .wr_addr(seg_wr_addr),
    .wr_data(seg_wr_data[63:32]),
    .rd_en  (seg_rd_en),
    .rd_addr(seg_rd_addr),
    .rd_data(seg_rd_data[63:32])
  );

  sram_512x32 u_seg_data2 (
    .clk    (clk_ring),
    .wr_en  (seg_wr_en[2]),
    .wr_addr(seg_wr_addr),
    .wr_data(seg_wr_data[95:64]),
    .rd_en  (seg_rd_en),
    .rd_addr(seg_rd_addr),
    .rd_data(seg_rd_data[95:64])
  );

  sram_512x32 u_seg_data3 (
    .clk    (clk_ring),
    .wr_en  (seg_wr_en[3]),
    .wr_addr(seg_wr_addr),
    .wr_data(seg_wr_data[127:96]),
    .rd_en  (seg_rd_en),
    .rd_addr(seg_rd_addr),
    .rd_data(seg_rd_data[127:96])
  );

  sram_512x32 u_ras_data0 (
    .clk    (clk_ring),
    .wr_en  (ras_wr_en[0]),
    .wr_addr(ras_wr_addr),
    .wr_data(ras_wr_data[31:0]),
    .rd_en  (ras_rd_en),
    .rd_addr(ras_rd_addr),
    .rd_data(ras_rd_data[31:0])
  );

  sram_512x32 u_ras_data1 (
    .clk    (clk_ring),
    .wr_en  (ras_wr_en[1]),
    .wr_addr(ras_wr_addr),
    .wr_data(ras_wr_data[63:32]),
    .rd_en  (ras_rd_en),
    .rd_addr(ras_rd_addr),
    .rd_data(ras_rd_data[63:32])
  );

  sram_512x32 u_ras_data2 (
    .clk    (clk_ring),
    .wr_en  (ras_wr_en[2]),
    .wr_addr(ras_wr_addr),
    .wr_data(ras_wr_data[95:64]),
    .rd_en  (ras_rd_en),
    .rd_addr(ras_rd_addr),
    .rd_data(ras_rd_data[95:64])
  );

  sram_512x32 u_ras_data3 (
    .clk    (clk_ring),
    .wr_en  (ras_wr_en[3]),
    .wr_addr(ras_wr_addr),
    .wr_data(ras_wr_data[127:96]),
    .rd_en  (ras_rd_en),
    .rd_addr(ras_rd_addr),
    .rd_data(ras_rd_data[127:96])
  );

  sram_256x32 u_seg_link (
    .clk    (clk_ring),
    .wr_en  (link_wr_en),
    .wr_addr(link_wr_addr),
    .wr_data(link_wr_data),
    .rd_en  (link_rd_en),
    .rd_addr(link_rd_addr),
    .rd_data(link_rd_data)
  );

  sram_256x32 u_ras_context (
    .clk    (clk_ring),
    .wr_en  (ctx_wr_en),
    .wr_addr(ctx_wr_addr),
    .wr_data(ctx_wr_data),
    .rd_en  (ctx_rd_en),
    .rd_addr(ctx_rd_addr),
    .rd_data(ctx_rd_data)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
