// Reset generator of the clk_geo domain. rst_n is synchronized and then held for a further
// HOLD_CYCLES cycles, because the root clock gates only open once the internal reset reaches
// their enable flops and every register behind them must still see reset asserted for many
// edges. The synchronizer output is also given out as it is, asserted asynchronously, to force
// the port handshakes low as soon as rst_n falls.
module mvr_reset #(
  parameter int HOLD_CYCLES = 16
) (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n,
  output logic core_rst_n
);

  localparam int COUNT_BITS = $clog2(HOLD_CYCLES + 1);

  logic [COUNT_BITS-1:0] hold_count;
  logic                  hold_done;

  mvr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (1'b1),
    .q       (sync_rst_n)
  );

  assign hold_done = hold_count == COUNT_BITS'(HOLD_CYCLES);

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      hold_count <= '0;
      core_rst_n <= 1'b0;
    end else begin
      if (!hold_done) begin
        hold_count <= hold_count + 1'b1;
      end
      core_rst_n <= hold_done;
    end
  end

endmodule
