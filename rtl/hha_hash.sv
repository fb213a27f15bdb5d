// Four H3 hashes of a key, each a 9-bit sketch counter index
module hha_hash (
  input  logic [63:0]      key,
  output logic [3:0][8:0]  index
);

  // Row r folds key bit i with bits 8:0 of splitmix64(64r + i)
  function automatic logic [63:0] splitmix64(input logic [63:0] seed);
    logic [63:0] z;
    z = seed + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [255:0][8:0] build_columns();
    logic [255:0][8:0] columns;
    logic [63:0]       mixed;
    for (int n = 0; n < 256; n++) begin
      mixed = splitmix64(64'(n));
      columns[n] = mixed[8:0];
    end
    return columns;
  endfunction

  localparam logic [255:0][8:0] COLUMNS = build_columns();

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      index[r] = '0;
      for (int i = 0; i < 64; i++) begin
        index[r] = index[r] ^ (COLUMNS[64 * r + i] & {9{key[i]}});
      end
    end
  end

endmodule
