// Space-saving table of a partition. In M a tuple is matched against the key CAM
// and given a victim; in D the match is corrected by the tuple one ahead, the
// admission is decided and the victim's key is loaded through its clock gate, so
// the tuple two behind already matches the new key. The payload is read in D and
// written in P with forwarding, and walk reads and probes share the CAM and the
// payload read port while no tuple is in the pipeline.
module hha_table #(
  parameter int ENTRIES = 64                // K, 16 to 96
) (
  input  logic        clk,                  // partition clock, after the root gate
  input  logic        rst_n,                // synchronous, active low
  input  logic        test_mode,            // test enable of the per-entry clock gates
  input  logic        clear,                // one-cycle pulse: invalidate every entry, minimum and occupancy to 0
  input  logic [31:0] threshold,            // admission threshold
  // tuple in stage M (cycle 5), straight from registers
  input  logic        m_valid,
  input  logic [63:0] m_key,
  input  logic [31:0] m_value,
  // the same tuple's sketch estimate in stage D (cycle 6), straight from a register
  input  logic [31:0] d_estimate,
  // walk and probe, straight from the partition's input pins
  input  logic        walk_valid,
  input  logic [6:0]  walk_index,
  output logic        walk_rvalid,
  output logic        walk_entry_valid,
  output logic [63:0] walk_key,
  input  logic        probe_valid,
  input  logic [63:0] probe_key,
  output logic        probe_rvalid,
  output logic        probe_hit,
  output logic [31:0] probe_count,
  output logic [31:0] probe_error,
  output logic [63:0] probe_sum,
  output logic        busy,                 // a tuple is in M, D, W or P
  output logic        saturated             // one-cycle pulse: a count or error saturated
);

  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int ADDRESS_BITS = (ENTRIES > 64) ? 7 : 6;

  // Greater-than as a tree over nibbles, because it heads the path to the clock gates
  function automatic logic above(input logic [31:0] left, input logic [31:0] right);
    logic [7:0] greater;
    logic [7:0] equal;
    for (int nibble = 0; nibble < 8; nibble++) begin
      greater[nibble] = left[4*nibble +: 4] > right[4*nibble +: 4];
      equal[nibble] = left[4*nibble +: 4] == right[4*nibble +: 4];
    end
    for (int width = 1; width < 8; width = 2 * width) begin
      for (int low = 0; low + width < 8; low = low + 2 * width) begin
        greater[low] = greater[low + width] || (equal[low + width] && greater[low]);
        equal[low] = equal[low + width] && equal[low];
      end
    end
    return greater[0];
  endfunction

  // request registers

  logic                 probe_m_valid;
  logic [3:0]           probe_m_select;
  logic [63:0]          probe_m_key;
  logic [2:0]           walk_request;
  logic [2:0][6:0]      walk_request_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_m_valid <= 1'b0;
      probe_m_select <= '0;
      walk_request <= '0;
    end else begin
      probe_m_valid <= probe_valid;
      probe_m_select <= {4{probe_valid}};
      walk_request <= {walk_request[1:0], walk_valid};
    end
    probe_m_key <= probe_key;
    walk_request_index <= {walk_request_index[1:0], walk_index};
  end

  // pipeline registers

  // D
  logic                  d_valid;
  logic [63:0]           d_key;
  logic [31:0]           d_value;
  logic [ENTRIES-1:0]    d_match;
  logic                  d_match_any;
  logic [INDEX_BITS-1:0] d_match_index;
  logic [5:0]            d_match_bucket;
  logic                  d_same_key_ahead;
  logic                  d_match_ahead_victim;
  logic                  d_match_ahead_match;
  logic                  d_match_is_p;
  logic [ENTRIES-1:0]    d_victim;
  logic [INDEX_BITS-1:0] d_victim_index;
  logic                  d_victim_found;
  logic                  d_victim_free;
  logic [5:0]            d_victim_bucket;
  logic [31:0]           d_admit_limit;

  // W
  logic                  w_valid;
  logic                  w_hit;
  logic                  w_hit_new;
  logic                  w_admit;
  logic [ENTRIES-1:0]    w_entry;
  logic [INDEX_BITS-1:0] w_index;
  logic [5:0]            w_bucket;
  logic                  w_counted;
  logic                  w_same_p;
  logic                  w_victim_returns;
  logic [5:0]            w_victim_bucket;
  logic [31:0]           w_value;
  logic [31:0]           w_estimate;
  logic                  w_raise;
  logic                  w_evict;

  // P
  logic                  p_valid;
  logic                  p_hit;
  logic                  p_admit;
  logic [ENTRIES-1:0]    p_entry;
  logic [INDEX_BITS-1:0] p_index;
  logic [5:0]            p_bucket;
  logic                  p_counted;
  logic [31:0]           p_value;
  logic [31:0]           p_estimate;
  logic                  p_raise;
  logic                  p_evict;

  // entry written in P last cycle
  logic                  last_valid;
  logic [ENTRIES-1:0]    last_entry;
  logic [INDEX_BITS-1:0] last_index;
  logic [5:0]            last_bucket;

  logic w_update;
  logic p_update;

  assign w_update = w_valid && (w_hit || w_admit);
  assign p_update = p_valid && (p_hit || p_admit);

  assign busy = m_valid || d_valid || w_valid || p_valid;

  // D's one-hot entry vectors are zero without a tuple, so the busy mask needs no qualifier
  logic m_take;

  assign m_take = m_valid && rst_n && !clear;

  // M: match and victim

  logic [63:0]        compare_key;
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] key_load;
  logic               walk_read_valid;
  logic [63:0]        walk_read_key;

  // Probes only come while the pipeline is empty, so they borrow the M compare. The
  // select has four register copies, one per quarter of the key, for its fan-out.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_compare_key
    assign compare_key[16*quarter +: 16] = probe_m_select[quarter] ? probe_m_key[16*quarter +: 16] : m_key[16*quarter +: 16];
  end

  hha_cam #(
    .ENTRIES (ENTRIES)
  ) u_cam (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .clear       (clear),
    .load        (key_load),
    .load_key    (d_key),
    .compare_key (compare_key),
    .entry_valid (entry_valid),
    .match       (match),
    .read_index  (walk_request_index[2]),
    .read_valid  (walk_read_valid),
    .read_key    (walk_read_key)
  );

  logic                  match_any;
  logic [INDEX_BITS-1:0] match_index;

  always_comb begin
    match_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      match_index = match_index | ({INDEX_BITS{match[e]}} & INDEX_BITS'(e));
    end
  end

  assign match_any = |match;

  // Entries with an update in flight. The part for W and P is registered a cycle
  // ahead, from the updates of D and W, to keep the fan-out off the pick.
  logic [ENTRIES-1:0] busy_behind;
  logic [ENTRIES-1:0] entry_busy;

  assign entry_busy = busy_behind | d_match | d_victim;

  // whether the D match is the entry of the tuple in W, from its outcome last cycle
  logic d_match_is_w;

  assign d_match_is_w = w_hit_new ? d_match_is_p
                      : w_hit ? d_match_ahead_match
                      : w_admit && d_match_ahead_victim;

  // Busy entries that the occupancy counters still count, with flags registered a
  // cycle ahead. A D match that is also the D victim is counted twice. That can only
  // hide the victim's bucket from the scan, and the next cycle searches it anyway.
  logic [3:0]      excluded;
  logic [3:0][5:0] excluded_bucket;
  logic [3:0]      excluded_ahead;

  assign excluded = {excluded_ahead[3], excluded_ahead[2] && !d_match_is_w, excluded_ahead[1:0]};
  assign excluded_bucket[0] = p_bucket;
  assign excluded_bucket[1] = w_bucket;
  assign excluded_bucket[2] = d_match_bucket;
  assign excluded_bucket[3] = d_victim_bucket;

  logic [5:0]            new_bucket;
  logic [5:0]            match_bucket;
  logic                  victim_found;
  logic                  victim_free;
  logic [ENTRIES-1:0]    victim;
  logic [INDEX_BITS-1:0] victim_index;
  logic [5:0]            victim_bucket;
  logic [31:0]           admit_limit;

  hha_victim #(
    .ENTRIES    (ENTRIES),
    .INDEX_BITS (INDEX_BITS)
  ) u_victim (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear             (clear),
    .threshold         (threshold),
    .entry_valid       (entry_valid),
    .entry_busy        (entry_busy),
    .excluded          (excluded),
    .excluded_bucket   (excluded_bucket),
    .returning         (last_valid),
    .returning_entry   (last_entry),
    .returning_index   (last_index),
    .returning_bucket  (last_bucket),
    .extra             (w_valid && w_victim_returns),
    .extra_bucket      (w_victim_bucket),
    .update            (p_update),
    .update_index      (p_index),
    .update_counted    (p_counted),
    .update_old_bucket (p_bucket),
    .update_new_bucket (new_bucket),
    .match             (match),
    .match_bucket      (match_bucket),
    .victim_found      (victim_found),
    .victim_free       (victim_free),
    .victim            (victim),
    .victim_index      (victim_index),
    .victim_bucket     (victim_bucket),
    .admit_limit       (admit_limit)
  );

  // match against the entries of the tuples ahead
  logic match_d_match;
  logic match_d_victim;
  logic match_w_entry;
  logic match_p_entry;

  assign match_d_match = d_valid && |(match & d_match);
  assign match_d_victim = d_valid && |(match & d_victim);
  assign match_w_entry = w_update && |(match & w_entry);
  assign match_p_entry = p_update && |(match & p_entry);

  // D: correct and decide

  logic                  ahead_admit;
  logic                  hit_new;
  logic                  hit_old;
  logic                  hit;
  logic                  estimate_above;
  logic                  admit;
  logic [INDEX_BITS-1:0] hit_index;

  // A tuple one behind an admission hits the new key and misses the evicted one
  assign ahead_admit = w_valid && w_admit;
  assign hit_new = d_valid && ahead_admit && d_same_key_ahead;
  assign hit_old = d_valid && d_match_any && !(ahead_admit && d_match_ahead_victim);
  assign hit = hit_new || hit_old;
  assign hit_index = hit_new ? w_index : d_match_index;

  assign estimate_above = above(d_estimate, d_admit_limit);
  assign admit = d_valid && !hit_new && !hit_old && d_victim_found && estimate_above;

  assign key_load = {ENTRIES{admit}} & d_victim;

  // entry of the update and its bucket as of the next cycle
  logic [ENTRIES-1:0]    d_entry;
  logic [INDEX_BITS-1:0] d_index;
  logic [5:0]            d_bucket;
  logic                  d_entry_is_p;

  always_comb begin
    if (hit_new) begin
      d_entry = w_entry;
      d_index = w_index;
      d_bucket = w_bucket;
      d_entry_is_p = w_same_p;
    end else if (hit_old) begin
      d_entry = d_match;
      d_index = d_match_index;
      d_bucket = d_match_bucket;
      d_entry_is_p = d_match_is_p;
    end else begin
      d_entry = d_victim;
      d_index = d_victim_index;
      d_bucket = d_victim_bucket;
      d_entry_is_p = 1'b0;
    end
  end

  // pipeline

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      d_valid <= 1'b0;
      w_valid <= 1'b0;
      p_valid <= 1'b0;
      last_valid <= 1'b0;
      busy_behind <= '0;
      excluded_ahead <= '0;
    end else begin
      d_valid <= m_take;
      w_valid <= d_valid;
      p_valid <= w_valid;
      last_valid <= p_update;
      busy_behind <= ({ENTRIES{hit_new}} & w_entry) | ({ENTRIES{hit_old}} & d_match) | key_load
                   | ({ENTRIES{w_update}} & w_entry);
      excluded_ahead[0] <= w_update && w_counted;
      excluded_ahead[1] <= (hit_old && !hit_new && !d_match_is_w) || (admit && !d_victim_free);
      excluded_ahead[2] <= m_take && match_any && !match_w_entry;
      excluded_ahead[3] <= m_take && victim_found && !victim_free;
    end

    // M to D
    d_key <= m_key;
    d_value <= m_value;
    d_match <= {ENTRIES{m_take}} & match;
    d_match_any <= match_any;
    d_match_index <= match_index;
    d_match_bucket <= match_p_entry ? new_bucket : match_bucket;
    d_same_key_ahead <= d_valid && m_key == d_key;
    d_match_ahead_victim <= match_d_victim;
    d_match_is_p <= match_w_entry;
    d_match_ahead_match <= match_d_match;
    d_victim <= {ENTRIES{m_take}} & victim;
    d_victim_index <= victim_index;
    d_victim_found <= victim_found;
    d_victim_free <= victim_free;
    d_victim_bucket <= victim_bucket;
    d_admit_limit <= admit_limit;

    // D to W
    w_hit <= hit;
    w_hit_new <= hit_new;
    w_admit <= admit;
    w_entry <= d_entry;
    w_index <= d_index;
    w_bucket <= (d_entry_is_p && p_update) ? new_bucket : d_bucket;
    w_counted <= hit || (admit && !d_victim_free);
    w_same_p <= hit_new || (hit_old && d_match_is_w);
    w_victim_returns <= d_victim_found && !d_victim_free;
    w_victim_bucket <= d_victim_bucket;
    w_value <= d_value;
    w_estimate <= d_estimate;
    w_raise <= d_valid && !hit && !admit;
    w_evict <= admit && !d_victim_free;

    // W to P
    p_hit <= w_hit;
    p_admit <= w_admit;
    p_entry <= w_entry;
    p_index <= w_index;
    p_bucket <= (w_same_p && p_update) ? new_bucket : w_bucket;
    p_counted <= w_counted;
    p_value <= w_value;
    p_estimate <= w_estimate;
    p_raise <= w_raise;
    p_evict <= w_evict;

    // entry written last
    last_entry <= p_entry;
    last_index <= p_index;
    last_bucket <= new_bucket;
  end

  // payload

  logic                    probe_d_valid;
  logic                    probe_d_hit;
  logic [INDEX_BITS-1:0]   probe_d_index;
  logic                    read_enable;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [31:0]             old_count;
  logic                    count_saturated;
  logic [31:0]             data_count;
  logic [31:0]             data_error;
  logic [63:0]             data_sum;

  assign read_enable = probe_d_valid || hit || admit;
  assign read_address = probe_d_valid ? ADDRESS_BITS'(probe_d_index)
                      : hit ? ADDRESS_BITS'(hit_index)
                      : ADDRESS_BITS'(d_victim_index);

  hha_payload #(
    .ENTRIES      (ENTRIES),
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_payload (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .w_write         (w_update),
    .w_address       (ADDRESS_BITS'(w_index)),
    .w_estimate      (w_estimate),
    .p_hit           (p_valid && p_hit),
    .p_admit         (p_valid && p_admit),
    .p_address       (ADDRESS_BITS'(p_index)),
    .p_value         (p_value),
    .p_estimate      (p_estimate),
    .old_count       (old_count),
    .new_bucket      (new_bucket),
    .count_saturated (count_saturated),
    .data_count      (data_count),
    .data_error      (data_error),
    .data_sum        (data_sum)
  );

  // partition minimum

  logic [31:0] minimum;
  logic [31:0] raise;

  // A miss left out of the table, or the exact count of an evicted entry
  assign raise = (p_valid && p_raise) ? p_estimate
               : (p_valid && p_evict) ? old_count
               : 32'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      minimum <= '0;
      saturated <= 1'b0;
    end else begin
      if (raise > minimum) begin
        minimum <= raise;
      end
      saturated <= p_valid && count_saturated;
    end
  end

  // probe

  logic probe_w_valid;
  logic probe_w_hit;
  logic probe_p_valid;
  logic probe_p_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_d_valid <= 1'b0;
      probe_w_valid <= 1'b0;
      probe_p_valid <= 1'b0;
      probe_rvalid <= 1'b0;
      probe_hit <= 1'b0;
    end else begin
      probe_d_valid <= probe_m_valid;
      probe_w_valid <= probe_d_valid;
      probe_p_valid <= probe_w_valid;
      probe_rvalid <= probe_p_valid;
      if (probe_p_valid) begin
        probe_hit <= probe_p_hit;
      end
    end
    probe_d_hit <= match_any;
    probe_d_index <= match_index;
    probe_w_hit <= probe_d_hit;
    probe_p_hit <= probe_w_hit;
    if (probe_p_valid) begin
      probe_count <= probe_p_hit ? data_count : minimum;
      probe_error <= probe_p_hit ? data_error : minimum;
      probe_sum <= probe_p_hit ? data_sum : 64'd0;
    end
  end

  // walk

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_rvalid <= 1'b0;
      walk_entry_valid <= 1'b0;
    end else begin
      walk_rvalid <= walk_request[2];
      if (walk_request[2]) begin
        walk_entry_valid <= walk_read_valid;
      end
    end
    if (walk_request[2]) begin
      walk_key <= walk_read_key;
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
    if (rst_n && checking) begin
      assert ($onehot0(match)) else $error("key matches more than one entry");
      assert (!admit || $onehot(key_load)) else $error("admission does not load exactly one entry");
      assert (!(d_valid && d_victim_found && |(d_victim & ((w_update ? w_entry : '0) | (p_update ? p_entry : '0))))) else $error("victim has an update in flight");
    end
  end

endmodule
