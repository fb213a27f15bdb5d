// Count-min sketch of four rows. Each tuple's estimate is the smallest of its
// four new counters, registered for the table's D stage. A clear writes zero to
// every word of the eight banks in 128 cycles.
module hha_sketch (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            clear,
  input  logic            hash_valid,
  input  logic [3:0][8:0] hash_index,
  output logic            clearing,
  output logic [31:0]     estimate,
  output logic            saturated
);

  logic              sweep;
  logic [6:0]        clear_address;
  logic [3:0][31:0]  count;
  logic [3:0]        row_saturated;
  logic [3:0][3:0]   less_equal;
  logic [3:0]        pick;
  logic [31:0]       minimum;

  // Clear sweep. The status output has a flop of its own, away from the
  // write-port fan-out of the sweep flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= 1'b0;
      clearing <= 1'b0;
      clear_address <= 7'd0;
    end else if (clear) begin
      sweep <= 1'b1;
      clearing <= 1'b1;
      clear_address <= 7'd0;
    end else if (sweep) begin
      sweep <= clear_address != 7'd127;
      clearing <= clear_address != 7'd127;
      clear_address <= clear_address + 7'd1;
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_row
    hha_sketch_row u_row (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .flush         (clear),
      .hash_valid    (hash_valid),
      .hash_index    (hash_index[r]),
      .clearing      (sweep),
      .clear_address (clear_address),
      .count         (count[r]),
      .saturated     (row_saturated[r])
    );
  end

  assign saturated = |row_saturated;

  // S4 minimum: all six compares side by side, then a one-hot pick
  always_comb begin
    less_equal = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        less_equal[i][j] = count[i] <= count[j];
      end
    end
  end

  assign pick[0] = less_equal[0][1] & less_equal[0][2] & less_equal[0][3];
  assign pick[1] = !less_equal[0][1] & less_equal[1][2] & less_equal[1][3];
  assign pick[2] = !less_equal[0][2] & !less_equal[1][2] & less_equal[2][3];
  assign pick[3] = !less_equal[0][3] & !less_equal[1][3] & !less_equal[2][3];

  always_comb begin
    minimum = '0;
    for (int r = 0; r < 4; r++) begin
      minimum = minimum | (count[r] & {32{pick[r]}});
    end
  end

  always_ff @(posedge clk) begin
    estimate <= minimum;
  end

endmodule
