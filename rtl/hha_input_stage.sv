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
  logic        tag_match;
  logic        last_next;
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
  assign tag_match = tuple_tdata[126:96] == query_tag;

  // A wrong tag ignores tlast
  assign last_next = !clear & (last_seen | (transfer & tuple_tlast & tag_match));

  // tready falls in the cycle after the last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_seen <= 1'b0;
      tuple_tready <= 1'b0;
    end else begin
      last_seen <= last_next;
      tuple_tready <= open & !last_next;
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
