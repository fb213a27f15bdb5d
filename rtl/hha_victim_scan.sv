// Three lowest occupied buckets, found through a saturating prefix count
module hha_victim_scan (
  input  logic [63:0]     occupied,
  output logic [2:0]      found,
  output logic [2:0][5:0] bucket
);

  function automatic logic [1:0] add_saturated(input logic [1:0] left, input logic [1:0] right);
    logic [2:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    return (sum > 3'd3) ? 2'd3 : sum[1:0];
  endfunction

  // inclusive count of occupied buckets up to each bucket, saturating at 3
  logic [6:0][63:0][1:0] count;

  for (genvar b = 0; b < 64; b++) begin : g_leaf
    assign count[0][b] = {1'b0, occupied[b]};
  end

  for (genvar level = 0; level < 6; level++) begin : g_level
    for (genvar b = 0; b < 64; b++) begin : g_bucket
      if (b >= (1 << level)) begin : g_add
        assign count[level+1][b] = add_saturated(count[level][b], count[level][b - (1 << level)]);
      end else begin : g_pass
        assign count[level+1][b] = count[level][b];
      end
    end
  end

  // rank of each occupied bucket
  logic [2:0][63:0] rank;

  for (genvar b = 0; b < 64; b++) begin : g_rank
    if (b == 0) begin : g_lowest
      assign rank[0][b] = occupied[b];
      assign rank[1][b] = 1'b0;
      assign rank[2][b] = 1'b0;
    end else begin : g_above
      assign rank[0][b] = occupied[b] & (count[6][b-1] == 2'd0);
      assign rank[1][b] = occupied[b] & (count[6][b-1] == 2'd1);
      assign rank[2][b] = occupied[b] & (count[6][b-1] == 2'd2);
    end
  end

  // encode
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      found[slot] = |rank[slot];
      bucket[slot] = '0;
      for (int b = 0; b < 64; b++) begin
        bucket[slot] = bucket[slot] | ({6{rank[slot][b]}} & 6'(b));
      end
    end
  end

endmodule
