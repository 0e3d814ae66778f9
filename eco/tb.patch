--- a/tb/tb_terceira_enc.sv
+++ b/tb/tb_terceira_enc.sv
@@ -1,6 +1,10 @@
 // Terceira-ENC top-level testbench
 `timescale 1ns/1ps
 
+`ifndef ENC_CASES
+`define ENC_CASES "tests/cases/"
+`endif
+
 module tb_terceira_enc #(
   parameter LANES = 5
 );
@@ -88,6 +92,7 @@
 
   // Run state
   string test_name;
+  string next_test;
   int unsigned seed;
   real clk_ns;
   real clk_high_ns;
@@ -145,6 +150,7 @@
       return;
     end
     if (!finished) begin
+      note($sformatf("STATUS bit 2 judged in %0d reads, %0d of them with open bounds", flag_reads, flag_open));
       $display("%11.3f ns  %s done", $realtime, test_name);
       $display("BENCH PASS");
       finished = 1;
@@ -157,7 +163,7 @@
   logic [127:0] params [0:255];
   logic [63:0] revs [0:MAX_REVS-1];
   logic [67:0] lines [0:MAX_LINES-1];
-  logic [55:0] expect_words [0:MAX_WORDS-1];
+  logic [57:0] expect_words [0:MAX_WORDS-1];
   int n_revs;
   int n_lines;
   int n_words;
@@ -199,7 +205,7 @@
   task automatic load_case(input string name);
     string folder;
     string expect_name;
