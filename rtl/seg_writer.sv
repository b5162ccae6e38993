// Cuts ingress packets into 56-byte cells in the segmentation buffer. The
// intake takes one beat per cycle, holds odd halves until their even
// neighbour arrives and writes whole words, so every cell costs exactly four
// buffer writes. A finished cell moves to a finish stage that zero-fills the
// words after a short cell, completes the payload CRC, writes word 0 with the
// header and queues the cell, while the intake goes on with the next cell.
module seg_writer
  import kayagum_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ingress_rst_n,
  input  logic         scan_en,
  input  logic [4:0]   cfg_node_id,
  input  logic         ig_valid,
  input  logic [63:0]  ig_data,
  input  logic [7:0]   ig_keep,
  input  logic         ig_last,
  input  logic [4:0]   ig_dest,
  input  logic [1:0]   ig_class,
  output logic         ig_ready,
  input  logic         alloc_valid,
  input  logic [6:0]   alloc_cell,
  output logic         alloc_take,
  output logic         seq_req,
  output logic [6:0]   seq_index,
  input  logic         seq_ack,
  input  logic [7:0]   seq_value,
  output logic [3:0]   seg_wr_en,
  output logic [8:0]   seg_wr_addr,
  output logic [127:0] seg_wr_data,
  output logic         enq_valid,
  output logic [6:0]   enq_cell,
  output logic [4:0]   enq_dest,
  input  logic         enq_ready,
  output logic         ev_ingress_drop
);

  // CRC over zero halves, as constant matrices
  function automatic logic [15:0][15:0] zero_matrix(input int halves);
    logic [15:0][15:0] columns;
    logic [15:0] value;
    for (int j = 0; j < 16; j++) begin
      value = 16'(1) << j;
      for (int h = 0; h < halves; h++)
        value = payload_crc_step64(value, 64'h0);
      columns[j] = value;
    end
    return columns;
  endfunction

  localparam logic [15:0][15:0] ZERO_1 = zero_matrix(1);
  localparam logic [15:0][15:0] ZERO_2 = zero_matrix(2);
  localparam logic [15:0][15:0] ZERO_4 = zero_matrix(4);

  function automatic logic [15:0] apply_matrix(input logic [15:0][15:0] columns, input logic [15:0] crc_in);
    logic [15:0] result;
    result = '0;
    for (int j = 0; j < 16; j++)
      if (crc_in[j])
        result = result ^ columns[j];
    return result;
  endfunction

  function automatic logic [15:0] crc_zero_halves(input logic [15:0] crc_in, input logic [2:0] halves);
    logic [15:0] value;
    value = crc_in;
    if (halves[0])
      value = apply_matrix(ZERO_1, value);
    if (halves[1])
      value = apply_matrix(ZERO_2, value);
    if (halves[2])
      value = apply_matrix(ZERO_4, value);
    return value;
  endfunction

  // Current cell and spare
  logic       cur_valid;
  logic [6:0] cur_cell;
  logic       spare_valid;
  logic [6:0] spare_cell;

  // Intake state
  logic [2:0]  beat_index;
  logic        in_packet;
  logic        cell_first;
  logic [4:0]  packet_dest;
  logic [1:0]  packet_class;
  logic [15:0] crc;
  logic [63:0] first_half;
  logic [63:0] odd_half;
  logic        in_asked;
  logic        in_known;
  logic [7:0]  in_seq;
  logic        beat_waiting;

  // Finish stage
  logic        fin_valid;
  logic [6:0]  fin_cell;
  logic [63:0] fin_low;
  logic [4:0]  fin_dest;
  logic [1:0]  fin_class;
  logic        fin_first;
  logic        fin_last;
  logic [5:0]  fin_length;
  logic [15:0] fin_crc;
  logic [2:0]  fin_zero_halves;
  logic        fin_crc_ready;
  logic [2:0]  fin_word;
  logic        fin_asked;
  logic        fin_known;
  logic [7:0]  fin_seq;

  // Beat decode
  logic         beat_fire;
  logic         cell_end;
  logic         cell_transfer;
  logic [63:0]  byte_mask;
  logic [63:0]  beat_data;
  logic [4:0]   cell_dest;
  logic [1:0]   cell_class;
  logic [3:0]   last_bytes;
  logic [5:0]   cell_length;
  logic [15:0]  crc_next;
  logic         odd_beat;
  logic         beat_writes;
  logic [1:0]   beat_word;
  logic [127:0] beat_word_data;

  assign beat_fire = ig_valid & ig_ready;
  assign cell_end = ig_last || (beat_index == 3'd6);
  assign cell_transfer = beat_fire & cell_end;

  // A cell may only end once the finish stage is free
  assign ig_ready = cur_valid && !(cell_end && fin_valid);

  for (genvar j = 0; j < 8; j++) begin : g_mask
    assign byte_mask[8*j +: 8] = {8{ig_keep[j]}};
  end

  assign beat_data = ig_data & byte_mask;
  assign cell_dest = in_packet ? packet_dest : ig_dest;
  assign cell_class = in_packet ? packet_class : ig_class;

  always_comb begin
    last_bytes = 4'd8;
    if (ig_last) begin
      last_bytes = 4'd0;
      for (int j = 0; j < 8; j++)
        if (ig_keep[j])
          last_bytes = 4'(j + 1);
    end
  end

  assign cell_length = {beat_index, 3'b000} + {2'b00, last_bytes};
  assign crc_next = payload_crc_step64((beat_index == 3'd0) ? PAYLOAD_CRC_START : crc, beat_data);

  // Beats 2, 4 and 6 complete a word, and an odd last beat gets a zero upper half
  assign odd_beat = beat_index[0];
  assign beat_writes = beat_fire && (beat_index != 3'd0) && (!odd_beat || ig_last);
  assign beat_word = 2'((beat_index + 3'd1) >> 1);
  assign beat_word_data = odd_beat ? {64'h0, beat_data} : {beat_data, odd_half};

  // Cell allocation
  assign alloc_take = alloc_valid & ~spare_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_cell <= '0;
      spare_valid <= 1'b0;
      spare_cell <= '0;
    end else begin
      if (alloc_take) begin
        spare_valid <= 1'b1;
        spare_cell <= alloc_cell;
      end

      if (cell_transfer || !cur_valid) begin
        cur_valid <= spare_valid;
        if (spare_valid) begin
          cur_cell <= spare_cell;
          spare_valid <= 1'b0;
        end
      end
    end
  end

  // Sequence requests, one at a time and oldest cell first
  logic       seq_free;
  logic       ack_fin;
  logic       ack_in;
  logic       ack_spare;
  logic       fin_wants;
  logic       in_wants;
  logic [6:0] in_index;
  logic [6:0] want_index;
  logic       reuse;
  logic       reuse_fin;
  logic       reuse_in;
  logic       issue;
  logic       issue_fin;
  logic       issue_in;
  logic       drop_known;
  logic       drop_asked;

  // A number drawn by a dropped cell is kept for the next cell of that index
  logic       kept_valid;
  logic       kept_pending;
  logic [6:0] kept_index;
  logic [7:0] kept_seq;

  assign in_index = {cell_dest, cell_class};
  assign seq_free = !seq_req || seq_ack;
  assign ack_fin = seq_ack && fin_valid && fin_asked && !fin_known;
  assign ack_in = seq_ack && !ack_fin && in_asked && !in_known;
  assign ack_spare = seq_ack && !ack_fin && !ack_in;
  assign fin_wants = fin_valid && !fin_asked;
  assign in_wants = ingress_rst_n && (((beat_index != 3'd0) && !in_asked) || (beat_fire && (beat_index == 3'd0)));
  assign want_index = fin_wants ? {fin_dest, fin_class} : in_index;
  assign reuse = (fin_wants || in_wants) && kept_valid && (kept_index == want_index);
  assign reuse_fin = reuse && fin_wants;
  assign reuse_in = reuse && !fin_wants;
  assign issue = seq_free && (fin_wants || in_wants) && !reuse && !kept_pending;
  assign issue_fin = issue && fin_wants;
  assign issue_in = issue && !fin_wants;
  assign drop_known = !ingress_rst_n && in_known;
  assign drop_asked = !ingress_rst_n && in_asked && !in_known && !ack_in;

  // A second drop before the first number is reused loses that number
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_valid <= 1'b0;
      kept_pending <= 1'b0;
      kept_index <= '0;
      kept_seq <= '0;
    end else begin
      if (reuse)
        kept_valid <= 1'b0;

      if (ack_spare && kept_pending) begin
        kept_valid <= 1'b1;
        kept_pending <= 1'b0;
        kept_seq <= seq_value;
      end

      if (drop_known || (!ingress_rst_n && ack_in)) begin
        kept_valid <= 1'b1;
        kept_index <= {packet_dest, packet_class};
        kept_seq <= ack_in ? seq_value : in_seq;
      end

      if (drop_asked) begin
        kept_valid <= 1'b0;
        kept_pending <= 1'b1;
        kept_index <= {packet_dest, packet_class};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_req <= 1'b0;
      seq_index <= '0;
    end else begin
      seq_req <= issue || (seq_req && !seq_ack);
      if (issue)
        seq_index <= want_index;
    end
  end

  // Intake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= '0;
      in_packet <= 1'b0;
      cell_first <= 1'b0;
      packet_dest <= '0;
      packet_class <= '0;
      in_asked <= 1'b0;
      in_known <= 1'b0;
      in_seq <= '0;
      beat_waiting <= 1'b0;
      ev_ingress_drop <= 1'b0;
    end else begin
      beat_waiting <= ig_valid && !ig_ready;
      ev_ingress_drop <= !ingress_rst_n && (in_packet || beat_waiting);

      if (!ingress_rst_n) begin
        beat_index <= '0;
        in_packet <= 1'b0;
        in_asked <= 1'b0;
        in_known <= 1'b0;
      end else begin
        if (beat_fire) begin
          beat_index <= cell_end ? 3'd0 : beat_index + 3'd1;
          in_packet <= !ig_last;
          if (!in_packet) begin
            packet_dest <= ig_dest;
            packet_class <= ig_class;
          end
          if (beat_index == 3'd0)
            cell_first <= !in_packet;
        end

        if (cell_transfer) begin
          in_asked <= 1'b0;
          in_known <= 1'b0;
        end else begin
          if (issue_in || reuse_in)
            in_asked <= 1'b1;
          if (ack_in || reuse_in)
            in_known <= 1'b1;
          if (ack_in)
            in_seq <= seq_value;
          else if (reuse_in)
            in_seq <= kept_seq;
        end
      end
    end
  end

  always_ff @(posedge clk)
    if (beat_fire)
      crc <= crc_next;

  // Held halves, gated because they load at most every other beat
  logic first_load;
  logic odd_load;
  logic fin_load;
  logic first_clk;
  logic odd_clk;
  logic fin_clk;

  assign first_load = beat_fire && (beat_index == 3'd0);
  assign odd_load = beat_fire && odd_beat;
  assign fin_load = cell_transfer;

  clock_gate u_first_gate (
    .clk        (clk),
    .enable     (first_load),
    .test_enable(scan_en),
    .gated_clk  (first_clk)
  );

  clock_gate u_odd_gate (
    .clk        (clk),
    .enable     (odd_load),
    .test_enable(scan_en),
    .gated_clk  (odd_clk)
  );

  clock_gate u_fin_gate (
    .clk        (clk),
    .enable     (fin_load),
    .test_enable(scan_en),
    .gated_clk  (fin_clk)
  );

  always_ff @(posedge first_clk)
    first_half <= beat_data;

  always_ff @(posedge odd_clk)
    odd_half <= beat_data;

  always_ff @(posedge fin_clk)
    fin_low <= (beat_index == 3'd0) ? beat_data : first_half;

  // Finish stage: zero words, then word 0 with the header
  logic         port_free;
  logic         zero_write;
  logic         seq_known;
  logic         header_write;
  logic [7:0]   header_seq;
  logic [127:0] word0;

  assign port_free = !beat_writes;
  assign zero_write = fin_valid && !fin_word[2] && port_free;
  assign seq_known = fin_known || ack_fin;
  assign header_write = fin_valid && fin_word[2] && fin_crc_ready && seq_known && (!enq_valid || enq_ready) && port_free;
  assign header_seq = fin_known ? fin_seq : seq_value;

  always_comb begin
    word0 = '0;
    word0[63:0] = fin_low;
    word0[HDR_FULL] = 1'b1;
    word0[HDR_TOKEN] = 1'b0;
    word0[HDR_MONITOR] = 1'b0;
    word0[HDR_SRC_HI:HDR_SRC_LO] = cfg_node_id;
    word0[HDR_DST_HI:HDR_DST_LO] = fin_dest;
    word0[HDR_CLASS_HI:HDR_CLASS_LO] = fin_class;
    word0[HDR_SEQ_HI:HDR_SEQ_LO] = header_seq;
    word0[HDR_FIRST] = fin_first;
    word0[HDR_LAST] = fin_last;
    word0[HDR_LEN_HI:HDR_LEN_LO] = fin_length;
    word0[HDR_RSVD_HI:HDR_RSVD_LO] = '0;
    word0[HDR_PCRC_HI:HDR_PCRC_LO] = fin_crc;
    word0[HDR_CRC_HI:HDR_CRC_LO] = word0_crc(word0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fin_valid <= 1'b0;
      fin_cell <= '0;
      fin_dest <= '0;
      fin_class <= '0;
      fin_first <= 1'b0;
      fin_last <= 1'b0;
      fin_length <= '0;
      fin_zero_halves <= '0;
      fin_crc_ready <= 1'b0;
      fin_word <= '0;
      fin_asked <= 1'b0;
      fin_known <= 1'b0;
      fin_seq <= '0;
    end else if (cell_transfer) begin
      fin_valid <= 1'b1;
      fin_cell <= cur_cell;
      fin_dest <= cell_dest;
      fin_class <= cell_class;
      fin_first <= (beat_index == 3'd0) ? !in_packet : cell_first;
      fin_last <= ig_last;
      fin_length <= cell_length;
      fin_zero_halves <= 3'd6 - beat_index;
      fin_crc_ready <= beat_index == 3'd6;
      fin_word <= 3'(beat_word) + 3'd1;
      fin_asked <= in_asked || issue_in || reuse_in;
      fin_known <= in_known || ack_in || reuse_in;
      if (ack_in)
        fin_seq <= seq_value;
      else if (reuse_in)
        fin_seq <= kept_seq;
      else
        fin_seq <= in_seq;
    end else begin
      if (fin_valid)
        fin_crc_ready <= 1'b1;
      if (zero_write)
        fin_word <= fin_word + 3'd1;
      if (issue_fin || reuse_fin)
        fin_asked <= 1'b1;
      if (ack_fin || reuse_fin)
        fin_known <= 1'b1;
      if (ack_fin)
        fin_seq <= seq_value;
      else if (reuse_fin)
        fin_seq <= kept_seq;
      if (header_write)
        fin_valid <= 1'b0;
    end
  end

  // The zero halves after a short cell are folded in during its first finish cycle
  always_ff @(posedge clk)
    if (cell_transfer)
      fin_crc <= crc_next;
    else if (fin_valid && !fin_crc_ready)
      fin_crc <= crc_zero_halves(fin_crc, fin_zero_halves);

  // Buffer write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_wr_en <= '0;
      seg_wr_addr <= '0;
    end else begin
      seg_wr_en <= {4{beat_writes || zero_write || header_write}};
      if (beat_writes)
        seg_wr_addr <= {cur_cell, beat_word};
      else if (zero_write)
        seg_wr_addr <= {fin_cell, fin_word[1:0]};
      else if (header_write)
        seg_wr_addr <= {fin_cell, 2'd0};
    end
  end

  always_ff @(posedge clk)
    if (beat_writes)
      seg_wr_data <= beat_word_data;
    else if (zero_write)
      seg_wr_data <= '0;
    else
      seg_wr_data <= word0;

  // Queue the cell after its header write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enq_valid <= 1'b0;
      enq_cell <= '0;
      enq_dest <= '0;
    end else if (header_write) begin
      enq_valid <= 1'b1;
      enq_cell <= fin_cell;
      enq_dest <= fin_dest;
    end else if (enq_ready) begin
      enq_valid <= 1'b0;
    end
  end

endmodule
