// Saturating 32-bit event counter. The two halves carry through registered
// all-ones flags, so no path crosses more than a 16-bit increment and the
// value is whole in every cycle. Reset and clear take effect one cycle late,
// from a register of their own, to keep their fan-out local.
module hha_ctrl_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        increment,
  output logic [31:0] count
);

  logic [15:0] low;
  logic [15:0] high;
  logic        low_ones;
  logic        high_ones;
  logic        step;
  logic        clear_reg;

  assign count = {high, low};
  assign step = increment && !(low_ones && high_ones);

  always_ff @(posedge clk) begin
    clear_reg <= !rst_n || clear;
  end

  always_ff @(posedge clk) begin
    if (clear_reg) begin
      low       <= 16'd0;
      high      <= 16'd0;
      low_ones  <= 1'b0;
      high_ones <= 1'b0;
    end else if (step) begin
      low      <= low + 16'd1;
      low_ones <= (low == 16'hfffe);
      if (low_ones) begin
        high      <= high + 16'd1;
        high_ones <= (high == 16'hfffe);
      end
    end
  end

endmodule
