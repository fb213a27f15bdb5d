// Result FIFO in the centre column, feeding the output stage at the east edge on credits
module hha_result_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 193,
  parameter int PORT_SLOTS = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  output logic             pop,
  output logic             empty,

  // link to the output stage
  output logic             link_valid,
  output logic [WIDTH-1:0] link_data,
  input  logic             port_sent,
  output logic             record_sent
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(PORT_SLOTS + 1);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [CREDIT_BITS-1:0]  port_credit;
  logic                    sent_returned;

  // A transfer on the port frees its slot two cycles later, when the pulse
  // has crossed back from the east edge. That pulse may be spent in the
  // same cycle as it arrives, which keeps the credit loop at four cycles.
  assign pop = (count != '0) && ((port_credit != '0) || sent_returned);
  assign full = (count == COUNT_BITS'(DEPTH));
  assign empty = (count == '0) && (port_credit == CREDIT_BITS'(PORT_SLOTS));
  assign record_sent = sent_returned;

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // credits of the output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_credit <= CREDIT_BITS'(PORT_SLOTS);
      sent_returned <= 1'b0;
    end else begin
      port_credit <= port_credit - CREDIT_BITS'(pop) + CREDIT_BITS'(sent_returned);
      sent_returned <= port_sent;
    end
  end

  // link register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    link_data <= storage[read_pointer];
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
      assert (!(push && full && !pop)) else $error("result FIFO overflow");
      assert (port_credit <= CREDIT_BITS'(PORT_SLOTS)) else $error("output stage credit above its slots");
    end
  end

endmodule
