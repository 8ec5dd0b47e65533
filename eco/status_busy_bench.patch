--- a/tb/mstb_tb.sv
+++ b/tb/mstb_tb.sv
@@ -1029,6 +1029,362 @@
       fail($sformatf("%s: streams did not resume within %0d link words", what, limit_words));
   endtask
 
+  // STREAM BUSY
+  // STATUS[15:12] is checked against the container port. An observation 1 ns after a falling
+  // core_clk edge shows the core cycle that ends at the next rising edge, numbered core_edges + 1,
+  // and a read samples at the rising edge at which axi_rvalid rises.
+  localparam int BUSY_READ_CYCLES = 8;    // core cycles between drain reads
+  localparam int BUSY_PATH_CYCLES = 4;    // a word's way from its write queue to the port, at least
+  localparam int BUSY_LOW_READS   = 3;    // reads with container_ready low at the start of a drain
+  localparam int BUSY_TAIL_WORDS  = 12;   // last words of a drain whose containers are held
+  localparam int BUSY_MAX_CYCLES  = 4096;
+
+  int core_edges = 0;
+  int busy_edge;
+  int busy_offer_last [STREAMS] = '{default: -1};   // last edge whose cycle offered the stream
+  bit busy_offered [STREAMS] = '{default: 0};
+  bit busy_status_read = 0;
+  bit busy_rvalid = 0;
+  int busy_enable_edge = 0;                          // last STREAM_ENABLE write
+  bit busy_watch [STREAMS] = '{default: 0};
+  int busy_exact_from [STREAMS] = '{default: 0};
+  int busy_sample_edge [STREAMS][$];
+  logic busy_sample_value [STREAMS][$];
+  bit busy_quiet [STREAMS] = '{default: 0};
+  int busy_quiet_edge [STREAMS] = '{default: 0};
+  int busy_reads = 0;
+  int busy_offered_reads = 0;
+  int busy_exact_reads = 0;
+  int busy_drains = 0;
+  int busy_shortest = BUSY_MAX_CYCLES;
+  int busy_longest = 0;
+  bit busy_cycle_sampled [BUSY_MAX_CYCLES] = '{default: 0};
+  int busy_zero_edge [STREAMS] = '{default: -FAR};   // last sample that read the stream idle
+  bit busy_ready_seen = 0;
+  bit busy_now;
+  int busy_last_sample = 0;
+  int busy_gap = 0;
+  int busy_stall_stream = -1;
+  bit busy_held = 0;
+  bit busy_held_own = 0;
+  bit busy_held_follower = 0;
+  bit busy_follow = 0;
+  int busy_held_from = 0;
+  int busy_tail_from = 0;
+  bit busy_hold;
+
+  always @(posedge core_clk)
+    core_edges++;
+
+  function automatic void busy_sample(int sample_edge, logic [3:0] busy);
+    bit offered = 0;
+    busy_reads++;
+    busy_last_sample = sample_edge;
+    for (int s = 0; s < STREAMS; s++) begin
+      if (busy[s] === 1'b0)
+        busy_zero_edge[s] = sample_edge;
+      if (busy_offered[s]) begin
+        offered = 1;
+        if (busy[s] !== 1'b1)
+          fail($sformatf("STATUS busy %0d reads %b with a container of the stream offered at the sample edge",
+                         s, busy[s]));
+      end
+      if (busy_watch[s] && sample_edge >= busy_exact_from[s]) begin
+        busy_sample_edge[s].push_back(sample_edge);
+        busy_sample_value[s].push_back(busy[s]);
+      end
+    end
+    if (offered)
+      busy_offered_reads++;
+  endfunction
+
+  always @(negedge core_clk) begin
+    #1;
+    busy_edge = core_edges + 1;
+    if (core_rst_n !== 1'b1 || cfg_rst_n !== 1'b1) begin
+      busy_rvalid = 0;
+      busy_status_read = 0;
+      for (int s = 0; s < STREAMS; s++)
+        busy_offered[s] = 0;
+    end else begin
+      if (axi_rvalid === 1'b1 && !busy_rvalid && busy_status_read)
+        busy_sample(busy_edge - 1, axi_rdata[15:12]);
+      busy_rvalid = axi_rvalid === 1'b1;
+      if (axi_arvalid === 1'b1 && axi_arready === 1'b1)
+        busy_status_read = axi_araddr[11:2] == REG_STATUS[11:2];
+
+      // a handshake is also seen on the core edge before its cfg edge, so the last sighting counts
+      if (axi_awvalid === 1'b1 && axi_awready === 1'b1 && axi_wvalid === 1'b1 && axi_wstrb[0] === 1'b1 &&
+          axi_awaddr[11:2] == REG_STREAM_ENABLE[11:2]) begin
+        busy_enable_edge = busy_edge;
+        for (int s = 0; s < STREAMS; s++) begin
+          if (axi_wdata[s] === 1'b1 && busy_quiet[s]) begin
+            if (busy_offer_last[s] > busy_quiet_edge[s])
+              fail($sformatf("stream %0d sent a container after STATUS busy read 0 while it was disabled", s));
+            busy_quiet[s] = 0;
+          end
+        end
+      end
+
+      // a word that a sample found nowhere in the block reaches the port no sooner than this
+      for (int s = 0; s < STREAMS; s++) begin
+        busy_now = container_valid === 1'b1 && container_data[98:96] == 3'(s);
+        if (busy_now && (!busy_offered[s] || busy_ready_seen) && busy_edge <= busy_zero_edge[s] + BUSY_PATH_CYCLES)
+          fail($sformatf("stream %0d container offered %0d core cycles after STATUS busy read 0", s,
+                         busy_edge - 1 - busy_zero_edge[s]));
+        busy_offered[s] = busy_now;
+        if (busy_now)
+          busy_offer_last[s] = busy_edge;
+      end
+      busy_ready_seen = container_ready === 1'b1;
+    end
+  end
+
+  // PORT STALL
+  // Near the end of a drain each container of the stream waits until a read has seen it offered,
+  // and is then taken two core edges before a sample edge, so that this read finds the stream's
+  // next word being read from its FIFO. The container after it waits for the read after that,
+  // which finds the word in a skid entry. Holding every container of a drain instead backs up the
+  // other streams for several microseconds. The ready process takes ready_mode at the falling edge.
+  always @(posedge core_clk) begin
+    #1;
+    if (busy_stall_stream >= 0) begin
+      busy_hold = 0;
+      if (busy_held && container_ready === 1'b1) begin
+        busy_follow = busy_held_own;
+        busy_held = 0;
+      end
+      if (core_rst_n === 1'b1 && container_valid === 1'b1 && !busy_held) begin
+        busy_held = 1;
+        busy_held_own = container_data[98:96] == 3'(busy_stall_stream);
+        busy_held_follower = busy_follow && !busy_held_own;
+        busy_held_from = core_edges + 1;
+        busy_follow = 0;
+      end
+      if (position[busy_stall_stream] < busy_tail_from)
+        busy_hold = 0;
+      else if (busy_held && busy_held_own)
+        busy_hold = busy_last_sample < busy_held_from ||
+                    (core_edges + 3 - busy_last_sample) % BUSY_READ_CYCLES != 0;
+      else if (busy_held && busy_held_follower)
+        busy_hold = busy_last_sample < busy_held_from + 2;
+      ready_mode = busy_hold ? 2 : 0;
+    end
+  end
+
+  function automatic int marker_planned(int number);
+    for (int i = 0; i < n_events; i++)
+      if (cfg_mem[30 + 3 * i] == 32'h1000 + number)
+        return int'(cfg_mem[29 + 3 * i]);
+    fail($sformatf("case has no marker %0d", number));
+    return 0;
+  endfunction
+
+  task automatic stall_port(int word);
+    wait_word(word);
+    ready_mode = 2;
+  endtask
+
+  // Disables a stream with the port stalled and reads STATUS until the drain is over. The write
+  // and the reads go out together and arvalid stays high, so a read samples every fourth cfg
+  // cycle. No read can sample one cfg cycle after a write, because a read is not armed in the
+  // cycle that arms the write, so the first sample comes two to five cfg cycles after the write,
+  // rotating over the drains. A read that samples after the disable must read busy exactly when
+  // a container of the stream is offered at its sample edge or later.
+  task automatic watch_drain(int s, logic [31:0] enable);
+    int offsets [4] = '{0, 2, 3, 4};
+    int offset = offsets[busy_drains % 4];
+    bit write_seen = 0;
+    bit write_done = 0;
+    bit stopping = 0;
+    bit stopped = 0;
+    bit answered = 0;
+    int zeros = 0;
+    int ones = 0;
+    int counted = 0;
+    int first_zero = -1;
+    int last;
+    int cycle;
+    int complete = position[s];
+
+    // the expected words complete before the disable bound the words still held
+    while (complete < expect_index[s].size() && field_done_word(expect_mem[expect_index[s][complete]]) < off_word[s])
+      complete++;
+    busy_tail_from = complete - BUSY_TAIL_WORDS;
+    busy_watch[s] = 1;
+    busy_exact_from[s] = FAR;
+    busy_sample_edge[s].delete();
+    busy_sample_value[s].delete();
+    axi_take();
+    cfg_edge();
+    axi_awaddr = REG_STREAM_ENABLE;
+    axi_wdata = enable;
+    axi_wstrb = 4'hF;
+    axi_awvalid = 1;
+    axi_wvalid = 1;
+    axi_bready = 1;
+    axi_araddr = REG_STATUS;
+    axi_rready = 1;
+
+    // each pass is one cfg cycle, and what is seen after #1 is what the next cfg edge takes
+    for (cycle = 0; cycle < 3000 && !answered; cycle++) begin
+      bit write_now;
+      bit read_now;
+      if (cycle == offset)
+        axi_arvalid = 1;
+      #1;
+      write_now = axi_awvalid && axi_awready === 1'b1;
+      read_now = axi_arvalid && axi_arready === 1'b1;
+      if (write_seen && axi_bvalid === 1'b1) begin
+        write_done = 1;
+        if (axi_bresp !== OKAY)
+          fail($sformatf("STREAM_ENABLE write of %08h answered %0d", enable, axi_bresp));
+      end
+      if (stopped && axi_rvalid === 1'b1)
+        answered = 1;
+      cfg_edge();
+      if (write_now) begin
+        axi_awvalid = 0;
+        axi_wvalid = 0;
+        write_seen = 1;
+        busy_exact_from[s] = busy_enable_edge + 2;
+      end
+      if (write_done)
+        axi_bready = 0;
+      if (stopping && read_now) begin
+        axi_arvalid = 0;
+        stopped = 1;
+      end
+
+      // port low for the first reads, then the containers at the end of the drain held
+      while (counted < busy_sample_value[s].size()) begin
+        if (counted >= BUSY_LOW_READS && busy_sample_value[s][counted] === 1'b0)
+          zeros++;
+        else
+          zeros = 0;
+        counted++;
+      end
+      if (counted >= BUSY_LOW_READS && busy_stall_stream < 0 && !stopping) begin
+        busy_held = 0;
+        busy_follow = 0;
+        busy_stall_stream = s;
+      end
+      if (zeros >= 3)
+        stopping = 1;
+    end
+    axi_rready = 0;
+    axi_bready = 0;
+    axi_give();
+    // the port then runs without stalls, so that the backlog that the drain left is gone before
+    // the next disable
+    busy_stall_stream = -1;
+    ready_mode = 0;
+    busy_watch[s] = 0;
+    if (!write_done || !answered)
+      fail($sformatf("stream %0d: drain reads not finished after %0d cfg cycles", s, cycle));
+
+    // every sample against the last container offered
+    last = busy_offer_last[s];
+    foreach (busy_sample_edge[s][i]) begin
+      int sample_edge = busy_sample_edge[s][i];
+      bit expected = sample_edge <= last;
+      int after = (sample_edge - busy_enable_edge) / 2;
+      busy_exact_reads++;
+      if (busy_sample_value[s][i] !== expected)
+        fail($sformatf("stream %0d: STATUS busy reads %b %0d cfg cycles after the disable, expected %0d (last container %0d core cycles after it)",
+                       s, busy_sample_value[s][i], after, expected, last - busy_enable_edge));
+      if (busy_sample_value[s][i] === 1'b1)
+        ones++;
+      else if (first_zero < 0)
+        first_zero = after;
+      if (after < BUSY_MAX_CYCLES)
+        busy_cycle_sampled[after] = 1;
+    end
+    if (ones == 0)
+      fail($sformatf("stream %0d: no STATUS read saw the drain busy", s));
+    last = (last - busy_enable_edge) / 2 + 1;
+    busy_shortest = last < busy_shortest ? last : busy_shortest;
+    busy_longest = last > busy_longest ? last : busy_longest;
+    busy_drains++;
+    busy_quiet[s] = 1;
+    busy_quiet_edge[s] = busy_edge;
+    step($sformatf("stream %0d drain: %0d STATUS reads from cfg cycle %0d, busy until cfg cycle %0d, read 0 from cfg cycle %0d",
+                   s, busy_sample_edge[s].size(), offset + 2, last - 1, first_zero));
+  endtask
+
+  // A STATUS read whose sample edge is the first core edge after a core reset falls. The reset
+  // clears the FIFOs, write queues and packer at once, so the read must find no stream busy. The
+  // port runs with a backlog first, which keeps a packer read in flight in every cycle. The caller
+  // asserts the core reset right after this returns.
+  task automatic read_status_into_reset();
+    logic [31:0] status;
+    int saved_mode = ready_mode;
+    bit accepted = 0;
+    bit answered = 0;
+    ready_mode = 2;
+    #(600);
+    ready_mode = 0;
+    #(100);
+    axi_take();
+    cfg_edge();
+    axi_araddr = REG_STATUS;
+    axi_arvalid = 1;
+    axi_rready = 1;
+    for (int cycle = 0; cycle < 20 && !accepted; cycle++) begin
+      #1;
+      accepted = axi_arready === 1'b1;
+      cfg_edge();
+    end
+    axi_arvalid = 0;
+    ready_mode = saved_mode;
+
+    // The sample edge is the second core edge after the handshake. The reset falls after the
+    // falling edge before it, where the bench counts the container taken at the edge before.
+    @(posedge core_clk);
+    @(negedge core_clk);
+    #2;
+    fork
+      begin
+        for (int cycle = 0; cycle < 20 && !answered; cycle++) begin
+          #1;
+          answered = axi_rvalid === 1'b1;
+          status = axi_rdata;
+          cfg_edge();
+        end
+        axi_rready = 0;
+        axi_give();
+        if (!accepted || !answered)
+          fail("STATUS read into the core reset not answered");
+        else if (status[15:12] !== 4'b0)
+          fail($sformatf("STATUS busy %04b from a read that samples after the core reset fell", status[15:12]));
+      end
+    join_none
+  endtask
+
+  // reads in normal traffic, where a stream offered at the sample edge must read busy
+  task automatic sample_busy(int until_word, int until_marker = -1);
+    logic [31:0] status;
+    while (next_word < until_word && !(until_marker >= 0 && marker_seen[until_marker])) begin
+      repeat (busy_gap) cfg_edge();
+      busy_gap = (busy_gap + 1) % 4;
+      read_reg(REG_STATUS, status);
+    end
+  endtask
+
+  task automatic check_busy_idle();
+    int sampled = 0;
+    expect_reg(REG_STATUS, 0, 32'hF000, "STATUS busy after the final drain");
+    for (int after = 2; after <= busy_shortest; after++)
+      sampled += busy_cycle_sampled[after];
+    $display("busy: %0d STATUS reads, %0d with a container offered", busy_reads, busy_offered_reads);
+    if (busy_drains > 0) begin
+      $display("busy: %0d drains of %0d to %0d cfg cycles, %0d exact samples, %0d of cfg cycles 2 to %0d sampled",
+               busy_drains, busy_shortest, busy_longest, busy_exact_reads, sampled, busy_shortest);
+      if (sampled < busy_shortest - 1)
+        fail("drain reads left a cfg cycle of the shortest drain unsampled");
+    end
+  endtask
+
   // TESTS
   task automatic test_workload();
     ready_mode = 1;
@@ -1154,6 +1510,7 @@
     start_link();
     wait_marker(0);
     #(random_range(0, 14));
+    read_status_into_reset();
     fork
       pulse_core_reset(500.0);
       begin
@@ -1292,9 +1649,10 @@
     start_link();
 
     // mid-line disable and enable
+    stall_port(marker_planned(0) - 20);
     wait_marker(0);
     stream_off(0);
-    write_reg(REG_STREAM_ENABLE, 32'hE);
+    watch_drain(0, 32'hE);
     check_cleared_msa(0);
     wait_marker(1);
     write_reg(REG_STREAM_ENABLE, 32'hF);
@@ -1302,8 +1660,9 @@
 
     wait_marker(2);
     #(random_range(0, 14));
+    stall_port(next_word);
     stream_off(1);
-    write_reg(REG_STREAM_ENABLE, 32'hD);
+    watch_drain(1, 32'hD);
     wait_marker(3);
     write_reg(REG_STREAM_ENABLE, 32'hF);
     stream_on(1, 8);
@@ -1320,6 +1679,22 @@
     wait_marker(5);
     write_reg(REG_STREAM_ENABLE, 32'hF);
     stream_on(3, 9 * MTP_WORDS);
+
+    // streams 2 and 3 disabled with the port stalled, after the case's last register write
+    stall_port(marker_word[5] + MTP_WORDS);
+    wait_word(marker_word[5] + MTP_WORDS + 20);
+    stream_off(2);
+    watch_drain(2, 32'hB);
+    write_reg(REG_STREAM_ENABLE, 32'hF);
+    stream_on(2, 8);
+    while (gap_open[3])
+      #(20 * core_period);
+    stall_port(next_word);
+    wait_word(next_word + 20);
+    stream_off(3);
+    watch_drain(3, 32'h7);
+    write_reg(REG_STREAM_ENABLE, 32'hF);
+    stream_on(3, 8);
     drain();
     check_containers_register();
     expect_reg(REG_SWITCH_COUNT, 3, 32'hFFFF, "SWITCH_COUNT at the end");
@@ -1407,6 +1782,9 @@
     ready_mode = 1;
     configure(0);
     start_link();
+    fork
+      sample_busy(n_words, 1);
+    join_none
 
     // long lines fill streams 0 and 2, short lines use up the markers of stream 1
     wait_marker(0);
@@ -1846,6 +2224,7 @@
       "axi":        test_axi();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
+    check_busy_idle();
     finish_run();
   end
 
