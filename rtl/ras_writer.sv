// Reassembly cell writer. A removed local cell takes a free buffer cell on
// word 0, and its four words go to the reassembly buffer through registers at
// {cell, word}. The payload CRC is stepped over the halves as they pass, and
// the cell descriptor is reported for one cycle after word 3.
module ras_writer
  import kayagum_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rm_valid,
  input  logic         rm_start,
  input  logic [127:0] rm_data,
  input  logic         alloc_valid,
  input  logic [6:0]   alloc_cell,
  output logic         alloc_take,
  output logic [3:0]   ras_wr_en,
  output logic [8:0]   ras_wr_addr,
  output logic [127:0] ras_wr_data,
  output logic         cd_valid,
  output logic         cd_has_cell,
  output logic [6:0]   cd_cell,
  output logic [4:0]   cd_src,
  output logic [1:0]   cd_class,
  output logic [7:0]   cd_seq,
  output logic         cd_first,
  output logic         cd_last,
  output logic         cd_crc_ok,
  output logic         ev_payload_crc_error,
  output logic         ev_no_buffer
);

  // Word position
  logic       word_zero;
  logic       word_other;
  logic [1:0] word_index;
  logic       word_three;

  assign word_zero = rm_valid && rm_start;
  assign word_other = rm_valid && !rm_start;
  assign word_three = word_other && (word_index == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      word_index <= 2'd0;
    else if (word_zero)
      word_index <= 2'd1;
    else if (word_other)
      word_index <= word_index + 2'd1;
  end

  // Buffer cell
  assign alloc_take = word_zero && alloc_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cd_has_cell <= 1'b0;
      cd_cell <= 7'd0;
    end else if (word_zero) begin
      cd_has_cell <= alloc_valid;
      cd_cell <= alloc_cell;
    end
  end

  // Buffer write
  logic       write_word;
  logic [6:0] write_cell;
  logic [1:0] write_index;

  assign write_word = word_zero ? alloc_valid : (word_other && cd_has_cell);
  assign write_cell = word_zero ? alloc_cell : cd_cell;
  assign write_index = word_zero ? 2'd0 : word_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ras_wr_en <= 4'b0000;
      ras_wr_addr <= 9'd0;
    end else begin
      ras_wr_en <= {4{write_word}};
      ras_wr_addr <= {write_cell, write_index};
    end
  end

  always_ff @(posedge clk)
    if (rm_valid)
      ras_wr_data <= rm_data;

  // Header fields
  logic [15:0] header_pcrc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cd_src <= 5'd0;
      cd_class <= 2'd0;
      cd_seq <= 8'd0;
      cd_first <= 1'b0;
      cd_last <= 1'b0;
      header_pcrc <= 16'd0;
    end else if (word_zero) begin
      cd_src <= rm_data[HDR_SRC_HI:HDR_SRC_LO];
      cd_class <= rm_data[HDR_CLASS_HI:HDR_CLASS_LO];
      cd_seq <= rm_data[HDR_SEQ_HI:HDR_SEQ_LO];
      cd_first <= rm_data[HDR_FIRST];
      cd_last <= rm_data[HDR_LAST];
      header_pcrc <= rm_data[HDR_PCRC_HI:HDR_PCRC_LO];
    end
  end

  // Payload CRC. The step over a word is written as a matrix, one masked
  // XOR per CRC bit, so that synthesis builds balanced trees instead of the
  // serial chain of the bit loop. The masks come from the package function.
  localparam int WORD_TERMS = 144;
  localparam int START_TERMS = 64;

  function automatic logic [15:0][WORD_TERMS-1:0] word_masks();
    logic [15:0][WORD_TERMS-1:0] masks;
    logic [WORD_TERMS-1:0] term;
    logic [15:0] column;
    for (int position = 0; position < WORD_TERMS; position++) begin
      term = WORD_TERMS'(1) << position;
      column = payload_crc_step64(payload_crc_step64(term[15:0], term[79:16]), term[143:80]);
      for (int crc_bit = 0; crc_bit < 16; crc_bit++)
        masks[crc_bit][position] = column[crc_bit];
    end
    return masks;
  endfunction

  function automatic logic [15:0][START_TERMS-1:0] start_masks();
    logic [15:0][START_TERMS-1:0] masks;
    logic [15:0] column;
    for (int position = 0; position < START_TERMS; position++) begin
      column = payload_crc_step64(16'd0, START_TERMS'(1) << position);
      for (int crc_bit = 0; crc_bit < 16; crc_bit++)
        masks[crc_bit][position] = column[crc_bit];
    end
    return masks;
  endfunction

  localparam logic [15:0][WORD_TERMS-1:0] WORD_MASK = word_masks();
  localparam logic [15:0][START_TERMS-1:0] START_MASK = start_masks();
  localparam logic [15:0] START_CONSTANT = payload_crc_step64(PAYLOAD_CRC_START, 64'd0);

  logic [15:0] crc;
  logic [15:0] crc_word;
  logic [15:0] crc_start_word;

  always_comb begin
    for (int crc_bit = 0; crc_bit < 16; crc_bit++) begin
      crc_word[crc_bit] = ^({rm_data, crc} & WORD_MASK[crc_bit]);
      crc_start_word[crc_bit] = START_CONSTANT[crc_bit] ^ (^(rm_data[63:0] & START_MASK[crc_bit]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      crc <= 16'd0;
    else if (word_zero)
      crc <= crc_start_word;
    else if (word_other)
      crc <= crc_word;
  end

  // Cell descriptor and events
  logic crc_match;

  assign crc_match = crc_word == header_pcrc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cd_valid <= 1'b0;
      cd_crc_ok <= 1'b0;
      ev_payload_crc_error <= 1'b0;
      ev_no_buffer <= 1'b0;
    end else begin
      // Checks wait for a known reset, which the synchronizer gives only
      // after two edges at power-up
      assert (rst_n !== 1'b1 || (!word_zero || word_index == 2'd0));
      cd_valid <= word_three;
      ev_payload_crc_error <= word_three && !crc_match;
      ev_no_buffer <= word_three && !cd_has_cell;
      if (word_three)
        cd_crc_ok <= crc_match;
    end
  end

endmodule
