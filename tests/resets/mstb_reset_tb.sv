`timescale 1ns/1ps

module mstb_reset_tb;

  // DUT PORTS
  logic         link_clk;
  logic         link_rst_n;
  logic [63:0]  phy_data;
  logic [7:0]   phy_k;
  logic         core_clk;
  logic         core_rst_n;
  logic [127:0] container_data;
  logic         container_valid;
  logic         container_ready;
  logic         cfg_rst_n;
  logic         cfg_clk_out;
  logic [11:0]  axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [11:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         scan_clk;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  mstb dut (
    .link_clk       (link_clk),
    .link_rst_n     (link_rst_n),
    .phy_data       (phy_data),
    .phy_k          (phy_k),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .container_data (container_data),
    .container_valid(container_valid),
    .container_ready(container_ready),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_clk_out    (cfg_clk_out),
    .axi_awaddr     (axi_awaddr),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_araddr     (axi_araddr),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CONSTANTS
  localparam int  STREAMS    = 4;
  localparam int  MTP_WORDS  = 16;
  localparam int  PHASES     = 40;       // link reset phases, spread over two core periods
  localparam int  SWITCH_PHASES = 8;     // phases within the cycle of an ACT switch
  localparam real HOLD_NS    = 400.0;
  localparam real RELOCK_NS  = 3000.0;

  localparam logic [7:0] SYM_SR = 8'h1C;
  localparam logic [7:0] SYM_SF = 8'h7C;
  localparam logic [7:0] SYM_BS = 8'hBC;
  localparam logic [7:0] SYM_BE = 8'hFB;
  localparam logic [7:0] SYM_SS = 8'h5C;
  localparam logic [7:0] SYM_SE = 8'hFD;

  localparam logic [11:0] REG_STREAM_ENABLE = 12'h008;
  localparam logic [11:0] REG_TABLE_CMD     = 12'h00C;
  localparam logic [11:0] REG_PENDING       = 12'h100;

  real core_period = 13.3333;
  real link_period = 14.8148;
  int  errors;

  // CLOCKS
  initial begin
    core_clk = 0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    link_clk = 0;
    #3.7;
    forever #(link_period / 2.0) link_clk = ~link_clk;
  end

  // STREAM SOURCES
  // Lines of 48 pixel bytes, then BS, VB-ID and Mvid, an MSA packet and two fill pairs. A pair is one
  // slot: [17] lane 0 control, [16:9] lane 0 symbol, [8] lane 1 control, [7:0] lane 1 symbol.
  logic [17:0] pairs [STREAMS][$];
  int unsigned random_state = 32'h5253_5442;

  function automatic logic [7:0] random_byte();
    random_state = random_state * 32'd1103515245 + 32'd12345;
    return random_state[23:16];
  endfunction

  function automatic void push_bytes(int s, logic [7:0] bytes [$]);
    for (int i = 0; i < bytes.size(); i += 2)
      pairs[s].push_back({1'b0, bytes[i], 1'b0, i + 1 < bytes.size() ? bytes[i + 1] : 8'h00});
  endfunction

  function automatic void push_line(int s);
    logic [7:0] pixels [$];
    logic [7:0] msa [$];
    logic [23:0] mvid = 24'h012345 + 24'(s);
    logic [23:0] nvid = 24'h080000;
    pairs[s].push_back({1'b1, SYM_BE, 1'b1, SYM_BE});
    repeat (48)
      pixels.push_back(random_byte());
    push_bytes(s, pixels);
    pairs[s].push_back({1'b1, SYM_BS, 1'b1, SYM_BS});
    push_bytes(s, '{8'h00, mvid[7:0]});
    pairs[s].push_back({1'b1, SYM_SS, 1'b1, SYM_SS});
    msa = '{8'h01, mvid[23:16], mvid[15:8], mvid[7:0], nvid[23:16], nvid[15:8], nvid[7:0],
            8'h00, 8'h20, 8'h00, 8'h10, 8'h20, 8'h00, 8'h00};
    push_bytes(s, msa);
    pairs[s].push_back({1'b1, SYM_SE, 1'b1, SYM_SE});
    push_bytes(s, '{random_byte(), random_byte(), random_byte(), random_byte()});
  endfunction

  function automatic logic [17:0] next_pair(int s);
    if (pairs[s].size() == 0)
      push_line(s);
    return pairs[s].pop_front();
  endfunction

  // LINK WORDS
  // Slot 0 is the header, and slots 1 to 63 go to the streams in turn. MTPs 4 to 7 of every eight carry
  // SF, so an ACT switch is made at the end of each such group.
  int link_word;

  function automatic int slot_stream(int slot);
    return slot == 0 ? 0 : (slot - 1) % STREAMS + 1;
  endfunction

  function automatic void drive_word();
    int word = link_word % MTP_WORDS;
    int mtp = link_word / MTP_WORDS;
    for (int i = 0; i < 4; i++) begin
      int slot = 4 * word + i;
      logic [17:0] pair;
      if (slot == 0)
        pair = (mtp % 8) >= 4 ? {1'b1, SYM_SF, 1'b1, SYM_SF} : {1'b1, SYM_SR, 1'b1, SYM_SR};
      else
        pair = next_pair(slot_stream(slot) - 1);
      {phy_k[i], phy_data[8 * i +: 8], phy_k[4 + i], phy_data[32 + 8 * i +: 8]} = pair;
    end
    link_word++;
  endfunction

  always @(negedge link_clk)
    drive_word();

  // AXI WRITES on the falling edge of cfg_clk_out
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge cfg_clk_out);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1;
    axi_wvalid = 1;
    axi_bready = 1;
    do @(posedge cfg_clk_out); while (!(axi_awready && axi_wready));
    @(negedge cfg_clk_out);
    axi_awvalid = 0;
    axi_wvalid = 0;
    while (!axi_bvalid) @(negedge cfg_clk_out);
    @(negedge cfg_clk_out);
    axi_bready = 0;
  endtask

  task automatic configure();
    for (int w = 0; w < 8; w++) begin
      logic [31:0] value = '0;
      for (int j = 0; j < 8; j++)
        value[4 * j +: 3] = 3'(slot_stream(8 * w + j));
      reg_write(REG_PENDING + 12'(4 * w), value);
    end
    reg_write(REG_STREAM_ENABLE, 32'hF);
    reg_write(REG_TABLE_CMD, 32'h1);
  endtask

  // EDGE MONITOR
  // Every signal below leaves a register that a link reset clears and enters one that the link reset
  // leaves running. Each may change only in a time step with a rising edge of the core root clock.
  localparam int WATCHED = 19;

  string watch_name [WATCHED] = '{
    "in_pop", "in_valid", "in_pending", "in_aligned", "rot_valid", "rot_switch", "switch_now", "locked",
    "st_valid", "st_mask", "st_resync", "st_far_valid", "st_far_mask", "st_far_resync",
    "need_front", "need_stream", "need_recovery", "write_gray_core", "read_gray"};
  int  changes [WATCHED];
  int  misses [WATCHED];
  bit  watching;
  realtime root_edge = -1.0;

  always @(posedge dut.u_clocks.clk_core_root)
    root_edge = $realtime;

  function automatic void seen(int index);
    if (!watching)
      return;
    changes[index]++;
    if ($realtime != root_edge) begin
      misses[index]++;
      errors++;
      if (errors <= 30)
        $error("%s changed at %.3f ns, %.3f ns after the last core edge", watch_name[index], $realtime,
               $realtime - root_edge);
    end
  endfunction

  always @(dut.u_ingress.in_pop)               seen(0);
  always @(dut.u_ingress.in_valid)             seen(1);
  always @(dut.u_ingress.in_pending)           seen(2);
  always @(dut.u_ingress.in_aligned)           seen(3);
  always @(dut.u_framer.rot_valid)             seen(4);
  always @(dut.u_framer.rot_switch)            seen(5);
  always @(dut.u_framer.switch_now)            seen(6);
  always @(dut.u_framer.locked)                seen(7);
  always @(dut.u_framer.st_valid)              seen(8);
  always @(dut.u_framer.st_mask)               seen(9);
  always @(dut.u_framer.st_resync)             seen(10);
  always @(dut.u_framer.st_far_valid)          seen(11);
  always @(dut.u_framer.st_far_mask)           seen(12);
  always @(dut.u_framer.st_far_resync)         seen(13);
  always @(dut.need_front)                     seen(14);
  always @(dut.need_stream)                    seen(15);
  always @(dut.need_recovery)                  seen(16);
  always @(dut.u_ingress.write_gray_core)      seen(17);
  always @(dut.u_ingress.read_gray)            seen(18);

  task automatic relock(string what);
    realtime start = $realtime;
    while (dut.locked !== 1'b1 && $realtime - start < RELOCK_NS)
      @(posedge core_clk);
    if (dut.locked !== 1'b1) begin
      $error("no relock %.0f ns after the link reset %s", RELOCK_NS, what);
      errors++;
    end
  endtask

  // MAIN
  initial begin
    errors = 0;
    watching = 0;
    link_word = 0;
    scan_clk = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    phy_data = '0;
    phy_k = '0;
    container_ready = 1;
    axi_awaddr = 0;
    axi_awvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_wvalid = 0;
    axi_bready = 0;
    axi_araddr = 0;
    axi_arvalid = 0;
    axi_rready = 0;
    link_rst_n = 0;
    core_rst_n = 0;
    cfg_rst_n = 0;
    #500;
    cfg_rst_n = 1;
    #5;
    core_rst_n = 1;
    #5;
    link_rst_n = 1;

    configure();
    #4000;
    if (dut.locked !== 1'b1 || dut.msa_valid !== 4'hF || dut.steering_held !== 1'b0) begin
      $error("traffic not running: locked %b, msa_valid %b, steering held %b", dut.locked, dut.msa_valid,
             dut.steering_held);
      errors++;
    end
    $display("traffic running at %.1f ns: locked, all four MSAs taken", $realtime);

    // LINK RESETS at every phase of the core clock
    watching = 1;
    for (int phase = 0; phase < PHASES; phase++) begin
      @(posedge core_clk);
      #((phase + 0.5) * 2.0 * core_period / PHASES);
      link_rst_n = 0;
      #(HOLD_NS);
      link_rst_n = 1;
      relock($sformatf("of phase %0d", phase));
      #(1000.0 + 37.0 * phase);
    end

    // LINK RESETS in the cycle that loads the active table
    for (int phase = 0; phase < SWITCH_PHASES; phase++) begin
      @(posedge dut.u_framer.rot_switch);
      #((phase + 0.5) * core_period / SWITCH_PHASES);
      link_rst_n = 0;
      #(HOLD_NS);
      link_rst_n = 1;
      relock($sformatf("at switch phase %0d", phase));
    end
    watching = 0;

    for (int i = 0; i < WATCHED; i++) begin
      $display("RESET CHECK %s: %0d changes, %0d off the core edge", watch_name[i], changes[i], misses[i]);
      if (changes[i] == 0) begin
        $error("%s never changed, so the run did not exercise it", watch_name[i]);
        errors++;
      end
    end
    if (errors == 0)
      $display("RESET PASS");
    else
      $display("RESET FAIL: %0d errors", errors);
    $finish;
  end

endmodule
