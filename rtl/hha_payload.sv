// Payload of the table: count and error in one macro, the sum in the other, read in
// D and written in P. A read sees the old data of the two writes that land at or
// after its read edge, so P takes the count and sum of those writes instead.
module hha_payload #(
  parameter int ENTRIES = 64,
  parameter int ADDRESS_BITS = (ENTRIES > 64) ? 7 : 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,
  // read in D
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  // tuple in W
  input  logic                    w_write,
  input  logic [ADDRESS_BITS-1:0] w_address,
  input  logic [31:0]             w_estimate,
  // tuple in P
  input  logic                    p_hit,
  input  logic                    p_admit,
  input  logic [ADDRESS_BITS-1:0] p_address,
  input  logic [31:0]             p_value,
  input  logic [31:0]             p_estimate,
  output logic [31:0]             old_count,
  output logic [5:0]              new_bucket,
  output logic                    count_saturated,
  // read data as registered in W
  output logic [31:0]             data_count,
  output logic [31:0]             data_error,
  output logic [63:0]             data_sum
);

  // count bucket: twice the octave plus the bit below the leading one
  function automatic logic [5:0] bucket_of(input logic [31:0] count);
    logic [31:0] higher;
    logic [31:0] lead;
    logic [4:0]  octave;
    logic        below;
    higher = count >> 1;
    for (int level = 0; level < 5; level++) begin
      higher = higher | (higher >> (1 << level));
    end
    lead = count & ~higher;
    octave = '0;
    for (int b = 0; b < 32; b++) begin
      octave = octave | ({5{lead[b]}} & 5'(b));
    end
    below = |(lead[31:1] & count[30:0]);
    if (count[31:1] == 31'd0) begin
      return {5'd0, count[0]};
    end
    return {octave, below};
  endfunction

  // Bucket of count + 1, saturating, taken from count without the adder. It moves up
  // only when the bits below the leading one, or below the bit after it, are all ones.
  function automatic logic [5:0] bucket_of_successor(input logic [31:0] count);
    logic [31:0] higher;
    logic [31:0] lead;
    logic [31:0] ones;
    logic [4:0]  octave;
    logic [4:0]  octave_above;
    logic        below;
    logic        carry_lead;
    logic        carry_below;
    higher = count >> 1;
    ones = count;
    for (int level = 0; level < 5; level++) begin
      higher = higher | (higher >> (1 << level));
      ones = ones & ((ones << (1 << level)) | ((32'd1 << (1 << level)) - 32'd1));
    end
    lead = count & ~higher;
    octave = '0;
    octave_above = '0;
    for (int b = 0; b < 32; b++) begin
      octave = octave | ({5{lead[b]}} & 5'(b));
      octave_above = octave_above | ({5{lead[b]}} & 5'(b + 1));
    end
    below = |(lead[31:1] & count[30:0]);
    carry_lead = |(lead & ones);
    carry_below = lead[1] || |(lead[31:2] & ones[29:0]);
    if (count == 32'd0) begin
      return 6'd1;
    end
    if (count == 32'hffff_ffff) begin
      return 6'd63;
    end
    if (carry_lead) begin
      return {octave_above, 1'b0};
    end
    return {octave, below || carry_below};
  endfunction

  // macros
  logic [63:0] read_pair;
  logic [63:0] read_sum;
  logic        write_enable;
  logic [63:0] write_pair;
  logic [63:0] write_pair_mask;
  logic [63:0] write_sum;

  if (ENTRIES > 64) begin : g_large
    hha_rf128x64 u_pair (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_pair),
      .write_enable  (write_enable),
      .write_address (p_address),
      .write_data    (write_pair),
      .write_mask    (write_pair_mask)
    );

    hha_rf128x64 u_sum (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_sum),
      .write_enable  (write_enable),
      .write_address (p_address),
      .write_data    (write_sum),
      .write_mask    ('1)
    );
  end else begin : g_small
    hha_rf64x64 u_pair (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_pair),
      .write_enable  (write_enable),
      .write_address (p_address),
      .write_data    (write_pair),
      .write_mask    (write_pair_mask)
    );

    hha_rf64x64 u_sum (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_sum),
      .write_enable  (write_enable),
      .write_address (p_address),
      .write_data    (write_sum),
      .write_mask    ('1)
    );
  end

  // W: read data registered with no logic in front
  always_ff @(posedge clk) begin
    data_count <= read_pair[31:0];
    data_error <= read_pair[63:32];
    data_sum <= read_sum;
  end

  // write history: the last write and the one before
  logic                    last_valid;
  logic [ADDRESS_BITS-1:0] last_address;
  logic [31:0]             last_count;
  logic [63:0]             last_sum;
  logic                    older_valid;
  logic [ADDRESS_BITS-1:0] older_address;
  logic [31:0]             older_count;
  logic [63:0]             older_sum;

  // forwarding decided in W
  logic        forward_last;
  logic        forward_older;
  logic [5:0]  estimate_bucket;

  always_ff @(posedge clk) begin
    forward_last <= w_write && write_enable && w_address == p_address;
    forward_older <= w_write && last_valid && w_address == last_address;
    estimate_bucket <= bucket_of(w_estimate);
  end

  // P: read-modify-write
  logic [31:0] incremented;
  logic [31:0] new_count;
  logic [31:0] new_error;
  logic [63:0] old_sum;
  logic [63:0] new_sum;

  always_comb begin
    old_count = data_count;
    old_sum = data_sum;
    if (forward_last) begin
      old_count = last_count;
      old_sum = last_sum;
    end else if (forward_older) begin
      old_count = older_count;
      old_sum = older_sum;
    end
  end

  assign incremented = (old_count == 32'hffff_ffff) ? old_count : old_count + 32'd1;
  assign new_count = p_admit ? p_estimate : incremented;
  assign new_error = (p_estimate == 32'd0) ? 32'd0 : p_estimate - 32'd1;
  assign new_sum = p_admit ? {32'd0, p_value} : old_sum + {32'd0, p_value};
  // The successor bucket is worked out for each source before the forwarding select
  logic [5:0] data_successor;
  logic [5:0] last_successor;
  logic [5:0] older_successor;
  logic [5:0] hit_bucket;

  assign data_successor = bucket_of_successor(data_count);
  assign last_successor = bucket_of_successor(last_count);
  assign older_successor = bucket_of_successor(older_count);
  assign hit_bucket = forward_last ? last_successor : (forward_older ? older_successor : data_successor);
  assign new_bucket = p_admit ? estimate_bucket : hit_bucket;
  assign count_saturated = p_hit && old_count == 32'hffff_ffff;

  // A hit leaves the error as it is, so only an admission writes the upper half
  assign write_enable = p_hit || p_admit;
  assign write_pair = {new_error, new_count};
  assign write_pair_mask = p_admit ? '1 : {32'd0, 32'hffff_ffff};
  assign write_sum = new_sum;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      last_valid <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      last_valid <= write_enable;
      older_valid <= last_valid;
    end
    last_address <= p_address;
    last_count <= new_count;
    last_sum <= new_sum;
    older_address <= last_address;
    older_count <= last_count;
    older_sum <= last_sum;
  end

endmodule
