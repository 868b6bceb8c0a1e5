// Scan chain shift and check

module scan_shifter #(
  parameter int CHAINS = 2
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output logic              failed
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int DEFAULT_MAX_LENGTH = 6000;
  localparam int PRINT_MISMATCHES = 4;

  int max_length;
  int expected_flops;
  int cycle;
  int ones_start;
  int length [CHAINS];
  int mismatches [CHAINS];
  logic [CHAINS-1:0] bad;
  logic [CHAINS-1:0] flushed;
  logic [CHAINS-1:0] measured;
  logic [CHAINS-1:0] sampled;
  logic [CHAINS-1:0] pattern;
  logic [CHAINS-1:0] stream [$];
  logic [31:0] lfsr;

  // Sample the outputs of the last shift, then drive the next scan input
  // Output n is then input n - length, inverted when the length is odd.
  task automatic shift(input logic [CHAINS-1:0] value);
    @(negedge clk);
    sampled = scan_out;
    scan_in = value;
    stream.push_back(value);
    cycle++;
  endtask

  function automatic logic [31:0] next_lfsr(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    int longest;
    int total;
    int pattern_cycles;
    int first_check;
    logic expected;

    scan_in = '0;
    done = 1'b0;
    failed = 1'b0;
    cycle = 0;
    bad = '0;
    measured = '0;
    lfsr = 32'h1F2E_3D4C;
    if (!$value$plusargs("max_length=%d", max_length)) begin
      max_length = DEFAULT_MAX_LENGTH;
    end
    if (!$value$plusargs("scan_flops=%d", expected_flops)) begin
      $display("scan: FAIL, no +scan_flops=N given, so the flop count cannot be checked");
      expected_flops = -1;
    end

    // Flush zeros through every chain
    $display("scan: %0t ps flush, %0d chains, %0d zeros each", $time, CHAINS, max_length);
    repeat (max_length + 1) begin
      shift('0);
    end
    flushed = sampled;
    ones_start = cycle;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(flushed[chain])) begin
        $display("scan: FAIL chain %0d, scan_out unknown after the flush", chain);
        bad[chain] = 1'b1;
      end
    end

    // Shift ones until each output moves, which gives the chain length
    $display("scan: %0t ps length, shifting ones", $time);
    measured = bad;
    while (measured != '1 && cycle - ones_start <= max_length) begin
      shift('1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!measured[chain] && sampled[chain] !== flushed[chain]) begin
          measured[chain] = 1'b1;
          length[chain] = cycle - 1 - ones_start;
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!measured[chain]) begin
        $display("scan: FAIL chain %0d, scan_out stuck at %b for %0d cycles of ones (cut, or longer than %0d)",
                 chain, flushed[chain], cycle - ones_start, max_length);
        bad[chain] = 1'b1;
      end
    end

    // Check each length and polarity: SDFH has only QN, so every stage inverts
    longest = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!bad[chain]) begin
        $display("scan: chain %0d length %0d, flushed output %b", chain, length[chain], flushed[chain]);
        if (flushed[chain] !== 1'(length[chain] % 2)) begin
          $display("scan: FAIL chain %0d, output after zeros is %b, but %0d inverting stages give %b",
                   chain, flushed[chain], length[chain], 1'(length[chain] % 2));
          bad[chain] = 1'b1;
        end
        longest = (length[chain] > longest) ? length[chain] : longest;
        total += length[chain];
      end
    end
    if (bad != '0) begin
      $display("scan: flop count not checked, since chains failed");
    end else begin
      $display("scan: %0d flops on %0d chains, %0d scan flops in the netlists", total, CHAINS, expected_flops);
      if (total != expected_flops) begin
        $display("scan: FAIL, the chains hold %0d flops where the netlists have %0d", total, expected_flops);
        failed = 1'b1;
      end
    end

    // Shift a random pattern and compare every bit that comes out
    pattern_cycles = 2 * longest + 64;
    first_check = cycle;
    $display("scan: %0t ps pattern, %0d random bits a chain, then %0d more to drain",
             $time, pattern_cycles, longest);
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
    end
    repeat (pattern_cycles + longest) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = next_lfsr(lfsr);
        pattern[chain] = lfsr[0];
      end
      shift(pattern);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!bad[chain]) begin
          expected = stream[cycle - 1 - length[chain]][chain] ^ 1'(length[chain] % 2);
          if (sampled[chain] !== expected) begin
            if (mismatches[chain] < PRINT_MISMATCHES) begin
              $display("scan: FAIL chain %0d, pattern cycle %0d, scan_out %b, expected %b",
                       chain, cycle - 1 - first_check, sampled[chain], expected);
            end
            mismatches[chain]++;
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] > 0) begin
        $display("scan: FAIL chain %0d, %0d of %0d bits wrong", chain, mismatches[chain], pattern_cycles + longest);
        bad[chain] = 1'b1;
      end
    end

    $display("scan: %0t ps done after %0d shift cycles, %0d of %0d chains failed",
             $time, cycle, $countones(bad), CHAINS);
    failed = failed || bad != '0 || expected_flops < 0;
    done = 1'b1;
  end

endmodule
