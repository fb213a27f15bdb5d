// Query control. The phase register steps from IDLE through OPEN, DRAIN, MERGE
// and CLEAR back to IDLE and drives every partition control from registers.
// Partition status arrives two register stages late and the controls leave
// two stages early, so DRAIN waits out that loop before it trusts status_idle,
// and MERGE waits a few cycles before it trusts the merge engine's busy flag.
module hha_query_ctrl #(
  // A beat can still transfer 3 cycles into DRAIN and shows in all_idle 3 cycles
  // later, so 5 is the least that works
  parameter int DRAIN_WAIT = 12,
  parameter int MERGE_WAIT = 4,
  parameter int CLEAR_WAIT = 128
) (
  input  logic        clk,
  input  logic        rst_n,

  // Commands and configuration
  input  logic        command_open,
  input  logic        command_end,
  input  logic        command_clear,
  output logic        command_accepted,
  input  logic [7:0]  config_enable,
  input  logic [31:0] config_admit_threshold,
  input  logic [31:0] config_output_threshold,
  input  logic [30:0] config_tag,

  // State for the core registers
  output logic [2:0]  phase,
  output logic [7:0]  last_seen,
  output logic        query_open,
  output logic        query_done,

  // Partition status, registered near each partition
  input  logic [7:0]  status_last,
  input  logic [7:0]  status_idle,
  input  logic [7:0]  status_clearing,

  // Partition controls, registered again near each partition
  output logic        ctrl_open,
  output logic        ctrl_clock_on,
  output logic        ctrl_clear,
  output logic [7:0]  ctrl_enable,
  output logic [31:0] ctrl_threshold,
  output logic [30:0] ctrl_tag,

  // Merge engine
  output logic        merge_start,
  output logic [31:0] merge_threshold,
  input  logic        merge_busy,
  input  logic        merge_fifo_empty
);

  localparam logic [2:0] PHASE_IDLE  = 3'd0;
  localparam logic [2:0] PHASE_OPEN  = 3'd1;
  localparam logic [2:0] PHASE_DRAIN = 3'd2;
  localparam logic [2:0] PHASE_MERGE = 3'd3;
  localparam logic [2:0] PHASE_CLEAR = 3'd4;

  logic [7:0] last_reg;
  logic [7:0] idle_reg;
  logic [7:0] clearing_reg;
  logic       busy_reg;
  logic       fifo_empty_reg;
  logic [7:0] wait_count;
  logic       report_done;
  logic       accept_open;
  logic       accept_end;
  logic       accept_clear;
  logic       all_last;
  logic       all_idle;
  logic       any_clearing;

  // Centre status stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_reg       <= 8'd0;
      idle_reg       <= 8'd0;
      clearing_reg   <= 8'd0;
      busy_reg       <= 1'b0;
      fifo_empty_reg <= 1'b0;
    end else begin
      last_reg       <= status_last;
      idle_reg       <= status_idle;
      clearing_reg   <= status_clearing;
      busy_reg       <= merge_busy;
      fifo_empty_reg <= merge_fifo_empty;
    end
  end

  assign all_last     = &(last_reg | ~ctrl_enable);
  assign all_idle     = &idle_reg;
  assign any_clearing = |clearing_reg;

  // Commands
  assign accept_open  = command_open && (phase == PHASE_IDLE);
  assign accept_end   = command_end && (phase == PHASE_OPEN);
  assign accept_clear = command_clear && (phase == PHASE_IDLE);
  assign command_accepted = accept_open || accept_end || accept_clear;

  // Phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase           <= PHASE_CLEAR;
      wait_count      <= 8'd0;
      report_done     <= 1'b0;
      query_open      <= 1'b0;
      query_done      <= 1'b0;
      ctrl_open       <= 1'b0;
      ctrl_clock_on   <= 1'b1;
      // The reset value starts the clear that follows every core reset
      ctrl_clear      <= 1'b1;
      ctrl_enable     <= 8'd0;
      ctrl_threshold  <= 32'd0;
      ctrl_tag        <= 31'd0;
      merge_start     <= 1'b0;
      merge_threshold <= 32'd0;
    end else begin
      query_open  <= 1'b0;
      query_done  <= 1'b0;
      ctrl_clear  <= 1'b0;
      merge_start <= 1'b0;
      if (wait_count != 8'hff) begin
        wait_count <= wait_count + 8'd1;
      end

      case (phase)
        PHASE_IDLE: begin
          if (accept_open) begin
            phase           <= PHASE_OPEN;
            query_open      <= 1'b1;
            report_done     <= 1'b1;
            ctrl_open       <= 1'b1;
            ctrl_enable     <= config_enable;
            ctrl_threshold  <= config_admit_threshold;
            ctrl_tag        <= config_tag;
            merge_threshold <= config_output_threshold;
          end else if (accept_clear) begin
            phase         <= PHASE_CLEAR;
            wait_count    <= 8'd0;
            ctrl_clock_on <= 1'b1;
            ctrl_clear    <= 1'b1;
          end
        end

        PHASE_OPEN: begin
          if (accept_end || all_last) begin
            phase         <= PHASE_DRAIN;
            wait_count    <= 8'd0;
            ctrl_open     <= 1'b0;
            ctrl_clock_on <= 1'b1;
          end
        end

        PHASE_DRAIN: begin
          if ((wait_count >= 8'(DRAIN_WAIT)) && all_idle) begin
            phase       <= PHASE_MERGE;
            wait_count  <= 8'd0;
            merge_start <= 1'b1;
          end
        end

        PHASE_MERGE: begin
          if ((wait_count >= 8'(MERGE_WAIT)) && !busy_reg) begin
            phase      <= PHASE_CLEAR;
            wait_count <= 8'd0;
            ctrl_clear <= 1'b1;
          end
        end

        PHASE_CLEAR: begin
          if ((wait_count >= 8'(CLEAR_WAIT)) && !any_clearing && fifo_empty_reg) begin
            phase         <= PHASE_IDLE;
            report_done   <= 1'b0;
            query_done    <= report_done;
            ctrl_clock_on <= 1'b0;
            // Stops the enabled partitions' clocks until the next open
            ctrl_enable   <= 8'd0;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Last beats, kept until the next open
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_seen <= 8'd0;
    end else if (accept_open) begin
      last_seen <= 8'd0;
    end else begin
      last_seen <= last_seen | last_reg;
    end
  end

endmodule
