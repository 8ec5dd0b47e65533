`timescale 1ns/1ps

module mstb_gate_tb;

  localparam int EDGES = 600;             // root edges in each test_enable setting
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic test_enable = 1'b0;
  int   gate_misses = 0;
  int   ram_misses = 0;
  int   edges = 0;
  int unsigned seed = 32'h6a7e;

  function automatic void miss(bit ram, string what);
    if (ram)
      ram_misses++;
    else
      gate_misses++;
    if (gate_misses + ram_misses <= REPORT_LIMIT)
      $error("GATE MISS %s", what);
  endfunction

  function automatic bit coin();
    seed = seed * 32'd1664525 + 32'd1013904223;
    return seed[20];
  endfunction

  // Inputs change twice in each 5 ns half period, away from both clock edges, and the edge takes
  // what the latch held at the end of the low half.
  task automatic half_period(realtime first);
    #(first);
    drive_inputs();
    #2.0;
    drive_inputs();
    #(3.0 - first);
  endtask

  // CLOCK GATE
  logic gate_enable = 1'b0;
  logic gated_clk;

  mstb_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  // STREAM RAM
  logic        write_open = 1'b0;
  logic        read_open = 1'b0;
  logic        write = 1'b0;
  logic        read = 1'b0;
  logic [8:0]  write_address = '0;
  logic [8:0]  read_address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] read_data;

  mstb_stream_ram u_ram (
    .clk_root   (clk),
    .test_enable(test_enable),
    .wr_open    (write_open),
    .wr_en      (write),
    .wr_addr    (write_address),
    .wr_data    (write_data),
    .rd_open    (read_open),
    .rd_en      (read),
    .rd_addr    (read_address),
    .rd_data    (read_data)
  );

  function automatic void drive_inputs();
    gate_enable = coin();
    write_open = coin();
    read_open = coin();
    write = coin();
    read = coin();
    write_address = 9'(seed >> 3) & 9'h00F;
    read_address = 9'(seed >> 9) & 9'h00F;
    write_data = {seed, ~seed};
  endfunction

  // EDGE RECORD
  realtime root_time = -1.0;
  realtime fall_time = -1.0;
  realtime gate_rise = -1.0;
  realtime pin_rise [2][2] = '{default: -1.0};     // macro, port

  always @(posedge gated_clk) begin
    gate_rise = $realtime;
    if (clk !== 1'b1 || $realtime != root_time)
      miss(0, $sformatf("gated_clk rose at %.1f ns away from a root edge", $realtime));
  end

  always @(negedge gated_clk)
    if ($realtime != fall_time)
      miss(0, $sformatf("gated_clk fell at %.1f ns away from a falling root edge", $realtime));

  always @(posedge u_ram.u_sram_a.clk0) pin_rise[0][0] = $realtime;
  always @(posedge u_ram.u_sram_b.clk0) pin_rise[1][0] = $realtime;
  always @(posedge u_ram.u_sram_a.clk1) pin_rise[0][1] = $realtime;
  always @(posedge u_ram.u_sram_b.clk1) pin_rise[1][1] = $realtime;

  // REFERENCE
  // Words are written and read at 16 addresses. The macros read at the falling edge, so a read of
  // the address written at the same edge is left unchecked.
  logic [63:0] store [16];
  bit          last_read_pass = 0;
  bit          last_read = 0;
  bit          last_known = 0;
  logic [63:0] last_expect;
  logic [63:0] last_held;
  int          passes = 0;
  int          writes = 0;
  int          reads = 0;
  int          holds = 0;

  initial begin
    for (int setting = 1; setting >= 0; setting--) begin
      test_enable = 1'(setting);
      for (int e = 0; e < EDGES; e++) begin
        bit gate_pass;
        bit write_pass;
        bit read_pass;

        // low half, then the data of the cycle that ends here
        half_period(1.5);
        if (edges > 0) begin
          if (!last_read_pass) begin
            holds++;
            if (read_data !== last_held)
              miss(1, $sformatf("ram: rd_data went from %h to %h with the read port closed", last_held, read_data));
          end else if (last_read && last_known) begin
            reads++;
            if (read_data !== last_expect)
              miss(1, $sformatf("ram: read %h, expected %h", read_data, last_expect));
          end
        end

        // the edge
        gate_pass = test_enable | gate_enable;
        write_pass = test_enable | (write_open & write);
        read_pass = test_enable | (read_open & read);
        last_held = read_data;
        last_read_pass = read_pass;
        last_read = read;
        last_expect = store[read_address[3:0]];
        last_known = !(write_pass && write && write_address == read_address);
        if (write_pass && write) begin
          store[write_address[3:0]] = write_data;
          writes++;
        end
        clk = 1'b1;
        root_time = $realtime;
        edges++;
        passes += gate_pass;

        // high half, with the inputs changing while the latches are closed
        #0.5;
        if ((gate_rise == root_time) != gate_pass)
          miss(0, $sformatf("gate: test_enable %b enable %b, edge %s", test_enable, gate_enable,
                            gate_pass ? "not passed" : "passed"));
        for (int m = 0; m < 2; m++) begin
          if ((pin_rise[m][0] == root_time) != write_pass)
            miss(1, $sformatf("ram macro %s clk0: test_enable %b, edge %s", m ? "B" : "A", test_enable,
                              write_pass ? "not passed" : "passed"));
          if ((pin_rise[m][1] == root_time) != read_pass)
            miss(1, $sformatf("ram macro %s clk1: test_enable %b, edge %s", m ? "B" : "A", test_enable,
                              read_pass ? "not passed" : "passed"));
        end
        half_period(1.0);
        fall_time = $realtime;
        clk = 1'b0;
      end
    end
    $finish;
  end

  final begin
    if (edges != 2 * EDGES || writes == 0 || reads == 0 || holds == 0)
      miss(1, "the unit check did not run");
    $display("GATE CHECK clock gate: %0d root edges with test_enable 1 and %0d with 0, %0d passed, %0d misses",
             EDGES, EDGES, passes, gate_misses);
    $display("GATE CHECK stream ram: %0d writes, %0d reads, %0d read edges held, %0d misses", writes, reads, holds,
             ram_misses);
    if (gate_misses + ram_misses == 0)
      $display("POWER PASS");
    else
      $display("POWER FAIL gate unit: %0d misses", gate_misses + ram_misses);
  end

endmodule
