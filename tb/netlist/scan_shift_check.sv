// ------------------------------------------------------------------
// scan_shift_check.sv  Shifts and checks a pattern through every chain
// ------------------------------------------------------------------
module scan_shift_check #(
  parameter int CHAINS = 3,
  parameter int WINDOW = 256
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  int   expected_length [CHAINS];
  bit   expected_invert [CHAINS];
  int   first_known     [CHAINS];
  bit   pattern         [CHAINS][];
  logic sample          [CHAINS][];

  // Held low outside a run. The initial value is set before any
  // process starts, so it can't overwrite a run that starts at time 0.
  logic [CHAINS-1:0] drive = '0;

  assign scan_in = drive;

  // ----------------------------------------------------------------
  // Chain data from the netlist
  // ----------------------------------------------------------------
  function automatic int read_chains();
    int chains;
    int value;
    int misses;

    misses = 0;
    if (!$value$plusargs("scan_chains=%d", chains)) begin
      $error("scan_shift: no +scan_chains given");
      return 1;
    end
    if (chains != CHAINS) begin
      $error("scan_shift: the netlist has %0d chains, the testbench %0d", chains, CHAINS);
      return 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), expected_length[chain])) begin
        $error("scan_shift: no length given for chain %0d", chain);
        misses++;
      end
      if (!$value$plusargs($sformatf("scan_invert%0d=%%d", chain), value)) begin
        $error("scan_shift: no inversion given for chain %0d", chain);
        misses++;
      end
      expected_invert[chain] = value[0];
    end
    return misses;
  endfunction

  // ----------------------------------------------------------------
  // Pattern
  // ----------------------------------------------------------------
  // Pairs of zeros and ones first, so that every flop passes each value
  // and both transitions, then a sequence of a 32-bit LFSR seeded per
  // chain, so that two chains never carry the same bits.
  function automatic void make_pattern(int chain, int bits);
    logic [31:0] lfsr;

    lfsr = (32'h1ace_0000 ^ (32'h9e37_79b9 * (chain + 1))) | 32'h1;
    pattern[chain] = new[bits];
    for (int index = 0; index < bits; index++) begin
      if (index < 32) begin
        pattern[chain][index] = index[1];
      end else begin
        pattern[chain][index] = lfsr[0];
        lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
      end
    end
  endfunction

  // ----------------------------------------------------------------
  // Length search on a miss
  // ----------------------------------------------------------------
  // Looks for the delay and inversion under which the last 64 samples
  // match the pattern, to report what the chain really does.
  function automatic string measure(int chain, int cycles);
    for (int delay = 1; delay <= cycles - 64; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit match;

        match = 1'b1;
        for (int cycle = cycles - 63; cycle <= cycles && match; cycle++) begin
          if (sample[chain][cycle] !== (pattern[chain][cycle - delay] ^ invert[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          return $sformatf("the pattern leaves after %0d cycles%s", delay, invert ? ", inverted" : "");
        end
      end
    end
    return "the pattern never leaves the chain";
  endfunction

  // ----------------------------------------------------------------
  // Shift and check
  // ----------------------------------------------------------------
  // Sample k is taken after the rising edge k, then bit k is driven for
  // edge k + 1, so a chain of L flops shows bit k in sample k + L. The
  // unknown that scan_in holds for edge 0 marks the start: a chain whose
  // flops start unknown shows its first known bit in sample L.
  task automatic run(output int failures);
    int cycles;
    int longest;

    failures = read_chains();
    if (failures != 0) begin
      return;
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = expected_length[chain] > longest ? expected_length[chain] : longest;
    end
    cycles = longest + WINDOW;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain, cycles + 1);
      sample[chain] = new[cycles + 1];
      first_known[chain] = -1;
    end

    drive = 'x;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sample[chain][cycle] = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        drive[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int misses;
      int first_miss;

      length = expected_length[chain];
      misses = 0;
      first_miss = -1;
      for (int cycle = length; cycle <= cycles; cycle++) begin
        if (sample[chain][cycle] !== (pattern[chain][cycle - length] ^ expected_invert[chain])) begin
          misses++;
          if (first_miss < 0) begin
            first_miss = cycle;
          end
        end
      end

      if (misses == 0 && first_known[chain] == length) begin
        $display("scan_shift: chain %2d  %4d flops  %s  %0d bits checked, first known bit in sample %0d",
                 chain, length, expected_invert[chain] ? "inverting    " : "non-inverting",
                 cycles - length + 1, first_known[chain]);
      end else if (misses == 0) begin
        failures++;
        $error("scan_shift: chain %0d of %0d flops passes the pattern, but its first known bit is in sample %0d",
               chain, length, first_known[chain]);
      end else begin
        failures++;
        $error("scan_shift: chain %0d of %0d flops: %0d of %0d bits wrong, first in sample %0d (%b), %s",
               chain, length, misses, cycles - length + 1, first_miss, sample[chain][first_miss],
               measure(chain, cycles));
      end
    end
  endtask

endmodule
