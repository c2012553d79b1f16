// Scan shift checker

`timescale 1ns/1ps

module scan_shift_checker #(
  parameter int CHAINS = 8,
  parameter realtime PERIOD = 10.0
) (
  output logic              shift_clk,
  output logic [CHAINS-1:0] scan_in,
  input  wire  [CHAINS-1:0] scan_out
);

  // chain lengths and inversions from the netlist, a line per chain
  int length [CHAINS];
  bit inverting [CHAINS];
  int longest;
  int missing;

  int errors [CHAINS];
  int checked [CHAINS];
  int first_known [CHAINS];
  int total_errors;

  // Return bit t of a chain's input: 0011 repeated until the chain is full
  // and eight bits more, then the complement. The one place where the
  // pattern breaks pins the chain's length.
  function automatic logic pattern(int chain, int t);
    logic bit_value;
    if (length[chain] < 0) return 1'b0;
    bit_value = (t % 4) >= 2;
    return (t < length[chain] + 8) ? bit_value : !bit_value;
  endfunction

  // read the chain file
  initial begin
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inverting;
    int count;

    shift_clk = 1'b0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open %s", path);
    end
    for (int c = 0; c < CHAINS; c++) length[c] = -1;
    count = 0;
    while ($fscanf(file, "%d %d %d", chain, chain_length, chain_inverting) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length <= 0) begin
        $fatal(1, "scan shift: bad line for chain %0d in %s", chain, path);
      end
      length[chain] = chain_length;
      inverting[chain] = chain_inverting != 0;
      count++;
    end
    $fclose(file);

    // A chain missing from the file is not shifted, and the run cannot pass.
    longest = 0;
    missing = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 0) missing++;
      if (length[c] > longest) longest = length[c];
    end
    if (missing > 0) $display("scan shift: %0d chains not in %s, not checked", missing, path);
    $display("scan shift: %0d chains read from %s, the longest %0d flops", count, path, longest);
  end

  // shift
  initial begin
    int cycles;
    logic expected;

    #(PERIOD / 10.0);
    cycles = 2 * longest + 24;
    $display("scan shift: %0d shift cycles at %0.1f ns", cycles, PERIOD);
    for (int c = 0; c < CHAINS; c++) begin
      errors[c] = 0;
      checked[c] = 0;
      first_known[c] = -1;
    end

    // Before the first rising edge, drive bit 0. After each falling edge
    // k, the last flop holds bit k - length, then bit k goes in.
    for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern(c, 0);
    for (int k = 1; k < cycles; k++) begin
      #(PERIOD / 2.0 - PERIOD / 10.0);
      shift_clk = 1'b1;
      #(PERIOD / 2.0);
      shift_clk = 1'b0;
      #(PERIOD / 10.0);
      for (int c = 0; c < CHAINS; c++) begin
        if (first_known[c] < 0 && !$isunknown(scan_out[c])) first_known[c] = k;
        if (length[c] >= 0 && k >= length[c]) begin
          expected = pattern(c, k - length[c]) ^ inverting[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            errors[c]++;
            if (errors[c] <= 4) begin
              $display("scan shift: ERROR chain %0d cycle %0d: scan_out %b, expected %b", c, k, scan_out[c], expected);
            end
          end
        end
        scan_in[c] = pattern(c, k);
      end
      if (k % 1000 == 0) $display("scan shift: cycle %0d of %0d", k, cycles);
    end

    // Every flop starts unknown, so a chain's output is first known after
    // as many edges as it has flops.
    total_errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] >= 0 && first_known[c] != length[c]) begin
        $display("scan shift: ERROR chain %0d output first known after %0d edges, not %0d", c, first_known[c], length[c]);
        errors[c]++;
      end
    end

    // summary by chain
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 0) begin
        $display("scan shift: chain %0d not traced, not checked", c);
        continue;
      end
      $display("scan shift: chain %0d length %0d %s: %0d bits checked, %0d wrong, first known output after %0d edges",
               c, length[c], inverting[c] ? "inverting" : "not inverting", checked[c], errors[c], first_known[c]);
      total_errors += errors[c];
    end
    if (total_errors == 0 && missing > 0) begin
      $error("scan shift: %0d chains not checked", missing);
      $display("SCAN SHIFT PARTIAL");
    end else if (total_errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("scan shift: %0d wrong bits", total_errors);
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
