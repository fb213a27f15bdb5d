// Tuple input register, tag check and tready of one channel
module hha_input_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tuple_tvalid,
  output logic         tuple_tready,
  input  logic [127:0] tuple_tdata,
  input  logic         tuple_tlast,
  input  logic         open,
  input  logic         clear,
  input  logic [30:0]  tag,
  output logic         last_seen,
  output logic         tag_error,
  output logic         busy,
  output logic         hash_valid,
  output logic [63:0]  hash_key,
  output logic [31:0]  hash_value
);

  logic [30:0] query_tag;
  logic        transfer;
  logic [31:0] tag_bit_match;
  logic [7:0]  tag_group_match;
  logic        tag_match;
  logic        last_beat;
  logic        ready_hold;
  logic        ready_watch;
  logic        ready_next;
  logic        seen_hold;
  logic        seen_watch;
  logic        i0_valid;
  logic        i0_tag_match;
  logic        i0_marker;
  logic [63:0] i0_key;
  logic [31:0] i0_value;

  // The top holds the tag through a query, so we register it to keep the late
  // control input off the tready path. The copy is current two cycles before the
  // first beat can transfer.
  always_ff @(posedge clk) begin
    query_tag <= tag;
  end

  assign transfer = tuple_tvalid & tuple_tready;

  // Tag compare as a tree of groups of four
  assign tag_bit_match = {1'b1, ~(tuple_tdata[126:96] ^ query_tag)};

  for (genvar g = 0; g < 8; g++) begin : g_tag_group
    assign tag_group_match[g] = &tag_bit_match[4*g +: 4];
  end

  assign tag_match = &tag_group_match;

  // A wrong tag ignores tlast
  assign last_beat = tuple_tvalid & tuple_tlast & tag_match;

  // tready falls in the cycle after the last beat. The hold and watch terms come
  // from registers, so only the tag compare and one AND-OR stand between the pins
  // and the tready and last-beat registers.
  assign ready_hold = open & (clear | (!last_seen & !tuple_tready));
  assign ready_watch = open & !clear & !last_seen & tuple_tready;
  assign ready_next = ready_hold | (ready_watch & !last_beat);

  assign seen_hold = !clear & last_seen;
  assign seen_watch = !clear & tuple_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_seen <= 1'b0;
      tuple_tready <= 1'b0;
    end else begin
      last_seen <= seen_hold | (seen_watch & last_beat);
      tuple_tready <= ready_next;
    end
  end

  // I0: the tag is compared at the pins and kept as one bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i0_valid <= 1'b0;
    end else begin
      i0_valid <= transfer & !clear;
    end
  end

  always_ff @(posedge clk) begin
    i0_tag_match <= tag_match;
    i0_marker <= tuple_tdata[127];
    i0_key <= tuple_tdata[63:0];
    i0_value <= tuple_tdata[95:64];
  end

  // H stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
      tag_error <= 1'b0;
    end else begin
      hash_valid <= i0_valid & i0_tag_match & !i0_marker & !clear;
      tag_error <= i0_valid & !i0_tag_match;
    end
  end

  always_ff @(posedge clk) begin
    hash_key <= i0_key;
    hash_value <= i0_value;
  end

  assign busy = transfer | i0_valid | hash_valid;

endmodule
