// APB4 slave and the registers held in the pclk domain. An access is decoded
// when psel rises and answered from registers, so local registers complete
// with no wait state. An access that the core must take loads the request
// payload at decode, moves the request toggle one cycle later, and holds pready
// low until the acknowledge toggle has matched it for three more cycles. When
// the core is seen leaving reset the programmed configuration is sent once,
// alone or with the next access.
module hha_apb_regs (
  input  logic        pclk,
  input  logic        rst_n,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  output logic        apb_reset_state,
  input  logic        core_reset_state,
  output logic        request_toggle,
  output logic        request_load,
  output logic [2:0]  request_command,
  output logic [15:0] request_errors_clear,
  output logic        request_read,
  output logic [3:0]  request_select,
  output logic [7:0]  config_enable,
  output logic [31:0] config_admit_threshold,
  output logic [31:0] config_output_threshold,
  output logic [30:0] config_tag,
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        done_toggle
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LOCAL,
    STATE_LAUNCH,
    STATE_WAIT,
    STATE_RESPOND
  } state_t;

  // Word addresses (paddr[11:2])
  localparam logic [9:0] WORD_CONTROL          = 10'h000;
  localparam logic [9:0] WORD_CHANNEL_ENABLE   = 10'h001;
  localparam logic [9:0] WORD_ADMIT_THRESHOLD  = 10'h002;
  localparam logic [9:0] WORD_OUTPUT_THRESHOLD = 10'h003;
  localparam logic [9:0] WORD_QUERY_TAG        = 10'h004;
  localparam logic [9:0] WORD_IRQ_ENABLE       = 10'h005;
  localparam logic [9:0] WORD_IRQ_STATUS       = 10'h006;
  localparam logic [9:0] WORD_CORE_STATE       = 10'h007;
  localparam logic [9:0] WORD_STATUS           = 10'h008;
  localparam logic [9:0] WORD_ERRORS           = 10'h009;
  localparam logic [9:0] WORD_RECORD_COUNT     = 10'h018;

  // Core read selects, 0 to 7 being TUPLE_COUNT n
  localparam logic [3:0] SELECT_RECORD_COUNT = 4'd8;
  localparam logic [3:0] SELECT_STATUS       = 4'd9;
  localparam logic [3:0] SELECT_ERRORS       = 4'd10;

  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  state_t      state;
  logic [1:0]  settle_count;
  logic        settling;
  logic [1:0]  hold;
  logic        serving_access;
  logic        reload_pending;
  logic        core_reset_seen;
  logic        core_reset_last;
  logic        core_released;
  logic        reload_due;
  logic        acknowledge_synced;
  logic        done_commit;
  logic        done_realign;
  logic        irq_enable;
  logic        irq_status;
  logic        ready_reg;
  logic        error_reg;
  logic [31:0] rdata_reg;

  logic [9:0]  word;
  logic [31:0] byte_mask;
  logic [2:0]  command_bits;
  logic        command_multiple;
  logic        is_config;
  logic        access_core;
  logic        access_error;
  logic [31:0] access_rdata;
  logic [3:0]  core_select;

  // Crossing inputs
  hha_sync u_core_reset_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_reset_state),
    .q     (core_reset_seen)
  );

  hha_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_synced)
  );

  // The done synchronizer shows the core's toggle only a few cycles after reset
  assign settling = (settle_count != SETTLE_CYCLES);
  assign done_realign = core_reset_seen || settling;

  hha_cdc_toggle_rx u_done_rx (
    .clk     (pclk),
    .rst_n   (rst_n),
    .toggle  (done_toggle),
    .realign (done_realign),
    .synced  (),
    .seen    (),
    .capture (),
    .commit  (done_commit)
  );

  assign core_released = core_reset_last && !core_reset_seen;
  assign reload_due = reload_pending || core_released;

  // Decode
  assign word = paddr[11:2];
  assign byte_mask = {{8{pstrb[3]}}, {8{pstrb[2]}}, {8{pstrb[1]}}, {8{pstrb[0]}}};
  assign command_bits = pwdata[2:0] & {3{pstrb[0]}};
  assign command_multiple = (command_bits[0] && command_bits[1]) || (command_bits[0] && command_bits[2]) || (command_bits[1] && command_bits[2]);
  assign is_config = (word == WORD_CHANNEL_ENABLE) || (word == WORD_ADMIT_THRESHOLD) || (word == WORD_OUTPUT_THRESHOLD) || (word == WORD_QUERY_TAG);

  always_comb begin
    access_core  = 1'b0;
    access_error = 1'b0;
    access_rdata = 32'd0;
    core_select  = 4'd0;
    if (pwrite) begin
      if (word == WORD_CONTROL) begin
        if (command_bits != 3'd0) begin
          access_error = command_multiple || core_reset_seen;
          access_core  = !command_multiple && !core_reset_seen;
        end
      end else if (is_config) begin
        // While the core is in reset the write is only stored, and the reload carries it
        access_core = !core_reset_seen;
      end else if (word == WORD_ERRORS) begin
        access_error = core_reset_seen;
        access_core  = !core_reset_seen;
      end else if ((word != WORD_IRQ_ENABLE) && (word != WORD_IRQ_STATUS)) begin
        access_error = 1'b1;
      end
    end else begin
      case (word)
        WORD_CONTROL: begin
          access_rdata = 32'd0;
        end
        WORD_CHANNEL_ENABLE: begin
          access_rdata = {24'd0, config_enable};
        end
        WORD_ADMIT_THRESHOLD: begin
          access_rdata = config_admit_threshold;
        end
        WORD_OUTPUT_THRESHOLD: begin
          access_rdata = config_output_threshold;
        end
        WORD_QUERY_TAG: begin
          access_rdata = {1'b0, config_tag};
        end
        WORD_IRQ_ENABLE: begin
          access_rdata = {31'd0, irq_enable};
        end
        WORD_IRQ_STATUS: begin
          access_rdata = {31'd0, irq_status};
        end
        WORD_CORE_STATE: begin
          access_rdata = {31'd0, core_reset_seen};
        end
        WORD_STATUS: begin
          core_select = SELECT_STATUS;
          access_core = 1'b1;
        end
        WORD_ERRORS: begin
          core_select = SELECT_ERRORS;
          access_core = 1'b1;
        end
        WORD_RECORD_COUNT: begin
          core_select = SELECT_RECORD_COUNT;
          access_core = 1'b1;
        end
        default: begin
          if (word[9:3] == 7'h02) begin
            core_select = {1'b0, word[2:0]};
            access_core = 1'b1;
          end else begin
            access_error = 1'b1;
          end
        end
      endcase
      if (access_core && core_reset_seen) begin
        access_core  = 1'b0;
        access_error = 1'b1;
      end
    end
  end

  // Responses come from registers only, because the APB budgets leave no time
  // for a path from the request pins, or from presetn, to the response pins.
  assign pready  = ready_reg;
  assign pslverr = error_reg;
  assign prdata  = rdata_reg;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state                   <= STATE_IDLE;
      settle_count            <= 2'd0;
      hold                    <= 2'd0;
      serving_access          <= 1'b0;
      reload_pending          <= 1'b0;
      core_reset_last         <= 1'b0;
      apb_reset_state         <= 1'b1;
      request_toggle          <= 1'b0;
      request_load            <= 1'b0;
      request_command         <= 3'd0;
      request_errors_clear    <= 16'd0;
      request_read            <= 1'b0;
      request_select          <= 4'd0;
      config_enable           <= 8'd0;
      config_admit_threshold  <= 32'd0;
      config_output_threshold <= 32'd0;
      config_tag              <= 31'd0;
      irq_enable              <= 1'b0;
      irq_status              <= 1'b0;
      irq                     <= 1'b0;
      ready_reg               <= 1'b0;
      error_reg               <= 1'b0;
      rdata_reg               <= 32'd0;
    end else begin
      apb_reset_state <= 1'b0;
      core_reset_last <= core_reset_seen;
      if (settling) begin
        settle_count <= settle_count + 2'd1;
      end
      irq <= irq_status && irq_enable;

      if (core_released) begin
        reload_pending <= 1'b1;
      end

      // A done event wins over a write of 1 in the same cycle
      if (done_commit) begin
        irq_status <= 1'b1;
      end else if ((state == STATE_IDLE) && psel && pwrite && (word == WORD_IRQ_STATUS) && pstrb[0] && pwdata[0]) begin
        irq_status <= 1'b0;
      end

      case (state)
        STATE_IDLE: begin
          if (psel) begin
            // Local registers
            if (pwrite && (word == WORD_CHANNEL_ENABLE)) begin
              config_enable <= (config_enable & ~byte_mask[7:0]) | (pwdata[7:0] & byte_mask[7:0]);
            end
            if (pwrite && (word == WORD_ADMIT_THRESHOLD)) begin
              config_admit_threshold <= (config_admit_threshold & ~byte_mask) | (pwdata & byte_mask);
            end
            if (pwrite && (word == WORD_OUTPUT_THRESHOLD)) begin
              config_output_threshold <= (config_output_threshold & ~byte_mask) | (pwdata & byte_mask);
            end
            if (pwrite && (word == WORD_QUERY_TAG)) begin
              config_tag <= (config_tag & ~byte_mask[30:0]) | (pwdata[30:0] & byte_mask[30:0]);
            end
            if (pwrite && (word == WORD_IRQ_ENABLE) && pstrb[0]) begin
              irq_enable <= pwdata[0];
            end

            if (access_core) begin
              request_load         <= (pwrite && is_config) || reload_due;
              request_command      <= (pwrite && (word == WORD_CONTROL)) ? command_bits : 3'd0;
              request_errors_clear <= (pwrite && (word == WORD_ERRORS)) ? (pwdata[15:0] & byte_mask[15:0]) : 16'd0;
              request_read         <= !pwrite;
              request_select       <= core_select;
              reload_pending       <= 1'b0;
              serving_access       <= 1'b1;
              state                <= STATE_LAUNCH;
            end else begin
              ready_reg <= 1'b1;
              error_reg <= access_error;
              rdata_reg <= access_rdata;
              state     <= STATE_LOCAL;
            end
          end else if (reload_due && !core_reset_seen) begin
            request_load         <= 1'b1;
            request_command      <= 3'd0;
            request_errors_clear <= 16'd0;
            request_read         <= 1'b0;
            reload_pending       <= 1'b0;
            serving_access       <= 1'b0;
            state                <= STATE_LAUNCH;
          end
        end

        // One cycle only, so that an abandoned transfer leaves no answer behind
        STATE_LOCAL: begin
          ready_reg <= 1'b0;
          state     <= STATE_IDLE;
        end

        // The payload settled one cycle before the toggle moves
        STATE_LAUNCH: begin
          request_toggle <= !request_toggle;
          hold           <= 2'd0;
          state          <= STATE_WAIT;
        end

        STATE_WAIT: begin
          if (core_reset_seen) begin
            error_reg <= 1'b1;
            ready_reg <= serving_access;
            state     <= serving_access ? STATE_RESPOND : STATE_IDLE;
          end else if (acknowledge_synced == request_toggle) begin
            if (hold == 2'd0) begin
              rdata_reg <= response_data;
              error_reg <= response_error;
            end
            if (hold == 2'd3) begin
              ready_reg <= serving_access;
              state     <= serving_access ? STATE_RESPOND : STATE_IDLE;
            end else begin
              hold <= hold + 2'd1;
            end
          end else begin
            hold <= 2'd0;
          end
        end

        STATE_RESPOND: begin
          ready_reg <= 1'b0;
          state     <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
