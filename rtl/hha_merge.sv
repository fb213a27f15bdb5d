// Merge engine. We walk the tables of partitions 0 to 7 in entry order and
// broadcast every valid key as a probe to all eight partitions, whose answers
// are added in the row channel on the way back. A key is kept when no lower
// partition holds it and its merged count reaches the output threshold, and
// the newest kept record waits in a holding register until the next one or
// the end of the walk decides its tlast.
module hha_merge #(
  parameter int ENTRIES = 64
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [31:0]       out_threshold,
  output logic              busy,
  output logic              fifo_empty,
  output logic              record_sent,

  output logic [7:0]        walk_valid,
  output logic [7:0][6:0]   walk_index,
  input  logic [7:0]        walk_rvalid,
  input  logic [7:0]        walk_entry_valid,
  input  logic [7:0][63:0]  walk_key,
  output logic [7:0]        probe_valid,
  output logic [7:0][63:0]  probe_key,
  input  logic [7:0]        probe_rvalid,
  input  logic [7:0]        probe_hit,
  input  logic [7:0][31:0]  probe_count,
  input  logic [7:0][31:0]  probe_error,
  input  logic [7:0][63:0]  probe_sum,

  output logic              result_tvalid,
  input  logic              result_tready,
  output logic [191:0]      result_tdata,
  output logic              result_tlast
);

  // cycles from an issue register to its answer
  localparam int ROUND_TRIP = 8;
  localparam int PARTITION_ROUND_TRIP = 5;
  localparam int WALK_ROUND_TRIP = 4;

  localparam int FIFO_DEPTH = 16;
  localparam int PORT_SLOTS = 4;
  localparam int RECORD_BITS = 193;
  localparam int ROOM_BITS = $clog2(FIFO_DEPTH + 1);

  logic                   walk_active;
  logic [2:0]             walk_partition;
  logic [6:0]             walk_entry;
  logic                   walk_issue;
  logic [6:0]             walk_request_index;
  logic [ROOM_BITS-1:0]   room;
  logic [ROOM_BITS-1:0]   in_flight;
  logic                   retired;

  logic [3:0]             pair_walk_key_valid;
  logic [3:0]             pair_walk_skip;
  logic [3:0][63:0]       pair_walk_key;
  logic [3:0]             pair_walk_source;
  logic [3:0]             pair_valid;
  logic [3:0][1:0]        pair_hit;
  logic [3:0][31:0]       pair_count;
  logic [3:0][31:0]       pair_error;
  logic [3:0][63:0]       pair_sum;

  logic [1:0]             chain_walk_key_valid;
  logic [1:0]             chain_walk_skip;
  logic [1:0][63:0]       chain_walk_key;
  logic [1:0][1:0]        chain_walk_source;
  logic [1:0]             chain_valid;
  logic [1:0][3:0]        chain_hit;
  logic [1:0][31:0]       chain_count;
  logic [1:0][31:0]       chain_error;
  logic [1:0][63:0]       chain_sum;

  logic                   probe_issue_valid;
  logic [63:0]            probe_issue_key;
  logic [2:0]             probe_issue_source;
  logic                   walk_skip;
  logic [ROUND_TRIP-1:0][66:0] probe_line;

  logic                   response_valid;
  logic [7:0]             response_hit;
  logic [31:0]            response_count;
  logic [31:0]            response_error;
  logic [63:0]            response_sum;
  logic [63:0]            response_key;
  logic [2:0]             response_source;
  logic [2:0]             response_partition;
  logic [7:0]             response_hit_by_partition;
  logic [7:0]             lower_partitions;
  logic                   duplicate;

  logic                   decision_valid;
  logic                   decision_pass;
  logic [191:0]           decision_record;
  logic                   holding_valid;
  logic [191:0]           holding_record;
  logic                   push_next;
  logic                   push_last;

  logic                   fifo_push;
  logic                   fifo_full;
  logic                   fifo_pop;
  logic                   link_valid;
  logic [RECORD_BITS-1:0] link_data;
  logic                   port_sent;
  logic [RECORD_BITS-1:0] result_record;

  // walk order
  assign walk_issue = walk_active && (room != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_partition <= '0;
      walk_entry <= '0;
    end else if (start) begin
      walk_active <= 1'b1;
      walk_partition <= '0;
      walk_entry <= '0;
    end else if (walk_issue) begin
      if (walk_entry == 7'(ENTRIES - 1)) begin
        walk_entry <= '0;
        walk_partition <= walk_partition + 1'b1;
        if (walk_partition == 3'd7) begin
          walk_active <= 1'b0;
        end
      end else begin
        walk_entry <= walk_entry + 1'b1;
      end
    end
  end

  // walk request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        walk_valid[p] <= walk_issue && (walk_partition == 3'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_request_index <= '0;
    end else begin
      walk_request_index <= walk_entry;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_request
    assign walk_index[p] = walk_request_index;
    assign probe_valid[p] = probe_issue_valid;
    assign probe_key[p] = probe_issue_key;
  end

  // pair stages in the row channel
  hha_pair_add u_pair0 (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .walk_rvalid           ({walk_rvalid[4], walk_rvalid[0]}),
    .walk_entry_valid      ({walk_entry_valid[4], walk_entry_valid[0]}),
    .walk_key              ({walk_key[4], walk_key[0]}),
    .probe_rvalid          ({probe_rvalid[4], probe_rvalid[0]}),
    .probe_hit             ({probe_hit[4], probe_hit[0]}),
    .probe_count           ({probe_count[4], probe_count[0]}),
    .probe_error           ({probe_error[4], probe_error[0]}),
    .probe_sum             ({probe_sum[4], probe_sum[0]}),
    .pair_walk_key_valid       (pair_walk_key_valid[0]),
    .pair_walk_skip (pair_walk_skip[0]),
    .pair_walk_key         (pair_walk_key[0]),
    .pair_walk_source      (pair_walk_source[0]),
    .pair_valid            (pair_valid[0]),
    .pair_hit              (pair_hit[0]),
    .pair_count            (pair_count[0]),
    .pair_error            (pair_error[0]),
    .pair_sum              (pair_sum[0])
  );

  hha_pair_add u_pair1 (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .walk_rvalid           ({walk_rvalid[5], walk_rvalid[1]}),
    .walk_entry_valid      ({walk_entry_valid[5], walk_entry_valid[1]}),
    .walk_key              ({walk_key[5], walk_key[1]}),
    .probe_rvalid          ({probe_rvalid[5], probe_rvalid[1]}),
    .probe_hit             ({probe_hit[5], probe_hit[1]}),
    .probe_count           ({probe_count[5], probe_count[1]}),
    .probe_error           ({probe_error[5], probe_error[1]}),
    .probe_sum             ({probe_sum[5], probe_sum[1]}),
    .pair_walk_key_valid       (pair_walk_key_valid[1]),
    .pair_walk_skip (pair_walk_skip[1]),
    .pair_walk_key         (pair_walk_key[1]),
    .pair_walk_source      (pair_walk_source[1]),
    .pair_valid            (pair_valid[1]),
    .pair_hit              (pair_hit[1]),
    .pair_count            (pair_count[1]),
    .pair_error            (pair_error[1]),
    .pair_sum              (pair_sum[1])
  );

  hha_pair_add u_pair2 (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .walk_rvalid           ({walk_rvalid[6], walk_rvalid[2]}),
    .walk_entry_valid      ({walk_entry_valid[6], walk_entry_valid[2]}),
    .walk_key              ({walk_key[6], walk_key[2]}),
    .probe_rvalid          ({probe_rvalid[6], probe_rvalid[2]}),
    .probe_hit             ({probe_hit[6], probe_hit[2]}),
    .probe_count           ({probe_count[6], probe_count[2]}),
    .probe_error           ({probe_error[6], probe_error[2]}),
    .probe_sum             ({probe_sum[6], probe_sum[2]}),
    .pair_walk_key_valid       (pair_walk_key_valid[2]),
    .pair_walk_skip (pair_walk_skip[2]),
    .pair_walk_key         (pair_walk_key[2]),
    .pair_walk_source      (pair_walk_source[2]),
    .pair_valid            (pair_valid[2]),
    .pair_hit              (pair_hit[2]),
    .pair_count            (pair_count[2]),
    .pair_error            (pair_error[2]),
    .pair_sum              (pair_sum[2])
  );

  hha_pair_add u_pair3 (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .walk_rvalid           ({walk_rvalid[7], walk_rvalid[3]}),
    .walk_entry_valid      ({walk_entry_valid[7], walk_entry_valid[3]}),
    .walk_key              ({walk_key[7], walk_key[3]}),
    .probe_rvalid          ({probe_rvalid[7], probe_rvalid[3]}),
    .probe_hit             ({probe_hit[7], probe_hit[3]}),
    .probe_count           ({probe_count[7], probe_count[3]}),
    .probe_error           ({probe_error[7], probe_error[3]}),
    .probe_sum             ({probe_sum[7], probe_sum[3]}),
    .pair_walk_key_valid       (pair_walk_key_valid[3]),
    .pair_walk_skip (pair_walk_skip[3]),
    .pair_walk_key         (pair_walk_key[3]),
    .pair_walk_source      (pair_walk_source[3]),
    .pair_valid            (pair_valid[3]),
    .pair_hit              (pair_hit[3]),
    .pair_count            (pair_count[3]),
    .pair_error            (pair_error[3]),
    .pair_sum              (pair_sum[3])
  );

  // chain stages toward the centre
  hha_chain_add #(
    .HITS        (2),
    .SOURCE_BITS (1)
  ) u_chain_west (
    .clk                  (clk),
    .rst_n                (rst_n),
    .in_walk_key_valid    (pair_walk_key_valid[1:0]),
    .in_walk_skip         (pair_walk_skip[1:0]),
    .in_walk_key          (pair_walk_key[1:0]),
    .in_walk_source       (pair_walk_source[1:0]),
    .in_valid             (pair_valid[1:0]),
    .in_hit               (pair_hit[1:0]),
    .in_count             (pair_count[1:0]),
    .in_error             (pair_error[1:0]),
    .in_sum               (pair_sum[1:0]),
    .out_walk_key_valid   (chain_walk_key_valid[0]),
    .out_walk_skip        (chain_walk_skip[0]),
    .out_walk_key         (chain_walk_key[0]),
    .out_walk_source      (chain_walk_source[0]),
    .out_valid            (chain_valid[0]),
    .out_hit              (chain_hit[0]),
    .out_count            (chain_count[0]),
    .out_error            (chain_error[0]),
    .out_sum              (chain_sum[0])
  );

  hha_chain_add #(
    .HITS        (2),
    .SOURCE_BITS (1)
  ) u_chain_east (
    .clk                  (clk),
    .rst_n                (rst_n),
    .in_walk_key_valid    (pair_walk_key_valid[3:2]),
    .in_walk_skip         (pair_walk_skip[3:2]),
    .in_walk_key          (pair_walk_key[3:2]),
    .in_walk_source       (pair_walk_source[3:2]),
    .in_valid             (pair_valid[3:2]),
    .in_hit               (pair_hit[3:2]),
    .in_count             (pair_count[3:2]),
    .in_error             (pair_error[3:2]),
    .in_sum               (pair_sum[3:2]),
    .out_walk_key_valid   (chain_walk_key_valid[1]),
    .out_walk_skip        (chain_walk_skip[1]),
    .out_walk_key         (chain_walk_key[1]),
    .out_walk_source      (chain_walk_source[1]),
    .out_valid            (chain_valid[1]),
    .out_hit              (chain_hit[1]),
    .out_count            (chain_count[1]),
    .out_error            (chain_error[1]),
    .out_sum              (chain_sum[1])
  );

  // The centre stage holds both the probe issue register, which leaves for
  // the partitions with no logic behind it, and the response register.
  hha_chain_add #(
    .HITS        (4),
    .SOURCE_BITS (2)
  ) u_chain_centre (
    .clk                  (clk),
    .rst_n                (rst_n),
    .in_walk_key_valid    (chain_walk_key_valid),
    .in_walk_skip         (chain_walk_skip),
    .in_walk_key          (chain_walk_key),
    .in_walk_source       (chain_walk_source),
    .in_valid             (chain_valid),
    .in_hit               (chain_hit),
    .in_count             (chain_count),
    .in_error             (chain_error),
    .in_sum               (chain_sum),
    .out_walk_key_valid   (probe_issue_valid),
    .out_walk_skip        (walk_skip),
    .out_walk_key         (probe_issue_key),
    .out_walk_source      (probe_issue_source),
    .out_valid            (response_valid),
    .out_hit              (response_hit),
    .out_count            (response_count),
    .out_error            (response_error),
    .out_sum              (response_sum)
  );

  // key and source wait for the answers
  always_ff @(posedge clk) begin
    probe_line[0] <= {probe_issue_source, probe_issue_key};
    for (int k = 1; k < ROUND_TRIP; k++) begin
      probe_line[k] <= probe_line[k-1];
    end
  end

  // Hits and sources are ordered by position along the channel, bit 0
  // first (north or south), then the pair, then the side. Partition
  // p = n + 4 * south is at position {n, south}.
  assign response_key = probe_line[ROUND_TRIP-1][63:0];
  assign response_source = probe_line[ROUND_TRIP-1][66:64];
  assign response_partition = {response_source[0], response_source[2:1]};

  for (genvar q = 0; q < 8; q++) begin : g_hit_order
    assign response_hit_by_partition[q] = response_hit[2 * (q % 4) + q / 4];
  end

  // duplicate drop and threshold
  assign lower_partitions = (8'd1 << response_partition) - 8'd1;
  assign duplicate = |(response_hit_by_partition & lower_partitions);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_pass <= 1'b0;
    end else begin
      decision_valid <= response_valid;
      decision_pass <= response_valid && !duplicate && (response_count >= out_threshold);
    end
  end

  always_ff @(posedge clk) begin
    decision_record <= {response_sum, response_error, response_count, response_key};
  end

  // holding register
  assign retired = !walk_active && (in_flight == '0);
  assign push_next = decision_pass && holding_valid;
  assign push_last = retired && holding_valid;
  assign fifo_push = push_next || push_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding_valid <= 1'b0;
    end else if (decision_pass) begin
      holding_valid <= 1'b1;
    end else if (push_last) begin
      holding_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decision_pass) begin
      holding_record <= decision_record;
    end
  end

  // Every walk read may still become a record, and so may the holding
  // register, so room counts the FIFO slots that none of them has claimed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
      room <= ROOM_BITS'(FIFO_DEPTH);
    end else begin
      in_flight <= in_flight + ROOM_BITS'(walk_issue) - ROOM_BITS'(walk_skip) - ROOM_BITS'(decision_valid);
      room <= room - ROOM_BITS'(walk_issue) + ROOM_BITS'(walk_skip) + ROOM_BITS'(decision_valid && !decision_pass) + ROOM_BITS'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (retired && !holding_valid) begin
      busy <= 1'b0;
    end
  end

  // result FIFO and output stage
  hha_result_fifo #(
    .DEPTH      (FIFO_DEPTH),
    .WIDTH      (RECORD_BITS),
    .PORT_SLOTS (PORT_SLOTS)
  ) u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (fifo_push),
    .push_data   ({push_last, holding_record}),
    .full        (fifo_full),
    .pop         (fifo_pop),
    .empty       (fifo_empty),
    .link_valid  (link_valid),
    .link_data   (link_data),
    .port_sent   (port_sent),
    .record_sent (record_sent)
  );

  hha_merge_result_port #(
    .WIDTH (RECORD_BITS),
    .SLOTS (PORT_SLOTS)
  ) u_result_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .link_valid   (link_valid),
    .link_data    (link_data),
    .sent         (port_sent),
    .result_valid (result_tvalid),
    .result_ready (result_tready),
    .result_data  (result_record)
  );

  assign result_tlast = result_record[192];
  assign result_tdata = result_record[191:0];

  // assertions
  logic [PARTITION_ROUND_TRIP-1:0] partition_issue_history;
  logic [ROUND_TRIP-1:0]           issue_history;
  logic [WALK_ROUND_TRIP-1:0][7:0] walk_history;
  logic [31:0]                     cycle_count;
  logic [15:0][31:0]               issue_cycle;
  logic [3:0]                      issue_cycle_write;
  logic [3:0]                      issue_cycle_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partition_issue_history <= '0;
      issue_history <= '0;
      walk_history <= '0;
    end else begin
      partition_issue_history <= {partition_issue_history[PARTITION_ROUND_TRIP-2:0], probe_issue_valid};
      issue_history <= {issue_history[ROUND_TRIP-2:0], probe_issue_valid};
      walk_history <= {walk_history[WALK_ROUND_TRIP-2:0], walk_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
      issue_cycle_write <= '0;
      issue_cycle_read <= '0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
      if (probe_issue_valid) begin
        issue_cycle[issue_cycle_write] <= cycle_count;
        issue_cycle_write <= issue_cycle_write + 1'b1;
      end
      if (response_valid) begin
        issue_cycle_read <= issue_cycle_read + 1'b1;
      end
    end
  end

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
      assert (walk_rvalid == walk_history[WALK_ROUND_TRIP-1]) else $error("walk answer off its fixed latency");
      assert (probe_rvalid == {8{partition_issue_history[PARTITION_ROUND_TRIP-1]}}) else $error("probe answer off its fixed latency");
      assert (response_valid == issue_history[ROUND_TRIP-1]) else $error("merged response off its fixed latency");
      if (response_valid) begin
        assert (cycle_count - issue_cycle[issue_cycle_read] <= 32'd9) else $error("probe round trip over 9 cycles");
        assert (response_hit_by_partition[response_partition]) else $error("walked partition misses its own key");
      end
      assert (!(fifo_push && fifo_full && !fifo_pop)) else $error("record pushed into a full FIFO");
      assert (!(walk_issue && (in_flight == ROOM_BITS'(FIFO_DEPTH)))) else $error("walk issued past the FIFO room");
      assert (!(start && busy)) else $error("merge started while busy");
    end
  end

endmodule
