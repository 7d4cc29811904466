// Four-state reset check: no control output of the top or a site is X or Z after reset
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real PERIOD_NS = 8.51;
  localparam real AXI_LAG_NS = 0.2;
  localparam real DRIVE_NS = 0.4 * PERIOD_NS;
  localparam real SAMPLE_LEAD_NS = 0.5;

  // Both resets are held for 6 core cycles, the longest lag in the reset-lag
  // table of the interface (the AXI ready outputs fall 5 to 6 core cycles after
  // rst_n). That also covers the two AXI clock cycles that each reset needs.
  localparam int RESET_CYCLES = 6;
  localparam int IDLE_CYCLES = 400;

  logic        clk;
  logic        rst_n;
  logic        s_axi_aclk;
  logic        s_axi_aresetn;
  logic [15:0] fmt_drive [4];
  logic [15:0] fmt_enable [4];
  logic        fill_valid;
  logic        fill_ready;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic [39:0] scan_out;

  // Every input is held at a known level
  ravine_mlr dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axi_aclk        (s_axi_aclk),
    .s_axi_aresetn     (s_axi_aresetn),
    .fmt0_drive        (fmt_drive[0]),
    .fmt0_enable       (fmt_enable[0]),
    .fmt0_compare_high (16'h0000),
    .fmt0_compare_low  (16'h0000),
    .fmt1_drive        (fmt_drive[1]),
    .fmt1_enable       (fmt_enable[1]),
    .fmt1_compare_high (16'h0000),
    .fmt1_compare_low  (16'h0000),
    .fmt2_drive        (fmt_drive[2]),
    .fmt2_enable       (fmt_enable[2]),
    .fmt2_compare_high (16'h0000),
    .fmt2_compare_low  (16'h0000),
    .fmt3_drive        (fmt_drive[3]),
    .fmt3_enable       (fmt_enable[3]),
    .fmt3_compare_high (16'h0000),
    .fmt3_compare_low  (16'h0000),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_address      (11'd0),
    .fill_data         (128'd0),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (16'h0000),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (32'd0),
    .s_axi_wstrb       (4'h0),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .irq               (irq),
    .scan_enable       (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (40'd0),
    .scan_out          (scan_out)
  );

  // Clocks: s_axi_aclk rises just after every other clk edge
  int   cycle;
  event drive_point;
  event sample_point;

  initial begin : clock_generator
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    cycle = 0;
    #(PERIOD_NS);
    forever begin
      clk = 1'b1;
      #(AXI_LAG_NS);
      s_axi_aclk = cycle % 2 == 0;
      #(DRIVE_NS - AXI_LAG_NS);
      -> drive_point;
      #(PERIOD_NS / 2 - DRIVE_NS);
      clk = 1'b0;
      #(PERIOD_NS / 2 - SAMPLE_LEAD_NS);
      -> sample_point;
      #(SAMPLE_LEAD_NS);
      cycle++;
    end
  end

  // Control outputs. Counted: every output whose level means something in
  // every cycle, so that an X there reaches a handshake, an interrupt or a
  // pin driver. fmtK_drive and fmtK_enable go straight to the pin drivers,
  // and their reset level (drive 0, enable 0) is specified. The AXI response
  // codes are counted too, since a register holds them.
  // Not counted: s_axi_rdata, csr_read_data, line_request_address and
  // line_request_tag are data, checked only while their valid or ready is
  // high. scan_out is tied low in the RTL and carries only chain data.
  localparam int MOST = 64;
  string names [MOST];
  int    unknown_cycles [MOST];
  int    first_unknown [MOST];
  string first_value [MOST];
  string last_value [MOST];
  int    slot;
  int    count;
  int    qualified_checks;
  int    qualified_unknown;
  bit    checking;
  int    first_checked;
  int    last_checked;

  function automatic void note(string name, logic [31:0] value, int width);
    logic [31:0] mask;
    mask = width == 32 ? '1 : (32'd1 << width) - 1;
    if (width == 1)
      last_value[slot] = $sformatf("%b", value[0]);
    else
      last_value[slot] = $sformatf("%0d'h%0h", width, value & mask);
    if (slot == count) begin
      names[slot] = name;
      first_value[slot] = last_value[slot];
      unknown_cycles[slot] = 0;
      first_unknown[slot] = -1;
      count++;
    end
    if ($isunknown(value & mask)) begin
      if (unknown_cycles[slot] == 0)
        first_unknown[slot] = cycle;
      unknown_cycles[slot]++;
    end
    slot++;
  endfunction

  function automatic void data_when(bit valid, string name, logic [127:0] value);
    if (valid !== 1'b1)
      return;
    qualified_checks++;
    if ($isunknown(value)) begin
      qualified_unknown++;
      $display("cycle %0d: %s is %h while it is valid", cycle, name, value);
    end
  endfunction

  function automatic void check_outputs();
    slot = 0;
    for (int k = 0; k < 4; k++) begin
      note($sformatf("fmt%0d_drive", k), fmt_drive[k], 16);
      note($sformatf("fmt%0d_enable", k), fmt_enable[k], 16);
    end
    note("fill_ready", fill_ready, 1);
    note("s_axi_awready", s_axi_awready, 1);
    note("s_axi_wready", s_axi_wready, 1);
    note("s_axi_bvalid", s_axi_bvalid, 1);
    note("s_axi_bresp", s_axi_bresp, 2);
    note("s_axi_arready", s_axi_arready, 1);
    note("s_axi_rvalid", s_axi_rvalid, 1);
    note("s_axi_rresp", s_axi_rresp, 2);
    note("irq", irq, 1);
    data_when(s_axi_rvalid, "s_axi_rdata", s_axi_rdata);

    note("u_site0.line_request_valid", dut.u_site0.line_request_valid, 1);
    note("u_site0.rejoin_waiting", dut.u_site0.rejoin_waiting, 1);
    note("u_site0.rejoin_active", dut.u_site0.rejoin_active, 1);
    note("u_site0.csr_ready", dut.u_site0.csr_ready, 1);
    note("u_site0.csr_error", dut.u_site0.csr_error, 1);
    data_when(dut.u_site0.line_request_valid, "u_site0.line_request_address/tag",
              {dut.u_site0.line_request_address, dut.u_site0.line_request_tag});
    data_when(dut.u_site0.csr_ready, "u_site0.csr_read_data", dut.u_site0.csr_read_data);

    note("u_site1.line_request_valid", dut.u_site1.line_request_valid, 1);
    note("u_site1.rejoin_waiting", dut.u_site1.rejoin_waiting, 1);
    note("u_site1.rejoin_active", dut.u_site1.rejoin_active, 1);
    note("u_site1.csr_ready", dut.u_site1.csr_ready, 1);
    note("u_site1.csr_error", dut.u_site1.csr_error, 1);
    data_when(dut.u_site1.line_request_valid, "u_site1.line_request_address/tag",
              {dut.u_site1.line_request_address, dut.u_site1.line_request_tag});
    data_when(dut.u_site1.csr_ready, "u_site1.csr_read_data", dut.u_site1.csr_read_data);

    note("u_site2.line_request_valid", dut.u_site2.line_request_valid, 1);
    note("u_site2.rejoin_waiting", dut.u_site2.rejoin_waiting, 1);
    note("u_site2.rejoin_active", dut.u_site2.rejoin_active, 1);
    note("u_site2.csr_ready", dut.u_site2.csr_ready, 1);
    note("u_site2.csr_error", dut.u_site2.csr_error, 1);
    data_when(dut.u_site2.line_request_valid, "u_site2.line_request_address/tag",
              {dut.u_site2.line_request_address, dut.u_site2.line_request_tag});
    data_when(dut.u_site2.csr_ready, "u_site2.csr_read_data", dut.u_site2.csr_read_data);

    note("u_site3.line_request_valid", dut.u_site3.line_request_valid, 1);
    note("u_site3.rejoin_waiting", dut.u_site3.rejoin_waiting, 1);
    note("u_site3.rejoin_active", dut.u_site3.rejoin_active, 1);
    note("u_site3.csr_ready", dut.u_site3.csr_ready, 1);
    note("u_site3.csr_error", dut.u_site3.csr_error, 1);
    data_when(dut.u_site3.line_request_valid, "u_site3.line_request_address/tag",
              {dut.u_site3.line_request_address, dut.u_site3.line_request_tag});
    data_when(dut.u_site3.csr_ready, "u_site3.csr_read_data", dut.u_site3.csr_read_data);
  endfunction

  always @(sample_point)
    if (checking) begin
      check_outputs();
      last_checked = cycle;
    end

  // AXI read: address and response each taken at an s_axi_aclk edge
  int read_failures;

  task automatic axi_read(input logic [15:0] address);
    int waited;
    @(drive_point);
    while (cycle % 2 != 0)
      @(drive_point);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    forever begin
      @(sample_point);
      if (cycle % 2 == 1 && s_axi_arready === 1'b1)
        break;
      if (++waited > 200) begin
        $display("read %04h: s_axi_arready never came", address);
        read_failures++;
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    @(drive_point);
    s_axi_arvalid = 1'b0;
    waited = 0;
    forever begin
      @(sample_point);
      if (cycle % 2 == 1 && s_axi_rvalid === 1'b1)
        break;
      if (++waited > 200) begin
        $display("read %04h: s_axi_rvalid never came", address);
        read_failures++;
        return;
      end
    end
    $display("read %04h: response %b, data %h, cycle %0d", address, s_axi_rresp, s_axi_rdata, cycle);
  endtask

  initial begin : reset_then_idle
    int failures;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    fill_valid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 16'h0000;
    s_axi_rready = 1'b1;
    checking = 1'b0;
    qualified_checks = 0;
    qualified_unknown = 0;
    count = 0;
    read_failures = 0;

    // Both resets with the clocks running, then released together
    repeat (RESET_CYCLES) @(drive_point);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    checking = 1'b1;
    first_checked = cycle;

    // Idle, no site started
    repeat (IDLE_CYCLES) @(drive_point);

    // Reads of the ID register and of each site's STATUS over its register bus
    axi_read(16'h0000);
    for (int k = 0; k < 4; k++)
      axi_read(16'h100C + 16'h1000 * k);
    repeat (20) @(drive_point);
    checking = 1'b0;

    failures = read_failures + qualified_unknown;
    $display("%-34s %-10s %-10s %s", "output", "released", "end", "cycles X or Z");
    for (int i = 0; i < count; i++) begin
      string first;
      first = "";
      if (unknown_cycles[i]) begin
        first = $sformatf(" (first in cycle %0d)", first_unknown[i]);
        failures++;
      end
      $display("%-34s %-10s %-10s %0d%s", names[i], first_value[i], last_value[i], unknown_cycles[i], first);
    end
    $display("%0d outputs checked in each of cycles %0d to %0d; %0d data words checked while valid, %0d unknown",
             count, first_checked, last_checked, qualified_checks, qualified_unknown);
    if (failures) begin
      $display("RESET XCHECK FAIL: %0d problem(s)", failures);
      $fatal(1, "reset xcheck failed");
    end
    $display("RESET XCHECK PASS");
    $finish;
  end

endmodule
