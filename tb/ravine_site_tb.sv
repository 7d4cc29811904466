// Self-checking testbench of the site partition at its own ports
`timescale 1ns/1ps

module ravine_site_tb #(
  parameter int PREFETCH_LINES = 12
);
  import ravine_mlr_model_pkg::*;

  // Ports
  logic         clk;
  logic         rst_n;
  logic [15:0]  fmt_drive;
  logic [15:0]  fmt_enable;
  logic [15:0]  fmt_compare_high;
  logic [15:0]  fmt_compare_low;
  logic         line_request_valid;
  logic [10:0]  line_request_address;
  logic [4:0]   line_request_tag;
  logic         line_request_ready;
  logic         line_response_valid;
  logic [4:0]   line_response_tag;
  logic [127:0] line_response_data;
  logic         rejoin_waiting;
  logic         rejoin_active;
  logic         rejoin_release;
  logic         csr_valid;
  logic         csr_write;
  logic [9:0]   csr_address;
  logic [31:0]  csr_write_data;
  logic         csr_ready;
  logic [31:0]  csr_read_data;
  logic         csr_error;
  logic         scan_enable;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // Sign-off's mutants replace the site with a netlist that has no
  // parameters, so the default build names none
`ifdef SITE_DEEP
  ravine_site #(
    .PREFETCH_LINES (PREFETCH_LINES)
  ) dut (
`else
  ravine_site dut (
`endif
    .clk                  (clk),
    .rst_n                (rst_n),
    .fmt_drive            (fmt_drive),
    .fmt_enable           (fmt_enable),
    .fmt_compare_high     (fmt_compare_high),
    .fmt_compare_low      (fmt_compare_low),
    .line_request_valid   (line_request_valid),
    .line_request_address (line_request_address),
    .line_request_tag     (line_request_tag),
    .line_request_ready   (line_request_ready),
    .line_response_valid  (line_response_valid),
    .line_response_tag    (line_response_tag),
    .line_response_data   (line_response_data),
    .rejoin_waiting       (rejoin_waiting),
    .rejoin_active        (rejoin_active),
    .rejoin_release       (rejoin_release),
    .csr_valid            (csr_valid),
    .csr_write            (csr_write),
    .csr_address          (csr_address),
    .csr_write_data       (csr_write_data),
    .csr_ready            (csr_ready),
    .csr_read_data        (csr_read_data),
    .csr_error            (csr_error),
    .scan_enable          (scan_enable),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  site_model s;
  string test_name;
  real period_ns;
  real drive_delay;
  real sample_lead;
  int cycle;
  bit checking;
  int watchdog_cycles;
  event drive_point;
  event sample_point;

  // Device script: how the pins answer inside and outside match loops
  localparam int LOOP_PASS       = 0;
  localparam int LOOP_FAIL       = 1;
  localparam int LOOP_FIRST_FAILS_AT_END = 2;

  bit fail_outside;
  int loop_answer;

  // The top's request queue and read pipeline for this site alone. Each entry
  // waits its scripted conflict cycles at the queue head before its grant.
  bit          queue_valid [2];
  logic [10:0] queue_line [2];
  logic [4:0]  queue_tag [2];
  int          queue_wait [2];
  bit          queue_ready;
  bit          stage_valid [3];
  logic [10:0] stage_line [3];
  logic [4:0]  stage_tag [3];
  int          request_count;
  int          request_wait [int];
  int          stage_since [3];
  int          queue_since [2];
  int          request_since;
  int          lateness_max;
  int          hold_line;
  int          hold_cycles;
  int          hold_until;
  bit          hold_done;

  // Register bus
  bit csr_pending;

  // ------------------------------------------------------------------
  // Clock, drive and sample points

  initial begin : clock_generator
    period_ns = 8.51;
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    drive_delay = period_ns * 0.4;
    sample_lead = period_ns > 5.0 ? 0.5 : period_ns * 0.1;
    cycle = 0;
    checking = 1'b0;
    clk = 1'b0;
    rst_n = 1'b0;
    fmt_compare_high = '1;
    fmt_compare_low = '1;
    line_request_ready = 1'b0;
    line_response_valid = 1'b0;
    line_response_tag = '0;
    line_response_data = '0;
    rejoin_release = 1'b0;
    csr_valid = 1'b0;
    csr_write = 1'b0;
    csr_address = '0;
    csr_write_data = '0;
    scan_enable = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    bench_init();
    #(period_ns);
    forever begin
      clk = 1'b1;
      #(drive_delay);
      drive_inputs();
      -> drive_point;
      #(period_ns / 2 - drive_delay);
      clk = 1'b0;
      #(period_ns / 2 - sample_lead);
      sample_outputs();
      -> sample_point;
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
    s = new(0);
    script_clear();
    for (int i = 0; i < 2; i++)
      queue_valid[i] = 1'b0;
    for (int i = 0; i < 3; i++)
      stage_valid[i] = 1'b0;
    queue_ready = 1'b0;
    request_count = 0;
    request_since = -1;
    lateness_max = 0;
    csr_pending = 1'b0;
    watchdog_cycles = 20000;
  endfunction

  function automatic void script_clear();
    fail_outside = 1'b0;
    loop_answer = LOOP_PASS;
    request_wait.delete();
    hold_line = -1;
    hold_cycles = 0;
    hold_until = -1;
    hold_done = 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // Device, answering the vector issued L cycles ago. Pins and cycles with
  // nothing to compare answer with both comparator bits set, which fails
  // every expectation, so that a compare where none is due shows.

  function automatic void device(int g, output logic [15:0] high, output logic [15:0] low);
    logic [31:0] codes;
    logic [15:0] failing;
    bit in_match;
    int address;
    int run_cycle;
    int i;
    high = '1;
    low = '1;
    if (!s.issued_at(g - s.run_latency, codes, in_match, address, run_cycle))
      return;
    i = (g - s.run_latency) % HISTORY;
    failing = '0;
    if (in_match) begin
      if (loop_answer == LOOP_FAIL)
        failing = 16'h0001;
      else if (loop_answer == LOOP_FIRST_FAILS_AT_END && s.h_pass[i] == 1 && s.h_last[i])
        failing = 16'h0001;
    end
    else if (fail_outside)
      failing = 16'(run_cycle + 1);
    for (int n = 0; n < 16; n++) begin
      logic right_high;
      logic right_low;
      right_high = codes[2*n +: 2] == 2'd2;
      right_low = codes[2*n +: 2] == 2'd1;
      if (codes[2*n +: 2] == 2'd0)
        continue;
      if (failing[n]) begin
        high[n] = !right_high || codes[2*n +: 2] == 2'd3;
        low[n] = !right_low && codes[2*n +: 2] != 2'd3;
      end
      else begin
        high[n] = right_high;
        low[n] = right_low;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Line server: request queue with registered ready, grant, read, output

  function automatic void drive_inputs();
    logic [15:0] high;
    logic [15:0] low;
    device(cycle, high, low);
    fmt_compare_high = high;
    fmt_compare_low = low;

    // Ready held low for a while from the cycle the held line is asked for
    if (hold_line >= 0 && !hold_done && line_request_valid && line_request_address == 11'(hold_line)) begin
      hold_until = cycle + hold_cycles - 1;
      hold_done = 1'b1;
    end
    line_request_ready = queue_ready && cycle > hold_until;

    line_response_valid = stage_valid[2];
    line_response_tag = stage_valid[2] ? stage_tag[2] : 5'(cycle);
    line_response_data = stage_valid[2] ? pattern[stage_line[2]] : {4{32'(cycle) * 32'h9E3779B1}};
  endfunction

  function automatic void serve_lines();
    bit push;
    bit pop;
    logic [10:0] kept_line [$];
    logic [4:0] kept_tag [$];
    int kept_wait [$];
    int kept_since [$];

    if (line_request_valid !== 1'b0 && line_request_valid !== 1'b1) begin
      fail("line_request_valid is unknown");
      return;
    end
    if (line_request_valid && request_since < 0)
      request_since = cycle;
    push = line_request_valid && line_request_ready;
    if (push && ($isunknown(line_request_address) || $isunknown(line_request_tag)))
      fail("line request with an unknown address or tag");
    pop = queue_valid[0] && queue_wait[0] == 0;

    // Lateness of the response at the port against F4 with no conflict
    if (stage_valid[2] && cycle - stage_since[2] - 4 > lateness_max)
      lateness_max = cycle - stage_since[2] - 4;

    // Grant, read and output stages
    for (int i = 2; i > 0; i--) begin
      stage_valid[i] = stage_valid[i-1];
      stage_line[i] = stage_line[i-1];
      stage_tag[i] = stage_tag[i-1];
      stage_since[i] = stage_since[i-1];
    end
    stage_valid[0] = pop;
    stage_line[0] = queue_line[0];
    stage_tag[0] = queue_tag[0];
    stage_since[0] = queue_since[0];

    // Queue entries in order
    if (queue_valid[0] && !pop) begin
      kept_line.push_back(queue_line[0]);
      kept_tag.push_back(queue_tag[0]);
      kept_wait.push_back(queue_wait[0] - 1);
      kept_since.push_back(queue_since[0]);
    end
    if (queue_valid[1]) begin
      kept_line.push_back(queue_line[1]);
      kept_tag.push_back(queue_tag[1]);
      kept_wait.push_back(queue_wait[1]);
      kept_since.push_back(queue_since[1]);
    end
    if (push) begin
      kept_line.push_back(line_request_address);
      kept_tag.push_back(line_request_tag);
      kept_wait.push_back(request_wait.exists(request_count) ? request_wait[request_count] : 0);
      kept_since.push_back(request_since);
      request_count++;
      request_since = -1;
    end
    if (kept_line.size() > 2)
      fail("the site pushed a request into a full queue");
    for (int i = 0; i < 2; i++) begin
      queue_valid[i] = i < kept_line.size();
      if (queue_valid[i]) begin
        queue_line[i] = kept_line[i];
        queue_tag[i] = kept_tag[i];
        queue_wait[i] = kept_wait[i];
        queue_since[i] = kept_since[i];
      end
    end
    queue_ready = !queue_valid[1];
  endfunction

  function automatic void sample_outputs();
    now = cycle;
    if (!checking)
      return;
    if (csr_ready === 1'b1 && !csr_pending)
      fail("csr_ready with no access pending");
    if (csr_ready !== 1'b0 && csr_ready !== 1'b1)
      fail("csr_ready is unknown");
    serve_lines();
    s.compare_step(cycle, fmt_compare_high, fmt_compare_low);
    s.issue_step(cycle, fmt_drive, fmt_enable);
  endfunction

  // ------------------------------------------------------------------
  // Register bus. The request is held until csr_ready, which comes two cycles
  // after csr_valid rises, or three for a fail log read.

  task automatic csr_access(input bit write, input int address, input logic [31:0] data,
                            output logic [31:0] value, output bit error, output int answered,
                            input int rise = -1);
    int raised;
    int expected;
    if (rise >= 0 && cycle >= rise)
      fail($sformatf("register access aimed at cycle %0d, offered only in cycle %0d", rise, cycle + 1));
    do
      @(drive_point);
    while (rise >= 0 && cycle < rise);
    csr_valid = 1'b1;
    csr_write = write;
    csr_address = 10'(address);
    csr_write_data = data;
    csr_pending = 1'b1;
    raised = cycle;
    answered = -1;
    value = '0;
    error = 1'b0;
    while (answered < 0) begin
      @(sample_point);
      if (csr_ready === 1'b1) begin
        answered = cycle;
        value = csr_read_data;
        error = csr_error;
      end
      else if (cycle - raised > 12) begin
        fail($sformatf("no csr_ready for the access to %03h raised in cycle %0d", address, raised));
        answered = cycle;
        error = 1'b1;
      end
    end
    @(drive_point);
    csr_valid = 1'b0;
    csr_pending = 1'b0;
    expected = !write && address[9] && !error ? 3 : 2;
    if (answered - raised != expected && !(address[9] && !write && answered - raised == 2))
      fail($sformatf("access to %03h answered %0d cycles after csr_valid rose, expected %0d", address, answered - raised, expected));
  endtask

  task automatic write_register(input int address, input logic [31:0] data);
    logic [31:0] value;
    bit error;
    int answered;
    csr_access(1'b1, address, data, value, error, answered);
    if (error)
      fail($sformatf("write %03h <= %08h refused", address, data));
  endtask

  task automatic read_expect(input int address, input logic [31:0] expected);
    logic [31:0] value;
    bit error;
    int answered;
    csr_access(1'b0, address, 0, value, error, answered);
    if (error || value !== expected)
      fail($sformatf("read %03h gave %08h (error %0d), expected %08h", address, value, error, expected));
  endtask

  // ------------------------------------------------------------------
  // Runs

  task automatic power_up();
    repeat (4) @(drive_point);
    checking = 1'b1;
    @(drive_point);
    rst_n = 1'b1;
    repeat (8) @(drive_point);
  endtask

  // Vector with its address on the drive pins 15 to 4, so that every vector
  // shows at the port, and compared pins from pin 0 up (L, H, M in turn)
  function automatic logic [63:0] site_vector(int address, int opcode, int operand, int probes);
    logic [47:0] pins;
    pins = '0;
    for (int n = 0; n < 4; n++)
      pins = set_pin(pins, n, n < probes ? PIN_L + n % 3 : PIN_Z);
    for (int n = 4; n < 16; n++)
      pins = set_pin(pins, n, address[n - 4] ? PIN_D1 : PIN_D0);
    return make_vector(pins, opcode, operand);
  endfunction

  function automatic void put(int address, int opcode = OP_NEXT, int operand = 0, int probes = 1);
    int line;
    line = (address >> 1) & (LINES - 1);
    if (address[0])
      pattern[line][127:64] = site_vector(address, opcode, operand, probes);
    else
      pattern[line][63:0] = site_vector(address, opcode, operand, probes);
    pattern_known[line] = 1'b1;
  endfunction

  function automatic void straight_from(int first, int count, int probes = 1);
    for (int i = 0; i < count; i++)
      put(first + i, OP_NEXT, 0, probes);
  endfunction

  // Two lines of halts behind a program
  function automatic void halts_after(int address);
    for (int i = 1; i <= 4; i++)
      put(address + i, OP_HALT);
  endfunction

  // Returns the cycle of the first vector, 24 cycles after the START answer
  task automatic start_run(input int start_address, input int latency, output int first);
    logic [31:0] value;
    bit error;
    int answered;
    s = new(0);
    write_register(CSR_START_ADDRESS, start_address);
    write_register(CSR_LATENCY, latency);
    s.start_address = start_address;
    s.latency = latency;
    request_count = 0;
    csr_access(1'b1, CSR_CONTROL, 1, value, error, answered);
    if (error)
      fail("START refused");
    first = answered + START_DELAY;
    s.request_start(first, first);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(sample_point);
  endtask

  task automatic wait_stopped();
    logic [31:0] value;
    bit error;
    int answered;
    int polls;
    while (s.state == ST_RUNNING || s.state == ST_STARTING) begin
      @(sample_point);
      if (cycle > watchdog_cycles - 100) begin
        fail("run did not end");
        return;
      end
    end
    polls = 0;
    do begin
      csr_access(1'b0, CSR_STATUS, 0, value, error, answered);
      polls++;
    end while (value[1:0] != ST_STOPPED && polls < 40);
    if (value[1:0] != ST_STOPPED)
      fail("site never reported stopped");
    s.observed_stopped();
  endtask

  // Counters, STATUS and the fail log of a stopped site against the model
  task automatic check_registers();
    read_expect(CSR_STATUS, s.status_word(ST_STOPPED));
    read_expect(CSR_CYCLE_COUNT, s.cycles);
    read_expect(CSR_STALL_COUNT, s.stall_count);
    read_expect(CSR_FAIL_COUNT, 32'(s.fail_count));
    read_expect(CSR_LOG_COUNT, s.log_count);
    read_expect(CSR_TIMEOUT_COUNT, s.timeout_count);
    read_expect(CSR_MATCH_COUNT, s.match_count);
    for (int n = 0; n < 4; n++)
      read_expect(CSR_PIN_FAILS + n, s.pin_fails[n]);
    for (int i = 0; i < s.log_count && i < 16; i++) begin
      read_expect(CSR_LOG + 2 * i, s.log_cycle[i]);
      read_expect(CSR_LOG + 2 * i + 1, s.log_pins[i]);
    end
  endtask

  // Address of the vector that the model expects at the port in a run cycle
  function automatic int address_at(int run_cycle);
    logic [31:0] codes;
    bit in_match;
    int address;
    int counted;
    if (!s.issued_at(s.run_start + run_cycle, codes, in_match, address, counted))
      return -1;
    return address;
  endfunction

  // ------------------------------------------------------------------
  // One-pass LOOP_LONG loops (test=one_pass)

  // A resident loop that lies PREFETCH_LINES - 1 lines before the end line
  // fills the ring up to the end line while it replays, so the jump to the
  // loop's first line waits for room until about the end line's write.
  localparam int RING_SPAN = PREFETCH_LINES - 1;

  // A one-pass loop from 0x400 around a resident loop at 0x408, RING_SPAN
  // lines before its end line
  function automatic void resident_in_one_pass_program(output int after_loop);
    int loop_end;
    loop_end = 2 * ('h204 + RING_SPAN) + 1;
    put('h400);
    put('h401, OP_LOOP_LONG, RING_SPAN + 4);
    straight_from('h402, 6);
    put('h408, OP_LOOP, 1);
    put('h409);
    put('h40A, OP_LOOP_END, 'hA5A);
    straight_from('h40B, loop_end - 'h40B);
    put(loop_end, OP_LOOP_END, 0);
    after_loop = loop_end + 1;
    straight_from(after_loop, 20);
    put(after_loop + 20, OP_HALT);
    halts_after(after_loop + 20);
  endfunction

  // A run that starts at a one-pass loop as long as the ring
  function automatic void one_pass_at_start_program(int first, output int after_loop);
    after_loop = first + 2 * PREFETCH_LINES;
    put(first, OP_LOOP_LONG, PREFETCH_LINES - 1);
    straight_from(first + 1, after_loop - first - 2);
    put(after_loop - 1, OP_LOOP_END, 0);
    straight_from(after_loop, 24);
    put(after_loop + 24, OP_HALT);
    halts_after(after_loop + 24);
  endfunction

  task automatic one_pass_run(input int start_address, input int after_loop, input int latency);
    int first;
    lateness_max = 0;
    start_run(start_address, latency, first);
    s.stall_allowed_at[after_loop] = 1'b1;
    wait_stopped();
    check_registers();
    if (s.halt_count != 1)
      fail("the run did not end at its HALT");
    $display("one_pass from %03h: %0d stall cycles at %03h, %0d cycles, responses up to %0d cycles late",
             start_address, s.stalls_allowed, after_loop, s.cycles, lateness_max);
  endtask

  task automatic test_one_pass();
    int after_loop;

    resident_in_one_pass_program(after_loop);
    one_pass_run('h400, after_loop, 4);
    if (s.stalls_allowed == 0 && address_at(after_loop - 'h400 + 3) != after_loop)
      fail($sformatf("vector %03h at run cycle %0d, expected %03h", address_at(after_loop - 'h400 + 3),
                     after_loop - 'h400 + 3, after_loop));

    // Responses one to three cycles late, each pattern in a run of its own.
    // A run of heads that each wait one cycle halves the rate of grants, which
    // still keeps up with issue. A single head that waits two or three cycles
    // delays the requests queued behind it by as much.
    one_pass_at_start_program('h600, after_loop);
    for (int from = 2; from <= PREFETCH_LINES - 3; from++) begin
      script_clear();
      for (int i = from; i < from + PREFETCH_LINES; i++)
        request_wait[i] = 1;
      one_pass_run('h600, after_loop, 4);
    end
    for (int at = 6; at <= PREFETCH_LINES; at++)
      for (int late = 2; late <= 3; late++) begin
        script_clear();
        request_wait[at] = late;
        one_pass_run('h600, after_loop, 4);
      end
  endtask

  // ------------------------------------------------------------------
  // One-pass LOOP_LONG loops in a nest of two (test=one_pass_nested)

  // A one-pass loop from 0x901 around a two-pass loop from 0x902 that holds a
  // one-line match loop at 0x904. In the second pass the match loop holds the
  // head while the ring fills up to the outer end line.
  function automatic void one_pass_outer_program(output int outer_end);
    outer_end = 2 * ('h482 + RING_SPAN) + 1;
    put('h900);
    put('h901, OP_LOOP_LONG, (outer_end >> 1) - 'h480);
    put('h902, OP_LOOP_LONG, 6);
    put('h903);
    put('h904, OP_MATCH, 20);
    put('h905, OP_MATCH_END);
    straight_from('h906, 9);
    put('h90F, OP_LOOP_END, 1);
    straight_from('h910, outer_end - 'h910);
    put(outer_end, OP_LOOP_END, 0);
    straight_from(outer_end + 1, 20);
    put(outer_end + 21, OP_HALT);
    halts_after(outer_end + 21);
  endfunction

  // A two-pass loop from 0x501 around a resident loop at 0x508 and a one-pass
  // loop from 0x50C, whose end line lies RING_SPAN lines after the resident
  // loop's first line
  function automatic void one_pass_inner_program(output int inner_end);
    int outer_end;
    inner_end = 2 * ('h284 + RING_SPAN) + 1;
    outer_end = inner_end + 6;
    put('h500);
    put('h501, OP_LOOP_LONG, (outer_end >> 1) - 'h280);
    straight_from('h502, 6);
    put('h508, OP_LOOP, 1);
    put('h509);
    put('h50A, OP_LOOP_END, 'hA5A);
    put('h50B);
    put('h50C, OP_LOOP_LONG, (inner_end >> 1) - 'h286);
    straight_from('h50D, inner_end - 'h50D);
    put(inner_end, OP_LOOP_END, 0);
    straight_from(inner_end + 1, 5);
    put(outer_end, OP_LOOP_END, 1);
    straight_from(outer_end + 1, 20);
    put(outer_end + 21, OP_HALT);
    halts_after(outer_end + 21);
  endfunction

  // A one-pass loop from 0x701 whose end line follows that of a two-pass
  // loop from 0x702, so the jump back to 0x701 is asked for while the inner
  // loop is still open
  function automatic void outer_jump_program();
    put('h700);
    put('h701, OP_LOOP_LONG, 8);
    put('h702, OP_LOOP_LONG, 6);
    straight_from('h703, 12);
    put('h70F, OP_LOOP_END, 1);
    put('h710);
    put('h711, OP_LOOP_END, 0);
    straight_from('h712, 20);
    put('h726, OP_HALT);
    halts_after('h726);
  endfunction

  // Every issue of a loop's end vector must be followed by the vector after it
  function automatic void check_exits(int loop_end, int count);
    int seen;
    int next;
    seen = 0;
    for (int r = 0; r < s.cycles; r++)
      if (address_at(r) == loop_end) begin
        seen++;
        next = r + 1;
        while (next < s.cycles && address_at(next) < 0)
          next++;
        if (address_at(next) != loop_end + 1)
          fail($sformatf("vector %03h after the end vector %03h in run cycle %0d, expected %03h",
                         address_at(next), loop_end, r, loop_end + 1));
      end
    if (seen != count)
      fail($sformatf("end vector %03h issued %0d times, expected %0d", loop_end, seen, count));
  endfunction

  task automatic test_one_pass_nested();
    int loop_end;
    int ready_low [2] = '{0, 3};

    // Request RING_SPAN + 9, the outer end line's, waits three cycles, so its
    // write meets the match loop's exit, which makes room for the jump to 0x901
    one_pass_outer_program(loop_end);
    script_clear();
    request_wait[RING_SPAN + 9] = 3;
    one_pass_run('h900, loop_end + 1, 2);
    check_exits(loop_end, 1);

    // The resident loop's exit gives room for the jump back to 0x50C in the
    // cycle of the inner end line's write, in both outer passes
    one_pass_inner_program(loop_end);
    script_clear();
    one_pass_run('h500, loop_end + 1, 4);
    check_exits(loop_end, 2);
    if (s.stalls_allowed == 0 && address_at(loop_end - 'h4FF + 3) != loop_end + 1)
      fail($sformatf("vector %03h at run cycle %0d, expected %03h", address_at(loop_end - 'h4FF + 3),
                     loop_end - 'h4FF + 3, loop_end + 1));

    // The jump to 0x701 goes out two cycles before the inner end line's
    // write, or in that cycle when ready is low for three cycles from the
    // request of line 0x388
    outer_jump_program();
    foreach (ready_low[i]) begin
      script_clear();
      hold_line = 'h388;
      hold_cycles = ready_low[i];
      one_pass_run('h700, 'h712, 4);
      check_exits('h711, 1);
    end
  endtask

  // ------------------------------------------------------------------
  // Fail log read raised as the drain ends (test=log_read_drain)

  task automatic test_log_read_drain();
    int first;
    int last;
    int answered;
    logic [31:0] value;
    logic [31:0] entry;
    bit error;
    string name;

    straight_from('h300, 12, 4);
    put('h30C, OP_HALT, 0, 4);
    halts_after('h30C);

    // csr_valid rises from the cycle of the last vector's answer (H+L) on,
    // once for each word of entry 10 and each cycle, each in a run of its own
    for (int offset = 0; offset <= 7; offset++)
      for (int word = 0; word < 2; word++) begin
        script_clear();
        fail_outside = 1'b1;
        start_run('h300, 5, first);
        last = first + 12;
        csr_access(1'b0, CSR_LOG + 20 + word, 0, value, error, answered, last + 5 + offset);
        if (s.last_issue != last || s.log_count != 13)
          fail($sformatf("run ended in cycle %0d with %0d log entries, expected %0d and 13", s.last_issue, s.log_count, last));
        entry = word == 0 ? 32'(s.log_cycle[10]) : 32'(s.log_pins[10]);
        name = word == 0 ? "LOG_CYCLE[10]" : "LOG_PINS[10]";
        if (!error && value !== entry)
          fail($sformatf("%s raised in cycle H+L+%0d gave %08h, expected %08h or a refusal", name, offset, value, entry));
        $display("log_read_drain: %s raised in cycle H+L+%0d, %s", name, offset, error ? "refused" : $sformatf("%08h", value));
        wait_stopped();
        check_registers();
      end
  endtask

  // ------------------------------------------------------------------
  // Stall inside a match loop's pass (test=stall_in_pass)

  task automatic test_stall_in_pass();
    int first;

    straight_from('h800, 40);
    put('h828, OP_MATCH, 10);
    straight_from('h829, 9);
    put('h832, OP_MATCH_END);
    straight_from('h833, 12);
    put('h83F, OP_HALT);
    halts_after('h83F);

    // Line 0x417 holds the body's seventh and eighth vectors. Ready held low
    // for 25 cycles from the cycle the site asks for it leaves pass 1 ten
    // stall cycles at vector 0x82E, and pass 2 then ends in run cycle 71.
    // Each slot beyond 12 holds two more vectors, so the hold grows by two.
    loop_answer = LOOP_FIRST_FAILS_AT_END;
    hold_line = 'h417;
    hold_cycles = 25 + 2 * (PREFETCH_LINES - 12);
    start_run('h800, 3, first);
    s.stall_allowed_at['h82E] = 1'b1;
    wait_stopped();
    check_registers();
    if (s.stalls_allowed != 10)
      fail($sformatf("%0d stall cycles at vector 82E, the hold on line 417 is meant to give 10", s.stalls_allowed));
    if (address_at(80) != 'h833)
      fail($sformatf("vector %03h at run cycle 80, expected 833 after the second pass", address_at(80)));
    if (s.match_count != 1 || s.timeout_count != 0)
      fail($sformatf("%0d matches and %0d timeouts, expected 1 and 0", s.match_count, s.timeout_count));
    $display("stall_in_pass: %0d stall cycles, vector %03h at run cycle 80", s.stalls_allowed, address_at(80));
  endtask

  // ------------------------------------------------------------------
  // STOP during the last pass of a match loop (test=stop_in_pass)

  task automatic test_stop_in_pass();
    int first;
    int stop_cycle;
    int answered;
    logic [31:0] value;
    bit error;

    straight_from('h140, 4);
    put('h144, OP_MATCH, 1);
    straight_from('h145, 2);
    put('h147, OP_MATCH_END);
    straight_from('h148, 6);
    put('h14E, OP_HALT);
    halts_after('h14E);

    // Pass 1 is issued in run cycles 4 to 7 and pass 2 in 8 to 11
    for (int stop_at = 8; stop_at <= 12; stop_at++) begin
      script_clear();
      loop_answer = LOOP_FAIL;
      start_run('h140, 9, first);
      stop_cycle = first + stop_at;
      s.request_stop(stop_cycle + 1, stop_cycle + 1, 1'b0);
      csr_access(1'b1, CSR_CONTROL, 2, value, error, answered, stop_cycle - 2);
      if (error || answered != stop_cycle)
        fail($sformatf("STOP answered in cycle %0d (error %0d), aimed at %0d", answered, error, stop_cycle));
      wait_stopped();
      check_registers();
      if (s.timeout_count != (stop_at >= 11) || s.status_word(ST_STOPPED) != (stop_at >= 11 ? 'h28 : 'h08))
        fail($sformatf("the model gives STATUS %02h and %0d timeouts for a STOP in run cycle %0d",
                       s.status_word(ST_STOPPED), s.timeout_count, stop_at));
      $display("stop_in_pass: STOP in run cycle %0d, last vector %03h", stop_at, address_at(stop_at));
    end
  endtask

  // ------------------------------------------------------------------
  // Test selection

  task automatic run_test(input string name);
    case (name)
      "one_pass":        test_one_pass();
      "one_pass_nested": test_one_pass_nested();
      "log_read_drain":  test_log_read_drain();
      "stall_in_pass":   test_stall_in_pass();
      "stop_in_pass":    test_stop_in_pass();
      default:           fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin : tests
    string names [$];
    int from;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "one_pass,one_pass_nested,log_read_drain,stall_in_pass,stop_in_pass";
    wait (s != null);
    power_up();

    // A run may name several tests, separated by commas, which run in turn
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    foreach (names[i]) begin
      script_clear();
      watchdog_cycles = cycle + 20000;
      run_test(names[i]);
    end
    wait_cycles(20);
    if (s.state != ST_STOPPED)
      fail("site not stopped at the end");
    $display("test %s: %0d cycles, %0d prefetch lines", test_name, cycle, PREFETCH_LINES);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
