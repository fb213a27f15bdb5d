// Victim choice of the table. Every entry keeps its count bucket and every bucket
// an occupancy counter, both written in P. The pick takes two cycles: each cycle
// the scan finds the three lowest buckets that hold an eligible entry, and the next
// cycle picks exactly within those buckets. Since then the entry written in P may
// have become eligible, so it is compared on its own, and the bucket of the victim
// of the tuple now in W is searched as a fourth one.
module hha_victim #(
  parameter int ENTRIES = 64,
  parameter int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       clear,
  input  logic [31:0]                threshold,
  // entry state
  input  logic [ENTRIES-1:0]         entry_valid,
  input  logic [ENTRIES-1:0]         entry_busy,
  // busy entries that the occupancy still counts (P, W, D match, D victim)
  input  logic [3:0]                 excluded,
  input  logic [3:0][5:0]            excluded_bucket,
  // entry written in P last cycle, and the bucket of the victim of the tuple in W
  input  logic                       returning,
  input  logic [ENTRIES-1:0]         returning_entry,
  input  logic [INDEX_BITS-1:0]      returning_index,
  input  logic [5:0]                 returning_bucket,
  input  logic                       extra,
  input  logic [5:0]                 extra_bucket,
  // bucket write in P
  input  logic                       update,
  input  logic [INDEX_BITS-1:0]      update_index,
  input  logic                       update_counted,
  input  logic [5:0]                 update_old_bucket,
  input  logic [5:0]                 update_new_bucket,
  // bucket of the matching entry
  input  logic [ENTRIES-1:0]         match,
  output logic [5:0]                 match_bucket,
  // pick
  output logic                       victim_found,
  output logic                       victim_free,
  output logic [ENTRIES-1:0]         victim,
  output logic [INDEX_BITS-1:0]      victim_index,
  output logic [5:0]                 victim_bucket,
  output logic [31:0]                admit_limit
);

  localparam int OCCUPANCY_BITS = $clog2(ENTRIES + 1);

  // largest count that falls into a bucket
  function automatic logic [31:0] upper_edge(input logic [5:0] bucket_number);
    logic [4:0] octave;
    octave = bucket_number[5:1];
    upper_edge = '0;
    for (int b = 0; b < 32; b++) begin
      if (bucket_number[0]) begin
        upper_edge[b] = (b <= 32'(octave));
      end else begin
        upper_edge[b] = (b == 32'(octave)) || (b + 2 <= 32'(octave));
      end
    end
    if (bucket_number == 6'd0) begin
      upper_edge = '0;
    end
  endfunction

  // The admission test takes the larger of the table minimum and the threshold,
  // worked out per search while the pick runs, so D has a single compare
  function automatic logic [31:0] larger(input logic [31:0] left, input logic [31:0] right);
    return (left > right) ? left : right;
  endfunction

  // entry buckets
  logic [ENTRIES-1:0][5:0] bucket;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (update && update_index == INDEX_BITS'(e)) begin
        bucket[e] <= update_new_bucket;
      end
    end
  end

  // occupancy counters
  logic [63:0][OCCUPANCY_BITS-1:0] occupancy;
  logic [63:0]                     arrive;
  logic [63:0]                     leave;

  for (genvar b = 0; b < 64; b++) begin : g_move
    assign arrive[b] = update && update_new_bucket == 6'(b);
    assign leave[b] = update && update_counted && update_old_bucket == 6'(b);
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 64; b++) begin
      if (!rst_n || clear) begin
        occupancy[b] <= '0;
      end else if (arrive[b] && !leave[b]) begin
        occupancy[b] <= occupancy[b] + 1'b1;
      end else if (leave[b] && !arrive[b]) begin
        occupancy[b] <= occupancy[b] - 1'b1;
      end
    end
  end

  // assertions
  // The checks wait for four cycles of reset, since a random start leaves the registers
  // here inconsistent until the reset stages reach them, and can give a reset stage
  // that is low for a cycle or two before the real reset arrives.
  logic [2:0] reset_cycles = '0;
  logic       checking;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= checking ? reset_cycles : '0;
    end else if (!checking) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
  end

  assign checking = reset_cycles[2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 64; b++) begin
      assert (!(checking && rst_n && !clear && leave[b] && !arrive[b] && occupancy[b] == '0)) else $error("occupancy of bucket %0d below zero", b);
    end
  end

  // scan: buckets that still hold an entry nobody is updating
  logic [3:0][63:0] excluded_decoded;
  logic [63:0]      occupied;

  // Each exclusion is decoded in two halves with the flag on the upper one, to keep
  // the flag's fan-out at eight
  for (genvar i = 0; i < 4; i++) begin : g_excluded
    logic [7:0] upper;
    logic [7:0] lower;

    for (genvar half = 0; half < 8; half++) begin : g_half
      assign upper[half] = excluded[i] && excluded_bucket[i][5:3] == 3'(half);
      assign lower[half] = excluded_bucket[i][2:0] == 3'(half);
    end

    for (genvar b = 0; b < 64; b++) begin : g_bucket
      assign excluded_decoded[i][b] = upper[b / 8] && lower[b % 8];
    end
  end

  // The D match comes last, so it only selects between two tests that are ready
  for (genvar b = 0; b < 64; b++) begin : g_occupied
    logic [2:0] others;
    logic       none;
    logic       at_most_one;
    logic       at_most_two;
    logic       occupied_without;
    logic       occupied_with;

    assign others = {excluded_decoded[3][b], excluded_decoded[1][b], excluded_decoded[0][b]};
    assign none = others == 3'b000;
    assign at_most_one = !(others[0] && others[1]) && !(others[0] && others[2]) && !(others[1] && others[2]);
    assign at_most_two = !(&others);

    assign occupied_without = occupancy[b] >= OCCUPANCY_BITS'(4)
                           || (occupancy[b] == OCCUPANCY_BITS'(3) && at_most_two)
                           || (occupancy[b] == OCCUPANCY_BITS'(2) && at_most_one)
                           || (occupancy[b] == OCCUPANCY_BITS'(1) && none);
    assign occupied_with = occupancy[b] >= OCCUPANCY_BITS'(5)
                        || (occupancy[b] == OCCUPANCY_BITS'(4) && at_most_two)
                        || (occupancy[b] == OCCUPANCY_BITS'(3) && at_most_one)
                        || (occupancy[b] == OCCUPANCY_BITS'(2) && none);
    assign occupied[b] = excluded_decoded[2][b] ? occupied_with : occupied_without;
  end

  logic [2:0]      scan_found;
  logic [2:0][5:0] scan_bucket;

  hha_victim_scan u_scan (
    .occupied (occupied),
    .found    (scan_found),
    .bucket   (scan_bucket)
  );

  logic [2:0]      candidate_found;
  logic [2:0][5:0] candidate_bucket;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      candidate_found <= '0;
    end else begin
      candidate_found <= scan_found;
    end
    candidate_bucket <= scan_bucket;
  end

  // pick
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] free;

  assign eligible = entry_valid & ~entry_busy;
  assign free = ~entry_valid & ~entry_busy;

  logic                  free_found;
  logic [ENTRIES-1:0]    free_first;
  logic [INDEX_BITS-1:0] free_index;

  hha_victim_first #(
    .WIDTH      (ENTRIES),
    .INDEX_BITS (INDEX_BITS)
  ) u_free (
    .request (free),
    .found   (free_found),
    .first   (free_first),
    .index   (free_index)
  );

  // one search per candidate bucket, the fourth for the extra bucket
  logic [3:0]                 search;
  logic [3:0][5:0]            search_bucket;
  logic [3:0]                 search_hit;
  logic [3:0][ENTRIES-1:0]    search_first;
  logic [3:0][INDEX_BITS-1:0] search_index;
  logic [3:0][31:0]           search_edge;

  assign search = {extra, candidate_found};
  assign search_bucket = {extra_bucket, candidate_bucket};

  for (genvar slot = 0; slot < 4; slot++) begin : g_search
    logic [ENTRIES-1:0] request;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign request[e] = eligible[e] && search[slot] && bucket[e] == search_bucket[slot];
    end

    hha_victim_first #(
      .WIDTH      (ENTRIES),
      .INDEX_BITS (INDEX_BITS)
    ) u_first (
      .request (request),
      .found   (search_hit[slot]),
      .first   (search_first[slot]),
      .index   (search_index[slot])
    );

    assign search_edge[slot] = larger(upper_edge(search_bucket[slot]), threshold);
  end

  // order of the buckets, worked out while the searches run
  logic [2:0]  extra_below;
  logic [3:0]  returning_below;
  logic        returning_eligible;
  logic [31:0] returning_edge;

  for (genvar slot = 0; slot < 3; slot++) begin : g_extra_below
    assign extra_below[slot] = extra_bucket < candidate_bucket[slot];
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_returning_below
    assign returning_below[slot] = returning_bucket < search_bucket[slot];
  end

  assign returning_eligible = returning && |(eligible & returning_entry);
  assign returning_edge = larger(upper_edge(returning_bucket), threshold);

  // choose
  logic                  bucket_found;
  logic [1:0]            best;
  logic                  returning_wins;

  always_comb begin
    // lowest candidate bucket with an eligible entry, then the extra bucket if lower
    best = 2'd2;
    if (search_hit[0]) begin
      best = 2'd0;
    end else if (search_hit[1]) begin
      best = 2'd1;
    end
    if (search_hit[3] && (!(|search_hit[2:0]) || extra_below[best])) begin
      best = 2'd3;
    end
    bucket_found = |search_hit;
    returning_wins = returning_eligible && (!bucket_found || returning_below[best]);

    victim_found = free_found || bucket_found || returning_eligible;
    victim_free = free_found;
    if (free_found) begin
      victim = free_first;
      victim_index = free_index;
      victim_bucket = '0;
      admit_limit = threshold;
    end else if (returning_wins) begin
      victim = returning_entry;
      victim_index = returning_index;
      victim_bucket = returning_bucket;
      admit_limit = returning_edge;
    end else begin
      victim = search_first[best];
      victim_index = search_index[best];
      victim_bucket = search_bucket[best];
      admit_limit = search_edge[best];
    end
  end

  // bucket of the matching entry
  always_comb begin
    match_bucket = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      match_bucket = match_bucket | ({6{match[e]}} & bucket[e]);
    end
  end

  // assertions
  always_ff @(posedge clk) begin
    assert (!(checking && rst_n && victim_found && (victim & entry_busy) != '0)) else $error("victim has an update in flight");
  end

endmodule
