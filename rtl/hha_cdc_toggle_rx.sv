// Receiving end of a toggle handshake. A change of the synchronized toggle
// raises capture at once, so that the caller can take the qualified data, and
// it is committed three cycles later if the toggle held and realign stayed low
// all along. While realign is high the copy follows the toggle without acting,
// which absorbs a toggle cleared by the reset of either domain.
module hha_cdc_toggle_rx (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle,
  input  logic realign,
  output logic synced,
  output logic seen,
  output logic capture,
  output logic commit
);

  logic       pending;
  logic [1:0] hold;

  hha_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (toggle),
    .q     (synced)
  );

  assign capture = !realign && !pending && (synced != seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen    <= 1'b0;
      pending <= 1'b0;
      hold    <= 2'd0;
      commit  <= 1'b0;
    end else begin
      commit <= 1'b0;
      if (realign) begin
        seen    <= synced;
        pending <= 1'b0;
      end else if (capture) begin
        pending <= 1'b1;
        hold    <= 2'd0;
      end else if (pending) begin
        // A toggle that falls back was cleared by a reset: drop it
        if (synced == seen) begin
          pending <= 1'b0;
        end else if (hold == 2'd2) begin
          pending <= 1'b0;
          seen    <= synced;
          commit  <= 1'b1;
        end else begin
          hold <= hold + 2'd1;
        end
      end
    end
  end

endmodule
