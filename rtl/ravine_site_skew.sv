// Skew delay of the site. Expected codes are written at issue and read L words
// behind, so each word leaves the macro's output register in the cycle its
// comparator bits leave the input register. Match-loop boundaries do not fit
// in the words, so they travel in a four-entry event queue stamped with the
// issue cycle, and the compare side applies an entry when its own count of
// compared cycles reaches that cycle. Only a match loop's first pass can hold
// stalls (later passes are resident), so it ends at the issue cycle of its
// first MATCH_END, and a later pass ends by the body length in vectors.
module ravine_site_skew (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_enable,

  // Run control
  input  logic        run_start,
  input  logic        run_active,
  input  logic [7:0]  latency,

  // Write port, at issue
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,

  // Run end
  input  logic        issue_end,
  input  logic [8:0]  final_count,
  output logic        compare_done,

  // Event queue
  input  logic        push_begin,
  input  logic        push_end,
  input  logic [1:0]  push_loop,
  input  logic [8:0]  push_cycle,
  input  logic        push_single,
  input  logic        length_update,
  input  logic [1:0]  length_loop,
  input  logic [3:0]  length_value,
  output logic [2:0]  queue_count,
  output logic [1:0]  queue_pops,

  // Compare stage
  output logic [31:0] expected,
  output logic        compare_valid,
  output logic        compare_in_loop,
  output logic        compare_pass_start,
  output logic        compare_pass_end,
  output logic [1:0]  compare_loop
);

  // The read address runs two cycles ahead of the compare stage. Word d is
  // written 23 cycles after the START cycle plus d, and read L cycles later.
  localparam logic [7:0] READ_OFFSET = 8'd234;
  localparam logic [8:0] LEAD_IN     = 9'd24;

  logic [7:0]  read_address;
  logic [31:0] read_data;

  ravine_sram_2p_256x32 u_skew_ram (
    .clk           (clk),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data),
    .read          (run_active),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      read_address <= '0;
    else if (run_start)
      read_address <= READ_OFFSET - latency;
    else
      read_address <= read_address + 8'd1;

  // Compare window
  logic [8:0] lead;
  logic [8:0] compare_count;
  logic       end_valid;
  logic [8:0] end_count;
  logic       finished;

  assign finished      = end_valid && (compare_count == end_count);
  assign compare_valid = run_active && (lead == 9'd0) && !finished;
  assign expected      = compare_valid ? read_data : '0;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      lead          <= '0;
      compare_count <= '0;
      end_valid     <= 1'b0;
      end_count     <= '0;
      compare_done  <= 1'b0;
    end else if (run_start) begin
      lead          <= LEAD_IN + {1'b0, latency};
      compare_count <= '0;
      end_valid     <= 1'b0;
      compare_done  <= 1'b0;
    end else begin
      if (lead != 9'd0)
        lead <= lead - 9'd1;
      if (compare_valid)
        compare_count <= compare_count + 9'd1;
      if (issue_end) begin
        end_valid <= 1'b1;
        end_count <= final_count;
      end
      compare_done <= finished;
    end

  // Event queue entries
  logic [1:0]  queue_head;
  logic [3:0]  entry_end;
  logic [1:0]  entry_loop   [4];
  logic [8:0]  entry_cycle  [4];
  logic [3:0]  entry_known;
  logic [3:0]  entry_length [4];

  logic [1:0]  tail0;
  logic [1:0]  tail1;
  logic [1:0]  second;
  logic        write0;
  logic        write1;
  logic        write0_end;
  logic [8:0]  write0_cycle;

  assign tail0  = queue_head + queue_count[1:0];
  assign tail1  = tail0 + 2'd1;
  assign second = queue_head + 2'd1;

  // A MATCH_WAIT that times out at once pushes its begin and end together
  assign write0       = push_begin || push_end;
  assign write1       = push_begin && push_end;
  assign write0_end   = !push_begin;
  assign write0_cycle = push_begin ? push_cycle : push_cycle + 9'd1;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic       entry_write0;
    logic       entry_write1;
    logic       entry_update;
    logic       entry_clk;
    logic       stored_end;
    logic [1:0] stored_loop;
    logic [8:0] stored_cycle;
    logic       stored_known;
    logic [3:0] stored_length;

    assign entry_write0 = write0 && (tail0 == 2'(i));
    assign entry_write1 = write1 && (tail1 == 2'(i));
    assign entry_update = length_update && !stored_end && (stored_loop == length_loop);

    ravine_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write0 || entry_write1 || entry_update),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge reset_n)
      if (!reset_n) begin
        stored_end    <= 1'b0;
        stored_loop   <= '0;
        stored_cycle  <= '0;
        stored_known  <= 1'b0;
        stored_length <= '0;
      end else if (entry_write0) begin
        stored_end    <= write0_end;
        stored_loop   <= push_loop;
        stored_cycle  <= write0_cycle;
        stored_known  <= push_single;
        stored_length <= '0;
      end else if (entry_write1) begin
        stored_end    <= 1'b1;
        stored_loop   <= push_loop;
        stored_cycle  <= push_cycle + 9'd1;
        stored_known  <= 1'b0;
        stored_length <= '0;
      end else begin
        stored_known  <= 1'b1;
        stored_length <= length_value;
      end

    assign entry_end[i]    = stored_end;
    assign entry_loop[i]   = stored_loop;
    assign entry_cycle[i]  = stored_cycle;
    assign entry_known[i]  = stored_known;
    assign entry_length[i] = stored_length;
  end

  // Events due at the vector now compared, an end before a begin
  logic       hit0;
  logic       hit1;
  logic       end_now;
  logic       begin_now;
  logic [1:0] begin_index;

  assign hit0        = compare_valid && (queue_count != 3'd0)
                    && (entry_cycle[queue_head] == compare_count);
  assign end_now     = hit0 && entry_end[queue_head];
  assign hit1        = end_now && (queue_count > 3'd1) && !entry_end[second]
                    && (entry_cycle[second] == compare_count);
  assign begin_now   = (hit0 && !entry_end[queue_head]) || hit1;
  assign begin_index = hit1 ? second : queue_head;
  assign queue_pops  = {hit1, hit0 && !hit1};

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      queue_head  <= '0;
      queue_count <= '0;
    end else if (run_start) begin
      queue_head  <= '0;
      queue_count <= '0;
    end else begin
      queue_head  <= queue_head + {hit1, hit0 && !hit1};
      queue_count <= queue_count - {1'b0, queue_pops} + {2'b0, write0} + {2'b0, write1};
    end

  // Compare-side match loop
  logic       loop_open;
  logic [1:0] loop_number;
  logic       loop_known;
  logic [3:0] loop_length;
  logic       first_pass;
  logic [8:0] first_end;
  logic [3:0] position;
  logic       previous_end;
  logic [3:0] position_now;
  logic       known_now;
  logic [3:0] length_now;
  logic [1:0] number_now;
  logic       first_end_now;
  logic       length_end_now;

  assign compare_in_loop = begin_now || (compare_valid && loop_open && !end_now);
  assign position_now    = (begin_now || previous_end) ? 4'd0 : position + 4'd1;
  assign known_now       = begin_now ? entry_known[begin_index] : loop_known;
  assign length_now      = begin_now ? entry_length[begin_index] : loop_length;
  assign number_now      = begin_now ? entry_loop[begin_index] : loop_number;

  // A first pass never ends at its begin (MATCH and MATCH_END are two
  // vectors), and a MATCH_WAIT pass ends by length.
  assign first_end_now  = loop_known && (compare_count == first_end);
  assign length_end_now = known_now && (position_now == length_now);

  assign compare_pass_start = compare_in_loop && (begin_now || previous_end);
  assign compare_pass_end   = compare_in_loop && ((first_pass && !begin_now) ? first_end_now : length_end_now);
  assign compare_loop       = number_now;

  // We keep the first MATCH_END of the newest loop only. The loop before it
  // has left the sequencer by then, so its later decisions are dropped.
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      first_end <= '0;
    else if (length_update)
      first_end <= push_cycle;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      loop_open    <= 1'b0;
      loop_number  <= '0;
      loop_known   <= 1'b0;
      loop_length  <= '0;
      first_pass   <= 1'b0;
      position     <= '0;
      previous_end <= 1'b0;
    end else if (run_start) begin
      loop_open    <= 1'b0;
      previous_end <= 1'b0;
    end else begin
      if (compare_valid) begin
        loop_open    <= compare_in_loop;
        position     <= position_now;
        previous_end <= compare_pass_end;
        loop_number  <= number_now;
        first_pass   <= (begin_now || first_pass) && !compare_pass_end;
      end
      if (length_update && (number_now == length_loop)) begin
        loop_known  <= 1'b1;
        loop_length <= length_value;
      end else if (begin_now) begin
        loop_known  <= known_now;
        loop_length <= length_now;
      end
    end

endmodule
