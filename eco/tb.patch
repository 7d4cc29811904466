diff -ruN a/tb/ravine_mlr_model_pkg.sv b/tb/ravine_mlr_model_pkg.sv
--- a/tb/ravine_mlr_model_pkg.sv
+++ b/tb/ravine_mlr_model_pkg.sv
@@ -39,7 +39,7 @@
   localparam int ADDR_IRQ_ENABLE    = 'h010;
   localparam int ADDR_FILL_COUNT    = 'h014;
   localparam int ADDR_RELEASE_COUNT = 'h018;
-  localparam logic [31:0] ID_VALUE  = 32'h524D_0001;
+  localparam logic [31:0] ID_VALUE  = 32'h524D_0002;
 
   // Site registers (word addresses)
   localparam int CSR_CONTROL       = 'h000;
@@ -73,6 +73,11 @@
   // Slack of a counter read against the model's nominal timing
   localparam int READ_SLACK = 6;
 
+  // On an idle slave, a top register access reads or writes its register in the core
+  // cycle ACCESS_DELAY after the cycle that takes it, and is answered ANSWER_DELAY later
+  localparam int ACCESS_DELAY = 5;
+  localparam int ANSWER_DELAY = 5;
+
   localparam int LINES     = 2048;
   localparam int HISTORY   = 512;
   localparam int SNAPSHOTS = 512;
@@ -1094,6 +1099,19 @@
     int fill_taken;
     int release_count;
 
+    // Counter clears. The counts above run on from the core reset, and a read is
+    // judged against them less the count at the last clear, known within lo to hi.
+    int fill_base_lo;
+    int fill_base_hi;
+    int release_base_lo;
+    int release_base_hi;
+    int fill_clear_first;
+    int fill_clear_last;
+    int release_clear_first;
+    int release_clear_last;
+    int release_last;
+    int site_busy_last;
+
     // Rejoin controller
     bit waiting_flag [4];
     bit active_flag [4];
@@ -1144,6 +1162,7 @@
       core_reset_rise = 1000000000;
       irq_write_pending = 1'b0;
       irq_quiet_until = 0;
+      site_busy_last = 0;
       clear_top();
     endfunction
 
@@ -1153,6 +1172,15 @@
       irq_enable = 0;
       fill_taken = 0;
       release_count = 0;
+      fill_base_lo = 0;
+      fill_base_hi = 0;
+      release_base_lo = 0;
+      release_base_hi = 0;
+      fill_clear_first = -1000000;
+      fill_clear_last = -1000000;
+      release_clear_first = -1000000;
+      release_clear_last = -1000000;
+      release_last = -1000000;
       enable_fuzzy_until = -1;
       for (int k = 0; k < 4; k++) begin
         waiting_flag[k] = 1'b0;
@@ -1209,6 +1237,9 @@
         clear_top();
       if (core_reset_on && g > core_reset_rise + 10)
         core_reset_on = 1'b0;
+      for (int k = 0; k < 4; k++)
+        if (site[k].state != ST_STOPPED)
+          site_busy_last = g;
 
       // A first vector tells when START was taken, which settles the releases left open
       for (int k = 0; k < 4; k++)
@@ -1307,9 +1338,13 @@
             group_size[group]++;
           end
         end
+      // The controller counts no release while it is in reset
       if (group_size.exists(group)) begin
         group_next++;
-        release_count++;
+        if (!(core_reset_on && g >= core_reset_fall + 2 && g <= core_reset_rise + 2)) begin
+          release_count++;
+          release_last = g;
+        end
       end
 
       // Flags of this cycle for the next one
