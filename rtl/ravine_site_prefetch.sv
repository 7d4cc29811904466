// Prefetch buffer of the site. A ring of LINES slots holds lines in the order
// the program will issue them, and each allocation sends one request tagged
// with the slot and its flipped generation bit. Lines are predecoded as they
// are written, against our own copy of the counted-loop stack. A LOOP_LONG
// line gives its end line, so from then on we ask for the loop's first line
// straight after the end line, and roll the tail back only when the end line
// says the loop runs once.
module ravine_site_prefetch #(
  parameter int LINES = 12
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_enable,

  // Run control
  input  logic               run_start,
  input  logic [11:0]        start_address,
  input  logic               fetch_enable,
  input  logic [3:0]         head_slot,
  input  logic               head_lap,
  output logic               fetch_idle,

  // Line fetch ports
  output logic               line_request_valid,
  output logic [10:0]        line_request_address,
  output logic [4:0]         line_request_tag,
  input  logic               line_request_ready,
  input  logic               line_response_valid,
  input  logic [4:0]         line_response_tag,
  input  logic [127:0]       line_response_data,

  // Issue read port, one-hot over the words of all slots
  input  logic [2*LINES-1:0] read_select,
  output logic               read_valid,
  output logic [47:0]        read_pins,
  output logic [11:0]        read_operand,
  output logic [11:0]        read_decode
);

  // Predecode bits of one vector
  localparam int DECODE_REPEAT     = 0;
  localparam int DECODE_LOOP       = 1;
  localparam int DECODE_LOOP_LONG  = 2;
  localparam int DECODE_LOOP_END   = 3;
  localparam int DECODE_MATCH      = 4;
  localparam int DECODE_MATCH_END  = 5;
  localparam int DECODE_MATCH_WAIT = 6;
  localparam int DECODE_REJOIN     = 7;
  localparam int DECODE_HALT       = 8;
  localparam int DECODE_ERROR      = 9;
  localparam int DECODE_ZERO       = 10;
  localparam int DECODE_ONE        = 11;

  localparam logic [3:0] LAST_SLOT = 4'(LINES - 1);

  // Opcode to one-hot kind, bit order as the predecode bits
  function automatic logic [8:0] opcode_kind(input logic [3:0] opcode);
    logic [8:0] kind;
    kind = '0;
    case (opcode)
      4'd1: kind[DECODE_REPEAT] = 1'b1;
      4'd2: kind[DECODE_LOOP] = 1'b1;
      4'd3: kind[DECODE_LOOP_LONG] = 1'b1;
      4'd4: kind[DECODE_LOOP_END] = 1'b1;
      4'd5: kind[DECODE_MATCH] = 1'b1;
      4'd6: kind[DECODE_MATCH_END] = 1'b1;
      4'd7: kind[DECODE_MATCH_WAIT] = 1'b1;
      4'd8: kind[DECODE_REJOIN] = 1'b1;
      4'd9: kind[DECODE_HALT] = 1'b1;
      default: kind = '0;
    endcase
    return kind;
  endfunction

  function automatic logic [2:0] span_step(input logic [2:0] span);
    return (span == 3'd7) ? span : span + 3'd1;
  endfunction

  // Response input register
  logic         response_valid;
  logic [4:0]   response_tag;
  logic [127:0] response_data;
  logic         response_clk;

  ravine_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (line_response_valid),
    .scan_enable (scan_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk)
    response_data <= line_response_data;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      response_valid <= 1'b0;
      response_tag   <= '0;
    end else begin
      response_valid <= line_response_valid;
      response_tag   <= line_response_tag;
    end

  // Slot state
  logic [LINES-1:0] slot_valid;
  logic [LINES-1:0] slot_pending;
  logic [LINES-1:0] slot_generation;
  logic [LINES-1:0] response_hit;
  logic [LINES-1:0] write_strobe;
  logic             accept;

  always_comb
    for (int i = 0; i < LINES; i++)
      response_hit[i] = (response_tag[3:0] == 4'(i));

  assign write_strobe = {LINES{response_valid}} & response_hit & slot_pending
                      & ~(slot_generation ^ {LINES{response_tag[4]}});
  assign accept = |write_strobe;

  // Predecoder state
  logic        skip_first;
  logic        reentry;
  logic [10:0] write_line;
  logic [3:0]  write_slot;
  logic        write_lap;

  logic        inner_open;
  logic        inner_long;
  logic [10:0] inner_line;
  logic        inner_vector;
  logic [11:0] inner_count;
  logic        inner_last;
  logic        inner_counted;
  logic [2:0]  inner_span;
  logic [10:0] inner_resume;
  logic [1:0]  inner_jumps;
  logic        outer_open;
  logic        outer_long;
  logic [10:0] outer_line;
  logic        outer_vector;
  logic [11:0] outer_count;
  logic        outer_last;
  logic        outer_counted;
  logic [2:0]  outer_span;
  logic [10:0] outer_resume;
  logic [1:0]  outer_jumps;
  logic        match_open;
  logic [2:0]  match_span;

  // Line decode
  logic [3:0]  opcode0;
  logic [3:0]  opcode1;
  logic [11:0] operand0;
  logic [11:0] operand1;
  logic [8:0]  kind0;
  logic [8:0]  kind1;
  logic        reserved0;
  logic        reserved1;
  logic        active0;
  logic        structural0;
  logic        structural1;
  logic        one_line;
  logic        has_structural;
  logic [8:0]  structural_kind;
  logic [11:0] structural_operand;
  logic        structural_vector;
  logic        structural_error;
  logic [10:0] write_line_next;
  logic        inner_end_here;
  logic        outer_end_here;
  logic        end_missing;
  logic        overrun;
  logic        in_match1;
  logic        error0;
  logic        error1;
  logic [11:0] line_decode0;
  logic [11:0] line_decode1;

  always_comb begin
    opcode0  = response_data[63:60];
    operand0 = response_data[59:48];
    opcode1  = response_data[127:124];
    operand1 = response_data[123:112];
    kind0     = opcode_kind(opcode0);
    kind1     = opcode_kind(opcode1);
    reserved0 = (opcode0 > 4'd9);
    reserved1 = (opcode1 > 4'd9);

    // A line entered at vector 1 leaves vector 0 out. On a LOOP_LONG restart
    // the first vector taken is the loop's own LOOP_LONG, which opens nothing.
    active0     = !skip_first;
    structural0 = active0 && !reentry && (|kind0[DECODE_MATCH_END:DECODE_LOOP]);
    structural1 = !(reentry && skip_first) && (|kind1[DECODE_MATCH_END:DECODE_LOOP]);

    // A loop of one line opens and closes within the line, so it leaves the
    // stack as it was and only its opening vector is checked
    one_line = structural0 && ((kind0[DECODE_LOOP] && kind1[DECODE_LOOP_END])
                               || (kind0[DECODE_MATCH] && kind1[DECODE_MATCH_END]));

    has_structural     = structural0 || structural1;
    structural_kind    = structural0 ? kind0 : kind1;
    structural_operand = structural0 ? operand0 : operand1;
    structural_vector  = !structural0;

    // Stated end lines of the open LOOP_LONG loops
    write_line_next = write_line + 11'd1;
    inner_end_here  = inner_open && inner_long && (write_line_next == inner_resume);
    outer_end_here  = outer_open && outer_long && (write_line_next == outer_resume);

    // Structural rules, against the state at the start of the line
    structural_error = 1'b0;
    if (structural_kind[DECODE_LOOP])
      structural_error = match_open || (inner_open && outer_open);
    if (structural_kind[DECODE_LOOP_LONG])
      structural_error = match_open || (inner_open && outer_open) || (structural_operand < 12'd6);
    if (structural_kind[DECODE_LOOP_END])
      structural_error = match_open || !inner_open
                       || (inner_long ? !inner_end_here : (inner_span > 3'd5));
    if (structural_kind[DECODE_MATCH])
      structural_error = match_open;
    if (structural_kind[DECODE_MATCH_END])
      structural_error = !match_open || (match_span > 3'd5);

    // The stated end line of a LOOP_LONG must close it. Without its LOOP_END
    // the slot after it holds the next pass, so we stop at its vector 1.
    end_missing = outer_end_here
               || (inner_end_here && !(has_structural && structural_kind[DECODE_LOOP_END]));

    // A resident loop or match loop that reaches a seventh line
    overrun = (inner_open && !inner_long && (inner_span > 3'd5))
           || (outer_open && !outer_long && (outer_span > 3'd5))
           || (match_open && (match_span > 3'd5));

    in_match1 = match_open;
    if (structural0 && kind0[DECODE_MATCH])
      in_match1 = 1'b1;
    if (structural0 && kind0[DECODE_MATCH_END])
      in_match1 = 1'b0;

    error0 = active0 && (reserved0
                         || (structural0 && structural_error)
                         || overrun
                         || (match_open && (kind0[DECODE_REPEAT] || kind0[DECODE_MATCH_WAIT]
                                            || kind0[DECODE_REJOIN] || kind0[DECODE_HALT])));
    error1 = reserved1
          || end_missing
          || (structural0 && structural1 && !one_line)
          || (structural1 && !structural0 && structural_error)
          || (overrun && !active0)
          || (in_match1 && (kind1[DECODE_REPEAT] || kind1[DECODE_MATCH_WAIT]
                            || kind1[DECODE_REJOIN] || kind1[DECODE_HALT]));

    line_decode0[DECODE_HALT:0]  = kind0;
    line_decode0[DECODE_ERROR]   = error0;
    line_decode0[DECODE_ZERO]    = (operand0 == 12'd0);
    line_decode0[DECODE_ONE]     = (operand0 == 12'd1);
    line_decode1[DECODE_HALT:0]  = kind1;
    line_decode1[DECODE_ERROR]   = error1;
    line_decode1[DECODE_ZERO]    = (operand1 == 12'd0);
    line_decode1[DECODE_ONE]     = (operand1 == 12'd1);
  end

  // Next write position
  logic [3:0] write_slot_next;
  logic       write_lap_next;

  assign write_slot_next = (write_slot == LAST_SLOT) ? 4'd0 : write_slot + 4'd1;
  assign write_lap_next  = write_lap ^ (write_slot == LAST_SLOT);

  // Loop stack actions of an accepted line
  logic effect;
  logic push;
  logic close;
  logic passes_left;
  logic jumped;
  logic repeat_pass;
  logic pop;
  logic match_begin;
  logic match_close;

  assign effect      = accept && has_structural && !structural_error;
  assign push        = effect && !one_line
                     && (structural_kind[DECODE_LOOP] || structural_kind[DECODE_LOOP_LONG]);
  assign close       = effect && structural_kind[DECODE_LOOP_END];
  assign jumped      = close && (inner_jumps != 2'd0);

  // The first LOOP_END of a LOOP_LONG carries the pass count; a resident
  // loop is written once and popped at its end
  assign passes_left = inner_long && (inner_counted ? !inner_last : (structural_operand != 12'd0));
  assign repeat_pass = close && passes_left;
  assign pop         = close && !passes_left;
  assign match_begin = effect && !one_line && structural_kind[DECODE_MATCH];
  assign match_close = effect && structural_kind[DECODE_MATCH_END];

  // Redirect at a LOOP_END. The slot after it must hold the next pass
  // exactly when passes are left, so a loop that runs once rolls back to the
  // line after it, and a next pass that was not yet asked for is asked for at
  // once. Every request in flight then lies beyond the tail and is cancelled.
  // A LOOP_LONG line needs no redirect: at most 5 requests are made after a
  // line before it is written, and the end line lies at least 6 lines on.
  //
  // While the end line is the last line asked for, the request logic can
  // jump into the slot after it in this very cycle, before the jump count
  // shows it. The redirect then always fires and picks that slot's line
  // itself, which is the line and the cycle of that request in every other case.
  logic [3:0]  tail_slot;
  logic        tail_lap;
  logic        following_free;
  logic        redirect;
  logic [10:0] redirect_line;

  assign following_free = (tail_slot == write_slot_next);
  assign redirect       = close && inner_long && (following_free || (passes_left != jumped));
  assign redirect_line  = passes_left ? inner_line : write_line_next;

  // Predecoder state update
  logic [2:0] inner_span_step;
  logic [2:0] outer_span_step;

  assign inner_span_step = span_step(inner_span);
  assign outer_span_step = span_step(outer_span);

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      skip_first <= 1'b0;
      reentry    <= 1'b0;
      write_line <= '0;
      write_slot <= '0;
      write_lap  <= 1'b0;
      match_open <= 1'b0;
      match_span <= '0;
    end else if (run_start) begin
      skip_first <= start_address[0];
      reentry    <= 1'b0;
      write_line <= start_address[11:1];
      write_slot <= '0;
      write_lap  <= 1'b0;
      match_open <= 1'b0;
      match_span <= '0;
    end else if (accept) begin
      skip_first <= repeat_pass ? inner_vector : 1'b0;
      reentry    <= repeat_pass;
      write_line <= repeat_pass ? inner_line : write_line_next;
      write_slot <= write_slot_next;
      write_lap  <= write_lap_next;
      if (match_begin) begin
        match_open <= 1'b1;
        match_span <= 3'd1;
      end else begin
        match_open <= match_open && !match_close;
        match_span <= span_step(match_span);
      end
    end

  // Counted-loop stack, inner level on top
  logic stack_enable;
  logic stack_clk;

  logic jump_inner;
  logic jump_outer;
  logic jump_inner_taken;
  logic jump_outer_taken;

  assign stack_enable = run_start || accept || jump_inner_taken || jump_outer_taken;

  ravine_clock_gate u_stack_gate (
    .clk         (clk),
    .enable      (stack_enable),
    .scan_enable (scan_enable),
    .gated_clk   (stack_clk)
  );

  always_ff @(posedge stack_clk or negedge reset_n)
    if (!reset_n) begin
      inner_open    <= 1'b0;
      inner_long    <= 1'b0;
      inner_line    <= '0;
      inner_vector  <= 1'b0;
      inner_count   <= '0;
      inner_last    <= 1'b0;
      inner_counted <= 1'b0;
      inner_span    <= '0;
      inner_resume  <= '0;
      inner_jumps   <= '0;
      outer_open    <= 1'b0;
      outer_long    <= 1'b0;
      outer_line    <= '0;
      outer_vector  <= 1'b0;
      outer_count   <= '0;
      outer_last    <= 1'b0;
      outer_counted <= 1'b0;
      outer_span    <= '0;
      outer_resume  <= '0;
      outer_jumps   <= '0;
    end else if (run_start) begin
      inner_open <= 1'b0;
      outer_open <= 1'b0;
    end else if (push) begin
      inner_open    <= 1'b1;
      inner_long    <= structural_kind[DECODE_LOOP_LONG];
      inner_line    <= write_line;
      inner_vector  <= structural_vector;
      inner_counted <= 1'b0;
      inner_span    <= 3'd1;
      inner_resume  <= write_line + structural_operand[10:0] + 11'd1;
      inner_jumps   <= '0;
      outer_open    <= inner_open;
      outer_long    <= inner_long;
      outer_line    <= inner_line;
      outer_vector  <= inner_vector;
      outer_count   <= inner_count;
      outer_last    <= inner_last;
      outer_counted <= inner_counted;
      outer_span    <= inner_span_step;
      outer_resume  <= inner_resume;
      outer_jumps   <= inner_jumps + {1'b0, jump_inner_taken};
    end else if (pop) begin
      inner_open    <= outer_open;
      inner_long    <= outer_long;
      inner_line    <= outer_line;
      inner_vector  <= outer_vector;
      inner_count   <= outer_count;
      inner_last    <= outer_last;
      inner_counted <= outer_counted;
      inner_span    <= outer_span_step;
      inner_resume  <= outer_resume;
      inner_jumps   <= redirect ? 2'd0 : outer_jumps + {1'b0, jump_outer_taken};
      outer_open    <= 1'b0;
    end else begin
      if (repeat_pass) begin
        inner_count   <= (inner_counted ? inner_count : structural_operand) - 12'd1;
        inner_last    <= inner_counted ? (inner_count == 12'd1) : (structural_operand == 12'd1);
        inner_counted <= 1'b1;
        inner_span    <= 3'd0;
      end else if (accept) begin
        inner_span <= inner_span_step;
      end
      if (accept)
        outer_span <= outer_span_step;

      // Every request after a rolled-back end line is void, jumps included
      if (redirect) begin
        inner_jumps <= '0;
        outer_jumps <= '0;
      end else begin
        inner_jumps <= inner_jumps + {1'b0, jump_inner_taken} - {1'b0, jumped};
        outer_jumps <= outer_jumps + {1'b0, jump_outer_taken};
      end
    end

  // Allocation
  logic [10:0] next_line;
  logic        room;
  logic        hold;
  logic        allocate;
  logic [3:0]  allocate_slot;
  logic [10:0] allocate_line;
  logic        allocate_lap;
  logic        allocate_wrap;
  logic [LINES-1:0] allocate_hit;

  // At START the ring is empty and the first request uses slot 0 at once. A
  // redirect asks for its line in the same cycle, from the slot it rolls
  // back to.
  logic [3:0] base_slot;
  logic       base_lap;

  assign base_slot     = run_start ? 4'd0 : redirect ? write_slot_next : tail_slot;
  assign base_lap      = run_start ? 1'b0 : redirect ? write_lap_next : tail_lap;
  assign room          = !((base_slot == head_slot) && (base_lap != head_lap)) || run_start;
  assign allocate      = (run_start || fetch_enable) && room && !hold
                      && (!line_request_valid || line_request_ready);
  assign allocate_slot = base_slot;
  assign allocate_lap  = base_lap;
  assign allocate_line = run_start ? start_address[11:1]
                       : redirect ? redirect_line
                       : jump_inner ? inner_line
                       : jump_outer ? outer_line
                       : next_line;

  // Straight after a LOOP_LONG end line we ask for the first line while
  // passes are left beyond those already asked for. Before the first LOOP_END
  // has given the count, one more pass is assumed and the request after the
  // second pass waits for the count.
  logic at_inner_resume;
  logic at_outer_resume;

  assign at_inner_resume  = !run_start && !redirect && inner_open && inner_long
                         && (next_line == inner_resume);
  assign at_outer_resume  = !run_start && !redirect && outer_open && outer_long
                         && (next_line == outer_resume);
  assign jump_inner       = at_inner_resume
                         && (inner_counted ? (inner_count > {10'd0, inner_jumps}) : (inner_jumps == 2'd0));
  assign jump_outer       = at_outer_resume
                         && (outer_counted ? (outer_count > {10'd0, outer_jumps}) : (outer_jumps == 2'd0));
  assign hold             = (at_inner_resume && !inner_counted && (inner_jumps != 2'd0))
                         || (at_outer_resume && !outer_counted && (outer_jumps != 2'd0));
  assign jump_inner_taken = allocate && jump_inner;
  assign jump_outer_taken = allocate && jump_outer;

  assign allocate_wrap = (allocate_slot == LAST_SLOT);

  always_comb
    for (int i = 0; i < LINES; i++)
      allocate_hit[i] = allocate && (allocate_slot == 4'(i));

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      tail_slot <= '0;
      tail_lap  <= 1'b0;
      next_line <= '0;
    end else if (allocate) begin
      tail_slot <= allocate_wrap ? 4'd0 : allocate_slot + 4'd1;
      tail_lap  <= allocate_lap ^ allocate_wrap;
      next_line <= allocate_line + 11'd1;
    end else if (redirect || run_start) begin
      tail_slot <= base_slot;
      tail_lap  <= base_lap;
      next_line <= allocate_line;
    end

  // Slot allocation state. A redirect cancels every request in flight.
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      slot_valid      <= '0;
      slot_pending    <= '0;
      slot_generation <= '0;
    end else begin
      slot_generation <= slot_generation ^ allocate_hit;
      if (run_start) begin
        slot_valid   <= '0;
        slot_pending <= allocate_hit;
      end else begin
        slot_valid   <= (slot_valid | write_strobe) & ~allocate_hit;
        slot_pending <= (slot_pending & ~write_strobe & {LINES{!redirect}}) | allocate_hit;
      end
    end

  // Request register at the port
  logic request_clk;
  logic request_generation;

  assign request_generation = ~|(slot_generation & allocate_hit);

  ravine_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (allocate),
    .scan_enable (scan_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge reset_n)
    if (!reset_n) begin
      line_request_address <= '0;
      line_request_tag     <= '0;
    end else begin
      line_request_address <= allocate_line;
      line_request_tag     <= {request_generation, allocate_slot};
    end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      line_request_valid <= 1'b0;
    else if (allocate)
      line_request_valid <= 1'b1;
    else if (line_request_ready)
      line_request_valid <= 1'b0;

  // Requests still owed a response, stale ones included
  logic [4:0] outstanding;
  logic       request_taken;

  assign request_taken = line_request_valid && line_request_ready;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      outstanding <= '0;
    else if (request_taken && !response_valid)
      outstanding <= outstanding + 5'd1;
    else if (!request_taken && response_valid)
      outstanding <= outstanding - 5'd1;

  assign fetch_idle = !line_request_valid && (outstanding == 5'd0);

  // Slots and read port. A slot keeps pins and operand of each vector, and the
  // opcode only in predecoded form.
  logic [LINES-1:0][59:0] slot_read_data;
  logic [LINES-1:0][11:0] slot_read_decode;
  logic [LINES-1:0]       slot_read_enable;
  logic [59:0]            read_word;

  always_comb
    for (int i = 0; i < LINES; i++)
      slot_read_enable[i] = (read_select[2*i] || read_select[2*i+1]) && slot_valid[i];

  for (genvar i = 0; i < LINES; i++) begin : g_slot
    logic        slot_clk;
    logic [59:0] word0;
    logic [59:0] word1;
    logic [11:0] decode0;
    logic [11:0] decode1;

    ravine_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (write_strobe[i]),
      .scan_enable (scan_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word0   <= response_data[59:0];
      word1   <= response_data[123:64];
      decode0 <= line_decode0;
      decode1 <= line_decode1;
    end

    // Unwritten slots read as zero, so stale contents never reach the decision logic
    assign slot_read_data[i]   = ({60{read_select[2*i] && slot_valid[i]}} & word0)
                               | ({60{read_select[2*i+1] && slot_valid[i]}} & word1);
    assign slot_read_decode[i] = ({12{read_select[2*i] && slot_valid[i]}} & decode0)
                               | ({12{read_select[2*i+1] && slot_valid[i]}} & decode1);
  end

  always_comb begin
    read_word   = '0;
    read_decode = '0;
    for (int i = 0; i < LINES; i++) begin
      read_word   = read_word | slot_read_data[i];
      read_decode = read_decode | slot_read_decode[i];
    end
  end

  assign read_valid   = |slot_read_enable;
  assign read_pins    = read_word[47:0];
  assign read_operand = read_word[59:48];

endmodule
