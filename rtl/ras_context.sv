// Reassembly contexts, ready list and free list of the reassembly buffer.
// Each cell descriptor is handled in a frame of four cycles: its context is
// read in phase 0, decided in phase 2 and written back in phase 3, so the
// next frame always reads a finished write. The open flag and age of every
// context sit in flip-flops, so the sweep needs the RAM only to free a stale
// packet. Dropped chains join a garbage list, which a walker returns to the
// free list one link read at a time.
//
//   Context word at {source, class}     Link word at 128 + cell
//   bits 6:0    head cell               bits 6:0  next cell
//   bits 13:7   tail cell
//   bits 21:14  expected sequence
module ras_context (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] cfg_sweep_interval,
  input  logic        cd_valid,
  input  logic        cd_has_cell,
  input  logic [6:0]  cd_cell,
  input  logic [4:0]  cd_src,
  input  logic [1:0]  cd_class,
  input  logic [7:0]  cd_seq,
  input  logic        cd_first,
  input  logic        cd_last,
  input  logic        cd_crc_ok,
  output logic        alloc_valid,
  output logic [6:0]  alloc_cell,
  input  logic        alloc_take,
  output logic        out_valid,
  output logic [6:0]  out_cell,
  input  logic        out_ready,
  input  logic        free_valid,
  input  logic [6:0]  free_cell,
  output logic        ctx_wr_en,
  output logic [7:0]  ctx_wr_addr,
  output logic [31:0] ctx_wr_data,
  output logic        ctx_rd_en,
  output logic [7:0]  ctx_rd_addr,
  input  logic [31:0] ctx_rd_data,
  output logic        ev_seq_drop,
  output logic        ev_stale,
  output logic        ev_cut
);

  // Frame phase
  logic [1:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Pending descriptor
  logic       pend_valid;
  logic       pend_clk;
  logic       pend_has_cell;
  logic [6:0] pend_cell;
  logic [6:0] pend_context;
  logic [7:0] pend_seq;
  logic       pend_first;
  logic       pend_last;
  logic       pend_crc_ok;
  logic       start_op;

  assign start_op = (phase == 2'd3) && (cd_valid || pend_valid);

  clock_gate u_pend_gate (
    .clk        (clk),
    .enable     (cd_valid),
    .test_enable(scan_en),
    .gated_clk  (pend_clk)
  );

  always_ff @(posedge pend_clk) begin
    pend_has_cell <= cd_has_cell;
    pend_cell <= cd_cell;
    pend_context <= {cd_src, cd_class};
    pend_seq <= cd_seq;
    pend_first <= cd_first;
    pend_last <= cd_last;
    pend_crc_ok <= cd_crc_ok;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pend_valid <= 1'b0;
    else if (start_op)
      pend_valid <= 1'b0;
    else if (cd_valid)
      pend_valid <= 1'b1;
  end

  // Descriptor in work
  logic       op_valid;
  logic       op_clk;
  logic       op_has_cell;
  logic [6:0] op_cell;
  logic [6:0] op_context;
  logic [7:0] op_seq;
  logic       op_first;
  logic       op_last;
  logic       op_crc_ok;
  logic       op_open;

  clock_gate u_op_gate (
    .clk        (clk),
    .enable     (start_op),
    .test_enable(scan_en),
    .gated_clk  (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_has_cell <= cd_valid ? cd_has_cell : pend_has_cell;
    op_cell <= cd_valid ? cd_cell : pend_cell;
    op_context <= cd_valid ? {cd_src, cd_class} : pend_context;
    op_seq <= cd_valid ? cd_seq : pend_seq;
    op_first <= cd_valid ? cd_first : pend_first;
    op_last <= cd_valid ? cd_last : pend_last;
    op_crc_ok <= cd_valid ? cd_crc_ok : pend_crc_ok;
  end

  // Read tags: request cycle, wait cycle, data cycle
  localparam int TAG_CELL = 0;
  localparam int TAG_STALE = 1;
  localparam int TAG_READY = 2;
  localparam int TAG_GARBAGE = 3;

  logic [3:0] tag_request;
  logic [3:0] tag_wait;
  logic [3:0] tag_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_wait <= 4'd0;
      tag_data <= 4'd0;
    end else begin
      tag_wait <= tag_request;
      tag_data <= tag_wait;
    end
  end

  // Read data fields
  logic [6:0] read_head;
  logic [6:0] read_tail;
  logic [7:0] read_next_seq;
  logic [6:0] read_link;

  assign read_head = ctx_rd_data[6:0];
  assign read_tail = ctx_rd_data[13:7];
  assign read_next_seq = ctx_rd_data[21:14];
  assign read_link = ctx_rd_data[6:0];

  // Context flags
  logic [127:0] context_open;
  logic [1:0]   context_age [128];

  // Sweep timer and pointer
  logic [15:0] sweep_count;
  logic        sweep_due;
  logic [6:0]  sweep_pointer;
  logic        visit;
  logic        visit_open;
  logic [1:0]  visit_age;
  logic        visit_active;
  logic        stale;
  logic        age_step;
  logic        sweep_expire;

  assign sweep_expire = (cfg_sweep_interval != 16'd0) && (sweep_count >= cfg_sweep_interval - 16'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sweep_count <= 16'd0;
    else if (cfg_sweep_interval == 16'd0 || sweep_expire)
      sweep_count <= 16'd0;
    else
      sweep_count <= sweep_count + 16'd1;
  end

  assign visit = sweep_due && (phase == 2'd0);

  // Flags of the next visit are taken in phase 3, when nothing changes them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit_open <= 1'b0;
      visit_age <= 2'd0;
    end else if (phase == 2'd3) begin
      visit_open <= context_open[sweep_pointer];
      visit_age <= context_age[sweep_pointer];
    end
  end

  // A cell in work for the same context counts as its arrival
  assign visit_active = visit && visit_open && !(op_valid && op_context == sweep_pointer);
  assign stale = visit_active && (visit_age == 2'd2);
  assign age_step = visit_active && (visit_age != 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_due <= 1'b0;
      sweep_pointer <= 7'd0;
      ev_stale <= 1'b0;
    end else begin
      ev_stale <= stale;
      if (sweep_expire)
        sweep_due <= 1'b1;
      else if (visit)
        sweep_due <= 1'b0;
      if (visit)
        sweep_pointer <= sweep_pointer + 7'd1;
    end
  end

  // Cell decision in phase 2
  logic       cell_done;
  logic       seq_match;
  logic       accept;
  logic       drop_open;
  logic       new_open;
  logic       complete;
  logic       chain_link;
  logic       free_own;
  logic [6:0] new_head;

  assign cell_done = tag_data[TAG_CELL];
  assign seq_match = op_seq == read_next_seq;
  assign accept = op_has_cell && op_crc_ok && (op_first || (op_open && seq_match));
  assign drop_open = op_open && !(accept && !op_first);
  assign new_open = accept && !op_last;
  assign complete = accept && op_last;
  assign chain_link = accept && !op_first;
  assign free_own = op_has_cell && !accept;
  assign new_head = op_first ? op_cell : read_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_open <= 1'b0;
      ev_cut <= 1'b0;
      ev_seq_drop <= 1'b0;
    end else begin
      if (start_op)
        op_valid <= 1'b1;
      else if (cell_done)
        op_valid <= 1'b0;
      if (phase == 2'd1 && op_valid)
        op_open <= context_open[op_context];
      ev_cut <= cell_done && accept && op_first && op_open;
      ev_seq_drop <= cell_done && op_has_cell && op_crc_ok && !op_first && !(op_open && seq_match);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      context_open <= '0;
    else if (stale)
      context_open[sweep_pointer] <= 1'b0;
    else if (cell_done)
      context_open[op_context] <= new_open;
  end

  // Ages are only read while the context is open, and opening clears them
  always_ff @(posedge clk) begin
    if (age_step)
      context_age[sweep_pointer] <= visit_age + 2'd1;
    if (cell_done)
      context_age[op_context] <= 2'd0;
  end

  // Ready list. The link of the head is read ahead, and a link that lands is
  // used in the same cycle, so the egress can take a cell every three cycles.
  logic       ready_nonempty;
  logic [6:0] ready_head;
  logic [6:0] ready_tail;
  logic [6:0] ready_next;
  logic       ready_next_ok;
  logic       ready_in_flight;
  logic       ready_single;
  logic       ready_arriving;
  logic [6:0] ready_next_value;
  logic       ready_pop;
  logic       ready_empty_at_append;
  logic       ready_append;

  assign ready_single = ready_head == ready_tail;
  assign ready_arriving = tag_data[TAG_READY];
  assign ready_next_value = ready_next_ok ? ready_next : read_link;
  assign out_valid = ready_nonempty && (ready_single || ready_next_ok || ready_arriving);
  assign out_cell = ready_head;
  assign ready_pop = out_valid && out_ready;
  assign ready_empty_at_append = !ready_nonempty || (ready_pop && ready_single);
  assign ready_append = cell_done && complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_nonempty <= 1'b0;
      ready_head <= 7'd0;
      ready_tail <= 7'd0;
      ready_next <= 7'd0;
      ready_next_ok <= 1'b0;
    end else begin
      if (ready_append && ready_empty_at_append) begin
        ready_nonempty <= 1'b1;
        ready_head <= new_head;
        ready_tail <= op_cell;
        ready_next_ok <= 1'b0;
      end else begin
        if (ready_pop && ready_single) begin
          ready_nonempty <= 1'b0;
        end else if (ready_pop) begin
          ready_head <= ready_next_value;
          ready_next_ok <= 1'b0;
        end else if (ready_arriving) begin
          ready_next <= read_link;
          ready_next_ok <= 1'b1;
        end
        if (ready_append)
          ready_tail <= op_cell;
      end
    end
  end

  // Garbage list. A lone cell leaves it only in phases 0 and 1, because the
  // appends come in phases 2 and 3 and must not meet an emptying list.
  logic       garbage_nonempty;
  logic [6:0] garbage_head;
  logic [6:0] garbage_tail;
  logic       garbage_in_flight;
  logic       garbage_single;
  logic       garbage_pop_lone;
  logic       garbage_pop_linked;
  logic       stale_done;
  logic       garbage_append;
  logic [6:0] garbage_chain_head;
  logic [6:0] garbage_chain_tail;

  assign garbage_single = garbage_head == garbage_tail;
  assign garbage_pop_lone = garbage_nonempty && garbage_single && !garbage_in_flight && !phase[1];
  assign garbage_pop_linked = tag_data[TAG_GARBAGE];
  assign stale_done = tag_data[TAG_STALE];
  assign garbage_append = (cell_done && drop_open) || stale_done;
  assign garbage_chain_head = read_head;
  assign garbage_chain_tail = read_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      garbage_nonempty <= 1'b0;
      garbage_head <= 7'd0;
      garbage_tail <= 7'd0;
    end else begin
      if (garbage_append && !garbage_nonempty) begin
        garbage_nonempty <= 1'b1;
        garbage_head <= garbage_chain_head;
        garbage_tail <= garbage_chain_tail;
      end else begin
        if (garbage_pop_lone)
          garbage_nonempty <= 1'b0;
        else if (garbage_pop_linked)
          garbage_head <= read_link;
        if (garbage_append)
          garbage_tail <= garbage_chain_tail;
      end
    end
  end

  // Writes of the cell: at most two of context, chain link, garbage append
  // and ready append, issued in phases 3 and 0
  logic        write_context;
  logic        write_chain;
  logic        write_garbage;
  logic        write_ready;
  logic [31:0] context_word;
  logic        first_write;
  logic [7:0]  first_addr;
  logic [31:0] first_data;
  logic        second_write;
  logic [7:0]  second_addr;
  logic [31:0] second_data;

  assign write_context = cell_done && new_open;
  assign write_chain = cell_done && chain_link;
  assign write_garbage = cell_done && drop_open && garbage_nonempty;
  assign write_ready = cell_done && complete && !ready_empty_at_append;
  assign context_word = {10'd0, op_seq + 8'd1, op_cell, new_head};

  always_comb begin
    first_write = write_context || write_chain || write_garbage || write_ready;
    if (write_context) begin
      first_addr = {1'b0, op_context};
      first_data = context_word;
    end else if (write_chain) begin
      first_addr = {1'b1, read_tail};
      first_data = {25'd0, op_cell};
    end else if (write_garbage) begin
      first_addr = {1'b1, garbage_tail};
      first_data = {25'd0, read_head};
    end else begin
      first_addr = {1'b1, ready_tail};
      first_data = {25'd0, new_head};
    end
  end

  always_comb begin
    second_write = (write_context && (write_chain || write_garbage))
                || (write_ready && (write_chain || write_garbage));
    if (write_ready) begin
      second_addr = {1'b1, ready_tail};
      second_data = {25'd0, new_head};
    end else if (write_chain) begin
      second_addr = {1'b1, read_tail};
      second_data = {25'd0, op_cell};
    end else begin
      second_addr = {1'b1, garbage_tail};
      second_data = {25'd0, read_head};
    end
  end

  // Stale chain append, computed in phase 3
  logic stale_write;

  assign stale_write = stale_done && garbage_nonempty;

  // RAM ports by phase of the frame
  //   Phase  Read port              Write port
  //   0      cell context           second write of the cell
  //   1      stale context          stale chain append
  //   2      ready or garbage link  none
  //   3      ready or garbage link  context, or first link write of the cell
  // A walker also takes phase 0 or 1 when no cell or stale read needs it.

  // Queued writes and the write port
  logic        queue_second_valid;
  logic [7:0]  queue_second_addr;
  logic [31:0] queue_second_data;
  logic        queue_stale_valid;
  logic [7:0]  queue_stale_addr;
  logic [6:0]  queue_stale_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_second_valid <= 1'b0;
      queue_stale_valid <= 1'b0;
    end else begin
      queue_second_valid <= second_write;
      queue_stale_valid <= stale_write;
    end
  end

  always_ff @(posedge clk) begin
    if (second_write) begin
      queue_second_addr <= second_addr;
      queue_second_data <= second_data;
    end
    if (stale_write) begin
      queue_stale_addr <= {1'b1, garbage_tail};
      queue_stale_data <= read_head;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_wr_en <= 1'b0;
      ctx_wr_addr <= 8'd0;
      ctx_wr_data <= 32'd0;
    end else if (first_write) begin
      ctx_wr_en <= 1'b1;
      ctx_wr_addr <= first_addr;
      ctx_wr_data <= first_data;
    end else if (queue_second_valid) begin
      ctx_wr_en <= 1'b1;
      ctx_wr_addr <= queue_second_addr;
      ctx_wr_data <= queue_second_data;
    end else if (queue_stale_valid) begin
      ctx_wr_en <= 1'b1;
      ctx_wr_addr <= queue_stale_addr;
      ctx_wr_data <= {25'd0, queue_stale_data};
    end else begin
      ctx_wr_en <= 1'b0;
    end
  end

  // Walker reads. A link that a queued write is about to change is not read.
  // On a pop the link of the new head is requested at once, unless the new
  // head is the tail, whose link an append in this cycle may be writing.
  logic       slot_taken;
  logic [6:0] ready_candidate;
  logic       ready_wants;
  logic       ready_blocked;
  logic       garbage_blocked;
  logic       ready_read;
  logic       garbage_read;

  always_comb begin
    if (ready_pop) begin
      ready_candidate = ready_next_value;
      ready_wants = !ready_single && (ready_next_value != ready_tail);
    end else begin
      ready_candidate = ready_head;
      ready_wants = ready_nonempty && !ready_single && !ready_next_ok && !ready_in_flight;
    end
  end

  assign slot_taken = start_op || stale;
  assign ready_blocked = (queue_second_valid && queue_second_addr == {1'b1, ready_candidate})
                      || (queue_stale_valid && queue_stale_addr == {1'b1, ready_candidate});
  assign garbage_blocked = (queue_second_valid && queue_second_addr == {1'b1, garbage_head})
                        || (queue_stale_valid && queue_stale_addr == {1'b1, garbage_head});
  assign ready_read = !slot_taken && ready_wants && !ready_blocked;
  assign garbage_read = !slot_taken && !ready_read && garbage_nonempty && !garbage_single
                     && !garbage_in_flight && !garbage_blocked;

  // Read port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_rd_en <= 1'b0;
      ctx_rd_addr <= 8'd0;
      tag_request <= 4'd0;
    end else begin
      ctx_rd_en <= start_op || stale || ready_read || garbage_read;
      tag_request <= 4'd0;
      if (start_op) begin
        ctx_rd_addr <= {1'b0, cd_valid ? {cd_src, cd_class} : pend_context};
        tag_request[TAG_CELL] <= 1'b1;
      end else if (stale) begin
        ctx_rd_addr <= {1'b0, sweep_pointer};
        tag_request[TAG_STALE] <= 1'b1;
      end else if (ready_read) begin
        ctx_rd_addr <= {1'b1, ready_candidate};
        tag_request[TAG_READY] <= 1'b1;
      end else if (garbage_read) begin
        ctx_rd_addr <= {1'b1, garbage_head};
        tag_request[TAG_GARBAGE] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_in_flight <= 1'b0;
      garbage_in_flight <= 1'b0;
    end else begin
      if (ready_read)
        ready_in_flight <= 1'b1;
      else if (tag_data[TAG_READY])
        ready_in_flight <= 1'b0;
      if (garbage_read)
        garbage_in_flight <= 1'b1;
      else if (tag_data[TAG_GARBAGE])
        garbage_in_flight <= 1'b0;
    end
  end

  // Free map
  logic [127:0] free_map;
  logic [127:0] free_set;
  logic [127:0] free_clear;
  logic         alloc_fire;

  assign alloc_fire = alloc_valid && alloc_take;

  always_comb begin
    free_set = '0;
    if (free_valid)
      free_set[free_cell] = 1'b1;
    if (cell_done && free_own)
      free_set[op_cell] = 1'b1;
    if (garbage_pop_lone || garbage_pop_linked)
      free_set[garbage_head] = 1'b1;
    free_clear = '0;
    if (alloc_fire)
      free_clear[alloc_cell] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      free_map <= '1;
    else
      free_map <= (free_map | free_set) & ~free_clear;
  end

  // Allocation in two stages: lowest group of eight with a free cell, then
  // the lowest free cell in it. After a take the offer drops for two cycles
  // so that both stages see the cleared bit.
  logic [15:0] group_any;
  logic [3:0]  group_first;
  logic [3:0]  group_index;
  logic [7:0]  group_bits;
  logic [2:0]  bit_first;
  logic        alloc_settle;

  always_comb begin
    for (int group = 0; group < 16; group++)
      group_any[group] = |free_map[8 * group +: 8];
    group_first = 4'd0;
    for (int group = 15; group >= 0; group--)
      if (group_any[group])
        group_first = 4'(group);
  end

  assign group_bits = free_map[8 * group_index +: 8];

  always_comb begin
    bit_first = 3'd0;
    for (int position = 7; position >= 0; position--)
      if (group_bits[position])
        bit_first = 3'(position);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_index <= 4'd0;
      alloc_valid <= 1'b0;
      alloc_cell <= 7'd0;
      alloc_settle <= 1'b1;
    end else begin
      // Checks wait for a known reset, which the synchronizer gives only
      // after two edges at power-up
      assert (rst_n !== 1'b1 || !(cd_valid && pend_valid));
      assert (rst_n !== 1'b1 || (!cell_done || phase == 2'd2));
      assert (rst_n !== 1'b1 || (!stale_done || phase == 2'd3));
      assert (rst_n !== 1'b1 || !(ctx_rd_en && ctx_wr_en && ctx_rd_addr == ctx_wr_addr));
      assert (rst_n !== 1'b1 || (free_set & free_map) == '0);
      assert (rst_n !== 1'b1 || (!alloc_fire || free_map[alloc_cell]));
      assert (rst_n !== 1'b1 || !(first_write && (queue_second_valid || queue_stale_valid)));
      assert (rst_n !== 1'b1 || !(queue_second_valid && queue_stale_valid));
      group_index <= group_first;
      if (alloc_fire) begin
        alloc_valid <= 1'b0;
        alloc_settle <= 1'b1;
      end else if (alloc_settle) begin
        alloc_valid <= 1'b0;
        alloc_settle <= 1'b0;
      end else begin
        alloc_valid <= |group_bits;
        alloc_cell <= {group_index, bit_first};
      end
    end
  end

  // Upper bits of the read word belong to no field
  logic unused_read_bits;

  assign unused_read_bits = ^ctx_rd_data[31:22];

endmodule
