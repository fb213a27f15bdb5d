// Key CAM of the table: one key register per entry behind its own clock gate
module hha_cam #(
  parameter int ENTRIES = 64
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               clear,
  // key write at the end of D
  input  logic [ENTRIES-1:0] load,
  input  logic [63:0]        load_key,
  // match in M
  input  logic [63:0]        compare_key,
  output logic [ENTRIES-1:0] entry_valid,
  output logic [ENTRIES-1:0] match,
  // walk read
  input  logic [6:0]         read_index,
  output logic               read_valid,
  output logic [63:0]        read_key
);

  logic [ENTRIES-1:0][63:0] key;

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid | load;
    end
  end

  // The key registers have no reset, because every use is qualified by the valid bit
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        key_clock;
    logic [63:0] key_q;

    hha_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[e]),
      .test_mode (test_mode),
      .gated_clk (key_clock)
    );

    always_ff @(posedge key_clock) begin
      key_q <= load_key;
    end

    assign key[e] = key_q;
    assign match[e] = entry_valid[e] && key_q == compare_key;
  end

  // walk read
  always_comb begin
    read_valid = 1'b0;
    read_key = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (read_index == 7'(e) && entry_valid[e]) begin
        read_valid = 1'b1;
      end
      read_key = read_key | ({64{read_index == 7'(e) && entry_valid[e]}} & key[e]);
    end
  end

endmodule
