`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int WINDOW = 32;
  localparam realtime PERIOD = 40.0;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  tideway_hog dut (
    .clk            (clock),
    .rst_n          (1'b1),
    .ring_clk       (clock),
    .ring_rst_n     (1'b1),
    .pix_tdata      (32'd0),
    .pix_tvalid     (1'b0),
    .pix_tready     (),
    .pix_tuser      (1'b0),
    .pix_tlast      (1'b0),
    .hist_tdata     (),
    .hist_tuser     (),
    .hist_tlast     (),
    .hist_tvalid    (),
    .hist_tready    (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // both clock ports carry the tester clock, as in mode shift
  always #(PERIOD / 2) clock = ~clock;

  int   lengths [CHAINS];
  bit   sent [CHAINS][$];
  logic seen [CHAINS][$];

  // a 16-bit LFSR for each chain, so that every bit and every chain differs
  function automatic logic [15:0] step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // The shift by which output chain takes the bits of input source, or 0.
  // seen[c] is the output after rising edge c, so a chain of n flops
  // returns at edge c the bit that entered at edge c - n + 1.
  function automatic int delay_of(int chain, int source);
    for (int shift = 1; shift + WINDOW <= seen[chain].size(); shift++) begin
      automatic bit match = 1'b1;
      for (int edge_index = shift - 1; edge_index < shift - 1 + WINDOW; edge_index++)
        if (seen[chain][edge_index] !== logic'(sent[source][edge_index - shift + 1]))
          match = 1'b0;
      if (match)
        return shift;
    end
    return 0;
  endfunction

  initial begin
    automatic logic [15:0] state [CHAINS];
    automatic int longest = 0;
    automatic int cycles;
    automatic int failed = 0;

    foreach (lengths[chain]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $error("no +length%0d for chain %0d", chain, chain);
        $finish;
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      state[chain] = 16'hace1 ^ (16'h1f35 * (chain + 1));
    end
    cycles = 2 * longest + MARGIN;

    // shift with scan_en held high, driving at the falling edge
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      @(negedge clock);
      if (edge_index > 0)
        foreach (seen[chain])
          seen[chain].push_back(scan_out[chain]);
      foreach (sent[chain]) begin
        sent[chain].push_back(state[chain][0]);
        scan_in[chain] = state[chain][0];
        state[chain] = step(state[chain]);
      end
    end
    @(negedge clock);
    foreach (seen[chain])
      seen[chain].push_back(scan_out[chain]);

    // every bit that has passed through the whole chain
    foreach (lengths[chain]) begin
      automatic int wrong = 0;
      automatic int first_wrong = -1;
      automatic int found_source = -1;
      automatic int found_delay = 0;
      for (int edge_index = lengths[chain] - 1; edge_index < cycles; edge_index++)
        if (seen[chain][edge_index] !== logic'(sent[chain][edge_index - lengths[chain] + 1])) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = edge_index;
        end
      for (int source = 0; source < CHAINS && found_source < 0; source++) begin
        found_delay = delay_of(chain, source);
        if (found_delay > 0)
          found_source = source;
      end
      if (wrong == 0 && found_source == chain && found_delay == lengths[chain])
        $display("PASS chain %0d: %0d flops, %0d bits shifted through", chain, lengths[chain],
                 cycles - lengths[chain] + 1);
      else begin
        string cause;
        if (found_source < 0)
          cause = "no scan input reaches it";
        else if (found_source != chain)
          cause = $sformatf("it returns the bits of scan_in[%0d] after %0d flops", found_source, found_delay);
        else if (found_delay != lengths[chain])
          cause = $sformatf("it returns its bits after %0d flops, not %0d", found_delay, lengths[chain]);
        else
          cause = $sformatf("its first %0d bits return in order", WINDOW);
        failed++;
        $display("FAIL chain %0d: %0d of %0d bits wrong, the first after edge %0d, %s", chain, wrong,
                 cycles - lengths[chain] + 1, first_wrong, cause);
      end
    end

    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed)
      $error("scan shift failed on %0d chains", failed);
    $finish;
  end

endmodule
