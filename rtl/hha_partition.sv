// Heavy-hitter partition of one tuple channel. A beat is tag-checked in I0,
// hashed in H and counted in the four sketch rows in S1 to S4, while its key and
// value ride alongside into the table's M stage. The table gets the estimate one
// cycle later, in D. Every register sits behind the root clock gate.
module hha_partition #(
  parameter int TABLE_ENTRIES = 68,
  parameter int SCAN_CHAINS = 24
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   tuple_tvalid,
  output logic                   tuple_tready,
  input  logic [127:0]           tuple_tdata,
  input  logic                   tuple_tlast,

  input  logic                   ctrl_open,
  input  logic                   ctrl_enable,
  input  logic                   ctrl_clock_on,
  input  logic                   ctrl_clear,
  input  logic [30:0]            ctrl_tag,
  input  logic [31:0]            ctrl_threshold,

  output logic                   status_last,
  output logic                   status_idle,
  output logic                   status_clearing,
  output logic                   status_saturated,
  output logic                   status_tag_error,

  input  logic                   walk_valid,
  input  logic [6:0]             walk_index,
  output logic                   walk_rvalid,
  output logic                   walk_entry_valid,
  output logic [63:0]            walk_key,

  input  logic                   probe_valid,
  input  logic [63:0]            probe_key,
  output logic                   probe_rvalid,
  output logic                   probe_hit,
  output logic [31:0]            probe_count,
  output logic [31:0]            probe_error,
  output logic [63:0]            probe_sum,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic            gated_clk;
  logic            query_open;
  logic            query_clear;
  logic [31:0]     query_threshold;
  logic            input_busy;
  logic            hash_valid;
  logic [63:0]     hash_key;
  logic [31:0]     hash_value;
  logic [3:0][8:0] hash_index;
  logic            s1_valid;
  logic [63:0]     s1_key;
  logic [31:0]     s1_value;
  logic            s2_valid;
  logic [63:0]     s2_key;
  logic [31:0]     s2_value;
  logic            s3_valid;
  logic [63:0]     s3_key;
  logic [31:0]     s3_value;
  logic            m_valid;
  logic [63:0]     m_key;
  logic [31:0]     m_value;
  logic [31:0]     d_estimate;
  logic            sketch_saturated;
  logic            table_clear;
  logic            table_busy;
  logic            table_saturated;

  // Chains are stitched into the netlist
  assign scan_out = '0;

  // Root clock gate
  hha_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (ctrl_enable | ctrl_clock_on),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // Boundary registers for the controls, which arrive late from the top. Open and
  // clear are a cycle later than at the pins, which the top's drain wait allows for.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      query_open <= 1'b0;
      query_clear <= 1'b0;
    end else begin
      query_open <= ctrl_open & ctrl_enable;
      query_clear <= ctrl_clear;
    end
  end

  always_ff @(posedge gated_clk) begin
    query_threshold <= ctrl_threshold;
  end

  // I0 and H
  hha_input_stage u_input (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .tuple_tvalid (tuple_tvalid),
    .tuple_tready (tuple_tready),
    .tuple_tdata  (tuple_tdata),
    .tuple_tlast  (tuple_tlast),
    .open         (query_open),
    .clear        (query_clear),
    .tag          (ctrl_tag),
    .last_seen    (status_last),
    .tag_error    (status_tag_error),
    .busy         (input_busy),
    .hash_valid   (hash_valid),
    .hash_key     (hash_key),
    .hash_value   (hash_value)
  );

  hha_hash u_hash (
    .key   (hash_key),
    .index (hash_index)
  );

  // S1 to S4
  hha_sketch u_sketch (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .clear      (query_clear),
    .hash_valid (hash_valid),
    .hash_index (hash_index),
    .clearing   (status_clearing),
    .estimate   (d_estimate),
    .saturated  (sketch_saturated)
  );

  // Key and value ride beside the sketch into M
  always_ff @(posedge gated_clk) begin
    if (!rst_n || query_clear) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      m_valid <= 1'b0;
    end else begin
      s1_valid <= hash_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      m_valid <= s3_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s1_key <= hash_key;
    s1_value <= hash_value;
    s2_key <= s1_key;
    s2_value <= s1_value;
    s3_key <= s2_key;
    s3_value <= s2_value;
    m_key <= s3_key;
    m_value <= s3_value;
  end

  // Table clear one cycle behind the sketch, from a register
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      table_clear <= 1'b0;
    end else begin
      table_clear <= query_clear;
    end
  end

  hha_table #(.ENTRIES(TABLE_ENTRIES)) u_table (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .clear            (table_clear),
    .threshold        (query_threshold),
    .m_valid          (m_valid),
    .m_key            (m_key),
    .m_value          (m_value),
    .d_estimate       (d_estimate),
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
    .busy             (table_busy),
    .saturated        (table_saturated)
  );

  // Status
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      status_idle <= 1'b0;
      status_saturated <= 1'b0;
    end else begin
      status_idle <= !(input_busy | s1_valid | s2_valid | s3_valid | m_valid | table_busy
                       | query_clear | status_clearing | table_clear);
      status_saturated <= sketch_saturated | table_saturated;
    end
  end

endmodule
