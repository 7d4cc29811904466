module ravine_site #(
  parameter int PREFETCH_LINES = 12
) (
  input  logic         clk,
  input  logic         rst_n,

  // Formatter
  output logic [15:0]  fmt_drive,
  output logic [15:0]  fmt_enable,
  input  logic [15:0]  fmt_compare_high,
  input  logic [15:0]  fmt_compare_low,

  // Line fetch
  output logic         line_request_valid,
  output logic [10:0]  line_request_address,
  output logic [4:0]   line_request_tag,
  input  logic         line_request_ready,
  input  logic         line_response_valid,
  input  logic [4:0]   line_response_tag,
  input  logic [127:0] line_response_data,

  // Rejoin
  output logic         rejoin_waiting,
  output logic         rejoin_active,
  input  logic         rejoin_release,

  // Register bus
  input  logic         csr_valid,
  input  logic         csr_write,
  input  logic [9:0]   csr_address,
  input  logic [31:0]  csr_write_data,
  output logic         csr_ready,
  output logic [31:0]  csr_read_data,
  output logic         csr_error,

  // Scan
  input  logic         scan_enable,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic reset_n;

  ravine_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (reset_n)
  );

  // Chains are stitched in the flow
  logic scan_unused;

  assign scan_unused = ^scan_in;
  assign scan_out    = '0;

  // Register block and run state
  logic              run_start;
  logic              stop_request;
  logic              running;
  logic              run_active;
  logic [11:0]       start_address;
  logic [7:0]        latency;
  logic              issue_end;
  logic              end_halt;
  logic              end_stop;
  logic              end_error;
  logic              compare_done;
  logic              fetch_idle;
  logic              match_exit;
  logic              match_timeout;
  logic              waiting_next;
  logic              overflow_next;
  logic [8:0]        issued_count;
  logic [31:0]       cycle_count_next;
  logic [31:0]       stall_count_next;
  logic [31:0]       fail_count_next;
  logic [8:0]        log_count_next;
  logic [15:0][15:0] pin_fails_next;
  logic              log_read;
  logic [7:0]        log_read_entry;
  logic [47:0]       log_read_data;

  ravine_site_registers u_registers (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_enable      (scan_enable),
    .csr_valid        (csr_valid),
    .csr_write        (csr_write),
    .csr_address      (csr_address),
    .csr_write_data   (csr_write_data),
    .csr_ready        (csr_ready),
    .csr_read_data    (csr_read_data),
    .csr_error        (csr_error),
    .run_start        (run_start),
    .stop_request     (stop_request),
    .running          (running),
    .run_active       (run_active),
    .start_address    (start_address),
    .latency          (latency),
    .issue_end        (issue_end),
    .end_halt         (end_halt),
    .end_stop         (end_stop),
    .end_error        (end_error),
    .compare_done     (compare_done),
    .fetch_idle       (fetch_idle),
    .match_exit       (match_exit),
    .match_timeout    (match_timeout),
    .waiting_next     (waiting_next),
    .overflow_next    (overflow_next),
    .cycle_count_next (cycle_count_next),
    .stall_count_next (stall_count_next),
    .fail_count_next  (fail_count_next),
    .log_count_next   (log_count_next),
    .pin_fails_next   (pin_fails_next),
    .log_read         (log_read),
    .log_read_entry   (log_read_entry),
    .log_read_data    (log_read_data)
  );

  assign rejoin_active = running;

  // Prefetch buffer
  logic [2*PREFETCH_LINES-1:0] read_select;
  logic                      read_valid;
  logic [47:0]               read_pins;
  logic [11:0]               read_operand;
  logic [11:0]               read_decode;
  logic [3:0]                head_slot;
  logic                      head_lap;

  ravine_site_prefetch #(
    .LINES (PREFETCH_LINES)
  ) u_prefetch (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_enable          (scan_enable),
    .run_start            (run_start),
    .start_address        (start_address),
    .fetch_enable         (running),
    .head_slot            (head_slot),
    .head_lap             (head_lap),
    .fetch_idle           (fetch_idle),
    .line_request_valid   (line_request_valid),
    .line_request_address (line_request_address),
    .line_request_tag     (line_request_tag),
    .line_request_ready   (line_request_ready),
    .line_response_valid  (line_response_valid),
    .line_response_tag    (line_response_tag),
    .line_response_data   (line_response_data),
    .read_select          (read_select),
    .read_valid           (read_valid),
    .read_pins            (read_pins),
    .read_operand         (read_operand),
    .read_decode          (read_decode)
  );

  // Loop sequencer
  logic       release_pulse;
  logic       decision_valid;
  logic [1:0] decision_loop;
  logic [2:0] queue_count;
  logic [1:0] queue_pops;
  logic       push_begin;
  logic       push_end;
  logic [1:0] push_loop;
  logic [8:0] push_cycle;
  logic       push_single;
  logic       length_update;
  logic [1:0] length_loop;
  logic [3:0] length_value;
  logic       send_vector;
  logic       send_stall;
  logic       send_halt;
  logic       send_error;
  logic       send_wait;

  ravine_site_sequencer #(
    .LINES (PREFETCH_LINES)
  ) u_sequencer (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_enable    (scan_enable),
    .run_start      (run_start),
    .start_vector   (start_address[0]),
    .running        (running),
    .rejoin_release (rejoin_release),
    .release_pulse  (release_pulse),
    .read_select    (read_select),
    .read_valid     (read_valid),
    .read_decode    (read_decode),
    .read_operand   (read_operand),
    .head_slot      (head_slot),
    .head_lap       (head_lap),
    .decision_valid (decision_valid),
    .decision_loop  (decision_loop),
    .queue_count    (queue_count),
    .queue_pops     (queue_pops),
    .push_begin     (push_begin),
    .push_end       (push_end),
    .push_loop      (push_loop),
    .push_cycle     (push_cycle),
    .push_single    (push_single),
    .length_update  (length_update),
    .length_loop    (length_loop),
    .length_value   (length_value),
    .send_vector    (send_vector),
    .send_stall     (send_stall),
    .send_halt      (send_halt),
    .send_error     (send_error),
    .send_wait      (send_wait),
    .match_exit     (match_exit),
    .match_timeout  (match_timeout)
  );

  // Vector and drive registers
  logic        skew_write;
  logic [7:0]  skew_write_address;
  logic [31:0] skew_write_data;

  ravine_site_drive u_drive (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_enable        (scan_enable),
    .run_start          (run_start),
    .running            (running),
    .stop_request       (stop_request),
    .release_pulse      (release_pulse),
    .send_vector        (send_vector),
    .send_stall         (send_stall),
    .send_halt          (send_halt),
    .send_error         (send_error),
    .send_wait          (send_wait),
    .send_pins          (read_pins),
    .fmt_drive          (fmt_drive),
    .fmt_enable         (fmt_enable),
    .rejoin_waiting     (rejoin_waiting),
    .waiting_next       (waiting_next),
    .issue_end          (issue_end),
    .end_halt           (end_halt),
    .end_stop           (end_stop),
    .end_error          (end_error),
    .issued_count       (issued_count),
    .cycle_count_next   (cycle_count_next),
    .stall_count_next   (stall_count_next),
    .skew_write         (skew_write),
    .skew_write_address (skew_write_address),
    .skew_write_data    (skew_write_data)
  );

  // Skew delay and event queue
  logic [31:0] expected;
  logic        compare_valid;
  logic        compare_in_loop;
  logic        compare_pass_start;
  logic        compare_pass_end;
  logic [1:0]  compare_loop;

  ravine_site_skew u_skew (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_enable        (scan_enable),
    .run_start          (run_start),
    .run_active         (run_active),
    .latency            (latency),
    .write              (skew_write),
    .write_address      (skew_write_address),
    .write_data         (skew_write_data),
    .issue_end          (issue_end),
    .final_count        (issued_count),
    .compare_done       (compare_done),
    .push_begin         (push_begin),
    .push_end           (push_end),
    .push_loop          (push_loop),
    .push_cycle         (push_cycle),
    .push_single        (push_single),
    .length_update      (length_update),
    .length_loop        (length_loop),
    .length_value       (length_value),
    .queue_count        (queue_count),
    .queue_pops         (queue_pops),
    .expected           (expected),
    .compare_valid      (compare_valid),
    .compare_in_loop    (compare_in_loop),
    .compare_pass_start (compare_pass_start),
    .compare_pass_end   (compare_pass_end),
    .compare_loop       (compare_loop)
  );

  // Compare
  logic        compared;
  logic        counted;
  logic [15:0] fail_pins;

  ravine_site_compare u_compare (
    .clk                (clk),
    .reset_n            (reset_n),
    .fmt_compare_high   (fmt_compare_high),
    .fmt_compare_low    (fmt_compare_low),
    .expected           (expected),
    .compare_valid      (compare_valid),
    .compare_in_loop    (compare_in_loop),
    .compare_pass_start (compare_pass_start),
    .compare_pass_end   (compare_pass_end),
    .compare_loop       (compare_loop),
    .decision_valid     (decision_valid),
    .decision_loop      (decision_loop),
    .compared           (compared),
    .counted            (counted),
    .fail_pins          (fail_pins)
  );

  // Fail counters and log
  ravine_site_fail_log u_fail_log (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_enable     (scan_enable),
    .run_start       (run_start),
    .compared        (compared),
    .counted         (counted),
    .fail_pins       (fail_pins),
    .log_read        (log_read),
    .log_read_entry  (log_read_entry),
    .log_read_data   (log_read_data),
    .fail_count_next (fail_count_next),
    .log_count_next  (log_count_next),
    .overflow_next   (overflow_next),
    .pin_fails_next  (pin_fails_next)
  );

endmodule
