// rx_clk writes every received word into one of 16 flip-flop entries and sends its Gray write
// pointer across to ring_clk. The ring_clk side runs its own slot counter, locks by reading a
// start word just as the counter reaches word 0, and then reads one word per cycle. At each slot
// boundary it checks framing and fill, and inserts or skips a whole empty slot to absorb a slip.
module ring_rx_buffer (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [127:0] rx_data,
  input  logic         rx_start,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_rst_n,
  input  logic         scan_en,

  output logic [127:0] eb_data,
  output logic         eb_start,
  output logic         eb_live,
  output logic         st_locked,
  output logic [3:0]   st_fill,
  output logic         ev_slip
);

  localparam int DEPTH = 16;

  // Fill is counted in words held from word 0 on. The synchronized write pointer trails the
  // writes by two to three words, so two are added to what it shows, and the slot decision adds
  // one more because it looks one cycle before word 0 is read. The lock search drops whole slots
  // so that it locks at 8 to 11, and a locked buffer that reaches 15 has been overrun and locks
  // again.
  localparam logic [4:0] SYNC_WORDS = 5'd2;
  localparam logic [4:0] LOCK_FILL = 5'd8;
  localparam logic [4:0] LOCK_LIMIT = 5'd11;
  localparam logic [4:0] LOW_FILL = 5'd4;
  localparam logic [4:0] SKIP_FILL = 5'd13;
  localparam logic [4:0] OVERRUN_FILL = 5'd15;

  // Input register at the pins
  logic [127:0] pin_data;
  logic         pin_start;

  always_ff @(posedge rx_clk)
    pin_data <= rx_data;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n)
      pin_start <= 1'b0;
    else
      pin_start <= rx_start;
  end

  // Write pointer, binary and Gray
  logic [4:0] write_ptr;
  logic [4:0] write_next;
  logic [4:0] write_gray;

  assign write_next = write_ptr + 5'd1;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_ptr <= 5'd0;
      write_gray <= 5'd0;
    end else begin
      write_ptr <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Entries, each loaded through its own clock gate
  logic [127:0] entry_data [DEPTH];
  logic [DEPTH-1:0] entry_start;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] word;
    logic         start;

    clock_gate u_gate (
      .clk        (rx_clk),
      .enable     (write_ptr[3:0] == 4'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk)
      word <= pin_data;

    always_ff @(posedge entry_clk or negedge rx_rst_n) begin
      if (!rx_rst_n)
        start <= 1'b0;
      else
        start <= pin_start;
    end

    assign entry_data[i] = word;
    assign entry_start[i] = start;
  end

  // Write pointer into ring_clk
  logic [4:0] seen_gray;
  logic [4:0] seen_ptr;

  for (genvar i = 0; i < 5; i++) begin : g_sync
    sync_cell u_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (write_gray[i]),
      .q    (seen_gray[i])
    );
  end

  for (genvar i = 0; i < 5; i++) begin : g_binary
    assign seen_ptr[i] = ^seen_gray[4:i];
  end

  // Read side state. The read pointer is also kept in Gray, so that the empty test on words
  // 1 to 3 is a plain compare with the synchronizer outputs, short enough to gate eb_data.
  logic [4:0] read_ptr;
  logic [4:0] read_next;
  logic [4:0] read_gray;
  logic [1:0] word_index;
  logic       locked;
  logic       slot_live;
  logic       next_live;
  logic [4:0] fill_seen;

  assign fill_seen = seen_ptr - read_ptr;

  // Head entry, the next word 0 and the one after it
  logic       head_start;
  logic [3:0] candidate;
  logic [4:0] search_fill;
  logic [4:0] slot_fill;
  logic       candidate_start;
  logic       candidate_full;
  logic       candidate_token;
  logic       following_start;

  assign head_start = entry_start[read_ptr[3:0]];
  assign candidate = read_ptr[3:0] + {3'd0, slot_live};
  assign search_fill = fill_seen + SYNC_WORDS;
  assign slot_fill = fill_seen - {4'd0, slot_live} + SYNC_WORDS + 5'd1;
  assign candidate_start = entry_start[candidate];
  assign candidate_full = entry_data[candidate][kayagum_pkg::HDR_FULL];
  assign candidate_token = entry_data[candidate][kayagum_pkg::HDR_TOKEN];
  assign following_start = entry_start[candidate + 4'd4];

  // Words 1 to 3 of a live slot must be held and must not be a start
  logic word_error;

  assign word_error = locked && slot_live && word_index != 2'd3 && (seen_gray == read_gray || head_start);

  // Slot boundary decision, one word ahead of word 0
  logic boundary;
  logic go_filler;
  logic go_unlock;
  logic go_skip;

  assign boundary = locked && word_index == 2'd2 && !word_error;
  assign go_filler = boundary && slot_fill < LOW_FILL;
  assign go_unlock = boundary && !go_filler && (slot_fill >= OVERRUN_FILL || !candidate_start);
  assign go_skip = boundary && !go_filler && !go_unlock && slot_fill >= SKIP_FILL && !candidate_full && !candidate_token && following_start;

  // Lock search. A start at the head waits for the counter's word 3, and the fill grows while
  // it waits, so a start that would lock above the limit is dropped with its whole slot.
  logic [4:0] lock_fill;
  logic       search_flush;
  logic       search_drop;
  logic       search_lock;

  assign lock_fill = search_fill + {3'd0, 2'd3 - word_index};
  assign search_flush = !locked && (head_start ? lock_fill > LOCK_LIMIT : search_fill > LOCK_LIMIT);
  assign search_drop = !locked && !head_start && !search_flush && search_fill >= LOCK_FILL;
  assign search_lock = !locked && head_start && !search_flush && search_fill >= LOCK_FILL && word_index == 2'd3;

  // Read of the next word
  logic read_word;

  always_comb begin
    if (!locked)
      read_word = search_lock;
    else if (word_index == 2'd3)
      read_word = next_live;
    else
      read_word = slot_live && !word_error;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eb_data <= '0;
      eb_live <= 1'b0;
    end else begin
      eb_data <= read_word ? entry_data[read_ptr[3:0]] : '0;
      eb_live <= read_word;
    end
  end

  always_comb begin
    if (search_flush)
      read_next = read_ptr + 5'd4;
    else if (search_drop)
      read_next = read_ptr + 5'd1;
    else if (go_skip)
      read_next = read_ptr + {4'd0, slot_live} + 5'd4;
    else if (read_word)
      read_next = read_ptr + 5'd1;
    else
      read_next = read_ptr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= 5'd0;
      read_gray <= 5'd0;
    end else begin
      read_ptr <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // Slot counter. It runs on the ring reset alone, so that rx_rst_n does not move the
  // transmitted framing.
  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      word_index <= 2'd3;
      eb_start <= 1'b0;
    end else begin
      word_index <= word_index + 2'd1;
      eb_start <= word_index == 2'd3;
    end
  end

  // Framing state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      slot_live <= 1'b0;
      next_live <= 1'b0;
      ev_slip <= 1'b0;
    end else begin
      ev_slip <= word_error || go_filler || go_unlock || go_skip;
      if (search_lock) begin
        locked <= 1'b1;
        slot_live <= 1'b1;
      end else if (word_error || go_unlock) begin
        locked <= 1'b0;
        slot_live <= 1'b0;
      end else if (word_index == 2'd3) begin
        slot_live <= locked && next_live;
      end
      if (boundary)
        next_live <= !go_filler && !go_unlock;
    end
  end

  assign st_locked = locked;

  // Fill as shown in STATUS, saturated to four bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      st_fill <= 4'd0;
    else if (word_index == 2'd2)
      st_fill <= slot_fill[4] ? 4'hF : slot_fill[3:0];
  end

  // Every word read must already be visible through the synchronized pointer
  always_ff @(posedge clk) begin
    if (read_word)
      assert (rst_n !== 1'b1 || (fill_seen != 5'd0 && fill_seen <= 5'(DEPTH + 3)));
  end

endmodule
