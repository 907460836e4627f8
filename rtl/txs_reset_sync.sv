// Reset synchronizer: asserts asynchronously, releases on the clock.
//
// DFFASRHQNx1 has only a QN output, so the first flop is cleared by the pin
// (QN high) and the second is set by it (QN low), which leaves second_qn as
// an active-low reset. Two plain flops follow, and the last one is the
// domain's synchronous reset. Handshake outputs also reset from the third
// flop, which asserts one cycle earlier, so they are low in every reset cycle.

module txs_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  output logic reset,
  output logic reset_early
);

  logic first_qn;
  logic second_qn;
  logic early_q;
  logic reset_q;

  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (reset_n_pin),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (reset_n_pin),
    .QN     (second_qn)
  );

  always_ff @(posedge clk) begin
    early_q <= ~second_qn;
    reset_q <= early_q;
  end

  assign reset       = reset_q;
  assign reset_early = early_q;

endmodule
