// On word 0 of every slot we decide in one cycle whether the slot passes, leaves empty or takes
// the staged cell, and we register that choice beside the received word (stage 2). The transmit
// register (stage 3) then builds the four words from the choice, and on word 0 it sets the token
// and monitor bits and corrects the header CRC by XOR-ing in fixed constants. The module also
// keeps the insertion credit and, at the token master, the token's start, measurement and repair.
module slot_access
  import kayagum_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cfg_enable,
  input  logic         cfg_master,
  input  logic [7:0]   cfg_quota,
  input  logic [3:0]   cfg_token_timeout,

  input  logic [127:0] cl_data,
  input  logic         cl_start,
  input  logic [1:0]   cl_word,
  input  logic         cl_full,
  input  logic         cl_token,
  input  logic         cl_monitor,
  input  logic         cl_crc_ok,
  input  logic         cl_local,
  input  logic         cl_returned,
  input  logic [4:0]   cl_src,
  input  logic [4:0]   cl_dst,

  input  logic         ins_valid,
  input  logic [511:0] ins_data,
  input  logic [4:0]   ins_dest,
  output logic         ins_take,

  output logic [127:0] tx_data,
  output logic         tx_start,

  output logic         rm_valid,
  output logic         rm_start,
  output logic [127:0] rm_data,

  output logic         st_token_seen,
  output logic [15:0]  st_rotation_slots,

  output logic         ev_sent,
  output logic [4:0]   ev_sent_dest,
  output logic         ev_returned,
  output logic [4:0]   ev_returned_dest,
  output logic         ev_crc_error,
  output logic         ev_unclaimed,
  output logic         ev_local,
  output logic         ev_token_removed,
  output logic         ev_token_regenerated
);

  // CRC change for one header bit, from the linearity of the header CRC
  localparam logic [55:0] TOKEN_BIT = 56'(1) << (HDR_TOKEN - HDR_PCRC_LO);
  localparam logic [55:0] MONITOR_BIT = 56'(1) << (HDR_MONITOR - HDR_PCRC_LO);
  localparam logic [7:0] TOKEN_CRC = header_crc(TOKEN_BIT);
  localparam logic [7:0] MONITOR_CRC = header_crc(MONITOR_BIT);

  // Token master states
  typedef enum logic [1:0] {
    MASTER_IDLE,
    MASTER_MEASURE,
    MASTER_RUN,
    MASTER_PURGE
  } master_state_t;

  master_state_t master_state;
  logic          master_on;
  logic [15:0]   slot_count;
  logic [15:0]   lap_count;
  logic [3:0]    laps_missed;
  logic [15:0]   rotation;
  logic          rotation_valid;
  logic [16:0]   purge_count;
  logic          timeout_due;
  logic          early_due;
  logic          purge_done;

  logic [7:0]    credit;
  logic          credit_nonzero;
  logic          quota_nonzero;

  assign master_on = cfg_enable && cfg_master;

  // Cases of the decision, in order
  logic crc_error;
  logic arrived_empty;
  logic remove_local;
  logic remove_returned;
  logic remove_unclaimed;

  assign crc_error = !cl_crc_ok;
  assign arrived_empty = cl_crc_ok && !cl_full;
  assign remove_local = cfg_enable && cl_local;
  assign remove_returned = cfg_enable && cl_returned;
  assign remove_unclaimed = master_on && cl_crc_ok && cl_full && cl_monitor && !cl_local && !cl_returned;

  // Token on the leaving slot
  logic token_arrived;
  logic token_back;
  logic token_early;
  logic token_drop;
  logic token_start;
  logic token_regenerate;
  logic token_leaves;

  assign token_arrived = cl_crc_ok && cl_token;
  assign token_back = master_on && token_arrived;
  assign token_early = token_back && master_state == MASTER_RUN && early_due;
  assign token_drop = token_early || (token_back && master_state == MASTER_PURGE);

  always_comb begin
    token_start = 1'b0;
    token_regenerate = 1'b0;
    if (master_on && !crc_error) begin
      case (master_state)
        MASTER_MEASURE,
        MASTER_RUN: begin
          token_regenerate = timeout_due && !token_arrived;
          token_start = token_regenerate;
        end
        MASTER_PURGE:
          token_start = purge_done;
        default:
          token_start = 1'b0;
      endcase
    end
  end

  assign token_leaves = !crc_error && (token_start || (token_arrived && !token_drop));

  // Insertion under credit
  logic emptied;
  logic refillable;
  logic credit_ok;
  logic insert;

  assign emptied = crc_error || remove_local || remove_returned || remove_unclaimed;
  assign refillable = arrived_empty || remove_local || remove_returned;
  assign credit_ok = token_leaves ? quota_nonzero : credit_nonzero;
  assign insert = cl_start && cfg_enable && ins_valid && refillable && credit_ok;
  assign ins_take = insert;

  // Word 0 header of the leaving slot
  logic       keep_received;
  logic       monitor_leaves;
  logic       base_token;
  logic       base_monitor;
  logic [7:0] crc_fix;

  assign keep_received = !insert && !emptied;

  always_comb begin
    if (insert)
      monitor_leaves = master_on;
    else if (emptied)
      monitor_leaves = 1'b0;
    else
      monitor_leaves = cl_monitor || (master_on && cl_full);
  end

  assign base_token = keep_received && cl_token;
  assign base_monitor = keep_received && cl_monitor;
  assign crc_fix = ((base_token ^ token_leaves) ? TOKEN_CRC : 8'h00) ^ ((base_monitor ^ monitor_leaves) ? MONITOR_CRC : 8'h00);

  // Stage 2, the received word and the slot's choice
  logic [127:0] stage2_data;
  logic         stage2_start;
  logic [1:0]   stage2_word;
  logic         slot_insert;
  logic         slot_empty;
  logic         slot_token;
  logic         slot_monitor;
  logic [7:0]   slot_crc_fix;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_data <= '0;
      stage2_start <= 1'b0;
      stage2_word <= 2'd0;
    end else begin
      stage2_data <= cl_data;
      stage2_start <= cl_start;
      stage2_word <= cl_word;
    end
  end

  // A word 0 without a start only follows a framing restart, and it passes as received
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_insert <= 1'b0;
      slot_empty <= 1'b0;
      slot_token <= 1'b0;
      slot_monitor <= 1'b0;
      slot_crc_fix <= 8'h00;
      rm_valid <= 1'b0;
      rm_start <= 1'b0;
    end else begin
      if (cl_start) begin
        slot_insert <= insert;
        slot_empty <= emptied && !insert;
        slot_token <= token_leaves;
        slot_monitor <= monitor_leaves;
        slot_crc_fix <= crc_fix;
        rm_valid <= remove_local;
      end else if (cl_word == 2'd0) begin
        slot_insert <= 1'b0;
        slot_empty <= 1'b0;
        rm_valid <= 1'b0;
      end
      rm_start <= cl_start && remove_local;
    end
  end

  assign rm_data = stage2_data;

  // Staged cell, captured with the decision
  logic         hold_load;
  logic         hold_clk;
  logic [511:0] hold_cell;

  assign hold_load = cl_start && ins_valid;

  clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (hold_load),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk)
    hold_cell <= ins_data;

  // Stage 3, the transmit register
  logic [127:0] cell_word;
  logic [127:0] send_word;

  always_comb begin
    case (stage2_word)
      2'd0: cell_word = hold_cell[127:0];
      2'd1: cell_word = hold_cell[255:128];
      2'd2: cell_word = hold_cell[383:256];
      default: cell_word = hold_cell[511:384];
    endcase
  end

  always_comb begin
    if (slot_insert)
      send_word = cell_word;
    else if (slot_empty)
      send_word = '0;
    else
      send_word = stage2_data;
    if (stage2_start) begin
      send_word[HDR_TOKEN] = slot_token;
      send_word[HDR_MONITOR] = slot_monitor;
      send_word[HDR_CRC_HI:HDR_CRC_LO] = send_word[HDR_CRC_HI:HDR_CRC_LO] ^ slot_crc_fix;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data <= '0;
      tx_start <= 1'b0;
    end else begin
      tx_data <= send_word;
      tx_start <= stage2_start;
    end
  end

  // Credit
  logic [7:0] credit_less;
  logic [7:0] quota_less;

  assign credit_nonzero = credit != 8'd0;
  assign quota_nonzero = cfg_quota != 8'd0;
  assign credit_less = credit - 8'd1;
  assign quota_less = cfg_quota - 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      credit <= 8'd0;
    else if (cl_start) begin
      case ({token_leaves, insert})
        2'b00: credit <= credit;
        2'b01: credit <= credit_less;
        2'b10: credit <= cfg_quota;
        default: credit <= quota_less;
      endcase
    end
  end

  // Token master. The counts restart on every start and every accepted return.
  logic count_restart;
  logic lap_full;

  assign count_restart = token_start || (token_back && !token_drop && master_state != MASTER_PURGE);
  assign lap_full = lap_count == rotation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      master_state <= MASTER_IDLE;
      rotation <= 16'd0;
      rotation_valid <= 1'b0;
      purge_count <= 17'd0;
    end else if (!master_on) begin
      master_state <= MASTER_IDLE;
      rotation <= 16'd0;
      rotation_valid <= 1'b0;
      purge_count <= 17'd0;
    end else if (cl_start) begin
      case (master_state)
        // A token from before the reset or the enable may still be out, so the
        // master removes every token for 4096 slots before it starts its own.
        MASTER_IDLE: begin
          master_state <= MASTER_PURGE;
          purge_count <= 17'd4096;
        end
        MASTER_MEASURE: begin
          if (token_back) begin
            master_state <= MASTER_RUN;
            rotation <= slot_count;
            rotation_valid <= 1'b1;
          end
        end
        MASTER_RUN: begin
          if (token_early) begin
            master_state <= MASTER_PURGE;
            rotation_valid <= 1'b0;
            purge_count <= {rotation, 1'b0};
          end else if (token_back) begin
            rotation <= slot_count;
          end else if (token_start) begin
            master_state <= MASTER_MEASURE;
          end
        end
        default: begin
          if (token_start)
            master_state <= MASTER_MEASURE;
          else if (!purge_done)
            purge_count <= purge_count - 17'd1;
        end
      endcase
    end
  end

  // Slots since the restart, saturating, and whole rotations within them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= 16'd0;
      lap_count <= 16'd0;
      laps_missed <= 4'd0;
    end else if (!master_on) begin
      slot_count <= 16'd0;
      lap_count <= 16'd0;
      laps_missed <= 4'd0;
    end else if (cl_start) begin
      if (count_restart) begin
        slot_count <= 16'd1;
        lap_count <= 16'd1;
        laps_missed <= 4'd0;
      end else begin
        if (slot_count != 16'hFFFF)
          slot_count <= slot_count + 16'd1;
        if (lap_full) begin
          lap_count <= 16'd1;
          if (laps_missed != 4'hF)
            laps_missed <= laps_missed + 4'd1;
        end else begin
          lap_count <= lap_count + 16'd1;
        end
      end
    end
  end

  // A return is early up to slot count R - 2. The window opens at the restart and closes on an
  // equality with R - 2, kept in a register of its own, so no magnitude compare sits here.
  logic [15:0] rotation_next;
  logic [15:0] early_end;

  assign rotation_next = (token_back && master_state != MASTER_PURGE) ? slot_count : rotation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_end <= 16'd0;
      early_due <= 1'b0;
    end else begin
      early_end <= rotation - 16'd2;
      if (!master_on)
        early_due <= 1'b0;
      else if (cl_start) begin
        if (count_restart)
          early_due <= rotation_next > 16'd2;
        else if (slot_count == early_end)
          early_due <= 1'b0;
      end
    end
  end

  // Master flags, settled between two word 0 decisions. No return for TOKEN_TIMEOUT x R
  // slots is the same as TOKEN_TIMEOUT full laps of R, which avoids a multiplier. While R is
  // unmeasured the limit is 4096 slots.
  logic [4:0] laps_done;

  assign laps_done = {1'b0, laps_missed} + {4'd0, lap_full};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_due <= 1'b0;
      purge_done <= 1'b0;
    end else begin
      if (rotation_valid)
        timeout_due <= cfg_token_timeout != 4'd0 && laps_done >= {1'b0, cfg_token_timeout};
      else
        timeout_due <= slot_count[15:12] != 4'd0;
      purge_done <= purge_count == 17'd0;
    end
  end

  assign st_rotation_slots = rotation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      st_token_seen <= 1'b0;
    else if (cl_start && token_leaves)
      st_token_seen <= 1'b1;
  end

  // Events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_sent <= 1'b0;
      ev_sent_dest <= 5'd0;
      ev_returned <= 1'b0;
      ev_returned_dest <= 5'd0;
      ev_crc_error <= 1'b0;
      ev_unclaimed <= 1'b0;
      ev_local <= 1'b0;
      ev_token_removed <= 1'b0;
      ev_token_regenerated <= 1'b0;
    end else begin
      ev_sent <= insert;
      ev_sent_dest <= ins_dest;
      ev_returned <= cl_start && remove_returned;
      ev_returned_dest <= cl_dst;
      ev_crc_error <= cl_start && crc_error;
      ev_unclaimed <= cl_start && remove_unclaimed;
      ev_local <= cl_start && remove_local;
      ev_token_removed <= cl_start && token_early;
      ev_token_regenerated <= cl_start && token_regenerate;
    end
  end

  // Contract of the classify flags
  always_ff @(posedge clk) begin
    if (cl_start) begin
      assert (!(cl_local && cl_returned));
      assert (!cl_returned || cl_src != cl_dst);
      assert (cl_crc_ok || !(cl_local || cl_returned));
    end
  end

endmodule
