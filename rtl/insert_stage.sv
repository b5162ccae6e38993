// Two cells are staged in flip-flops so that slot access can insert one on every slot.
// The stages work as a two-entry queue whose older entry is offered on ins_*. Whenever a stage
// is empty we take the next cell from the queues and read its four words back to back, and
// once word 3 has landed the cell is offered and its buffer cell is freed.
module insert_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         q_valid,
  input  logic [6:0]   q_cell,
  input  logic [4:0]   q_dest,
  output logic         q_take,

  output logic         seg_rd_en,
  output logic [8:0]   seg_rd_addr,
  input  logic [127:0] seg_rd_data,

  output logic         free_valid,
  output logic [6:0]   free_cell,

  output logic         ins_valid,
  output logic [511:0] ins_data,
  output logic [4:0]   ins_dest,
  input  logic         ins_take
);

  typedef enum logic [1:0] {
    STAGE_EMPTY,
    STAGE_FILLING,
    STAGE_READY
  } stage_state_t;

  stage_state_t stage_state [2];
  logic [6:0]   stage_cell [2];
  logic [4:0]   stage_dest [2];
  logic [511:0] stage_data [2];
  logic         oldest;

  // Stage that takes the next cell, the oldest one only when both are empty
  logic have_target;
  logic target;

  always_comb begin
    if (stage_state[oldest] == STAGE_EMPTY) begin
      have_target = 1'b1;
      target = oldest;
    end else begin
      have_target = stage_state[!oldest] == STAGE_EMPTY;
      target = !oldest;
    end
  end

  // Reads go out back to back, so a new cell can start on the last word of the one before
  logic fetch_start;

  assign q_take = have_target && (!seg_rd_en || seg_rd_addr[1:0] == 2'd3);
  assign fetch_start = q_valid && q_take;

  logic fetch_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_rd_en <= 1'b0;
      seg_rd_addr <= 9'd0;
      fetch_stage <= 1'b0;
    end else if (fetch_start) begin
      seg_rd_en <= 1'b1;
      seg_rd_addr <= {q_cell, 2'd0};
      fetch_stage <= target;
    end else if (seg_rd_en && seg_rd_addr[1:0] != 2'd3) begin
      seg_rd_addr[1:0] <= seg_rd_addr[1:0] + 2'd1;
    end else begin
      seg_rd_en <= 1'b0;
    end
  end

  // Read data is used two cycles after the request
  logic       pending_valid [2];
  logic       pending_stage [2];
  logic [1:0] pending_word [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        pending_valid[i] <= 1'b0;
        pending_stage[i] <= 1'b0;
        pending_word[i] <= 2'd0;
      end
    end else begin
      pending_valid[0] <= seg_rd_en;
      pending_stage[0] <= fetch_stage;
      pending_word[0] <= seg_rd_addr[1:0];
      pending_valid[1] <= pending_valid[0];
      pending_stage[1] <= pending_stage[0];
      pending_word[1] <= pending_word[0];
    end
  end

  logic land_valid;
  logic land_stage;
  logic land_last;

  assign land_valid = pending_valid[1];
  assign land_stage = pending_stage[1];
  assign land_last = land_valid && pending_word[1] == 2'd3;

  // Staged words, one clock gate per word
  for (genvar s = 0; s < 2; s++) begin : g_stage
    for (genvar w = 0; w < 4; w++) begin : g_word
      logic         word_clk;
      logic [127:0] word;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (land_valid && land_stage == 1'(s) && pending_word[1] == 2'(w)),
        .test_enable(scan_en),
        .gated_clk  (word_clk)
      );

      always_ff @(posedge word_clk)
        word <= seg_rd_data;

      assign stage_data[s][128*w +: 128] = word;
    end
  end

  // Stage states
  logic taken;

  assign taken = ins_take && ins_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        stage_state[i] <= STAGE_EMPTY;
        stage_cell[i] <= 7'd0;
        stage_dest[i] <= 5'd0;
      end
    end else begin
      if (taken) begin
        stage_state[oldest] <= STAGE_EMPTY;
        oldest <= !oldest;
      end
      if (fetch_start) begin
        stage_state[target] <= STAGE_FILLING;
        stage_cell[target] <= q_cell;
        stage_dest[target] <= q_dest;
      end
      if (land_last)
        stage_state[land_stage] <= STAGE_READY;
    end
  end

  // Cell back to the free list once its last word is staged
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_cell <= 7'd0;
    end else begin
      free_valid <= land_last;
      free_cell <= stage_cell[land_stage];
    end
  end

  assign ins_valid = stage_state[oldest] == STAGE_READY;
  assign ins_data = stage_data[oldest];
  assign ins_dest = stage_dest[oldest];

  always_ff @(posedge clk) begin
    if (ins_take)
      assert (rst_n !== 1'b1 || ins_valid);
    if (land_valid)
      assert (rst_n !== 1'b1 || stage_state[land_stage] == STAGE_FILLING);
  end

endmodule
