// Scan chain flush of esf
`timescale 1ns/1ps

module scan_flush_tb;

  // Chain lengths, from the flow's stitch report
  integer chain_length [0:15];
  `include "chain_lengths.vh"

  // Bits compared at each scan output
  localparam integer CHECKED = 256;
  localparam integer LONGEST = 4096;

  reg clock = 1'b0;
  reg scan_en = 1'b1;
  reg [15:0] scan_in = 16'b0;
  wire [15:0] scan_out;
  reg pattern [0:15][0:LONGEST + CHECKED - 1];
  integer errors [0:15];
  integer cycles;
  integer cycle;
  integer chain;
  integer total;
  integer seed;
  reg expected;

  // Tie scan_en high and give clk and pclk one 10 ns clock, as the tester does in shift mode
  esf dut (
    .clk(clock),
    .pclk(clock),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    seed = 1;
    cycles = 0;
    total = 0;
    for (chain = 0; chain < 16; chain = chain + 1) begin
      errors[chain] = 0;
      if (chain_length[chain] + CHECKED > cycles) begin
        cycles = chain_length[chain] + CHECKED;
      end
      for (cycle = 0; cycle < LONGEST + CHECKED; cycle = cycle + 1) begin
        pattern[chain][cycle] = $random(seed);
      end
    end
    $display("scan_flush: shifting %0d cycles through 16 chains", cycles);

    // Shift: drive scan_in while the clock is low, read scan_out after each rising edge
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < 16; chain = chain + 1) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      // Each SDFH stage inverts (QN only), so a chain of odd length inverts the pattern
      for (chain = 0; chain < 16; chain = chain + 1) begin
        if (cycle >= chain_length[chain] - 1 && cycle < chain_length[chain] - 1 + CHECKED) begin
          expected = pattern[chain][cycle - chain_length[chain] + 1] ^ (chain_length[chain] % 2 == 1);
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("scan_flush: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain] = errors[chain] + 1;
          end
        end
      end
    end

    // Report each chain
    for (chain = 0; chain < 16; chain = chain + 1) begin
      $display("scan_flush: chain %0d: %0d flops, %0d of %0d bits wrong", chain, chain_length[chain], errors[chain], CHECKED);
      total = total + errors[chain];
    end
    if (total == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL");
    end
    $finish;
  end

endmodule
