// Core end of the register crossing, with the core registers. A request from
// the APB side is captured when its toggle is first seen and served once the
// toggle receiver commits it: configuration load, ERRORS clear and read sample
// in the commit cycle, the command one cycle later with its verdict, and the
// acknowledge toggle one cycle after that, so the response is stable before the
// toggle moves. During reset and for eight cycles after it, and while the APB
// side is seen in reset, the receiver realigns and the acknowledge follows the
// request toggle.
module hha_core_regs (
  input  logic             clk,
  input  logic             rst_n,

  // Crossing from and to the APB side
  input  logic             apb_reset_state,
  output logic             core_reset_state,
  input  logic             request_toggle,
  input  logic             request_load,
  input  logic [2:0]       request_command,
  input  logic [15:0]      request_errors_clear,
  input  logic             request_read,
  input  logic [3:0]       request_select,
  input  logic [7:0]       request_enable,
  input  logic [31:0]      request_admit_threshold,
  input  logic [31:0]      request_output_threshold,
  input  logic [30:0]      request_tag,
  output logic             acknowledge_toggle,
  output logic [31:0]      response_data,
  output logic             response_error,
  output logic             done_toggle,

  // Query control
  output logic [7:0]       config_enable,
  output logic [31:0]      config_admit_threshold,
  output logic [31:0]      config_output_threshold,
  output logic [30:0]      config_tag,
  output logic             command_open,
  output logic             command_end,
  output logic             command_clear,
  input  logic             command_accepted,
  input  logic [2:0]       phase,
  input  logic [7:0]       last_seen,
  input  logic             query_open,
  input  logic             query_done,

  // Events from the partitions and the merge engine
  input  logic [7:0]       transfer,
  input  logic             record_sent,
  input  logic [7:0]       saturated,
  input  logic [7:0]       tag_error
);

  localparam logic [3:0] REALIGN_CYCLES = 4'd8;

  localparam logic [3:0] SELECT_RECORD_COUNT = 4'd8;
  localparam logic [3:0] SELECT_STATUS       = 4'd9;
  localparam logic [3:0] SELECT_ERRORS       = 4'd10;

  logic [3:0]        realign_count;
  logic              realign_window;
  logic              apb_reset_seen;
  logic              realign;
  logic              request_synced;
  logic              request_seen;
  logic              request_capture;
  logic              request_commit;
  logic              serve_command;
  logic              serve_acknowledge;

  logic              captured_load;
  logic [2:0]        captured_command;
  logic [15:0]       captured_errors_clear;
  logic              captured_read;
  logic [3:0]        captured_select;
  logic [7:0]        captured_enable;
  logic [31:0]       captured_admit_threshold;
  logic [31:0]       captured_output_threshold;
  logic [30:0]       captured_tag;

  logic [7:0]        transfer_reg;
  logic              record_sent_reg;
  logic [7:0]        saturated_reg;
  logic [7:0]        tag_error_reg;
  logic [7:0][31:0]  tuple_count;
  logic [31:0]       record_count;
  logic [15:0]       errors;
  logic [15:0]       errors_clear;
  logic [10:0]       read_select;
  logic [31:0]       read_value;

  // Reset state seen by the APB side, held over the realign window
  assign realign_window = (realign_count != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      realign_count    <= REALIGN_CYCLES;
      core_reset_state <= 1'b1;
    end else begin
      if (realign_window) begin
        realign_count <= realign_count - 4'd1;
      end
      core_reset_state <= realign_window;
    end
  end

  // Request receiver
  hha_sync #(
    .RESET_VALUE (1'b1)
  ) u_apb_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_reset_state),
    .q     (apb_reset_seen)
  );

  assign realign = realign_window || apb_reset_seen;

  hha_cdc_toggle_rx u_request_rx (
    .clk     (clk),
    .rst_n   (rst_n),
    .toggle  (request_toggle),
    .realign (realign),
    .synced  (request_synced),
    .seen    (request_seen),
    .capture (request_capture),
    .commit  (request_commit)
  );

  // Payload capture. It has no reset because every use waits for a commit.
  always_ff @(posedge clk) begin
    if (request_capture) begin
      captured_load             <= request_load;
      captured_command          <= request_command;
      captured_errors_clear     <= request_errors_clear;
      captured_read             <= request_read;
      captured_select           <= request_select;
      captured_enable           <= request_enable;
      captured_admit_threshold  <= request_admit_threshold;
      captured_output_threshold <= request_output_threshold;
      captured_tag              <= request_tag;
    end
  end

  // Service sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_enable           <= 8'd0;
      config_admit_threshold  <= 32'd0;
      config_output_threshold <= 32'd0;
      config_tag              <= 31'd0;
      command_open            <= 1'b0;
      command_end             <= 1'b0;
      command_clear           <= 1'b0;
      serve_command           <= 1'b0;
      serve_acknowledge       <= 1'b0;
      response_data           <= 32'd0;
      response_error          <= 1'b0;
      acknowledge_toggle      <= 1'b0;
      done_toggle             <= 1'b0;
    end else begin
      if (request_commit && captured_load) begin
        config_enable           <= captured_enable;
        config_admit_threshold  <= captured_admit_threshold;
        config_output_threshold <= captured_output_threshold;
        config_tag              <= captured_tag;
      end
      if (request_commit && captured_read) begin
        response_data <= read_value;
      end

      // The command goes out a cycle after the load, so OPEN copies the new configuration
      command_open  <= request_commit && captured_command[0];
      command_end   <= request_commit && captured_command[1];
      command_clear <= request_commit && captured_command[2];
      serve_command <= request_commit;
      if (serve_command) begin
        response_error <= (captured_command != 3'd0) && !command_accepted;
      end

      serve_acknowledge <= serve_command;
      if (realign) begin
        acknowledge_toggle <= request_synced;
      end else if (serve_acknowledge) begin
        acknowledge_toggle <= request_seen;
      end

      if (query_done) begin
        done_toggle <= !done_toggle;
      end
    end
  end

  // Counters and sticky errors
  assign errors_clear = request_commit ? captured_errors_clear : 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_reg    <= 8'd0;
      record_sent_reg <= 1'b0;
      saturated_reg   <= 8'd0;
      tag_error_reg   <= 8'd0;
      errors          <= 16'd0;
    end else begin
      transfer_reg    <= transfer;
      record_sent_reg <= record_sent;
      saturated_reg   <= saturated;
      tag_error_reg   <= tag_error;

      // A new event wins over a write of 1 in the same cycle
      errors <= (errors & ~errors_clear) | {tag_error_reg, saturated_reg};
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_tuple_count
    hha_ctrl_counter u_counter (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (query_open),
      .increment (transfer_reg[n]),
      .count     (tuple_count[n])
    );
  end

  hha_ctrl_counter u_record_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (query_open),
    .increment (record_sent_reg),
    .count     (record_count)
  );

  // Read multiplexer. The select is decoded into a register while the request
  // is held, so the commit cycle only sees an AND-OR of the sources.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 11; n++) begin
      read_select[n] <= (captured_select == 4'(n));
    end
  end

  always_comb begin
    read_value = 32'd0;
    for (int n = 0; n < 8; n++) begin
      read_value = read_value | (tuple_count[n] & {32{read_select[n]}});
    end
    read_value = read_value | (record_count & {32{read_select[SELECT_RECORD_COUNT]}});
    read_value = read_value | ({16'd0, last_seen, 5'd0, phase} & {32{read_select[SELECT_STATUS]}});
    read_value = read_value | ({16'd0, errors} & {32{read_select[SELECT_ERRORS]}});
  end

endmodule
