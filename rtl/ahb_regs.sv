// AHB-Lite slave for configuration, status and counter reads on hclk.
// A transfer is taken in its address phase, where the read register loads
// from the addressed register, so every access ends with zero wait states.
// A write lands at the end of its data phase, and a read that follows it
// directly sees the written value. Unmapped addresses, and ring_clk
// registers while the ring is in reset, get the two-cycle ERROR response.
module ahb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        ahb_hsel,
  // Every access acts on the whole word, so hsize and haddr[1:0] go unused
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Configuration
  output logic        cfg_enable,
  output logic        cfg_master,
  output logic [4:0]  cfg_node_id,
  output logic [7:0]  cfg_quota,
  output logic [3:0]  cfg_token_timeout,
  output logic [15:0] cfg_sweep_interval,

  // Status and counters
  input  logic        st_locked,
  input  logic [3:0]  st_fill,
  input  logic        st_token_seen,
  input  logic [15:0] st_rotation_slots,
  output logic [6:0]  cnt_index,
  input  logic [31:0] cnt_data
);

  localparam logic [31:0] ID_VALUE = 32'h4B53_0001;

  // Word addresses, haddr[11:2]
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_NODE_ID = 10'h002;
  localparam logic [9:0] ADDR_QUOTA = 10'h003;
  localparam logic [9:0] ADDR_TOKEN_TIMEOUT = 10'h004;
  localparam logic [9:0] ADDR_SWEEP_INTERVAL = 10'h005;
  localparam logic [9:0] ADDR_STATUS = 10'h006;
  localparam logic [9:0] ADDR_EVENT_FIRST = 10'h040;
  localparam logic [9:0] ADDR_EVENT_LAST = 10'h04C;

  // Reset values
  localparam logic [7:0] QUOTA_RESET = 8'd4;
  localparam logic [3:0] TOKEN_TIMEOUT_RESET = 4'd4;
  localparam logic [15:0] SWEEP_INTERVAL_RESET = 16'd256;

  // Address phase decode
  logic [9:0] word_addr;
  logic       take;
  logic       hit_id;
  logic       hit_config;
  logic       hit_status;
  logic       hit_event;
  logic       hit_sent;
  logic       hit_returned;
  logic       hit_counter;
  logic       hit_ring;
  logic       error_request;

  assign word_addr = ahb_haddr[11:2];
  assign take = ahb_hsel & ahb_htrans[1] & ahb_hready;

  assign hit_id = word_addr == ADDR_ID;
  assign hit_config = word_addr >= ADDR_CTRL && word_addr <= ADDR_SWEEP_INTERVAL;
  assign hit_status = word_addr == ADDR_STATUS;
  assign hit_event = word_addr >= ADDR_EVENT_FIRST && word_addr <= ADDR_EVENT_LAST;
  assign hit_sent = word_addr[9:5] == 5'b01000;
  assign hit_returned = word_addr[9:5] == 5'b01010;
  assign hit_counter = hit_event | hit_sent | hit_returned;
  assign hit_ring = hit_status | hit_counter;

  assign error_request = !(hit_id || hit_config || hit_ring) || (hit_ring && !ring_rst_n);

  // Counter index: 0x400 SENT, 0x500 RETURNED, 0x100 events
  assign cnt_index = word_addr[8] ? {1'b0, word_addr[6], word_addr[4:0]} : word_addr[6:0];

  // Data phase state
  logic write_ctrl;
  logic write_node_id;
  logic write_quota;
  logic write_token_timeout;
  logic write_sweep_interval;
  logic error_first;
  logic error_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ctrl <= 1'b0;
      write_node_id <= 1'b0;
      write_quota <= 1'b0;
      write_token_timeout <= 1'b0;
      write_sweep_interval <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      write_ctrl <= take && ahb_hwrite && word_addr == ADDR_CTRL;
      write_node_id <= take && ahb_hwrite && word_addr == ADDR_NODE_ID;
      write_quota <= take && ahb_hwrite && word_addr == ADDR_QUOTA;
      write_token_timeout <= take && ahb_hwrite && word_addr == ADDR_TOKEN_TIMEOUT;
      write_sweep_interval <= take && ahb_hwrite && word_addr == ADDR_SWEEP_INTERVAL;
      error_first <= take && error_request;
      error_second <= error_first;
    end
  end

  assign ahb_hreadyout = !error_first;
  assign ahb_hresp = error_first | error_second;

  // Configuration values after this edge
  // The read mux takes these rather than the registers, so a read in the
  // data phase of a write to the same register returns the written value.
  logic [1:0]  ctrl_next;
  logic [4:0]  node_id_next;
  logic [7:0]  quota_next;
  logic [3:0]  token_timeout_next;
  logic [15:0] sweep_interval_next;

  assign ctrl_next = write_ctrl ? ahb_hwdata[1:0] : {cfg_master, cfg_enable};
  assign node_id_next = write_node_id ? ahb_hwdata[4:0] : cfg_node_id;
  assign quota_next = write_quota ? ahb_hwdata[7:0] : cfg_quota;
  assign token_timeout_next = write_token_timeout ? ahb_hwdata[3:0] : cfg_token_timeout;
  assign sweep_interval_next = write_sweep_interval ? ahb_hwdata[15:0] : cfg_sweep_interval;

  // Configuration registers
  logic config_load;
  logic config_clk;

  // The gate also opens while reset is asserted. A two-state simulator sees no
  // reset edge when rst_n starts low, and would otherwise never load the reset values.
  assign config_load = write_ctrl | write_node_id | write_quota | write_token_timeout | write_sweep_interval | !rst_n;

  clock_gate u_config_gate (
    .clk        (clk),
    .enable     (config_load),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_master <= 1'b0;
      cfg_node_id <= 5'd0;
      cfg_quota <= QUOTA_RESET;
      cfg_token_timeout <= TOKEN_TIMEOUT_RESET;
      cfg_sweep_interval <= SWEEP_INTERVAL_RESET;
    end else begin
      cfg_enable <= ctrl_next[0];
      cfg_master <= ctrl_next[1];
      cfg_node_id <= node_id_next;
      cfg_quota <= quota_next;
      cfg_token_timeout <= token_timeout_next;
      cfg_sweep_interval <= sweep_interval_next;
    end
  end

  // Read mux
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (hit_counter)
      read_value = cnt_data;
    else
      case (word_addr)
        ADDR_ID: read_value = ID_VALUE;
        ADDR_CTRL: read_value = {30'd0, ctrl_next};
        ADDR_NODE_ID: read_value = {27'd0, node_id_next};
        ADDR_QUOTA: read_value = {24'd0, quota_next};
        ADDR_TOKEN_TIMEOUT: read_value = {28'd0, token_timeout_next};
        ADDR_SWEEP_INTERVAL: read_value = {16'd0, sweep_interval_next};
        ADDR_STATUS: read_value = {st_rotation_slots, 8'd0, st_fill, 2'd0, st_token_seen, st_locked};
        default: read_value = 32'd0;
      endcase
  end

  // Read register
  logic read_load;
  logic read_clk;
  logic [31:0] read_data;

  assign read_load = take & !ahb_hwrite;

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_load),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n)
      read_data <= 32'd0;
    else
      read_data <= read_value;
  end

  assign ahb_hrdata = read_data;

  // Invariants
  assert property (@(posedge clk) !(error_first === 1'b1 && error_second === 1'b1));
  assert property (@(posedge clk) !(error_first === 1'b1 && write_ctrl === 1'b1));

endmodule
