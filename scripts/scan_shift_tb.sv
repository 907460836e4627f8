// Scan shift through every chain of a level netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_params.svh"

  localparam int MARGIN = 64;
  localparam int CYCLES = LONGEST + MARGIN;

  // Both clocks shift at 10 ns from one source
  logic shift_clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5.0 shift_clock = ~shift_clock;

  `include "scan_dut.svh"

  function automatic int length(int chain);
    return int'(LENGTHS[32 * chain +: 32]);
  endfunction

  // One PRBS31 source for each chain, each from its own seed
  logic [30:0]       lfsr [CHAINS];
  logic [CYCLES-1:0] pattern [CHAINS];
  logic [CYCLES-1:0] observed [CHAINS];

  // A chain of L flops shows the bit shifted in at cycle c at the falling
  // edge of cycle c + L, after its L-th rising edge.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 31'h1234567 + 31'(chain) * 31'h0badcafe;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        pattern[chain][cycle] = lfsr[chain][30];
        scan_in[chain] = lfsr[chain][30];
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
      end
    end
    report();
    $finish;
  end

  // First delay and polarity at which the chain output repeats its input
  task automatic measure(input int chain, output int found_delay, output logic found_inverted);
    logic same;
    logic value;
    found_delay = -1;
    found_inverted = 1'b0;
    for (int delay = 0; delay + MARGIN <= CYCLES && found_delay < 0; delay++)
      for (int flip = 0; flip < 2 && found_delay < 0; flip++) begin
        same = 1'b1;
        for (int cycle = delay; cycle < CYCLES && same; cycle++) begin
          value = observed[chain][cycle];
          if (value !== (pattern[chain][cycle - delay] ^ (flip == 1)))
            same = 1'b0;
        end
        if (same) begin
          found_delay = delay;
          found_inverted = (flip == 1);
        end
      end
  endtask

  task automatic report();
    int failed;
    int wrong;
    int unknown;
    int bits;
    logic value;
    int found_delay;
    logic found_inverted;
    string polarity;
    string finding;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = 0;
      unknown = 0;
      bits = CYCLES - length(chain);
      // Each bit is copied out first, because Icarus 13 gives $isunknown of
      // a variable bit-select of an array word as true.
      for (int cycle = length(chain); cycle < CYCLES; cycle++) begin
        value = observed[chain][cycle];
        if ($isunknown(value))
          unknown++;
        else if (value !== (pattern[chain][cycle - length(chain)] ^ INVERTED[chain]))
          wrong++;
      end
      polarity = INVERTED[chain] ? ", inverting" : "";
      if (wrong == 0 && unknown == 0) begin
        $display("scan: chain %0d length %0d%s, %0d bits: PASS", chain, length(chain), polarity, bits);
      end
      else begin
        failed++;
        measure(chain, found_delay, found_inverted);
        if (found_delay < 0)
          finding = "no shifted copy of the pattern comes out";
        else if (found_inverted)
          finding = $sformatf("the pattern comes out inverted after %0d cycles", found_delay);
        else
          finding = $sformatf("the pattern comes out after %0d cycles", found_delay);
        $display("scan: chain %0d length %0d%s: FAIL, %0d wrong and %0d unknown of %0d bits, %s",
                 chain, length(chain), polarity, wrong, unknown, bits, finding);
      end
    end
    if (failed == 0)
      $display("scan: PASS, %0d chains", CHAINS);
    else
      $display("scan: FAIL, %0d of %0d chains", failed, CHAINS);
  endtask

endmodule
