// Adds two pair or chain results on their way to the centre, one register stage
module hha_chain_add #(
  parameter int HITS = 2,
  parameter int SOURCE_BITS = 1
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // input 1 lands in the upper hit bits and sets the new top source bit
  input  logic [1:0]                    in_walk_key_valid,
  input  logic [1:0]                    in_walk_skip,
  input  logic [1:0][63:0]              in_walk_key,
  input  logic [1:0][SOURCE_BITS-1:0]   in_walk_source,
  input  logic [1:0]                    in_valid,
  input  logic [1:0][HITS-1:0]          in_hit,
  input  logic [1:0][31:0]              in_count,
  input  logic [1:0][31:0]              in_error,
  input  logic [1:0][63:0]              in_sum,

  output logic                          out_walk_key_valid,
  output logic                          out_walk_skip,
  output logic [63:0]                   out_walk_key,
  output logic [SOURCE_BITS:0]          out_walk_source,
  output logic                          out_valid,
  output logic [2*HITS-1:0]             out_hit,
  output logic [31:0]                   out_count,
  output logic [31:0]                   out_error,
  output logic [63:0]                   out_sum
);

  logic [32:0] count_total;
  logic [32:0] error_total;

  // walk answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_walk_key_valid <= 1'b0;
      out_walk_skip <= 1'b0;
    end else begin
      out_walk_key_valid <= |in_walk_key_valid;
      out_walk_skip <= |in_walk_skip;
    end
  end

  // One input at most carries a walk answer in any cycle, and the key
  // matters only when it is valid.
  always_ff @(posedge clk) begin
    out_walk_source <= in_walk_key_valid[1] ? {1'b1, in_walk_source[1]} : {1'b0, in_walk_source[0]};
    out_walk_key <= in_walk_key_valid[1] ? in_walk_key[1] : in_walk_key[0];
  end

  // probe answers
  assign count_total = {1'b0, in_count[0]} + {1'b0, in_count[1]};
  assign error_total = {1'b0, in_error[0]} + {1'b0, in_error[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= &in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_hit <= in_hit;
    out_count <= count_total[32] ? '1 : count_total[31:0];
    out_error <= error_total[32] ? '1 : error_total[31:0];
    out_sum <= in_sum[0] + in_sum[1];
  end

endmodule
