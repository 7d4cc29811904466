// Site register block and run state. Every access is registered at the port
// and answered one cycle later, except a fail log read, which waits one more
// cycle for the macro's registered read data. Counter and status reads return
// the value the register holds in the answer cycle.
module ravine_site_registers (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_enable,

  // Register bus
  input  logic              csr_valid,
  input  logic              csr_write,
  input  logic [9:0]        csr_address,
  input  logic [31:0]       csr_write_data,
  output logic              csr_ready,
  output logic [31:0]       csr_read_data,
  output logic              csr_error,

  // Run control
  output logic              run_start,
  output logic              stop_request,
  output logic              running,
  output logic              run_active,
  output logic [11:0]       start_address,
  output logic [7:0]        latency,

  // Run end and drain
  input  logic              issue_end,
  input  logic              end_halt,
  input  logic              end_stop,
  input  logic              end_error,
  input  logic              compare_done,
  input  logic              fetch_idle,

  // Status sources
  input  logic              match_exit,
  input  logic              match_timeout,
  input  logic              waiting_next,
  input  logic              overflow_next,
  input  logic [31:0]       cycle_count_next,
  input  logic [31:0]       stall_count_next,
  input  logic [31:0]       fail_count_next,
  input  logic [8:0]        log_count_next,
  input  logic [15:0][15:0] pin_fails_next,

  // Fail log read
  output logic              log_read,
  output logic [7:0]        log_read_entry,
  input  logic [47:0]       log_read_data
);

  localparam logic [9:0] ADDRESS_CONTROL       = 10'h000;
  localparam logic [9:0] ADDRESS_START_ADDRESS = 10'h001;
  localparam logic [9:0] ADDRESS_LATENCY       = 10'h002;
  localparam logic [9:0] ADDRESS_STATUS        = 10'h003;
  localparam logic [9:0] ADDRESS_CYCLE_COUNT   = 10'h004;
  localparam logic [9:0] ADDRESS_STALL_COUNT   = 10'h005;
  localparam logic [9:0] ADDRESS_FAIL_COUNT    = 10'h006;
  localparam logic [9:0] ADDRESS_LOG_COUNT     = 10'h007;
  localparam logic [9:0] ADDRESS_TIMEOUT_COUNT = 10'h008;
  localparam logic [9:0] ADDRESS_MATCH_COUNT   = 10'h009;

  // Run state
  logic draining;
  logic stopped;
  logic running_next;
  logic draining_next;

  assign stopped       = !running && !draining;
  assign run_active    = running || draining;
  assign running_next  = run_start || (running && !issue_end);
  assign draining_next = (running && issue_end) || (draining && !(compare_done && fetch_idle));

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      running  <= 1'b0;
      draining <= 1'b0;
    end else begin
      running  <= running_next;
      draining <= draining_next;
    end

  // A match loop result counts when the output register takes the loop's last
  // vector. The sequencer reports it as it sends that vector to the vector
  // register, and a STOP answered in between keeps the vector from the port.
  logic exit_sent;
  logic timeout_sent;
  logic exit_issued;
  logic timeout_issued;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      exit_sent    <= 1'b0;
      timeout_sent <= 1'b0;
    end else begin
      exit_sent    <= match_exit;
      timeout_sent <= match_timeout;
    end

  assign exit_issued    = exit_sent && running && !issue_end;
  assign timeout_issued = timeout_sent && running && !issue_end;

  // Status flags of the run
  logic halted;
  logic stopped_by_stop;
  logic program_error;
  logic timed_out;
  logic halted_next;
  logic stopped_by_stop_next;
  logic program_error_next;
  logic timed_out_next;
  logic run_end;

  assign run_end              = running && issue_end;
  assign halted_next          = !run_start && (halted || (run_end && end_halt));
  assign stopped_by_stop_next = !run_start && (stopped_by_stop || (run_end && end_stop));
  assign program_error_next   = !run_start && (program_error || (run_end && end_error));
  assign timed_out_next       = !run_start && (timed_out || timeout_issued);

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      halted          <= 1'b0;
      stopped_by_stop <= 1'b0;
      program_error   <= 1'b0;
      timed_out       <= 1'b0;
    end else begin
      halted          <= halted_next;
      stopped_by_stop <= stopped_by_stop_next;
      program_error   <= program_error_next;
      timed_out       <= timed_out_next;
    end

  // Match loop counters, saturating
  logic [15:0] timeout_count;
  logic [15:0] match_count;
  logic [15:0] timeout_count_next;
  logic [15:0] match_count_next;

  assign timeout_count_next = run_start ? '0
                            : (timeout_issued && (timeout_count != '1)) ? timeout_count + 16'd1
                            : timeout_count;
  assign match_count_next   = run_start ? '0
                            : (exit_issued && (match_count != '1)) ? match_count + 16'd1
                            : match_count;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      timeout_count <= '0;
      match_count   <= '0;
    end else begin
      timeout_count <= timeout_count_next;
      match_count   <= match_count_next;
    end

  // Request registers at the port
  logic        request_valid;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      request_valid   <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
    end else begin
      request_valid   <= csr_valid;
      request_write   <= csr_write;
      request_address <= csr_address;
      request_data    <= csr_write_data;
    end

  // The macro is addressed straight from the port, since it registers its inputs
  assign log_read       = csr_valid && !csr_write && csr_address[9] && stopped;
  assign log_read_entry = csr_address[8:1];

  // A log read is taken only if the port issued it to the macro. The drain can
  // end between that cycle and the decode, and the macro then holds another entry.
  logic log_issued;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      log_issued <= 1'b0;
    else
      log_issued <= log_read;

  // Decode
  logic busy;
  logic log_wait;
  logic new_request;
  logic is_control;
  logic is_start_address;
  logic is_latency;
  logic is_readable;
  logic is_pin;
  logic is_log;
  logic latency_legal;
  logic refused;
  logic log_access;
  logic answer;

  assign new_request      = request_valid && !busy && !log_wait;
  assign is_control       = (request_address == ADDRESS_CONTROL);
  assign is_start_address = (request_address == ADDRESS_START_ADDRESS);
  assign is_latency       = (request_address == ADDRESS_LATENCY);
  assign is_pin           = (request_address[9:4] == 6'b000001);
  assign is_log           = request_address[9];
  assign is_readable      = (request_address <= ADDRESS_MATCH_COUNT) || is_pin;
  assign latency_legal    = (request_data[31:8] == '0) && (request_data[7:1] != '0);

  always_comb begin
    if (request_write) begin
      if (is_control)
        refused = !stopped && request_data[0] && !request_data[1];
      else if (is_start_address)
        refused = !stopped;
      else if (is_latency)
        refused = !stopped || !latency_legal;
      else
        refused = 1'b1;
    end else begin
      if (is_log)
        refused = !log_issued;
      else
        refused = !is_readable;
    end
  end

  assign log_access = new_request && !request_write && is_log && log_issued;
  assign answer     = (new_request && !log_access) || log_wait;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      busy     <= 1'b0;
      log_wait <= 1'b0;
    end else begin
      log_wait <= log_access;
      if (answer)
        busy <= 1'b1;
      else if (!request_valid)
        busy <= 1'b0;
    end

  // Configuration
  logic write_taken;

  assign write_taken = new_request && request_write && !refused;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      start_address <= '0;
      latency       <= 8'd2;
    end else begin
      if (write_taken && is_start_address)
        start_address <= request_data[11:0];
      if (write_taken && is_latency)
        latency <= request_data[7:0];
    end

  // Commands act in the answer cycle
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      run_start    <= 1'b0;
      stop_request <= 1'b0;
    end else begin
      run_start    <= write_taken && is_control && request_data[0] && !request_data[1] && stopped;
      stop_request <= write_taken && is_control && request_data[1];
    end

  // Read data of the answer cycle
  logic [1:0]  state_next;
  logic [31:0] status_next;
  logic [31:0] read_value;

  assign state_next  = draining_next ? 2'd2 : running_next ? 2'd1 : 2'd0;
  assign status_next = {24'd0, waiting_next, overflow_next, timed_out_next, program_error_next,
                        stopped_by_stop_next, halted_next, state_next};

  always_comb begin
    read_value = '0;
    if (log_wait)
      read_value = request_address[0] ? {16'd0, log_read_data[15:0]} : log_read_data[47:16];
    else if (!refused && !request_write) begin
      if (is_pin)
        read_value = {16'd0, pin_fails_next[request_address[3:0]]};
      else
        case (request_address)
          ADDRESS_START_ADDRESS: read_value = {20'd0, start_address};
          ADDRESS_LATENCY:       read_value = {24'd0, latency};
          ADDRESS_STATUS:        read_value = status_next;
          ADDRESS_CYCLE_COUNT:   read_value = cycle_count_next;
          ADDRESS_STALL_COUNT:   read_value = stall_count_next;
          ADDRESS_FAIL_COUNT:    read_value = fail_count_next;
          ADDRESS_LOG_COUNT:     read_value = {23'd0, log_count_next};
          ADDRESS_TIMEOUT_COUNT: read_value = {16'd0, timeout_count_next};
          ADDRESS_MATCH_COUNT:   read_value = {16'd0, match_count_next};
          default:               read_value = '0;
        endcase
    end
  end

  // Answer registers
  logic answer_clk;

  ravine_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer),
    .scan_enable (scan_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge reset_n)
    if (!reset_n) begin
      csr_read_data <= '0;
      csr_error     <= 1'b0;
    end else begin
      csr_read_data <= read_value;
      csr_error     <= !log_wait && refused;
    end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      csr_ready <= 1'b0;
    else
      csr_ready <= answer;

endmodule
