// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int Chains = 9;
  localparam int MaxLength = 4096;
  localparam int Marker = 64;
  localparam int Cycles = MaxLength + 1024;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  logic [Chains-1:0] sent [Cycles];
  logic [Chains-1:0] seen [Cycles];

  // Both clocks run in phase at the shift rate, so that the ring chain shifts with the others.
  `DUT dut (
    .clk        (clk),
    .ring_clk   (clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #2.5 clk = ~clk;

  int unsigned seed = 1;
  int flops;
  int failures = 0;

  // Find where a chain's marker comes out, and in which polarity
  function automatic int find_length(int chain, output logic inverted);
    for (int length = 1; length <= MaxLength; length++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int bit_index = 0; bit_index < Marker && match; bit_index++) begin
          if (seen[length + bit_index][chain] !== (sent[bit_index][chain] ^ polarity[0])) match = 1'b0;
        end
        if (match) begin
          inverted = polarity[0];
          return length;
        end
      end
    end
    inverted = 1'b0;
    return 0;
  endfunction

  initial begin
    int total;
    total = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("scan: shifting %0d cycles through %0d chains", Cycles, Chains);

    // Shift a random pattern, changing inputs on the falling edge and reading outputs before the rising one
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        seed = seed * 1103515245 + 12345;
        scan_in[chain] = seed[16];
      end
      sent[cycle] = scan_in;
      #2.0;
      seen[cycle] = scan_out;
      if (cycle % 1024 == 0) $display("scan: cycle %0d", cycle);
    end

    // Check each chain against the pattern after its length
    for (int chain = 0; chain < Chains; chain++) begin
      logic inverted;
      int length;
      int mismatches;
      length = find_length(chain, inverted);
      mismatches = 0;
      if (length == 0) begin
        $display("scan: chain %0d FAIL, the pattern never came out", chain);
        failures++;
        continue;
      end
      for (int cycle = length; cycle < Cycles; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle - length][chain] ^ inverted)) mismatches++;
      end
      if (mismatches != 0 || inverted != length[0]) begin
        $display("scan: chain %0d FAIL, length %0d, inverted %0d, %0d mismatches", chain, length, inverted, mismatches);
        failures++;
      end else begin
        $display("scan: chain %0d length %0d passed %0d bits", chain, length, Cycles - length);
      end
      total += length;
    end
    if (!$value$plusargs("flops=%d", flops)) flops = -1;
    if (total != flops) begin
      $display("scan: FAIL, the chains hold %0d flops and the netlist %0d", total, flops);
      failures++;
    end else begin
      $display("scan: the chains hold all %0d scan flops", total);
    end
    if (failures != 0) $error("scan: %0d chains failed", failures);
    $finish;
  end

endmodule
