// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CHAINS = 1,
  parameter int MAX_CYCLES = 65536
);

  logic clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int cycles;
  int seed;
  int length [CHAINS];
  int invert [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  logic [31:0] state [CHAINS];
  int errors [CHAINS];
  int unknowns [CHAINS];
  int failed;

  scan_harness #(.CHAINS(CHAINS)) u_harness (
    .clk     (clk),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // Step one chain's pattern generator
  function automatic logic next_bit(int chain);
    logic [31:0] value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  // Find the shift length and polarity that the output fits best
  function automatic string observed(int chain);
    int best_lag;
    int best_polarity;
    int best_agree;
    int best_window;
    best_lag = 0;
    best_polarity = 0;
    best_agree = 0;
    best_window = 1;
    for (int lag = 1; lag <= cycles / 2; lag++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        int agree;
        agree = 0;
        for (int c = lag - 1; c < cycles; c++)
          if (seen[c][chain] === (sent[c - lag + 1][chain] ^ polarity[0]))
            agree++;
        if (longint'(agree) * best_window > longint'(best_agree) * (cycles - lag + 1)) begin
          best_lag = lag;
          best_polarity = polarity;
          best_agree = agree;
          best_window = cycles - lag + 1;
        end
      end
    end
    return $sformatf("the output fits best a length of %0d, %0s, with %0d of %0d bits right", best_lag,
                     best_polarity ? "inverting" : "not inverting", best_agree, best_window);
  endfunction

  // Read the traced chains
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("seed=%d", seed)) begin
      $display("scan_shift_tb: missing +cycles or +seed");
      $display("SHIFT FAIL");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $display("SHIFT FAIL");
      $finish;
    end
    for (int i = 0; i < CHAINS; i++) begin
      int traced_length;
      int traced_invert;
      if (!$value$plusargs($sformatf("length%0d=%%d", i), traced_length)
          || !$value$plusargs($sformatf("invert%0d=%%d", i), traced_invert)) begin
        $display("scan_shift_tb: missing +length%0d or +invert%0d", i, i);
        $display("SHIFT FAIL");
        $finish;
      end
      length[i] = traced_length;
      invert[i] = traced_invert;
      state[i] = 32'h9e37_79b9 * (seed + 1) ^ (32'h85eb_ca6b * (i + 1));
      errors[i] = 0;
      unknowns[i] = 0;
    end
  end

  // Clock at the shift rate, 100 MHz
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Shift and compare
  initial begin
    scan_en = 1'b1;
    #1;
    for (int i = 0; i < CHAINS; i++)
      scan_in[i] = next_bit(i);
    for (int c = 0; c < cycles; c++) begin
      sent[c] = scan_in;
      @(negedge clk);
      seen[c] = scan_out;
      for (int i = 0; i < CHAINS; i++) begin
        if (c >= length[i] - 1) begin
          if ($isunknown(scan_out[i]))
            unknowns[i]++;
          else if (scan_out[i] !== (sent[c - length[i] + 1][i] ^ invert[i][0]))
            errors[i]++;
        end
        if (c == length[i] - 1)
          $display("scan_shift_tb: chain %0d filled after %0d cycles", i, c + 1);
        scan_in[i] = next_bit(i);
      end
      if ((c + 1) % 4096 == 0)
        $display("scan_shift_tb: %0d of %0d cycles", c + 1, cycles);
    end

    // Report each chain
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (errors[i] == 0 && unknowns[i] == 0) begin
        $display("scan_shift_tb: chain %0d: %0d stages, %0s, %0d bits back, pass", i, length[i],
                 invert[i] ? "inverting" : "not inverting", cycles - length[i] + 1);
      end else begin
        failed++;
        $display("scan_shift_tb: chain %0d: %0d stages, %0s, %0d wrong and %0d unknown of %0d bits, fail",
                 i, length[i], invert[i] ? "inverting" : "not inverting", errors[i], unknowns[i], cycles - length[i] + 1);
        $display("scan_shift_tb: chain %0d: %0s", i, observed(i));
      end
    end
    if (failed == 0)
      $display("SHIFT PASS");
    else
      $display("SHIFT FAIL");
    $finish;
  end

endmodule
