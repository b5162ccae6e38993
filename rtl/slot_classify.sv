// Transit stage 1, which registers every word and classifies the slot on its word 0
module slot_classify
  import kayagum_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [4:0]   cfg_node_id,

  input  logic [127:0] eb_data,
  input  logic         eb_start,
  input  logic         eb_live,

  output logic [127:0] cl_data,
  output logic         cl_start,
  output logic [1:0]   cl_word,
  output logic         cl_full,
  output logic         cl_token,
  output logic         cl_monitor,
  output logic         cl_crc_ok,
  output logic         cl_local,
  output logic         cl_returned,
  output logic [4:0]   cl_src,
  output logic [4:0]   cl_dst
);

  // Header of word 0
  logic       crc_match;
  logic       full;
  logic [4:0] source;
  logic [4:0] dest;
  logic       to_us;
  logic       from_us;

  assign crc_match = word0_crc(eb_data) == eb_data[HDR_CRC_HI:HDR_CRC_LO];
  assign full = eb_data[HDR_FULL];
  assign source = eb_data[HDR_SRC_HI:HDR_SRC_LO];
  assign dest = eb_data[HDR_DST_HI:HDR_DST_LO];
  assign to_us = dest == cfg_node_id;
  assign from_us = source == cfg_node_id;

  // Every word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cl_data <= '0;
      cl_start <= 1'b0;
      cl_word <= 2'd3;
    end else begin
      cl_data <= eb_data;
      cl_start <= eb_start;
      cl_word <= eb_start ? 2'd0 : cl_word + 2'd1;
      // Filler words are an empty slot with the token clear. The check waits
      // for a known reset, which the synchronizer gives only after two edges
      // at power-up.
      assert (rst_n !== 1'b1 || eb_live || eb_data == '0);
    end
  end

  // Flags held for the slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cl_full <= 1'b0;
      cl_token <= 1'b0;
      cl_monitor <= 1'b0;
      cl_crc_ok <= 1'b1;
      cl_local <= 1'b0;
      cl_returned <= 1'b0;
      cl_src <= 5'd0;
      cl_dst <= 5'd0;
    end else if (eb_start) begin
      cl_full <= full;
      cl_token <= eb_data[HDR_TOKEN];
      cl_monitor <= eb_data[HDR_MONITOR];
      cl_crc_ok <= crc_match;
      cl_local <= full && crc_match && to_us;
      cl_returned <= full && crc_match && from_us && !to_us;
      cl_src <= source;
      cl_dst <= dest;
    end
  end

endmodule
