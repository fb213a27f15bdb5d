// Three lowest occupied buckets, found per group of eight and then across groups.
// Counts are kept as thermometer codes (at least one, two, three), which stay shallow.
module hha_victim_scan (
  input  logic [63:0]     occupied,
  output logic [2:0]      found,
  output logic [2:0][5:0] bucket
);

  // sum of two thermometer codes, saturating at three
  function automatic logic [2:0] add_codes(input logic [2:0] left, input logic [2:0] right);
    logic [2:0] sum;
    sum[0] = left[0] || right[0];
    sum[1] = left[1] || right[1] || (left[0] && right[0]);
    sum[2] = left[2] || right[2] || (left[1] && right[0]) || (left[0] && right[1]);
    return sum;
  endfunction

  // per group: occupied count and the places of the first three
  logic [7:0][2:0]      group_count;
  logic [7:0][2:0][2:0] group_position;

  for (genvar g = 0; g < 8; g++) begin : g_group
    logic [7:0]      bits;
    logic [7:0][2:0] leaf;
    logic [7:0][2:0] below;
    logic [2:0][7:0] rank;

    assign bits = occupied[8*g +: 8];

    // occupied places up to each place, as a code
    for (genvar b = 0; b < 8; b++) begin : g_leaf
      assign leaf[b] = {1'b0, 1'b0, bits[b]};
    end

    for (genvar level = 0; level < 3; level++) begin : g_level
      logic [7:0][2:0] previous;
      logic [7:0][2:0] upto;

      if (level == 0) begin : g_first
        assign previous = leaf;
      end else begin : g_next
        assign previous = g_level[level-1].upto;
      end

      for (genvar b = 0; b < 8; b++) begin : g_place
        if (b >= (1 << level)) begin : g_add
          assign upto[b] = add_codes(previous[b], previous[b - (1 << level)]);
        end else begin : g_pass
          assign upto[b] = previous[b];
        end
      end
    end

    assign below[0] = '0;
    for (genvar b = 1; b < 8; b++) begin : g_below
      assign below[b] = g_level[2].upto[b-1];
    end

    for (genvar b = 0; b < 8; b++) begin : g_rank
      assign rank[0][b] = bits[b] && !below[b][0];
      assign rank[1][b] = bits[b] && below[b][0] && !below[b][1];
      assign rank[2][b] = bits[b] && below[b][1] && !below[b][2];
    end

    assign group_count[g] = g_level[2].upto[7];

    always_comb begin
      for (int slot = 0; slot < 3; slot++) begin
        group_position[g][slot] = '0;
        for (int b = 0; b < 8; b++) begin
          group_position[g][slot] = group_position[g][slot] | ({3{rank[slot][b]}} & 3'(b));
        end
      end
    end
  end

  // occupied buckets up to and including each group, by a log-depth prefix
  for (genvar level = 0; level < 3; level++) begin : g_prefix
    logic [7:0][2:0] previous;
    logic [7:0][2:0] upto;

    if (level == 0) begin : g_first
      assign previous = group_count;
    end else begin : g_next
      assign previous = g_prefix[level-1].upto;
    end

    for (genvar g = 0; g < 8; g++) begin : g_group
      if (g >= (1 << level)) begin : g_add
        assign upto[g] = add_codes(previous[g], previous[g - (1 << level)]);
      end else begin : g_pass
        assign upto[g] = previous[g];
      end
    end
  end

  logic [7:0][2:0] running;

  assign running = g_prefix[2].upto;

  // A slot comes from the first group whose running count reaches it, at the
  // rank left over by the groups below
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      found[slot] = running[7][slot];
      bucket[slot] = '0;
      for (int g = 0; g < 8; g++) begin
        logic [2:0] lower;
        logic       supplies;
        logic [2:0] position;
        lower = (g == 0) ? 3'b000 : running[(g == 0) ? 0 : g - 1];
        supplies = running[g][slot] && !lower[slot];
        position = group_position[g][0];
        if (slot == 1 && !lower[0]) begin
          position = group_position[g][1];
        end
        if (slot == 2 && !lower[1]) begin
          position = lower[0] ? group_position[g][1] : group_position[g][2];
        end
        bucket[slot] = bucket[slot] | ({6{supplies}} & {3'(g), position});
      end
    end
  end

endmodule
