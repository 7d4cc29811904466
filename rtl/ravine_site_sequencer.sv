// The loop sequencer holds the issue pointer and the loop state behind it.
// Each cycle the pointer's vector goes to the vector register, or a stall when
// its slot has not arrived, and the predecoded micro-op picks the next pointer
// (advance, hold, jump back for a loop pass, or leave a match loop on a
// matching pass). The match decision register feeds the pointer directly,
// which makes the pointer edge 3 of the loop exit count.
module ravine_site_sequencer #(
  parameter int LINES = 12
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_enable,

  // Run control
  input  logic               run_start,
  input  logic               start_vector,
  input  logic               running,

  // Rejoin
  input  logic               rejoin_release,
  output logic               release_pulse,

  // Slot read port and ring head
  output logic [2*LINES-1:0] read_select,
  input  logic               read_valid,
  input  logic [11:0]        read_decode,
  input  logic [11:0]        read_operand,
  output logic [3:0]         head_slot,
  output logic               head_lap,

  // Match decisions from compare
  input  logic               decision_valid,
  input  logic [1:0]         decision_loop,

  // Event queue
  input  logic [2:0]         queue_count,
  input  logic [1:0]         queue_pops,
  output logic               push_begin,
  output logic               push_end,
  output logic [1:0]         push_loop,
  output logic [8:0]         push_cycle,
  output logic               push_single,
  output logic               length_update,
  output logic [1:0]         length_loop,
  output logic [3:0]         length_value,

  // To the vector register
  output logic               send_vector,
  output logic               send_stall,
  output logic               send_halt,
  output logic               send_error,
  output logic               send_wait,

  // Match loop results
  output logic               match_exit,
  output logic               match_timeout
);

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

  // The first vector reaches the pointer 22 cycles after the START cycle,
  // so that it is at the drive port in the 24th
  localparam logic [4:0] START_DELAY = 5'd21;

  // One-hot word select, bit 2s+v for vector v of slot s
  function automatic logic [2*LINES-1:0] word_select(input logic [3:0] slot, input logic vector);
    logic [2*LINES-1:0] select;
    for (int i = 0; i < LINES; i++) begin
      select[2*i]   = (slot == 4'(i)) && !vector;
      select[2*i+1] = (slot == 4'(i)) && vector;
    end
    return select;
  endfunction

  // Release register at the port
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      release_pulse <= 1'b0;
    else
      release_pulse <= rejoin_release;

  // Pointer and loop state
  logic [3:0]         pointer_slot;
  logic [2*LINES-1:0] pointer_select;
  logic               pointer_vector;
  logic               pointer_lap;
  logic               reentry;
  logic [4:0]         start_timer;
  logic               done;
  logic [8:0]         issue_cycle;

  logic               repeating;
  logic [11:0]        repeat_count;
  logic               repeat_last;

  logic               inner_open;
  logic               inner_long;
  logic [3:0]         inner_slot;
  logic               inner_lap;
  logic               inner_vector;
  logic [11:0]        inner_count;
  logic               inner_last;
  logic               inner_first_pass;
  logic               outer_open;
  logic               outer_long;
  logic [3:0]         outer_slot;
  logic               outer_lap;
  logic               outer_vector;
  logic [11:0]        outer_count;
  logic               outer_last;
  logic               outer_first_pass;

  logic               match_open;
  logic               match_single;
  logic [1:0]         match_number;
  logic [3:0]         match_slot;
  logic               match_lap;
  logic               match_vector;
  logic [11:0]        match_count;
  logic               match_last;
  logic               match_first_pass;
  logic [3:0]         match_length;
  logic [3:0]         exit_slot;
  logic               exit_lap;
  logic               exit_vector;

  logic               go;

  assign go = running && !done && (start_timer == 5'd0);

  assign read_select = pointer_select;

  // Following positions
  logic               pointer_wrap;
  logic [3:0]         following_slot;
  logic               following_lap;
  logic [3:0]         advance_slot;
  logic               advance_lap;
  logic [2*LINES-1:0] advance_select;

  assign pointer_wrap   = (pointer_slot == LAST_SLOT);
  assign following_slot = pointer_wrap ? 4'd0 : pointer_slot + 4'd1;
  assign following_lap  = pointer_lap ^ pointer_wrap;
  assign advance_slot   = pointer_vector ? following_slot : pointer_slot;
  assign advance_lap    = pointer_vector ? following_lap : pointer_lap;
  assign advance_select = {pointer_select[2*LINES-2:0], pointer_select[2*LINES-1]};

  // Match loop entry, exit and queue room
  logic       exit_now;
  logic       enter_match;
  logic       enter_wait;
  logic       wait_pass;
  logic       timeout_now;
  logic       begin_needed;
  logic       end_needed;
  logic [2:0] queue_after;
  logic       overflow;
  logic       error_now;

  assign exit_now     = decision_valid && match_open && (decision_loop == match_number);
  assign enter_match  = read_valid && read_decode[DECODE_MATCH] && !reentry;
  assign enter_wait   = read_valid && read_decode[DECODE_MATCH_WAIT] && !match_open;
  assign wait_pass    = read_valid && read_decode[DECODE_MATCH_WAIT] && match_open;
  assign timeout_now  = !exit_now
                     && ((enter_wait && read_decode[DECODE_ZERO])
                         || (wait_pass && match_last)
                         || (read_valid && read_decode[DECODE_MATCH_END] && match_open && match_last));
  assign begin_needed = !exit_now && (enter_match || enter_wait);
  assign end_needed   = exit_now || timeout_now;
  assign queue_after  = queue_count - {1'b0, queue_pops} + {2'b0, begin_needed} + {2'b0, end_needed};
  assign overflow     = (queue_after > 3'd4);
  assign error_now    = go && ((read_valid && read_decode[DECODE_ERROR]) || overflow);

  // Next pointer and loop actions
  logic [3:0]         next_slot;
  logic [2*LINES-1:0] next_select;
  logic               next_vector;
  logic               next_lap;
  logic               next_reentry;
  logic               finish;
  logic               repeat_start;
  logic               repeat_step;
  logic               repeat_stop;
  logic               stack_push;
  logic               stack_pop;
  logic               stack_step;
  logic               match_enter;
  logic               match_step;
  logic               match_leave;
  logic               match_pass_one;

  always_comb begin
    next_slot      = pointer_slot;
    next_select    = pointer_select;
    next_vector    = pointer_vector;
    next_lap       = pointer_lap;
    next_reentry   = reentry;
    send_vector    = 1'b0;
    send_stall     = 1'b0;
    send_halt      = 1'b0;
    send_error     = 1'b0;
    send_wait      = 1'b0;
    finish         = 1'b0;
    repeat_start   = 1'b0;
    repeat_step    = 1'b0;
    repeat_stop    = 1'b0;
    stack_push     = 1'b0;
    stack_pop      = 1'b0;
    stack_step     = 1'b0;
    match_enter    = 1'b0;
    match_step     = 1'b0;
    match_leave    = 1'b0;
    match_pass_one = 1'b0;
    push_begin     = 1'b0;
    push_end       = 1'b0;
    length_update  = 1'b0;
    match_exit     = 1'b0;
    match_timeout  = 1'b0;

    if (!go) begin
      // Idle
    end else if (error_now) begin
      send_error = 1'b1;
      finish     = 1'b1;
    end else if (exit_now) begin
      // Matching pass: leave at whatever vector is issued now
      send_vector  = read_valid;
      send_stall   = !read_valid;
      next_slot    = exit_slot;
      next_select  = word_select(exit_slot, exit_vector);
      next_vector  = exit_vector;
      next_lap     = exit_lap;
      next_reentry = 1'b0;
      match_leave  = 1'b1;
      push_end     = 1'b1;
      match_exit   = 1'b1;
    end else if (!read_valid) begin
      send_stall = 1'b1;
    end else begin
      send_vector  = 1'b1;
      next_reentry = 1'b0;
      next_slot    = advance_slot;
      next_select  = advance_select;
      next_vector  = !pointer_vector;
      next_lap     = advance_lap;

      if (read_decode[DECODE_HALT]) begin
        send_halt = 1'b1;
        finish    = 1'b1;
      end

      // REPEAT holds the pointer for n more cycles
      if (read_decode[DECODE_REPEAT]) begin
        if (!repeating && !read_decode[DECODE_ZERO])
          repeat_start = 1'b1;
        else if (repeating && !repeat_last)
          repeat_step = 1'b1;
        else
          repeat_stop = 1'b1;
      end

      // REJOIN holds until the release register is set
      if (read_decode[DECODE_REJOIN])
        send_wait = !release_pulse;

      // Counted loops. A LOOP_LONG takes its count from its first LOOP_END.
      if ((read_decode[DECODE_LOOP] || read_decode[DECODE_LOOP_LONG]) && !reentry)
        stack_push = 1'b1;
      if (read_decode[DECODE_LOOP_END]) begin
        if (inner_first_pass ? read_decode[DECODE_ZERO] : inner_last) begin
          stack_pop = 1'b1;
        end else begin
          stack_step   = 1'b1;
          next_reentry = 1'b1;
          if (inner_long) begin
            // The next pass was fetched into the slot after this one
            next_slot   = following_slot;
            next_select = word_select(following_slot, inner_vector);
            next_lap    = following_lap;
            next_vector = inner_vector;
          end else begin
            next_slot   = inner_slot;
            next_select = word_select(inner_slot, inner_vector);
            next_lap    = inner_lap;
            next_vector = inner_vector;
          end
        end
      end

      // Match loops
      if (match_open && match_first_pass && !match_single)
        match_pass_one = 1'b1;
      if (enter_match || enter_wait) begin
        match_enter = 1'b1;
        push_begin  = 1'b1;
      end
      if (read_decode[DECODE_MATCH_END] && match_first_pass)
        length_update = 1'b1;
      if (timeout_now) begin
        match_leave   = 1'b1;
        push_end      = 1'b1;
        match_timeout = 1'b1;
      end else if (read_decode[DECODE_MATCH_END]) begin
        match_step   = 1'b1;
        next_reentry = 1'b1;
        next_slot    = match_slot;
        next_select  = word_select(match_slot, match_vector);
        next_lap     = match_lap;
        next_vector  = match_vector;
      end else if (wait_pass) begin
        match_step = 1'b1;
      end

      // Hold the pointer on a repeated vector
      if (repeat_start || repeat_step
          || (read_decode[DECODE_REJOIN] && !release_pulse)
          || ((enter_wait || wait_pass) && !timeout_now)) begin
        next_slot    = pointer_slot;
        next_select  = pointer_select;
        next_vector  = pointer_vector;
        next_lap     = pointer_lap;
        next_reentry = 1'b0;
      end
    end
  end

  // Event queue fields
  assign push_loop    = match_enter ? match_number + 2'd1 : match_number;
  assign push_cycle   = issue_cycle;
  assign push_single  = enter_wait;
  assign length_loop  = match_number;
  assign length_value = match_length;

  // Pointer registers
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      pointer_slot   <= '0;
      pointer_select <= (2*LINES)'(1);
      pointer_vector <= 1'b0;
      pointer_lap    <= 1'b0;
      reentry        <= 1'b0;
      start_timer    <= '0;
      done           <= 1'b0;
      issue_cycle    <= '0;
    end else if (run_start) begin
      pointer_slot   <= '0;
      pointer_select <= {{(2*LINES-2){1'b0}}, start_vector, !start_vector};
      pointer_vector <= start_vector;
      pointer_lap    <= 1'b0;
      reentry        <= 1'b0;
      start_timer    <= START_DELAY;
      done           <= 1'b0;
      issue_cycle    <= '0;
    end else begin
      pointer_slot   <= next_slot;
      pointer_select <= next_select;
      pointer_vector <= next_vector;
      pointer_lap    <= next_lap;
      reentry        <= next_reentry;
      if (start_timer != 5'd0)
        start_timer <= start_timer - 5'd1;
      if (finish)
        done <= 1'b1;
      if (go)
        issue_cycle <= issue_cycle + 9'd1;
    end

  // REPEAT counter
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      repeating    <= 1'b0;
      repeat_count <= '0;
      repeat_last  <= 1'b0;
    end else if (run_start || repeat_stop) begin
      repeating <= 1'b0;
    end else if (repeat_start) begin
      repeating    <= 1'b1;
      repeat_count <= read_operand;
      repeat_last  <= read_decode[DECODE_ONE];
    end else if (repeat_step) begin
      repeat_count <= repeat_count - 12'd1;
      repeat_last  <= (repeat_count == 12'd2);
    end

  // Counted-loop stack, inner level on top
  logic stack_enable;
  logic stack_clk;

  assign stack_enable = run_start || stack_push || stack_pop || stack_step;

  ravine_clock_gate u_stack_gate (
    .clk         (clk),
    .enable      (stack_enable),
    .scan_enable (scan_enable),
    .gated_clk   (stack_clk)
  );

  always_ff @(posedge stack_clk or negedge reset_n)
    if (!reset_n) begin
      inner_open       <= 1'b0;
      inner_long       <= 1'b0;
      inner_slot       <= '0;
      inner_lap        <= 1'b0;
      inner_vector     <= 1'b0;
      inner_count      <= '0;
      inner_last       <= 1'b0;
      inner_first_pass <= 1'b0;
      outer_open       <= 1'b0;
      outer_long       <= 1'b0;
      outer_slot       <= '0;
      outer_lap        <= 1'b0;
      outer_vector     <= 1'b0;
      outer_count      <= '0;
      outer_last       <= 1'b0;
      outer_first_pass <= 1'b0;
    end else if (run_start) begin
      inner_open <= 1'b0;
      outer_open <= 1'b0;
    end else if (stack_push) begin
      inner_open       <= 1'b1;
      inner_long       <= read_decode[DECODE_LOOP_LONG];
      inner_slot       <= pointer_slot;
      inner_lap        <= pointer_lap;
      inner_vector     <= pointer_vector;
      inner_count      <= read_operand;
      inner_last       <= read_decode[DECODE_ZERO];
      inner_first_pass <= read_decode[DECODE_LOOP_LONG];
      outer_open       <= inner_open;
      outer_long       <= inner_long;
      outer_slot       <= inner_slot;
      outer_lap        <= inner_lap;
      outer_vector     <= inner_vector;
      outer_count      <= inner_count;
      outer_last       <= inner_last;
      outer_first_pass <= inner_first_pass;
    end else if (stack_pop) begin
      inner_open       <= outer_open;
      inner_long       <= outer_long;
      inner_slot       <= outer_slot;
      inner_lap        <= outer_lap;
      inner_vector     <= outer_vector;
      inner_count      <= outer_count;
      inner_last       <= outer_last;
      inner_first_pass <= outer_first_pass;
      outer_open       <= 1'b0;
    end else begin
      inner_count      <= (inner_first_pass ? read_operand : inner_count) - 12'd1;
      inner_last       <= inner_first_pass ? read_decode[DECODE_ONE] : (inner_count == 12'd1);
      inner_first_pass <= 1'b0;
    end

  // Match loop state
  logic match_enable;
  logic match_clk;

  assign match_enable = run_start || match_enter || match_step || match_leave
                     || match_pass_one || length_update;

  ravine_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (match_enable),
    .scan_enable (scan_enable),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk or negedge reset_n)
    if (!reset_n) begin
      match_open       <= 1'b0;
      match_single     <= 1'b0;
      match_number     <= '0;
      match_slot       <= '0;
      match_lap        <= 1'b0;
      match_vector     <= 1'b0;
      match_count      <= '0;
      match_last       <= 1'b0;
      match_first_pass <= 1'b0;
      match_length     <= '0;
      exit_slot        <= '0;
      exit_lap         <= 1'b0;
      exit_vector      <= 1'b0;
    end else if (run_start) begin
      match_open   <= 1'b0;
      match_number <= '0;
    end else begin
      if (match_enter) begin
        match_open       <= !timeout_now;
        match_single     <= enter_wait;
        match_number     <= match_number + 2'd1;
        match_slot       <= pointer_slot;
        match_lap        <= pointer_lap;
        match_vector     <= pointer_vector;
        match_count      <= read_operand;
        match_last       <= enter_wait ? read_decode[DECODE_ONE] : read_decode[DECODE_ZERO];
        match_first_pass <= !enter_wait;
        match_length     <= 4'd1;
        exit_slot        <= advance_slot;
        exit_lap         <= advance_lap;
        exit_vector      <= !pointer_vector;
      end else begin
        if (match_leave)
          match_open <= 1'b0;
        if (match_step) begin
          match_count <= match_count - 12'd1;
          match_last  <= match_single ? (match_count == 12'd2) : (match_count == 12'd1);
        end
        if (length_update) begin
          match_first_pass <= 1'b0;
          exit_slot        <= advance_slot;
          exit_lap         <= advance_lap;
          exit_vector      <= !pointer_vector;
        end else if (match_pass_one) begin
          match_length <= match_length + 4'd1;
        end
      end
    end

  // Oldest slot still needed: the start of the outermost resident loop
  always_comb begin
    head_slot = pointer_slot;
    head_lap  = pointer_lap;
    if (match_open && !match_single) begin
      head_slot = match_slot;
      head_lap  = match_lap;
    end
    if (inner_open && !inner_long) begin
      head_slot = inner_slot;
      head_lap  = inner_lap;
    end
    if (outer_open && !outer_long) begin
      head_slot = outer_slot;
      head_lap  = outer_lap;
    end
  end

endmodule
