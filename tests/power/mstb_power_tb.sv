`timescale 1ns/1ps

module mstb_power_tb;

  mstb_tb bench();

  `define CLOCKS bench.dut.u_clocks
  `define STREAM bench.dut.g_stream[s]
  `define RAM bench.dut.g_stream[s].u_fifo.u_ram
  `define QUEUE bench.dut.g_stream[s].u_unpacker.u_queue
  `define MSA bench.dut.g_stream[s].u_unpacker.u_msa
  `define PACKER bench.dut.u_packer

  localparam int STREAMS      = 4;
  localparam int ENTRIES      = 4;
  localparam int MARKERS      = 16;
  localparam int SKIDS        = 3;
  localparam int STREAM_GATES = 8;                          // write, read, marker, four queue entries, staged
  localparam int GATES        = STREAMS * STREAM_GATES + SKIDS;
  localparam int RESET_EDGES  = 2;                          // core reset through its synchronizer
  localparam int REPORT_LIMIT = 10;

  // The unpacker flushes at the second core edge after its enable falls at the latest, because
  // the flush itself asks for the region's clock. That edge clears word_valid, segment_valid and
  // the queue count, and no access term of the stream is set again while the enable stays low.
  // The disabled-stream check starts 64 edges after the fall, well clear of it.
  localparam int FLUSH_EDGES  = 64;

  // CHECKS
  localparam int PORT_CLOCK = 0;
  localparam int READ_HOLD  = 1;
  localparam int BANK_HOLD  = 2;
  localparam int DISABLED   = 3;
  localparam int IN_RESET   = 4;
  localparam int EDGE_TIME  = 5;
  localparam int CHECKS     = 6;

  int misses [CHECKS] = '{default: 0};

  function automatic void miss(int check, string what);
    misses[check]++;
    if (misses[check] <= REPORT_LIMIT)
      $error("POWER MISS %s", what);
  endfunction

  function automatic string gate_name(int id);
    string names [STREAM_GATES] = '{"write", "read", "marker", "queue entry 0", "queue entry 1", "queue entry 2",
                                    "queue entry 3", "staged"};
    if (id >= STREAMS * STREAM_GATES)
      return $sformatf("skid %0d", id - STREAMS * STREAM_GATES);
    return $sformatf("stream %0d %s", id / STREAM_GATES, names[id % STREAM_GATES]);
  endfunction

  // EDGE TIMES
  // Every check runs on the bench's core_clk, ahead of the root mux, so its process sees the
  // registers as they were before the edge. Edges are recorded by time and judged one edge later.
  realtime root_rise = -1.0;
  realtime region_rise [STREAMS] = '{default: -1.0};
  realtime packer_rise = -1.0;
  realtime gate_rise [GATES] = '{default: -1.0};
  int      gate_rises [GATES] = '{default: 0};
  realtime pin_rise [STREAMS][2][2] = '{default: -1.0};    // stream, macro, port

  always @(posedge `CLOCKS.clk_core_root)
    root_rise = $realtime;

  always @(posedge bench.dut.clk_packer)
    if (bench.dut.clk_packer === 1'b1)
      packer_rise = $realtime;

  function automatic bit passed(int id, realtime at);
    return gate_rise[id] == at;
  endfunction

  function automatic void gate_edge(int id, logic value);
    gate_rises[id]++;
    if (value !== 1'b1)
      miss(EDGE_TIME, $sformatf("%s gate rose to %b", gate_name(id), value));
    gate_rise[id] = $realtime;
  endfunction

  // SRAM PORT CLOCKS
  int port_edges [STREAMS][2][2] = '{default: 0};
  int port_accesses [STREAMS][2][2] = '{default: 0};

  function automatic void pin_edge(int s, int macro, int port, logic select_n);
    port_edges[s][macro][port]++;
    pin_rise[s][macro][port] = $realtime;
    if (select_n !== 1'b0)
      miss(PORT_CLOCK, $sformatf("stream %0d macro %s clk%0d rose with csb%0d %b", s, macro ? "B" : "A", port,
                                 port, select_n));
  endfunction

  // READ DATA
  int read_captures [STREAMS][2] = '{default: 0};
  int read_holds [STREAMS][2] = '{default: 0};

  // GATED BANKS
  localparam int BANK_QUEUE  = 0;
  localparam int BANK_MARKER = 1;
  localparam int BANK_STAGED = 2;
  localparam int BANK_SKID   = 3;
  localparam int BANKS       = 4;

  int bank_passes [BANKS] = '{default: 0};
  int bank_closed [BANKS] = '{default: 0};
  int bank_loads [BANKS] = '{default: 0};

  function automatic void bank_edge(int bank, string what, bit gate, bit load, bit wrong);
    if (gate)
      bank_passes[bank]++;
    else
      bank_closed[bank]++;
    if (load)
      bank_loads[bank]++;
    if (gate && !load)
      miss(BANK_HOLD, $sformatf("%s gate passed an edge that the old enable did not load", what));
    if (wrong && !gate)
      miss(BANK_HOLD, $sformatf("%s %s with its gate closed", what, load ? "missed its load" : "changed"));
    else if (wrong)
      miss(BANK_HOLD, $sformatf("%s took a value other than the old enable's", what));
  endfunction

  // DISABLED STREAMS
  int disables [STREAMS] = '{default: 0};
  int quiet_edges [STREAMS] = '{default: 0};
  int latest_flush_pass = 0;                                // edges from a disable to a gate's last edge

  // PER STREAM
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    always @(posedge bench.dut.clk_stream[s])
      if (bench.dut.clk_stream[s] === 1'b1)
        region_rise[s] = $realtime;

    always @(posedge `RAM.u_sram_a.clk0) pin_edge(s, 0, 0, `RAM.u_sram_a.csb0);
    always @(posedge `RAM.u_sram_b.clk0) pin_edge(s, 1, 0, `RAM.u_sram_b.csb0);
    always @(posedge `RAM.u_sram_a.clk1) pin_edge(s, 0, 1, `RAM.u_sram_a.csb1);
    always @(posedge `RAM.u_sram_b.clk1) pin_edge(s, 1, 1, `RAM.u_sram_b.csb1);

    wire [STREAM_GATES-1:0] gate_clock;

    assign gate_clock[0] = `RAM.u_write_gate.gated_clk;
    assign gate_clock[1] = `RAM.u_read_gate.gated_clk;
    assign gate_clock[2] = `STREAM.u_fifo.u_marker_gate.gated_clk;
    assign gate_clock[3] = `QUEUE.g_entry[0].u_gate.gated_clk;
    assign gate_clock[4] = `QUEUE.g_entry[1].u_gate.gated_clk;
    assign gate_clock[5] = `QUEUE.g_entry[2].u_gate.gated_clk;
    assign gate_clock[6] = `QUEUE.g_entry[3].u_gate.gated_clk;
    assign gate_clock[7] = `MSA.u_staged_gate.gated_clk;

    for (genvar g = 0; g < STREAM_GATES; g++) begin : g_gate
      always @(posedge gate_clock[g])
        gate_edge(s * STREAM_GATES + g, gate_clock[g]);
    end

    wire [31:0] read_data [2];

    assign read_data[0] = `RAM.u_sram_a.dout1;
    assign read_data[1] = `RAM.u_sram_b.dout1;

    // BEFORE THE EDGE
    realtime     edge_time = -1.0;
    logic [1:0]  write_select_n;
    logic [1:0]  read_select_n;
    logic [31:0] data_before [2];
    bit   [1:0]  read_waiting = '0;
    logic [72:0] entry_before [ENTRIES];              // marker and data
    logic [72:0] entry_next [ENTRIES];
    bit          entry_load [ENTRIES];
    logic [8:0]  address_before [MARKERS];
    logic [8:0]  marker_before [MARKERS];
    bit          marker_load;
    logic [3:0]  marker_slot;
    logic [8:0]  marker_address;
    logic [8:0]  marker_value;
    logic [95:0] staged_before;
    logic [95:0] staged_next;
    bit          staged_load;
    logic        enable_before = 1'bx;
    int          disabled_edges = 0;

    always @(posedge bench.core_clk) begin
      if (edge_time >= 0.0) begin
        automatic bit region = region_rise[s] == edge_time;
        automatic bit packer = packer_rise == edge_time;
        automatic bit any_pass = 0;

        // SRAM PORT CLOCKS
        for (int m = 0; m < 2; m++) begin
          if (region && write_select_n[m] === 1'b0) begin
            port_accesses[s][m][0]++;
            if (pin_rise[s][m][0] != edge_time)
              miss(PORT_CLOCK, $sformatf("stream %0d macro %s: write selected, clk0 did not rise", s,
                                         m ? "B" : "A"));
          end
          if (packer && read_select_n[m] === 1'b0) begin
            port_accesses[s][m][1]++;
            if (pin_rise[s][m][1] != edge_time)
              miss(PORT_CLOCK, $sformatf("stream %0d macro %s: read selected, clk1 did not rise", s,
                                         m ? "B" : "A"));
          end
        end

        // READ DATA HOLD
        for (int m = 0; m < 2; m++) begin
          if (read_waiting[m] && packer) begin
            read_captures[s][m]++;
            read_waiting[m] = 0;
            if ($isunknown(data_before[m]))
              miss(READ_HOLD, $sformatf("stream %0d macro %s: dout1 %h at the packer edge after its read", s,
                                        m ? "B" : "A", data_before[m]));
          end
          if (pin_rise[s][m][1] == edge_time) begin
            read_waiting[m] = 1;
          end else begin
            read_holds[s][m]++;
            if (read_data[m] !== data_before[m])
              miss(READ_HOLD, $sformatf("stream %0d macro %s: dout1 went from %h to %h with no read", s,
                                        m ? "B" : "A", data_before[m], read_data[m]));
          end
        end

        // GATED BANKS
        for (int k = 0; k < ENTRIES; k++) begin
          automatic logic [72:0] expected = (region && entry_load[k]) ? entry_next[k] : entry_before[k];
          automatic logic [72:0] after = {`QUEUE.entry_marker[k], `QUEUE.entry_data[k]};
          bank_edge(BANK_QUEUE, $sformatf("stream %0d queue entry %0d", s, k),
                    passed(s * STREAM_GATES + 3 + k, edge_time), region && entry_load[k], after !== expected);
        end

        begin
          automatic bit gate = passed(s * STREAM_GATES + 2, edge_time);
          automatic bit wrong = 0;
          for (int i = 0; i < MARKERS; i++) begin
            automatic bit load = region && marker_load && marker_slot == i;
            automatic logic [8:0] address = load ? marker_address : address_before[i];
            automatic logic [8:0] value = load ? marker_value : marker_before[i];
            if (`STREAM.u_fifo.marker_address[i] !== address || `STREAM.u_fifo.marker_value[i] !== value)
              wrong = 1;
          end
          bank_edge(BANK_MARKER, $sformatf("stream %0d marker entries", s), gate, region && marker_load, wrong);
        end

        begin
          automatic logic [95:0] expected = (region && staged_load) ? staged_next : staged_before;
          automatic logic [95:0] after = `MSA.staged;
          bank_edge(BANK_STAGED, $sformatf("stream %0d staged MSA bytes", s),
                    passed(s * STREAM_GATES + 7, edge_time), region && staged_load, after !== expected);
        end

        // DISABLED STREAM
        if (enable_before === 1'b0) begin
          disabled_edges++;
          for (int g = 0; g < STREAM_GATES; g++)
            if (g != 1 && passed(s * STREAM_GATES + g, edge_time))
              any_pass = 1;
          if (disabled_edges > FLUSH_EDGES) begin
            quiet_edges[s]++;
            for (int g = 0; g < STREAM_GATES; g++)
              if (g != 1 && passed(s * STREAM_GATES + g, edge_time))
                miss(DISABLED, $sformatf("%s gate passed an edge %0d edges after the stream was disabled",
                                         gate_name(s * STREAM_GATES + g), disabled_edges));
          end else if (any_pass && disabled_edges > latest_flush_pass) begin
            latest_flush_pass = disabled_edges;
          end
        end else begin
          disabled_edges = 0;
        end
      end

      // NEXT EDGE
      write_select_n = {`RAM.u_sram_b.csb0, `RAM.u_sram_a.csb0};
      read_select_n = {`RAM.u_sram_b.csb1, `RAM.u_sram_a.csb1};
      data_before = read_data;

      for (int k = 0; k < ENTRIES; k++) begin
        entry_before[k] = {`QUEUE.entry_marker[k], `QUEUE.entry_data[k]};
        entry_load[k] = 1;
        if (`QUEUE.take[0] === 1'b1 && `QUEUE.tail == k)
          entry_next[k] = {`QUEUE.taken_marker[0], `QUEUE.offer_data[0]};
        else if (`QUEUE.take[1] === 1'b1 && `QUEUE.second_slot == k)
          entry_next[k] = {`QUEUE.taken_marker[1], `QUEUE.offer_data[1]};
        else
          entry_load[k] = 0;
      end

      for (int i = 0; i < MARKERS; i++) begin
        address_before[i] = `STREAM.u_fifo.marker_address[i];
        marker_before[i] = `STREAM.u_fifo.marker_value[i];
      end
      marker_load = `STREAM.u_fifo.write === 1'b1 && `STREAM.u_fifo.wr_marked === 1'b1;
      marker_slot = `STREAM.u_fifo.marker_write[3:0];
      marker_address = `STREAM.u_fifo.write_pointer[8:0];
      marker_value = `STREAM.u_fifo.wr_marker;

      staged_before = `MSA.staged;
      staged_next = `MSA.next_staged;
      staged_load = `MSA.word_valid === 1'b1;

      if (enable_before === 1'b1 && bench.dut.stream_enable[s] === 1'b0)
        disables[s]++;
      enable_before = bench.dut.stream_enable[s];
      edge_time = $realtime;
    end
  end

  // PACKER SKID ENTRIES
  for (genvar k = 0; k < SKIDS; k++) begin : g_skid
    localparam int ID = STREAMS * STREAM_GATES + k;

    always @(posedge `PACKER.g_skid[k].u_gate.gated_clk)
      gate_edge(ID, `PACKER.g_skid[k].u_gate.gated_clk);

    realtime      edge_time = -1.0;
    logic [107:0] skid_before;
    logic [107:0] skid_next;
    bit           skid_load;

    always @(posedge bench.core_clk) begin
      if (edge_time >= 0.0) begin
        automatic bit load = packer_rise == edge_time && skid_load;
        automatic logic [107:0] after = `PACKER.skid[k];
        automatic logic [107:0] expected = load ? skid_next : skid_before;
        bank_edge(BANK_SKID, $sformatf("skid entry %0d", k), passed(ID, edge_time), load, after !== expected);
      end
      skid_before = `PACKER.skid[k];
      skid_next = `PACKER.captured;
      skid_load = `PACKER.read_pending === 1'b1 && `PACKER.write_slot == k;
      edge_time = $realtime;
    end
  end

  // CORE RESET AND EDGE TIMES
  realtime edge_time = -1.0;
  int      gate_counted [GATES] = '{default: 0};
  int      root_edges = 0;
  logic    reset_before = 1'bx;
  int      reset_edges = 0;
  int      reset_windows = 0;
  int      reset_checked = 0;

  always @(posedge bench.core_clk) begin
    if (edge_time >= 0.0) begin
      if (root_rise == edge_time)
        root_edges++;
      else
        miss(EDGE_TIME, "clk_core_root did not rise with core_clk");
      for (int id = 0; id < GATES; id++) begin
        automatic int count = gate_rises[id] - gate_counted[id];
        if (count > 1 || (count == 1 && gate_rise[id] != edge_time))
          miss(EDGE_TIME, $sformatf("%s gate rose away from a root edge", gate_name(id)));
        gate_counted[id] = gate_rises[id];
      end

      if (reset_before === 1'b0) begin
        reset_edges++;
        if (reset_edges > RESET_EDGES) begin
          reset_checked++;
          for (int id = 0; id < GATES; id++)
            if (passed(id, edge_time))
              miss(IN_RESET, $sformatf("%s gate passed core edge %0d of a core reset", gate_name(id), reset_edges));
        end
      end else begin
        reset_edges = 0;
      end
    end
    if (reset_before !== 1'b0 && bench.core_rst_n === 1'b0)
      reset_windows++;
    reset_before = bench.core_rst_n;
    edge_time = $realtime;
  end

  // SUMMARY
  function automatic int sum_ports(int port, bit accesses);
    int total = 0;
    for (int s = 0; s < STREAMS; s++)
      for (int m = 0; m < 2; m++)
        total += accesses ? port_accesses[s][m][port] : port_edges[s][m][port];
    return total;
  endfunction

  final begin
    automatic string bank_names [BANKS] = '{"queue entries", "marker entries", "staged bytes", "skid entries"};
    automatic int captures = 0;
    automatic int holds = 0;
    automatic int passes = 0;
    automatic int failed = 0;
    automatic bit traffic = bench.containers_seen > 0;

    // A run without containers (axi) leaves the data path idle, and says so.
    if (!traffic)
      $display("power: no containers in %s, so the port, read and bank checks see no access", bench.test_name);

    for (int s = 0; s < STREAMS; s++)
      $display("power ports stream %0d: clk0 A %0d/%0d B %0d/%0d, clk1 A %0d/%0d B %0d/%0d (edges/selected)", s,
               port_edges[s][0][0], port_accesses[s][0][0], port_edges[s][1][0], port_accesses[s][1][0],
               port_edges[s][0][1], port_accesses[s][0][1], port_edges[s][1][1], port_accesses[s][1][1]);
    if (traffic && (sum_ports(0, 1) == 0 || sum_ports(1, 1) == 0))
      miss(PORT_CLOCK, "no selected SRAM access seen");
    $display("POWER CHECK sram port clocks: %0d clk0 and %0d clk1 edges, %0d writes and %0d reads, %0d misses",
             sum_ports(0, 0), sum_ports(1, 0), sum_ports(0, 1), sum_ports(1, 1), misses[PORT_CLOCK]);

    for (int s = 0; s < STREAMS; s++)
      for (int m = 0; m < 2; m++) begin
        captures += read_captures[s][m];
        holds += read_holds[s][m];
      end
    if (traffic && captures == 0)
      miss(READ_HOLD, "no read data captured");
    $display("POWER CHECK sram read hold: %0d captures after a read, %0d edges held, %0d misses", captures, holds,
             misses[READ_HOLD]);

    for (int b = 0; b < BANKS; b++) begin
      $display("power banks %s: %0d gate edges, %0d closed, %0d edges loaded by the old enable", bank_names[b],
               bank_passes[b], bank_closed[b], bank_loads[b]);
      if (traffic && bank_loads[b] == 0)
        miss(BANK_HOLD, $sformatf("no load of the %s seen", bank_names[b]));
      passes += bank_passes[b];
    end
    $display("POWER CHECK gated banks: %0d gate edges checked against the old enables, %0d misses", passes,
             misses[BANK_HOLD]);

    for (int s = 0; s < STREAMS; s++) begin
      $display("power disable stream %0d: %0d disables, %0d edges checked", s, disables[s], quiet_edges[s]);
      if (bench.test_name == "disable" && (disables[s] == 0 || quiet_edges[s] == 0))
        miss(DISABLED, $sformatf("stream %0d: no disabled edge checked", s));
    end
    $display("POWER CHECK disabled streams: last gate edge %0d edges after a disable (allowed %0d), %0d misses",
             latest_flush_pass, FLUSH_EDGES, misses[DISABLED]);

    if (reset_checked == 0)
      miss(IN_RESET, "no core reset edge checked");
    if (reset_windows < 2 && (bench.test_name == "reset_core" || bench.test_name == "reset_min"))
      miss(IN_RESET, "no core reset of the run itself checked");
    $display("POWER CHECK core reset: %0d resets, %0d edges checked, %0d misses", reset_windows, reset_checked,
             misses[IN_RESET]);

    $display("POWER CHECK gate edge times: %0d root edges, %0d misses", root_edges, misses[EDGE_TIME]);

    for (int c = 0; c < CHECKS; c++)
      failed += misses[c];
    if (failed == 0 && bench.errors == 0)
      $display("POWER PASS");
    else
      $display("POWER FAIL %s: %0d power misses, %0d bench checks failed", bench.test_name, failed, bench.errors);
  end

  `undef CLOCKS
  `undef STREAM
  `undef RAM
  `undef QUEUE
  `undef MSA
  `undef PACKER

endmodule
