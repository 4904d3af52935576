// ============================================================================
// scan_shift_tb.sv  Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MARKER  = 16;
  localparam int PATTERN = 32;
  localparam int CLK     = 0;
  localparam int CTL_CLK = 1;

  logic              clk     = 1'b0;
  logic              ctl_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // --------------------------------------------------------------------------
  // Netlist
  // --------------------------------------------------------------------------

  // Functional inputs are left unconnected. A flop that does not see
  // scan_en then loads an unknown value and fails the compare.
`ifdef TOP_LEVEL
  cooma_kvg u_dut (
    .clk      (clk),
    .ctl_clk  (ctl_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  kvg_slice u_dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // --------------------------------------------------------------------------
  // Chain plan and measurements
  // --------------------------------------------------------------------------

  int   expected_length   [CHAINS];
  int   expected_inverted [CHAINS];
  int   chain_clock       [CHAINS];
  logic planned           [CHAINS];

  int   shifts          [CHAINS];
  int   measured_length [CHAINS];
  int   inverted        [CHAINS];
  int   compared        [CHAINS];
  int   mismatches      [CHAINS];
  int   first_mismatch  [CHAINS];
  int   moved           [CHAINS];
  logic held            [CHAINS];

  // Seven ones and a zero never occur in 0011, and the chain number
  // after them tells a crossed chain from its neighbour
  function automatic logic stream_bit(input int chain, input int position);
    logic [MARKER-1:0] marker;
    marker = {8'b11111110, 3'b010, chain[4:0]};
    if (position < MARKER)
      return marker[MARKER - 1 - position];
    return ((position - MARKER) >> 1) & 1;
  endfunction

  // The cells start unknown, so the first known bit at a scan output
  // is the first bit shifted in, and its edge count is the length
  task automatic observe(input int chain, input logic value);
    logic wanted;
    if (measured_length[chain] == 0) begin
      if ($isunknown(value))
        return;
      measured_length[chain] = shifts[chain];
      inverted[chain]        = value ^ stream_bit(chain, 0);
    end
    wanted = stream_bit(chain, shifts[chain] - measured_length[chain]) ^ inverted[chain];
    compared[chain]++;
    if (value !== wanted) begin
      if (mismatches[chain] == 0)
        first_mismatch[chain] = shifts[chain];
      mismatches[chain]++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift on one clock
  // --------------------------------------------------------------------------

  // Chains of the other clock must hold their outputs meanwhile
  task automatic shift(input int clock, input int edges);
    for (int edge_count = 0; edge_count < edges; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_clock[chain] == clock)
          scan_in[chain] = stream_bit(chain, shifts[chain]);
        held[chain] = scan_out[chain];
      end

      #5;
      if (clock == CLK)
        clk = 1'b1;
      else
        ctl_clk = 1'b1;
      #5;
      clk     = 1'b0;
      ctl_clk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_clock[chain] == clock) begin
          shifts[chain]++;
          observe(chain, scan_out[chain]);
        end else if (scan_out[chain] !== held[chain]) begin
          moved[chain]++;
        end
      end
    end
  endtask

  function automatic int longest(input int clock);
    int length;
    length = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_clock[chain] == clock && expected_length[chain] > length)
        length = expected_length[chain];
    return length;
  endfunction

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    string path;
    int    file;
    int    index;
    int    length;
    int    invert;
    int    clock;
    int    count;
    int    failed;
    int    flops;
    logic  good;

    // chain plan
    for (int chain = 0; chain < CHAINS; chain++)
      planned[chain] = 1'b0;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan_shift: no +chains= file");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan_shift: cannot read %0s", path);
    count = 0;
    while ($fscanf(file, "%d %d %d %d", index, length, invert, clock) == 4) begin
      if (index < 0 || index >= CHAINS || planned[index] || length < 1
          || invert < 0 || invert > 1 || clock < CLK || clock > CTL_CLK)
        $fatal(1, "scan_shift: bad plan line %0d %0d %0d %0d", index, length, invert, clock);
      planned[index]           = 1'b1;
      expected_length[index]   = length;
      expected_inverted[index] = invert;
      chain_clock[index]       = clock;
      count++;
    end
    if (!$feof(file))
      $fatal(1, "scan_shift: unreadable line in %0s", path);
    $fclose(file);
    if (count != CHAINS)
      $fatal(1, "scan_shift: %0d chains planned, %0d expected", count, CHAINS);

    for (int chain = 0; chain < CHAINS; chain++) begin
      shifts[chain]          = 0;
      measured_length[chain] = 0;
      inverted[chain]        = 0;
      compared[chain]        = 0;
      mismatches[chain]      = 0;
      first_mismatch[chain]  = 0;
      moved[chain]           = 0;
    end

    // The control chain goes first, while the core chains still hold
    // unknowns, so that a flop on the wrong clock breaks either shift
    if (longest(CTL_CLK) > 0)
      shift(CTL_CLK, longest(CTL_CLK) + MARKER + PATTERN);
    shift(CLK, longest(CLK) + MARKER + PATTERN);

    // results
    failed = 0;
    flops  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      good = measured_length[chain] == expected_length[chain]
          && inverted[chain] == expected_inverted[chain]
          && mismatches[chain] == 0
          && moved[chain] == 0
          && compared[chain] > MARKER + PATTERN;
      if (!good)
        failed++;
      flops += measured_length[chain];
      $display("chain %2d  clock %-7s  length %5d  expected %5d  inverted %0d  expected %0d  compared %5d  mismatches %0d  first %0d  moved %0d  %s",
               chain, chain_clock[chain] == CLK ? "clk" : "ctl_clk",
               measured_length[chain], expected_length[chain],
               inverted[chain], expected_inverted[chain], compared[chain],
               mismatches[chain], first_mismatch[chain], moved[chain],
               good ? "ok" : "FAILED");
    end
    $display("scan_shift: %0d chains, %0d flops measured, %0d failed", CHAINS, flops, failed);
    $display("scan_shift: %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
