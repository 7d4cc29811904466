// Reference model of RAVINE-MLR at the top's ports, stepped by the bench once a core cycle.
// Each site model runs the pattern by the sequencer rules, compares the answers to its own
// issued vectors and keeps the counters and the fail log. Timing that the ports do not show,
// such as AXI latency or the end of a drain, is a window in which the model follows the ports.
package ravine_mlr_model_pkg;

  // Micro-ops
  localparam int OP_NEXT       = 0;
  localparam int OP_REPEAT     = 1;
  localparam int OP_LOOP       = 2;
  localparam int OP_LOOP_LONG  = 3;
  localparam int OP_LOOP_END   = 4;
  localparam int OP_MATCH      = 5;
  localparam int OP_MATCH_END  = 6;
  localparam int OP_MATCH_WAIT = 7;
  localparam int OP_REJOIN     = 8;
  localparam int OP_HALT       = 9;

  // Pin states
  localparam int PIN_D0 = 0;
  localparam int PIN_D1 = 1;
  localparam int PIN_Z  = 2;
  localparam int PIN_L  = 3;
  localparam int PIN_H  = 4;
  localparam int PIN_M  = 5;
  localparam int PIN_X  = 6;

  // Site states as STATUS reports them
  localparam int ST_STOPPED  = 0;
  localparam int ST_RUNNING  = 1;
  localparam int ST_DRAINING = 2;
  localparam int ST_STARTING = 3;

  // Top registers
  localparam int ADDR_ID            = 'h000;
  localparam int ADDR_SITE_ENABLE   = 'h004;
  localparam int ADDR_SITE_STATE    = 'h008;
  localparam int ADDR_IRQ_STATUS    = 'h00C;
  localparam int ADDR_IRQ_ENABLE    = 'h010;
  localparam int ADDR_FILL_COUNT    = 'h014;
  localparam int ADDR_RELEASE_COUNT = 'h018;
  localparam logic [31:0] ID_VALUE  = 32'h524D_0002;

  // Site registers (word addresses)
  localparam int CSR_CONTROL       = 'h000;
  localparam int CSR_START_ADDRESS = 'h001;
  localparam int CSR_LATENCY       = 'h002;
  localparam int CSR_STATUS        = 'h003;
  localparam int CSR_CYCLE_COUNT   = 'h004;
  localparam int CSR_STALL_COUNT   = 'h005;
  localparam int CSR_FAIL_COUNT    = 'h006;
  localparam int CSR_LOG_COUNT     = 'h007;
  localparam int CSR_TIMEOUT_COUNT = 'h008;
  localparam int CSR_MATCH_COUNT   = 'h009;
  localparam int CSR_PIN_FAILS     = 'h010;
  localparam int CSR_LOG           = 'h200;

  // AXI responses and what the model expects of one
  localparam int RESP_OKAY   = 0;
  localparam int RESP_SLVERR = 2;
  localparam int EXPECT_OKAY   = 0;
  localparam int EXPECT_SLVERR = 1;
  localparam int EXPECT_EITHER = 2;

  // Cycle counts of the specification
  localparam int START_DELAY   = 24;
  localparam int EXIT_DELAY    = 6;

  // From the controller's decision to the first post-label vector at the drive port, we count
  // the release register, the site's port register and the three issue registers.
  localparam int RELEASE_DELAY = 5;

  // Slack of a counter read against the model's nominal timing
  localparam int READ_SLACK = 6;

  // On an idle slave, a top register access reads or writes its register in the core
  // cycle ACCESS_DELAY after the cycle that takes it, and is answered ANSWER_DELAY later
  localparam int ACCESS_DELAY = 5;
  localparam int ANSWER_DELAY = 5;

  localparam int LINES     = 2048;
  localparam int HISTORY   = 512;
  localparam int SNAPSHOTS = 512;

  // Reporting
  int error_count = 0;
  int now = 0;

  bit verbose = 0;

  function automatic void note(string text);
    if (verbose)
      $display("cycle %0d: %s", now, text);
  endfunction

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL cycle %0d: %s", now, text);
  endfunction

  // Pattern memory as written through the fill port
  logic [127:0] pattern [LINES];
  bit           pattern_known [LINES];

  function automatic void pattern_clear();
    for (int i = 0; i < LINES; i++) begin
      pattern[i] = '0;
      pattern_known[i] = 1'b0;
    end
  endfunction

  // Vector fields
  function automatic logic [63:0] make_vector(logic [47:0] pins, int op, int operand);
    logic [3:0]  code;
    logic [11:0] count;
    code  = op[3:0];
    count = operand[11:0];
    return {code, count, pins};
  endfunction

  function automatic int vector_op(logic [63:0] v);
    return int'(v[63:60]);
  endfunction

  function automatic int vector_operand(logic [63:0] v);
    return int'(v[59:48]);
  endfunction

  function automatic int pin_state(logic [63:0] v, int n);
    return int'(v[3*n +: 3]);
  endfunction

  function automatic logic [47:0] set_pin(logic [47:0] pins, int n, int state);
    logic [2:0] code;
    code = state[2:0];
    pins[3*n +: 3] = code;
    return pins;
  endfunction

  function automatic logic [47:0] all_pins(int state);
    logic [47:0] pins;
    for (int n = 0; n < 16; n++)
      pins = set_pin(pins, n, state);
    return pins;
  endfunction

  function automatic logic [31:0] expected_codes(logic [63:0] v);
    logic [31:0] codes;
    codes = '0;
    for (int n = 0; n < 16; n++)
      case (pin_state(v, n))
        PIN_L:   codes[2*n +: 2] = 2'd1;
        PIN_H:   codes[2*n +: 2] = 2'd2;
        PIN_M:   codes[2*n +: 2] = 2'd3;
        default: codes[2*n +: 2] = 2'd0;
      endcase
    return codes;
  endfunction

  // Output register after issuing v, where mask keeps the previous pin values
  function automatic void apply_drive(logic [63:0] v, inout logic [15:0] drive, inout logic [15:0] enable);
    for (int n = 0; n < 16; n++)
      case (pin_state(v, n))
        PIN_D0: begin
          drive[n]  = 1'b0;
          enable[n] = 1'b1;
        end
        PIN_D1: begin
          drive[n]  = 1'b1;
          enable[n] = 1'b1;
        end
        PIN_Z, PIN_L, PIN_H, PIN_M: begin
          drive[n]  = 1'b0;
          enable[n] = 1'b0;
        end
        default: ;
      endcase
  endfunction

  function automatic logic [15:0] failing_pins(logic [31:0] codes, logic [15:0] high, logic [15:0] low);
    logic [15:0] failing;
    failing = '0;
    for (int n = 0; n < 16; n++)
      case (codes[2*n +: 2])
        2'd1: failing[n] = !(low[n] && !high[n]);
        2'd2: failing[n] = !(high[n] && !low[n]);
        2'd3: failing[n] = high[n] || low[n];
        default: failing[n] = 1'b0;
      endcase
    return failing;
  endfunction

  function automatic bit is_structure(int op);
    return op == OP_LOOP || op == OP_LOOP_LONG || op == OP_LOOP_END || op == OP_MATCH || op == OP_MATCH_END;
  endfunction

  // Two loop micro-ops in one line, apart from a loop of one line
  function automatic bit line_clash(int first, int second);
    if (!is_structure(first) || !is_structure(second))
      return 0;
    return !((first == OP_LOOP && second == OP_LOOP_END) || (first == OP_MATCH && second == OP_MATCH_END));
  endfunction

  function automatic int lines_between(int from_address, int to_address);
    return ((to_address >> 1) - (from_address >> 1)) & (LINES - 1);
  endfunction

  function automatic int saturate16(int value);
    return value > 65535 ? 65535 : value;
  endfunction

  // Sequencer, compare, counters and fail log of one site
  class site_model;
    int index;

    // Registers
    int start_address;
    int latency;

    // Run
    int state;
    int start_lo;
    int start_hi;
    int run_start;
    int run_latency;
    int cycles;
    int last_issue;
    int stop_lo;
    int stop_hi;
    int active_from;
    int active_to;
    bit halt_next;

    // Requests whose timing the ports do not show
    bit stop_pending;
    bit stop_optional;
    int stop_aim;
    int stop_request_lo;
    int stop_request_hi;
    bit reset_pending;
    int reset_lo;
    int reset_hi;

    // Sequencer
    int pc;
    int depth;
    int loop_start [2];
    int loop_left [2];
    bit loop_long [2];
    int loop_span [2];
    int loop_back;
    int event_mark [$];
    bit match_on;
    int match_begin;
    int match_end;
    int match_max;
    int match_pass;
    int match_id;
    int match_exit_at;
    int match_back;
    bit repeating;
    int repeat_left;
    bit waiting;
    int wait_arrival;
    int label_address;
    logic [15:0] label_drive;
    logic [15:0] label_enable;
    bit release_due;
    bit release_optional;
    int optional_lo;
    int optional_group;
    int optional_mask;
    bit release_seen_optional;
    int release_lo;
    int release_hi;
    int release_group;
    logic [15:0] out_drive;
    logic [15:0] out_enable;
    logic [127:0] kept_line [int];

    // Issue history by global cycle
    int          h_cycle [HISTORY];
    bit          h_issued [HISTORY];
    logic [31:0] h_codes [HISTORY];
    bit          h_in_match [HISTORY];
    int          h_loop [HISTORY];
    int          h_pass [HISTORY];
    bit          h_last [HISTORY];
    int          h_run_cycle [HISTORY];
    int          h_address [HISTORY];

    // Compare side
    int cmp_loop;
    int cmp_pass;
    bit cmp_ok;

    // Counters and flags
    longint fail_count;
    int pin_fails [16];
    int log_count;
    int log_cycle [256];
    int log_pins [256];
    int timeout_count;
    int match_count;
    int stall_count;
    bit halted;
    bit stopped_by_stop;
    bit program_error;
    bit timed_out;
    bit overflow;

    // Snapshots of the registers by global cycle, for reads during a run
    int     s_cycle [SNAPSHOTS];
    int     s_status [SNAPSHOTS];
    bit     s_maybe_stopped [SNAPSHOTS];
    int     s_cycles [SNAPSHOTS];
    int     s_stalls [SNAPSHOTS];
    longint s_fails [SNAPSHOTS];
    int     s_logs [SNAPSHOTS];
    int     s_timeouts [SNAPSHOTS];
    int     s_matches [SNAPSHOTS];
    int     s_pins [SNAPSHOTS][16];

    // Measurements at the pins
    int exit_watch_from [$];
    logic [31:0] exit_watch_pattern [$];
    int exit_measured [$];
    int exit_cycles_max;
    int stalls_seen;
    int stalls_allowed;
    bit stall_allowed_at [int];
    int mismatches;
    int release_seen_group;
    bit release_seen;

    // Events for the controller and interrupt models
    bit active_fell;
    int halt_count;

    function new(int k);
      index = k;
      for (int i = 0; i < HISTORY; i++) begin
        h_cycle[i] = -1;
        h_issued[i] = 1'b0;
        h_codes[i] = '0;
        h_in_match[i] = 1'b0;
        h_loop[i] = 0;
        h_pass[i] = 0;
        h_last[i] = 1'b0;
        h_run_cycle[i] = 0;
        h_address[i] = 0;
      end
      for (int i = 0; i < SNAPSHOTS; i++)
        s_cycle[i] = -1;
      exit_cycles_max = -1;
      stalls_seen = 0;
      stalls_allowed = 0;
      mismatches = 0;
      halt_count = 0;
      core_reset();
    endfunction

    function void clear_counters();
      fail_count = 0;
      for (int n = 0; n < 16; n++)
        pin_fails[n] = 0;
      log_count = 0;
      for (int i = 0; i < 256; i++) begin
        log_cycle[i] = 0;
        log_pins[i] = 0;
      end
      timeout_count = 0;
      match_count = 0;
      stall_count = 0;
      cycles = 0;
      halted = 1'b0;
      stopped_by_stop = 1'b0;
      program_error = 1'b0;
      timed_out = 1'b0;
      overflow = 1'b0;
    endfunction

    function void clear_sequencer();
      depth = 0;
      loop_back = -1;
      match_on = 1'b0;
      match_begin = 0;
      match_end = -1;
      match_max = 0;
      match_pass = 0;
      match_exit_at = -1;
      match_back = -1;
      repeating = 1'b0;
      repeat_left = 0;
      waiting = 1'b0;
      release_due = 1'b0;
      release_optional = 1'b0;
      halt_next = 1'b0;
      event_mark.delete();
      cmp_loop = -1;
      cmp_pass = -1;
      cmp_ok = 1'b1;
      for (int i = 0; i < 2; i++) begin
        loop_start[i] = 0;
        loop_left[i] = 0;
        loop_long[i] = 1'b0;
        loop_span[i] = 0;
      end
    endfunction

    function void core_reset();
      start_address = 0;
      latency = 2;
      state = ST_STOPPED;
      run_start = -1000000;
      run_latency = 2;
      last_issue = -1000000;
      stop_lo = -1000000;
      stop_hi = -1000000;
      active_from = 1000000000;
      active_to = 1000000000;
      stop_pending = 1'b0;
      stop_optional = 1'b0;
      stop_aim = -1;
      reset_pending = 1'b0;
      pc = 0;
      match_id = 0;
      out_drive = '0;
      out_enable = '0;
      kept_line.delete();
      exit_watch_from.delete();
      exit_watch_pattern.delete();
      release_seen = 1'b0;
      active_fell = 1'b0;
      clear_counters();
      clear_sequencer();
    endfunction

    // Vector at a 12-bit address, from this site's own copy where it keeps one
    function logic [63:0] vector_at(int address);
      int line;
      logic [127:0] data;
      line = (address >> 1) & (LINES - 1);
      if (kept_line.exists(line))
        data = kept_line[line];
      else begin
        if (!pattern_known[line])
          fail($sformatf("site %0d runs into line %0d, which was never filled", index, line));
        data = pattern[line];
      end
      return address[0] ? data[127:64] : data[63:0];
    endfunction

    function bit is_active(int g);
      return g >= active_from && g <= active_to;
    endfunction

    function bit flag_waiting(int g);
      return waiting && !release_due && wait_arrival < g;
    endfunction

    // Vector issued in global cycle g, for the device model
    function bit issued_at(int g, output logic [31:0] codes, output bit in_match, output int address, output int run_cycle);
      int i;
      i = ((g % HISTORY) + HISTORY) % HISTORY;
      codes = h_codes[i];
      in_match = h_in_match[i];
      address = h_address[i];
      run_cycle = h_run_cycle[i];
      return h_cycle[i] == g && h_issued[i];
    endfunction

    // Requests from the register bus, with the window in which they take effect
    // The site counts as active for the rejoin controller from the earliest cycle START can be taken
    function void request_start(int lo, int hi);
      state = ST_STARTING;
      active_from = lo - START_DELAY;
      active_to = 1000000000;
      start_lo = lo;
      start_hi = hi;
    endfunction

    function void request_stop(int lo, int hi, bit optional_stop);
      if (state == ST_RUNNING || state == ST_STARTING) begin
        stop_pending = 1'b1;
        stop_optional = optional_stop;
        stop_request_lo = lo;
        stop_request_hi = hi;
      end
    endfunction

    function void request_reset(int lo, int hi);
      reset_pending = 1'b1;
      reset_lo = lo;
      reset_hi = hi;
    endfunction

    function void schedule_release(int g, int lo, int hi, int group);
      release_due = 1'b1;
      release_lo = lo;
      release_hi = hi;
      release_group = group;
    endfunction

    // A release that depends on whether a START in flight has been taken yet
    function void schedule_optional(int lo, int group, int mask);
      release_optional = 1'b1;
      optional_lo = lo;
      optional_group = group;
      optional_mask = mask;
    endfunction

    // Reported-stopped window after the last issued vector
    function void end_run(int g);
      int fetch_end;
      last_issue = g - 1;
      note($sformatf("site %0d: last vector in cycle %0d", index, g - 1));
      state = ST_DRAINING;
      active_to = g - 1;
      active_fell = 1'b1;
      waiting = 1'b0;
      release_due = 1'b0;
      release_optional = 1'b0;
      repeating = 1'b0;
      stop_pending = 1'b0;
      stop_lo = last_issue + run_latency + 1;
      fetch_end = last_issue + 24;
      stop_hi = (stop_lo > fetch_end ? stop_lo : fetch_end) + 12;
      out_drive = '0;
      out_enable = '0;

      // A run that ends before a decided exit never shows the vector after the loop
      while (exit_watch_from.size() > 0 && exit_watch_from[$] + EXIT_DELAY > last_issue) begin
        void'(exit_watch_from.pop_back());
        void'(exit_watch_pattern.pop_back());
      end
    endfunction

    function void program_fault(int g, string why);
      note($sformatf("site %0d: program error, %s, at vector %0d", index, why, pc));
      program_error = 1'b1;
      end_run(g);
    endfunction

    function void record(int g, bit issued, logic [31:0] codes, bit in_match, int loop, int pass, bit last, int address);
      int i;
      i = g % HISTORY;
      h_cycle[i] = g;
      h_issued[i] = issued;
      h_codes[i] = codes;
      h_in_match[i] = in_match;
      h_loop[i] = loop;
      h_pass[i] = pass;
      h_last[i] = last;
      h_run_cycle[i] = cycles;
      h_address[i] = address;
    endfunction

    function void emit(int g, int address, logic [63:0] v, bit in_match, bit last);
      apply_drive(v, out_drive, out_enable);
      record(g, 1'b1, expected_codes(v), in_match, match_id, match_pass, last, address);
      cycles++;
    endfunction

    // Compare of the answers at the port in cycle g
    function void compare_step(int g, logic [15:0] high, logic [15:0] low);
      int issue_cycle;
      int i;
      logic [15:0] failing;
      if (state == ST_STOPPED || state == ST_STARTING)
        return;
      issue_cycle = g - run_latency;
      if (issue_cycle < run_start || issue_cycle > last_issue)
        return;
      i = issue_cycle % HISTORY;
      if (h_cycle[i] != issue_cycle || !h_issued[i])
        return;
      failing = failing_pins(h_codes[i], high, low);
      if (h_in_match[i]) begin
        if (h_loop[i] != cmp_loop || h_pass[i] != cmp_pass) begin
          cmp_loop = h_loop[i];
          cmp_pass = h_pass[i];
          cmp_ok = 1'b1;
        end
        if (failing != 0)
          cmp_ok = 1'b0;
        if (h_last[i] && cmp_ok && match_on && state == ST_RUNNING && h_loop[i] == match_id && match_exit_at < 0) begin
          match_exit_at = g + EXIT_DELAY;
          note($sformatf("site %0d: match of loop %0d pass %0d, exit due in cycle %0d", index, h_loop[i], h_pass[i], match_exit_at));
          watch_exit(g);
        end
      end
      else if (failing != 0) begin
        if (fail_count < 64'hFFFF_FFFF)
          fail_count++;
        for (int n = 0; n < 16; n++)
          if (failing[n])
            pin_fails[n] = saturate16(pin_fails[n] + 1);
        if (log_count < 256) begin
          log_cycle[log_count] = h_run_cycle[i];
          log_pins[log_count] = int'(failing);
          log_count++;
        end
        else
          overflow = 1'b1;
      end
    endfunction

    // Pins of the first vector after the loop, to time the exit at the port
    function void watch_exit(int g);
      logic [63:0] after;
      logic [15:0] drive;
      logic [15:0] enable;
      logic [63:0] body;
      int address;
      if (match_end < 0)
        return;
      after = vector_at((match_end + 1) & 4095);
      drive = out_drive;
      enable = out_enable;
      apply_drive(after, drive, enable);
      address = match_begin;
      while (1) begin
        logic [15:0] body_drive;
        logic [15:0] body_enable;
        body = vector_at(address);
        body_drive = out_drive;
        body_enable = out_enable;
        apply_drive(body, body_drive, body_enable);
        if (body_drive == drive && body_enable == enable)
          return;
        if (address == match_end)
          break;
        address = (address + 1) & 4095;
      end
      exit_watch_from.push_back(g);
      exit_watch_pattern.push_back({drive, enable});
    endfunction

    function void measure_exit(int g, logic [15:0] seen_drive, logic [15:0] seen_enable);
      while (exit_watch_from.size() > 0) begin
        if ({seen_drive, seen_enable} == exit_watch_pattern[0]) begin
          int count;
          count = g - exit_watch_from[0];
          exit_measured.push_back(count);
          if (count > exit_cycles_max)
            exit_cycles_max = count;
          void'(exit_watch_from.pop_front());
          void'(exit_watch_pattern.pop_front());
        end
        else if (g - exit_watch_from[0] > 40) begin
          fail($sformatf("site %0d: no first post-loop vector at the port within 40 cycles of the match at cycle %0d", index, exit_watch_from[0]));
          void'(exit_watch_from.pop_front());
          void'(exit_watch_pattern.pop_front());
        end
        else
          break;
      end
    endfunction

    // Match-loop events that the vector at pc pushes: a begin with a loop's first pass,
    // and an end with the vector that ends its last pass. A matching pass pushes its end
    // with the first vector after the loop, and never makes a fifth.
    function int events_pushed(int op, int n);
      bit fresh;
      case (op)
        OP_MATCH:      return match_back == pc ? 0 : 1;
        OP_MATCH_END:  return match_on && match_pass >= match_max ? 1 : 0;
        OP_MATCH_WAIT: begin
          fresh = !(match_on && match_begin == pc);
          return int'(fresh) + int'(fresh ? n == 0 : match_pass >= match_max);
        end
        default:       return 0;
      endcase
    endfunction

    // Events in flight in cycle x, each until the compare of the vector it marks
    function int events_in_flight(int x);
      int count;
      while (event_mark.size() > 0 && event_mark[0] + run_latency < x - 8)
        void'(event_mark.pop_front());
      count = 0;
      foreach (event_mark[i])
        if (event_mark[i] + run_latency >= x)
          count++;
      return count;
    endfunction

    // Decode and issue the vector at pc, or stop the site and return 0
    function bit issue_vector(int g);
      logic [63:0] v;
      int op;
      int n;
      v = vector_at(pc);
      op = vector_op(v);
      n = vector_operand(v);

      // Program rules
      if (op > OP_HALT) begin
        program_fault(g, "reserved opcode");
        return 0;
      end
      if (pc[0] && line_clash(vector_op(vector_at(pc & ~1)), op)) begin
        program_fault(g, "two loop operations in one line");
        return 0;
      end
      for (int i = 0; i < depth; i++)
        if (!loop_long[i] && lines_between(loop_start[i], pc) >= 6) begin
          program_fault(g, "resident loop reaching a seventh line");
          return 0;
        end
      if (match_on && lines_between(match_begin, pc) >= 6) begin
        program_fault(g, "match loop reaching a seventh line");
        return 0;
      end
      if (match_on && !(pc == match_begin && match_back == pc) && !(op == OP_NEXT || op == OP_MATCH_END)) begin
        program_fault(g, "operation inside a match loop");
        return 0;
      end
      if (op == OP_LOOP_LONG && loop_back != pc && n < 6) begin
        program_fault(g, "LOOP_LONG span under 7 lines");
        return 0;
      end
      if (events_pushed(op, n) > 0 && events_in_flight(g - 2) + events_pushed(op, n) > 4) begin
        program_fault(g, "fifth match-loop event in flight");
        return 0;
      end

      case (op)
        OP_NEXT: begin
          emit(g, pc, v, match_on, 1'b0);
          pc = (pc + 1) & 4095;
        end
        OP_REPEAT: begin
          emit(g, pc, v, 1'b0, 1'b0);
          if (n > 0) begin
            repeating = 1'b1;
            repeat_left = n;
          end
          else
            pc = (pc + 1) & 4095;
        end
        OP_LOOP, OP_LOOP_LONG: begin
          if (loop_back == pc)
            loop_back = -1;
          else begin
            if (depth == 2) begin
              program_fault(g, "counted loops nested three deep");
              return 0;
            end
            // A LOOP_LONG gives its span, and its LOOP_END the passes
            loop_start[depth] = pc;
            loop_long[depth] = op == OP_LOOP_LONG;
            loop_left[depth] = op == OP_LOOP_LONG ? -1 : n;
            loop_span[depth] = n + 1;
            depth++;
          end
          emit(g, pc, v, 1'b0, 1'b0);
          pc = (pc + 1) & 4095;
        end
        OP_LOOP_END: begin
          if (depth == 0) begin
            program_fault(g, "LOOP_END with no open loop");
            return 0;
          end
          if (loop_long[depth-1] && lines_between(loop_start[depth-1], pc) != loop_span[depth-1] - 1) begin
            program_fault(g, "LOOP_END outside the last line of the LOOP_LONG span");
            return 0;
          end
          emit(g, pc, v, 1'b0, 1'b0);
          if (loop_long[depth-1] && loop_left[depth-1] < 0)
            loop_left[depth-1] = n;
          if (loop_left[depth-1] > 0) begin
            loop_left[depth-1]--;
            pc = loop_start[depth-1];
            loop_back = pc;
          end
          else begin
            depth--;
            pc = (pc + 1) & 4095;
          end
        end
        OP_MATCH: begin
          if (match_back == pc)
            match_back = -1;
          else begin
            event_mark.push_back(g);
            match_on = 1'b1;
            match_begin = pc;
            match_end = -1;
            match_max = n + 1;
            match_pass = 1;
            match_id++;
            match_exit_at = -1;
          end
          emit(g, pc, v, 1'b1, 1'b0);
          pc = (pc + 1) & 4095;
        end
        OP_MATCH_END: begin
          if (!match_on) begin
            program_fault(g, "MATCH_END with no open match loop");
            return 0;
          end
          match_end = pc;
          emit(g, pc, v, 1'b1, 1'b1);
          if (match_pass < match_max) begin
            match_pass++;
            pc = match_begin;
            match_back = pc;
          end
          else
            leave_by_timeout(g);
        end
        OP_MATCH_WAIT: begin
          if (!(match_on && match_begin == pc)) begin
            event_mark.push_back(g);
            match_on = 1'b1;
            match_begin = pc;
            match_end = pc;
            match_max = n + 1;
            match_pass = 1;
            match_id++;
            match_exit_at = -1;
          end
          emit(g, pc, v, 1'b1, 1'b1);
          if (match_pass < match_max) begin
            match_pass++;
            match_back = pc;
          end
          else
            leave_by_timeout(g);
        end
        OP_REJOIN: begin
          emit(g, pc, v, 1'b0, 1'b0);
          waiting = 1'b1;
          wait_arrival = g;
          note($sformatf("site %0d: at the label at %0d", index, pc));
          label_address = pc;
          label_drive = out_drive;
          label_enable = out_enable;
          release_due = 1'b0;
          release_optional = 1'b0;
          begin
            logic [15:0] drive;
            logic [15:0] enable;
            drive = out_drive;
            enable = out_enable;
            apply_drive(vector_at((pc + 1) & 4095), drive, enable);
            if (drive == out_drive && enable == out_enable)
              fail($sformatf("bench program: the vector after the label at %0d looks like the label", pc));
          end
        end
        OP_HALT: begin
          emit(g, pc, v, 1'b0, 1'b0);
          halt_next = 1'b1;
          halted = 1'b1;
          halt_count++;
        end
        default: ;
      endcase
      return 1;
    endfunction

    // A match decided in time for the vector after the last pass counts as a match
    function void leave_by_timeout(int g);
      event_mark.push_back(g + 1);
      match_on = 1'b0;
      match_back = -1;
      pc = (pc + 1) & 4095;
      if (match_exit_at == g + 1)
        match_count = saturate16(match_count + 1);
      else begin
        timeout_count = saturate16(timeout_count + 1);
        timed_out = 1'b1;
      end
    endfunction

    // One core cycle, given the outputs seen at the drive port
    function void issue_step(int g, logic [15:0] seen_drive, logic [15:0] seen_enable);
      bit quiet;
      logic [15:0] before_drive;
      logic [15:0] before_enable;
      quiet = seen_drive == 0 && seen_enable == 0;
      before_drive = out_drive;
      before_enable = out_enable;
      active_fell = 1'b0;

      // Core reset reaches the site within its window
      if (reset_pending) begin
        if (g >= reset_lo && (quiet || g >= reset_hi || state == ST_STOPPED || state == ST_DRAINING)) begin
          core_reset();
          record(g, 1'b0, '0, 1'b0, 0, 0, 1'b0, 0);
          check_outputs(g, seen_drive, seen_enable);
          snapshot(g);
          return;
        end
      end

      case (state)
        ST_STARTING: begin
          if (!quiet) begin
            if (g < start_lo || g > start_hi)
              fail($sformatf("site %0d: first vector in cycle %0d, outside %0d to %0d", index, g, start_lo, start_hi));
            begin_run(g);
            note($sformatf("site %0d: first vector", index));
          end
          else if (g > start_hi) begin
            fail($sformatf("site %0d: no first vector by cycle %0d", index, start_hi));
            state = ST_STOPPED;
          end
        end
        ST_DRAINING: begin
          if (g > stop_hi)
            state = ST_STOPPED;
        end
        default: ;
      endcase

      if (state == ST_RUNNING)
        run_cycle(g, seen_drive, seen_enable, quiet, before_drive, before_enable);
      else
        record(g, 1'b0, '0, 1'b0, 0, 0, 1'b0, 0);

      check_outputs(g, seen_drive, seen_enable);
      measure_exit(g, seen_drive, seen_enable);
      snapshot(g);
    endfunction

    function void begin_run(int g);
      clear_counters();
      clear_sequencer();
      state = ST_RUNNING;
      run_start = g;
      run_latency = latency;
      stop_aim = -1;
      pc = start_address;
      last_issue = 1000000000;
      active_from = g - START_DELAY + 1;
      active_to = 1000000000;
      out_drive = '0;
      out_enable = '0;
    endfunction

    function void run_cycle(int g, logic [15:0] seen_drive, logic [15:0] seen_enable, bit quiet,
                            logic [15:0] before_drive, logic [15:0] before_enable);
      // End of the run after a halt. A STOP answered with the HALT at the drive port
      // leaves the same quiet port as the halt alone, so the bench names the cycle it
      // aimed the STOP at.
      if (halt_next) begin
        if (stop_pending && stop_aim == g - 1)
          stopped_by_stop = 1'b1;
        end_run(g);
        return;
      end

      // STOP from the register bus
      if (stop_pending && g >= stop_request_lo && quiet) begin
        stopped_by_stop = 1'b1;
        end_run(g);
        return;
      end
      if (stop_pending && g > stop_request_hi) begin
        if (!stop_optional)
          fail($sformatf("site %0d: STOP not taken by cycle %0d", index, stop_request_hi));
        stop_pending = 1'b0;
      end

      // Rejoin label
      if (waiting) begin
        if (seen_drive != label_drive || seen_enable != label_enable) begin
          note($sformatf("site %0d: first post-label vector after %0d, label from cycle %0d", index, label_address, wait_arrival));
          release_seen = 1'b1;
          release_seen_optional = 1'b0;
          if (release_optional && g >= optional_lo && !(release_due && g >= release_lo)) begin
            release_seen_group = optional_group;
            release_seen_optional = 1'b1;
          end
          else if (release_due) begin
            release_seen_group = release_group;
            if (g < release_lo || g > release_hi)
              fail($sformatf("site %0d: first post-label vector in cycle %0d, expected %0d to %0d", index, g, release_lo, release_hi));
          end
          else begin
            release_seen_group = -1;
            fail($sformatf("site %0d: left the label at %0d in cycle %0d with no release", index, label_address, g));
          end
          waiting = 1'b0;
          release_due = 1'b0;
          release_optional = 1'b0;
          pc = (label_address + 1) & 4095;
        end
        else begin
          if (release_due && g == release_hi + 1)
            fail($sformatf("site %0d: still at the label at %0d in cycle %0d, release expected by %0d", index, label_address, g, release_hi));
          emit(g, label_address, vector_at(label_address), 1'b0, 1'b0);
          return;
        end
      end

      // A stall shows as the previous outputs held instead of a new vector
      if (!repeating && !(match_on && match_exit_at == g)) begin
        logic [15:0] drive;
        logic [15:0] enable;
        drive = out_drive;
        enable = out_enable;
        apply_drive(vector_at(pc), drive, enable);
        if (vector_op(vector_at(pc)) <= OP_HALT && seen_drive == before_drive && seen_enable == before_enable &&
            (drive != before_drive || enable != before_enable) && g > run_start) begin
          stall_count++;
          cycles++;
          record(g, 1'b0, '0, 1'b0, 0, 0, 1'b0, pc);
          if (stall_allowed_at.exists(pc)) begin
            stalls_allowed++;
            note($sformatf("site %0d: allowed stall in cycle %0d at vector address %0d", index, g, pc));
            return;
          end
          stalls_seen++;
          if (stalls_seen <= 4)
            fail($sformatf("site %0d: stall in cycle %0d at vector address %0d", index, g, pc));
          return;
        end
      end

      // Match exit decided by the compare side
      if (match_on && match_exit_at == g) begin
        event_mark.push_back(g);
        match_on = 1'b0;
        match_back = -1;
        pc = (match_end + 1) & 4095;
      end

      if (repeating) begin
        emit(g, pc, vector_at(pc), 1'b0, 1'b0);
        repeat_left--;
        if (repeat_left == 0) begin
          repeating = 1'b0;
          pc = (pc + 1) & 4095;
        end
        return;
      end

      // A match counts with the loop's last vector at the port
      if (issue_vector(g) && match_on && match_exit_at == g + 1)
        match_count = saturate16(match_count + 1);
    endfunction

    // Once a site has lost step, only its first few mismatches are reported
    function void check_outputs(int g, logic [15:0] seen_drive, logic [15:0] seen_enable);
      string text;
      text = "";
      if (state == ST_STARTING || state == ST_STOPPED || state == ST_DRAINING) begin
        if ((seen_drive != 0 || seen_enable != 0) && !(reset_pending && g >= reset_lo))
          text = $sformatf("site %0d: drive %04h enable %04h while not issuing", index, seen_drive, seen_enable);
      end
      else if (seen_drive != out_drive || seen_enable != out_enable)
        text = $sformatf("site %0d: drive %04h enable %04h, expected %04h %04h (vector address %0d, run cycle %0d)",
                         index, seen_drive, seen_enable, out_drive, out_enable, pc, cycles - 1);
      if (text != "") begin
        mismatches++;
        if (mismatches <= 3)
          fail(text);
      end
    endfunction

    function int status_word(int run_state);
      int word;
      word = run_state;
      word |= int'(halted) << 2;
      word |= int'(stopped_by_stop) << 3;
      word |= int'(program_error) << 4;
      word |= int'(timed_out) << 5;
      word |= int'(overflow) << 6;
      word |= int'(waiting && state == ST_RUNNING) << 7;
      return word;
    endfunction

    function void snapshot(int g);
      int i;
      int run_state;
      i = g % SNAPSHOTS;
      case (state)
        ST_STARTING: run_state = ST_STOPPED;
        default:     run_state = state;
      endcase
      s_cycle[i] = g;
      s_status[i] = status_word(run_state);
      s_maybe_stopped[i] = state == ST_DRAINING && g >= stop_lo;
      s_cycles[i] = cycles;
      s_stalls[i] = stall_count;
      s_fails[i] = fail_count;
      s_logs[i] = log_count;
      s_timeouts[i] = timeout_count;
      s_matches[i] = match_count;
      for (int n = 0; n < 16; n++)
        s_pins[i][n] = pin_fails[n];
    endfunction

    // STATUS has shown the site stopped, so it stays stopped
    function void observed_stopped();
      if (state == ST_DRAINING)
        state = ST_STOPPED;
    endfunction

    function bit stopped_certain(int g);
      return state == ST_STOPPED || (state == ST_DRAINING && g > stop_hi);
    endfunction

    function bit busy_certain(int lo, int hi);
      return (state == ST_RUNNING || state == ST_STARTING) || (state == ST_DRAINING && hi < stop_lo);
    endfunction

    // Value of a counter register in snapshot i
    function longint snapshot_value(int i, int word);
      case (word)
        CSR_CYCLE_COUNT:   return s_cycles[i];
        CSR_STALL_COUNT:   return s_stalls[i];
        CSR_FAIL_COUNT:    return s_fails[i];
        CSR_LOG_COUNT:     return s_logs[i];
        CSR_TIMEOUT_COUNT: return s_timeouts[i];
        CSR_MATCH_COUNT:   return s_matches[i];
        default:           return s_pins[i][word - CSR_PIN_FAILS];
      endcase
    endfunction

    // Whether a read of a counter or STATUS answered in cycles lo to hi may give value
    function bit read_possible(int word, int lo, int hi, logic [31:0] value);
      for (int g = lo - READ_SLACK; g <= hi + READ_SLACK; g++) begin
        int i;
        i = ((g % SNAPSHOTS) + SNAPSHOTS) % SNAPSHOTS;
        if (s_cycle[i] != g)
          continue;
        if (word == CSR_STATUS) begin
          if (value == s_status[i])
            return 1;
          if (s_status[i][1:0] == ST_DRAINING && value == (s_status[i] & ~32'h1C))
            return 1;
          if (s_maybe_stopped[i] && value == ((s_status[i] & ~3) | ST_STOPPED))
            return 1;
        end
        else if (value == 32'(snapshot_value(i, word)))
          return 1;
      end
      return 0;
    endfunction
  endclass

  // Rejoin controller, top registers, fill and interrupt
  class chip_model;
    site_model site [4];

    int site_enable;
    int irq_status;
    int irq_enable;
    int fill_taken;
    int release_count;

    // Counter clears. The counts above run on from the core reset, and a read is
    // judged against them less the count at the last clear, known within lo to hi.
    int fill_base_lo;
    int fill_base_hi;
    int release_base_lo;
    int release_base_hi;
    int fill_clear_first;
    int fill_clear_last;
    int release_clear_first;
    int release_clear_last;
    int release_last;
    int site_busy_last;

    // Rejoin controller
    bit waiting_flag [4];
    bit active_flag [4];
    bit waiting_reg [4];
    bit active_reg [4];
    bit ignore [4];
    int enable_fuzzy_until;
    int active_fell_at [4];
    int group_next;
    int group_first [int];
    int group_last [int];
    int group_size [int];
    int group_seen [int];
    int optional_site [$];
    int optional_decision [$];
    int optional_unknown [$];

    // Core reset
    bit core_reset_on;
    int core_reset_fall;
    int core_reset_rise;

    // Interrupt
    int irq_quiet_until;
    bit irq_write_pending;
    int irq_clear_mask;
    int irq_clear_cycle;

    // Top snapshots
    int s_cycle [SNAPSHOTS];
    int s_site_state [SNAPSHOTS];
    int s_irq_status [SNAPSHOTS];
    int s_fill_taken [SNAPSHOTS];
    int s_release_count [SNAPSHOTS];

    // Figures
    int spread_max;
    int groups_measured;

    function new();
      for (int k = 0; k < 4; k++)
        site[k] = new(k);
      for (int i = 0; i < SNAPSHOTS; i++)
        s_cycle[i] = -1;
      spread_max = -1;
      groups_measured = 0;
      group_next = 0;
      core_reset_on = 1'b1;
      core_reset_fall = 0;
      core_reset_rise = 1000000000;
      irq_write_pending = 1'b0;
      irq_quiet_until = 0;
      site_busy_last = 0;
      clear_top();
    endfunction

    function void clear_top();
      site_enable = 'hF;
      irq_status = 0;
      irq_enable = 0;
      fill_taken = 0;
      release_count = 0;
      fill_base_lo = 0;
      fill_base_hi = 0;
      release_base_lo = 0;
      release_base_hi = 0;
      fill_clear_first = -1000000;
      fill_clear_last = -1000000;
      release_clear_first = -1000000;
      release_clear_last = -1000000;
      release_last = -1000000;
      irq_clear_mask = 0;
      irq_clear_cycle = -1000000;
      enable_fuzzy_until = -1;
      for (int k = 0; k < 4; k++) begin
        waiting_flag[k] = 1'b0;
        active_flag[k] = 1'b0;
        waiting_reg[k] = 1'b0;
        active_reg[k] = 1'b0;
        ignore[k] = 1'b0;
        active_fell_at[k] = -1000;
      end
    endfunction

    // Core reset pin falling and rising, in the cycle the pin changed. With the
    // synchronizers bypassed (scan_mode), the sites stop in that same cycle.
    function void core_reset_assert(int g, bit direct = 0);
      note("core reset asserted");
      core_reset_on = 1'b1;
      core_reset_fall = g;
      core_reset_rise = 1000000000;
      for (int k = 0; k < 4; k++)
        site[k].request_reset(direct ? g : g + 1, direct ? g : g + 6);
      irq_quiet_until = 1000000000;
    endfunction

    function void core_reset_release(int g);
      note("core reset released");
      core_reset_rise = g;
      irq_quiet_until = g + 8;
    endfunction

    // fill_ready is low from 2 cycles after the reset pin falls until 3 cycles after it rises
    function bit core_held(int g);
      return core_reset_on && g >= core_reset_fall + 2 && g <= core_reset_rise + 2;
    endfunction

    // awready and arready are low from 6 cycles after the reset pin falls until 9 after it rises
    function bit core_in_reset(int g);
      return core_reset_on && g >= core_reset_fall + 6 && g <= core_reset_rise + 8;
    endfunction

    // Whether the core may be in reset in cycle g
    function bit core_may_be_held(int g);
      return core_reset_on && g >= core_reset_fall && g <= core_reset_rise + 10;
    endfunction

    function void step(int g);
      bit released [4];
      bit optional [4];
      int unknown_mask;
      bit fuzzy;
      int group;

      // Top registers clear with the core
      if (core_reset_on && g == core_reset_fall + 2)
        clear_top();
      if (core_reset_on && g > core_reset_rise + 10)
        core_reset_on = 1'b0;
      for (int k = 0; k < 4; k++)
        if (site[k].state != ST_STOPPED)
          site_busy_last = g;

      // A first vector tells when START was taken, which settles the releases left open
      for (int k = 0; k < 4; k++)
        if (site[k].state == ST_RUNNING && site[k].run_start == g)
          settle_options(k, g - START_DELAY + 2);

      // Controller registers the flags of the cycle before
      for (int k = 0; k < 4; k++) begin
        waiting_reg[k] = waiting_flag[k];
        active_reg[k] = active_flag[k];
        if (site[k].active_fell)
          active_fell_at[k] = g;
      end

      // Release when every enabled, active site waits
      fuzzy = g <= enable_fuzzy_until;
      for (int k = 0; k < 4; k++) begin
        released[k] = 1'b0;
        if (g - active_fell_at[k] <= 3)
          fuzzy = 1'b1;
        if (!waiting_reg[k])
          ignore[k] = 1'b0;
      end
      // A site whose START is in flight may or may not be active yet
      begin
        bit all_wait;
        bit any;
        bit all_known;
        bit any_known;
        bit unknown [4];
        all_wait = 1'b1;
        any = 1'b0;
        all_known = 1'b1;
        any_known = 1'b0;
        unknown_mask = 0;
        for (int k = 0; k < 4; k++) begin
          unknown[k] = site[k].state == ST_STARTING && g >= site[k].active_from;
          optional[k] = 1'b0;
          if (unknown[k] && site_enable[k])
            unknown_mask |= 1 << k;
        end
        for (int k = 0; k < 4; k++)
          if (site_enable[k]) begin
            if (active_reg[k] || unknown[k]) begin
              any = 1'b1;
              if (!waiting_reg[k] || ignore[k])
                all_wait = 1'b0;
            end
            if (active_reg[k] && !unknown[k]) begin
              any_known = 1'b1;
              if (!waiting_reg[k] || ignore[k])
                all_known = 1'b0;
            end
          end
        for (int k = 0; k < 4; k++) begin
          if (site_enable[k] && active_reg[k] && !unknown[k] && all_wait && any && !ignore[k])
            released[k] = 1'b1;
          else if (site_enable[k] && active_reg[k] && !unknown[k] && all_known && any_known && !ignore[k])
            optional[k] = 1'b1;
          if (!site_enable[k] && waiting_reg[k] && !ignore[k])
            released[k] = 1'b1;
        end
      end
      group = group_next;
      begin
        bit fresh;
        fresh = 1'b0;
        for (int k = 0; k < 4; k++)
          if (optional[k] && site[k].waiting && !site[k].release_due && !site[k].release_optional) begin
            note($sformatf("controller may release site %0d from cycle %0d", k, g + RELEASE_DELAY));
            site[k].schedule_optional(g + RELEASE_DELAY, group, unknown_mask);
            if (!group_size.exists(group))
              group_size[group] = 0;
            group_size[group]++;
            fresh = 1'b1;
          end
        if (fresh) begin
          group_next++;
          group = group_next;
        end
      end
      for (int k = 0; k < 4; k++)
        if (released[k]) begin
          int lo;
          int hi;
          ignore[k] = 1'b1;
          lo = fuzzy ? g + RELEASE_DELAY - 1 : g + RELEASE_DELAY;
          hi = fuzzy ? g + RELEASE_DELAY + 2 : g + RELEASE_DELAY;
          if (g <= enable_fuzzy_until)
            hi = enable_fuzzy_until + RELEASE_DELAY + 2;
          if (site[k].waiting && !site[k].release_due) begin
            note($sformatf("controller releases site %0d, post-label vector due in %0d to %0d", k, lo, hi));
            site[k].schedule_release(g, lo, hi, group);
            if (!group_size.exists(group))
              group_size[group] = 0;
            group_size[group]++;
          end
        end
      // The controller counts no release while it is in reset
      if (group_size.exists(group)) begin
        group_next++;
        if (!(core_reset_on && g >= core_reset_fall + 2 && g <= core_reset_rise + 2)) begin
          release_count++;
          release_last = g;
        end
      end

      // A write of 1 clears its IRQ_STATUS bit in the write's cycle, and a fall in that
      // cycle sets it again
      if (g == irq_clear_cycle)
        irq_status &= ~irq_clear_mask;

      // Flags of this cycle for the next one
      for (int k = 0; k < 4; k++) begin
        waiting_flag[k] = site[k].flag_waiting(g);
        active_flag[k] = site[k].is_active(g);
        if (site[k].active_fell) begin
          irq_status |= 1 << k;
          if (irq_quiet_until < g + 8)
            irq_quiet_until = g + 8;
        end
      end

      // First post-label vectors of each group
      for (int k = 0; k < 4; k++)
        if (site[k].release_seen) begin
          int s;
          site[k].release_seen = 1'b0;
          s = site[k].release_seen_group;
          if (s >= 0) begin
            if (site[k].release_seen_optional) begin
              optional_site.push_back(k);
              optional_decision.push_back(g - RELEASE_DELAY);
              optional_unknown.push_back(site[k].optional_mask);
              if (!group_seen.exists(s))
                release_count++;
            end
            if (!group_seen.exists(s)) begin
              group_seen[s] = 0;
              group_first[s] = g;
              group_last[s] = g;
            end
            group_seen[s]++;
            if (g < group_first[s])
              group_first[s] = g;
            if (g > group_last[s])
              group_last[s] = g;
            if (group_seen[s] == group_size[s]) begin
              int spread;
              spread = group_last[s] - group_first[s];
              groups_measured++;
              if (spread > spread_max)
                spread_max = spread;
              if (spread != 0)
                fail($sformatf("rejoin release %0d reached its sites over %0d cycles", s, spread));
            end
          end
        end

      snapshot(g);
    endfunction

    function void settle_options(int k, int known);
      for (int i = optional_site.size() - 1; i >= 0; i--)
        if (optional_unknown[i][k]) begin
          if (optional_decision[i] >= known)
            fail($sformatf("site %0d left its label in cycle %0d although site %0d was active",
                           optional_site[i], optional_decision[i] + RELEASE_DELAY, k));
          optional_unknown[i] &= ~(1 << k);
          if (optional_unknown[i] == 0) begin
            optional_site.delete(i);
            optional_decision.delete(i);
            optional_unknown.delete(i);
          end
        end
      for (int j = 0; j < 4; j++)
        if (site[j].waiting && site[j].release_optional && site[j].optional_mask[k]) begin
          if (site[j].optional_lo - RELEASE_DELAY >= known)
            site[j].release_optional = 1'b0;
          else begin
            site[j].optional_mask &= ~(1 << k);
            if (site[j].optional_mask == 0) begin
              fail($sformatf("site %0d not released in cycle %0d although site %0d was not yet active",
                             j, site[j].optional_lo, k));
              site[j].release_optional = 1'b0;
            end
          end
        end
    endfunction

    function int site_state_word();
      int word;
      word = 0;
      for (int k = 0; k < 4; k++) begin
        word |= int'(active_reg[k]) << k;
        word |= int'(waiting_reg[k]) << (k + 4);
      end
      return word;
    endfunction

    function void snapshot(int g);
      int i;
      i = g % SNAPSHOTS;
      s_cycle[i] = g;
      s_site_state[i] = site_state_word();
      s_irq_status[i] = irq_status;
      s_fill_taken[i] = fill_taken;
      s_release_count[i] = release_count;
    endfunction

    function bit irq_expected();
      return (irq_status & irq_enable & 'hF) != 0;
    endfunction

    function bit irq_checkable(int g);
      return !irq_write_pending && g > irq_quiet_until && !core_may_be_held(g);
    endfunction

    // Top register read, answered somewhere in cycles lo to hi
    function bit top_read_possible(int address, int lo, int hi, logic [31:0] value);
      case (address)
        ADDR_ID:          return value == ID_VALUE;
        ADDR_SITE_ENABLE: return value == 32'(site_enable);
        ADDR_IRQ_ENABLE:  return value == 32'(irq_enable);
        default: ;
      endcase
      for (int g = lo - READ_SLACK; g <= hi + READ_SLACK; g++) begin
        int i;
        i = ((g % SNAPSHOTS) + SNAPSHOTS) % SNAPSHOTS;
        if (s_cycle[i] != g)
          continue;
        case (address)
          ADDR_SITE_STATE:    if (value == 32'(s_site_state[i])) return 1;
          ADDR_IRQ_STATUS:    if (value == 32'(s_irq_status[i])) return 1;
          ADDR_RELEASE_COUNT:
            if (g >= release_clear_first && int'(value) + release_base_lo <= s_release_count[i]
                && s_release_count[i] <= int'(value) + release_base_hi)
              return 1;
          default: ;
        endcase
      end
      if (address == ADDR_FILL_COUNT) begin
        int earliest;
        int j;
        earliest = 0;
        j = ((lo - 30) % SNAPSHOTS + SNAPSHOTS) % SNAPSHOTS;
        if (s_cycle[j] == lo - 30 && core_reset_fall < lo - 32)
          earliest = s_fill_taken[j];
        return int'(value) + fill_base_hi >= earliest && int'(value) + fill_base_lo <= fill_taken;
      end
      return 0;
    endfunction

    // Expected answer to a write whose address and data were taken by cycle taken, applying what is certain
    function int write_taken(int address, logic [31:0] data, logic [3:0] strobe, int taken);
      int k;
      int word;
      if (core_reset_on && taken >= core_reset_fall && taken <= core_reset_rise + 8)
        return EXPECT_SLVERR;
      if (address[1:0] != 0 || strobe != 4'hF || address >= 'h5000)
        return EXPECT_SLVERR;
      if (address < 'h1000) begin
        case (address)
          ADDR_SITE_ENABLE: begin
            site_enable = int'(data[3:0]);
            enable_fuzzy_until = 1000000000;
            return EXPECT_OKAY;
          end
          ADDR_IRQ_STATUS: begin
            irq_clear_mask = int'(data[3:0]);
            irq_clear_cycle = taken + ACCESS_DELAY;
            irq_write_pending = 1'b1;
            return EXPECT_OKAY;
          end
          ADDR_IRQ_ENABLE: begin
            irq_enable = int'(data[3:0]);
            irq_write_pending = 1'b1;
            return EXPECT_OKAY;
          end
          ADDR_FILL_COUNT, ADDR_RELEASE_COUNT: return EXPECT_OKAY;
          default: return EXPECT_SLVERR;
        endcase
      end
      k = (address >> 12) - 1;
      word = (address >> 2) & 'h3FF;
      case (word)
        CSR_CONTROL: begin
          if (data[1]) begin
            site[k].request_stop(taken + 1, taken + 1000, 1'b0);
            return EXPECT_OKAY;
          end
          if (data[0]) begin
            if (site[k].stopped_certain(taken)) begin
              site[k].request_start(taken + START_DELAY + 1, taken + START_DELAY + 200);
              return EXPECT_OKAY;
            end
            if (site[k].busy_certain(taken, taken))
              return EXPECT_SLVERR;
            return EXPECT_EITHER;
          end
          return EXPECT_OKAY;
        end
        CSR_START_ADDRESS, CSR_LATENCY: begin
          if (word == CSR_LATENCY && (data < 2 || data > 255))
            return EXPECT_SLVERR;
          if (site[k].stopped_certain(taken)) begin
            if (word == CSR_LATENCY)
              site[k].latency = int'(data[7:0]);
            else
              site[k].start_address = int'(data[11:0]);
            return EXPECT_OKAY;
          end
          if (site[k].busy_certain(taken, taken))
            return EXPECT_SLVERR;
          return EXPECT_EITHER;
        end
        default: return EXPECT_SLVERR;
      endcase
    endfunction

    // Write response seen in cycle answered, settling what write_taken left open
    function void write_answered(int address, logic [31:0] data, int taken, int answered, int response, int expect_code);
      int k;
      int word;
      if (expect_code == EXPECT_OKAY && response != RESP_OKAY)
        fail($sformatf("write %04h <= %08h answered %0d, expected OKAY", address, data, response));
      if (expect_code == EXPECT_SLVERR && response != RESP_SLVERR)
        fail($sformatf("write %04h <= %08h answered %0d, expected SLVERR", address, data, response));
      if (address == ADDR_SITE_ENABLE && enable_fuzzy_until >= 1000000000)
        enable_fuzzy_until = answered + 2;
      if (address == ADDR_IRQ_STATUS || address == ADDR_IRQ_ENABLE) begin
        irq_write_pending = 1'b0;
        if (irq_quiet_until < answered + 6)
          irq_quiet_until = answered + 6;
      end
      if ((address == ADDR_FILL_COUNT || address == ADDR_RELEASE_COUNT) && response == RESP_OKAY)
        counter_cleared(address, taken, answered);
      if (address < 'h1000 || address >= 'h5000 || expect_code == EXPECT_SLVERR)
        return;
      k = (address >> 12) - 1;
      word = (address >> 2) & 'h3FF;
      if (word == CSR_CONTROL && data[0] && !data[1]) begin
        if (expect_code == EXPECT_EITHER && response == RESP_OKAY && site[k].state != ST_RUNNING)
          site[k].request_start(taken + START_DELAY + 1, answered + START_DELAY);
        else if (site[k].state == ST_STARTING) begin
          if (response == RESP_OKAY)
            site[k].start_hi = answered + START_DELAY;
          else begin
            site[k].state = ST_STOPPED;
            fail($sformatf("START of site %0d refused", k));
          end
        end
      end
      if (word == CSR_CONTROL && data[1] && site[k].stop_pending)
        site[k].stop_request_hi = answered + 2;
      if (expect_code == EXPECT_EITHER && response == RESP_OKAY && (word == CSR_START_ADDRESS || word == CSR_LATENCY)) begin
        if (word == CSR_LATENCY)
          site[k].latency = int'(data[7:0]);
        else
          site[k].start_address = int'(data[11:0]);
      end
    endfunction

    // Read answered somewhere in cycles lo to hi
    function void check_read(int address, int lo, int hi, int response, logic [31:0] value);
      int k;
      int word;
      bit okay;
      string what;
      what = $sformatf("read %04h (cycles %0d to %0d)", address, lo, hi);
      okay = 1'b1;
      if (address[1:0] != 0 || address >= 'h5000)
        okay = 1'b0;
      else if (address < 'h1000)
        okay = address <= ADDR_RELEASE_COUNT;
      else begin
        k = (address >> 12) - 1;
        word = (address >> 2) & 'h3FF;
        if (!(word <= CSR_MATCH_COUNT || (word >= CSR_PIN_FAILS && word < CSR_PIN_FAILS + 16) || word >= CSR_LOG))
          okay = 1'b0;
        else if (word >= CSR_LOG) begin
          if (!site[k].stopped_certain(lo)) begin
            if (site[k].busy_certain(lo, hi)) begin
              if (response != RESP_SLVERR)
                fail($sformatf("%s: log read of a busy site answered %0d", what, response));
              else if (value != 0)
                fail($sformatf("%s: SLVERR with data %08h", what, value));
              return;
            end
            if (response == RESP_SLVERR) begin
              if (value != 0)
                fail($sformatf("%s: SLVERR with data %08h", what, value));
              return;
            end
          end
        end
      end
      if (!okay) begin
        if (response != RESP_SLVERR)
          fail($sformatf("%s: unmapped, answered %0d", what, response));
        else if (value != 0)
          fail($sformatf("%s: SLVERR with data %08h", what, value));
        return;
      end
      if (response != RESP_OKAY) begin
        fail($sformatf("%s: answered %0d, expected OKAY", what, response));
        return;
      end
      check_read_value(address, lo, hi, value, what);
    endfunction

    function void check_read_value(int address, int lo, int hi, logic [31:0] value, string what);
      int k;
      int word;
      if (address < 'h1000) begin
        if (!top_read_possible(address, lo, hi, value))
          fail($sformatf("%s: %08h is not a value the model had", what, value));
        return;
      end
      k = (address >> 12) - 1;
      word = (address >> 2) & 'h3FF;
      case (word)
        CSR_CONTROL:
          if (value != 0)
            fail($sformatf("%s: CONTROL reads %08h", what, value));
        CSR_START_ADDRESS:
          if (value != 32'(site[k].start_address))
            fail($sformatf("%s: START_ADDRESS %08h, expected %08h", what, value, site[k].start_address));
        CSR_LATENCY:
          if (value != 32'(site[k].latency))
            fail($sformatf("%s: LATENCY %08h, expected %08h", what, value, site[k].latency));
        default:
          if (word >= CSR_LOG) begin
            int entry;
            entry = (word - CSR_LOG) >> 1;
            if (entry < site[k].log_count) begin
              logic [31:0] expected;
              expected = word[0] ? 32'(site[k].log_pins[entry]) : 32'(site[k].log_cycle[entry]);
              if (value != expected)
                fail($sformatf("%s: site %0d log entry %0d %s %08h, expected %08h", what, k, entry,
                               word[0] ? "pins" : "cycle", value, expected));
            end
          end
          else if (!site[k].read_possible(word, lo, hi, value))
            fail($sformatf("%s: site %0d register %03h reads %08h, not a value the model had", what, k, word, value));
      endcase
    endfunction

    // Counts before cycle g from the snapshots, or the given value where none is kept
    function int fill_taken_before(int g, int otherwise);
      int i;
      i = ((g % SNAPSHOTS) + SNAPSHOTS) % SNAPSHOTS;
      return s_cycle[i] == g ? s_fill_taken[i] : otherwise;
    endfunction

    function int release_before(int g, int otherwise);
      int i;
      i = (((g - 1) % SNAPSHOTS) + SNAPSHOTS) % SNAPSHOTS;
      return s_cycle[i] == g - 1 ? s_release_count[i] : otherwise;
    endfunction

    // Fill lines written to the banks before cycle g. With every site stopped, a line
    // taken in cycle t is written in cycle t+2. Behind site requests it waits, as the
    // read check assumes, less than 30 cycles.
    function void fill_written_before(int g, output int lo, output int hi);
      hi = fill_taken_before(g - 2, fill_taken);
      if (site_busy_last < g - 34)
        lo = hi;
      else if (core_reset_fall + 2 >= g - 32)
        lo = 0;
      else
        lo = fill_taken_before(g - 32, 0);
    endfunction

    // Whether the releases of cycle g are known to the cycle: a write to SITE_ENABLE, an
    // active flag falling or a release that depends on a START in flight move them
    function bit release_fuzzy(int g);
      if (g <= enable_fuzzy_until + RELEASE_DELAY + 2 || optional_site.size() > 0)
        return 1;
      for (int k = 0; k < 4; k++)
        if (site[k].release_optional || g - active_fell_at[k] <= RELEASE_DELAY)
          return 1;
      return 0;
    endfunction

    // A write to FILL_COUNT or RELEASE_COUNT, answered OKAY, clears the counter in one
    // cycle from first to last. Events before that cycle are cleared, and its own is
    // counted. A core reset around the write clears the counter anyway.
    function void counter_cleared(int address, int taken, int answered);
      int first;
      int last;
      int unused;
      if (core_reset_fall > 0 && core_reset_fall >= taken - 2 && core_reset_fall <= answered)
        return;
      first = taken + ACCESS_DELAY;
      last = answered - ANSWER_DELAY;
      if (last < first)
        last = first;
      if (address == ADDR_FILL_COUNT) begin
        fill_written_before(first, fill_base_lo, unused);
        fill_written_before(last, unused, fill_base_hi);
        fill_clear_first = first;
        fill_clear_last = last;
        note($sformatf("FILL_COUNT cleared in cycles %0d to %0d, base %0d to %0d", first, last, fill_base_lo, fill_base_hi));
      end
      else begin
        if (release_fuzzy(first) || release_fuzzy(last)) begin
          release_base_lo = release_before(first - RELEASE_DELAY - 2, 0);
          release_base_hi = release_count;
        end
        else begin
          release_base_lo = release_before(first, 0);
          release_base_hi = release_before(last, release_count);
        end
        release_clear_first = first;
        release_clear_last = last;
        note($sformatf("RELEASE_COUNT cleared in cycles %0d to %0d, base %0d to %0d", first, last, release_base_lo, release_base_hi));
      end
    endfunction

    // FILL_COUNT or RELEASE_COUNT as held in cycle g, where the model knows it exactly
    function bit counter_known(int address, int g, output int value);
      int lo;
      int hi;
      value = -1;
      if (address == ADDR_FILL_COUNT) begin
        fill_written_before(g, lo, hi);
        if (lo != hi || fill_base_lo != fill_base_hi || g <= fill_clear_last)
          return 0;
        value = hi - fill_base_lo;
        return 1;
      end
      if (release_fuzzy(g) || release_base_lo != release_base_hi || g <= release_clear_last)
        return 0;
      value = release_before(g, -1000000) - release_base_lo;
      return value >= 0;
    endfunction

    // Exact register values of a stopped site
    function logic [31:0] site_register(int k, int word);
      site_model s;
      s = site[k];
      case (word)
        CSR_START_ADDRESS: return 32'(s.start_address);
        CSR_LATENCY:       return 32'(s.latency);
        CSR_STATUS:        return 32'(s.status_word(ST_STOPPED));
        CSR_CYCLE_COUNT:   return 32'(s.cycles);
        CSR_STALL_COUNT:   return 32'(s.stall_count);
        CSR_FAIL_COUNT:    return 32'(s.fail_count);
        CSR_LOG_COUNT:     return 32'(s.log_count);
        CSR_TIMEOUT_COUNT: return 32'(s.timeout_count);
        CSR_MATCH_COUNT:   return 32'(s.match_count);
        default:           return word >= CSR_PIN_FAILS && word < CSR_PIN_FAILS + 16 ? 32'(s.pin_fails[word - CSR_PIN_FAILS]) : 0;
      endcase
    endfunction

    function int exit_cycles_max();
      int most;
      most = -1;
      for (int k = 0; k < 4; k++)
        if (site[k].exit_cycles_max > most)
          most = site[k].exit_cycles_max;
      return most;
    endfunction
  endclass

endpackage
