// Slot and cell format shared by the ring units
package kayagum_pkg;

  // Word 0 header fields, as bit positions in the 128-bit ring word
  localparam int HDR_FULL = 127;
  localparam int HDR_TOKEN = 126;
  localparam int HDR_MONITOR = 125;
  localparam int HDR_SRC_HI = 124;
  localparam int HDR_SRC_LO = 120;
  localparam int HDR_DST_HI = 119;
  localparam int HDR_DST_LO = 115;
  localparam int HDR_CLASS_HI = 114;
  localparam int HDR_CLASS_LO = 113;
  localparam int HDR_SEQ_HI = 112;
  localparam int HDR_SEQ_LO = 105;
  localparam int HDR_FIRST = 104;
  localparam int HDR_LAST = 103;
  localparam int HDR_LEN_HI = 102;
  localparam int HDR_LEN_LO = 97;
  localparam int HDR_RSVD_HI = 96;
  localparam int HDR_RSVD_LO = 88;
  localparam int HDR_PCRC_HI = 87;
  localparam int HDR_PCRC_LO = 72;
  localparam int HDR_CRC_HI = 71;
  localparam int HDR_CRC_LO = 64;

  localparam int CELL_BYTES = 56;
  localparam int NUM_CELLS = 128;

  // Header CRC: CRC-8, polynomial x^8 + x^2 + x + 1, zero start, MSB first
  function automatic logic [7:0] header_crc(input logic [55:0] bits);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 55; i >= 0; i--) begin
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  // Header CRC of a complete word 0, over bits 127:72
  function automatic logic [7:0] word0_crc(input logic [127:0] word);
    return header_crc(word[127:72]);
  endfunction

  // Payload CRC: CRC-16, polynomial x^16 + x^12 + x^5 + 1, start 16'hFFFF, MSB first
  function automatic logic [15:0] payload_crc_step64(input logic [15:0] crc_in, input logic [63:0] bits);
    logic [15:0] crc;
    logic feedback;
    crc = crc_in;
    for (int i = 63; i >= 0; i--) begin
      feedback = crc[15] ^ bits[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  localparam logic [15:0] PAYLOAD_CRC_START = 16'hFFFF;

  // Empty slot word 0: every header bit clear but the token, CRC filled in
  function automatic logic [127:0] empty_word0(input logic token);
    logic [127:0] word;
    word = '0;
    word[HDR_TOKEN] = token;
    word[HDR_CRC_HI:HDR_CRC_LO] = word0_crc(word);
    return word;
  endfunction

endpackage
