`timescale 1ns/1ps

module mstb_msa_tb;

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
  localparam int STREAMS      = 4;
  localparam int MTP_WORDS    = 16;
  localparam int MTP_SLOTS    = 64;
  localparam int MAX_WORDS    = 16384;
  localparam int MAX_PAIRS    = 32768;
  localparam int MAX_MSAS     = 128;
  localparam int TAKE_WORDS   = 32;    // an MSA's way from the link pins into its registers
  localparam int SETTLE_WORDS = 96;    // the same plus the divider that forms 4 x Mvid / Nvid
  localparam int STAMP_LAG    = 16;    // a link word's way from the pins into the pixel count
  localparam real RESET_NS    = 600.0;

  localparam logic [7:0] SYM_SR   = 8'h1C;
  localparam logic [7:0] SYM_SF   = 8'h7C;
  localparam logic [7:0] SYM_BS   = 8'hBC;
  localparam logic [7:0] SYM_BE   = 8'hFB;
  localparam logic [7:0] SYM_SS   = 8'h5C;
  localparam logic [7:0] SYM_SE   = 8'hFD;
  localparam logic [7:0] SYM_FS   = 8'hFE;
  localparam logic [7:0] SYM_FE   = 8'hF7;
  localparam logic [7:0] SYM_IDLE = 8'h3C;

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_STREAM_ENABLE = 12'h008;
  localparam logic [11:0] REG_STATUS        = 12'h010;
  localparam logic [11:0] REG_EVENTS        = 12'h014;
  localparam logic [11:0] REG_SWITCH_COUNT  = 12'h018;
  localparam logic [11:0] REG_STREAM_FORMAT = 12'h020;
  localparam logic [11:0] REG_MVID          = 12'h040;
  localparam logic [11:0] REG_NVID          = 12'h050;
  localparam logic [11:0] REG_SIZE          = 12'h060;
  localparam logic [11:0] REG_CONTAINERS    = 12'h070;
  localparam logic [11:0] REG_PENDING       = 12'h100;
  localparam logic [11:0] REG_ACTIVE        = 12'h200;

  localparam logic [1:0] OKAY = 2'b00;

  // MTP plan entries: a kind, optionally with the SF header and a table switch after the MTP
  localparam int MTP_DATA   = 0;       // stream slots from the sources
  localparam int MTP_FILL   = 1;       // zero data in every slot
  localparam int MTP_IDLE   = 2;       // K28.1 in every symbol, no header
  localparam int MTP_SF     = 4;
  localparam int MTP_SWITCH = 8;

  // RUN SETTINGS
  string test_name;
  real   core_period = 13.3333;
  real   link_period = 14.8148;
  real   link_phase;
  int    errors;
  string first_error;
  int unsigned rng_state;

  // REPORTING
  function automatic void step(string what);
    $display("[%t] %s", $realtime, what);
  endfunction

  function automatic void fail(string what);
    errors++;
    if (errors <= 40)
      $display("[%t] CHECK FAIL %s", $realtime, what);
    if (first_error == "")
      first_error = what;
  endfunction

  function automatic int unsigned random_value();
    rng_state = rng_state * 32'd1103515245 + 32'd12345;
    return rng_state >> 7;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_value() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // CLOCKS
  initial begin
    core_clk = 0;
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    link_clk = 0;
    #1;
    #(link_phase);
    forever #(link_period / 2.0) link_clk = ~link_clk;
  end

  // SLOT TABLES
  int link_table [MTP_SLOTS];     // the table that steers the MTPs now being sent
  int next_table [MTP_SLOTS];     // copied at the next MTP_SWITCH
  int table_a [MTP_SLOTS];
  int table_b [MTP_SLOTS];

  function automatic void make_tables();
    for (int slot = 0; slot < MTP_SLOTS; slot++) begin
      table_a[slot] = slot == 0 ? 0 : (slot - 1) % STREAMS + 1;
      if (slot == 0)
        table_b[slot] = 0;
      else if (slot < 4)
        table_b[slot] = 1;
      else if (slot < 6)
        table_b[slot] = 2;
      else if (slot < 8)
        table_b[slot] = 3;
      else
        table_b[slot] = 4;       // stream 3 owns words 2 to 15, eight symbols a word
    end
  endfunction

  function automatic logic [31:0] table_word(int table_entries [MTP_SLOTS], int w);
    logic [31:0] value = 0;
    for (int j = 0; j < 8; j++)
      value[4 * j +: 3] = 3'(table_entries[8 * w + j]);
    return value;
  endfunction

  // STREAM SOURCES
  // A pair is one slot of a stream: [19] the SE of a full MSA, [18] a line start with BE on lane 0
  // alone, [17] lane 0 control, [16:9] lane 0 byte, [8] lane 1 control, [7:0] lane 1 byte.
  logic [19:0] pairs [STREAMS][$];
  int pushed [STREAMS];
  int popped [STREAMS];
  int pair_word [STREAMS][MAX_PAIRS];    // link word that carried each pair
  bit pairs_full;

  int  line_min [STREAMS];
  int  line_max [STREAMS];
  int  odd_percent [STREAMS];
  int  stuffing_percent [STREAMS];
  int  frame_lines [STREAMS];
  bit  whole_words [STREAMS];            // the stream's slots fill whole link words
  int  align_base [STREAMS];             // pairs popped at the last table switch
  int  layout [STREAMS];                 // MSA layouts sent on whole words
  bit  finishing [STREAMS];
  bit  opened [STREAMS];
  int  lines [STREAMS];
  int  line_in_frame [STREAMS];
  bit  vertical_blank [STREAMS];         // VB-ID flag of the blanking now being sent
  bit  size_now [STREAMS];               // pixel size of the next line
  logic [1:0] stream_format [STREAMS];

  // MSAs
  logic [23:0] msa_mvid [STREAMS][MAX_MSAS];
  logic [23:0] msa_nvid [STREAMS][MAX_MSAS];
  logic [31:0] msa_size [STREAMS][MAX_MSAS];
  logic [7:0]  msa_misc0 [STREAMS][MAX_MSAS];
  int msa_length [STREAMS][MAX_MSAS];
  int msa_word [STREAMS][MAX_MSAS];      // link word of its SE
  bit msa_seen [STREAMS][MAX_MSAS][3];   // read back in MVID, NVID and SIZE
  int msa_made [STREAMS];
  int msa_sent [STREAMS];
  int decoys [STREAMS];
  int odd_full_starts [STREAMS];
  int seven_byte_tails [STREAMS];

  // EXPECTED FIFO WORDS
  typedef struct packed {
    logic [63:0] payload;
    logic [3:0]  count;
    logic        line_start;
    logic        line_end;
    logic        resync;
    logic        frame;
    logic        frame_known;
    logic        size;
    logic [31:0] done_pair;
    logic [15:0] line;
  } word_t;

  word_t expected [STREAMS][$];

  function automatic void push(int s, bit k0, logic [7:0] b0, bit k1, logic [7:0] b1, bit odd = 0,
                               bit msa_end = 0);
    pairs[s].push_back({msa_end, odd, k0, b0, k1, b1});
    pushed[s]++;
  endfunction

  function automatic void push_data(int s, logic [7:0] a, logic [7:0] b);
    push(s, 0, a, 0, b);
  endfunction

  function automatic void push_control(int s, logic [7:0] code);
    push(s, 1, code, 1, code);
  endfunction

  function automatic void push_fill(int s, int count);
    for (int i = 0; i < count; i++)
      push_data(s, 8'(random_value()), 8'(random_value()));
  endfunction

  // With odd_start the type byte shares SS's slot on lane 1. A packet that leaves lane 0 with the
  // last byte ends with SE on lane 1, unless pad adds a random byte.
  function automatic void push_packet(int s, logic [7:0] bytes [$], bit odd_start, bit pad, bit msa_end);
    int n = bytes.size();
    int i = 0;
    if (odd_start) begin
      push(s, 1, SYM_SS, 0, bytes[0]);
      i = 1;
    end else
      push_control(s, SYM_SS);
    for (; i + 1 < n; i += 2)
      push_data(s, bytes[i], bytes[i + 1]);
    if (i < n && !pad) begin
      push(s, 0, bytes[i], 1, SYM_SE, 0, msa_end);
      return;
    end
    if (i < n)
      push_data(s, bytes[i], 8'(random_value()));
    push(s, 1, SYM_SE, 1, SYM_SE, 0, msa_end);
  endfunction

  // pads blanking until the next pair falls on the given slot of a whole word
  function automatic void push_to_slot(int s, int slot);
    while ((pushed[s] - align_base[s]) % 4 != slot)
      push_fill(s, 1);
  endfunction

  function automatic logic [7:0] other_byte(logic [7:0] previous, int low, int high);
    logic [7:0] value = 8'(random_range(low, high));
    if (value == previous)
      value = value == 8'(high) ? 8'(low) : value + 8'd1;
    return value;
  endfunction

  function automatic void secondary_packet(int s);
    logic [7:0] bytes [$];
    int length = random_range(1, 20);
    bytes.push_back(8'(random_range(2, 255)));
    for (int i = 1; i < length; i++)
      bytes.push_back(8'(random_value()));
    push_packet(s, bytes, chance(30), chance(50), 0);
  endfunction

  // type 0x01 cut short by SE before the eleven bytes that follow an MSA's type, so it changes nothing
  function automatic void short_msa(int s);
    logic [7:0] bytes [$];
    int length = random_range(1, 11);
    bytes.push_back(8'h01);
    for (int i = 1; i < length; i++)
      bytes.push_back(8'(random_value()));
    push_packet(s, bytes, chance(30), 0, 0);
    decoys[s]++;
  endfunction

  // Every byte of Mvid, Nvid, hactive, vactive and MISC0 differs from the stream's previous MSA.
  function automatic void full_msa(int s);
    int k = msa_made[s];
    logic [23:0] mvid;
    logic [23:0] nvid;
    logic [15:0] hactive;
    logic [15:0] vactive;
    logic [7:0]  misc0;
    logic [23:0] old_mvid = k > 0 ? msa_mvid[s][k - 1] : 24'h0;
    logic [23:0] old_nvid = k > 0 ? msa_nvid[s][k - 1] : 24'h0;
    logic [31:0] old_size = k > 0 ? msa_size[s][k - 1] : 32'h0;
    logic [7:0]  old_misc0 = k > 0 ? msa_misc0[s][k - 1] : 8'h0;
    logic [7:0]  bytes [$];
    int depth;
    if (k >= MAX_MSAS) begin
      fail($sformatf("stream %0d: more than %0d MSAs", s, MAX_MSAS));
      return;
    end

    // Mvid below a quarter of Nvid keeps the pixel count under two pixels a link word
    mvid = {other_byte(old_mvid[23:16], 8'h01, 8'h3F), other_byte(old_mvid[15:8], 0, 255),
            other_byte(old_mvid[7:0], 0, 255)};
    nvid = {other_byte(old_nvid[23:16], 8'h80, 8'hFF), other_byte(old_nvid[15:8], 0, 255),
            other_byte(old_nvid[7:0], 0, 255)};
    hactive = {other_byte(old_size[15:8], 0, 255), other_byte(old_size[7:0], 0, 255)};
    vactive = {other_byte(old_size[31:24], 0, 255), other_byte(old_size[23:16], 0, 255)};
    depth = random_range(0, 6);
    if ((k + s) % 2 == 1)
      depth = 2;                 // 30 bpp every other frame
    else if (depth >= 2)
      depth++;
    misc0 = {3'(depth), 5'(other_byte({3'b0, old_misc0[4:0]}, 0, 31))};

    msa_mvid[s][k] = mvid;
    msa_nvid[s][k] = nvid;
    msa_size[s][k] = {vactive, hactive};
    msa_misc0[s][k] = misc0;
    bytes = '{8'h01, mvid[23:16], mvid[15:8], mvid[7:0], nvid[23:16], nvid[15:8], nvid[7:0],
              hactive[15:8], hactive[7:0], vactive[15:8], vactive[7:0], misc0};

    // On whole words the layouts cycle, so that each MSA byte meets every symbol position of the
    // word: SS on slots 0 to 3, the type byte on lane 0 or 1, 12 to 16 bytes, SE padded or not.
    if (whole_words[s]) begin
      int v = layout[s]++;
      bit odd_start = (v / 4) % 2 == 1;
      int extra = (v / 8) % 5;
      bit pad = (v / 40) % 2 == 1;
      repeat (extra)
        bytes.push_back(8'(random_value()));
      push_to_slot(s, v % 4);
      msa_length[s][k] = bytes.size() + ((bytes.size() + odd_start) % 2 == 1 && pad ? 1 : 0);
      push_packet(s, bytes, odd_start, pad, 1);
    end else begin
      bit odd_start = chance(30);
      bit pad = chance(50);
      repeat (random_range(0, 6))
        bytes.push_back(8'(random_value()));
      msa_length[s][k] = bytes.size() + ((bytes.size() + odd_start) % 2 == 1 && pad ? 1 : 0);
      push_packet(s, bytes, odd_start, pad, 1);
    end
    msa_made[s]++;
    if (stream_format[s] == 2'd0 || stream_format[s] == 2'd3)
      size_now[s] = misc0[7:5] == 3'b010;
  endfunction

  function automatic void msa_blanking(int s);
    if (chance(40))
      secondary_packet(s);
    if (chance(50))
      short_msa(s);
    full_msa(s);
    if (chance(30))
      secondary_packet(s);
    if (chance(20))
      short_msa(s);
  endfunction

  function automatic void blanking(int s, bit frame_end);
    logic [7:0] vbid = {2'b00, 5'(random_value()), frame_end};
    logic [7:0] maud = 8'(random_value());
    logic [7:0] mvid_low = msa_made[s] > 0 ? msa_mvid[s][msa_made[s] - 1][7:0] : 8'h00;
    push_data(s, vbid, vbid);
    push_data(s, mvid_low, mvid_low);
    push_data(s, maud, maud);
    vertical_blank[s] = frame_end;
    if (frame_end)
      msa_blanking(s);
    else if (chance(30))
      secondary_packet(s);
    push_fill(s, random_range(0, 3));
  endfunction

  function automatic void make_line(int s);
    int length = random_range(line_min[s], line_max[s]);
    bit odd = chance(odd_percent[s]);
    logic [7:0] bytes [$];
    int byte_pair [$];
    int index = 0;
    int bs_pair;
    int words;

    for (int i = 0; i < length; i++)
      bytes.push_back(i == 0 ? {2'(s), 6'(lines[s])} : 8'(random_value()));
    if (odd && whole_words[s])
      push_to_slot(s, 0);

    // BE on lane 0 with the first pixel byte on lane 1 starts the line at an odd symbol
    if (odd) begin
      push(s, 1, SYM_BE, 0, bytes[0], 1);
      byte_pair.push_back(pushed[s] - 1);
      index = 1;
    end else
      push_control(s, SYM_BE);
    while (index + 1 < length) begin
      // stuffing, sometimes with FS after a pixel byte on lane 0 and FE before one on lane 1
      if (chance(stuffing_percent[s])) begin
        if (chance(50)) begin
          push(s, 0, bytes[index], 1, SYM_FS);
          byte_pair.push_back(pushed[s] - 1);
          index++;
        end else
          push_control(s, SYM_FS);
        push_fill(s, random_range(0, 3));
        if (index < length - 1 && chance(50)) begin
          push(s, 1, SYM_FE, 0, bytes[index]);
          byte_pair.push_back(pushed[s] - 1);
          index++;
        end else
          push_control(s, SYM_FE);
        continue;
      end
      push_data(s, bytes[index], bytes[index + 1]);
      byte_pair.push_back(pushed[s] - 1);
      byte_pair.push_back(pushed[s] - 1);
      index += 2;
    end
    if (index < length) begin
      push(s, 0, bytes[index], 1, SYM_BS);
      byte_pair.push_back(pushed[s] - 1);
    end else
      push_control(s, SYM_BS);
    bs_pair = pushed[s] - 1;

    words = (length + 7) / 8;
    for (int j = 0; j < words; j++) begin
      word_t e;
      int count = j == words - 1 ? length - 8 * j : 8;
      e.payload = 0;
      for (int b = 0; b < count; b++)
        e.payload[8 * b +: 8] = bytes[8 * j + b];
      e.count = 4'(count);
      e.line_start = j == 0;
      e.line_end = j == words - 1;
      e.resync = j == 0 && lines[s] == 0;
      e.frame = j == 0 && vertical_blank[s];
      e.frame_known = lines[s] > 0;
      e.size = size_now[s];
      e.done_pair = j == words - 1 ? bs_pair : byte_pair[8 * j + 7];
      e.line = 16'(lines[s]);
      expected[s].push_back(e);
    end
    if (length % 8 == 7)
      seven_byte_tails[s]++;
    lines[s]++;
  endfunction

  function automatic void refill(int s);
    bit frame_end;
    if (finishing[s])
      return;
    if (!opened[s]) begin
      opened[s] = 1;
      push_fill(s, 3);
      msa_blanking(s);
      push_fill(s, random_range(0, 3));
      return;
    end
    make_line(s);
    line_in_frame[s]++;
    frame_end = line_in_frame[s] >= frame_lines[s];
    if (frame_end)
      line_in_frame[s] = 0;
    blanking(s, frame_end);
  endfunction

  function automatic bit source_done(int s);
    return finishing[s] && pairs[s].size() == 0;
  endfunction

  // LINK DRIVER
  bit link_go;
  int next_word;                  // link words driven so far
  int mtp_plan [$];
  int mtp_default;
  int mtp_command;
  int mtp_word;
  int mtps_done;
  int plan_taken;
  int plan_start_word;            // first word of the plan entry taken last
  int switches_sent;
  int switch_word;
  real count_low [STREAMS];       // pixel count bounds, at the slower and the faster of the rates in play
  real count_high [STREAMS];
  real low_history [STREAMS][MAX_WORDS];
  bit words_full;

  function automatic logic [17:0] pop_pair(int s, bit word_start, bit whole_word);
    logic [19:0] pair;
    if (pairs[s].size() == 0)
      refill(s);
    if (pairs[s].size() == 0)
      return 18'h0;
    pair = pairs[s].pop_front();
    if (popped[s] < MAX_PAIRS)
      pair_word[s][popped[s]] = next_word;
    else
      pairs_full = 1;
    popped[s]++;
    if (pair[19]) begin
      msa_word[s][msa_sent[s]] = next_word;
      msa_sent[s]++;
    end
    if (pair[18] && word_start && whole_word)
      odd_full_starts[s]++;
    return pair[17:0];
  endfunction

  function automatic real msa_rate(int s, int k);
    return k < 0 ? 0.0 : 4.0 * real'(msa_mvid[s][k]) / real'(msa_nvid[s][k]);
  endfunction

  // Every MSA whose SE left the pins within SETTLE_WORDS may or may not be in use yet.
  function automatic void count_word();
    for (int s = 0; s < STREAMS; s++) begin
      int k = msa_sent[s] - 1;
      real slow = msa_rate(s, k);
      real fast = slow;
      while (k >= 0 && next_word - msa_word[s][k] < SETTLE_WORDS) begin
        k--;
        slow = msa_rate(s, k) < slow ? msa_rate(s, k) : slow;
        fast = msa_rate(s, k) > fast ? msa_rate(s, k) : fast;
      end
      count_low[s] += slow;
      count_high[s] += fast;
      if (next_word < MAX_WORDS)
        low_history[s][next_word] = count_low[s];
      else
        words_full = 1;
    end
  endfunction

  function automatic void drive_word();
    logic [63:0] data = {8{SYM_IDLE}};
    logic [7:0] control = 8'hFF;
    if (link_go) begin
      if (mtp_word == 0) begin
        if (mtp_plan.size() > 0) begin
          mtp_command = mtp_plan.pop_front();
          plan_taken++;
          plan_start_word = next_word;
        end else
          mtp_command = mtp_default;
      end
      if ((mtp_command & 3) != MTP_IDLE) begin
        for (int i = 0; i < 4; i++) begin
          int slot = 4 * mtp_word + i;
          int first = 4 * mtp_word;
          logic [7:0] header = (mtp_command & MTP_SF) != 0 ? SYM_SF : SYM_SR;
          logic [17:0] pair = 18'h0;
          if (slot == 0)
            pair = {1'b1, header, 1'b1, header};
          else if ((mtp_command & 3) == MTP_DATA && link_table[slot] >= 1 && link_table[slot] <= STREAMS) begin
            bit whole = link_table[first] == link_table[slot] && link_table[first + 1] == link_table[slot] &&
                        link_table[first + 2] == link_table[slot] && link_table[first + 3] == link_table[slot];
            pair = pop_pair(link_table[slot] - 1, i == 0, whole);
          end
          {control[i], data[8 * i +: 8], control[4 + i], data[32 + 8 * i +: 8]} = pair;
        end
      end
      mtp_word++;
      if (mtp_word == MTP_WORDS) begin
        mtp_word = 0;
        mtps_done++;
        if ((mtp_command & MTP_SWITCH) != 0) begin
          link_table = next_table;
          switches_sent++;
          switch_word = next_word;
          for (int s = 0; s < STREAMS; s++)
            align_base[s] = popped[s];
        end
      end
      count_word();
      next_word++;
    end
    phy_data = data;
    phy_k = control;
  endfunction

  always @(negedge link_clk)
    drive_word();

  task automatic wait_word(int index);
    while (next_word < index)
      @(negedge link_clk);
  endtask

  task automatic wait_mtps(int count);
    int target = mtps_done + count;
    while (mtps_done < target)
      @(negedge link_clk);
  endtask

  task automatic wait_plan();
    while (mtp_plan.size() > 0 || mtp_word != 0)
      @(negedge link_clk);
  endtask

  task automatic queue_act(int kind);
    for (int i = 0; i < 3; i++)
      mtp_plan.push_back(kind | MTP_SF);
    mtp_plan.push_back(kind | MTP_SF | MTP_SWITCH);
  endtask

  // CONTAINER PORT
  // Inputs change after the falling core_clk edge and outputs are sampled 1 ns later, so the next
  // rising edge takes exactly what the sample saw.
  logic [127:0] held_data;
  logic held_valid;
  logic held_ready;
  int stall_left;
  int taken [STREAMS];
  int containers_seen;
  longint unsigned last_stamp [STREAMS];
  real stamp_low_margin;
  real stamp_high_margin;

  function automatic logic [15:0] crc16(logic [111:0] value);
    logic [15:0] crc = 16'hFFFF;
    for (int i = 111; i >= 0; i--) begin
      logic feedback = crc[15] ^ value[i];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  function automatic string describe(logic [127:0] c);
    return $sformatf("stream %0d count %0d start %0d end %0d resync %0d frame %0d size %0d ts %0d payload %016h",
                     c[98:96], c[102:99], c[103], c[104], c[105], c[106], c[107], c[95:64], c[63:0]);
  endfunction

  function automatic void check_stamp(int s, logic [127:0] c, word_t e);
    real stamp = real'(c[95:64]);
    real slack = 4.0 + real'(msa_sent[s]);
    int done;
    if (c[95:64] < last_stamp[s])
      fail($sformatf("stream %0d timestamp %0d went back from %0d", s, c[95:64], last_stamp[s]));
    last_stamp[s] = c[95:64];
    if (stamp > count_high[s] + slack)
      fail($sformatf("stream %0d timestamp %0d above %.1f", s, c[95:64], count_high[s] + slack));
    else if (count_high[s] + slack - stamp < stamp_high_margin)
      stamp_high_margin = count_high[s] + slack - stamp;
    if (e.done_pair >= MAX_PAIRS)
      return;
    done = pair_word[s][e.done_pair] - STAMP_LAG;
    if (done < 0 || done >= MAX_WORDS)
      return;
    if (stamp < low_history[s][done] - slack)
      fail($sformatf("stream %0d timestamp %0d below %.1f (line %0d)", s, c[95:64], low_history[s][done] - slack,
                     e.line));
    else if (stamp - low_history[s][done] + slack < stamp_low_margin)
      stamp_low_margin = stamp - low_history[s][done] + slack;
  endfunction

  function automatic void take_container(logic [127:0] c);
    int s = int'(c[98:96]);
    int count = int'(c[102:99]);
    word_t e;
    containers_seen++;
    if (crc16(c[111:0]) !== c[127:112])
      fail($sformatf("CRC %04h, expected %04h: %s", c[127:112], crc16(c[111:0]), describe(c)));
    if (c[111:108] !== 4'b0)
      fail($sformatf("bits [111:108] not zero: %s", describe(c)));
    if (count < 1 || count > 8)
      fail($sformatf("valid-byte count %0d: %s", count, describe(c)));
    if (s >= STREAMS) begin
      fail($sformatf("stream ID out of range: %s", describe(c)));
      return;
    end
    taken[s]++;
    if (expected[s].size() == 0) begin
      fail($sformatf("container without an expected word: %s", describe(c)));
      return;
    end
    e = expected[s].pop_front();
    if (c[63:0] !== e.payload || c[102:99] !== e.count || c[103] !== e.line_start || c[104] !== e.line_end ||
        c[105] !== e.resync)
      fail($sformatf("stream %0d line %0d: %s, expected count %0d start %0d end %0d resync %0d payload %016h",
                     s, e.line, describe(c), e.count, e.line_start, e.line_end, e.resync, e.payload));
    else if (e.frame_known && c[106] !== e.frame)
      fail($sformatf("stream %0d line %0d: frame start %0d, expected %0d", s, e.line, c[106], e.frame));
    else if (c[107] !== e.size)
      fail($sformatf("stream %0d line %0d: pixel size %0d, expected %0d from the MSA before the line",
                     s, e.line, c[107], e.size));
    check_stamp(s, c, e);
  endfunction

  initial begin
    container_ready = 0;
    held_valid = 0;
    held_ready = 0;
    held_data = 0;
    forever begin
      @(negedge core_clk);
      if (held_valid && held_ready && core_rst_n)
        take_container(held_data);
      if ($realtime > 100.0 && !core_rst_n && container_valid)
        fail("container_valid high during a core reset");

      // short random stalls
      if (stall_left > 0) begin
        stall_left--;
        container_ready = 0;
      end else if (chance(3)) begin
        stall_left = random_range(0, 2);
        container_ready = 0;
      end else
        container_ready = 1;

      #1;
      if (held_valid && !held_ready && core_rst_n && (!container_valid || container_data !== held_data))
        fail($sformatf("container changed before it was taken: %s", describe(held_data)));
      held_valid = container_valid === 1'b1;
      held_data = container_data;
      held_ready = container_ready;
    end
  end

  // AXI MASTER
  bit axi_busy;
  int axi_waiting;

  // background reads let every waiting transfer go first
  task automatic axi_lock(bit background);
    if (!background)
      axi_waiting++;
    while (axi_busy || (background && axi_waiting > 0))
      @(posedge core_clk);
    if (!background)
      axi_waiting--;
    axi_busy = 1;
  endtask

  // falling edge of cfg_clk_out, or 40 core cycles while it is stopped
  task automatic cfg_edge();
    logic level = cfg_clk_out;
    for (int wakes = 0; wakes < 160; wakes++) begin
      @(cfg_clk_out or core_clk);
      if (level === 1'b1 && cfg_clk_out === 1'b0)
        return;
      level = cfg_clk_out;
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    bit done = 0;
    axi_lock(0);
    cfg_edge();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1;
    axi_wvalid = 1;
    axi_bready = 1;
    for (int cycle = 0; cycle < 100 && !done; cycle++) begin
      #1;
      done = axi_awready === 1'b1 && axi_wready === 1'b1;
      cfg_edge();
    end
    axi_awvalid = 0;
    axi_wvalid = 0;
    if (!done)
      fail($sformatf("write to %03h not accepted", address));
    else begin
      done = 0;
      for (int cycle = 0; cycle < 100 && !done; cycle++) begin
        #1;
        done = axi_bvalid === 1'b1;
        if (done && axi_bresp !== OKAY)
          fail($sformatf("write %03h = %08h answered %0d", address, data, axi_bresp));
        cfg_edge();
      end
      if (!done)
        fail($sformatf("write to %03h got no response", address));
    end
    axi_bready = 0;
    axi_busy = 0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input bit background = 0);
    bit done = 0;
    axi_lock(background);
    cfg_edge();
    axi_araddr = address;
    axi_arvalid = 1;
    axi_rready = 1;
    data = 'x;
    for (int cycle = 0; cycle < 100 && !done; cycle++) begin
      #1;
      done = axi_arready === 1'b1;
      cfg_edge();
    end
    axi_arvalid = 0;
    if (!done)
      fail($sformatf("read of %03h not accepted", address));
    else begin
      done = 0;
      for (int cycle = 0; cycle < 100 && !done; cycle++) begin
        #1;
        done = axi_rvalid === 1'b1;
        if (done) begin
          data = axi_rdata;
          if (axi_rresp !== OKAY)
            fail($sformatf("read of %03h answered %0d", address, axi_rresp));
        end
        cfg_edge();
      end
      if (!done)
        fail($sformatf("read of %03h got no response", address));
    end
    axi_rready = 0;
    axi_busy = 0;
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, value,
                     mask));
  endtask

  task automatic write_table(int table_entries [MTP_SLOTS]);
    for (int w = 0; w < 8; w++)
      reg_write(REG_PENDING + 12'(4 * w), table_word(table_entries, w));
  endtask

  task automatic check_active_table(int table_entries [MTP_SLOTS], string what);
    for (int w = 0; w < 8; w++)
      expect_reg(REG_ACTIVE + 12'(4 * w), table_word(table_entries, w), '1, what);
  endtask

  // MSA REGISTERS
  // A read may return MSA k when k's SE was sent before the read ended and k + 1 had not surely
  // been taken when it began. Consecutive MSAs differ in every byte, so a mix of two, or a value
  // from a short MSA or another packet, matches none.
  int register_reads;
  bit watching;
  bit watch_done;

  function automatic logic [31:0] msa_field(int s, int k, int field);
    if (k < 0)
      return 32'h0;
    case (field)
      0: return {8'h00, msa_mvid[s][k]};
      1: return {8'h00, msa_nvid[s][k]};
      default: return msa_size[s][k];
    endcase
  endfunction

  function automatic bit msa_possible(int s, int k, int begin_word);
    if (k >= msa_sent[s])
      return 0;
    if (k + 1 < msa_sent[s] && msa_word[s][k + 1] + TAKE_WORDS <= begin_word)
      return 0;
    return 1;
  endfunction

  task automatic read_msa_field(int s, int field);
    logic [11:0] base [3] = '{REG_MVID, REG_NVID, REG_SIZE};
    string names [3] = '{"MVID", "NVID", "SIZE"};
    logic [31:0] value;
    int begin_word = next_word;
    bit matched = 0;
    reg_read(base[field] + 12'(4 * s), value, 1);
    register_reads++;
    for (int k = -1; k < msa_sent[s]; k++) begin
      if (msa_possible(s, k, begin_word) && value === msa_field(s, k, field)) begin
        matched = 1;
        if (k >= 0)
          msa_seen[s][k][field] = 1;
      end
    end
    if (!matched) begin
      int k = msa_sent[s] - 1;
      fail($sformatf("stream %0d %s reads %08h after %0d MSAs; the last two held %08h and %08h", s, names[field],
                     value, msa_sent[s], msa_field(s, k - 1, field), msa_field(s, k, field)));
    end
  endtask

  task automatic read_status();
    logic [31:0] status;
    int begin_word = next_word;
    reg_read(REG_STATUS, status, 1);
    register_reads++;
    if (status[2:0] !== 3'b011)
      fail($sformatf("STATUS %08h: aligned, locked and not held expected", status));
    for (int s = 0; s < STREAMS; s++) begin
      bit surely = msa_sent[s] > 0 && msa_word[s][0] + TAKE_WORDS <= begin_word;
      if (surely && status[8 + s] !== 1'b1)
        fail($sformatf("STATUS %08h: stream %0d has taken an MSA but reads no MSA valid", status, s));
      if (msa_sent[s] == 0 && status[8 + s] !== 1'b0)
        fail($sformatf("STATUS %08h: stream %0d reads MSA valid before any MSA", status, s));
    end
  endtask

  // With a focus stream, a round reads its three registers and one more item of the other
  // streams or STATUS, in turn.
  int watch_focus;
  int watch_extra;

  task automatic read_msa_round();
    int focus = watch_focus;
    int item;
    int other;
    if (focus < 0) begin
      for (int s = 0; s < STREAMS; s++)
        for (int field = 0; field < 3; field++)
          read_msa_field(s, field);
      read_status();
      return;
    end
    for (int field = 0; field < 3; field++)
      read_msa_field(focus, field);
    item = watch_extra % 10;
    watch_extra++;
    if (item == 9) begin
      read_status();
      return;
    end
    other = item / 3;
    if (other >= focus)
      other++;
    read_msa_field(other, item % 3);
  endtask

  task automatic watch_msa();
    while (watching)
      read_msa_round();
    watch_done = 1;
  endtask

  // RESETS
  task automatic reset_all(real length);
    link_rst_n = 0;
    core_rst_n = 0;
    cfg_rst_n = 0;
    #(length);
    cfg_rst_n = 1;
    #(core_period / 3.0);
    core_rst_n = 1;
    #(link_period / 3.0);
    link_rst_n = 1;
    repeat (6) cfg_edge();
  endtask

  task automatic configure(logic [3:0] enables);
    write_table(table_a);
    for (int s = 0; s < STREAMS; s++)
      reg_write(REG_STREAM_FORMAT + 12'(4 * s), {30'b0, stream_format[s]});
    reg_write(REG_STREAM_ENABLE, {28'b0, enables});
    next_table = table_a;
  endtask

  // Lock on filled MTPs, then an ACT that releases the steering hold of the written table.
  task automatic start_link();
    for (int i = 0; i < 8; i++)
      mtp_plan.push_back(MTP_FILL);
    queue_act(MTP_FILL);
    link_go = 1;
    while (switches_sent == 0)
      @(negedge link_clk);
    step($sformatf("table A active from link word %0d", switch_word));
  endtask

  // TESTS
  function automatic void phase_a(int s);
    line_min[s] = 200;
    line_max[s] = 320;
    frame_lines[s] = 3;
    odd_percent[s] = 30;
    stuffing_percent[s] = 2;
    whole_words[s] = 0;
  endfunction

  task automatic switch_table(int table_entries [MTP_SLOTS], string what);
    int switches = switches_sent;
    write_table(table_entries);
    next_table = table_entries;
    queue_act(MTP_DATA);
    while (switches_sent == switches)
      @(negedge link_clk);
    step($sformatf("%s active from link word %0d", what, switch_word));
  endtask

  task automatic test_frames();
    for (int s = 0; s < STREAMS; s++)
      phase_a(s);
    stream_format = '{2'd0, 2'd0, 2'd3, 2'd0};
    configure(4'hF);
    mtp_default = MTP_DATA;
    start_link();
    wait_mtps(4);
    watching = 1;
    fork
      watch_msa();
    join_none

    wait_mtps(150);

    // stream 3 on whole words: an MSA after every line, in each of the 40 layouts
    switch_table(table_b, "table B, stream 3 on whole words,");
    watch_focus = 3;
    line_min[3] = 600;
    line_max[3] = 900;
    frame_lines[3] = 1;
    odd_percent[3] = 60;
    stuffing_percent[3] = 1;
    whole_words[3] = 1;
    while (layout[3] < 40)
      wait_mtps(1);
    wait_mtps(20);
    switch_table(table_a, "table A again,");
    phase_a(3);
    wait_mtps(10);
    watch_focus = -1;
    wait_mtps(70);

    step("sources finishing");
    for (int s = 0; s < STREAMS; s++)
      finishing[s] = 1;
    for (int limit = 0; limit < 200; limit++) begin
      bit done = 1;
      for (int s = 0; s < STREAMS; s++)
        done &= source_done(s);
      if (done)
        break;
      wait_mtps(1);
    end
    for (int s = 0; s < STREAMS; s++)
      if (!source_done(s))
        fail($sformatf("stream %0d source did not finish", s));

    // drain
    for (int limit = 0; limit < 400; limit++) begin
      bit done = 1;
      for (int s = 0; s < STREAMS; s++)
        done &= expected[s].size() == 0;
      if (done)
        break;
      #(100 * core_period);
    end
    #(200 * core_period);
    watching = 0;
    while (!watch_done)
      @(posedge core_clk);
    read_msa_round();

    for (int s = 0; s < STREAMS; s++) begin
      int unseen = 0;
      int shortest = MAX_WORDS;
      if (expected[s].size() > 0)
        fail($sformatf("stream %0d: %0d expected words not sent, next of line %0d", s, expected[s].size(),
                       expected[s][0].line));
      if (msa_sent[s] != msa_made[s] || msa_sent[s] < 4)
        fail($sformatf("stream %0d: %0d MSAs made, %0d sent", s, msa_made[s], msa_sent[s]));
      for (int k = 0; k < msa_sent[s]; k++) begin
        if (!(msa_seen[s][k][0] && msa_seen[s][k][1] && msa_seen[s][k][2])) begin
          unseen++;
          fail($sformatf("stream %0d MSA %0d (link word %0d, Mvid %06h) not read back in MVID %0d NVID %0d SIZE %0d",
                         s, k, msa_word[s][k], msa_mvid[s][k], msa_seen[s][k][0], msa_seen[s][k][1],
                         msa_seen[s][k][2]));
        end
        if (k > 0 && msa_word[s][k] - msa_word[s][k - 1] < shortest)
          shortest = msa_word[s][k] - msa_word[s][k - 1];
      end
      $display("stream %0d: %0d lines, %0d MSAs read back (%0d unseen), %0d short MSAs, closest MSAs %0d link words apart",
               s, lines[s], msa_sent[s], unseen, decoys[s], shortest);
      $display("stream %0d: %0d odd line starts on a whole word's first slot, %0d lines with a 7-byte last word",
               s, odd_full_starts[s], seven_byte_tails[s]);
      $display("stream %0d: MSAs of 12 to 19 bytes: %s", s, length_counts(s));
      expect_reg(REG_CONTAINERS + 12'(4 * s), taken[s], '1, $sformatf("CONTAINERS[%0d]", s));
    end
    if (odd_full_starts[3] == 0)
      fail("stream 3 never started a line at an odd symbol on a whole word");
    if (pairs_full || words_full)
      fail("bench records full: the run is longer than MAX_PAIRS or MAX_WORDS allow");
    expect_reg(REG_SWITCH_COUNT, 3, 32'hFFFF, "SWITCH_COUNT after three ACTs");
    expect_reg(REG_EVENTS, 32'h4, 32'hF07, "EVENTS: table switched, no alignment, lock or overflow loss");
    check_active_table(table_a, "ACTIVE_TABLE at the end");
    $display("MSA registers: %0d reads", register_reads);
    $display("timestamps: %.1f pixels above the low bound and %.1f below the high bound at the closest",
             stamp_low_margin, stamp_high_margin);
  endtask

  function automatic string length_counts(int s);
    string text = "";
    for (int length = 12; length < 20; length++) begin
      int count = 0;
      for (int k = 0; k < msa_sent[s]; k++)
        count += msa_length[s][k] == length ? 1 : 0;
      text = {text, $sformatf(" %0d", count)};
    end
    return text;
  endfunction

  // An ACT is four consecutive SF MTPs. Three are sent, a reset falls before the fourth header, and
  // after relock a single SF MTP follows some SR MTPs. No switch may take place.
  task automatic act_across_reset(bit core, int headers_before, int reset_offset);
    logic [31:0] count_before;
    logic [31:0] status;
    int base;
    int third;
    string what = $sformatf("%s reset %0d words after the third SF header, %0d SR headers before the lone SF",
                            core ? "core" : "link", reset_offset, headers_before);
    reg_read(REG_SWITCH_COUNT, count_before);
    reg_write(REG_EVENTS, 32'h7);

    wait_plan();
    base = plan_taken;
    for (int i = 0; i < 3; i++)
      mtp_plan.push_back(MTP_FILL | MTP_SF);
    for (int i = 0; i < 4; i++)
      mtp_plan.push_back(MTP_IDLE);
    for (int i = 0; i < headers_before; i++)
      mtp_plan.push_back(MTP_FILL);
    mtp_plan.push_back(MTP_FILL | MTP_SF);
    for (int i = 0; i < 5; i++)
      mtp_plan.push_back(MTP_FILL);
    while (plan_taken < base + 3)
      @(negedge link_clk);
    third = plan_start_word;
    wait_word(third + reset_offset);
    #(0.37);
    if (core)
      core_rst_n = 0;
    else
      link_rst_n = 0;
    #(RESET_NS);
    core_rst_n = 1;
    link_rst_n = 1;
    wait_plan();
    wait_mtps(1);
    repeat (4) cfg_edge();

    for (int tries = 0; tries < 20; tries++) begin
      reg_read(REG_STATUS, status);
      if (status[1] === 1'b1)
        break;
    end
    if (status[1] !== 1'b1)
      fail($sformatf("%s: not locked again", what));
    expect_reg(REG_SWITCH_COUNT, count_before, 32'hFFFF, what);
    expect_reg(REG_EVENTS, 32'h0, 32'h4, what);
    step($sformatf("%s: no switch", what));
  endtask

  task automatic test_act_reset();
    int offsets [3] = '{10, 15, 19};
    for (int s = 0; s < STREAMS; s++)
      stream_format[s] = 2'd0;
    configure(4'h0);
    mtp_default = MTP_FILL;
    start_link();
    wait_mtps(4);
    expect_reg(REG_STATUS, 32'h3, 32'hF, "STATUS after the first ACT");
    expect_reg(REG_SWITCH_COUNT, 1, 32'hFFFF, "SWITCH_COUNT after the first ACT");

    for (int core = 0; core < 2; core++)
      for (int headers = 0; headers < 4; headers++)
        foreach (offsets[i])
          act_across_reset(core == 1, headers, offsets[i]);

    // a whole ACT after all this still switches
    reg_write(REG_EVENTS, 32'h7);
    write_table(table_b);
    next_table = table_b;
    wait_plan();
    queue_act(MTP_FILL);
    wait_plan();
    wait_mtps(2);
    expect_reg(REG_SWITCH_COUNT, 2, 32'hFFFF, "SWITCH_COUNT after the last ACT");
    expect_reg(REG_EVENTS, 32'h4, 32'h4, "EVENTS after the last ACT");
    check_active_table(table_b, "ACTIVE_TABLE after the last ACT");
    if (containers_seen != 0)
      fail($sformatf("%0d containers without stream data", containers_seen));
  endtask

  // WATCHDOG
  initial begin
    #(600_000);
    fail("watchdog: run did not finish in 600 us");
    finish_run();
  end

  task automatic finish_run();
    for (int s = 0; s < STREAMS; s++)
      $display("stream %0d: %0d containers", s, taken[s]);
    $display("%s: %0d containers checked, %0d link words, %0d failed checks", test_name, containers_seen, next_word,
             errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: first failed check: %s", test_name, first_error);
    $finish;
  endtask

  // STATE AT TIME ZERO
  function automatic void init_state();
    errors = 0;
    first_error = "";
    link_go = 0;
    next_word = 0;
    mtp_default = MTP_FILL;
    mtp_command = MTP_FILL;
    mtp_word = 0;
    mtps_done = 0;
    plan_taken = 0;
    plan_start_word = 0;
    switches_sent = 0;
    switch_word = 0;
    pairs_full = 0;
    words_full = 0;
    stall_left = 0;
    containers_seen = 0;
    axi_busy = 0;
    axi_waiting = 0;
    register_reads = 0;
    watching = 0;
    watch_done = 0;
    watch_focus = -1;
    watch_extra = 0;
    stamp_low_margin = 1.0e12;
    stamp_high_margin = 1.0e12;
    make_tables();
    link_table = table_a;
    next_table = table_a;
    for (int s = 0; s < STREAMS; s++) begin
      pushed[s] = 0;
      popped[s] = 0;
      line_min[s] = 200;
      line_max[s] = 320;
      odd_percent[s] = 0;
      stuffing_percent[s] = 0;
      frame_lines[s] = 3;
    whole_words[s] = 0;
    layout[s] = 0;
      align_base[s] = 0;
      finishing[s] = 0;
      opened[s] = 0;
      lines[s] = 0;
      line_in_frame[s] = 0;
      vertical_blank[s] = 0;
      size_now[s] = 0;
      stream_format[s] = 2'd0;
      msa_made[s] = 0;
      msa_sent[s] = 0;
      decoys[s] = 0;
      odd_full_starts[s] = 0;
      seven_byte_tails[s] = 0;
      count_low[s] = 0.0;
      count_high[s] = 0.0;
      taken[s] = 0;
      last_stamp[s] = 0;
      for (int k = 0; k < MAX_MSAS; k++) begin
        msa_word[s][k] = 0;
        msa_seen[s][k] = '{0, 0, 0};
      end
    end
  endfunction

  // MAIN
  initial begin
    init_state();
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "frames";
    rng_state = 32'h4d5341;
    for (int i = 0; i < test_name.len(); i++)
      rng_state = rng_state * 33 + 32'(test_name[i]);
    link_phase = real'(rng_state % 1000) / 1000.0 * link_period;
    $display("run %s: core_clk %.4f ns, link_clk %.4f ns, link phase %.3f ns", test_name, core_period, link_period,
             link_phase);

    scan_clk = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    phy_data = {8{SYM_IDLE}};
    phy_k = 8'hFF;
    axi_awaddr = 0;
    axi_awvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_wvalid = 0;
    axi_bready = 0;
    axi_araddr = 0;
    axi_arvalid = 0;
    axi_rready = 0;

    reset_all(500.0);
    expect_reg(REG_ID, 32'h4D535442, '1, "ID");

    case (test_name)
      "frames":    test_frames();
      "act_reset": test_act_reset();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
