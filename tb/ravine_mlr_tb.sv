// Self-checking top-level testbench of RAVINE-MLR
`timescale 1ns/1ps

module ravine_mlr_tb;
  import ravine_mlr_model_pkg::*;

  localparam real AXI_LAG_NS = 0.2;

  // Ports
  logic         clk;
  logic         s_axi_aclk;
  logic         rst_n;
  logic         s_axi_aresetn;
  logic [15:0]  fmt_drive [4];
  logic [15:0]  fmt_enable [4];
  logic [15:0]  fmt_high [4];
  logic [15:0]  fmt_low [4];
  logic         fill_valid;
  logic         fill_ready;
  logic [10:0]  fill_address;
  logic [127:0] fill_data;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic         scan_enable;
  logic         scan_mode;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  ravine_mlr dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axi_aclk        (s_axi_aclk),
    .s_axi_aresetn     (s_axi_aresetn),
    .fmt0_drive        (fmt_drive[0]),
    .fmt0_enable       (fmt_enable[0]),
    .fmt0_compare_high (fmt_high[0]),
    .fmt0_compare_low  (fmt_low[0]),
    .fmt1_drive        (fmt_drive[1]),
    .fmt1_enable       (fmt_enable[1]),
    .fmt1_compare_high (fmt_high[1]),
    .fmt1_compare_low  (fmt_low[1]),
    .fmt2_drive        (fmt_drive[2]),
    .fmt2_enable       (fmt_enable[2]),
    .fmt2_compare_high (fmt_high[2]),
    .fmt2_compare_low  (fmt_low[2]),
    .fmt3_drive        (fmt_drive[3]),
    .fmt3_enable       (fmt_enable[3]),
    .fmt3_compare_high (fmt_high[3]),
    .fmt3_compare_low  (fmt_low[3]),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_address      (fill_address),
    .fill_data         (fill_data),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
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
    .scan_enable       (scan_enable),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  chip_model m;
  string test_name;
  real period_ns;
  real drive_delay;
  real sample_lead;
  int cycle;
  bit checking;
  int watchdog_cycles;
  event drive_point;
  event sample_point;
  event axi_drive_point;
  event axi_tick;

  // Device script
  bit          fail_every [4];
  int          match_default [4];
  int          match_plan [4][$];
  int          match_window_lo [4];
  int          match_window_hi [4];
  int          run_match_base [4];
  logic [15:0] fail_at [int];
  logic [15:0] noise_high [4];
  logic [15:0] noise_low [4];
  int unsigned noise_state;

  // Fill driver
  int           fill_queue_line [$];
  logic [127:0] fill_queue_data [$];
  bit           fill_stream_on;
  int           fill_stream_first;
  int           fill_stream_count;
  int           fill_stream_step;
  int           fill_stream_next;
  int           fill_last_offered;
  logic [2:0]   fill_takes;
  int           fill_taken_total;
  int           fill_take_cycle;

  // AXI monitor
  bit         aw_taken;
  bit         w_taken;
  bit         b_taken;
  bit         ar_taken;
  bit         r_taken;
  int         tick_cycle;
  int         aw_count;
  int         w_count;
  int         b_count;
  int         ar_count;
  int         r_count;
  bit         b_stalled;
  bit         r_stalled;
  logic [1:0] b_stalled_resp;
  logic [1:0] r_stalled_resp;
  logic [31:0] r_stalled_data;
  bit         axi_abort;
  bit         axi_reset_on;
  int         axi_reset_fall;
  int         axi_reset_rise;
  int         read_answered;

  // Figures of the workload
  int stall_register_sum;

  // ------------------------------------------------------------------
  // Clocks, drive and sample points

  initial begin : clock_generator
    period_ns = 8.51;
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    drive_delay = period_ns * 0.4;
    sample_lead = period_ns > 5.0 ? 0.5 : period_ns * 0.1;
    cycle = 0;
    checking = 1'b0;
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    scan_enable = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    fill_valid = 1'b0;
    fill_address = '0;
    fill_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    for (int k = 0; k < 4; k++) begin
      fmt_high[k] = '0;
      fmt_low[k] = '0;
    end
    bench_init();
    #(period_ns);
    forever begin
      clk = 1'b1;
      #(AXI_LAG_NS);
      s_axi_aclk = cycle % 2 == 0;
      #(drive_delay - AXI_LAG_NS);
      drive_core();
      -> drive_point;
      if (cycle % 2 == 0)
        -> axi_drive_point;
      #(period_ns / 2 - drive_delay);
      clk = 1'b0;
      #(period_ns / 2 - sample_lead);
      sample_all();
      -> sample_point;
      if (cycle % 2 == 1)
        -> axi_tick;
      #(sample_lead);
      cycle++;
      if (error_count >= 40) begin
        $display("BENCH FAIL: stopped after %0d errors", error_count);
        $finish;
      end
      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL: watchdog, test %s still running after %0d cycles", test_name, cycle);
        $finish;
      end
    end
  end

  function automatic void bench_init();
    pattern_clear();
    error_count = 0;
    now = 0;
    m = new();
    for (int k = 0; k < 4; k++) begin
      fail_every[k] = 1'b0;
      match_default[k] = 1;
      match_plan[k].delete();
      match_window_lo[k] = 0;
      match_window_hi[k] = 1 << 30;
      run_match_base[k] = 0;
      noise_high[k] = 16'hA5C3 ^ 16'(k * 16'h1111);
      noise_low[k] = 16'h3C5A ^ 16'(k * 16'h0F0F);
    end
    fail_at.delete();
    noise_state = 32'h1D872B41;
    fill_queue_line.delete();
    fill_queue_data.delete();
    fill_stream_on = 1'b0;
    fill_stream_first = 0;
    fill_stream_count = 1;
    fill_stream_step = 1;
    fill_stream_next = 0;
    fill_last_offered = -1000;
    fill_takes = '0;
    fill_taken_total = 0;
    fill_take_cycle = -1000;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    b_taken = 1'b0;
    ar_taken = 1'b0;
    r_taken = 1'b0;
    tick_cycle = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    b_stalled = 1'b0;
    r_stalled = 1'b0;
    b_stalled_resp = '0;
    r_stalled_resp = '0;
    r_stalled_data = '0;
    axi_abort = 1'b0;
    axi_reset_on = 1'b1;
    axi_reset_fall = 0;
    axi_reset_rise = 1000000000;
    read_answered = -1000;
    stall_register_sum = 0;
    watchdog_cycles = 20000;
  endfunction

  // ------------------------------------------------------------------
  // Device model, answering the vector issued L cycles ago

  function automatic logic [15:0] compared_pins(logic [31:0] codes);
    logic [15:0] pins;
    for (int n = 0; n < 16; n++)
      pins[n] = codes[2*n +: 2] != 0;
    return pins;
  endfunction

  function automatic logic [15:0] pick_pin(logic [15:0] pins, int choice);
    int count;
    int wanted;
    count = $countones(pins);
    if (count == 0)
      return '0;
    wanted = choice % count;
    for (int n = 0; n < 16; n++)
      if (pins[n]) begin
        if (wanted == 0)
          return 16'(1) << n;
        wanted--;
      end
    return '0;
  endfunction

  function automatic void device(int k, int g, output logic [15:0] high, output logic [15:0] low);
    site_model s;
    logic [31:0] codes;
    logic [15:0] compared;
    logic [15:0] failing;
    bit in_match;
    int address;
    int run_cycle;
    int i;
    s = m.site[k];
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    noise_high[k] = ~noise_high[k] ^ (noise_state[15:0] & 16'h0101);
    noise_low[k] = ~noise_low[k] ^ (noise_state[31:16] & 16'h1010);
    high = noise_high[k];
    low = noise_low[k];
    if (!s.issued_at(g - s.run_latency, codes, in_match, address, run_cycle))
      return;
    compared = compared_pins(codes);
    failing = '0;
    i = (g - s.run_latency) % HISTORY;
    if (in_match) begin
      int instance_index;
      int needed;
      int answer;
      instance_index = s.h_loop[i] - run_match_base[k] - 1;
      needed = instance_index >= 0 && instance_index < match_plan[k].size() ? match_plan[k][instance_index] : match_default[k];
      answer = g - s.run_start;
      if (s.h_pass[i] < needed || answer < match_window_lo[k] || answer >= match_window_hi[k])
        failing = pick_pin(compared, 0);
    end
    else begin
      if (fail_every[k])
        failing = pick_pin(compared, run_cycle);
      if (fail_at.exists((k << 24) | run_cycle))
        failing |= fail_at[(k << 24) | run_cycle] & compared;
    end
    for (int n = 0; n < 16; n++) begin
      logic right_high;
      logic right_low;
      case (codes[2*n +: 2])
        2'd1: begin
          right_high = 1'b0;
          right_low = 1'b1;
        end
        2'd2: begin
          right_high = 1'b1;
          right_low = 1'b0;
        end
        2'd3: begin
          right_high = 1'b0;
          right_low = 1'b0;
        end
        default: begin
          right_high = high[n];
          right_low = low[n];
        end
      endcase
      if (compared[n]) begin
        if (failing[n]) begin
          high[n] = !right_high || (codes[2*n +: 2] == 2'd3 && noise_state[n]);
          low[n] = !right_low && !(codes[2*n +: 2] == 2'd3 && noise_state[n]);
        end
        else begin
          high[n] = right_high;
          low[n] = right_low;
        end
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Core-cycle drive and sample

  function automatic logic [127:0] stream_line(int line);
    logic [127:0] data;
    for (int w = 0; w < 4; w++)
      data[32*w +: 32] = 32'(line) * 32'h01000193 ^ 32'(w) * 32'h9E3779B9 ^ 32'h5bd1e995;
    return data;
  endfunction

  function automatic void drive_core();
    for (int k = 0; k < 4; k++) begin
      logic [15:0] high;
      logic [15:0] low;
      device(k, cycle, high, low);
      fmt_high[k] = high;
      fmt_low[k] = low;
    end
    if (fill_stream_on && fill_queue_line.size() == 0) begin
      fill_queue_line.push_back(fill_stream_first + (fill_stream_next % fill_stream_count) * fill_stream_step);
      fill_queue_data.push_back(stream_line(fill_stream_next));
      fill_stream_next++;
    end
    if (fill_queue_line.size() > 0) begin
      fill_valid = 1'b1;
      fill_address = 11'(fill_queue_line[0]);
      fill_data = fill_queue_data[0];
    end
    else begin
      fill_valid = 1'b0;
      fill_data = {4{noise_state}};
    end
  endfunction

  function automatic void sample_all();
    now = cycle;
    if (!checking)
      return;
    for (int k = 0; k < 4; k++)
      m.site[k].compare_step(cycle, fmt_high[k], fmt_low[k]);
    for (int k = 0; k < 4; k++)
      m.site[k].issue_step(cycle, fmt_drive[k], fmt_enable[k]);
    m.step(cycle);
    check_fill();
    if (cycle % 2 == 1)
      check_axi();
  endfunction

  function automatic void check_fill();
    if (fill_ready !== 1'b0 && fill_ready !== 1'b1) begin
      fail("fill_ready is unknown");
      return;
    end
    if (fill_ready && m.core_held(cycle))
      fail("fill_ready high while the core is in reset or in the first cycle after it");
    if (fill_valid)
      fill_last_offered = cycle;
    if (!fill_ready && !m.core_may_be_held(cycle) && cycle - fill_last_offered > 24 && cycle > m.core_reset_rise + 3)
      fail("fill_ready low with no fill line offered for 24 cycles");
    if (cycle == m.core_reset_rise + 3 && !fill_ready)
      fail("fill_ready still low in the second cycle after the core reset");
    fill_takes = {fill_takes[1:0], fill_valid && fill_ready};
    if (fill_takes == 3'b111)
      fail("fill port took three lines in three cycles");
    if (fill_valid && fill_ready) begin
      int line;
      line = fill_queue_line[0];
      pattern[line] = fill_queue_data[0];
      pattern_known[line] = 1'b1;
      m.fill_taken++;
      fill_taken_total++;
      fill_take_cycle = cycle;
      void'(fill_queue_line.pop_front());
      void'(fill_queue_data.pop_front());
    end
  endfunction

  // AXI handshakes and protocol, just before each axi_clk edge
  function automatic void check_axi();
    bit quiet_window;
    bit held;
    tick_cycle = cycle;
    aw_taken = s_axi_awvalid && s_axi_awready === 1'b1;
    w_taken = s_axi_wvalid && s_axi_wready === 1'b1;
    b_taken = s_axi_bvalid === 1'b1 && s_axi_bready;
    ar_taken = s_axi_arvalid && s_axi_arready === 1'b1;
    r_taken = s_axi_rvalid === 1'b1 && s_axi_rready;

    quiet_window = axi_reset_on || cycle <= axi_reset_rise + 8;
    held = axi_reset_on && cycle >= axi_reset_fall + 5;
    if (held) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail("AXI ready high during the AXI reset");
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("AXI response valid during the AXI reset");
      if (irq !== 1'b0)
        fail("irq high during the AXI reset");
      b_stalled = 1'b0;
      r_stalled = 1'b0;
      return;
    end
    if (quiet_window && axi_reset_on)
      return;

    if (m.core_in_reset(cycle) && (s_axi_awready === 1'b1 || s_axi_arready === 1'b1))
      fail($sformatf("awready %0d, arready %0d while the core is in reset (core reset pin fell in cycle %0d)",
                     s_axi_awready, s_axi_arready, m.core_reset_fall));

    // Valid responses only when owed, held until taken
    if (b_stalled && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_stalled_resp))
      fail("write response dropped or changed before bready");
    if (r_stalled && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_stalled_resp || s_axi_rdata !== r_stalled_data))
      fail("read response dropped or changed before rready");
    if (aw_taken)
      aw_count++;
    if (w_taken)
      w_count++;
    if (ar_taken)
      ar_count++;
    if (s_axi_bvalid === 1'b1 && (aw_count <= b_count || w_count <= b_count))
      fail("write response with no write outstanding");
    if (s_axi_rvalid === 1'b1 && ar_count <= r_count)
      fail("read response with no read outstanding");
    if (s_axi_bvalid !== 1'b0 && s_axi_bvalid !== 1'b1)
      fail("bvalid is unknown");
    if (s_axi_rvalid !== 1'b0 && s_axi_rvalid !== 1'b1)
      fail("rvalid is unknown");
    if (b_taken)
      b_count++;
    if (r_taken)
      r_count++;
    b_stalled = s_axi_bvalid === 1'b1 && !s_axi_bready;
    r_stalled = s_axi_rvalid === 1'b1 && !s_axi_rready;
    b_stalled_resp = s_axi_bresp;
    r_stalled_resp = s_axi_rresp;
    r_stalled_data = s_axi_rdata;

    // Interrupt
    if (irq !== 1'b0 && irq !== 1'b1)
      fail("irq is unknown");
    else if (!quiet_window && m.irq_checkable(cycle) && irq != m.irq_expected())
      fail($sformatf("irq is %0d, expected %0d (IRQ_STATUS %0h, IRQ_ENABLE %0h)", irq, m.irq_expected(), m.irq_status, m.irq_enable));
  endfunction

  // ------------------------------------------------------------------
  // Resets

  task automatic core_reset_pin(input bit level);
    @(drive_point);
    rst_n = level;
    if (level)
      m.core_reset_release(cycle);
    else
      m.core_reset_assert(cycle);
  endtask

  task automatic axi_reset_pin(input bit level, input bit before_edge = 0);
    if (before_edge) begin
      @(sample_point);
      #(sample_lead - 0.3);
    end
    else
      @(drive_point);
    s_axi_aresetn = level;
    if (level) begin
      axi_reset_rise = cycle;
      axi_reset_on = 1'b0;
      if (m.irq_quiet_until < cycle + 8)
        m.irq_quiet_until = cycle + 8;
    end
    else begin
      axi_reset_on = 1'b1;
      axi_reset_fall = cycle;
      axi_abort = 1'b1;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
    end
  endtask

  task automatic power_up();
    repeat (6) @(drive_point);
    checking = 1'b1;
    @(drive_point);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    m.core_reset_release(cycle);
    axi_reset_rise = cycle;
    axi_reset_on = 1'b0;
    repeat (8) @(drive_point);
  endtask

  // ------------------------------------------------------------------
  // AXI master

  function automatic int site_address(int k, int word);
    return 'h1000 * (k + 1) + word * 4;
  endfunction

  function automatic int settle_for_core_reset(int expect_code, int taken, int answered);
    if (m.core_reset_fall >= taken - 2 && m.core_reset_fall <= answered && m.core_reset_fall > 0) begin
      if (answered > m.core_reset_fall + 6)
        return EXPECT_SLVERR;
      return EXPECT_EITHER;
    end
    return expect_code;
  endfunction

  // Order 0 offers address and data together, 1 the address first, 2 the data first
  task automatic axi_write(input int address, input logic [31:0] data, output int response,
                           input logic [3:0] strobe = 4'hF, input int order = 0, input int b_delay = 0);
    int taken_aw;
    int taken_w;
    int taken;
    int answered;
    int expect_code;
    int ticks;
    bit aw_done;
    bit w_done;
    response = -1;
    axi_abort = 1'b0;
    @(axi_drive_point);
    s_axi_awaddr = address[15:0];
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = order != 2;
    s_axi_wvalid = order != 1;
    s_axi_bready = b_delay == 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    taken_aw = 0;
    taken_w = 0;
    ticks = 0;
    expect_code = EXPECT_EITHER;
    while (!(aw_done && w_done)) begin
      @(axi_tick);
      if (s_axi_awvalid && aw_taken) begin
        aw_done = 1'b1;
        taken_aw = tick_cycle;
      end
      if (s_axi_wvalid && w_taken) begin
        w_done = 1'b1;
        taken_w = tick_cycle;
      end
      ticks++;
      if (aw_done && w_done) begin
        taken = taken_aw > taken_w ? taken_aw : taken_w;
        expect_code = m.write_taken(address, data, strobe, taken);
      end
      if (axi_abort)
        return;
      if (ticks > 400) begin
        fail($sformatf("write %04h not taken (awready or wready never came)", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      @(axi_drive_point);
      if (axi_abort)
        return;
      if (aw_done)
        s_axi_awvalid = 1'b0;
      if (w_done)
        s_axi_wvalid = 1'b0;
      if (order == 1 && !w_done && ticks >= 3)
        s_axi_wvalid = 1'b1;
      if (order == 2 && !aw_done && ticks >= 3)
        s_axi_awvalid = 1'b1;
    end
    ticks = 0;
    while (1) begin
      if (ticks >= b_delay)
        s_axi_bready = 1'b1;
      @(axi_tick);
      if (axi_abort)
        return;
      if (b_taken) begin
        response = int'(s_axi_bresp);
        answered = tick_cycle;
        break;
      end
      ticks++;
      if (ticks > 400) begin
        fail($sformatf("no write response to %04h", address));
        return;
      end
      @(axi_drive_point);
      if (axi_abort)
        return;
    end
    @(axi_drive_point);
    s_axi_bready = 1'b1;
    expect_code = settle_for_core_reset(expect_code, taken, answered);
    m.write_answered(address, data, taken, answered, response, expect_code);
  endtask

  task automatic axi_read(input int address, output int response, output logic [31:0] value,
                          input int r_delay = 0, input bit judge = 1);
    int taken;
    int answered;
    int ticks;
    bit beside_write;
    response = -1;
    value = '0;
    axi_abort = 1'b0;
    @(axi_drive_point);
    s_axi_araddr = address[15:0];
    s_axi_arvalid = 1'b1;
    s_axi_rready = r_delay == 0;
    ticks = 0;
    taken = 0;
    while (1) begin
      @(axi_tick);
      if (axi_abort)
        return;
      if (ar_taken) begin
        taken = tick_cycle;
        beside_write = s_axi_awvalid || s_axi_wvalid || aw_count != b_count || w_count != b_count;
        break;
      end
      ticks++;
      if (ticks > 400) begin
        fail($sformatf("read %04h not taken (arready never came)", address));
        s_axi_arvalid = 1'b0;
        return;
      end
      @(axi_drive_point);
      if (axi_abort)
        return;
    end
    @(axi_drive_point);
    s_axi_arvalid = 1'b0;
    if (axi_abort)
      return;
    ticks = 0;
    while (1) begin
      if (ticks >= r_delay)
        s_axi_rready = 1'b1;
      @(axi_tick);
      if (axi_abort)
        return;
      if (r_taken) begin
        response = int'(s_axi_rresp);
        value = s_axi_rdata;
        answered = tick_cycle;
        read_answered = answered;
        break;
      end
      ticks++;
      if (ticks > 400) begin
        fail($sformatf("no read response from %04h", address));
        return;
      end
      @(axi_drive_point);
      if (axi_abort)
        return;
    end
    @(axi_drive_point);
    s_axi_rready = 1'b1;
    if (m.core_reset_fall >= taken - 2 && m.core_reset_fall <= answered && m.core_reset_fall > 0) begin
      if (answered > m.core_reset_fall + 6 && response != RESP_SLVERR)
        fail($sformatf("read %04h in flight at the core reset answered %0d", address, response));
      if (response == RESP_SLVERR && value != 0)
        fail($sformatf("read %04h answered SLVERR with data %08h", address, value));
      return;
    end
    if (judge && r_delay == 0 && !beside_write)
      check_read_latency(address, (answered - taken) / 2);
    if (judge)
      m.check_read(address, taken, answered, response, value);
  endtask

  function automatic void check_read_latency(int address, int latency);
    int lo;
    int hi;
    if (address[1:0] != 0 || address >= 'h5000 || (address < 'h1000 && address > ADDR_RELEASE_COUNT)) begin
      lo = 2;
      hi = 2;
    end
    else if (address < 'h1000) begin
      lo = 5;
      hi = 5;
    end
    else begin
      lo = 6;
      hi = 7;
    end
    if (latency < lo || latency > hi)
      fail($sformatf("read %04h answered %0d axi_clk cycles after its address, expected %0d to %0d", address, latency, lo, hi));
  endfunction

  task automatic write_register(input int address, input logic [31:0] data);
    int response;
    axi_write(address, data, response);
  endtask

  task automatic read_register(input int address, output logic [31:0] value);
    int response;
    axi_read(address, response, value);
  endtask

  task automatic read_expect(input int address, input logic [31:0] expected);
    int response;
    logic [31:0] value;
    axi_read(address, response, value);
    if (response != RESP_OKAY || value != expected)
      fail($sformatf("read %04h gave %08h (response %0d), expected %08h", address, value, response, expected));
  endtask

  task automatic write_expect_response(input int address, input logic [31:0] data, input int expected,
                                       input logic [3:0] strobe = 4'hF);
    int response;
    axi_write(address, data, response, strobe);
    if (response != expected)
      fail($sformatf("write %04h <= %08h answered %0d, expected %0d", address, data, response, expected));
  endtask

  task automatic read_expect_error(input int address);
    int response;
    logic [31:0] value;
    axi_read(address, response, value);
    if (response != RESP_SLVERR || value != 0)
      fail($sformatf("read %04h gave %08h (response %0d), expected SLVERR with 0", address, value, response));
  endtask

  // ------------------------------------------------------------------
  // Programs

  logic [63:0] code [$];
  int open_loops [$];

  function automatic logic [47:0] mix(int seed);
    logic [47:0] pins;
    int unsigned h;
    int drivers;
    int compared;
    pins = '0;
    h = 32'(seed) * 32'h9E3779B1 + 32'h7F4A7C15;
    drivers = 0;
    compared = 0;
    for (int n = 0; n < 16; n++) begin
      int state;
      h = h ^ (h << 13);
      h = h ^ (h >> 17);
      h = h ^ (h << 5);
      state = int'(h % 6);
      pins = set_pin(pins, n, state);
      if (state <= PIN_D1)
        drivers++;
      if (state >= PIN_L)
        compared++;
    end
    if (drivers == 0)
      pins = set_pin(pins, 15, PIN_D1);
    if (compared == 0)
      pins = set_pin(pins, 14, PIN_H);
    return pins;
  endfunction

  // Half the pins drive, half compare, and the halves swap every vector
  function automatic logic [47:0] phase(int i, int variant = 0);
    logic [47:0] pins;
    pins = '0;
    for (int n = 0; n < 16; n++) begin
      bit driving;
      driving = (n < 8) == (i % 2 == 0);
      if (driving)
        pins = set_pin(pins, n, variant[n % 8] ? PIN_D0 : PIN_D1);
      else
        pins = set_pin(pins, n, ((n + i / 2) % 2) != 0 ? PIN_H : PIN_L);
    end
    return pins;
  endfunction

  // A LOOP_LONG gets the span of its body when its LOOP_END is placed. The LOOP_END of a
  // LOOP gets an arbitrary operand, which the sequencer must ignore.
  function automatic void op(logic [47:0] pins, int opcode = OP_NEXT, int operand = 0);
    if (opcode == OP_LOOP || opcode == OP_LOOP_LONG)
      open_loops.push_back(code.size());
    if (opcode == OP_LOOP_END && open_loops.size() > 0) begin
      int first;
      first = open_loops.pop_back();
      if (vector_op(code[first]) == OP_LOOP_LONG)
        code[first] = make_vector(code[first][47:0], OP_LOOP_LONG, code.size() / 2 - first / 2);
      else
        operand = 'hA5A;
    end
    code.push_back(make_vector(pins, opcode, operand));
  endfunction

  function automatic void straight(int count, int seed);
    for (int i = 0; i < count; i++)
      op(mix(seed + i));
  endfunction

  // About a third of the pins masked, with both mask codes
  function automatic logic [47:0] masked(int seed);
    logic [47:0] pins;
    pins = mix(seed);
    for (int n = 0; n < 16; n++)
      if ((seed + n) % 3 == 0)
        pins = set_pin(pins, n, PIN_X + (seed / 3 + n) % 2);
    return pins;
  endfunction

  // Drive port of a vector with no masked pin, as {fmt_drive, fmt_enable}
  function automatic logic [31:0] drive_word(logic [63:0] v);
    logic [15:0] drive;
    logic [15:0] enable;
    drive = '0;
    enable = '0;
    apply_drive(v, drive, enable);
    return {drive, enable};
  endfunction

  // Lines of code from first_line on, plus two lines of halts behind it
  task automatic load_code(input int first_line);
    int lines;
    if (code.size() % 2 == 1)
      op(mix(9000 + code.size()), OP_HALT);
    lines = code.size() / 2;
    for (int i = 0; i < lines; i++) begin
      fill_queue_line.push_back((first_line + i) % LINES);
      fill_queue_data.push_back({code[2*i+1], code[2*i]});
    end
    for (int i = 0; i < 2; i++) begin
      fill_queue_line.push_back((first_line + lines + i) % LINES);
      fill_queue_data.push_back({make_vector(mix(9100 + i), OP_HALT, 0), make_vector(mix(9200 + i), OP_HALT, 0)});
    end
    code.delete();
    open_loops.delete();
    wait_fill_done();
  endtask

  task automatic wait_fill_done();
    int waited;
    waited = 0;
    while (fill_queue_line.size() > 0) begin
      @(sample_point);
      waited++;
      if (waited > 6000) begin
        fail("fill lines not taken");
        fill_queue_line.delete();
        fill_queue_data.delete();
      end
    end
    repeat (4) @(sample_point);
  endtask

  // ------------------------------------------------------------------
  // Site control

  task automatic configure_site(input int k, input int start_address, input int latency);
    write_register(site_address(k, CSR_START_ADDRESS), start_address);
    write_register(site_address(k, CSR_LATENCY), latency);
  endtask

  task automatic start_sites(input int mask);
    for (int k = 0; k < 4; k++)
      if (mask[k]) begin
        run_match_base[k] = m.site[k].match_id;
        write_register(site_address(k, CSR_CONTROL), 1);
      end
  endtask

  // Wait until the sites have issued their last vector, then poll STATUS until stopped
  task automatic wait_stopped(input int mask, input int limit = 20000);
    int waited;
    logic [31:0] value;
    waited = 0;
    for (int k = 0; k < 4; k++)
      if (mask[k]) begin
        while (m.site[k].state == ST_RUNNING || m.site[k].state == ST_STARTING) begin
          @(sample_point);
          waited++;
          if (waited > limit) begin
            fail($sformatf("site %0d still running after %0d cycles", k, limit));
            return;
          end
        end
      end
    for (int k = 0; k < 4; k++)
      if (mask[k]) begin
        int polls;
        polls = 0;
        while (1) begin
          read_register(site_address(k, CSR_STATUS), value);
          if (value[1:0] == ST_STOPPED) begin
            m.site[k].observed_stopped();
            break;
          end
          polls++;
          if (polls > 60) begin
            fail($sformatf("site %0d never reported stopped", k));
            break;
          end
        end
        while (m.site[k].state != ST_STOPPED)
          @(sample_point);
      end
  endtask

  task automatic check_site(input int k, input bit all_pins = 0);
    int words [$];
    words = '{CSR_STATUS, CSR_CYCLE_COUNT, CSR_STALL_COUNT, CSR_FAIL_COUNT, CSR_LOG_COUNT,
              CSR_TIMEOUT_COUNT, CSR_MATCH_COUNT, CSR_START_ADDRESS, CSR_LATENCY};
    foreach (words[i])
      read_expect(site_address(k, words[i]), m.site_register(k, words[i]));
    for (int n = 0; n < 16; n++)
      if (all_pins || m.site[k].pin_fails[n] != 0 || n == 0)
        read_expect(site_address(k, CSR_PIN_FAILS + n), m.site_register(k, CSR_PIN_FAILS + n));
  endtask

  task automatic check_log(input int k, input int first, input int last);
    logic [31:0] value;
    for (int i = first; i <= last && i < m.site[k].log_count; i++) begin
      read_register(site_address(k, CSR_LOG + 2 * i), value);
      read_register(site_address(k, CSR_LOG + 2 * i + 1), value);
    end
  endtask

  function automatic void script_clear();
    for (int k = 0; k < 4; k++) begin
      fail_every[k] = 1'b0;
      match_default[k] = 1;
      match_plan[k].delete();
      match_window_lo[k] = 0;
      match_window_hi[k] = 1 << 30;
    end
    fail_at.delete();
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(sample_point);
  endtask

  task automatic wait_until_waiting(input int k, input int limit = 4000);
    int waited;
    waited = 0;
    while (!(m.site[k].waiting && m.site[k].state == ST_RUNNING)) begin
      @(sample_point);
      waited++;
      if (waited > limit) begin
        fail($sformatf("site %0d never reached its label", k));
        return;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Peak load (test=workload)

  // Peak window for power: from the cycle every site is logging until the
  // first fail log is full, since a full log takes no more writes. The log is
  // written at edge 2 of the compare, two cycles after the bench counts the
  // fail at the port, so both ends are taken two cycles later than seen.
  task automatic watch_peak_window();
    localparam int LOG_DELAY = 2;
    int first_cycle;
    int last_cycle;
    real from_ns;
    int toggles [int];
    bit fill_taken [int];
    logic [3:0] logged [int];
    logic [3:0] fetched [int];
    int line [4];
    int logs [4];
    logic [15:0] drive [4];
    logic [15:0] enable [4];
    int cycles;
    int toggle_sum;
    int fill_sum;
    int fail_sum [4];
    int fetch_sum [4];

    first_cycle = -1;
    last_cycle = -1;
    for (int k = 0; k < 4; k++) begin
      line[k] = -1;
      logs[k] = 0;
      drive[k] = fmt_drive[k];
      enable[k] = fmt_enable[k];
    end

    // Activity of every cycle
    while (last_cycle < 0 || cycle < last_cycle) begin
      @(sample_point);
      toggles[cycle] = 0;
      logged[cycle] = '0;
      for (int k = 0; k < 4; k++) begin
        toggles[cycle] += $countones(fmt_drive[k] ^ drive[k]) + $countones(fmt_enable[k] ^ enable[k]);
        drive[k] = fmt_drive[k];
        enable[k] = fmt_enable[k];
        logged[cycle][k] = m.site[k].log_count > logs[k];
        logs[k] = m.site[k].log_count;
      end
      fill_taken[cycle] = fill_valid && fill_ready === 1'b1;
      fetched[cycle] = lone_line_fetches(cycle, line);

      if (first_cycle < 0 && logs[0] > 0 && logs[1] > 0 && logs[2] > 0 && logs[3] > 0)
        first_cycle = cycle + LOG_DELAY;
      if (last_cycle < 0 && (logs[0] == 256 || logs[1] == 256 || logs[2] == 256 || logs[3] == 256))
        last_cycle = cycle + LOG_DELAY;
      if (cycle == first_cycle)
        from_ns = $realtime;
    end
    $display("FIGURE peak_from_ns %0.1f", from_ns);
    $display("FIGURE peak_to_ns %0.1f", $realtime);

    // Shares over the clock edges of the window. The edge at the end of
    // cycle e takes the fill line offered in e, loads the outputs seen in
    // e+1 and writes the log entry of the fail seen in e-2.
    cycles = last_cycle - first_cycle;
    toggle_sum = 0;
    fill_sum = 0;
    for (int k = 0; k < 4; k++) begin
      fail_sum[k] = 0;
      fetch_sum[k] = 0;
    end
    for (int e = first_cycle; e < last_cycle; e++) begin
      toggle_sum += toggles[e + 1];
      fill_sum += fill_taken[e];
      for (int k = 0; k < 4; k++) begin
        fail_sum[k] += logged[e - LOG_DELAY][k];
        fetch_sum[k] += fetched[e + 1][k];
      end
    end
    $display("FIGURE peak_cycles %0d", cycles);
    $display("FIGURE peak_fetch_pct %0.1f", 100.0 * (fetch_sum[0] + fetch_sum[1] + fetch_sum[2] + fetch_sum[3]) / (4.0 * cycles));
    $display("FIGURE peak_toggle_pct %0.1f", 100.0 * toggle_sum / (128.0 * cycles));
    $display("FIGURE peak_fail_pct %0.1f", 100.0 * (fail_sum[0] + fail_sum[1] + fail_sum[2] + fail_sum[3]) / (4.0 * cycles));
    $display("FIGURE peak_fill_pct %0.1f", 100.0 * fill_sum / cycles);

    // Each share against what the design allows
    if (cycles < 255)
      fail($sformatf("peak window of %0d cycles, expected the 255 of a fail log filled at one entry a cycle", cycles));
    for (int k = 0; k < 4; k++) begin
      if (fetch_sum[k] < cycles / 2)
        fail($sformatf("peak window: site %0d fetched a line of its own bank in %0d of %0d cycles, expected one in two",
                       k, fetch_sum[k], cycles));
      if (fail_sum[k] < cycles)
        fail($sformatf("peak window: site %0d logged a fail in %0d of %0d cycles", k, fail_sum[k], cycles));
    end
    if (toggle_sum < 128 * cycles)
      fail($sformatf("peak window: %0d formatter output toggles in %0d cycles, expected all 128 in each", toggle_sum, cycles));
    if (fill_sum < 2 * cycles / 3)
      fail($sformatf("peak window: %0d fill lines taken in %0d cycles, expected two in three", fill_sum, cycles));
  endtask

  // Sites that move onto a new line in cycle g, each onto a line that no other
  // site is on, in a bank that no other site moves into in that cycle. The
  // ring asks for one line for each line that issue leaves, so these are the
  // cycles and banks of the sites' fetches, a fixed number of cycles earlier.
  function automatic logic [3:0] lone_line_fetches(int g, inout int line [4]);
    int current [4];
    int entered [4];
    logic [3:0] alone;
    for (int k = 0; k < 4; k++) begin
      logic [31:0] codes;
      bit in_match;
      int address;
      int run_cycle;
      current[k] = -1 - k;
      entered[k] = -1;
      if (m.site[k].issued_at(g, codes, in_match, address, run_cycle)) begin
        current[k] = (address >> 1) & (LINES - 1);
        if (current[k] != line[k])
          entered[k] = current[k] % 4;
      end
      line[k] = current[k];
    end
    for (int k = 0; k < 4; k++) begin
      alone[k] = entered[k] >= 0;
      for (int j = 0; j < 4; j++)
        if (j != k && (current[j] == current[k] || entered[j] == entered[k]))
          alone[k] = 1'b0;
    end
    return alone;
  endfunction

  // Fill lines of the workload go to banks 0 and 1 only. While the sites
  // stream, they read banks 0 and 2 or banks 1 and 3 in each cycle, and the
  // pair changes every second cycle, so one of banks 0 and 1 is always free.
  // This order of eight lines is the order in which a queue that writes two
  // lines in three cycles finds the free one, and a line that waits brings
  // the queue onto that rhythm within a few lines.
  task automatic feed_peak_fill();
    int bank_order [8];
    int count;
    bit started;
    bit busy;
    bank_order = '{0, 0, 1, 0, 1, 1, 0, 1};
    count = 0;
    started = 1'b0;
    busy = 1'b1;
    while (!started || busy) begin
      if (fill_queue_line.size() == 0) begin
        fill_queue_line.push_back(1024 + 4 * (count % 256) + bank_order[count % 8]);
        fill_queue_data.push_back(stream_line(count));
        count++;
      end
      @(sample_point);
      busy = 1'b0;
      for (int k = 0; k < 4; k++)
        busy |= m.site[k].state != ST_STOPPED;
      started |= busy;
    end
  endtask

  // Every site runs its own copy. After the start label a site holds a
  // drive-only vector for the difference between its latency and the
  // longest, so that the four logs take their first fail in one cycle, and
  // streams drive-only lines until the fill has settled into its rhythm.
  // Latencies of alternating parity then put sites 0 and 2 onto new lines in
  // the cycles between those of sites 1 and 3. The peak loop spans 8 lines,
  // so each site's fetches walk the banks in order across the loop-back.
  function automatic void workload_program(int hold, int iterations);
    localparam int PEAK_PASSES = 21;

    // Start label, hold and settling lines
    op(all_pins(PIN_D1), OP_REJOIN);
    op(all_pins(PIN_D0), OP_REPEAT, hold);
    for (int i = 0; i < 24; i++)
      op(all_pins(i % 2 == 0 ? PIN_D1 : PIN_D0));

    // Peak loop
    op(phase(0), OP_LOOP_LONG);
    for (int i = 1; i < 15; i++)
      op(phase(i));
    op(phase(15), OP_LOOP_END, PEAK_PASSES - 1);

    // Match loops and a rejoin label in a streaming loop
    op(phase(2), OP_LOOP_LONG);
    op(phase(3));
    op(phase(4));
    op(phase(5), OP_MATCH_WAIT, 127);
    op(phase(6, 1));
    op(phase(7));
    op(phase(8), OP_LOOP_LONG);
    for (int i = 9; i < 47; i++)
      op(phase(i));
    op(phase(47), OP_LOOP_END, 1);
    op(phase(48));
    op(phase(49));
    op(phase(50), OP_MATCH, 63);
    op(phase(51));
    op(phase(52));
    op(phase(53), OP_MATCH_END);
    op(phase(54, 2));
    op(phase(55));
    op(phase(56), OP_REJOIN);
    op(phase(57));
    op(phase(58));
    op(phase(59), OP_LOOP_END, iterations - 1);
    op(phase(60), OP_HALT);
    op(phase(61));
  endfunction

  task automatic test_workload();
    localparam int ITERATIONS = 14;
    int base [4];
    int latency [4];
    logic [31:0] value;
    int stalls_scoreboard;

    // Bases in banks 0, 1, 3 and 0 keep the sites that move onto new lines
    // in the same cycle two banks apart, and those of the next cycle on the
    // other two banks.
    base = '{0, 65, 131, 192};
    latency = '{3, 6, 9, 12};
    for (int k = 0; k < 4; k++) begin
      workload_program(latency[3] - latency[k], ITERATIONS);
      load_code(base[k]);
    end

    // Every compared pin fails outside match loops. Site k leaves each match
    // loop 8k + 2 * (base mod 4) cycles after site 0, so after the peak loop
    // the four sites run on lines of one bank and their requests conflict.
    for (int k = 0; k < 4; k++) begin
      configure_site(k, 2 * base[k], latency[k]);
      for (int run_cycle = 0; run_cycle < 8000; run_cycle++)
        fail_at[(k << 24) | run_cycle] = '1;
      for (int pass = 0; pass < ITERATIONS; pass++) begin
        match_plan[k].push_back(16 + 8 * k + 2 * (base[k] % 4) - latency[k]);
        match_plan[k].push_back(2);
      end
    end

    fork
      feed_peak_fill();
      watch_peak_window();
      begin
        start_sites('hF);
        wait_stopped('hF);
      end
    join
    wait_fill_done();
    wait_cycles(30);

    stalls_scoreboard = 0;
    for (int k = 0; k < 4; k++) begin
      read_register(site_address(k, CSR_STALL_COUNT), value);
      stall_register_sum += int'(value);
      stalls_scoreboard += m.site[k].stalls_seen;
      check_site(k, k == 0);
      check_log(k, 0, 3);
      check_log(k, 254, 255);
    end
    read_expect(ADDR_FILL_COUNT, m.fill_taken);
    read_expect(ADDR_RELEASE_COUNT, m.release_count);
    if (m.release_count != ITERATIONS + 1)
      fail($sformatf("%0d rejoin releases counted by the model, expected %0d", m.release_count, ITERATIONS + 1));
    for (int k = 0; k < 4; k++)
      if (m.site[k].log_count != 256 || !m.site[k].overflow)
        fail($sformatf("site %0d: the fail log did not fill and overflow", k));
    if (stall_register_sum != stalls_scoreboard)
      fail($sformatf("STALL_COUNT registers add up to %0d, the scoreboard saw %0d", stall_register_sum, stalls_scoreboard));
    if (m.groups_measured != ITERATIONS + 1)
      fail($sformatf("%0d rejoin releases measured, expected %0d", m.groups_measured, ITERATIONS + 1));
    if (m.exit_cycles_max() < 0)
      fail("no loop exit measured");

    $display("FIGURE stall_cycles %0d", stall_register_sum);
    $display("FIGURE loop_exit_cycles %0d", m.exit_cycles_max());
    $display("FIGURE rejoin_spread_cycles %0d", m.spread_max);
    $display("workload: %0d cycles, %0d fill lines, %0d loop exits measured", cycle, fill_taken_total,
             m.site[0].exit_measured.size() + m.site[1].exit_measured.size() + m.site[2].exit_measured.size() + m.site[3].exit_measured.size());
  endtask

  // ------------------------------------------------------------------
  // Counted loops, loops around match loops, REPEAT, bank 0 loops with fill (test=loops)

  task automatic test_loops();
    int base [4];

    // Four copies, 64 lines apart, so that lockstep sites conflict on every bank
    for (int k = 0; k < 4; k++) begin
      base[k] = 64 * k;
      op(mix(100 * k), OP_REJOIN);
      op(mix(100 * k + 1));

      // 20-line streaming loop, 4 passes
      op(mix(100 * k + 2), OP_LOOP_LONG);
      straight(38, 1000 * k + 10);
      op(mix(100 * k + 3), OP_LOOP_END, 3);

      // streaming loop of 9 lines around a three-line match loop
      op(mix(100 * k + 4), OP_LOOP_LONG);
      op(mix(100 * k + 5));
      op(mix(100 * k + 6), OP_MATCH, 20);
      straight(4, 1000 * k + 60);
      op(mix(100 * k + 7), OP_MATCH_END);
      straight(9, 1000 * k + 70);
      op(mix(100 * k + 8), OP_LOOP_END, 2);

      // resident loop of 6 lines around one of 4 lines around a match wait
      op(mix(100 * k + 9), OP_LOOP, 1);
      op(mix(100 * k + 10));
      op(mix(100 * k + 11), OP_LOOP, 2);
      op(mix(100 * k + 12), OP_MATCH_WAIT, 30);
      straight(4, 1000 * k + 90);
      op(mix(100 * k + 13), OP_LOOP_END);
      op(mix(100 * k + 14));
      op(mix(100 * k + 15), OP_LOOP_END);

      // repeats
      op(mix(100 * k + 16), OP_REPEAT, 0);
      op(mix(100 * k + 17), OP_REPEAT, 5);
      straight(3, 1000 * k + 110);
      op(mix(100 * k + 18), OP_REPEAT, 2);
      straight(14, 1000 * k + 120);
      op(mix(100 * k + 19), OP_HALT);
      load_code(base[k]);
    end

    for (int k = 0; k < 4; k++) begin
      configure_site(k, 2 * base[k], 2 + k);
      match_plan[k] = '{1, 2, 3, 4, 1, 2, 3, 1, 2};
      match_default[k] = 2;
      fail_at[(k << 24) | (60 + k)] = 16'hFFFF;
    end
    fill_stream_first = 1025;
    fill_stream_count = 100;
    fill_stream_step = 4;
    fill_stream_on = 1'b1;
    start_sites('hF);
    wait_stopped('hF);
    fill_stream_on = 1'b0;
    wait_fill_done();
    for (int k = 0; k < 4; k++)
      check_site(k);

    // Zero counts, loops nested with their ends in adjacent lines, repeats inside loops
    script_clear();
    for (int k = 0; k < 4; k++) begin
      op(mix(199 + k), OP_REPEAT, 40);
      op(mix(198 + k));
      op(mix(200 + k), OP_LOOP_LONG);
      straight(12, 2000 + 50 * k);
      op(mix(201 + k), OP_LOOP_END, 0);
      op(mix(202 + k), OP_LOOP, 0);
      op(mix(203 + k), OP_REPEAT, 1);
      op(mix(204 + k), OP_REPEAT, 0);
      op(mix(205 + k), OP_LOOP_END);
      op(mix(206 + k), OP_LOOP_LONG);
      op(mix(207 + k));
      op(mix(208 + k), OP_LOOP, 1);
      op(mix(209 + k), OP_REPEAT, 2);
      op(mix(210 + k));
      op(mix(211 + k), OP_LOOP_END);
      straight(6, 2020 + 50 * k);
      op(mix(212 + k), OP_LOOP, 2);
      op(mix(213 + k));
      op(mix(214 + k), OP_MATCH_WAIT, 30);
      op(mix(215 + k));
      op(mix(216 + k), OP_LOOP_END);
      op(mix(217 + k));
      op(mix(218 + k));
      op(mix(219 + k), OP_LOOP_END, 2);
      op(mix(220 + k), OP_LOOP_LONG);
      op(mix(221 + k));
      op(mix(222 + k), OP_LOOP_LONG);
      straight(14, 2030 + 50 * k);
      op(mix(223 + k), OP_LOOP_END, 1);
      op(mix(224 + k), OP_LOOP_END, 1);
      op(mix(225 + k), OP_REPEAT, 3);
      op(mix(228 + k), OP_LOOP, 4);
      op(mix(229 + k), OP_LOOP_END);
      op(mix(230 + k), OP_MATCH, 7);
      op(mix(231 + k), OP_MATCH_END);

      // nested loops that start at vector 1 of their lines
      op(mix(232 + k));
      op(mix(233 + k), OP_LOOP_LONG);
      op(mix(234 + k));
      op(mix(235 + k), OP_LOOP, 2);
      straight(4, 2040 + 50 * k);
      op(mix(236 + k), OP_LOOP_END);
      straight(7, 2045 + 50 * k);
      op(mix(237 + k), OP_LOOP_END, 1);
      op(mix(226 + k), OP_HALT);
      load_code(64 * k);
      configure_site(k, 128 * k, 3 + 2 * k);
      match_plan[k] = '{1, 2, 3, 1, 30, 2, 1, 40, 1, 3};
    end
    start_sites('hF);
    wait_stopped('hF);
    for (int k = 0; k < 4; k++)
      check_site(k);

    // One-line loops at lines 0, 4, 8 and 12 (bank 0), with fill writes to bank 0
    script_clear();
    for (int k = 0; k < 4; k++) begin
      op(mix(300 + k), OP_LOOP, 300);
      op(mix(310 + k), OP_LOOP_END);
      op(mix(340 + k));
      op(mix(350 + k));
      op(mix(360 + k), OP_HALT);
      op(mix(370 + k));
      load_code(4 * k);
      configure_site(k, 8 * k, 4);
    end
    start_sites('hF);
    wait_cycles(60);
    for (int i = 0; i < 48; i++) begin
      fill_queue_line.push_back(512 + 4 * i);
      fill_queue_data.push_back(stream_line(7000 + i));
    end
    wait_fill_done();
    if (m.site[0].state != ST_RUNNING || m.site[3].state != ST_RUNNING)
      fail("the bank 0 fill finished only after the loops");
    wait_stopped('hF);
    for (int k = 0; k < 4; k++)
      check_site(k);
    read_expect(ADDR_FILL_COUNT, m.fill_taken);
  endtask

  // ------------------------------------------------------------------
  // Worst-case match exits, exits with requests in flight, exit count (test=exit)

  task automatic exit_program(input int k, input int lines_to_loop_end);
    op(mix(400 + k), OP_REJOIN);
    op(mix(401 + k));
    op(mix(402 + k), OP_LOOP_LONG);
    op(mix(403 + k));
    straight(2, 410);

    // six-line match loop whose last vector is vector 0 of its line
    op(mix(404 + k), OP_MATCH, 15);
    straight(9, 420);
    op(mix(405 + k), OP_MATCH_END);
    straight(2 * lines_to_loop_end - 1, 440);
    op(mix(406 + k), OP_LOOP_END, 1);

    // one-vector match loop with the lines behind it still in flight
    op(mix(407 + k), OP_MATCH_WAIT, 15);
    straight(7, 460);
    op(mix(408 + k), OP_LOOP_LONG);
    straight(12, 470);
    op(mix(409 + k), OP_LOOP_END, 2);
    straight(6, 490);
    op(mix(410 + k), OP_HALT);
  endtask

  // Four sites in lockstep, 64 lines apart so that every request conflicts, fill writing the same bank
  task automatic run_exit_programs(input int lines_to_loop_end);
    for (int k = 0; k < 4; k++) begin
      exit_program(k, lines_to_loop_end);
      load_code(64 * k);
      configure_site(k, 128 * k, 2);
      match_plan[k] = '{1, 3, 1};
    end
    fill_stream_first = 1025;
    fill_stream_count = 200;
    fill_stream_step = 4;
    fill_stream_on = 1'b1;
    start_sites('hF);
    wait_stopped('hF);
    fill_stream_on = 1'b0;
    wait_fill_done();
    for (int k = 0; k < 4; k++) begin
      check_site(k);
      if (m.site[k].exit_measured.size() != 3)
        fail($sformatf("site %0d: %0d loop exits measured, expected 3", k, m.site[k].exit_measured.size()));
      for (int i = 0; i < m.site[k].exit_measured.size(); i++)
        if (m.site[k].exit_measured[i] != EXIT_DELAY)
          fail($sformatf("site %0d: loop exit count %0d", k, m.site[k].exit_measured[i]));
    end
  endtask

  // A streaming loop whose end lies 7 to 9 lines after a six-line match loop (test=exit_refill).
  // Its end line is then just outside a buffer of 12 to 14 lines when the match loop exits.
  task automatic test_exit_refill();
    for (int lines = 7; lines <= 9; lines++) begin
      for (int k = 0; k < 4; k++)
        m.site[k].exit_measured.delete();
      run_exit_programs(lines);
    end
  endtask

  task automatic test_exit();
    run_exit_programs(15);

    // At latency 20 the vector before the loop expects pin 0 low and gets it, and the
    // loop waits for pin 0 high, which the device gives for two cycles only
    script_clear();
    op(mix(500));
    straight(5, 501);
    op(set_pin(mix(510), 0, PIN_L));
    op(set_pin(mix(511), 0, PIN_H), OP_MATCH_WAIT, 200);
    for (int i = 0; i < 24; i++)
      op(set_pin(mix(520 + i), 0, PIN_L));
    // timeouts of a one-vector loop and a two-line loop that never match
    op(set_pin(mix(560), 0, PIN_H), OP_MATCH_WAIT, 9);
    for (int i = 0; i < 23; i++)
      op(set_pin(mix(570 + i), 0, PIN_L));
    op(set_pin(mix(600), 0, PIN_H), OP_MATCH, 2);
    op(set_pin(mix(601), 0, PIN_H));
    op(set_pin(mix(602), 0, PIN_H));
    op(set_pin(mix(603), 0, PIN_H), OP_MATCH_END);
    for (int i = 0; i < 30; i++)
      op(set_pin(mix(610 + i), 0, PIN_L));
    op(mix(650), OP_HALT);
    load_code(600);
    for (int k = 0; k < 4; k++) begin
      configure_site(k, 1200, 20);
      match_default[k] = 1;
      match_window_lo[k] = 60 + 3 * k;
      match_window_hi[k] = 62 + 3 * k;
    end
    start_sites('hF);
    wait_stopped('hF);
    for (int k = 0; k < 4; k++) begin
      check_site(k);
      if (m.site[k].match_count != 1 || m.site[k].timeout_count != 2 || m.site[k].fail_count != 0)
        fail($sformatf("site %0d: %0d matches, %0d timeouts, %0d fails in the latency-20 run",
                       k, m.site[k].match_count, m.site[k].timeout_count, m.site[k].fail_count));
    end
  endtask

  // ------------------------------------------------------------------
  // Disabled sites, halts around a label, disable while waiting (test=rejoin)

  task automatic test_rejoin();
    logic [31:0] value;

    // Rejoin with site 2 disabled
    op(mix(700), OP_REJOIN);
    op(mix(701));
    op(mix(702), OP_MATCH_WAIT, 100);
    straight(7, 703);
    op(mix(710), OP_REJOIN);
    straight(5, 711);
    op(mix(720), OP_MATCH_WAIT, 100);
    straight(5, 721);
    op(mix(730), OP_REJOIN);
    straight(3, 731);
    op(mix(740), OP_HALT);
    load_code(100);
    for (int k = 0; k < 4; k++) begin
      configure_site(k, 200, 3 + k);
      match_plan[k] = '{1 + 5 * k, 1 + 7 * (3 - k)};
    end
    write_register(ADDR_SITE_ENABLE, 'hB);
    start_sites('hF);
    wait_stopped('hF);
    write_register(ADDR_SITE_ENABLE, 'hF);

    // Site 0 halts before the label while sites 1 to 3 wait at it
    script_clear();
    op(mix(800), OP_REJOIN);
    straight(19, 801);
    op(mix(820), OP_HALT);
    load_code(140);
    op(mix(830), OP_REJOIN);
    straight(5, 831);
    op(mix(840), OP_REJOIN);
    straight(4, 841);
    op(mix(850), OP_HALT);
    load_code(160);
    configure_site(0, 280, 4);
    for (int k = 1; k < 4; k++)
      configure_site(k, 320, 4);
    start_sites('hF);
    wait_stopped('hF);

    // The same with site 3 slow, so sites 1 and 2 wait for it after site 0 has halted
    op(mix(860), OP_REJOIN);
    op(mix(861), OP_MATCH_WAIT, 200);
    straight(4, 862);
    op(mix(870), OP_REJOIN);
    straight(4, 871);
    op(mix(880), OP_HALT);
    load_code(180);
    configure_site(3, 360, 4);
    match_plan[3] = '{60};
    start_sites('hF);
    wait_stopped('hF);

    // Site 0 halts in the cycle site 3 arrives at the label (and one cycle either side)
    script_clear();
    for (int delta = -1; delta <= 1; delta++) begin
      op(mix(900), OP_REJOIN);
      straight(11 + delta, 901);
      op(mix(920), OP_HALT);
      load_code(200);
      op(mix(930), OP_REJOIN);
      straight(7, 931);
      op(mix(940), OP_REJOIN);
      straight(4, 941);
      op(mix(950), OP_HALT);
      load_code(220);
      op(mix(960), OP_REJOIN);
      straight(11, 961);
      op(mix(970), OP_REJOIN);
      straight(4, 971);
      op(mix(980), OP_HALT);
      load_code(240);
      configure_site(0, 400, 5);
      configure_site(1, 440, 5);
      configure_site(2, 440, 5);
      configure_site(3, 480, 5);
      start_sites('hF);
      wait_stopped('hF);
    end

    // Site 0 disabled while it waits, enabled again, joins at the next label
    op(mix(1000), OP_REJOIN);
    straight(3, 1001);
    op(mix(1010), OP_REJOIN);
    op(mix(1011), OP_REPEAT, 150);
    straight(4, 1012);
    op(mix(1020), OP_REJOIN);
    straight(3, 1021);
    op(mix(1030), OP_HALT);
    load_code(260);
    op(mix(1040), OP_REJOIN);
    op(mix(1041), OP_MATCH_WAIT, 1000);
    straight(2, 1042);
    op(mix(1010), OP_REJOIN);
    op(mix(1011), OP_REPEAT, 150);
    straight(4, 1012);
    op(mix(1020), OP_REJOIN);
    straight(3, 1021);
    op(mix(1030), OP_HALT);
    load_code(280);
    for (int k = 0; k < 3; k++)
      configure_site(k, 520, 3);
    configure_site(3, 560, 3);
    match_plan[3] = '{360};
    start_sites('hF);
    wait_until_waiting(0);
    wait_until_waiting(1);
    wait_cycles(12);
    write_register(ADDR_SITE_ENABLE, 'hE);
    while (m.site[0].waiting)
      @(sample_point);
    wait_cycles(10);
    read_register(ADDR_SITE_STATE, value);
    write_register(ADDR_SITE_ENABLE, 'hF);
    wait_stopped('hF);
  endtask

  // ------------------------------------------------------------------
  // Core reset alone in mid-traffic (test=reset_core)

  task automatic long_program(input int seed);
    op(mix(seed), OP_REJOIN);
    op(mix(seed + 1));
    op(mix(seed + 2), OP_LOOP_LONG);
    straight(16, seed + 10);
    op(mix(seed + 3), OP_LOOP_END, 30);
    op(mix(seed + 4), OP_HALT);
  endtask

  task automatic test_reset_core();
    int response;
    logic [31:0] value;

    long_program(1100);
    load_code(64);
    op(mix(1150), OP_REJOIN);
    op(mix(1151));
    op(mix(1152), OP_MATCH_WAIT, 1000);
    straight(8, 1153);
    op(mix(1170), OP_HALT);
    load_code(96);
    for (int k = 0; k < 3; k++)
      configure_site(k, 128, 5 + k);
    configure_site(3, 192, 8);
    match_plan[3] = '{500};
    fail_every[1] = 1'b1;
    start_sites('hF);
    wait_cycles(120);

    // A read in flight when the core reset comes, fill offered throughout
    fill_stream_first = 1500;
    fill_stream_count = 32;
    fill_stream_step = 1;
    fill_stream_on = 1'b1;
    fork
      axi_read(site_address(1, CSR_CYCLE_COUNT), response, value);
      begin
        @(axi_tick);
        while (!ar_taken)
          @(axi_tick);
        wait_cycles(3);
        core_reset_pin(1'b0);
      end
    join
    wait_cycles(12);

    // A read offered during the reset is taken after it
    fork
      read_expect(ADDR_ID, ID_VALUE);
      begin
        wait_cycles(20);
        core_reset_pin(1'b1);
      end
    join
    fill_stream_on = 1'b0;
    wait_fill_done();

    // Registers are back at their reset values
    read_expect(ADDR_SITE_ENABLE, 'hF);
    read_register(ADDR_FILL_COUNT, value);
    read_expect(site_address(0, CSR_LATENCY), 2);
    read_expect(site_address(2, CSR_START_ADDRESS), 0);
    read_expect(site_address(1, CSR_STATUS), 0);
    read_expect(site_address(1, CSR_FAIL_COUNT), 0);

    // Address taken, core reset, then the data, which gets SLVERR without a hang
    fork
      begin
        axi_write(site_address(0, CSR_START_ADDRESS), 128, response, 4'hF, 1);
        if (response != RESP_SLVERR)
          fail($sformatf("write whose data came during the core reset answered %0d", response));
      end
      begin
        @(axi_tick);
        while (!aw_taken)
          @(axi_tick);
        core_reset_pin(1'b0);
      end
    join
    wait_cycles(10);

    // An access in the first cycle after the reset ends
    fork
      core_reset_pin(1'b1);
      read_expect(ADDR_ID, ID_VALUE);
    join
    read_expect(site_address(0, CSR_START_ADDRESS), 0);

    // The pattern memory kept its contents, so the same programs run again
    for (int k = 0; k < 3; k++)
      configure_site(k, 128, 2 + k);
    configure_site(3, 192, 5);
    match_plan[3] = '{3};
    start_sites('hF);
    wait_cycles(200);
    write_register(site_address(0, CSR_CONTROL), 2);
    write_register(site_address(1, CSR_CONTROL), 3);
    wait_stopped('hF);
    for (int k = 0; k < 4; k++)
      check_site(k);

    // With the synchronizers bypassed (scan_mode), the pin stops the running sites and
    // the fill port before the next clock edge. The release goes through the synchronizers.
    start_sites('hF);
    wait_cycles(150);
    @(drive_point);
    scan_mode = 1'b1;
    @(sample_point);
    if (fmt_enable[0] == 0 || fill_ready !== 1'b1)
      fail($sformatf("before the scan_mode reset: site 0 enable %04h, fill_ready %b", fmt_enable[0], fill_ready));
    @(drive_point);
    rst_n = 1'b0;
    m.core_reset_assert(cycle, 1'b1);
    @(sample_point);
    for (int k = 0; k < 4; k++)
      if (fmt_drive[k] !== '0 || fmt_enable[k] !== '0)
        fail($sformatf("site %0d still drives in the cycle of the scan_mode reset", k));
    if (fill_ready !== 1'b0)
      fail("fill_ready still high in the cycle of the scan_mode reset");
    wait_cycles(4);
    @(drive_point);
    scan_mode = 1'b0;
    wait_cycles(4);
    core_reset_pin(1'b1);
    wait_cycles(12);
    for (int k = 0; k < 4; k++)
      check_site(k);
  endtask

  // ------------------------------------------------------------------
  // AXI reset alone in mid-traffic (test=reset_axi)

  task automatic test_reset_axi();
    int response;
    logic [31:0] value;

    long_program(1200);
    load_code(64);
    op(mix(1300), OP_REJOIN);
    straight(20, 1301);
    op(mix(1330), OP_HALT);
    load_code(32);
    for (int k = 1; k < 4; k++)
      configure_site(k, 128, 4 + k);
    configure_site(0, 64, 3);
    write_register(ADDR_SITE_ENABLE, 'hE);
    write_register(ADDR_IRQ_ENABLE, 'h1);
    start_sites('hF);
    wait_stopped('h1);
    wait_cycles(20);
    if (!irq)
      fail("irq low after site 0 stopped");

    // A read in flight at the AXI reset gets no answer, and the sites run on
    fork
      begin
        axi_read(site_address(2, CSR_CYCLE_COUNT), response, value);
        if (response != -1)
          fail("a read was answered across the AXI reset");
      end
      begin
        @(axi_tick);
        while (!ar_taken)
          @(axi_tick);
        wait_cycles(2);
        axi_reset_pin(1'b0);
      end
    join
    wait_cycles(16);

    // An access in the first cycle after the reset ends
    fork
      axi_reset_pin(1'b1);
      read_expect(ADDR_ID, ID_VALUE);
    join
    read_expect(ADDR_IRQ_ENABLE, 'h1);
    read_expect(ADDR_SITE_ENABLE, 'hE);
    read_expect(ADDR_IRQ_STATUS, 'h1);
    wait_cycles(10);

    // STOP to a running site pending at the AXI reset, reset just before a clk edge
    for (int delay = 0; delay < 6; delay++) begin
      fork
        axi_write(site_address(3, CSR_CONTROL), 3, response);
        begin
          @(axi_tick);
          while (!(aw_taken || w_taken))
            @(axi_tick);
          repeat (delay) @(axi_tick);
          axi_reset_pin(1'b0, delay % 2 == 0);
        end
      join
      m.site[3].stop_optional = 1'b1;
      if (m.site[3].stop_pending)
        m.site[3].stop_request_hi = cycle + 12;
      wait_cycles(12);
      axi_reset_pin(1'b1, delay % 2 == 1);
      for (int k = 0; k < 4; k++) begin
        read_expect(site_address(k, CSR_START_ADDRESS), k == 0 ? 64 : 128);
        read_expect(site_address(k, CSR_LATENCY), k == 0 ? 3 : 4 + k);
      end
      read_expect(ADDR_SITE_ENABLE, 'hE);
      read_expect(ADDR_IRQ_ENABLE, 'h1);
      wait_cycles(14);
      if (m.site[3].state != ST_RUNNING) begin
        wait_stopped('h8);
        start_sites('h8);
        wait_cycles(30);
      end
    end

    // A LATENCY write to a stopped site at the AXI reset is done or dropped, and nothing else changes
    fork
      axi_write(site_address(0, CSR_LATENCY), 77, response);
      begin
        @(axi_tick);
        while (!w_taken)
          @(axi_tick);
        axi_reset_pin(1'b0, 1'b1);
      end
    join
    wait_cycles(10);
    axi_reset_pin(1'b1);
    axi_read(site_address(0, CSR_LATENCY), response, value, 0, 0);
    if (response != RESP_OKAY || (value != 3 && value != 77))
      fail($sformatf("LATENCY of site 0 is %0d after the AXI reset", value));
    m.site[0].latency = int'(value);
    read_expect(site_address(0, CSR_START_ADDRESS), 64);
    write_register(site_address(1, CSR_CONTROL), 2);
    write_register(site_address(2, CSR_CONTROL), 2);
    write_register(site_address(3, CSR_CONTROL), 2);
    wait_stopped('hE);
    for (int k = 1; k < 4; k++)
      check_site(k);
  endtask

  // ------------------------------------------------------------------
  // Register map, refusals, AXI orderings, interrupt (test=registers)

  task automatic test_registers();
    int response;
    logic [31:0] value;
    int unmapped [$];

    // Top registers and the map
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_SITE_ENABLE, 'hF);
    read_expect(ADDR_IRQ_ENABLE, 0);
    read_expect(ADDR_IRQ_STATUS, 0);
    read_expect(ADDR_SITE_STATE, 0);
    read_expect(ADDR_FILL_COUNT, 0);
    read_expect(ADDR_RELEASE_COUNT, 0);
    write_register(ADDR_SITE_ENABLE, 'h5);
    read_expect(ADDR_SITE_ENABLE, 'h5);
    write_register(ADDR_SITE_ENABLE, 'hA);
    read_expect(ADDR_SITE_ENABLE, 'hA);
    write_register(ADDR_IRQ_ENABLE, 'h9);
    read_expect(ADDR_IRQ_ENABLE, 'h9);
    unmapped = '{'h01C, 'h020, 'h0FFC, 'h5000, 'h8000, 'hFFFC, 'h1028, 'h103C, 'h1080, 'h10A0, 'h17FC, 'h2002, 'h0001, 'h4FFF};
    foreach (unmapped[i]) begin
      read_expect_error(unmapped[i]);
      write_expect_response(unmapped[i], 'h1234, RESP_SLVERR);
    end
    write_expect_response(ADDR_ID, 'h3, RESP_SLVERR);
    write_expect_response(ADDR_SITE_STATE, 'h3, RESP_SLVERR);
    write_expect_response(ADDR_FILL_COUNT, 'h3, RESP_OKAY);
    write_expect_response(ADDR_RELEASE_COUNT, 'h3, RESP_OKAY);
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_FILL_COUNT, 0);
    write_expect_response(ADDR_SITE_ENABLE, 'h3, RESP_SLVERR, 4'h1);
    write_expect_response(ADDR_SITE_ENABLE, 'h3, RESP_SLVERR, 4'h7);
    read_expect(ADDR_SITE_ENABLE, 'hA);

    // Site registers while stopped
    for (int k = 0; k < 4; k++) begin
      read_expect(site_address(k, CSR_CONTROL), 0);
      write_expect_response(site_address(k, CSR_START_ADDRESS), 100 + 7 * k, RESP_OKAY);
      read_expect(site_address(k, CSR_START_ADDRESS), 100 + 7 * k);
      write_expect_response(site_address(k, CSR_LATENCY), 255 - k, RESP_OKAY);
      read_expect(site_address(k, CSR_LATENCY), 255 - k);
    end
    write_expect_response(site_address(1, CSR_LATENCY), 1, RESP_SLVERR);
    write_expect_response(site_address(1, CSR_LATENCY), 0, RESP_SLVERR);
    write_expect_response(site_address(1, CSR_LATENCY), 256, RESP_SLVERR);
    write_expect_response(site_address(2, CSR_LATENCY), 2, RESP_OKAY);
    read_expect(site_address(1, CSR_LATENCY), 254);
    write_expect_response(site_address(0, CSR_STATUS), 1, RESP_SLVERR);
    write_expect_response(site_address(0, CSR_CYCLE_COUNT), 1, RESP_SLVERR);
    write_expect_response(site_address(0, CSR_PIN_FAILS + 3), 1, RESP_SLVERR);
    write_expect_response(site_address(0, CSR_LOG + 5), 1, RESP_SLVERR);
    write_expect_response(site_address(3, CSR_START_ADDRESS), 5, RESP_SLVERR, 4'hE);
    read_expect(site_address(3, CSR_START_ADDRESS), 121);
    write_expect_response(site_address(0, CSR_CONTROL), 2, RESP_OKAY);

    // AXI orderings and back pressure
    axi_write(site_address(0, CSR_START_ADDRESS), 40, response, 4'hF, 1);
    read_expect(site_address(0, CSR_START_ADDRESS), 40);
    axi_write(site_address(0, CSR_START_ADDRESS), 42, response, 4'hF, 2);
    read_expect(site_address(0, CSR_START_ADDRESS), 42);
    axi_write(site_address(0, CSR_START_ADDRESS), 44, response, 4'hF, 0, 5);
    axi_read(site_address(0, CSR_START_ADDRESS), response, value, 4);
    if (value != 44)
      fail("START_ADDRESS not written with back pressure");

    // The write goes first when a write and a read are offered in one cycle
    fork
      write_register(ADDR_SITE_ENABLE, 'h6);
      begin
        int r;
        logic [31:0] v;
        axi_read(ADDR_SITE_ENABLE, r, v);
        if (v != 'h6)
          fail($sformatf("read beside a write gave %0h, the write must go first", v));
      end
    join
    write_register(ADDR_SITE_ENABLE, 'hF);

    // Registers of running sites, STOP, refused START and the interrupt
    op(mix(1400), OP_REJOIN);
    op(mix(1401));
    op(mix(1402), OP_LOOP_LONG);
    straight(12, 1410);
    op(mix(1403), OP_LOOP_END, 40);
    op(mix(1404), OP_HALT);
    load_code(64);
    op(mix(1450));
    straight(40, 1451);
    op(mix(1499), OP_HALT);
    load_code(32);
    write_register(ADDR_IRQ_ENABLE, 'h5);
    configure_site(0, 64, 7);
    configure_site(1, 128, 9);
    configure_site(2, 128, 9);
    configure_site(3, 128, 9);
    fail_every[1] = 1'b1;
    start_sites('h1);
    wait_stopped('h1);
    wait_cycles(10);
    read_expect(ADDR_IRQ_STATUS, 'h1);
    start_sites('hE);
    wait_cycles(100);
    read_register(ADDR_SITE_STATE, value);
    write_expect_response(site_address(1, CSR_CONTROL), 1, RESP_SLVERR);
    write_expect_response(site_address(1, CSR_START_ADDRESS), 0, RESP_SLVERR);
    write_expect_response(site_address(1, CSR_LATENCY), 3, RESP_SLVERR);
    read_expect(site_address(1, CSR_START_ADDRESS), 128);
    read_expect(site_address(1, CSR_LATENCY), 9);
    read_expect_error(site_address(1, CSR_LOG));
    read_expect_error(site_address(1, CSR_LOG + 1));
    for (int word = CSR_STATUS; word <= CSR_MATCH_COUNT; word++)
      read_register(site_address(1, word), value);
    read_register(site_address(1, CSR_PIN_FAILS + 2), value);
    write_expect_response(site_address(2, CSR_CONTROL), 2, RESP_OKAY);
    wait_cycles(20);
    write_expect_response(site_address(2, CSR_CONTROL), 2, RESP_OKAY);
    wait_stopped('h4);
    read_expect(site_address(2, CSR_STATUS), 'h8);
    write_register(ADDR_IRQ_STATUS, 'h1);
    wait_cycles(10);
    write_register(ADDR_IRQ_STATUS, 'h4);
    wait_cycles(10);
    write_register(ADDR_IRQ_ENABLE, 'hA);
    write_register(site_address(3, CSR_CONTROL), 3);
    wait_stopped('h8);
    read_expect(site_address(3, CSR_STATUS), 'h8);
    read_register(ADDR_IRQ_STATUS, value);
    write_register(site_address(1, CSR_CONTROL), 2);
    wait_stopped('h2);
    for (int k = 0; k < 4; k++)
      check_site(k, k == 1);
    check_log(1, 0, 3);
    write_register(ADDR_IRQ_STATUS, 'hF);
    wait_cycles(10);
    read_expect(ADDR_IRQ_STATUS, 0);

    // Short runs back to back, starting at even and odd vectors
    for (int length = 1; length <= 6; length++) begin
      straight(length - 1, 2500 + 10 * length);
      op(mix(2590 + length), OP_HALT);
      load_code(200);
      configure_site(2, 400 + (length % 2), 3);
      start_sites('h4);
      wait_stopped('h4);
      read_expect(site_address(2, CSR_CYCLE_COUNT), m.site_register(2, CSR_CYCLE_COUNT));
      read_expect(site_address(2, CSR_STATUS), m.site_register(2, CSR_STATUS));
    end

    // START again clears the counters
    start_sites('h2);
    wait_cycles(60);
    write_register(site_address(1, CSR_CONTROL), 2);
    wait_stopped('h2);
    check_site(1, 1);
    read_expect(ADDR_RELEASE_COUNT, m.release_count);
  endtask

  // ------------------------------------------------------------------
  // Log contents, overflow, drain at latency 40, stale skew data (test=faillog)

  task automatic test_faillog();
    logic [31:0] value;
    int response;

    // Site 0 halts in cycle 1000 at latency 40, with one fail just before
    op(mix(1500), OP_REPEAT, 998);
    op(mix(1501));
    op(mix(1502), OP_HALT);
    load_code(64);
    // Site 1 fails in chosen cycles, some inside a match loop
    op(mix(1510));
    straight(9, 1511);
    op(mix(1520), OP_MATCH, 15);
    straight(2, 1521);
    op(mix(1525), OP_MATCH_END);
    straight(30, 1530);
    op(mix(1570), OP_HALT);
    load_code(96);
    // Site 2 fails in every cycle and overflows its log
    op(mix(1580), OP_LOOP_LONG);
    straight(12, 1581);
    op(mix(1590), OP_LOOP_END, 40);
    op(mix(1591), OP_HALT);
    load_code(128);
    // Site 3 fails in every cycle of a short run, then runs clean at the same latency
    op(mix(1600));
    straight(60, 1601);
    op(mix(1670), OP_HALT);
    load_code(160);

    configure_site(0, 128, 40);
    configure_site(1, 192, 11);
    configure_site(2, 256, 2);
    configure_site(3, 320, 40);
    fail_at[(0 << 24) | 999] = 16'hFFFF;
    for (int i = 0; i < 16; i++)
      fail_at[(1 << 24) | (3 * i + 1)] = 16'(1) << i;
    fail_at[(1 << 24) | 47] = 16'hFFFF;
    match_plan[1] = '{3};
    fail_every[2] = 1'b1;
    fail_every[3] = 1'b1;
    start_sites('hF);

    // Log read refused while site 0 drains, stopped only after the last compare
    while (!(m.site[0].state == ST_DRAINING))
      @(sample_point);
    axi_read(site_address(0, CSR_LOG), response, value);
    if (response != RESP_SLVERR)
      fail("fail log read while draining was not refused");
    read_register(site_address(0, CSR_STATUS), value);
    wait_stopped('hF);
    check_site(0, 1);
    check_log(0, 0, 3);
    check_site(1, 1);
    check_log(1, 0, 40);
    check_site(2);
    check_log(2, 0, 2);
    check_log(2, 250, 255);
    check_site(3);
    check_log(3, 0, 1);
    if (m.site[0].log_count != 1 || m.site[0].log_cycle[0] != 999)
      fail("site 0 did not log the fail of cycle 999");
    if (!m.site[2].overflow)
      fail("site 2 did not overflow its log");

    // Stale skew words compare nothing at the next start with the same latency
    script_clear();
    configure_site(3, 320, 40);
    configure_site(0, 320, 40);
    start_sites('h9);
    wait_stopped('h9);
    check_site(3, 1);
    check_site(0);
  endtask

  // ------------------------------------------------------------------
  // Program errors and the address wrap (test=errors)

  task automatic error_program(input int which, input int seed);
    straight(3, seed);
    case (which)
      0: op(mix(seed + 10), 12);
      1: begin
        op(mix(seed + 11));
        op(mix(seed + 12), OP_LOOP, 0);
        op(mix(seed + 13));
        op(mix(seed + 14), OP_LOOP_END);
        op(mix(seed + 15), OP_LOOP, 1);
      end
      2: begin
        op(mix(seed + 11));
        op(mix(seed + 16), OP_LOOP_LONG);
        op(mix(seed + 17));
        op(mix(seed + 18), OP_LOOP, 2);
        op(mix(seed + 19));
        op(mix(seed + 20), OP_LOOP, 2);
        code[4] = make_vector(code[4][47:0], OP_LOOP_LONG, 9);
      end
      3: op(mix(seed + 21), OP_LOOP_END);
      4: op(mix(seed + 22), OP_MATCH_END);
      5: begin
        op(mix(seed + 23), OP_MATCH, 3);
        op(mix(seed + 24), OP_REPEAT, 3);
      end
      6: begin
        op(mix(seed + 25), OP_MATCH, 3);
        op(mix(seed + 26), OP_REJOIN);
      end
      7: begin
        op(mix(seed + 27), OP_MATCH, 3);
        op(mix(seed + 28));
        op(mix(seed + 29), OP_HALT);
      end
      8: begin
        // LOOP_END one line short of the span that LOOP_LONG gives
        op(mix(seed + 11));
        op(mix(seed + 30), OP_LOOP_LONG);
        straight(12, seed + 31);
        op(mix(seed + 32), OP_LOOP_END, 2);
        code[4] = make_vector(code[4][47:0], OP_LOOP_LONG, 7);
      end
      9: begin
        op(mix(seed + 33), OP_MATCH, 3);
        op(mix(seed + 34), OP_MATCH_WAIT, 3);
      end
      10: begin
        op(mix(seed + 35), OP_MATCH, 3);
        op(mix(seed + 36), OP_LOOP, 3);
      end
      11: begin
        op(mix(seed + 11));
        op(mix(seed + 37), OP_LOOP, 3);
        straight(14, seed + 38);
      end
      12: begin
        op(mix(seed + 11));
        op(mix(seed + 39), OP_MATCH, 3);
        straight(14, seed + 40);
      end
      13: begin
        // REPEAT at vector 1 of the line that opens the match loop
        op(mix(seed + 11));
        op(mix(seed + 41), OP_MATCH, 3);
        op(mix(seed + 42), OP_REPEAT, 3);
      end
      default: ;
    endcase
    straight(4, seed + 50);
    op(mix(seed + 60), OP_HALT);
  endtask

  task automatic test_errors();
    // Wrap from vector 4095 to 0
    code.delete();
    straight(6, 1700);
    for (int i = 0; i < 8; i++)
      op(mix(1710 + i));
    op(mix(1720), OP_HALT);
    op(mix(1721));
    for (int i = 0; i < 4; i++)
      op(mix(1730 + i), OP_HALT);
    begin
      // vectors 4090 to 4095 are lines 2045 to 2047, then lines 0 on
      int lines;
      lines = code.size() / 2;
      for (int i = 0; i < lines; i++) begin
        fill_queue_line.push_back((2045 + i) % LINES);
        fill_queue_data.push_back({code[2*i+1], code[2*i]});
      end
      code.delete();
      wait_fill_done();
    end

    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 4; k++) begin
        int which;
        which = 4 * round + k;
        if (which < 14) begin
          error_program(which, 1800 + 100 * which);
          load_code(32 + 16 * which);
          configure_site(k, 2 * (32 + 16 * which), 3);
        end
        else
          configure_site(k, 4090, 3);
      end
      start_sites('hF);
      wait_stopped('hF);
      for (int k = 0; k < 4; k++)
        check_site(k);
    end
  endtask

  // ------------------------------------------------------------------
  // Fill port alone, and a site keeping its copy of a filled line (test=fill)

  task automatic test_fill();

    // Bursts with the sites idle
    for (int i = 0; i < 40; i++) begin
      fill_queue_line.push_back(700 + 3 * i);
      fill_queue_data.push_back(stream_line(8000 + i));
    end
    wait_fill_done();
    read_expect(ADDR_FILL_COUNT, 40);
    for (int burst = 0; burst < 6; burst++) begin
      for (int i = 0; i < burst + 1; i++) begin
        fill_queue_line.push_back(900 + 8 * burst + i);
        fill_queue_data.push_back(stream_line(8100 + 8 * burst + i));
      end
      wait_fill_done();
      wait_cycles(burst);
    end
    read_expect(ADDR_FILL_COUNT, m.fill_taken);

    // Site 0 repeats a vector of line 40 while the fill port rewrites that line
    op(mix(2000));
    straight(5, 2001);
    op(mix(2010));
    straight(73, 2011);
    op(mix(2100), OP_REPEAT, 400);
    op(mix(2101));
    straight(10, 2102);
    op(mix(2120), OP_HALT);
    load_code(0);
    configure_site(0, 0, 6);
    configure_site(1, 0, 2);
    fail_every[0] = 1'b1;
    start_sites('h1);
    while (!(m.site[0].repeating && m.site[0].pc == 80))
      @(sample_point);
    wait_cycles(20);
    m.site[0].kept_line[40] = pattern[40];
    fill_queue_line.push_back(40);
    fill_queue_data.push_back({make_vector(mix(2201), OP_NEXT, 0), make_vector(mix(2200), OP_REPEAT, 400)});
    wait_fill_done();
    wait_stopped('h1);
    m.site[0].kept_line.delete();
    check_site(0);

    // Both sites run the new line, and site 1 streams while the fill port writes its banks
    fill_stream_first = 1200;
    fill_stream_count = 300;
    fill_stream_step = 1;
    fill_stream_on = 1'b1;
    start_sites('h3);
    wait_stopped('h3);
    fill_stream_on = 1'b0;
    wait_fill_done();
    check_site(0);
    check_site(1);
    read_expect(ADDR_FILL_COUNT, m.fill_taken);

    // Lines written under streaming sites are read back by a run over them
    for (int i = 0; i < 60; i++)
      op(mix(2300 + i));
    op(mix(2400), OP_HALT);
    load_code(1300);
    configure_site(2, 2600, 3);
    start_sites('h4);
    wait_stopped('h4);
    check_site(2);
  endtask

  // ------------------------------------------------------------------
  // Short streaming loops fetched at full rate, a one-pass streaming loop after an exit,
  // zero-pass waits and masked pins (test=short_loops)

  // A two-pass seven-line loop (sites 0 and 1), or a nine-line one around it (sites 2 and 3)
  function automatic void short_streaming_loops(int k, int seed);
    if (k >= 2) begin
      op(mix(seed + k), OP_LOOP_LONG);
      op(mix(seed + 10 + k));
    end
    op(mix(seed + 20 + k), OP_LOOP_LONG);
    straight(12, seed + 30 + 20 * k);
    op(mix(seed + 120 + k), OP_LOOP_END, 1);
    if (k >= 2) begin
      op(mix(seed + 130 + k));
      op(mix(seed + 140 + k), OP_LOOP_END, 1);
    end
  endfunction

  // Returns the code index of the vector after the one-pass loop, the only vector at
  // which a stall is accepted
  function automatic int short_loop_program(int k);
    int after_one_pass;

    // seven-line streaming loop at the start, asked for at one line a cycle
    op(mix(3000 + k), OP_LOOP_LONG);
    straight(12, 3010 + 20 * k);
    op(mix(3004 + k), OP_LOOP_END, 2);
    straight(2, 3100);

    // six-line match loop ending at vector 0, then a one-pass seven-line loop whose end
    // line is the first line asked for after the exit
    op(mix(3110 + k), OP_REJOIN);
    op(mix(3120 + k));
    op(mix(3130 + k), OP_MATCH, 15);
    straight(9, 3140);
    op(mix(3150 + k), OP_MATCH_END);
    op(mix(3160 + k));
    op(mix(3170 + k), OP_LOOP_LONG);
    straight(12, 3180 + 20 * k);
    op(mix(3260 + k), OP_LOOP_END, 0);
    after_one_pass = code.size();

    // the line after it is asked for again at full rate and starts short loops
    short_streaming_loops(k, 3600);

    // the same match loop in lockstep, then short loops from the first line asked for
    // after the exit, which all four sites ask of one bank in the same cycle
    op(mix(3270 + k), OP_REJOIN);
    op(mix(3275 + k));
    op(mix(3280 + k), OP_MATCH, 15);
    straight(9, 3290);
    op(mix(3300 + k), OP_MATCH_END);
    straight(13, 3310);
    short_streaming_loops(k, 3800);

    // Two zero-pass waits back to back (four events in flight), then two that are each
    // followed at once by a loop that matches, whose begin event falls due with their end
    straight(20, 3430);
    op(mix(3460 + k), OP_MATCH_WAIT, 0);
    op(mix(3470 + k), OP_MATCH_WAIT, 0);
    for (int i = 0; i < 12; i++)
      op(masked(3480 + 7 * k + i));
    op(all_pins(PIN_X));
    op(all_pins(PIN_X + 1));
    op(mix(3500 + k), OP_MATCH_WAIT, 0);
    op(mix(3505 + k), OP_MATCH_WAIT, 20);
    for (int i = 0; i < 12; i++)
      op(masked(3510 + 7 * k + i));
    op(mix(3530 + k), OP_MATCH_WAIT, 0);
    op(mix(3535 + k), OP_MATCH, 20);
    op(mix(3540 + k));
    op(mix(3545 + k), OP_MATCH_END);
    straight(12, 3550);
    op(mix(3570 + k), OP_HALT);
    return after_one_pass;
  endfunction

  task automatic test_short_loops();
    int allowed;

    // Four sites 128 lines apart, so that the requests after each exit conflict
    for (int k = 0; k < 4; k++) begin
      allowed = short_loop_program(k);
      load_code(128 * k);
      m.site[k].stall_allowed_at[256 * k + allowed] = 1'b1;
      configure_site(k, 256 * k, 2);
      fail_every[k] = 1'b1;
      match_plan[k] = '{1, 2, 1000, 1000, 1000, 3, 1000, 2};
    end
    start_sites('hF);
    wait_stopped('hF);
    for (int k = 0; k < 4; k++) begin
      check_site(k, 1);
      check_log(k, 0, 3);
      if (m.site[k].match_count != 4 || m.site[k].timeout_count != 4)
        fail($sformatf("site %0d: %0d matches and %0d timeouts, expected 4 and 4",
                       k, m.site[k].match_count, m.site[k].timeout_count));
      if (m.site[k].exit_measured.size() != 4)
        fail($sformatf("site %0d: %0d loop exits measured, expected 4", k, m.site[k].exit_measured.size()));
      foreach (m.site[k].exit_measured[i])
        if (m.site[k].exit_measured[i] != EXIT_DELAY)
          fail($sformatf("site %0d: loop exit count %0d", k, m.site[k].exit_measured[i]));
      $display("site %0d: %0d stall cycles after the one-pass loop", k, m.site[k].stalls_allowed);
    end

    // The next START clears the stall counter with the others
    script_clear();
    straight(30, 3900);
    load_code(1536);
    for (int k = 0; k < 4; k++)
      configure_site(k, 3072, 3);
    start_sites('hF);
    wait_stopped('hF);
    for (int k = 0; k < 4; k++)
      check_site(k);
  endtask

  // ------------------------------------------------------------------
  // FILL_COUNT and RELEASE_COUNT cleared by a write

  // Reads a counter and compares it with the value that the model knows to the cycle
  task automatic read_counter_exact(input int address, output logic [31:0] value);
    int response;
    int expected;
    int sampled;
    axi_read(address, response, value);
    sampled = read_answered - ANSWER_DELAY;
    if (response != RESP_OKAY)
      fail($sformatf("read %04h answered %0d", address, response));
    else if (!m.counter_known(address, sampled, expected))
      fail($sformatf("read %04h: the model does not know the count of cycle %0d", address, sampled));
    else if (value != 32'(expected))
      fail($sformatf("read %04h gave %0d in cycle %0d, expected %0d", address, value, sampled, expected));
  endtask

  // The first axi_clk cycle, at least margin core cycles ahead, at which the master can offer an access
  function automatic int next_axi_cycle(int margin);
    int first;
    first = cycle + margin;
    return first + first % 2;
  endfunction

  // Returns at the drive point of cycle first - 1, so that the master offers its next
  // access at the drive point of cycle first. The access then acts on its register in
  // cycle first + 1 + ACCESS_DELAY.
  task automatic wait_before_axi_cycle(input int first);
    if (cycle >= first - 1 || first % 2 != 0)
      fail($sformatf("cannot offer an access in cycle %0d from cycle %0d", first, cycle));
    while (cycle < first - 1)
      @(drive_point);
  endtask

  // Offers one fill line so that, with every site stopped, it is written in cycle written
  task automatic fill_line_written_at(input int written, input int line);
    while (cycle < written - 3)
      @(drive_point);
    fill_queue_line.push_back(line);
    fill_queue_data.push_back(stream_line(line));
  endtask

  // A REJOIN label in a resident loop, so that a site running alone is released once a period
  function automatic void periodic_release_program(int passes);
    op(mix(5100), OP_LOOP, passes - 1);
    op(mix(5101), OP_REPEAT, 10);
    op(mix(5102), OP_REJOIN);
    straight(7, 5110);
    op(mix(5103), OP_LOOP_END);
    op(mix(5104), OP_HALT);
  endfunction

  // Labels in a streaming loop around a match loop, so that the sites arrive in different cycles
  function automatic void release_program(int k, int passes);
    op(mix(5000 + k), OP_REJOIN);
    op(mix(5004 + k));
    op(mix(5008 + k), OP_LOOP_LONG);
    op(mix(5012 + k));
    op(mix(5016 + k), OP_MATCH_WAIT, 60);
    straight(9, 5020 + 20 * k);
    op(mix(5100 + k), OP_REJOIN);
    straight(2, 5104);
    op(mix(5108 + k), OP_LOOP_END, passes - 1);
    op(mix(5112 + k), OP_HALT);
  endfunction

  task automatic start_release_programs(input int passes);
    for (int k = 0; k < 4; k++) begin
      release_program(k, passes);
      load_code(300 + 64 * k);
      configure_site(k, 2 * (300 + 64 * k), 3 + k);
      match_default[k] = 1 + k;
      match_plan[k] = '{1 + 3 * k, 5 - k, 2 + 2 * k, 4, 1 + k, 7 - 2 * k};
    end
    start_sites('hF);
  endtask

  task automatic wait_releases(input int count);
    int waited;
    waited = 0;
    while (m.release_count < count) begin
      @(sample_point);
      waited++;
      if (waited > 6000) begin
        fail($sformatf("%0d rejoin releases, waited for %0d", m.release_count, count));
        return;
      end
    end
  endtask

  // Clears in mid-traffic, refused writes and the block identifier (test=counter_clear)
  task automatic test_counter_clear();
    logic [31:0] value;
    logic [31:0] fill_kept;
    logic [31:0] release_kept;

    read_expect(ADDR_ID, ID_VALUE);

    // FILL_COUNT cleared twice while the fill port writes two lines in three cycles
    fill_stream_first = 1500;
    fill_stream_count = 200;
    fill_stream_step = 1;
    fill_stream_on = 1'b1;
    wait_cycles(60);
    write_expect_response(ADDR_FILL_COUNT, 'h0, RESP_OKAY);
    read_counter_exact(ADDR_FILL_COUNT, value);
    // An odd wait, so that the second clear meets the stream at another phase
    wait_cycles(41);
    write_expect_response(ADDR_FILL_COUNT, 'h1234_5678, RESP_OKAY);
    wait_cycles(30);
    read_counter_exact(ADDR_FILL_COUNT, value);
    fill_stream_on = 1'b0;
    wait_fill_done();
    read_counter_exact(ADDR_FILL_COUNT, value);

    // Both counters cleared while four sites run through their labels and the fill
    // port writes the banks they read. The sites delay the fill writes, so the model
    // knows FILL_COUNT within a window from here on.
    start_release_programs(12);
    fill_stream_first = 1024;
    fill_stream_count = 400;
    fill_stream_on = 1'b1;
    wait_releases(m.release_count + 4);
    write_expect_response(ADDR_RELEASE_COUNT, 'h0, RESP_OKAY);
    read_register(ADDR_RELEASE_COUNT, value);
    write_expect_response(ADDR_FILL_COUNT, 'h0, RESP_OKAY);
    read_register(ADDR_FILL_COUNT, value);
    write_expect_response(ADDR_SITE_STATE, 'hFF, RESP_SLVERR);
    read_register(ADDR_SITE_STATE, value);
    wait_releases(m.release_count + 3);
    read_register(ADDR_RELEASE_COUNT, value);
    write_expect_response(ADDR_RELEASE_COUNT, 'h0, RESP_OKAY);
    wait_stopped('hF);
    fill_stream_on = 1'b0;
    wait_fill_done();
    wait_cycles(40);
    read_counter_exact(ADDR_RELEASE_COUNT, release_kept);
    read_register(ADDR_FILL_COUNT, fill_kept);
    if (release_kept == 0 || fill_kept == 0)
      fail($sformatf("nothing counted after the clears (FILL_COUNT %0d, RELEASE_COUNT %0d)", fill_kept, release_kept));

    // Partial strobes, ID and SITE_STATE are refused and leave the counts alone
    write_expect_response(ADDR_FILL_COUNT, 'h0, RESP_SLVERR, 4'h7);
    write_expect_response(ADDR_FILL_COUNT, 'h0, RESP_SLVERR, 4'h1);
    write_expect_response(ADDR_RELEASE_COUNT, 'h0, RESP_SLVERR, 4'hE);
    write_expect_response(ADDR_RELEASE_COUNT, 'h0, RESP_SLVERR, 4'h0);
    write_expect_response(ADDR_ID, 'h0, RESP_SLVERR);
    write_expect_response(ADDR_SITE_STATE, 'h0, RESP_SLVERR);
    read_expect(ADDR_FILL_COUNT, fill_kept);
    read_expect(ADDR_RELEASE_COUNT, release_kept);
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_SITE_STATE, 0);
  endtask

  // A fill line written one cycle before, in or after the cycle in which a read samples
  // FILL_COUNT or a write clears it. Every site is stopped, so the line is written two
  // cycles after it is taken.
  task automatic fill_collision(input int offset, input bit clear);
    int first;
    int target;
    int response;
    int count_before;
    logic [31:0] value;

    wait_cycles(40);
    write_expect_response(ADDR_FILL_COUNT, 'h0, RESP_OKAY);
    for (int i = 0; i < 3; i++) begin
      fill_queue_line.push_back(1900 + i);
      fill_queue_data.push_back(stream_line(1900 + i));
    end
    wait_fill_done();
    first = next_axi_cycle(8);
    target = first + 1 + ACCESS_DELAY;
    fork
      begin
        wait_before_axi_cycle(first);
        if (clear)
          axi_write(ADDR_FILL_COUNT, 32'(offset), response);
        else
          axi_read(ADDR_FILL_COUNT, response, value);
      end
      fill_line_written_at(target + offset, 1950 + offset);
    join
    if (fill_take_cycle + 2 != target + offset)
      fail($sformatf("fill line taken in cycle %0d, aimed to be written in cycle %0d", fill_take_cycle, target + offset));
    if (response != RESP_OKAY)
      fail($sformatf("FILL_COUNT access aimed at cycle %0d answered %0d", target, response));
    if (clear) begin
      if (m.fill_clear_first != target || m.fill_clear_last != target)
        fail($sformatf("FILL_COUNT cleared in cycles %0d to %0d, aimed at %0d", m.fill_clear_first, m.fill_clear_last, target));
      read_counter_exact(ADDR_FILL_COUNT, value);
      if (value != 32'(offset >= 0))
        fail($sformatf("a line written %0d cycles from the clear left FILL_COUNT at %0d", offset, value));
    end
    else begin
      if (read_answered - ANSWER_DELAY != target)
        fail($sformatf("FILL_COUNT read sampled in cycle %0d, aimed at %0d", read_answered - ANSWER_DELAY, target));
      if (!m.counter_known(ADDR_FILL_COUNT, target + offset, count_before))
        fail("the model does not know FILL_COUNT before the aimed line");
      else if (value != 32'(count_before + (offset < 0)))
        fail($sformatf("a line written %0d cycles from the read gave %0d, expected %0d", offset, value, count_before + (offset < 0)));
    end
  endtask

  // A release one cycle before, in or after the cycle in which a read samples
  // RELEASE_COUNT or a write clears it. Site 0 runs alone and is released once a period.
  task automatic release_collision(input int offset, input bit clear, input int period);
    int release_cycle;
    int target;
    int first;
    int response;
    int count_before;
    int tries;
    logic [31:0] value;

    release_cycle = m.release_last;
    tries = 0;
    do begin
      release_cycle += period;
      target = release_cycle - offset;
      first = target - 1 - ACCESS_DELAY;
      tries++;
    end while ((first < cycle + 8 || first % 2 != 0) && tries < 8);
    if (tries == 8) begin
      fail($sformatf("no release of period %0d can be aimed at", period));
      return;
    end
    wait_before_axi_cycle(first);
    if (clear)
      axi_write(ADDR_RELEASE_COUNT, 32'(offset), response);
    else
      axi_read(ADDR_RELEASE_COUNT, response, value);
    if (m.release_last != release_cycle)
      fail($sformatf("release in cycle %0d, aimed at %0d", m.release_last, release_cycle));
    if (response != RESP_OKAY)
      fail($sformatf("RELEASE_COUNT access aimed at cycle %0d answered %0d", target, response));
    if (clear) begin
      if (m.release_clear_first != target || m.release_clear_last != target)
        fail($sformatf("RELEASE_COUNT cleared in cycles %0d to %0d, aimed at %0d", m.release_clear_first, m.release_clear_last, target));
      read_counter_exact(ADDR_RELEASE_COUNT, value);
      if (value != 32'(offset >= 0))
        fail($sformatf("a release %0d cycles from the clear left RELEASE_COUNT at %0d", offset, value));
    end
    else begin
      if (read_answered - ANSWER_DELAY != target)
        fail($sformatf("RELEASE_COUNT read sampled in cycle %0d, aimed at %0d", read_answered - ANSWER_DELAY, target));
      if (!m.counter_known(ADDR_RELEASE_COUNT, release_cycle, count_before))
        fail("the model does not know RELEASE_COUNT before the aimed release");
      else if (value != 32'(count_before + (offset < 0)))
        fail($sformatf("a release %0d cycles from the read gave %0d, expected %0d", offset, value, count_before + (offset < 0)));
    end
  endtask

  // Events in the cycle of a clear, and one cycle either side (test=clear_collision).
  // A read aimed the same way shows at the ports that offset 0 is the access's own
  // cycle: the event of offset -1 is in the read and that of offset 0 is not.
  task automatic test_clear_collision();
    int first_release;
    int period;

    for (int offset = -1; offset <= 1; offset++)
      fill_collision(offset, 1'b0);
    for (int offset = -1; offset <= 1; offset++)
      fill_collision(offset, 1'b1);

    periodic_release_program(80);
    load_code(1700);
    configure_site(0, 3400, 3);
    start_sites('h1);
    wait_releases(m.release_count + 1);
    first_release = m.release_last;
    wait_releases(m.release_count + 1);
    period = m.release_last - first_release;
    wait_releases(m.release_count + 1);
    if (m.release_last - first_release != 2 * period || period < 20)
      fail($sformatf("releases in cycles %0d, %0d and %0d, expected a steady period of 20 cycles or more",
                     first_release, first_release + period, m.release_last));
    write_expect_response(ADDR_RELEASE_COUNT, 'h0, RESP_OKAY);
    for (int offset = -1; offset <= 1; offset++)
      release_collision(offset, 1'b0, period);
    for (int offset = -1; offset <= 1; offset++)
      release_collision(offset, 1'b1, period);
    write_register(site_address(0, CSR_CONTROL), 2);
    wait_stopped('h1);
    check_site(0);
  endtask

  // A clear as the first access after each reset ends (test=clear_after_reset)
  task automatic test_clear_after_reset();
    int lo;
    int hi;
    logic [31:0] value;

    // Core reset alone, with the sites running and the fill port writing on through it
    start_release_programs(30);
    fill_stream_first = 1024;
    fill_stream_count = 400;
    fill_stream_step = 1;
    fill_stream_on = 1'b1;
    wait_releases(m.release_count + 3);
    core_reset_pin(1'b0);
    wait_cycles(40);
    fork
      core_reset_pin(1'b1);
      write_expect_response(ADDR_FILL_COUNT, 'h0, RESP_OKAY);
    join
    m.fill_written_before(m.fill_clear_first, lo, hi);
    if (hi == 0)
      fail("no fill line was written between the core reset and the clear");
    read_counter_exact(ADDR_FILL_COUNT, value);
    fill_stream_on = 1'b0;
    wait_fill_done();
    read_counter_exact(ADDR_FILL_COUNT, value);
    read_counter_exact(ADDR_RELEASE_COUNT, value);

    // Again, with RELEASE_COUNT first, then counting the releases of a full run
    core_reset_pin(1'b0);
    wait_cycles(20);
    fork
      core_reset_pin(1'b1);
      write_expect_response(ADDR_RELEASE_COUNT, 'h0, RESP_OKAY);
    join
    read_counter_exact(ADDR_RELEASE_COUNT, value);
    start_release_programs(6);
    wait_stopped('hF);
    wait_cycles(20);
    read_counter_exact(ADDR_RELEASE_COUNT, value);
    if (value != 7)
      fail($sformatf("RELEASE_COUNT %0d after a run of 7 labels", value));

    // AXI reset alone while the sites release and the fill port writes
    start_release_programs(30);
    fill_stream_on = 1'b1;
    wait_releases(m.release_count + 3);
    axi_reset_pin(1'b0);
    wait_cycles(16);
    fork
      axi_reset_pin(1'b1);
      write_expect_response(ADDR_RELEASE_COUNT, 'h0, RESP_OKAY);
    join
    read_register(ADDR_RELEASE_COUNT, value);
    wait_stopped('hF);
    fill_stream_on = 1'b0;
    wait_fill_done();
    wait_cycles(20);
    read_counter_exact(ADDR_RELEASE_COUNT, value);
    if (value == 0)
      fail("no release counted after the clear");

    // Again with the sites stopped and FILL_COUNT first
    fill_stream_on = 1'b1;
    wait_cycles(50);
    axi_reset_pin(1'b0);
    wait_cycles(16);
    fork
      axi_reset_pin(1'b1);
      write_expect_response(ADDR_FILL_COUNT, 'h0, RESP_OKAY);
    join
    read_counter_exact(ADDR_FILL_COUNT, value);
    fill_stream_on = 1'b0;
    wait_fill_done();
    read_counter_exact(ADDR_FILL_COUNT, value);
  endtask

  // ------------------------------------------------------------------
  // A one-pass streaming loop of 16 lines from 0x400, with a resident loop 11
  // lines before its end line (test=one_pass_resident). Site 0 runs alone, so
  // no request waits. A stall is accepted only at 0x420, the vector after the
  // one-pass loop.

  task automatic test_one_pass_resident();
    op(mix(6000));
    op(mix(6001), OP_LOOP_LONG);
    straight(6, 6002);
    op(mix(6010), OP_LOOP, 1);
    op(mix(6011));
    op(mix(6012), OP_LOOP_END);
    straight(20, 6020);
    op(mix(6050), OP_LOOP_END, 0);
    straight(20, 6060);
    op(mix(6090), OP_HALT);
    load_code('h200);
    configure_site(0, 'h400, 4);
    m.site[0].stall_allowed_at['h420] = 1'b1;
    start_sites('h1);
    wait_stopped('h1);
    check_site(0, 1);
    if (m.site[0].cycles != 56 + m.site[0].stall_count || !m.site[0].halted)
      fail($sformatf("site 0: run of %0d cycles with %0d stalls, expected 56 vectors to the HALT",
                     m.site[0].cycles, m.site[0].stall_count));
    $display("one_pass_resident: %0d stall cycles at 0x420", m.site[0].stall_count);
  endtask

  // ------------------------------------------------------------------
  // LOG_CYCLE[6] read again and again from the end of a run of 21 failing
  // vectors (test=log_read_drain). Each read is refused while the site drains,
  // and the first one taken returns entry 6. The reads start a little later
  // in each round, so that they meet the end of the drain at every phase.

  task automatic test_log_read_drain();
    int response;
    int reads;
    logic [31:0] value;

    straight(20, 6100);
    op(mix(6130), OP_HALT);
    load_code(720);
    for (int delay = 0; delay < 6; delay++) begin
      script_clear();
      fail_every[0] = 1'b1;
      configure_site(0, 1440, 9);
      start_sites('h1);
      while (m.site[0].state != ST_DRAINING)
        @(sample_point);
      wait_cycles(delay);
      reads = 0;
      do begin
        axi_read(site_address(0, CSR_LOG + 12), response, value);
        reads++;
        if (response == RESP_OKAY && value != 6)
          fail($sformatf("LOG_CYCLE[6], read %0d of the round starting %0d cycles after the last vector, gave %0d, expected 6",
                         reads, delay, value));
      end while (response != RESP_OKAY && reads < 30);
      if (response != RESP_OKAY)
        fail("LOG_CYCLE[6] still refused 30 reads after the last vector");
      wait_stopped('h1);
      check_site(0);
      check_log(0, 0, 20);
    end
  endtask

  // ------------------------------------------------------------------
  // STOP during the second and last pass of a match loop that never matches
  // (test=stop_in_pass). Pass 1 is issued in run cycles 4 to 7 and pass 2 in 8
  // to 11, and the HALT in 18. The STOP is written a cycle later in each
  // round, and the model takes the cycle in which it acted from the drive
  // port. START and STOP take the same path from the AXI clock, so a STOP
  // lands only in even run cycles: 10 inside pass 2, then 12 to 16 after it.

  task automatic test_stop_in_pass();
    bit landed [int];
    int last;

    straight(4, 6200);
    op(mix(6210), OP_MATCH, 1);
    straight(2, 6211);
    op(mix(6220), OP_MATCH_END);
    straight(6, 6221);
    op(mix(6230), OP_HALT);
    load_code('hA0);
    for (int delay = 0; delay < 6; delay++) begin
      script_clear();
      match_default[0] = 1000;
      configure_site(0, 'h140, 9);
      start_sites('h1);
      while (m.site[0].state != ST_RUNNING)
        @(sample_point);
      while (cycle < m.site[0].run_start + delay)
        @(drive_point);
      write_register(site_address(0, CSR_CONTROL), 2);
      wait_stopped('h1);
      check_site(0);
      last = m.site[0].last_issue - m.site[0].run_start;
      landed[last] = 1'b1;
      if (m.site[0].timeout_count != (last >= 11))
        fail($sformatf("model: STOP after run cycle %0d counted %0d timeouts", last, m.site[0].timeout_count));
      $display("stop_in_pass: STOP written %0d cycles into the run, last vector in run cycle %0d", delay, last);
    end
    if (!landed.exists(10) || !landed.exists(12))
      fail("no STOP landed in run cycle 10 or in run cycle 12");
  endtask

  // ------------------------------------------------------------------
  // STOP one cycle before, in and after the cycle in which a match loop's
  // last vector, a MATCH_END, is at the drive port (test=stop_at_exit). Site
  // 0 runs at latency 5 a loop of five vectors and four passes (MATCH n = 3)
  // after four or five lead vectors, so that the exit falls in an even run
  // cycle in one program and in an odd one in the other. A match in pass 1
  // leaves the loop at pass 3's MATCH_END. A match in pass 2 arrives as pass
  // 4's MATCH_END is issued, in the cycle in which the loop would time out,
  // and counts as a match. With no match, pass 4 times out.

  task automatic stop_at_exit_program(input int leads, input int first_line);
    straight(leads, 6300 + 20 * leads);
    op(mix(6310 + 20 * leads), OP_MATCH, 3);
    straight(3, 6311 + 20 * leads);
    op(mix(6315 + 20 * leads), OP_MATCH_END);
    straight(6, 6321 + 20 * leads);
    op(mix(6330 + 20 * leads), OP_HALT);
    load_code(first_line);
  endtask

  function automatic int loop_last_cycle(int pass, int leads);
    return leads + (pass == 1 ? 14 : 19);
  endfunction

  task automatic test_stop_at_exit();
    // A STOP written 10 cycles before an even run cycle is answered in it
    localparam int STOP_LEAD = 10;
    bit landed [int];
    int rounds [$];
    int pass;
    int leads;
    int target;
    int start;
    int last;
    int offset;
    bit match_expected;
    bit timeout_expected;

    stop_at_exit_program(4, 'hB0);
    stop_at_exit_program(5, 'hC0);

    // Rounds: match in pass 1, pass 2 or none (0), each even run cycle next to the exit.
    // They run from a queue, so that Verilator does not unroll them.
    for (int p = 0; p <= 2; p++)
      for (int l = 4; l <= 5; l++)
        for (int t = -1; t <= 1; t++)
          if ((loop_last_cycle(p, l) + t) % 2 == 0)
            rounds.push_back((p << 16) | (l << 8) | (loop_last_cycle(p, l) + t));

    foreach (rounds[i]) begin
      pass = rounds[i] >> 16;
      leads = (rounds[i] >> 8) & 'hFF;
      target = rounds[i] & 'hFF;
      script_clear();
      match_default[0] = pass == 0 ? 1000 : pass;
      configure_site(0, leads == 4 ? 'h160 : 'h180, 5);
      start_sites('h1);
      while (m.site[0].state != ST_RUNNING)
        @(sample_point);
      start = m.site[0].run_start;
      while (cycle < start + target - STOP_LEAD)
        @(drive_point);
      write_register(site_address(0, CSR_CONTROL), 2);
      wait_stopped('h1);
      check_site(0);

      // Where the STOP landed, and the model's own counts
      last = m.site[0].last_issue - start;
      offset = last - loop_last_cycle(pass, leads);
      if (last != target)
        fail($sformatf("stop_at_exit: STOP aimed at run cycle %0d landed in %0d", target, last));
      else
        landed[(pass << 8) | (offset + 1)] = 1'b1;
      match_expected = pass != 0 && offset >= 0;
      timeout_expected = pass == 0 && offset >= 0;
      if (!m.site[0].stopped_by_stop || m.site[0].timed_out != timeout_expected ||
          m.site[0].match_count != match_expected || m.site[0].timeout_count != timeout_expected)
        fail($sformatf("model: STOP %0d cycles from the loop's last vector, match in pass %0d (0 none): STATUS %02h, %0d matches, %0d timeouts",
                       offset, pass, m.site_register(0, CSR_STATUS), m.site[0].match_count, m.site[0].timeout_count));
      $display("stop_at_exit: %s, %0d lead vectors, last vector in run cycle %0d, %0d from the loop's last",
               pass == 0 ? "no match" : $sformatf("match in pass %0d", pass), leads, last, offset);
    end

    for (int p = 0; p <= 2; p++)
      for (int t = -1; t <= 1; t++)
        if (!landed.exists((p << 8) | (t + 1)))
          fail($sformatf("stop_at_exit: no STOP landed %0d cycles from the loop's last vector with a match in pass %0d (0 none)", t, p));
  endtask

  // ------------------------------------------------------------------
  // A write of 1 to IRQ_STATUS, or a read of it, aimed one cycle before, in and
  // after the cycle in which site 0's bit is set (test=irq_clear_race). With the
  // HALT at the drive port in run cycle H, the site's active flag falls in H+1
  // and SITE_STATE one edge later, so the bit is set in cycle H+1 (read 1 from
  // H+2). An access acts only in even cycles, so the program is started one
  // vector later where that moves the HALT onto the needed parity.

  task automatic test_irq_clear_race();
    localparam int LENGTH = 24;
    int rounds [$];
    int parity;
    int halt;
    int set_cycle;
    int target;
    int offset;
    int sampled;
    bit clear;
    int response;
    logic [31:0] value;
    bit expected;
    string when;

    straight(LENGTH, 6400);
    op(mix(6430), OP_HALT);
    load_code(1800);
    write_register(ADDR_IRQ_ENABLE, 'h1);

    // Every run's first vector falls on the same phase of axi_clk
    configure_site(0, 3600, 4);
    start_sites('h1);
    wait_stopped('h1);
    parity = m.site[0].run_start % 2;

    // Reads first, then clears, each at offsets -1, 0 and 1 from the set
    for (int c = 0; c <= 1; c++)
      for (int o = 0; o <= 2; o++)
        rounds.push_back((c << 8) | o);

    foreach (rounds[i]) begin
      clear = rounds[i][8];
      offset = (rounds[i] & 'hFF) - 1;
      halt = (parity + LENGTH + 1 - offset) % 2 == 0 ? LENGTH : LENGTH - 1;
      write_register(ADDR_IRQ_STATUS, 'hF);
      read_expect(ADDR_IRQ_STATUS, 0);
      configure_site(0, halt == LENGTH ? 3600 : 3601, 4);
      start_sites('h1);
      while (m.site[0].state != ST_RUNNING)
        @(sample_point);
      set_cycle = m.site[0].run_start + halt + 1;
      target = set_cycle - offset;
      wait_before_axi_cycle(target - 1 - ACCESS_DELAY);
      if (clear)
        axi_write(ADDR_IRQ_STATUS, 'h1, response);
      else begin
        axi_read(ADDR_IRQ_STATUS, response, value);
        sampled = read_answered - ANSWER_DELAY;
      end
      wait_stopped('h1);
      when = offset > 0 ? "one cycle before the set" : offset == 0 ? "in the cycle of the set" : "one cycle after the set";

      // The aim, at the drive port and at the register
      if (m.site[0].last_issue != set_cycle - 1)
        fail($sformatf("irq_clear_race: HALT at the drive port in cycle %0d, expected %0d", m.site[0].last_issue, set_cycle - 1));
      if (response != RESP_OKAY)
        fail($sformatf("irq_clear_race: IRQ_STATUS access aimed at cycle %0d answered %0d", target, response));
      if (clear && m.irq_clear_cycle != target)
        fail($sformatf("irq_clear_race: IRQ_STATUS write acted in cycle %0d, aimed at %0d", m.irq_clear_cycle, target));
      if (!clear && sampled != target)
        fail($sformatf("irq_clear_race: IRQ_STATUS read sampled in cycle %0d, aimed at %0d", sampled, target));

      // A read sees the bit from the cycle after the set. A clear removes a bit set
      // before its cycle, and one set in its own cycle stays.
      if (clear) begin
        expected = offset >= 0;
        read_register(ADDR_IRQ_STATUS, value);
        if (value != 32'(expected))
          fail($sformatf("irq_clear_race: IRQ_STATUS reads %0h after a clear %s, expected %0h", value, when, expected));
        wait_cycles(12);
        if (irq !== expected)
          fail($sformatf("irq_clear_race: irq is %b after a clear %s, expected %b", irq, when, expected));
      end
      else begin
        expected = offset < 0;
        if (value != 32'(expected))
          fail($sformatf("irq_clear_race: IRQ_STATUS read %s gave %0h, expected %0h", when, value, expected));
      end
      $display("irq_clear_race: %s %s in cycle %0d, IRQ_STATUS %0h", clear ? "clear" : "read", when, set_cycle, value);
    end
    write_register(ADDR_IRQ_STATUS, 'hF);
    write_register(ADDR_IRQ_ENABLE, 'h0);
    check_site(0);
  endtask

  // ------------------------------------------------------------------
  // A STOP that lands one cycle before, in and after the cycle in which a HALT
  // is at the drive port (test=stop_at_halt). Site 0 runs 20 vectors and a HALT
  // from vector 0x1C0, or the last 19 and the HALT from 0x1C1. A STOP lands
  // only in even run cycles, so it meets the HALT of run cycle 20 in its own
  // cycle and that of run cycle 19 in cycles 18 and 20.

  task automatic test_stop_at_halt();
    // A STOP written 10 cycles before an even run cycle is answered in it, as in stop_at_exit
    localparam int STOP_LEAD = 10;
    int halt [$];
    int target [$];
    int last [$];
    int status [$];
    int start;

    straight(20, 6500);
    op(mix(6530), OP_HALT);
    load_code('hE0);

    // Offsets -1, 0 and 1 of the STOP from the HALT. The rounds run from queues, so
    // that Verilator does not unroll them.
    halt = '{19, 20, 19};
    target = '{18, 20, 20};
    last = '{18, 20, 19};
    status = '{'h08, 'h0C, 'h04};
    foreach (halt[i]) begin
      configure_site(0, halt[i] == 20 ? 'h1C0 : 'h1C1, 5);
      start_sites('h1);
      while (m.site[0].state != ST_RUNNING)
        @(sample_point);
      start = m.site[0].run_start;
      m.site[0].stop_aim = start + target[i];
      while (cycle < start + target[i] - STOP_LEAD)
        @(drive_point);
      write_register(site_address(0, CSR_CONTROL), 2);
      wait_stopped('h1);
      if (m.site[0].last_issue - start != last[i])
        fail($sformatf("stop_at_halt: STOP aimed at run cycle %0d with the HALT in %0d, last vector in run cycle %0d, expected %0d",
                       target[i], halt[i], m.site[0].last_issue - start, last[i]));
      read_expect(site_address(0, CSR_STATUS), status[i]);
      read_expect(site_address(0, CSR_CYCLE_COUNT), last[i] + 1);
      check_site(0);
      $display("stop_at_halt: STOP in run cycle %0d, HALT in %0d, STATUS %02h", target[i], halt[i], m.site_register(0, CSR_STATUS));
    end
  endtask

  // ------------------------------------------------------------------
  // Fill writes on either side of site 0's reads of one line (test=fill_order).
  // Site 0 runs alone from line 1600: 12 lead lines, a LOOP_LONG of 20 lines
  // and three passes, and a HALT. A line is asked for only once it lies within
  // 12 slots of the issue pointer's slot, the pointer runs two cycles ahead of
  // the drive port, and a bank serves a request two cycles after it leaves the
  // site at the earliest. Line 1622 (at the port in run cycle 44) is therefore
  // read no earlier than run cycle 20. It is filled from run cycle 4, and
  // FILL_COUNT must show the write by run cycle 18, so every pass issues the
  // new line. Line 1626 (at the port in run cycles 52, 92 and 132) is read for
  // pass 1 by run cycle 45 and for pass 2 no earlier than run cycle 68. It is
  // filled from run cycle 54, and FILL_COUNT must show the write by run cycle
  // 66, so pass 1 issues the old line and passes 2 and 3 the new one.

  task automatic fill_order_line(input int start, input int take, input int line, input logic [127:0] data,
                                 input int deadline, input int count);
    int response;
    logic [31:0] value;
    while (cycle < start + take - 1)
      @(sample_point);
    fill_queue_line.push_back(line);
    fill_queue_data.push_back(data);
    while (fill_queue_line.size() > 0)
      @(sample_point);
    axi_read(ADDR_FILL_COUNT, response, value);
    if (fill_take_cycle != start + take)
      fail($sformatf("fill_order: line %0d taken in run cycle %0d, expected %0d", line, fill_take_cycle - start, take));
    if (value != 32'(count) || read_answered - ANSWER_DELAY > start + deadline)
      fail($sformatf("fill_order: FILL_COUNT %0d in run cycle %0d, expected %0d by run cycle %0d",
                     value, read_answered - ANSWER_DELAY - start, count, deadline));
  endtask

  task automatic test_fill_order();
    localparam int FIRST = 1600;
    localparam int LINE_A = FIRST + 22;
    localparam int LINE_B = FIRST + 26;
    logic [127:0] new_a;
    logic [127:0] new_b;
    logic [31:0] seen [6];
    logic [31:0] old_b;
    logic [31:0] expected [6];
    int watch [$];
    int start;

    straight(24, 6600);
    op(mix(6630), OP_LOOP_LONG);
    straight(38, 6640);
    op(mix(6680), OP_LOOP_END, 2);
    straight(5, 6690);
    op(mix(6700), OP_HALT);
    load_code(FIRST);
    new_a = {make_vector(mix(6711), OP_NEXT, 0), make_vector(mix(6710), OP_NEXT, 0)};
    new_b = {make_vector(mix(6721), OP_NEXT, 0), make_vector(mix(6720), OP_NEXT, 0)};
    old_b = drive_word(pattern[LINE_B][63:0]);

    // Vector 0 of line 1622 and of line 1626 in each pass, by run cycle
    watch = '{44, 52, 84, 92, 124, 132};
    foreach (watch[i])
      expected[i] = i % 2 == 0 ? drive_word(new_a[63:0]) : i == 1 ? old_b : drive_word(new_b[63:0]);
    if (old_b == expected[3] || drive_word(pattern[LINE_A][63:0]) == expected[0])
      fail("fill_order: bench program, a new line drives like the old one");

    write_expect_response(ADDR_FILL_COUNT, 'h0, RESP_OKAY);
    configure_site(0, 2 * FIRST, 4);
    start_sites('h1);
    while (m.site[0].state != ST_RUNNING)
      @(sample_point);
    start = m.site[0].run_start;
    fork
      foreach (watch[i]) begin
        while (cycle < start + watch[i])
          @(sample_point);
        seen[i] = {fmt_drive[0], fmt_enable[0]};
      end
      begin
        fill_order_line(start, 4, LINE_A, new_a, 18, 1);
        fill_order_line(start, 54, LINE_B, new_b, 66, 2);
      end
    join
    wait_stopped('h1);
    check_site(0);
    foreach (watch[i])
      if (seen[i] != expected[i])
        fail($sformatf("fill_order: line %0d in pass %0d drove %08h, expected the %s line's %08h",
                       i % 2 == 0 ? LINE_A : LINE_B, i / 2 + 1, seen[i], i == 1 ? "old" : "new", expected[i]));
  endtask

  // ------------------------------------------------------------------
  // Three MATCH_WAIT 0 loops that time out at once, two or three vectors apart
  // (test=fifth_event). A loop's one vector pushes both its events, and the
  // first loop's end marks the vector after it, so it is in flight until cycle
  // d+1+L. The third loop's vector then makes a fifth event two cycles before
  // its issue from latency 3 on with two NEXT vectors between the loops (the
  // specification's example) and from latency 5 with three. The site must stop
  // there with a program error, and run to its HALT at one cycle less.

  task automatic test_fifth_event();
    int between [$];
    int latency [$];
    int error [$];
    int issued;

    between = '{2, 3};
    foreach (between[i]) begin
      int k;
      k = between[i];
      straight(6, 6800 + 20 * k);
      for (int w = 0; w < 3; w++) begin
        op(set_pin(mix(6810 + 20 * k + w), 0, PIN_H), OP_MATCH_WAIT, 0);
        if (w < 2)
          straight(k, 6900 + 20 * k + 5 * w);
      end
      straight(6, 7000 + 20 * k);
      op(mix(7010 + 20 * k), OP_HALT);
      load_code(1000 + 20 * k);
    end

    between = '{2, 2, 3, 3};
    latency = '{2, 3, 4, 5};
    error = '{0, 1, 0, 1};
    foreach (between[i]) begin
      configure_site(0, 2 * (1000 + 20 * between[i]), latency[i]);
      start_sites('h1);
      wait_stopped('h1);
      issued = error[i] ? 8 + 2 * between[i] : 16 + 2 * between[i];
      read_expect(site_address(0, CSR_STATUS), error[i] ? 'h30 : 'h24);
      read_expect(site_address(0, CSR_CYCLE_COUNT), issued);
      read_expect(site_address(0, CSR_TIMEOUT_COUNT), error[i] ? 2 : 3);
      check_site(0);
      $display("fifth_event: %0d vectors between the loops at latency %0d, %0d vectors issued, STATUS %02h",
               between[i], latency[i], m.site[0].cycles, m.site_register(0, CSR_STATUS));
    end
  endtask

  // ------------------------------------------------------------------
  // LOOP_LONG spans under 7 lines (test=loop_long_span): 6 lines from vector 0
  // of a line, and 2 lines from vector 1, each with its LOOP_END in the last
  // line of the span. The site must stop at the LOOP_LONG vector with a
  // program error, and run a span of 7 lines to its HALT.

  task automatic test_loop_long_span();
    int span [$];
    int lead [$];

    span = '{6, 2, 7};
    lead = '{6, 7, 6};
    foreach (span[i]) begin
      straight(lead[i], 7100 + 50 * i);
      op(mix(7110 + 50 * i), OP_LOOP_LONG);
      straight(2 * (lead[i] / 2 + span[i] - 1) - lead[i], 7120 + 50 * i);
      op(mix(7140 + 50 * i), OP_LOOP_END, 1);
      straight(4, 7150 + 50 * i);
      op(mix(7160 + 50 * i), OP_HALT);
      load_code(1100 + 20 * i);
      configure_site(0, 2 * (1100 + 20 * i), 3);
      start_sites('h1);
      wait_stopped('h1);
      if (span[i] < 7) begin
        read_expect(site_address(0, CSR_STATUS), 'h10);
        read_expect(site_address(0, CSR_CYCLE_COUNT), lead[i]);
      end
      else
        read_expect(site_address(0, CSR_STATUS), 'h04);
      check_site(0);
      $display("loop_long_span: span of %0d lines from vector %0d, STATUS %02h", span[i], lead[i] % 2, m.site_register(0, CSR_STATUS));
    end
  endtask

  // ------------------------------------------------------------------
  // Test selection

  task automatic run_test(input string name);
    case (name)
      "workload":   test_workload();
      "loops":      test_loops();
      "exit":       test_exit();
      "exit_refill": test_exit_refill();
      "rejoin":     test_rejoin();
      "reset_core": test_reset_core();
      "reset_axi":  test_reset_axi();
      "registers":  test_registers();
      "faillog":    test_faillog();
      "errors":     test_errors();
      "fill":       test_fill();
      "short_loops": test_short_loops();
      "counter_clear": test_counter_clear();
      "clear_collision": test_clear_collision();
      "clear_after_reset": test_clear_after_reset();
      "one_pass_resident": test_one_pass_resident();
      "log_read_drain": test_log_read_drain();
      "stop_in_pass": test_stop_in_pass();
      "stop_at_exit": test_stop_at_exit();
      "irq_clear_race": test_irq_clear_race();
      "stop_at_halt": test_stop_at_halt();
      "fill_order": test_fill_order();
      "fifth_event": test_fifth_event();
      "loop_long_span": test_loop_long_span();
      default:      fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin : tests
    string names [$];
    int from;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    wait (m != null);
    power_up();

    // A run may name several tests, separated by commas, which run in turn
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    foreach (names[i]) begin
      if (i > 0) begin
        script_clear();
        watchdog_cycles = cycle + 20000;
      end
      run_test(names[i]);
    end
    wait_cycles(20);
    for (int k = 0; k < 4; k++)
      if (m.site[k].state != ST_STOPPED)
        fail($sformatf("site %0d not stopped at the end", k));
    $display("test %s: %0d cycles", test_name, cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
