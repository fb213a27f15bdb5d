// Answers of a vertical partition pair (Pn north, Pn+4 south), placed in the row channel
module hha_pair_add (
  input  logic             clk,
  input  logic             rst_n,

  // index 0 is the north partition, 1 the south one
  input  logic [1:0]       walk_rvalid,
  input  logic [1:0]       walk_entry_valid,
  input  logic [1:0][63:0] walk_key,
  input  logic [1:0]       probe_rvalid,
  input  logic [1:0]       probe_hit,
  input  logic [1:0][31:0] probe_count,
  input  logic [1:0][31:0] probe_error,
  input  logic [1:0][63:0] probe_sum,

  output logic             pair_walk_key_valid,
  output logic             pair_walk_skip,
  output logic [63:0]      pair_walk_key,
  output logic             pair_walk_source,
  output logic             pair_valid,
  output logic [1:0]       pair_hit,
  output logic [31:0]      pair_count,
  output logic [31:0]      pair_error,
  output logic [63:0]      pair_sum
);

  logic [32:0] count_total;
  logic [32:0] error_total;

  // walk answer of whichever partition was read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_walk_key_valid <= 1'b0;
      pair_walk_skip <= 1'b0;
    end else begin
      pair_walk_key_valid <= |(walk_rvalid & walk_entry_valid);
      pair_walk_skip <= |(walk_rvalid & ~walk_entry_valid);
    end
  end

  // Only one partition of the die is walked at a time, so the south answer
  // selects without looking at the north one.
  always_ff @(posedge clk) begin
    pair_walk_source <= walk_rvalid[1];
    pair_walk_key <= walk_rvalid[1] ? walk_key[1] : walk_key[0];
  end

  // probe answers
  assign count_total = {1'b0, probe_count[0]} + {1'b0, probe_count[1]};
  assign error_total = {1'b0, probe_error[0]} + {1'b0, probe_error[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= &probe_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    pair_hit <= probe_hit;
    pair_count <= count_total[32] ? '1 : count_total[31:0];
    pair_error <= error_total[32] ? '1 : error_total[31:0];
    pair_sum <= probe_sum[0] + probe_sum[1];
  end

endmodule
