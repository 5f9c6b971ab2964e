// Reset synchronizer

module txbf_reset_sync #(
  parameter bit SYNCHRONOUS_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_q;
  logic second_q;

  if (SYNCHRONOUS_ASSERT) begin : g_synchronous
    // The input comes from an asynchronous-assert synchronizer of the same clock, which
    // stretches any pulse to two cycles, so this pair sees every reset and moves only on
    // clock edges.
    always_ff @(posedge clk) begin
      first_q <= reset_in_n;
      second_q <= first_q;
    end
  end else begin : g_asynchronous
    always_ff @(posedge clk or negedge reset_in_n) begin
      if (!reset_in_n) begin
        first_q <= 1'b0;
        second_q <= 1'b0;
      end else begin
        first_q <= 1'b1;
        second_q <= first_q;
      end
    end
  end

  // Bypass in test mode
  // The bypass is kept as a net of its own, so that synthesis cannot merge the raw reset
  // into the logic behind it, where holding test_mode low would no longer cut its path.
  (* keep *) logic bypass_n;

  assign bypass_n = test_mode ? reset_in_n : second_q;
  assign reset_out_n = bypass_n;

endmodule
