// Result output register and its skid slots, placed at the east edge beside the port
module hha_merge_result_port #(
  parameter int WIDTH = 193,
  parameter int SLOTS = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             link_valid,
  input  logic [WIDTH-1:0] link_data,
  output logic             sent,

  output logic             result_valid,
  input  logic             result_ready,
  output logic [WIDTH-1:0] result_data
);

  localparam int SKID = SLOTS - 1;
  localparam int POINTER_BITS = (SKID > 1) ? $clog2(SKID) : 1;
  localparam int COUNT_BITS = $clog2(SKID + 1);

  logic [WIDTH-1:0]        skid [SKID];
  logic [WIDTH-1:0]        skid_head_data;
  logic [POINTER_BITS-1:0] skid_head;
  logic [POINTER_BITS-1:0] skid_tail;
  logic [COUNT_BITS-1:0]   skid_count;
  logic                    skid_empty;
  logic                    output_free;
  logic                    skid_push;
  logic                    skid_pop;

  // result_ready arrives late in the cycle, so it only steers this stage
  assign output_free = !result_valid || result_ready;
  assign skid_empty = (skid_count == '0);
  assign skid_pop = output_free && !skid_empty;
  assign skid_push = link_valid && !(output_free && skid_empty);

  // The slot count need not be a power of two, so the head is picked
  // from the slots that exist.
  always_comb begin
    skid_head_data = skid[0];
    for (int slot = 1; slot < SKID; slot++) begin
      if (skid_head == POINTER_BITS'(slot)) begin
        skid_head_data = skid[slot];
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (output_free) begin
      result_valid <= !skid_empty || link_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      result_data[WIDTH-2:0] <= skid_empty ? link_data[WIDTH-2:0] : skid_head_data[WIDTH-2:0];
    end
  end

  // The top bit is tlast. It stays low while no record is offered, so the
  // port never shows it unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_data[WIDTH-1] <= 1'b0;
    end else if (output_free) begin
      result_data[WIDTH-1] <= skid_empty ? (link_valid && link_data[WIDTH-1]) : skid_head_data[WIDTH-1];
    end
  end

  // Every arriving record is written at the tail, and the tail only moves
  // when the record stays, so the wide write does not wait for result_ready.
  // The credits keep the slot at the tail free whenever a record arrives.
  always_ff @(posedge clk) begin
    if (link_valid) begin
      skid[skid_tail] <= link_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
    end else begin
      if (skid_push) begin
        skid_tail <= (skid_tail == POINTER_BITS'(SKID - 1)) ? '0 : skid_tail + 1'b1;
      end
      if (skid_pop) begin
        skid_head <= (skid_head == POINTER_BITS'(SKID - 1)) ? '0 : skid_head + 1'b1;
      end
      skid_count <= skid_count + COUNT_BITS'(skid_push) - COUNT_BITS'(skid_pop);
    end
  end

  // transfer pulse back to the centre
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
    end else begin
      sent <= result_valid && result_ready;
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
      assert (!(skid_push && !skid_pop && (skid_count == COUNT_BITS'(SKID)))) else $error("result skid overflow");
    end
  end

endmodule
