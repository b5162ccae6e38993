// Reassembly egress. Cells of complete packets are taken in order, and word 0
// of each is read first into one of two header slots, so the length of a cell
// is known before the rest is read. Only the words that carry beats follow,
// each into its own holding entry, and beats pass through an asynchronous
// FIFO to the m_axis register at one per cycle. A taken cell is freed only
// once its packet has started on m_axis, so that the packets whose beats a
// port reset clears from the FIFO can be read again from their first cell.
module ras_egress
  import kayagum_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fifo_rst_n,
  input  logic         scan_en,
  input  logic         out_valid,
  input  logic [6:0]   out_cell,
  output logic         out_ready,
  output logic         ras_rd_en,
  output logic [8:0]   ras_rd_addr,
  input  logic [127:0] ras_rd_data,
  output logic         free_valid,
  output logic [6:0]   free_cell,
  output logic         ev_egress_drop,
  input  logic         port_clk,
  input  logic         port_rst_n,
  input  logic         port_fifo_rst_n,
  output logic [63:0]  m_axis_tdata,
  output logic [7:0]   m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [4:0]   m_axis_tid,
  output logic [2:0]   m_axis_tuser
);

  localparam int BEAT_WIDTH = 75;

  // Cell fields from word 0: beats, last, keep code of the last beat
  // (bytes minus one), source and class
  typedef struct packed {
    logic [2:0] beats;
    logic       last;
    logic [2:0] keep_code;
    logic [4:0] src;
    logic [1:0] class_id;
  } cell_fields_t;

  function automatic cell_fields_t decode_header(input logic [127:0] word);
    cell_fields_t fields;
    logic [5:0] length_minus_one;
    length_minus_one = word[HDR_LEN_HI:HDR_LEN_LO] - 6'd1;
    fields.last = word[HDR_LAST];
    fields.keep_code = length_minus_one[2:0];
    fields.src = word[HDR_SRC_HI:HDR_SRC_LO];
    fields.class_id = word[HDR_CLASS_HI:HDR_CLASS_LO];
    if (!word[HDR_LAST] || length_minus_one[5:3] >= 3'd6)
      fields.beats = 3'd7;
    else
      fields.beats = length_minus_one[5:3] + 3'd1;
    return fields;
  endfunction

  // Packet numbers run modulo 32, and at most 16 are ever in flight
  function automatic logic packet_started(input logic [4:0] packet, input logic [4:0] started);
    return 5'(started - packet - 5'd1) < 5'd16;
  endfunction

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int b = 3; b >= 0; b--)
      binary[b] = binary[b + 1] ^ gray[b];
    return binary;
  endfunction

  // Kept cells, in the order taken
  localparam int KEEP_DEPTH = 16;

  logic [KEEP_DEPTH-1:0][6:0] keep_cell;
  logic [KEEP_DEPTH-1:0][4:0] keep_packet;
  logic [4:0]                 keep_head;
  logic [4:0]                 keep_done;
  logic [4:0]                 keep_landed;
  logic [4:0]                 keep_replay;
  logic [4:0]                 keep_tail;
  logic [4:0]                 land_packet;
  logic [4:0]                 started_count;
  logic                       rewind_pending;
  logic                       rewind;

  // Read pipeline: request, wait, land
  logic       request_header;
  logic       request_slot;
  logic [1:0] request_word;
  logic       wait_valid;
  logic       wait_header;
  logic       wait_slot;
  logic [1:0] wait_word;
  logic       land_valid;
  logic       land_header;
  logic       land_slot;
  logic [1:0] land_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_header <= 1'b0;
      wait_slot <= 1'b0;
      wait_word <= 2'd0;
      land_valid <= 1'b0;
      land_header <= 1'b0;
      land_slot <= 1'b0;
      land_word <= 2'd0;
    end else begin
      wait_valid <= ras_rd_en;
      wait_header <= request_header;
      wait_slot <= request_slot;
      wait_word <= request_word;
      land_valid <= wait_valid;
      land_header <= wait_header;
      land_slot <= wait_slot;
      land_word <= wait_word;
    end
  end

  logic         land_head;
  logic         land_body;
  cell_fields_t land_fields;

  assign land_head = land_valid && land_header;
  assign land_body = land_valid && !land_header;
  assign land_fields = decode_header(ras_rd_data);

  // Header slots
  logic [1:0]         slot_busy;
  logic [1:0]         slot_landed;
  logic [1:0]         slot_body_done;
  logic [1:0]         slot_head_sent;
  logic [1:0][6:0]    slot_cell;
  logic [1:0][63:0]   slot_low;
  cell_fields_t [1:0] slot_fields;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic         slot_clk;
    logic [63:0]  stored_low;
    cell_fields_t stored_fields;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (land_head && land_slot == 1'(slot)),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_low <= ras_rd_data[63:0];
      stored_fields <= land_fields;
    end

    assign slot_low[slot] = stored_low;
    assign slot_fields[slot] = stored_fields;
  end

  // Body entries, one per word 1 to 3
  logic [3:1]        entry_full;
  logic [3:1]        entry_pending;
  logic [3:1]        entry_reuse;
  logic [3:1]        consume_word;
  logic [3:1]        land_store;
  logic [3:1][127:0] entry_word;

  always_comb begin
    land_store = 3'b000;
    if (land_body && land_word != 2'd0)
      land_store[land_word] = 1'b1;
  end

  for (genvar word = 1; word < 4; word++) begin : g_entry
    logic         entry_clk;
    logic [127:0] stored;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (land_store[word]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= ras_rd_data;

    assign entry_word[word] = stored;
  end

  // FIFO write side out of reset
  logic fifo_live;

  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n)
      fifo_live <= 1'b0;
    else
      fifo_live <= 1'b1;
  end

  // Beat on offer
  logic         emit_slot;
  logic         emit_active;
  logic [2:0]   emit_half;
  cell_fields_t current_fields;
  logic [2:0]   half;
  logic [1:0]   half_word;
  logic         half_high;
  logic         head_ready;
  cell_fields_t fields;
  logic         word_ready;
  logic [127:0] source_word;
  logic [63:0]  beat_data;
  logic         cell_end;
  logic         packet_end;

  assign half = emit_active ? emit_half : 3'd0;
  assign half_word = 2'((half + 3'd1) >> 1);
  assign half_high = (half != 3'd0) && !half[0];
  assign head_ready = slot_busy[emit_slot] && !slot_head_sent[emit_slot]
                   && (slot_landed[emit_slot] || (land_head && land_slot == emit_slot));

  always_comb begin
    if (emit_active)
      fields = current_fields;
    else if (slot_landed[emit_slot])
      fields = slot_fields[emit_slot];
    else
      fields = land_fields;
  end

  always_comb begin
    case (half_word)
      2'd0: begin
        word_ready = head_ready;
        source_word = slot_landed[emit_slot] ? {64'd0, slot_low[emit_slot]} : ras_rd_data;
      end
      2'd1: begin
        word_ready = entry_full[1] || land_store[1];
        source_word = entry_full[1] ? entry_word[1] : ras_rd_data;
      end
      2'd2: begin
        word_ready = entry_full[2] || land_store[2];
        source_word = entry_full[2] ? entry_word[2] : ras_rd_data;
      end
      default: begin
        word_ready = entry_full[3] || land_store[3];
        source_word = entry_full[3] ? entry_word[3] : ras_rd_data;
      end
    endcase
  end

  assign beat_data = half_high ? source_word[127:64] : source_word[63:0];
  assign cell_end = half == fields.beats - 3'd1;
  assign packet_end = cell_end && fields.last;

  // Beats are dropped from a FIFO reset until the rewind
  logic drop;
  logic beat_push;
  logic beat_consume;
  logic head_consume;
  logic fifo_wr_ready;

  assign drop = rewind_pending || !fifo_live;
  assign beat_push = word_ready && !drop;
  assign beat_consume = word_ready && (drop || fifo_wr_ready);
  assign head_consume = beat_consume && !emit_active;

  // Body words are only sent while a cell is active, so their release uses
  // the registered fields and not the header that may be landing
  logic body_cell_end;

  assign body_cell_end = emit_half == current_fields.beats - 3'd1;

  always_comb begin
    consume_word = 3'b000;
    if (beat_consume && emit_active && half_word != 2'd0 && (half_high || body_cell_end))
      consume_word[half_word] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_slot <= 1'b0;
      emit_active <= 1'b0;
      emit_half <= 3'd0;
      current_fields <= '0;
    end else if (rewind) begin
      emit_active <= 1'b0;
      emit_half <= 3'd0;
    end else begin
      if (head_consume) begin
        emit_slot <= !emit_slot;
        current_fields <= fields;
      end
      if (beat_consume) begin
        emit_active <= !cell_end;
        emit_half <= half + 3'd1;
      end
    end
  end

  // Take of the next cell, from the kept cells while a rewind is replayed and
  // from the ready list otherwise. From a FIFO reset to the rewind only the
  // rest of a packet that has started on m_axis is taken, which needs the
  // last taken header.
  logic       take_slot;
  logic       recent_slot;
  logic       taken_known;
  logic       take_allowed;
  logic       take_ready;
  logic       replaying;
  logic       keep_full;
  logic       take_new;
  logic       take_cell;
  logic [6:0] take_number;

  assign replaying = keep_replay != keep_tail;
  assign keep_full = 5'(keep_tail - keep_head) == 5'(KEEP_DEPTH);
  assign take_allowed = (fifo_live && !rewind_pending) || (taken_known && packet_started(land_packet, started_count));
  assign take_ready = !slot_busy[take_slot] && take_allowed;
  assign out_ready = take_ready && !replaying && !keep_full;
  assign take_new = out_valid && out_ready;
  assign take_cell = take_new || (take_ready && replaying);
  assign take_number = replaying ? keep_cell[keep_replay[3:0]] : out_cell;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_slot <= 1'b0;
      recent_slot <= 1'b0;
      taken_known <= 1'b1;
    end else if (take_cell) begin
      take_slot <= !take_slot;
      recent_slot <= take_slot;
      taken_known <= 1'b0;
    end else if (land_head && land_slot == recent_slot) begin
      taken_known <= 1'b1;
    end
  end

  // Body reads, in cell order, for the words that carry beats
  logic       body_slot;
  logic [1:0] body_word;
  logic [1:0] body_last_word;
  logic       body_ready;
  logic       body_skip;
  logic       body_read;
  logic       body_finish;

  assign entry_reuse = (~entry_full & ~entry_pending) | consume_word;
  assign body_last_word = slot_fields[body_slot].beats[2:1];
  assign body_ready = slot_busy[body_slot] && slot_landed[body_slot] && !slot_body_done[body_slot];
  assign body_skip = body_ready && (body_word > body_last_word);
  assign body_read = body_ready && !body_skip && entry_reuse[body_word] && !take_cell;
  assign body_finish = body_skip || (body_read && body_word == body_last_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      body_slot <= 1'b0;
      body_word <= 2'd1;
    end else if (body_finish) begin
      body_slot <= !body_slot;
      body_word <= 2'd1;
    end else if (body_read) begin
      body_word <= body_word + 2'd1;
    end
  end

  // Slot and entry state. A slot is released once its header beat has left
  // and its body reads are all requested.
  logic [1:0] busy_next;
  logic [1:0] landed_next;
  logic [1:0] body_done_next;
  logic [1:0] head_sent_next;

  always_comb begin
    busy_next = slot_busy;
    landed_next = slot_landed;
    body_done_next = slot_body_done;
    head_sent_next = slot_head_sent;
    if (take_cell)
      busy_next[take_slot] = 1'b1;
    if (land_head)
      landed_next[land_slot] = 1'b1;
    if (body_finish)
      body_done_next[body_slot] = 1'b1;
    if (head_consume)
      head_sent_next[emit_slot] = 1'b1;
    for (int slot = 0; slot < 2; slot++) begin
      if (body_done_next[slot] && head_sent_next[slot]) begin
        busy_next[slot] = 1'b0;
        landed_next[slot] = 1'b0;
        body_done_next[slot] = 1'b0;
        head_sent_next[slot] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= 2'b00;
      slot_landed <= 2'b00;
      slot_body_done <= 2'b00;
      slot_head_sent <= 2'b00;
      slot_cell <= '0;
      entry_full <= 3'b000;
      entry_pending <= 3'b000;
    end else begin
      // Checks wait for a known reset, which the synchronizer gives only
      // after two edges at power-up
      assert (rst_n !== 1'b1 || !land_head || (slot_busy[land_slot] && !slot_landed[land_slot]));
      assert (rst_n !== 1'b1 || !land_body || land_word == 2'd0 || entry_pending[land_word]);
      assert (rst_n !== 1'b1 || (land_store & entry_full) == 3'b000);
      slot_busy <= busy_next;
      slot_landed <= landed_next;
      slot_body_done <= body_done_next;
      slot_head_sent <= head_sent_next;
      if (take_cell)
        slot_cell[take_slot] <= take_number;
      entry_full <= (entry_full | land_store) & ~consume_word;
      entry_pending <= entry_pending & ~land_store;
      if (body_read)
        entry_pending[body_word] <= 1'b1;
    end
  end

  // Frees and rewind. A cell is freed once its reads are all requested and
  // its packet has started on m_axis. After a FIFO reset the pipeline drains,
  // dropping its beats, and the rewind then takes the cells of every packet
  // that had not started once more, from the first.
  logic free_ready;
  logic pipeline_idle;

  assign free_ready = keep_head != keep_done && packet_started(keep_packet[keep_head[3:0]], started_count);
  assign pipeline_idle = slot_busy == 2'b00 && !ras_rd_en && !wait_valid && !land_valid
                      && entry_full == 3'b000 && entry_pending == 3'b000;
  assign rewind = rewind_pending && !take_allowed && pipeline_idle && !free_ready;

  always_ff @(posedge clk) begin
    if (take_new)
      keep_cell[keep_tail[3:0]] <= out_cell;
    if (land_head)
      keep_packet[keep_landed[3:0]] <= land_packet;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep_head <= 5'd0;
      keep_done <= 5'd0;
      keep_landed <= 5'd0;
      keep_replay <= 5'd0;
      keep_tail <= 5'd0;
      land_packet <= 5'd0;
      rewind_pending <= 1'b0;
    end else if (rewind) begin
      keep_done <= keep_head;
      keep_landed <= keep_head;
      keep_replay <= keep_head;
      land_packet <= started_count;
      rewind_pending <= !fifo_live;
    end else begin
      assert (rst_n !== 1'b1 || 5'(keep_tail - keep_head) <= 5'(KEEP_DEPTH));
      assert (rst_n !== 1'b1 || 5'(keep_done - keep_head) <= 5'(keep_landed - keep_head));
      assert (rst_n !== 1'b1 || 5'(keep_landed - keep_head) <= 5'(keep_replay - keep_head));
      assert (rst_n !== 1'b1 || 5'(keep_replay - keep_head) <= 5'(keep_tail - keep_head));
      if (free_ready)
        keep_head <= keep_head + 5'd1;
      if (body_finish)
        keep_done <= keep_done + 5'd1;
      if (land_head)
        keep_landed <= keep_landed + 5'd1;
      if (land_head && land_fields.last)
        land_packet <= land_packet + 5'd1;
      if (take_cell)
        keep_replay <= keep_replay + 5'd1;
      if (take_new)
        keep_tail <= keep_tail + 5'd1;
      if (!fifo_live)
        rewind_pending <= 1'b1;
    end
  end

  // Read requests and frees
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ras_rd_en <= 1'b0;
      ras_rd_addr <= 9'd0;
      request_header <= 1'b0;
      request_slot <= 1'b0;
      request_word <= 2'd0;
      free_valid <= 1'b0;
      free_cell <= 7'd0;
    end else begin
      ras_rd_en <= take_cell || body_read;
      free_valid <= free_ready;
      if (free_ready)
        free_cell <= keep_cell[keep_head[3:0]];
      if (take_cell) begin
        ras_rd_addr <= {take_number, 2'd0};
        request_header <= 1'b1;
        request_slot <= take_slot;
        request_word <= 2'd0;
      end else if (body_read) begin
        ras_rd_addr <= {slot_cell[body_slot], body_word};
        request_header <= 1'b0;
        request_word <= body_word;
      end
    end
  end

  // One drop is counted for a FIFO reset that catches a packet that has
  // started on m_axis. The port side's open flag is carried over and held for
  // four cycles, long enough to be seen even when the port side enters reset
  // first.
  logic       fifo_live_seen;
  logic       fifo_fall;
  logic       port_open;
  logic       port_open_sync;
  logic [2:0] busy_hold;

  assign fifo_fall = fifo_live_seen && !fifo_live;

  sync_cell u_busy_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (port_open),
    .q    (port_open_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_live_seen <= 1'b0;
      busy_hold <= 3'd0;
      ev_egress_drop <= 1'b0;
    end else begin
      fifo_live_seen <= fifo_live;
      if (port_open_sync)
        busy_hold <= 3'd4;
      else if (busy_hold != 3'd0)
        busy_hold <= busy_hold - 3'd1;
      ev_egress_drop <= fifo_fall && busy_hold != 3'd0;
    end
  end

  // Packets started on m_axis, counted on the port side and carried over in
  // Gray code. The ring side holds its count while the FIFO is in reset, so a
  // packet whose first beat is taken in about the last two cycles before a
  // port reset reaches the ring side is not counted, and is sent again whole.
  logic [4:0] start_gray;
  logic [4:0] start_gray_sync;
  logic [4:0] start_synced;
  logic [4:0] start_seen;

  for (genvar b = 0; b < 5; b++) begin : g_start_sync
    sync_cell u_sync (
      .clk  (clk),
      .rst_n(fifo_rst_n),
      .d    (start_gray[b]),
      .q    (start_gray_sync[b])
    );
  end

  assign start_synced = gray_to_binary(start_gray_sync);

  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n)
      start_seen <= 5'd0;
    else
      start_seen <= start_synced;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      started_count <= 5'd0;
    else if (fifo_live)
      started_count <= started_count + 5'(start_synced - start_seen);
  end

  // Beat FIFO
  logic [BEAT_WIDTH-1:0] fifo_wr_data;
  logic                  fifo_rd_valid;
  logic [BEAT_WIDTH-1:0] fifo_rd_data;
  logic                  fifo_rd_ready;
  logic [2:0]            beat_keep_code;

  assign beat_keep_code = packet_end ? fields.keep_code : 3'd7;
  assign fifo_wr_data = {fields.class_id, fields.src, packet_end, beat_keep_code, beat_data};

  async_fifo #(
    .WIDTH     (BEAT_WIDTH),
    .DEPTH_LOG2(3)
  ) u_beat_fifo (
    .wr_clk  (clk),
    .wr_rst_n(fifo_rst_n),
    .wr_valid(beat_push),
    .wr_data (fifo_wr_data),
    .wr_ready(fifo_wr_ready),
    .rd_clk  (port_clk),
    .rd_rst_n(port_fifo_rst_n),
    .rd_valid(fifo_rd_valid),
    .rd_data (fifo_rd_data),
    .rd_ready(fifo_rd_ready),
    .scan_en (scan_en)
  );

  // Port side beat fields
  logic [63:0] port_data;
  logic [2:0]  port_keep_code;
  logic        port_last;
  logic [4:0]  port_src;
  logic [1:0]  port_class;

  assign {port_class, port_src, port_last, port_keep_code, port_data} = fifo_rd_data;

  // FIFO read side out of reset
  logic port_fifo_live;

  always_ff @(posedge port_clk or negedge port_fifo_rst_n) begin
    if (!port_fifo_rst_n)
      port_fifo_live <= 1'b0;
    else
      port_fifo_live <= 1'b1;
  end

  // m_axis register. A packet cut by a FIFO reset is closed with one more
  // beat that carries the cut flag, after the beat on offer is taken.
  logic port_load;
  logic port_pop;
  logic port_close;
  logic open_out;
  logic cut_pending;

  assign port_load = !m_axis_tvalid || m_axis_tready;
  assign port_pop = port_load && fifo_rd_valid && !cut_pending;
  assign port_close = port_load && cut_pending;
  assign fifo_rd_ready = port_pop;

  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= 64'd0;
      m_axis_tkeep <= 8'd0;
      m_axis_tlast <= 1'b0;
      m_axis_tid <= 5'd0;
      m_axis_tuser <= 3'd0;
      open_out <= 1'b0;
      cut_pending <= 1'b0;
      port_open <= 1'b0;
    end else begin
      if (m_axis_tvalid && m_axis_tready)
        port_open <= !m_axis_tlast;
      if (port_pop) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata <= port_data;
        m_axis_tkeep <= 8'hFF >> (3'd7 - port_keep_code);
        m_axis_tlast <= port_last;
        m_axis_tid <= port_src;
        m_axis_tuser <= {1'b0, port_class};
        open_out <= !port_last;
      end else if (port_close) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata <= 64'd0;
        m_axis_tkeep <= 8'h01;
        m_axis_tlast <= 1'b1;
        m_axis_tuser[2] <= 1'b1;
        open_out <= 1'b0;
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
      if (port_close)
        cut_pending <= 1'b0;
      else if (!port_fifo_live && open_out)
        cut_pending <= 1'b1;
    end
  end

  // Start count. The closing beat of a cut packet starts nothing.
  logic       port_start;
  logic [4:0] start_count;
  logic [4:0] start_count_next;

  assign port_start = m_axis_tvalid && m_axis_tready && !port_open && !m_axis_tuser[2];
  assign start_count_next = start_count + 5'd1;

  always_ff @(posedge port_clk or negedge port_fifo_rst_n) begin
    if (!port_fifo_rst_n) begin
      start_count <= 5'd0;
      start_gray <= 5'd0;
    end else if (port_start) begin
      start_count <= start_count_next;
      start_gray <= start_count_next ^ (start_count_next >> 1);
    end
  end

endmodule
