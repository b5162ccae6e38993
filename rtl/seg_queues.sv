// Destination queues of the segmentation buffer, its free list and the
// sequence numbers. Heads and tails are flip-flops and the links sit in the
// link RAM, so a queue whose head is taken sits out of the round robin until
// the link of the old head comes back three cycles later. Sequence numbers
// live in the same RAM behind valid bits, one request at a time.
//
// Link RAM schedule, one access per port and cycle:
//   write port  enqueue link, else sequence write-back (a deferred write-back
//               goes first in the next cycle, with enq_ready low)
//   read port   dequeue link, else sequence read (which then waits a cycle)
// The macro's read during a write of the same address is undefined, so no
// entry is ever read before its last write has landed:
//   - an enqueue behind a one-cell queue whose head is taken in the same
//     cycle makes the new cell the head directly instead of reading its link
//   - a write-back reaches the macro at least a cycle before the next request
//     can read it, and a deferred one holds the next read back a cycle
module seg_queues
  import kayagum_pkg::*;
#(
  parameter int NUM_DEST = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        alloc_valid,
  output logic [6:0]  alloc_cell,
  input  logic        alloc_take,
  input  logic        seq_req,
  input  logic [6:0]  seq_index,
  output logic        seq_ack,
  output logic [7:0]  seq_value,
  input  logic        enq_valid,
  input  logic [6:0]  enq_cell,
  input  logic [4:0]  enq_dest,
  output logic        enq_ready,
  output logic        q_valid,
  output logic [6:0]  q_cell,
  output logic [4:0]  q_dest,
  input  logic        q_take,
  input  logic        free_valid,
  input  logic [6:0]  free_cell,
  output logic        link_wr_en,
  output logic [7:0]  link_wr_addr,
  output logic [31:0] link_wr_data,
  output logic        link_rd_en,
  output logic [7:0]  link_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] link_rd_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int QUEUE_BITS = (NUM_DEST > 16) ? 5 : 4;
  localparam int NUM_SEQ = 128;

  // Lowest set bit, in two levels
  function automatic logic [6:0] lowest_set(input logic [127:0] bits);
    logic [15:0]      group_any;
    logic [15:0][2:0] group_index;
    logic [3:0]       group;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[8*g +: 8];
      group_index[g] = '0;
      for (int j = 7; j >= 0; j--)
        if (bits[8*g + j])
          group_index[g] = 3'(j);
    end
    group = '0;
    for (int g = 15; g >= 0; g--)
      if (group_any[g])
        group = 4'(g);
    return {group, group_index[group]};
  endfunction

  function automatic logic [4:0] lowest_queue(input logic [31:0] bits);
    logic [3:0]      group_any;
    logic [3:0][2:0] group_index;
    logic [1:0]      group;
    for (int g = 0; g < 4; g++) begin
      group_any[g] = |bits[8*g +: 8];
      group_index[g] = '0;
      for (int j = 7; j >= 0; j--)
        if (bits[8*g + j])
          group_index[g] = 3'(j);
    end
    group = '0;
    for (int g = 3; g >= 0; g--)
      if (group_any[g])
        group = 2'(g);
    return {group, group_index[group]};
  endfunction

  function automatic logic [QUEUE_BITS-1:0] queue_of(input logic [4:0] dest);
    if (int'(dest) >= NUM_DEST)
      return QUEUE_BITS'(int'(dest) - NUM_DEST);
    return QUEUE_BITS'(dest);
  endfunction

  // Free list
  logic [NUM_CELLS-1:0] free_map;
  logic [NUM_CELLS-1:0] free_map_next;

  always_comb begin
    free_map_next = free_map;
    if (alloc_take && alloc_valid)
      free_map_next[alloc_cell] = 1'b0;
    if (free_valid)
      free_map_next[free_cell] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= '1;
      alloc_valid <= 1'b0;
      alloc_cell <= '0;
    end else begin
      free_map <= free_map_next;
      alloc_valid <= |free_map_next;
      alloc_cell <= lowest_set(free_map_next);
      assert (rst_n !== 1'b1 || !free_valid || !free_map[free_cell]);
      assert (rst_n !== 1'b1 || !alloc_take || alloc_valid);
      assert (rst_n !== 1'b1 || !enq_valid || !free_map[enq_cell]);
    end
  end

  // Queue state
  logic [NUM_DEST-1:0]      nonempty;
  logic [NUM_DEST-1:0]      waiting;
  logic [NUM_DEST-1:0][6:0] head;
  logic [NUM_DEST-1:0][6:0] tail;
  logic [NUM_DEST-1:0][4:0] head_dest;

  // Read pipeline: issued, at the macro, data in the wrapper register
  logic                  read1_valid;
  logic                  read1_seq;
  logic [QUEUE_BITS-1:0] read1_queue;
  logic                  read2_valid;
  logic                  read2_seq;
  logic [QUEUE_BITS-1:0] read2_queue;
  logic                  read3_valid;
  logic                  read3_seq;
  logic [QUEUE_BITS-1:0] read3_queue;

  // Enqueue and dequeue
  logic                  enq_fire;
  logic [QUEUE_BITS-1:0] enq_queue;
  logic                  take_fire;
  logic [QUEUE_BITS-1:0] take_queue;
  logic                  take_single;
  logic                  take_read;
  logic                  enq_link_write;
  logic                  link_return;

  assign enq_fire = enq_valid & enq_ready;
  assign enq_queue = queue_of(enq_dest);
  assign take_fire = q_valid & q_take;
  assign take_queue = queue_of(q_dest);
  assign take_single = tail[take_queue] == q_cell;
  assign take_read = take_fire && !take_single;
  assign enq_link_write = enq_fire && nonempty[enq_queue];
  assign link_return = read3_valid && !read3_seq;

  logic [NUM_DEST-1:0] ready;
  logic [NUM_DEST-1:0] returning;

  for (genvar q = 0; q < NUM_DEST; q++) begin : g_queue
    logic       enq_here;
    logic       take_here;
    logic       enq_head;
    logic       head_load;
    logic       queue_clk;
    logic [6:0] head_cell;
    logic [6:0] tail_cell;

    assign enq_here = enq_fire && (enq_queue == QUEUE_BITS'(q));
    assign take_here = take_fire && (take_queue == QUEUE_BITS'(q));
    assign returning[q] = link_return && (read3_queue == QUEUE_BITS'(q));
    assign enq_head = enq_here && (!nonempty[q] || (take_here && take_single));
    assign head_load = enq_head || returning[q];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        nonempty[q] <= 1'b0;
        waiting[q] <= 1'b0;
      end else begin
        if (enq_here)
          nonempty[q] <= 1'b1;
        else if (take_here && take_single)
          nonempty[q] <= 1'b0;

        if (take_here && !take_single)
          waiting[q] <= 1'b1;
        else if (returning[q])
          waiting[q] <= 1'b0;
      end
    end

    clock_gate u_gate (
      .clk        (clk),
      .enable     (head_load || enq_here),
      .test_enable(scan_en),
      .gated_clk  (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      if (head_load)
        head_cell <= enq_head ? enq_cell : link_rd_data[6:0];
      if (enq_here)
        tail_cell <= enq_cell;
    end

    assign head[q] = head_cell;
    assign tail[q] = tail_cell;

    // With fewer queues than node IDs a queue holds several destinations
    if (NUM_DEST < 32) begin : g_multi_dest
      logic [4:0] first_dest;

      always_ff @(posedge queue_clk)
        if (head_load)
          first_dest <= enq_head ? enq_dest : link_rd_data[11:7];

      assign head_dest[q] = first_dest;
    end else begin : g_own
      assign head_dest[q] = 5'(q);
    end

    // A queue sits out while its head is on offer or its link is being read
    assign ready[q] = nonempty[q] && (!waiting[q] || returning[q]) && !(q_valid && (take_queue == QUEUE_BITS'(q)));
  end

  // Round robin over the ready queues
  logic [QUEUE_BITS-1:0] last_queue;
  logic [NUM_DEST-1:0]   after_last;
  logic [NUM_DEST-1:0]   ready_after;
  logic [QUEUE_BITS-1:0] pick;
  logic [6:0]            pick_cell;
  logic [4:0]            pick_dest;

  assign after_last = {NUM_DEST{1'b1}} << (6'(last_queue) + 6'd1);
  assign ready_after = ready & after_last;
  assign pick = (|ready_after) ? QUEUE_BITS'(lowest_queue(32'(ready_after))) : QUEUE_BITS'(lowest_queue(32'(ready)));
  assign pick_cell = returning[pick] ? link_rd_data[6:0] : head[pick];
  assign pick_dest = returning[pick] ? link_rd_data[11:7] : head_dest[pick];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
      q_cell <= '0;
      q_dest <= '0;
      last_queue <= '0;
    end else if (!q_valid || q_take) begin
      q_valid <= |ready;
      if (|ready) begin
        q_cell <= pick_cell;
        q_dest <= pick_dest;
        last_queue <= pick;
      end
    end
  end

  // Sequence service
  logic [NUM_SEQ-1:0] seq_valid;
  logic               seq_active;
  logic               seq_start;
  logic [6:0]         seq_slot;
  logic               seq_return;
  logic [7:0]         next_value;
  logic [7:0]         seq_current;
  logic               seq_wr_pending;

  assign seq_start = seq_req && !seq_active && !take_read && !seq_wr_pending;
  assign seq_return = read3_valid && read3_seq;
  assign seq_current = seq_valid[seq_slot] ? link_rd_data[7:0] : 8'd0;

  // Answered straight from the read data to keep the request loop at four cycles
  assign seq_ack = seq_return;
  assign seq_value = seq_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_valid <= '0;
      seq_active <= 1'b0;
      seq_slot <= '0;
      next_value <= '0;
    end else begin
      if (seq_start) begin
        seq_active <= 1'b1;
        seq_slot <= seq_index;
      end
      if (seq_return) begin
        seq_active <= 1'b0;
        seq_valid[seq_slot] <= 1'b1;
        next_value <= seq_current + 8'd1;
      end
    end
  end

  // Read port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_rd_en <= 1'b0;
      link_rd_addr <= '0;
      read1_valid <= 1'b0;
      read1_seq <= 1'b0;
      read1_queue <= '0;
      read2_valid <= 1'b0;
      read2_seq <= 1'b0;
      read2_queue <= '0;
      read3_valid <= 1'b0;
      read3_seq <= 1'b0;
      read3_queue <= '0;
    end else begin
      link_rd_en <= take_read || seq_start;
      if (take_read)
        link_rd_addr <= {1'b0, q_cell};
      else if (seq_start)
        link_rd_addr <= {1'b1, seq_index};
      read1_valid <= take_read || seq_start;
      read1_seq <= !take_read;
      read1_queue <= take_queue;
      read2_valid <= read1_valid;
      read2_seq <= read1_seq;
      read2_queue <= read1_queue;
      read3_valid <= read2_valid;
      read3_seq <= read2_seq;
      read3_queue <= read2_queue;
      assert (rst_n !== 1'b1 || !take_fire || !waiting[take_queue]);
    end
  end

  // Write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_wr_en <= 1'b0;
      link_wr_addr <= '0;
      link_wr_data <= '0;
      seq_wr_pending <= 1'b0;
    end else begin
      assert (rst_n !== 1'b1 || !seq_wr_pending || !seq_return);
      assert (rst_n !== 1'b1 || !(link_rd_en && link_wr_en && (link_rd_addr == link_wr_addr)));
      link_wr_en <= seq_wr_pending || enq_link_write || seq_return;
      seq_wr_pending <= enq_link_write && seq_return;
      if (seq_wr_pending) begin
        link_wr_addr <= {1'b1, seq_slot};
        link_wr_data <= {24'h0, next_value};
      end else if (enq_link_write) begin
        link_wr_addr <= {1'b0, tail[enq_queue]};
        link_wr_data <= {20'h0, enq_dest, enq_cell};
      end else if (seq_return) begin
        link_wr_addr <= {1'b1, seq_slot};
        link_wr_data <= {24'h0, seq_current + 8'd1};
      end
    end
  end

  assign enq_ready = !seq_wr_pending;

endmodule
