// Heavy-hitter aggregator top: eight partitions, the merge engine, query
// control and the APB registers with their crossing to the core clock.
module hha_top #(
  parameter int TABLE_ENTRIES = 68
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          tuple0_tvalid,
  output logic          tuple0_tready,
  input  logic [127:0]  tuple0_tdata,
  input  logic          tuple0_tlast,

  input  logic          tuple1_tvalid,
  output logic          tuple1_tready,
  input  logic [127:0]  tuple1_tdata,
  input  logic          tuple1_tlast,

  input  logic          tuple2_tvalid,
  output logic          tuple2_tready,
  input  logic [127:0]  tuple2_tdata,
  input  logic          tuple2_tlast,

  input  logic          tuple3_tvalid,
  output logic          tuple3_tready,
  input  logic [127:0]  tuple3_tdata,
  input  logic          tuple3_tlast,

  input  logic          tuple4_tvalid,
  output logic          tuple4_tready,
  input  logic [127:0]  tuple4_tdata,
  input  logic          tuple4_tlast,

  input  logic          tuple5_tvalid,
  output logic          tuple5_tready,
  input  logic [127:0]  tuple5_tdata,
  input  logic          tuple5_tlast,

  input  logic          tuple6_tvalid,
  output logic          tuple6_tready,
  input  logic [127:0]  tuple6_tdata,
  input  logic          tuple6_tlast,

  input  logic          tuple7_tvalid,
  output logic          tuple7_tready,
  input  logic [127:0]  tuple7_tdata,
  input  logic          tuple7_tlast,

  output logic          result_tvalid,
  input  logic          result_tready,
  output logic [191:0]  result_tdata,
  output logic          result_tlast,

  input  logic          pclk,
  input  logic          presetn,
  input  logic [11:0]   paddr,
  input  logic          psel,
  input  logic          penable,
  input  logic          pwrite,
  input  logic [31:0]   pwdata,
  input  logic [3:0]    pstrb,
  output logic [31:0]   prdata,
  output logic          pready,
  output logic          pslverr,
  output logic          irq,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [215:0]  scan_in,
  output logic [215:0]  scan_out
);

  logic              core_rst_n;
  logic              core_rst_staged_n;
  logic              apb_rst_n;
  logic              merge_rst_n;
  logic              control_rst_n;
  logic              registers_rst_n;
  logic              apb_control_rst_n;
  logic              result_rst_n;
  logic [7:0]        tuple_tvalid;
  logic [7:0]        tuple_tready;
  logic [7:0][127:0] tuple_tdata;
  logic [7:0]        tuple_tlast;
  logic [7:0]        partition_tready;
  logic [7:0]        channel_rst_n;
  logic [7:0]        partition_rst_n;
  logic [7:0]        ctrl_open;
  logic [7:0]        ctrl_enable;
  logic [7:0]        ctrl_clock_on;
  logic [7:0]        ctrl_clear;
  logic [7:0][30:0]  ctrl_tag;
  logic [7:0][31:0]  ctrl_threshold;
  logic [7:0]        status_last;
  logic [7:0]        status_idle;
  logic [7:0]        status_clearing;
  logic [7:0]        status_saturated;
  logic [7:0]        status_tag_error;
  logic [7:0]        centre_last;
  logic [7:0]        centre_idle;
  logic [7:0]        centre_clearing;
  logic [7:0]        centre_saturated;
  logic [7:0]        centre_tag_error;
  logic [7:0]        centre_transfer;
  logic [7:0]        walk_valid;
  logic [7:0][6:0]   walk_index;
  logic [7:0]        walk_rvalid;
  logic [7:0]        walk_entry_valid;
  logic [7:0][63:0]  walk_key;
  logic [7:0]        probe_valid;
  logic [7:0][63:0]  probe_key;
  logic [7:0]        probe_rvalid;
  logic [7:0]        probe_hit;
  logic [7:0][31:0]  probe_count;
  logic [7:0][31:0]  probe_error;
  logic [7:0][63:0]  probe_sum;
  logic              merge_result_tvalid;
  logic              merge_start;
  logic [31:0]       merge_threshold;
  logic              merge_busy;
  logic              merge_fifo_empty;
  logic              record_sent;
  logic              query_ctrl_open;
  logic              query_ctrl_clock_on;
  logic              query_ctrl_clear;
  logic [7:0]        query_ctrl_enable;
  logic [31:0]       query_ctrl_threshold;
  logic [30:0]       query_ctrl_tag;
  logic              command_open;
  logic              command_end;
  logic              command_clear;
  logic              command_accepted;
  logic [2:0]        phase;
  logic [7:0]        last_seen;
  logic              query_open;
  logic              query_done;
  logic [7:0]        config_enable;
  logic [31:0]       config_admit_threshold;
  logic [31:0]       config_output_threshold;
  logic [30:0]       config_tag;
  logic              apb_reset_state;
  logic              core_reset_state;
  logic              request_toggle;
  logic              request_load;
  logic [2:0]        request_command;
  logic [15:0]       request_errors_clear;
  logic              request_read;
  logic [3:0]        request_select;
  logic [7:0]        request_enable;
  logic [31:0]       request_admit_threshold;
  logic [31:0]       request_output_threshold;
  logic [30:0]       request_tag;
  logic              acknowledge_toggle;
  logic [31:0]       response_data;
  logic              response_error;
  logic              done_toggle;

  // Resets
  hha_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // A synchronizer of its own beside the result port gate, so that path stays short
  hha_reset_sync u_result_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (result_rst_n)
  );

  hha_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // Reset distribution stages, so that the synchronizer drives only these. The extra
  // stage makes every core register take its reset at the third edge after rst_n falls,
  // which gives each channel's tready gate two periods to fall first.
  always_ff @(posedge clk) begin
    core_rst_staged_n <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    merge_rst_n <= core_rst_staged_n;
  end

  always_ff @(posedge clk) begin
    control_rst_n <= core_rst_staged_n;
  end

  always_ff @(posedge clk) begin
    registers_rst_n <= core_rst_staged_n;
  end

  always_ff @(posedge pclk) begin
    apb_control_rst_n <= apb_rst_n;
  end

  // Tuple channels
  assign tuple_tvalid[0] = tuple0_tvalid;
  assign tuple_tdata[0] = tuple0_tdata;
  assign tuple_tlast[0] = tuple0_tlast;
  assign tuple0_tready = tuple_tready[0];

  assign tuple_tvalid[1] = tuple1_tvalid;
  assign tuple_tdata[1] = tuple1_tdata;
  assign tuple_tlast[1] = tuple1_tlast;
  assign tuple1_tready = tuple_tready[1];

  assign tuple_tvalid[2] = tuple2_tvalid;
  assign tuple_tdata[2] = tuple2_tdata;
  assign tuple_tlast[2] = tuple2_tlast;
  assign tuple2_tready = tuple_tready[2];

  assign tuple_tvalid[3] = tuple3_tvalid;
  assign tuple_tdata[3] = tuple3_tdata;
  assign tuple_tlast[3] = tuple3_tlast;
  assign tuple3_tready = tuple_tready[3];

  assign tuple_tvalid[4] = tuple4_tvalid;
  assign tuple_tdata[4] = tuple4_tdata;
  assign tuple_tlast[4] = tuple4_tlast;
  assign tuple4_tready = tuple_tready[4];

  assign tuple_tvalid[5] = tuple5_tvalid;
  assign tuple_tdata[5] = tuple5_tdata;
  assign tuple_tlast[5] = tuple5_tlast;
  assign tuple5_tready = tuple_tready[5];

  assign tuple_tvalid[6] = tuple6_tvalid;
  assign tuple_tdata[6] = tuple6_tdata;
  assign tuple_tlast[6] = tuple6_tlast;
  assign tuple6_tready = tuple_tready[6];

  assign tuple_tvalid[7] = tuple7_tvalid;
  assign tuple_tdata[7] = tuple7_tdata;
  assign tuple_tlast[7] = tuple7_tlast;
  assign tuple7_tready = tuple_tready[7];

  // Partitions
  for (genvar n = 0; n < 8; n++) begin : g_partition
    // No beat is taken from the assertion of rst_n on. Each channel has its own
    // synchronizer beside its port, so the gate and the transfer tap stay local.
    hha_reset_sync u_channel_reset_sync (
      .clk       (clk),
      .rst_in_n  (rst_n),
      .test_mode (test_mode),
      .rst_out_n (channel_rst_n[n])
    );

    assign tuple_tready[n] = partition_tready[n] & channel_rst_n[n];

    // Transfer tap for TUPLE_COUNT
    logic transfer;

    always_ff @(posedge clk) begin
      if (!channel_rst_n[n]) begin
        transfer <= 1'b0;
      end else begin
        transfer <= tuple_tvalid[n] & partition_tready[n];
      end
    end

    assign centre_transfer[n] = transfer;

    hha_ctrl_partition_regs u_ctrl (
      .clk              (clk),
      .core_rst_n       (core_rst_staged_n),
      .open             (query_ctrl_open),
      .enable           (query_ctrl_enable[n]),
      .clock_on         (query_ctrl_clock_on),
      .clear            (query_ctrl_clear),
      .tag              (query_ctrl_tag),
      .threshold        (query_ctrl_threshold),
      .partition_rst_n  (partition_rst_n[n]),
      .ctrl_open        (ctrl_open[n]),
      .ctrl_enable      (ctrl_enable[n]),
      .ctrl_clock_on    (ctrl_clock_on[n]),
      .ctrl_clear       (ctrl_clear[n]),
      .ctrl_tag         (ctrl_tag[n]),
      .ctrl_threshold   (ctrl_threshold[n]),
      .status_last      (status_last[n]),
      .status_idle      (status_idle[n]),
      .status_clearing  (status_clearing[n]),
      .status_saturated (status_saturated[n]),
      .status_tag_error (status_tag_error[n]),
      .last             (centre_last[n]),
      .idle             (centre_idle[n]),
      .clearing         (centre_clearing[n]),
      .saturated        (centre_saturated[n]),
      .tag_error        (centre_tag_error[n])
    );
  end

  hha_partition u_part0 (
    .clk              (clk),
    .rst_n            (partition_rst_n[0]),
    .tuple_tvalid     (tuple_tvalid[0]),
    .tuple_tready     (partition_tready[0]),
    .tuple_tdata      (tuple_tdata[0]),
    .tuple_tlast      (tuple_tlast[0]),
    .ctrl_open        (ctrl_open[0]),
    .ctrl_enable      (ctrl_enable[0]),
    .ctrl_clock_on    (ctrl_clock_on[0]),
    .ctrl_clear       (ctrl_clear[0]),
    .ctrl_tag         (ctrl_tag[0]),
    .ctrl_threshold   (ctrl_threshold[0]),
    .status_last      (status_last[0]),
    .status_idle      (status_idle[0]),
    .status_clearing  (status_clearing[0]),
    .status_saturated (status_saturated[0]),
    .status_tag_error (status_tag_error[0]),
    .walk_valid       (walk_valid[0]),
    .walk_index       (walk_index[0]),
    .walk_rvalid      (walk_rvalid[0]),
    .walk_entry_valid (walk_entry_valid[0]),
    .walk_key         (walk_key[0]),
    .probe_valid      (probe_valid[0]),
    .probe_key        (probe_key[0]),
    .probe_rvalid     (probe_rvalid[0]),
    .probe_hit        (probe_hit[0]),
    .probe_count      (probe_count[0]),
    .probe_error      (probe_error[0]),
    .probe_sum        (probe_sum[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[23:0]),
    .scan_out         (scan_out[23:0])
  );

  hha_partition u_part1 (
    .clk              (clk),
    .rst_n            (partition_rst_n[1]),
    .tuple_tvalid     (tuple_tvalid[1]),
    .tuple_tready     (partition_tready[1]),
    .tuple_tdata      (tuple_tdata[1]),
    .tuple_tlast      (tuple_tlast[1]),
    .ctrl_open        (ctrl_open[1]),
    .ctrl_enable      (ctrl_enable[1]),
    .ctrl_clock_on    (ctrl_clock_on[1]),
    .ctrl_clear       (ctrl_clear[1]),
    .ctrl_tag         (ctrl_tag[1]),
    .ctrl_threshold   (ctrl_threshold[1]),
    .status_last      (status_last[1]),
    .status_idle      (status_idle[1]),
    .status_clearing  (status_clearing[1]),
    .status_saturated (status_saturated[1]),
    .status_tag_error (status_tag_error[1]),
    .walk_valid       (walk_valid[1]),
    .walk_index       (walk_index[1]),
    .walk_rvalid      (walk_rvalid[1]),
    .walk_entry_valid (walk_entry_valid[1]),
    .walk_key         (walk_key[1]),
    .probe_valid      (probe_valid[1]),
    .probe_key        (probe_key[1]),
    .probe_rvalid     (probe_rvalid[1]),
    .probe_hit        (probe_hit[1]),
    .probe_count      (probe_count[1]),
    .probe_error      (probe_error[1]),
    .probe_sum        (probe_sum[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[47:24]),
    .scan_out         (scan_out[47:24])
  );

  hha_partition u_part2 (
    .clk              (clk),
    .rst_n            (partition_rst_n[2]),
    .tuple_tvalid     (tuple_tvalid[2]),
    .tuple_tready     (partition_tready[2]),
    .tuple_tdata      (tuple_tdata[2]),
    .tuple_tlast      (tuple_tlast[2]),
    .ctrl_open        (ctrl_open[2]),
    .ctrl_enable      (ctrl_enable[2]),
    .ctrl_clock_on    (ctrl_clock_on[2]),
    .ctrl_clear       (ctrl_clear[2]),
    .ctrl_tag         (ctrl_tag[2]),
    .ctrl_threshold   (ctrl_threshold[2]),
    .status_last      (status_last[2]),
    .status_idle      (status_idle[2]),
    .status_clearing  (status_clearing[2]),
    .status_saturated (status_saturated[2]),
    .status_tag_error (status_tag_error[2]),
    .walk_valid       (walk_valid[2]),
    .walk_index       (walk_index[2]),
    .walk_rvalid      (walk_rvalid[2]),
    .walk_entry_valid (walk_entry_valid[2]),
    .walk_key         (walk_key[2]),
    .probe_valid      (probe_valid[2]),
    .probe_key        (probe_key[2]),
    .probe_rvalid     (probe_rvalid[2]),
    .probe_hit        (probe_hit[2]),
    .probe_count      (probe_count[2]),
    .probe_error      (probe_error[2]),
    .probe_sum        (probe_sum[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[71:48]),
    .scan_out         (scan_out[71:48])
  );

  hha_partition u_part3 (
    .clk              (clk),
    .rst_n            (partition_rst_n[3]),
    .tuple_tvalid     (tuple_tvalid[3]),
    .tuple_tready     (partition_tready[3]),
    .tuple_tdata      (tuple_tdata[3]),
    .tuple_tlast      (tuple_tlast[3]),
    .ctrl_open        (ctrl_open[3]),
    .ctrl_enable      (ctrl_enable[3]),
    .ctrl_clock_on    (ctrl_clock_on[3]),
    .ctrl_clear       (ctrl_clear[3]),
    .ctrl_tag         (ctrl_tag[3]),
    .ctrl_threshold   (ctrl_threshold[3]),
    .status_last      (status_last[3]),
    .status_idle      (status_idle[3]),
    .status_clearing  (status_clearing[3]),
    .status_saturated (status_saturated[3]),
    .status_tag_error (status_tag_error[3]),
    .walk_valid       (walk_valid[3]),
    .walk_index       (walk_index[3]),
    .walk_rvalid      (walk_rvalid[3]),
    .walk_entry_valid (walk_entry_valid[3]),
    .walk_key         (walk_key[3]),
    .probe_valid      (probe_valid[3]),
    .probe_key        (probe_key[3]),
    .probe_rvalid     (probe_rvalid[3]),
    .probe_hit        (probe_hit[3]),
    .probe_count      (probe_count[3]),
    .probe_error      (probe_error[3]),
    .probe_sum        (probe_sum[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[95:72]),
    .scan_out         (scan_out[95:72])
  );

  hha_partition u_part4 (
    .clk              (clk),
    .rst_n            (partition_rst_n[4]),
    .tuple_tvalid     (tuple_tvalid[4]),
    .tuple_tready     (partition_tready[4]),
    .tuple_tdata      (tuple_tdata[4]),
    .tuple_tlast      (tuple_tlast[4]),
    .ctrl_open        (ctrl_open[4]),
    .ctrl_enable      (ctrl_enable[4]),
    .ctrl_clock_on    (ctrl_clock_on[4]),
    .ctrl_clear       (ctrl_clear[4]),
    .ctrl_tag         (ctrl_tag[4]),
    .ctrl_threshold   (ctrl_threshold[4]),
    .status_last      (status_last[4]),
    .status_idle      (status_idle[4]),
    .status_clearing  (status_clearing[4]),
    .status_saturated (status_saturated[4]),
    .status_tag_error (status_tag_error[4]),
    .walk_valid       (walk_valid[4]),
    .walk_index       (walk_index[4]),
    .walk_rvalid      (walk_rvalid[4]),
    .walk_entry_valid (walk_entry_valid[4]),
    .walk_key         (walk_key[4]),
    .probe_valid      (probe_valid[4]),
    .probe_key        (probe_key[4]),
    .probe_rvalid     (probe_rvalid[4]),
    .probe_hit        (probe_hit[4]),
    .probe_count      (probe_count[4]),
    .probe_error      (probe_error[4]),
    .probe_sum        (probe_sum[4]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[119:96]),
    .scan_out         (scan_out[119:96])
  );

  hha_partition u_part5 (
    .clk              (clk),
    .rst_n            (partition_rst_n[5]),
    .tuple_tvalid     (tuple_tvalid[5]),
    .tuple_tready     (partition_tready[5]),
    .tuple_tdata      (tuple_tdata[5]),
    .tuple_tlast      (tuple_tlast[5]),
    .ctrl_open        (ctrl_open[5]),
    .ctrl_enable      (ctrl_enable[5]),
    .ctrl_clock_on    (ctrl_clock_on[5]),
    .ctrl_clear       (ctrl_clear[5]),
    .ctrl_tag         (ctrl_tag[5]),
    .ctrl_threshold   (ctrl_threshold[5]),
    .status_last      (status_last[5]),
    .status_idle      (status_idle[5]),
    .status_clearing  (status_clearing[5]),
    .status_saturated (status_saturated[5]),
    .status_tag_error (status_tag_error[5]),
    .walk_valid       (walk_valid[5]),
    .walk_index       (walk_index[5]),
    .walk_rvalid      (walk_rvalid[5]),
    .walk_entry_valid (walk_entry_valid[5]),
    .walk_key         (walk_key[5]),
    .probe_valid      (probe_valid[5]),
    .probe_key        (probe_key[5]),
    .probe_rvalid     (probe_rvalid[5]),
    .probe_hit        (probe_hit[5]),
    .probe_count      (probe_count[5]),
    .probe_error      (probe_error[5]),
    .probe_sum        (probe_sum[5]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[143:120]),
    .scan_out         (scan_out[143:120])
  );

  hha_partition u_part6 (
    .clk              (clk),
    .rst_n            (partition_rst_n[6]),
    .tuple_tvalid     (tuple_tvalid[6]),
    .tuple_tready     (partition_tready[6]),
    .tuple_tdata      (tuple_tdata[6]),
    .tuple_tlast      (tuple_tlast[6]),
    .ctrl_open        (ctrl_open[6]),
    .ctrl_enable      (ctrl_enable[6]),
    .ctrl_clock_on    (ctrl_clock_on[6]),
    .ctrl_clear       (ctrl_clear[6]),
    .ctrl_tag         (ctrl_tag[6]),
    .ctrl_threshold   (ctrl_threshold[6]),
    .status_last      (status_last[6]),
    .status_idle      (status_idle[6]),
    .status_clearing  (status_clearing[6]),
    .status_saturated (status_saturated[6]),
    .status_tag_error (status_tag_error[6]),
    .walk_valid       (walk_valid[6]),
    .walk_index       (walk_index[6]),
    .walk_rvalid      (walk_rvalid[6]),
    .walk_entry_valid (walk_entry_valid[6]),
    .walk_key         (walk_key[6]),
    .probe_valid      (probe_valid[6]),
    .probe_key        (probe_key[6]),
    .probe_rvalid     (probe_rvalid[6]),
    .probe_hit        (probe_hit[6]),
    .probe_count      (probe_count[6]),
    .probe_error      (probe_error[6]),
    .probe_sum        (probe_sum[6]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[167:144]),
    .scan_out         (scan_out[167:144])
  );

  hha_partition u_part7 (
    .clk              (clk),
    .rst_n            (partition_rst_n[7]),
    .tuple_tvalid     (tuple_tvalid[7]),
    .tuple_tready     (partition_tready[7]),
    .tuple_tdata      (tuple_tdata[7]),
    .tuple_tlast      (tuple_tlast[7]),
    .ctrl_open        (ctrl_open[7]),
    .ctrl_enable      (ctrl_enable[7]),
    .ctrl_clock_on    (ctrl_clock_on[7]),
    .ctrl_clear       (ctrl_clear[7]),
    .ctrl_tag         (ctrl_tag[7]),
    .ctrl_threshold   (ctrl_threshold[7]),
    .status_last      (status_last[7]),
    .status_idle      (status_idle[7]),
    .status_clearing  (status_clearing[7]),
    .status_saturated (status_saturated[7]),
    .status_tag_error (status_tag_error[7]),
    .walk_valid       (walk_valid[7]),
    .walk_index       (walk_index[7]),
    .walk_rvalid      (walk_rvalid[7]),
    .walk_entry_valid (walk_entry_valid[7]),
    .walk_key         (walk_key[7]),
    .probe_valid      (probe_valid[7]),
    .probe_key        (probe_key[7]),
    .probe_rvalid     (probe_rvalid[7]),
    .probe_hit        (probe_hit[7]),
    .probe_count      (probe_count[7]),
    .probe_error      (probe_error[7]),
    .probe_sum        (probe_sum[7]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[191:168]),
    .scan_out         (scan_out[191:168])
  );

  // The top's own chains are stitched into the netlist
  assign scan_out[215:192] = '0;

  // Merge engine
  hha_merge #(
    .ENTRIES (TABLE_ENTRIES)
  ) u_merge (
    .clk              (clk),
    .rst_n            (merge_rst_n),
    .start            (merge_start),
    .out_threshold    (merge_threshold),
    .busy             (merge_busy),
    .fifo_empty       (merge_fifo_empty),
    .record_sent      (record_sent),
    .walk_valid       (walk_valid),
    .walk_index       (walk_index),
    .walk_rvalid      (walk_rvalid),
    .walk_entry_valid (walk_entry_valid),
    .walk_key         (walk_key),
    .probe_valid      (probe_valid),
    .probe_key        (probe_key),
    .probe_rvalid     (probe_rvalid),
    .probe_hit        (probe_hit),
    .probe_count      (probe_count),
    .probe_error      (probe_error),
    .probe_sum        (probe_sum),
    .result_tvalid    (merge_result_tvalid),
    .result_tready    (result_tready),
    .result_tdata     (result_tdata),
    .result_tlast     (result_tlast)
  );

  assign result_tvalid = merge_result_tvalid && result_rst_n;

  // Query control
  hha_query_ctrl u_query_ctrl (
    .clk                     (clk),
    .rst_n                   (control_rst_n),
    .command_open            (command_open),
    .command_end             (command_end),
    .command_clear           (command_clear),
    .command_accepted        (command_accepted),
    .config_enable           (config_enable),
    .config_admit_threshold  (config_admit_threshold),
    .config_output_threshold (config_output_threshold),
    .config_tag              (config_tag),
    .phase                   (phase),
    .last_seen               (last_seen),
    .query_open              (query_open),
    .query_done              (query_done),
    .status_last             (centre_last),
    .status_idle             (centre_idle),
    .status_clearing         (centre_clearing),
    .ctrl_open               (query_ctrl_open),
    .ctrl_clock_on           (query_ctrl_clock_on),
    .ctrl_clear              (query_ctrl_clear),
    .ctrl_enable             (query_ctrl_enable),
    .ctrl_threshold          (query_ctrl_threshold),
    .ctrl_tag                (query_ctrl_tag),
    .merge_start             (merge_start),
    .merge_threshold         (merge_threshold),
    .merge_busy              (merge_busy),
    .merge_fifo_empty        (merge_fifo_empty)
  );

  // Core registers and the core end of the crossing
  hha_core_regs u_core_regs (
    .clk                      (clk),
    .rst_n                    (registers_rst_n),
    .apb_reset_state          (apb_reset_state),
    .core_reset_state         (core_reset_state),
    .request_toggle           (request_toggle),
    .request_load             (request_load),
    .request_command          (request_command),
    .request_errors_clear     (request_errors_clear),
    .request_read             (request_read),
    .request_select           (request_select),
    .request_enable           (request_enable),
    .request_admit_threshold  (request_admit_threshold),
    .request_output_threshold (request_output_threshold),
    .request_tag              (request_tag),
    .acknowledge_toggle       (acknowledge_toggle),
    .response_data            (response_data),
    .response_error           (response_error),
    .done_toggle              (done_toggle),
    .config_enable            (config_enable),
    .config_admit_threshold   (config_admit_threshold),
    .config_output_threshold  (config_output_threshold),
    .config_tag               (config_tag),
    .command_open             (command_open),
    .command_end              (command_end),
    .command_clear            (command_clear),
    .command_accepted         (command_accepted),
    .phase                    (phase),
    .last_seen                (last_seen),
    .query_open               (query_open),
    .query_done               (query_done),
    .transfer                 (centre_transfer),
    .record_sent              (record_sent),
    .saturated                (centre_saturated),
    .tag_error                (centre_tag_error)
  );

  // APB registers and the APB end of the crossing
  hha_apb_regs u_apb_regs (
    .pclk                    (pclk),
    .rst_n                   (apb_control_rst_n),
    .paddr                   (paddr),
    .psel                    (psel),
    .penable                 (penable),
    .pwrite                  (pwrite),
    .pwdata                  (pwdata),
    .pstrb                   (pstrb),
    .prdata                  (prdata),
    .pready                  (pready),
    .pslverr                 (pslverr),
    .irq                     (irq),
    .apb_reset_state         (apb_reset_state),
    .core_reset_state        (core_reset_state),
    .request_toggle          (request_toggle),
    .request_load            (request_load),
    .request_command         (request_command),
    .request_errors_clear    (request_errors_clear),
    .request_read            (request_read),
    .request_select          (request_select),
    .config_enable           (request_enable),
    .config_admit_threshold  (request_admit_threshold),
    .config_output_threshold (request_output_threshold),
    .config_tag              (request_tag),
    .acknowledge_toggle      (acknowledge_toggle),
    .response_data           (response_data),
    .response_error          (response_error),
    .done_toggle             (done_toggle)
  );

endmodule
