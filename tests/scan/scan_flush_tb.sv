module scan_flush_tb;

  localparam int CHAINS = 9;
  localparam int TRAILER = 256;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Shift mode: both clocks run together, scan_mode holds the synchronizer clears off.
  redondo_ppe dut (
    .core_clk       (clock),
    .core_rst_n     (1'b1),
    .ring_clk       (clock),
    .ring_rst_n     (1'b1),
    .in_valid       (1'b0),
    .in_start       (1'b0),
    .in_data        (256'b0),
    .out_valid      (),
    .out_start      (),
    .out_data       (),
    .ts_value       (32'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'b0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int length [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  logic [CHAINS-1:0] history [$];
  logic [15:0] pattern [CHAINS];

  initial begin
    int longest;
    int total;
    int failed;
    string lengths;
    longest = 0;
    if (!$value$plusargs("lengths=%s", lengths)
        || $sscanf(lengths, "%d,%d,%d,%d,%d,%d,%d,%d,%d", length[0], length[1], length[2], length[3], length[4],
                   length[5], length[6], length[7], length[8]) != CHAINS) begin
      $fatal(1, "no length given for every chain: '%s'", lengths);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $fatal(1, "chain %0d has no flops", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      pattern[chain] = 16'hACE1 ^ 16'(chain * 16'h1F35);
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    total = longest + TRAILER;

    for (int cycle = 0; cycle < total; cycle++) begin
      // next bit of each chain's own sequence, applied while the clock is low
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = {pattern[chain][14:0], pattern[chain][15] ^ pattern[chain][13] ^ pattern[chain][12] ^ pattern[chain][10]};
        scan_in[chain] = pattern[chain][0];
      end
      history.push_back(scan_in);
      #5 clock = 1'b1;
      #5 clock = 1'b0;

      // Every scan flop drives its successor from QN, so a chain of odd length returns the complement.
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - length[chain] + 1;
        if (source >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== (history[source][chain] ^ length[chain][0])) begin
            if (mismatches[chain] < 4) begin
              $display("chain %0d: cycle %0d out %b, expected %b", chain, cycle, scan_out[chain],
                       history[source][chain] ^ length[chain][0]);
            end
            mismatches[chain]++;
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < TRAILER) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "SCAN FLUSH FAIL: %0d chains", failed);
    end
    $display("SCAN FLUSH PASS");
    $finish;
  end

endmodule
