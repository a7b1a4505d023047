// Shift testbench for the tdec netlist that flushes a known pattern through every scan chain.
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 10.0;     // shift clock, ns
  localparam int LONGEST_RUN = 16;
  localparam int SHOWN = 4;          // mismatches printed per chain

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  tdec u_dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .id      (4'd0),
    .ib_w    (55'd0),
    .ib_e    (),
    .ob_w    (38'd0),
    .ob_e    (),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int length [CHAINS];
  int inverters [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][];
  bit seen [CHAINS][];
  int errors [CHAINS];
  int cycles;

  // PATTERNS
  // Runs of 1 to LONGEST_RUN zeros and ones, then a PRBS31 sequence seeded by the chain number.
  function automatic void make_pattern(int chain);
    int size = 2 * length[chain] + 64;
    int index = 0;
    logic [30:0] lfsr = 31'h2545_f491 ^ (31'(chain + 1) << 7);
    pattern[chain] = new[size];
    for (int run = 1; run <= LONGEST_RUN; run++) begin
      for (int value = 0; value < 2; value++) begin
        for (int bit_index = 0; bit_index < run; bit_index++) begin
          if (index < size) pattern[chain][index++] = value[0];
        end
      end
    end
    while (index < size) begin
      pattern[chain][index++] = lfsr[30];
      lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
    end
  endfunction

  // LATENCY SEARCH
  // Used only on a failing chain, to say after how many cycles the pattern did come back.
  function automatic int find_delay(int chain, output bit polarity);
    int size = pattern[chain].size();
    for (int delay = 0; delay < cycles; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        int compared;
        bit match;
        compared = 0;
        match = 1'b1;
        for (int cycle = delay; cycle < cycles && cycle - delay < size; cycle++) begin
          if (seen[chain][cycle] != (pattern[chain][cycle - delay] ^ flip[0])) begin
            match = 1'b0;
            break;
          end
          compared++;
        end
        if (match && compared >= size / 2) begin
          polarity = flip[0];
          return delay;
        end
      end
    end
    polarity = 1'b0;
    return -1;
  endfunction

  initial begin
    int failed;
    failed = 0;

    // CHAINS FROM THE DATABASE
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverters%0d=%%d", chain), inverters[chain])) begin
        $display("SCAN FLUSH FAIL: no length or inverter count for chain %0d", chain);
        $finish;
      end
      inverted[chain] = 1'((length[chain] + inverters[chain]) % 2);
      make_pattern(chain);
    end
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      cycles = (length[chain] + pattern[chain].size() > cycles) ?
               length[chain] + pattern[chain].size() : cycles;
    end
    for (int chain = 0; chain < CHAINS; chain++) seen[chain] = new[cycles];

    // SHIFT
    // scan_in is driven and scan_out sampled at the falling edge, so the value sampled in a cycle
    // is the one shifted out by the previous rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        bit expected;
        position = cycle - length[chain];
        seen[chain][cycle] = scan_out[chain];
        if (position >= 0 && position < pattern[chain].size()) begin
          expected = pattern[chain][position] ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= SHOWN) begin
              $display("FAIL chain %0d cycle %0d bit %0d: expected %0b got %0b",
                       chain, cycle, position, expected, scan_out[chain]);
            end
          end
        end
        scan_in[chain] = cycle < pattern[chain].size() ? pattern[chain][cycle] : 1'b0;
      end
      @(negedge clk);
    end

    // RESULTS
    $display("chain  length  inverted  bits  errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %8s  %4d  %6d", chain, length[chain], inverted[chain] ? "yes" : "no",
               pattern[chain].size(), errors[chain]);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit polarity;
      int delay;
      if (errors[chain] == 0) continue;
      failed++;
      delay = find_delay(chain, polarity);
      if (delay < 0) begin
        $display("chain %0d: the pattern never came back", chain);
      end else begin
        $display("chain %0d: the pattern came back after %0d cycles (%s polarity), the database has %0d",
                 chain, delay, polarity ? "inverted" : "true", length[chain]);
      end
    end
    $display("SCAN FLUSH %s: %0d chains, %0d cycles at %0.1f ns", failed ? "FAIL" : "PASS",
             CHAINS, cycles, PERIOD);
    $finish;
  end

endmodule