-    folder = {"tests/cases/", name, "/"};
+    folder = {`ENC_CASES, name, "/"};
     expect_name = $sformatf("expected_l%0d.hex", LANES);
 
     // Check every file first
@@ -239,9 +245,13 @@
         fail($sformatf("case %s: revolution %0d runs past the stream", name, r));
     end
     last_required = -1;
+    flag_beams = 0;
     for (int i = 0; i < n_words; i++)
       if (expect_words[i][55:54] == 2'd0)
         last_required = i;
+    for (int r = 0; r < n_revs; r++)
+      if (rev_beams(r) > flag_beams)
+        flag_beams = rev_beams(r);
     note($sformatf("case %s: %0d revolutions, %0d pixels, %0d words (LANES %0d)", name, n_revs, n_lines, n_words, LANES));
   endtask
 
@@ -361,6 +371,7 @@
         if (expect_loops > 0) begin
           expect_loops--;
           p = 0;
+          flag_base += n_words;
           continue;
         end
         fail($sformatf("word %0d: unexpected word addr %06h (o %0d b %0d w %0d) data %08h after the last expected one",
@@ -373,6 +384,7 @@
         skipped_from = p;
         while (p < n_words && expect_words[p][55:54] == 2'd1)
           p++;
+        flag_discarded(skipped_from, p);
         continue;
       end
       word_errors++;
@@ -392,6 +404,7 @@
                        p, expect_words[p][53:32], expect_words[p][53:42], expect_words[p][41:35], expect_words[p][34:32], expect_words[p][31:0]));
       return;
     end
+    flag_taken(p);
     expect_pointer = p + 1;
     words_seen++;
     last_word_cycle = ccyc;
@@ -473,6 +486,7 @@
 
     // Pixels taken at this edge
     if (tvalid_now && tready_now && st_hold) begin
+      flag_pixel_in(seg_first[st_segment] + st_position);
       st_hold = 0;
       st_accepted++;
       last_progress_ns = $realtime;
@@ -675,6 +689,186 @@
     res_done_ns[id % RESULTS] = $realtime;
     ahb_completed++;
     last_progress_ns = $realtime;
+    flag_access(id);
+  endtask
+
+  // Saturation flag (STATUS bit 2), judged in every STATUS read against bounds from the words
+  // taken. Bit 56 of an expected word marks a clipped channel that loads R5 in the beat that
+  // sends the word, bit 57 one that loaded earlier and waits in the pending buffer. A late
+  // clip is at most FLAG_LEAD words ahead of the next word to leave (R5, O1, three FIFO entries
+  // and one to spare), an early one at most a beam count more.
+  localparam int FLAG_LEAD = 6;
+  int flag_base;
+  int flag_beams;
+  bit flag_idle;
+  int flag_late_from;
+  int flag_early_from;
+  int flag_must_hcyc;
+  bit flag_may;
+  bit flag_last_must;
+  bit flag_last_may;
+  int flag_reads;
+  int flag_open;
+  int flag_faults_in;
+  int flag_runs_closed;
+  int res_sample_word [0:RESULTS-1];
+
+  // Place in the expected words of an absolute word index, or -1 past the list
+  function automatic int flag_slot(input int index);
+    int p;
+    p = index - flag_base;
+    if (p >= n_words && expect_loops > 0)
+      p -= n_words;
+    return (p >= 0 && p < n_words) ? p : -1;
+  endfunction
+
+  // Ends of the words whose values can have loaded R5 by now, for late and early clips.
+  // An abort leaves the pointer in the broken revolution while the next one loads, so once a
+  // faulty pixel is in, an optional run within reach moves both ends past it.
+  function automatic void flag_window(output int late_end, output int early_end);
+    int index;
+    int p;
+    index = flag_base + expect_pointer;
+    late_end = index + FLAG_LEAD;
+    early_end = index + flag_beams + FLAG_LEAD;
+    while (flag_faults_in > flag_runs_closed && index < early_end) begin
+      p = flag_slot(index);
+      if (p < 0)
+        break;
+      if (expect_words[p][55:54] == 2'd1) begin
+        while (p >= 0 && expect_words[p][55:54] == 2'd1) begin
+          index++;
+          p = flag_slot(index);
+        end
+        late_end = index + FLAG_LEAD;
+        early_end = index + flag_beams + FLAG_LEAD;
+        break;
+      end
+      index++;
+    end
+  endfunction
+
+  // A word not yet taken whose clipped value can already have loaded R5
+  function automatic bit flag_ahead();
+    int late_end;
+    int early_end;
+    int p;
+    flag_window(late_end, early_end);
+    for (int index = flag_base + expect_pointer; index < early_end; index++) begin
+      p = flag_slot(index);
+      if (p < 0)
+        break;
+      if (expect_words[p][57] || (expect_words[p][56] && index < late_end))
+        return 1;
+    end
+    return 0;
+  endfunction
+
+  // Skipped words of a broken revolution: the first of each beam may have been half built
+  task automatic flag_discarded(input int first, input int last);
+    bit [127:0] beams;
+    int beam;
+    if (LANES == 4)
+      return;
+    beams = '0;
+    for (int p = first; p < last; p++) begin
+      beam = int'(expect_words[p][41:35]);
+      if (beams[beam])
+        continue;
+      beams[beam] = 1;
+      if (expect_words[p][57:56] != 2'd0)
+        flag_may = 1;
+    end
+  endtask
+
+  task automatic flag_taken(input int p);
+    int index;
+    index = flag_base + p;
+    if (p > 0 && expect_words[p][55:54] != 2'd1 && expect_words[p - 1][55:54] == 2'd1)
+      flag_runs_closed++;
+    if (expect_words[p][57:56] != 2'd0)
+      flag_may = 1;
+    if (flag_must_hcyc < 0 && ((expect_words[p][56] && index >= flag_late_from) || (expect_words[p][57] && index >= flag_early_from)))
+      flag_must_hcyc = hcyc;
+  endtask
+
+  // Clear: only values that load R5 after it count. Words taken since the write was sampled may
+  // have loaded after it.
+  task automatic flag_clear(input int id, input bit certain);
+    int late_end;
+    int early_end;
+    int first;
+    flag_window(late_end, early_end);
+    flag_late_from = late_end;
+    flag_early_from = early_end;
+    flag_must_hcyc = -1;
+    if (!certain)
+      return;
+    first = res_sample_word[id % RESULTS];
+    flag_may = first < flag_base;
+    for (int index = first > flag_base ? first : flag_base; index < flag_base + expect_pointer; index++)
+      if (expect_words[index - flag_base][57:56] != 2'd0)
+        flag_may = 1;
+  endtask
+
+  task automatic flag_judge(input int id, input logic [31:0] data);
+    bit must;
+    bit may;
+    must = flag_must_hcyc >= 0 && flag_must_hcyc < res_sample_edge[id % RESULTS];
+    may = flag_may || (!flag_idle && flag_ahead());
+    flag_last_must = must;
+    flag_last_may = may;
+    flag_reads++;
+    if (must != may)
+      flag_open++;
+    if (data[2] && !may)
+      fail($sformatf("STATUS reads %08h, but no clipped value can have loaded R5 since the last clear or core reset (word %0d next)", data, expect_pointer));
+    if (!data[2] && must)
+      fail($sformatf("STATUS reads %08h, but a word with a clipped channel was taken at hclk edge %0d, before the read was sampled at %0d",
+                     data, flag_must_hcyc, res_sample_edge[id % RESULTS]));
+  endtask
+
+  // Every STATUS access that reached the core: reads judged, clears applied. A clear lost
+  // with the fabric reset may or may not have been performed.
+  task automatic flag_access(input int id);
+    ahb_item_t item;
+    logic [1:0] resp;
+    item = res_item[id % RESULTS];
+    resp = res_resp[id % RESULTS];
+    if (!item.sel || !item.trans[1] || item.size != WORD || item.addr != ADDR_STATUS)
+      return;
+    if (item.write && item.wdata[2] && (resp == OKAY || resp == LOST))
+      flag_clear(id, resp == OKAY);
+    if (!item.write && resp == OKAY)
+      flag_judge(id, res_rdata[id % RESULTS]);
+  endtask
+
+  // The core reset clears the flag
+  always @(posedge rst_n) begin
+    flag_must_hcyc = -1;
+    flag_may = 0;
+    flag_idle = 1;
+    flag_late_from = 0;
+    flag_early_from = 0;
+  end
+
+  // Bounds once every word has left: a broken revolution at the end adds its discarded words
+  task automatic flag_final(input logic [31:0] status, input string what);
+    bit must;
+    bit may;
+    bit kept;
+    int last;
+    must = flag_must_hcyc >= 0;
+    kept = flag_may;
+    last = expect_pointer;
+    while (last < n_words && expect_words[last][55:54] == 2'd1)
+      last++;
+    flag_discarded(expect_pointer, last);
+    may = flag_may;
+    flag_may = kept;
+    note($sformatf("%s: STATUS bit 2 reads %0d, bounds %0d to %0d", what, status[2], must, may));
+    if (status[2] < must || status[2] > may)
+      fail($sformatf("%s: STATUS bit 2 reads %0d outside its bounds %0d to %0d", what, status[2], must, may));
   endtask
 
   always @(posedge hclk) begin
@@ -779,8 +973,10 @@
       dp_item = ap_item;
       dp_id = ap_id;
       dp_waits = 0;
-      if (ap_valid)
+      if (ap_valid) begin
         res_sample_edge[ap_id % RESULTS] = hcyc;
+        res_sample_word[ap_id % RESULTS] = flag_base + expect_pointer;
+      end
       next_dut_owner = ap_item.sel;
       dp_other_left = (ap_valid && !ap_item.sel) ? int'(ap_item.other_waits) : 0;
       next_other_ready = (dp_other_left == 0);
@@ -915,6 +1111,10 @@
 
   // Start the stream and the checker on the plan
   task automatic start_traffic(input int loops);
+    flag_base += n_words;
+    flag_idle = 0;
+    flag_faults_in = 0;
+    flag_runs_closed = 0;
     expect_pointer = 0;
     expect_loops = loops;
     check_on = 1;
@@ -1000,6 +1200,13 @@
     end
   endtask
 
+  // Faulty pixels taken, for the saturation flag's bounds
+  task automatic flag_pixel_in(input int line);
+    foreach (fault_lines[i])
+      if (fault_lines[i] == line)
+        flag_faults_in++;
+  endtask
+
   // Pause the source ahead of every pixel that aborts a revolution
   task automatic plan_abort_holds(input int max_cycles);
     int fixed;
@@ -1050,7 +1257,10 @@
     repeat (300) @(posedge clk);
     if (status[1:0] != {predict_start_error, predict_framing_error})
       fail($sformatf("%s: STATUS reads %08h, expected error bits %0b%0b", what, status, predict_start_error, predict_framing_error));
-    expect_reg(ADDR_STATUS, {30'h0, predict_start_error, predict_framing_error}, 32'hffff_ffff, {what, ", final STATUS"});
+    read_reg(ADDR_STATUS, status, {what, ", final STATUS"});
+    if ((status & 32'hffff_fffb) != {30'h0, predict_start_error, predict_framing_error})
+      fail($sformatf("%s, final STATUS: %04h reads %08h, expected %08h with bit 2 open", what, ADDR_STATUS, status, {30'h0, predict_start_error, predict_framing_error}));
+    flag_final(status, what);
     if (!noise_on && hreadyout !== 1'b1)
       fail("hreadyout low at the end of the run");
     st_run = 0;
@@ -1151,11 +1361,11 @@
 
   task automatic framing_status_end();
     write_reg(ADDR_STATUS, 32'h1, OKAY, "clear framing error");
-    expect_reg(ADDR_STATUS, 32'h2, 32'hffff_ffff, "after clearing the framing error");
+    expect_reg(ADDR_STATUS, 32'h2, 32'hffff_fffb, "after clearing the framing error");
     write_reg(ADDR_STATUS, 32'h100, OKAY, "write to busy");
-    expect_reg(ADDR_STATUS, 32'h2, 32'hffff_ffff, "after writing the busy bit");
+    expect_reg(ADDR_STATUS, 32'h2, 32'hffff_fffb, "after writing the busy bit");
     write_reg(ADDR_STATUS, 32'h2, OKAY, "clear start error");
-    expect_reg(ADDR_STATUS, 32'h0, 32'hffff_ffff, "after clearing the start error");
+    expect_reg(ADDR_STATUS, 32'h0, 32'hffff_fffb, "after clearing the start error");
   endtask
 
   // Stalls: one revolution, a disabled one (the gate chain restarts), the first again
@@ -1259,7 +1469,7 @@
     end
     ctrl = {30'h0, rev_dilation(0), 1'b1};
     expect_reg(ADDR_CTRL, ctrl, 32'hffff_ffff, "CTRL while the write port is held");
-    expect_reg(ADDR_STATUS, 32'h100, 32'hffff_ffff, "STATUS while the write port is held");
+    expect_reg(ADDR_STATUS, 32'h100, 32'hffff_fffb, "STATUS while the write port is held");
     write_reg(ADDR_STEPS, 32'd4096, OKAY, "STEPS while the write port is held");
     expect_reg(ADDR_STEPS, 32'd4096, 32'hffff_ffff, "STEPS while the write port is held");
     write_reg(ADDR_STEPS, rev_steps(0), OKAY, "STEPS while the write port is held");
@@ -1657,7 +1867,7 @@
       ADDR_CTRL: value_right = must_okay && sample_edge > core_rise_h ? data == 0 : must_okay ? data == config_ctrl : (data == 0 || data == config_ctrl);
       ADDR_BEAMS: value_right = must_okay && sample_edge > core_rise_h ? data == 128 : must_okay ? data == rev_beams(0) : (data == 128 || data == rev_beams(0));
       ADDR_STEPS: value_right = must_okay && sample_edge > core_rise_h ? data == 4096 : must_okay ? data == rev_steps(0) : (data == 4096 || data == rev_steps(0));
-      ADDR_STATUS: value_right = must_okay && sample_edge > core_rise_h ? data == 0 : data[1:0] == 0 && data[31:9] == 0 && data[7:2] == 0;
+      ADDR_STATUS: value_right = must_okay && sample_edge > core_rise_h ? data == 0 : data[1:0] == 0 && data[31:9] == 0 && data[7:3] == 0;
       default: value_right = data == params[150][32*item.addr[3:2] +: 32];
     endcase
     if (!value_right)
@@ -1907,7 +2117,7 @@
           shadow_regs[r] = value;
         end
         read_reg(ADDR_STATUS, value, "after the fabric reset");
-        if (value[1:0] != 0 || value[31:9] != 0 || value[7:2] != 0)
+        if (value[1:0] != 0 || value[31:9] != 0 || value[7:3] != 0)
           fail($sformatf("STATUS reads %08h after a fabric reset", value));
         if (target == 3) begin
           for (int k = 0; k < 4; k++) begin
@@ -2242,7 +2452,7 @@
         ADDR_STATUS: begin
           want = 32'h0;
           if (!core)
-            mask = 32'hffff_feff;
+            mask = 32'hffff_fefb;
         end
         default: want = release_rows[row][32*item.addr[3:2] +: 32];
       endcase
@@ -2494,6 +2704,295 @@
     finish_traffic("test_mode");
   endtask
 
+  // Saturation flag: the saturation case, revolution by revolution
+  int sweep_ones;
+  int sweep_zeros;
+
+  // First expected word at or after first with this address
+  task automatic find_word(input int first, input int o, input int b, input int w, output int index);
+    logic [21:0] address;
+    address = {12'(o), 7'(b), 3'(w)};
+    index = first;
+    while (index < n_words && expect_words[index][53:32] != address)
+      index++;
+    if (index >= n_words)
+      fail($sformatf("bench: no expected word o %0d b %0d w %0d after word %0d", o, b, w, first));
+  endtask
+
+  task automatic wait_taken(input int p);
+    while (expect_pointer <= p && !finished)
+      @(posedge clk);
+  endtask
+
+  // Read STATUS and compare bit 2; where decided, the bench's bounds must agree on one value
+  task automatic expect_flag(input bit value, input bit decided, input string what);
+    logic [31:0] status;
+    read_reg(ADDR_STATUS, status, what);
+    if (decided && flag_last_must != flag_last_may)
+      fail($sformatf("bench: %s: bounds %0d to %0d, where the test expects %0d", what, flag_last_must, flag_last_may, value));
+    if (status[2] !== value)
+      fail($sformatf("%s: STATUS reads %08h, expected bit 2 at %0d", what, status, value));
+    note($sformatf("%s: STATUS bit 2 reads %0d", what, status[2]));
+  endtask
+
+  task automatic clear_flag(input string what);
+    write_reg(ADDR_STATUS, 32'h4, OKAY, what);
+  endtask
+
+  // Words of the revolutions before revolution r; a broken one has its optional words alone
+  function automatic int words_before(input int r);
+    int total;
+    total = 0;
+    for (int k = 0; k < r; k++)
+      if (rev_lines(k) >= rev_steps(k) * rev_beams(k))
+        total += rev_steps(k) * rev_beams(k) * 8;
+      else
+        while (total < n_words && expect_words[total][55:54] == 2'd1)
+          total++;
+    return total;
+  endfunction
+
+  // Revolution 0 without a clip, then one clipped value every other output step of
+  // revolution 1: each read once its word has left, cleared and read again
+  task automatic saturation_singles();
+    int first;
+    int last;
+    plan_clear();
+    plan_add(rev_first(0), rev_lines(0), 0, 1);
+    plan_add(rev_first(1), rev_lines(1), 1, 1);
+    predict_status();
+    start_traffic(0);
+    first = words_before(1);
+    last = words_before(2);
+    wait_taken(first - 1);
+    expect_flag(0, 1, "revolution 0, values up to 127 and none above");
+    for (int p = first; p < last; p++) begin
+      if (expect_words[p][57:56] == 2'd0)
+        continue;
+      wait_taken(p);
+      expect_flag(1, 1, $sformatf("clip in o %0d b %0d w %0d", expect_words[p][53:42], expect_words[p][41:35], expect_words[p][34:32]));
+      if (p == last - 1 || expect_words[p][53:42] == 12'd0)
+        continue;
+      clear_flag("clear after a clip");
+      expect_flag(0, 1, "after the clear");
+    end
+    wait_taken(last - 1);
+    while (ahb_completed != ahb_issued)
+      @(posedge clk);
+    st_run = 0;
+  endtask
+
+  // hresetn alone keeps the flag and rst_n alone clears it, each with an access in the first
+  // hclk cycle after the release
+  task automatic saturation_resets();
+    int id;
+    logic [31:0] data;
+    expect_flag(1, 1, "before the resets");
+
+    note("hresetn alone");
+    @(posedge hclk);
+    #(0.7);
+    judge_ahb = 0;
+    hresetn = 0;
+    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
+    #(0.9);
+    hresetn = 1;
+    fabric_rise_h = hcyc;
+    id = ahb_push(make_item(0, ADDR_STATUS, 32'h0));
+    ahb_wait(id);
+    judge_ahb = 1;
+    if (res_sample_edge[id % RESULTS] != fabric_rise_h + 2)
+      fail($sformatf("bench: the read after hresetn was sampled at Hr%0d", res_sample_edge[id % RESULTS] - fabric_rise_h));
+    if (res_resp[id % RESULTS] != OKAY || res_rdata[id % RESULTS] != 32'h4)
+      fail($sformatf("STATUS read in the first cycle after hresetn ended %s with %08h; OKAY with 00000004 expected, the fabric reset keeps the flag",
+                     response_name(res_resp[id % RESULTS]), res_rdata[id % RESULTS]));
+    expect_flag(1, 1, "after hresetn alone");
+
+    note("rst_n alone");
+    @(posedge hclk);
+    #(0.7);
+    core_fall_h = hcyc;
+    rst_n = 0;
+    #(CORE_RESET_CYCLES * HCLK_NS);
+    core_rise_h = hcyc;
+    rst_n = 1;
+    id = ahb_push(make_item(0, ADDR_STATUS, 32'h0));
+    ahb_wait(id);
+    if (res_sample_edge[id % RESULTS] != core_rise_h + 2)
+      fail($sformatf("bench: the read after rst_n was sampled at Hr%0d", res_sample_edge[id % RESULTS] - core_rise_h));
+    note($sformatf("STATUS read sampled at Hr2 of rst_n: %s, %08h", response_name(res_resp[id % RESULTS]), res_rdata[id % RESULTS]));
+    for (int k = 0; k < 3 && res_resp[id % RESULTS] != OKAY; k++) begin
+      id = ahb_push(make_item(0, ADDR_STATUS, 32'h0));
+      ahb_wait(id);
+    end
+    data = res_rdata[id % RESULTS];
+    note($sformatf("first STATUS read performed after rst_n: sampled at Hr%0d, %08h", res_sample_edge[id % RESULTS] - core_rise_h, data));
+    if (res_resp[id % RESULTS] != OKAY || data != 32'h0)
+      fail($sformatf("STATUS read sampled at Hr%0d of rst_n ended %s with %08h; OKAY with 0 expected, the core reset clears the flag",
+                     res_sample_edge[id % RESULTS] - core_rise_h, response_name(res_resp[id % RESULTS]), data));
+    check_reset_values("after rst_n alone");
+  endtask
+
+  // Revolution 2 clips channel 31 in word 7 of every beam and output step. Output 1 times the
+  // burst, output 2 stalls in it, and the rest take one clear each at a swept delay.
+  task automatic saturation_bursts(input int first);
+    int o;
+    int beams;
+    int p6;
+    int p7;
+    int last;
+    int taken6;
+    int gap;
+    int issued;
+    int latency;
+    int delay;
+    int count;
+    logic [31:0] status;
+    beams = rev_beams(2);
+
+    // Output 1: the burst's lead after word 6 of the last beam, and the clear's time
+    find_word(first, 1, beams - 1, 6, p6);
+    find_word(p6, 1, 0, 7, p7);
+    find_word(p7, 1, beams - 1, 7, last);
+    wait_taken(p6);
+    taken6 = ccyc;
+    wait_taken(p7);
+    gap = ccyc - taken6;
+    wait_taken(last);
+    expect_flag(1, 1, "after the burst of output 1");
+    issued = ccyc;
+    clear_flag("clear after the burst");
+    latency = ccyc - issued;
+    expect_flag(0, 1, "after the clear");
+    note($sformatf("word 7 starts %0d cycles after word 6; a clear takes %0d cycles", gap, latency));
+
+    // Output 2: the write port held while R5 holds channel 31 of word 7
+    find_word(last, 2, beams - 1, 6, p6);
+    find_word(p6, 2, 0, 7, p7);
+    find_word(p7, 2, beams - 1, 7, last);
+    wait_taken(p6);
+    rd_force_low = 1;
+    repeat (1500) @(posedge clk);
+    if (!wr_valid || expect_pointer != p7)
+      fail($sformatf("bench: held write port with wr_valid %0b and word %0d next, word %0d expected", wr_valid, expect_pointer, p7));
+    expect_flag(1, 0, "stall, the FIFO full of clipped words");
+    clear_flag("clear during the stall");
+    expect_flag(0, 0, "stall, after the clear");
+    repeat (200) @(posedge clk);
+    expect_flag(0, 0, "stall, 200 cycles after the clear");
+    rd_force_low = 0;
+    wait_taken(last);
+    repeat (30) @(posedge clk);
+    expect_flag(1, 1, "after the stall, clips that loaded after the release");
+
+    // Later outputs: a clear swept over the burst in steps of two cycles, then a read
+    sweep_ones = 0;
+    sweep_zeros = 0;
+    count = 0;
+    for (int k = 3; k < rev_steps(2) + 1; k++) begin
+      o = k % rev_steps(2);
+      find_word(last, o, beams - 1, 6, p6);
+      find_word(p6, o, 0, 7, p7);
+      find_word(p7, o, beams - 1, 7, last);
+      delay = gap - latency + 2 * count;
+      count++;
+      wait_taken(p6);
+      repeat (delay > 0 ? delay : 0) @(posedge clk);
+      clear_flag("clear swept over the burst");
+      wait_taken(last);
+      repeat (30) @(posedge clk);
+      read_reg(ADDR_STATUS, status, "after the swept clear");
+      if (status[2])
+        sweep_ones++;
+      else
+        sweep_zeros++;
+      note($sformatf("output %0d: clear %0d cycles after word 6, STATUS bit 2 reads %0d (bounds %0d to %0d)",
+                     o, delay, status[2], flag_last_must, flag_last_may));
+    end
+    if (sweep_ones == 0 || sweep_zeros == 0)
+      fail($sformatf("bench: the swept clears gave %0d ones and %0d zeros; they did not cross the burst", sweep_ones, sweep_zeros));
+  endtask
+
+  // Broken revolution r: a clip in output 1, then the faulty pixel let in once word w of beam b
+  // of output o has left; channels clip again at output 4 and in outputs 6 and 7
+  task automatic saturation_abort(input int r, input int o, input int b, input int w);
+    int first;
+    int p;
+    int fault_line;
+    int after;
+    logic [31:0] status;
+    first = words_before(r);
+    fault_line = rev_first(r + 1);
+    find_word(first, 1, 2, 6, p);
+    wait_taken(p);
+    expect_flag(1, 1, $sformatf("revolution %0d, clip in output 1", r));
+    clear_flag("clear before the abort");
+    expect_flag(0, 1, "after the clear");
+
+    find_word(first, o, b, w, p);
+    wait_taken(p);
+    while (!finished && !(st_segment < n_segments && seg_first[st_segment] + st_position == fault_line && st_gap > 0))
+      @(posedge clk);
+    st_gap = 0;
+    note($sformatf("revolution %0d: faulty pixel let in after word o %0d b %0d w %0d", r, o, b, w));
+
+    // Bounds after the abort, once word 1 of the next revolution's first output has left
+    after = first;
+    while (after < n_words && expect_words[after][55:54] == 2'd1)
+      after++;
+    wait_taken(after + rev_beams(r + 1));
+    read_reg(ADDR_STATUS, status, "after the abort");
+    note($sformatf("revolution %0d aborted: STATUS bit 2 reads %0d, bounds %0d to %0d", r, status[2], flag_last_must, flag_last_may));
+    clear_flag("clear after the abort");
+  endtask
+
+  task automatic run_saturation(input bit fresh);
+    load_case("saturation");
+    if (fresh)
+      bring_up();
+    else begin
+      // After another test: a core reset first
+      wait (ahb_completed == ahb_issued);
+      st_run = 0;
+      rd_force_low = 0;
+      @(posedge hclk);
+      #(0.7);
+      rst_n = 0;
+      #(CORE_RESET_CYCLES * HCLK_NS);
+      rst_n = 1;
+      repeat (4) @(posedge hclk);
+      check_reset_values("reset values before the saturation test");
+    end
+    load_params();
+    rd_mode = 1;
+    rd_low_max = 3;
+    rd_high_max = 40;
+    st_gap_percent = 5;
+    st_gap_max = 4;
+
+    note("saturation: single clips");
+    saturation_singles();
+    saturation_resets();
+
+    // Revolutions 2 to 6 from a clean start: the bursts with the write port always ready,
+    // then two aborts, each followed by a revolution without a clip
+    note("saturation: bursts and aborts");
+    plan_clear();
+    for (int r = 2; r < n_revs; r++)
+      plan_add(rev_first(r), rev_lines(r), r, 1);
+    predict_status();
+    line_hold[rev_first(4)] = 1000000;
+    line_hold[rev_first(6)] = 1000000;
+    rd_mode = 0;
+    start_traffic(0);
+    expect_pointer = words_before(2);
+    saturation_bursts(words_before(2));
+    rd_mode = 1;
+    saturation_abort(3, 3, 2, 2);
+    saturation_abort(5, 4, 7, 0);
+    finish_traffic("saturation");
+  endtask
+
   // Watchdogs: overall time, and time without any progress
   task automatic watchdog();
     forever begin
@@ -2633,6 +3132,19 @@
     core_traffic_first = 0;
     last_progress_ns = 0.0;
     watchdog_ns = 0.0;
+    flag_base = 0;
+    flag_beams = 8;
+    flag_idle = 1;
+    flag_late_from = 0;
+    flag_early_from = 0;
+    flag_must_hcyc = -1;
+    flag_may = 0;
+    flag_last_must = 0;
+    flag_last_may = 0;
+    flag_reads = 0;
+    flag_open = 0;
+    flag_faults_in = 0;
+    flag_runs_closed = 0;
     for (int i = 0; i < MAX_LINES; i++) begin
       line_offer_ns[i] = -1.0;
       line_hold[i] = 0;
@@ -2687,8 +3199,17 @@
       "reset_release": run_reset_release();
       "aborts": run_aborts();
       "test_mode": run_test_mode();
+      "saturation": run_saturation(1);
       default: fail({"unknown test ", test_name});
     endcase
+    if ($value$plusargs("then=%s", next_test)) begin
+      note({"then ", next_test});
+      test_name = {test_name, " and ", next_test};
+      case (next_test)
+        "saturation": run_saturation(0);
+        default: fail({"unknown test ", next_test});
+      endcase
+    end
     pass();
   end
 
--- a/tests/run_lanes.sh
+++ b/tests/run_lanes.sh
@@ -1,18 +1,26 @@
 #!/usr/bin/env bash
-# Testbench workload run at three and four lanes
+# Testbench runs at three and four lanes
 set -u
 
-root=$(cd "$(dirname "$0")/.." && pwd)
+root=${ROOT:-$(cd "$(dirname "$0")/.." && pwd)}
+design=${DESIGN:-$root/design.json}
 build=${BUILD_DIR:-$root/build/tb/lanes}
-test_name=${TEST:-workload}
+tests=${TESTS:-${TEST:-workload}}
 lane_counts=${LANE_COUNTS:-"3 4"}
 failed=0
 
 mkdir -p "$build"
 
-# Take the RTL files and include folders from the design description
-files=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") || exit 1
-includes=$(python3 -c 'import json,sys; print(" ".join("-I" + d for d in json.load(open(sys.argv[1])).get("inc") or []))' "$root/design.json") || exit 1
+# Take the RTL and bench files, include folders and bench defines from the design description,
+# whose paths start at the root
+read_design() {
+  python3 -c "import json,sys; d=json.load(open(sys.argv[1])); $1" "$design"
+}
+files=$(read_design 'print(" ".join(d["files"]))') || exit 1
+includes=$(read_design 'print(" ".join("-I" + p for p in d.get("inc") or []))') || exit 1
+bench_files=$(read_design 'print(" ".join(d["bench"]["files"]))') || exit 1
+defines=$(read_design 'print(" ".join("-D%s=%s" % item for item in (d["bench"].get("defines") or {}).items()))') || exit 1
+macros=$(dirname "${bench_files%% *}")/macros
 
 # The kit's clock-gate model relies on timing checks, so a plain latch stands in for it here
 cat > "$build/clock_gate_cell.v" <<'EOF'
@@ -33,25 +41,28 @@
   echo "LANES $lanes: building"
   if ! (cd "$root" && verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
         -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-UNOPTFLAT --top-module tb_terceira_enc --Mdir "$dir/obj" -o bench \
-        -GLANES="$lanes" -DBENCH_SETS_LANES $includes \
-        "$build/clock_gate_cell.v" tb/macros/fakeram_256x64.v tb/macros/fakeram_256x128.v tb/macros/fakeregfile_128x64.v \
-        $files tb/tb_terceira_enc.sv) > "$dir/build.log" 2>&1; then
+        -GLANES="$lanes" -DBENCH_SETS_LANES $defines $includes \
+        "$build/clock_gate_cell.v" $macros/fakeram_256x64.v $macros/fakeram_256x128.v $macros/fakeregfile_128x64.v \
+        $files $bench_files) > "$dir/build.log" 2>&1; then
     echo "LANES $lanes: FAIL (build, see $dir/build.log)"
     failed=1
     continue
   fi
 
-  # Run from the project root, where the vectors are
-  echo "LANES $lanes: running +test=$test_name"
-  (cd "$root" && "$dir/obj/bench" "+test=$test_name" +period_ns=0.867) > "$dir/run.log" 2>&1
-  verdict=$(grep -v -E '^(- |FIGURE |SIGNOFF |$)' "$dir/run.log" | tail -n 1)
-  figure=$(grep '^FIGURE ' "$dir/run.log" | tail -n 1)
-  if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$dir/run.log"; then
-    echo "LANES $lanes: PASS ${figure}"
-  else
-    echo "LANES $lanes: FAIL ($(grep -m 1 ' ERROR ' "$dir/run.log" || echo "$verdict"); see $dir/run.log)"
-    failed=1
-  fi
+  # Run from the root, where the vectors are
+  for test_name in $tests; do
+    log=$dir/run_$test_name.log
+    echo "LANES $lanes: running +test=$test_name"
+    (cd "$root" && "$dir/obj/bench" "+test=$test_name" +period_ns=0.867) > "$log" 2>&1
+    verdict=$(grep -v -E '^(- |FIGURE |SIGNOFF |$)' "$log" | tail -n 1)
+    figure=$(grep '^FIGURE ' "$log" | tail -n 1)
+    if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
+      echo "LANES $lanes: $test_name PASS ${figure}"
+    else
+      echo "LANES $lanes: $test_name FAIL ($(grep -m 1 ' ERROR ' "$log" || echo "$verdict"); see $log)"
+      failed=1
+    fi
+  done
 done
 
 if [ $failed -ne 0 ]; then
