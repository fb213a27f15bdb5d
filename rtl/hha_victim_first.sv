// Lowest set bit of a request vector, as a one-hot vector and as an index
module hha_victim_first #(
  parameter int WIDTH = 64,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      request,
  output logic                  found,
  output logic [WIDTH-1:0]      first,
  output logic [INDEX_BITS-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);

  // log-depth prefix OR
  logic [LEVELS:0][WIDTH-1:0] prefix;

  assign prefix[0] = request;

  for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
    assign prefix[level+1] = prefix[level] | (prefix[level] << (1 << level));
  end

  assign found = |request;
  assign first = request & ~(prefix[LEVELS] << 1);

  // encode
  always_comb begin
    index = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      index = index | ({INDEX_BITS{first[bit_index]}} & INDEX_BITS'(bit_index));
    end
  end

endmodule
