// Victim choice of the table. Every entry keeps its count bucket and every bucket
// an occupancy counter, both written in P. The pick takes two cycles: each cycle
// the scan finds the three lowest buckets that hold an eligible entry, and the next
// cycle picks exactly within those buckets. Two entries can become eligible in
// between (the one written in P last cycle and the unused victim of the tuple now
// in W), so they are compared on their own.
module hha_victim #(
  parameter int ENTRIES = 64,
  parameter int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       clear,
  // entry state
  input  logic [ENTRIES-1:0]         entry_valid,
  input  logic [ENTRIES-1:0]         entry_busy,
  // busy entries that the occupancy still counts (P, W, D match, D victim)
  input  logic [3:0]                 excluded,
  input  logic [3:0][5:0]            excluded_bucket,
  // entries that may be eligible again since the last scan
  input  logic [1:0]                 returning,
  input  logic [1:0][ENTRIES-1:0]    returning_entry,
  input  logic [1:0][INDEX_BITS-1:0] returning_index,
  input  logic [1:0][5:0]            returning_bucket,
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
  output logic [31:0]                table_minimum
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

  // entry buckets
  logic [ENTRIES-1:0][5:0] bucket;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_bucket
    always_ff @(posedge clk) begin
      if (update && update_index == INDEX_BITS'(e)) begin
        bucket[e] <= update_new_bucket;
      end
    end
  end

  // occupancy counters
  logic [63:0][OCCUPANCY_BITS-1:0] occupancy;

  for (genvar b = 0; b < 64; b++) begin : g_occupancy
    logic arrive;
    logic leave;

    assign arrive = update && update_new_bucket == 6'(b);
    assign leave = update && update_counted && update_old_bucket == 6'(b);

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        occupancy[b] <= '0;
      end else if (arrive && !leave) begin
        occupancy[b] <= occupancy[b] + 1'b1;
      end else if (leave && !arrive) begin
        occupancy[b] <= occupancy[b] - 1'b1;
      end
    end

    // assertions
    always_ff @(posedge clk) begin
      if (rst_n && !clear && leave && !arrive && occupancy[b] == '0) begin
        $error("occupancy of bucket %0d below zero", b);
      end
    end
  end

  // scan: buckets that still hold an entry nobody is updating
  logic [63:0] occupied;

  for (genvar b = 0; b < 64; b++) begin : g_occupied
    logic [2:0] excluded_here;

    always_comb begin
      excluded_here = '0;
      for (int i = 0; i < 4; i++) begin
        excluded_here = excluded_here + 3'(excluded[i] && excluded_bucket[i] == 6'(b));
      end
    end

    assign occupied[b] = occupancy[b] > OCCUPANCY_BITS'(excluded_here);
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

  logic [2:0]                 candidate_hit;
  logic [2:0][ENTRIES-1:0]    candidate_first;
  logic [2:0][INDEX_BITS-1:0] candidate_index;

  for (genvar slot = 0; slot < 3; slot++) begin : g_candidate
    logic [ENTRIES-1:0] request;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign request[e] = eligible[e] && candidate_found[slot] && bucket[e] == candidate_bucket[slot];
    end

    hha_victim_first #(
      .WIDTH      (ENTRIES),
      .INDEX_BITS (INDEX_BITS)
    ) u_first (
      .request (request),
      .found   (candidate_hit[slot]),
      .first   (candidate_first[slot]),
      .index   (candidate_index[slot])
    );
  end

  // returning entries, compared against the candidate buckets
  logic [1:0]      returning_eligible;
  logic [1:0][2:0] returning_below;
  logic            returning_zero_first;

  for (genvar i = 0; i < 2; i++) begin : g_returning
    assign returning_eligible[i] = returning[i] && |(eligible & returning_entry[i]);
    for (genvar slot = 0; slot < 3; slot++) begin : g_slot
      assign returning_below[i][slot] = returning_bucket[i] < candidate_bucket[slot];
    end
  end

  assign returning_zero_first = returning_bucket[0] < returning_bucket[1]
                             || (returning_bucket[0] == returning_bucket[1] && returning_index[0] < returning_index[1]);

  // choose
  logic                  bucket_found;
  logic [ENTRIES-1:0]    bucket_first;
  logic [INDEX_BITS-1:0] bucket_index;
  logic [5:0]            bucket_number;
  logic [1:0]            returning_below_best;
  logic [1:0]            returning_wins;
  logic                  take_returning_zero;

  always_comb begin
    bucket_found = |candidate_hit;
    bucket_first = candidate_first[2];
    bucket_index = candidate_index[2];
    bucket_number = candidate_bucket[2];
    returning_below_best = {returning_below[1][2], returning_below[0][2]};
    if (candidate_hit[0]) begin
      bucket_first = candidate_first[0];
      bucket_index = candidate_index[0];
      bucket_number = candidate_bucket[0];
      returning_below_best = {returning_below[1][0], returning_below[0][0]};
    end else if (candidate_hit[1]) begin
      bucket_first = candidate_first[1];
      bucket_index = candidate_index[1];
      bucket_number = candidate_bucket[1];
      returning_below_best = {returning_below[1][1], returning_below[0][1]};
    end

    returning_wins = returning_eligible & (bucket_found ? returning_below_best : 2'b11);
    take_returning_zero = returning_wins[0] && (!returning_wins[1] || returning_zero_first);

    victim_found = free_found || bucket_found || (|returning_eligible);
    victim_free = free_found;
    if (free_found) begin
      victim = free_first;
      victim_index = free_index;
      victim_bucket = '0;
    end else if (take_returning_zero) begin
      victim = returning_entry[0];
      victim_index = returning_index[0];
      victim_bucket = returning_bucket[0];
    end else if (returning_wins[1]) begin
      victim = returning_entry[1];
      victim_index = returning_index[1];
      victim_bucket = returning_bucket[1];
    end else begin
      victim = bucket_first;
      victim_index = bucket_index;
      victim_bucket = bucket_number;
    end
  end

  assign table_minimum = free_found ? 32'd0 : upper_edge(victim_bucket);

  // bucket of the matching entry
  always_comb begin
    match_bucket = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      match_bucket = match_bucket | ({6{match[e]}} & bucket[e]);
    end
  end

  // assertions
  always_ff @(posedge clk) begin
    if (rst_n && victim_found && (victim & entry_busy) != '0) begin
      $error("victim has an update in flight");
    end
  end

endmodule