@@ -1434,7 +1469,10 @@
         case (address)
           ADDR_SITE_STATE:    if (value == 32'(s_site_state[i])) return 1;
           ADDR_IRQ_STATUS:    if (value == 32'(s_irq_status[i])) return 1;
-          ADDR_RELEASE_COUNT: if (value == 32'(s_release_count[i])) return 1;
+          ADDR_RELEASE_COUNT:
+            if (g >= release_clear_first && int'(value) + release_base_lo <= s_release_count[i]
+                && s_release_count[i] <= int'(value) + release_base_hi)
+              return 1;
           default: ;
         endcase
       end
@@ -1445,7 +1483,7 @@
         j = ((lo - 30) % SNAPSHOTS + SNAPSHOTS) % SNAPSHOTS;
         if (s_cycle[j] == lo - 30 && core_reset_fall < lo - 32)
           earliest = s_fill_taken[j];
-        return int'(value) >= earliest && int'(value) <= fill_taken;
+        return int'(value) + fill_base_hi >= earliest && int'(value) + fill_base_lo <= fill_taken;
       end
       return 0;
     endfunction
@@ -1475,6 +1513,7 @@
             irq_write_pending = 1'b1;
             return EXPECT_OKAY;
           end
+          ADDR_FILL_COUNT, ADDR_RELEASE_COUNT: return EXPECT_OKAY;
           default: return EXPECT_SLVERR;
         endcase
       end
@@ -1530,6 +1569,8 @@
         if (irq_quiet_until < answered + 6)
           irq_quiet_until = answered + 6;
       end
+      if ((address == ADDR_FILL_COUNT || address == ADDR_RELEASE_COUNT) && response == RESP_OKAY)
+        counter_cleared(address, taken, answered);
       if (address < 'h1000 || address >= 'h5000 || expect_code == EXPECT_SLVERR)
         return;
       k = (address >> 12) - 1;
@@ -1641,6 +1682,96 @@
       endcase
     endfunction
 
+    // Counts before cycle g from the snapshots, or the given value where none is kept
+    function int fill_taken_before(int g, int otherwise);
+      int i;
+      i = ((g % SNAPSHOTS) + SNAPSHOTS) % SNAPSHOTS;
+      return s_cycle[i] == g ? s_fill_taken[i] : otherwise;
+    endfunction
+
+    function int release_before(int g, int otherwise);
+      int i;
+      i = (((g - 1) % SNAPSHOTS) + SNAPSHOTS) % SNAPSHOTS;
+      return s_cycle[i] == g - 1 ? s_release_count[i] : otherwise;
+    endfunction
+
+    // Fill lines written to the banks before cycle g. With every site stopped, a line
+    // taken in cycle t is written in cycle t+2. Behind site requests it waits, as the
+    // read check assumes, less than 30 cycles.
+    function void fill_written_before(int g, output int lo, output int hi);
+      hi = fill_taken_before(g - 2, fill_taken);
+      if (site_busy_last < g - 34)
+        lo = hi;
+      else if (core_reset_fall + 2 >= g - 32)
+        lo = 0;
+      else
+        lo = fill_taken_before(g - 32, 0);
+    endfunction
+
+    // Whether the releases of cycle g are known to the cycle: a write to SITE_ENABLE, an
+    // active flag falling or a release that depends on a START in flight move them
+    function bit release_fuzzy(int g);
+      if (g <= enable_fuzzy_until + RELEASE_DELAY + 2 || optional_site.size() > 0)
+        return 1;
+      for (int k = 0; k < 4; k++)
+        if (site[k].release_optional || g - active_fell_at[k] <= RELEASE_DELAY)
+          return 1;
+      return 0;
+    endfunction
+
+    // A write to FILL_COUNT or RELEASE_COUNT, answered OKAY, clears the counter in one
+    // cycle from first to last. Events before that cycle are cleared, and its own is
+    // counted. A core reset around the write clears the counter anyway.
+    function void counter_cleared(int address, int taken, int answered);
+      int first;
+      int last;
+      int unused;
+      if (core_reset_fall > 0 && core_reset_fall >= taken - 2 && core_reset_fall <= answered)
+        return;
+      first = taken + ACCESS_DELAY;
+      last = answered - ANSWER_DELAY;
+      if (last < first)
+        last = first;
+      if (address == ADDR_FILL_COUNT) begin
+        fill_written_before(first, fill_base_lo, unused);
+        fill_written_before(last, unused, fill_base_hi);
+        fill_clear_first = first;
+        fill_clear_last = last;
+        note($sformatf("FILL_COUNT cleared in cycles %0d to %0d, base %0d to %0d", first, last, fill_base_lo, fill_base_hi));
+      end
+      else begin
+        if (release_fuzzy(first) || release_fuzzy(last)) begin
+          release_base_lo = release_before(first - RELEASE_DELAY - 2, 0);
+          release_base_hi = release_count;
+        end
+        else begin
+          release_base_lo = release_before(first, 0);
+          release_base_hi = release_before(last, release_count);
+        end
+        release_clear_first = first;
+        release_clear_last = last;
+        note($sformatf("RELEASE_COUNT cleared in cycles %0d to %0d, base %0d to %0d", first, last, release_base_lo, release_base_hi));
+      end
+    endfunction
+
+    // FILL_COUNT or RELEASE_COUNT as held in cycle g, where the model knows it exactly
+    function bit counter_known(int address, int g, output int value);
+      int lo;
+      int hi;
+      value = -1;
+      if (address == ADDR_FILL_COUNT) begin
+        fill_written_before(g, lo, hi);
+        if (lo != hi || fill_base_lo != fill_base_hi || g <= fill_clear_last)
+          return 0;
+        value = hi - fill_base_lo;
+        return 1;
+      end
+      if (release_fuzzy(g) || release_base_lo != release_base_hi || g <= release_clear_last)
+        return 0;
+      value = release_before(g, -1000000) - release_base_lo;
+      return value >= 0;
+    endfunction
+
     // Exact register values of a stopped site
     function logic [31:0] site_register(int k, int word);
       site_model s;
diff -ruN a/tb/ravine_mlr_tb.sv b/tb/ravine_mlr_tb.sv
--- a/tb/ravine_mlr_tb.sv
+++ b/tb/ravine_mlr_tb.sv
@@ -127,6 +127,7 @@
   int           fill_last_offered;
   logic [2:0]   fill_takes;
   int           fill_taken_total;
+  int           fill_take_cycle;
 
   // AXI monitor
   bit         aw_taken;
@@ -149,6 +150,7 @@
   bit         axi_reset_on;
   int         axi_reset_fall;
   int         axi_reset_rise;
+  int         read_answered;
 
   // Figures of the workload
   int stall_register_sum;
@@ -245,6 +247,7 @@
     fill_last_offered = -1000;
     fill_takes = '0;
     fill_taken_total = 0;
+    fill_take_cycle = -1000;
     aw_taken = 1'b0;
     w_taken = 1'b0;
     b_taken = 1'b0;
@@ -265,6 +268,7 @@
     axi_reset_on = 1'b1;
     axi_reset_fall = 0;
     axi_reset_rise = 1000000000;
+    read_answered = -1000;
     stall_register_sum = 0;
     watchdog_cycles = 20000;
   endfunction
@@ -438,6 +442,7 @@
       pattern_known[line] = 1'b1;
       m.fill_taken++;
       fill_taken_total++;
+      fill_take_cycle = cycle;
       void'(fill_queue_line.pop_front());
       void'(fill_queue_data.pop_front());
     end
@@ -716,6 +721,7 @@
         response = int'(s_axi_rresp);
         value = s_axi_rdata;
         answered = tick_cycle;
+        read_answered = answered;
         break;
       end
       ticks++;
@@ -1931,8 +1937,8 @@
     end
     write_expect_response(ADDR_ID, 'h3, RESP_SLVERR);
     write_expect_response(ADDR_SITE_STATE, 'h3, RESP_SLVERR);
-    write_expect_response(ADDR_FILL_COUNT, 'h3, RESP_SLVERR);
-    write_expect_response(ADDR_RELEASE_COUNT, 'h3, RESP_SLVERR);
+    write_expect_response(ADDR_FILL_COUNT, 'h3, RESP_OKAY);
+    write_expect_response(ADDR_RELEASE_COUNT, 'h3, RESP_OKAY);
     read_expect(ADDR_ID, ID_VALUE);
     read_expect(ADDR_FILL_COUNT, 0);
     write_expect_response(ADDR_SITE_ENABLE, 'h3, RESP_SLVERR, 4'h1);
@@ -2447,14 +2453,375 @@
   endtask
 
   // ------------------------------------------------------------------
+  // FILL_COUNT and RELEASE_COUNT cleared by a write
+
+  // Reads a counter and compares it with the value that the model knows to the cycle
+  task automatic read_counter_exact(input int address, output logic [31:0] value);
+    int response;
+    int expected;
+    int sampled;
+    axi_read(address, response, value);
+    sampled = read_answered - ANSWER_DELAY;
+    if (response != RESP_OKAY)
+      fail($sformatf("read %04h answered %0d", address, response));
+    else if (!m.counter_known(address, sampled, expected))
+      fail($sformatf("read %04h: the model does not know the count of cycle %0d", address, sampled));
+    else if (value != 32'(expected))
+      fail($sformatf("read %04h gave %0d in cycle %0d, expected %0d", address, value, sampled, expected));
+  endtask
+
+  // The first axi_clk cycle, at least margin core cycles ahead, at which the master can offer an access
+  function automatic int next_axi_cycle(int margin);
+    int first;
+    first = cycle + margin;
+    return first + first % 2;
+  endfunction
+
+  // Returns at the drive point of cycle first - 1, so that the master offers its next
+  // access at the drive point of cycle first. The access then acts on its register in
+  // cycle first + 1 + ACCESS_DELAY.
+  task automatic wait_before_axi_cycle(input int first);
+    if (cycle >= first - 1 || first % 2 != 0)
+      fail($sformatf("cannot offer an access in cycle %0d from cycle %0d", first, cycle));
+    while (cycle < first - 1)
+      @(drive_point);
+  endtask
+
+  // Offers one fill line so that, with every site stopped, it is written in cycle written
+  task automatic fill_line_written_at(input int written, input int line);
+    while (cycle < written - 3)
+      @(drive_point);
+    fill_queue_line.push_back(line);
+    fill_queue_data.push_back(stream_line(line));
+  endtask
+
+  // A REJOIN label in a resident loop, so that a site running alone is released once a period
+  function automatic void periodic_release_program(int passes);
+    op(mix(5100), OP_LOOP, passes - 1);
+    op(mix(5101), OP_REPEAT, 10);
+    op(mix(5102), OP_REJOIN);
+    straight(7, 5110);
+    op(mix(5103), OP_LOOP_END);
+    op(mix(5104), OP_HALT);
+  endfunction
+
+  // Labels in a streaming loop around a match loop, so that the sites arrive in different cycles
+  function automatic void release_program(int k, int passes);
+    op(mix(5000 + k), OP_REJOIN);
+    op(mix(5004 + k));
+    op(mix(5008 + k), OP_LOOP_LONG);
+    op(mix(5012 + k));
+    op(mix(5016 + k), OP_MATCH_WAIT, 60);
+    straight(9, 5020 + 20 * k);
+    op(mix(5100 + k), OP_REJOIN);
+    straight(2, 5104);
+    op(mix(5108 + k), OP_LOOP_END, passes - 1);
+    op(mix(5112 + k), OP_HALT);
+  endfunction
+
+  task automatic start_release_programs(input int passes);
+    for (int k = 0; k < 4; k++) begin
+      release_program(k, passes);
+      load_code(300 + 64 * k);
+      configure_site(k, 2 * (300 + 64 * k), 3 + k);
+      match_default[k] = 1 + k;
+      match_plan[k] = '{1 + 3 * k, 5 - k, 2 + 2 * k, 4, 1 + k, 7 - 2 * k};
+    end
+    start_sites('hF);
+  endtask
+
+  task automatic wait_releases(input int count);
+    int waited;
+    waited = 0;
+    while (m.release_count < count) begin
+      @(sample_point);
+      waited++;
+      if (waited > 6000) begin
+        fail($sformatf("%0d rejoin releases, waited for %0d", m.release_count, count));
+        return;
+      end
+    end
+  endtask
+
+  // Clears in mid-traffic, refused writes and the block identifier (test=counter_clear)
+  task automatic test_counter_clear();
+    logic [31:0] value;
+    logic [31:0] fill_kept;
+    logic [31:0] release_kept;
+
+    read_expect(ADDR_ID, ID_VALUE);
+
+    // FILL_COUNT cleared twice while the fill port writes two lines in three cycles
+    fill_stream_first = 1500;
+    fill_stream_count = 200;
+    fill_stream_step = 1;
+    fill_stream_on = 1'b1;
+    wait_cycles(60);
+    write_expect_response(ADDR_FILL_COUNT, 'h0, RESP_OKAY);
+    read_counter_exact(ADDR_FILL_COUNT, value);
+    // An odd wait, so that the second clear meets the stream at another phase
+    wait_cycles(41);
+    write_expect_response(ADDR_FILL_COUNT, 'h1234_5678, RESP_OKAY);
+    wait_cycles(30);
+    read_counter_exact(ADDR_FILL_COUNT, value);
+    fill_stream_on = 1'b0;
+    wait_fill_done();
+    read_counter_exact(ADDR_FILL_COUNT, value);
+
+    // Both counters cleared while four sites run through their labels and the fill
+    // port writes the banks they read. The sites delay the fill writes, so the model
+    // knows FILL_COUNT within a window from here on.
+    start_release_programs(12);
+    fill_stream_first = 1024;
+    fill_stream_count = 400;
+    fill_stream_on = 1'b1;
+    wait_releases(m.release_count + 4);
+    write_expect_response(ADDR_RELEASE_COUNT, 'h0, RESP_OKAY);
+    read_register(ADDR_RELEASE_COUNT, value);
+    write_expect_response(ADDR_FILL_COUNT, 'h0, RESP_OKAY);
+    read_register(ADDR_FILL_COUNT, value);
+    write_expect_response(ADDR_SITE_STATE, 'hFF, RESP_SLVERR);
+    read_register(ADDR_SITE_STATE, value);
+    wait_releases(m.release_count + 3);
+    read_register(ADDR_RELEASE_COUNT, value);
+    write_expect_response(ADDR_RELEASE_COUNT, 'h0, RESP_OKAY);
+    wait_stopped('hF);
+    fill_stream_on = 1'b0;
+    wait_fill_done();
+    wait_cycles(40);
+    read_counter_exact(ADDR_RELEASE_COUNT, release_kept);
+    read_register(ADDR_FILL_COUNT, fill_kept);
+    if (release_kept == 0 || fill_kept == 0)
+      fail($sformatf("nothing counted after the clears (FILL_COUNT %0d, RELEASE_COUNT %0d)", fill_kept, release_kept));
+
+    // Partial strobes, ID and SITE_STATE are refused and leave the counts alone
+    write_expect_response(ADDR_FILL_COUNT, 'h0, RESP_SLVERR, 4'h7);
+    write_expect_response(ADDR_FILL_COUNT, 'h0, RESP_SLVERR, 4'h1);
+    write_expect_response(ADDR_RELEASE_COUNT, 'h0, RESP_SLVERR, 4'hE);
+    write_expect_response(ADDR_RELEASE_COUNT, 'h0, RESP_SLVERR, 4'h0);
+    write_expect_response(ADDR_ID, 'h0, RESP_SLVERR);
+    write_expect_response(ADDR_SITE_STATE, 'h0, RESP_SLVERR);
+    read_expect(ADDR_FILL_COUNT, fill_kept);
+    read_expect(ADDR_RELEASE_COUNT, release_kept);
+    read_expect(ADDR_ID, ID_VALUE);
+    read_expect(ADDR_SITE_STATE, 0);
+  endtask
+
+  // A fill line written one cycle before, in or after the cycle in which a read samples
+  // FILL_COUNT or a write clears it. Every site is stopped, so the line is written two
+  // cycles after it is taken.
+  task automatic fill_collision(input int offset, input bit clear);
+    int first;
+    int target;
+    int response;
+    int count_before;
+    logic [31:0] value;
+
+    wait_cycles(40);
+    write_expect_response(ADDR_FILL_COUNT, 'h0, RESP_OKAY);
+    for (int i = 0; i < 3; i++) begin
+      fill_queue_line.push_back(1900 + i);
+      fill_queue_data.push_back(stream_line(1900 + i));
+    end
+    wait_fill_done();
+    first = next_axi_cycle(8);
+    target = first + 1 + ACCESS_DELAY;
+    fork
+      begin
+        wait_before_axi_cycle(first);
+        if (clear)
+          axi_write(ADDR_FILL_COUNT, 32'(offset), response);
+        else
+          axi_read(ADDR_FILL_COUNT, response, value);
+      end
+      fill_line_written_at(target + offset, 1950 + offset);
+    join
+    if (fill_take_cycle + 2 != target + offset)
+      fail($sformatf("fill line taken in cycle %0d, aimed to be written in cycle %0d", fill_take_cycle, target + offset));
+    if (response != RESP_OKAY)
+      fail($sformatf("FILL_COUNT access aimed at cycle %0d answered %0d", target, response));
+    if (clear) begin
+      if (m.fill_clear_first != target || m.fill_clear_last != target)
+        fail($sformatf("FILL_COUNT cleared in cycles %0d to %0d, aimed at %0d", m.fill_clear_first, m.fill_clear_last, target));
+      read_counter_exact(ADDR_FILL_COUNT, value);
+      if (value != 32'(offset >= 0))
+        fail($sformatf("a line written %0d cycles from the clear left FILL_COUNT at %0d", offset, value));
+    end
+    else begin
+      if (read_answered - ANSWER_DELAY != target)
+        fail($sformatf("FILL_COUNT read sampled in cycle %0d, aimed at %0d", read_answered - ANSWER_DELAY, target));
+      if (!m.counter_known(ADDR_FILL_COUNT, target + offset, count_before))
+        fail("the model does not know FILL_COUNT before the aimed line");
+      else if (value != 32'(count_before + (offset < 0)))
+        fail($sformatf("a line written %0d cycles from the read gave %0d, expected %0d", offset, value, count_before + (offset < 0)));
+    end
+  endtask
+
+  // A release one cycle before, in or after the cycle in which a read samples
+  // RELEASE_COUNT or a write clears it. Site 0 runs alone and is released once a period.
+  task automatic release_collision(input int offset, input bit clear, input int period);
+    int release_cycle;
+    int target;
+    int first;
+    int response;
+    int count_before;
+    int tries;
+    logic [31:0] value;
+
+    release_cycle = m.release_last;
+    tries = 0;
+    do begin
+      release_cycle += period;
+      target = release_cycle - offset;
+      first = target - 1 - ACCESS_DELAY;
+      tries++;
+    end while ((first < cycle + 8 || first % 2 != 0) && tries < 8);
+    if (tries == 8) begin
+      fail($sformatf("no release of period %0d can be aimed at", period));
+      return;
+    end
+    wait_before_axi_cycle(first);
+    if (clear)
+      axi_write(ADDR_RELEASE_COUNT, 32'(offset), response);
+    else
+      axi_read(ADDR_RELEASE_COUNT, response, value);
+    if (m.release_last != release_cycle)
+      fail($sformatf("release in cycle %0d, aimed at %0d", m.release_last, release_cycle));
+    if (response != RESP_OKAY)
+      fail($sformatf("RELEASE_COUNT access aimed at cycle %0d answered %0d", target, response));
+    if (clear) begin
+      if (m.release_clear_first != target || m.release_clear_last != target)
+        fail($sformatf("RELEASE_COUNT cleared in cycles %0d to %0d, aimed at %0d", m.release_clear_first, m.release_clear_last, target));
+      read_counter_exact(ADDR_RELEASE_COUNT, value);
+      if (value != 32'(offset >= 0))
+        fail($sformatf("a release %0d cycles from the clear left RELEASE_COUNT at %0d", offset, value));
+    end
+    else begin
+      if (read_answered - ANSWER_DELAY != target)
+        fail($sformatf("RELEASE_COUNT read sampled in cycle %0d, aimed at %0d", read_answered - ANSWER_DELAY, target));
+      if (!m.counter_known(ADDR_RELEASE_COUNT, release_cycle, count_before))
+        fail("the model does not know RELEASE_COUNT before the aimed release");
+      else if (value != 32'(count_before + (offset < 0)))
+        fail($sformatf("a release %0d cycles from the read gave %0d, expected %0d", offset, value, count_before + (offset < 0)));
+    end
+  endtask
+
+  // Events in the cycle of a clear, and one cycle either side (test=clear_collision).
+  // A read aimed the same way shows at the ports that offset 0 is the access's own
+  // cycle: the event of offset -1 is in the read and that of offset 0 is not.
+  task automatic test_clear_collision();
+    int first_release;
+    int period;
+
+    for (int offset = -1; offset <= 1; offset++)
+      fill_collision(offset, 1'b0);
+    for (int offset = -1; offset <= 1; offset++)
+      fill_collision(offset, 1'b1);
+
+    periodic_release_program(80);
+    load_code(1700);
+    configure_site(0, 3400, 3);
+    start_sites('h1);
+    wait_releases(m.release_count + 1);
+    first_release = m.release_last;
+    wait_releases(m.release_count + 1);
+    period = m.release_last - first_release;
+    wait_releases(m.release_count + 1);
+    if (m.release_last - first_release != 2 * period || period < 20)
+      fail($sformatf("releases in cycles %0d, %0d and %0d, expected a steady period of 20 cycles or more",
+                     first_release, first_release + period, m.release_last));
+    write_expect_response(ADDR_RELEASE_COUNT, 'h0, RESP_OKAY);
+    for (int offset = -1; offset <= 1; offset++)
+      release_collision(offset, 1'b0, period);
+    for (int offset = -1; offset <= 1; offset++)
+      release_collision(offset, 1'b1, period);
+    write_register(site_address(0, CSR_CONTROL), 2);
+    wait_stopped('h1);
+    check_site(0);
+  endtask
+
+  // A clear as the first access after each reset ends (test=clear_after_reset)
+  task automatic test_clear_after_reset();
+    int lo;
+    int hi;
+    logic [31:0] value;
+
+    // Core reset alone, with the sites running and the fill port writing on through it
+    start_release_programs(30);
+    fill_stream_first = 1024;
+    fill_stream_count = 400;
+    fill_stream_step = 1;
+    fill_stream_on = 1'b1;
+    wait_releases(m.release_count + 3);
+    core_reset_pin(1'b0);
+    wait_cycles(40);
+    fork
+      core_reset_pin(1'b1);
+      write_expect_response(ADDR_FILL_COUNT, 'h0, RESP_OKAY);
+    join
+    m.fill_written_before(m.fill_clear_first, lo, hi);
+    if (hi == 0)
+      fail("no fill line was written between the core reset and the clear");
+    read_counter_exact(ADDR_FILL_COUNT, value);
+    fill_stream_on = 1'b0;
+    wait_fill_done();
+    read_counter_exact(ADDR_FILL_COUNT, value);
+    read_counter_exact(ADDR_RELEASE_COUNT, value);
+
+    // Again, with RELEASE_COUNT first, then counting the releases of a full run
+    core_reset_pin(1'b0);
+    wait_cycles(20);
+    fork
+      core_reset_pin(1'b1);
+      write_expect_response(ADDR_RELEASE_COUNT, 'h0, RESP_OKAY);
+    join
+    read_counter_exact(ADDR_RELEASE_COUNT, value);
+    start_release_programs(6);
+    wait_stopped('hF);
+    wait_cycles(20);
+    read_counter_exact(ADDR_RELEASE_COUNT, value);
+    if (value != 7)
+      fail($sformatf("RELEASE_COUNT %0d after a run of 7 labels", value));
+
+    // AXI reset alone while the sites release and the fill port writes
+    start_release_programs(30);
+    fill_stream_on = 1'b1;
+    wait_releases(m.release_count + 3);
+    axi_reset_pin(1'b0);
+    wait_cycles(16);
+    fork
+      axi_reset_pin(1'b1);
+      write_expect_response(ADDR_RELEASE_COUNT, 'h0, RESP_OKAY);
+    join
+    read_register(ADDR_RELEASE_COUNT, value);
+    wait_stopped('hF);
+    fill_stream_on = 1'b0;
+    wait_fill_done();
+    wait_cycles(20);
+    read_counter_exact(ADDR_RELEASE_COUNT, value);
+    if (value == 0)
+      fail("no release counted after the clear");
+
+    // Again with the sites stopped and FILL_COUNT first
+    fill_stream_on = 1'b1;
+    wait_cycles(50);
+    axi_reset_pin(1'b0);
+    wait_cycles(16);
+    fork
+      axi_reset_pin(1'b1);
+      write_expect_response(ADDR_FILL_COUNT, 'h0, RESP_OKAY);
+    join
+    read_counter_exact(ADDR_FILL_COUNT, value);
+    fill_stream_on = 1'b0;
+    wait_fill_done();
+    read_counter_exact(ADDR_FILL_COUNT, value);
+  endtask
+
+  // ------------------------------------------------------------------
   // Test selection
 
-  initial begin : tests
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
-    wait (m != null);
-    power_up();
-    case (test_name)
+  task automatic run_test(input string name);
+    case (name)
       "workload":   test_workload();
       "loops":      test_loops();
       "exit":       test_exit();
@@ -2467,8 +2834,35 @@
       "errors":     test_errors();
       "fill":       test_fill();
       "short_loops": test_short_loops();
-      default:      fail($sformatf("unknown test %s", test_name));
+      "counter_clear": test_counter_clear();
+      "clear_collision": test_clear_collision();
+      "clear_after_reset": test_clear_after_reset();
+      default:      fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  initial begin : tests
+    string names [$];
+    int from;
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "workload";
+    wait (m != null);
+    power_up();
+
+    // A run may name several tests, separated by commas, which run in turn
+    from = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        names.push_back(test_name.substr(from, i - 1));
+        from = i + 1;
+      end
+    foreach (names[i]) begin
+      if (i > 0) begin
+        script_clear();
+        watchdog_cycles = cycle + 20000;
+      end
+      run_test(names[i]);
+    end
     wait_cycles(20);
     for (int k = 0; k < 4; k++)
       if (m.site[k].state != ST_STOPPED)
