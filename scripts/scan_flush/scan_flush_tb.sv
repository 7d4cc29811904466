// Scan flush of a gate-level netlist: every chain must return its own pattern
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = `CHAINS;
  localparam int SIGNATURE = 32;
  localparam real PERIOD_NS = 40.0;

`ifdef AXI_CLOCK
  localparam int CLOCKS = 2;
`else
  localparam int CLOCKS = 1;
`endif

  logic              clk;
  logic              s_axi_aclk;
  logic              rst_n;
  logic              s_axi_aresetn;
  logic              scan_enable;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs stay at 0 because scan_enable selects SCD everywhere
`ifdef AXI_CLOCK
  `TOP dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .scan_enable   (scan_enable),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  `TOP dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  string clock_name [CLOCKS];
  int    flops;
  int    bound;
  int    bits;
  int    seed;

  // Results of each chain in each clock's pass
  bit    found    [CLOCKS][CHAINS];
  int    length   [CLOCKS][CHAINS];
  int    compared [CLOCKS][CHAINS];
  int    wrong    [CLOCKS][CHAINS];
  int    first_wrong [CLOCKS][CHAINS];
  bit    moved    [CLOCKS][CHAINS];
  logic  resting  [CLOCKS][CHAINS];

  // One word of every chain's pattern a cycle. An unpacked array of dynamic
  // arrays lost its sizes in Verilator 5.046 with 40 chains.
  logic [CHAINS-1:0]    pattern [];
  logic [SIGNATURE-1:0] window [CHAINS];
  logic [SIGNATURE-1:0] head   [CHAINS];

  task automatic pulse(input int clock);
    #(PERIOD_NS / 2);
    if (clock == 0)
      clk = 1'b1;
    else
      s_axi_aclk = 1'b1;
    #(PERIOD_NS / 2);
    clk = 1'b0;
    s_axi_aclk = 1'b0;
  endtask

  // One pass shifts with one clock only, so a chain that another clock
  // shifts stays still and a chain that mixes clocks passes in no pass.
  task automatic flush(input int clock);
    int cycles;
    int done;
    cycles = bound + bits;

    pattern = new[bits];
    for (int c = 0; c < CHAINS; c++) begin
      do begin
        for (int k = 0; k < SIGNATURE; k++)
          head[c][k] = 1'($urandom);
      end while (head[c] == '0 || head[c] == '1);
      for (int k = 0; k < bits; k++)
        pattern[k][c] = k < SIGNATURE ? head[c][SIGNATURE-1-k] : 1'($urandom);
      window[c] = '0;
    end

    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = t < bits ? pattern[t][c] : 1'($urandom);

      // scan_out before edge t holds the bit that went in before edge t - length
      #1;
      done = 0;
      for (int c = 0; c < CHAINS; c++) begin
        window[c] = {window[c][SIGNATURE-2:0], scan_out[c]};
        if (t == 0)
          resting[clock][c] = scan_out[c];
        else if (scan_out[c] !== resting[clock][c])
          moved[clock][c] = 1'b1;
        if (!found[clock][c]) begin
          if (t >= SIGNATURE - 1 && window[c] == head[c]) begin
            found[clock][c] = 1'b1;
            length[clock][c] = t - (SIGNATURE - 1);
            compared[clock][c] = SIGNATURE;
          end
        end
        else if (t - length[clock][c] < bits) begin
          compared[clock][c]++;
          if (scan_out[c] !== pattern[t - length[clock][c]][c]) begin
            if (wrong[clock][c] == 0)
              first_wrong[clock][c] = t - length[clock][c];
            wrong[clock][c]++;
          end
        end
        if (found[clock][c] && compared[clock][c] == bits)
          done++;
      end
      if (done == CHAINS)
        break;

      pulse(clock);
    end
  endtask

  initial begin : flush_chains
    int failures;
    int chained;
    int on_clock [CLOCKS];
    string line;

    clock_name[0] = "clk";
`ifdef AXI_CLOCK
    clock_name[1] = "s_axi_aclk";
`endif
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("SCAN FLUSH FAIL: no +flops=N");
      $fatal(1, "scan flush failed");
    end
    bound = flops;
    void'($value$plusargs("bound=%d", bound));
    bits = 512;
    void'($value$plusargs("bits=%d", bits));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Shift mode with the resets released
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    scan_enable = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;

    for (int clock = 0; clock < CLOCKS; clock++)
      flush(clock);

    // Each chain must shift its whole pattern in exactly one pass
    failures = 0;
    chained = 0;
    for (int clock = 0; clock < CLOCKS; clock++)
      on_clock[clock] = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int passes;
      int clock_of;
      passes = 0;
      clock_of = -1;
      for (int clock = 0; clock < CLOCKS; clock++)
        if (found[clock][c] && wrong[clock][c] == 0 && compared[clock][c] == bits && length[clock][c] > 0) begin
          passes++;
          clock_of = clock;
        end
      if (passes == 1) begin
        chained += length[clock_of][c];
        on_clock[clock_of]++;
        $display("chain %2d  %-10s  length %5d  %0d bits returned", c, clock_name[clock_of], length[clock_of][c], bits);
        continue;
      end
      failures++;
      line = "";
      for (int clock = 0; clock < CLOCKS; clock++) begin
        if (!found[clock][c] && !moved[clock][c])
          line = {line, $sformatf("  %s: scan_out stayed at %b", clock_name[clock], resting[clock][c])};
        else if (!found[clock][c])
          line = {line, $sformatf("  %s: pattern never seen at scan_out", clock_name[clock])};
        else if (length[clock][c] == 0)
          line = {line, $sformatf("  %s: scan_in reaches scan_out through no flip-flop", clock_name[clock])};
        else if (wrong[clock][c] > 0)
          line = {line, $sformatf("  %s: after length %0d, %0d of %0d bits wrong, first at bit %0d",
                                   clock_name[clock], length[clock][c], wrong[clock][c], bits, first_wrong[clock][c])};
        else if (compared[clock][c] < bits)
          line = {line, $sformatf("  %s: after length %0d, only %0d of %0d bits came out",
                                   clock_name[clock], length[clock][c], compared[clock][c], bits)};
        else
          line = {line, $sformatf("  %s: length %0d", clock_name[clock], length[clock][c])};
      end
      $display("chain %2d  BROKEN%s", c, line);
    end

    for (int clock = 0; clock < CLOCKS; clock++)
      $display("%0d chains on %s", on_clock[clock], clock_name[clock]);
    $display("%0d flip-flops on chains that pass, %0d flip-flops in the netlist", chained, flops);
    if (failures == 0 && chained != flops) begin
      $display("chain lengths do not add up to the flip-flop count");
      failures++;
    end

    if (failures) begin
      $display("SCAN FLUSH FAIL: %0d problem(s)", failures);
      $fatal(1, "scan flush failed");
    end
    $display("SCAN FLUSH PASS");
    $finish;
  end

endmodule
