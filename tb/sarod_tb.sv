// Sarod-HDR top-level testbench

`timescale 1ns / 1ps

module sarod_tb;

  // Frame geometry and sensor timing
  localparam int CHANNELS = 4;
  localparam int STREAMS = 2 * CHANNELS;
  localparam int WIDTH = 2560;
  localparam longint LINE = 2720;
  localparam longint FAST_LINE = 2600;
  localparam int MAX_HEIGHT = 20;
  localparam int MAX_FRAMES = 2;
  localparam int DATA_SETS = CHANNELS * MAX_FRAMES;
  localparam int FRAME_PIXELS = MAX_HEIGHT * WIDTH;
  localparam int ZONES = 64;
  localparam int ZONE_WIDTH = 320;
  localparam int MAX_INSTANCES = 8;
  localparam int MAX_ROWS = 128;
  localparam int LONG = 0;
  localparam int SHORT = 1;

  // Limits, with the cycles a stopped stream may still carry beats
  localparam int LAG_LIMIT = 35;
  localparam longint ERROR_GRACE = 16;
  localparam longint RESET_GRACE = 3;
  localparam int REG_TIMEOUT = 64;
  localparam int IRQ_LAG = 3;
  localparam int MAX_REPORTS = 12;
  localparam longint WATCHDOG_CYCLES = 460000;

  // Malformed rows
  localparam int DEFECT_NONE = 0;
  localparam int DEFECT_NO_TLAST = 1;
  localparam int DEFECT_EARLY_TLAST = 2;
  localparam int DEFECT_GAP = 3;
  localparam int DEFECT_TUSER_INSIDE = 4;
  localparam int DEFECT_NO_TUSER = 5;
  localparam int DEFECT_ALONE = 6;
  localparam int DEFECT_EXTRA = 7;
  localparam int DEFECT_TUSER_START = 8;
  localparam int EXCESS_BEATS = 4;
  localparam int GAP_BEAT = 800;
  localparam int GAP_CYCLES = 3;
  localparam int TUSER_BEAT = 1000;
  localparam int ALONE_DELAY = 8;

  // End early rows in word 301, so that a framing error leaves the write-behind
  // buffers off a four-word boundary and the next frame relies on their reset
  localparam int EARLY_BEAT = 1507;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_ENABLE = 16'h0004;
  localparam logic [15:0] ADDR_HOLD = 16'h0008;
  localparam logic [15:0] ADDR_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_IRQ = 16'h0010;
  localparam logic [15:0] ADDR_IRQ_EN = 16'h0014;
  localparam logic [15:0] ADDR_LUMA = 16'h1000;
  localparam logic [15:0] ADDR_GHOSTSUM = 16'h2000;
  localparam logic [31:0] ID_VALUE = 32'h5348_4452;
  localparam logic [31:0] SET_MASK [6] = '{32'h0000_01FF, 32'h0000_07FF, 32'hFFFF_FFFF,
                                           32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
  localparam logic [31:0] SET_RESET [6] = '{32'd16, 32'd1498, 32'h8080_8080,
                                            32'h5060_7080, 32'h1020_3040, 32'h0000_0000};

  // Clocks and resets
  real period_ns;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  longint cycle;

  // Sensor streams
  logic [15:0] long_tdata [CHANNELS];
  logic        long_tvalid [CHANNELS];
  logic        long_tuser [CHANNELS];
  logic        long_tlast [CHANNELS];
  logic [15:0] short_tdata [CHANNELS];
  logic        short_tvalid [CHANNELS];
  logic        short_tuser [CHANNELS];
  logic        short_tlast [CHANNELS];

  // Merged streams
  logic [23:0] merged_tdata [CHANNELS];
  logic        merged_tvalid [CHANNELS];
  logic        merged_tuser [CHANNELS];
  logic        merged_tlast [CHANNELS];

  // Register port
  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;

  // Scan
  logic        scan_en;
  logic        test_mode;
  logic [55:0] scan_in;
  logic [55:0] scan_out;

  sarod_top dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .sensor0_long_tdata    (long_tdata[0]),
    .sensor0_long_tvalid   (long_tvalid[0]),
    .sensor0_long_tuser    (long_tuser[0]),
    .sensor0_long_tlast    (long_tlast[0]),
    .sensor0_short_tdata   (short_tdata[0]),
    .sensor0_short_tvalid  (short_tvalid[0]),
    .sensor0_short_tuser   (short_tuser[0]),
    .sensor0_short_tlast   (short_tlast[0]),
    .merged0_tdata         (merged_tdata[0]),
    .merged0_tvalid        (merged_tvalid[0]),
    .merged0_tuser         (merged_tuser[0]),
    .merged0_tlast         (merged_tlast[0]),
    .sensor1_long_tdata    (long_tdata[1]),
    .sensor1_long_tvalid   (long_tvalid[1]),
    .sensor1_long_tuser    (long_tuser[1]),
    .sensor1_long_tlast    (long_tlast[1]),
    .sensor1_short_tdata   (short_tdata[1]),
    .sensor1_short_tvalid  (short_tvalid[1]),
    .sensor1_short_tuser   (short_tuser[1]),
    .sensor1_short_tlast   (short_tlast[1]),
    .merged1_tdata         (merged_tdata[1]),
    .merged1_tvalid        (merged_tvalid[1]),
    .merged1_tuser         (merged_tuser[1]),
    .merged1_tlast         (merged_tlast[1]),
    .sensor2_long_tdata    (long_tdata[2]),
    .sensor2_long_tvalid   (long_tvalid[2]),
    .sensor2_long_tuser    (long_tuser[2]),
    .sensor2_long_tlast    (long_tlast[2]),
    .sensor2_short_tdata   (short_tdata[2]),
    .sensor2_short_tvalid  (short_tvalid[2]),
    .sensor2_short_tuser   (short_tuser[2]),
    .sensor2_short_tlast   (short_tlast[2]),
    .merged2_tdata         (merged_tdata[2]),
    .merged2_tvalid        (merged_tvalid[2]),
    .merged2_tuser         (merged_tuser[2]),
    .merged2_tlast         (merged_tlast[2]),
    .sensor3_long_tdata    (long_tdata[3]),
    .sensor3_long_tvalid   (long_tvalid[3]),
    .sensor3_long_tuser    (long_tuser[3]),
    .sensor3_long_tlast    (long_tlast[3]),
    .sensor3_short_tdata   (short_tdata[3]),
    .sensor3_short_tvalid  (short_tvalid[3]),
    .sensor3_short_tuser   (short_tuser[3]),
    .sensor3_short_tlast   (short_tlast[3]),
    .merged3_tdata         (merged_tdata[3]),
    .merged3_tvalid        (merged_tvalid[3]),
    .merged3_tuser         (merged_tuser[3]),
    .merged3_tlast         (merged_tlast[3]),
    .reg_clk               (reg_clk),
    .reg_rst_n             (reg_rst_n),
    .reg_req               (reg_req),
    .reg_we                (reg_we),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .reg_irq               (reg_irq),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // Scene vectors
  string test_name;
  string scene_name;
  int scene_height;
  int scene_frames;
  logic [31:0] scene_config [CHANNELS][6];
  logic [11:0] long_pixels [DATA_SETS * FRAME_PIXELS];
  logic [11:0] short_pixels [DATA_SETS * FRAME_PIXELS];
  logic [19:0] merged_pixels [DATA_SETS * FRAME_PIXELS];
  logic [31:0] luma_words [DATA_SETS * ZONES];
  logic [31:0] ghost_words [DATA_SETS * ZONES];
  logic [32:0] file_words [FRAME_PIXELS];

  // Frames sent to each channel
  int frame_count [CHANNELS];
  int frame_set [CHANNELS][MAX_INSTANCES];
  int frame_height [CHANNELS][MAX_INSTANCES];
  longint frame_line [CHANNELS][MAX_INSTANCES];
  longint frame_start [CHANNELS][MAX_INSTANCES];
  bit frame_merged [CHANNELS][MAX_INSTANCES];
  int frame_expect [CHANNELS][MAX_INSTANCES][2];
  bit frame_alive [CHANNELS][MAX_INSTANCES][2];
  longint frame_cut [CHANNELS][MAX_INSTANCES];
  longint frame_grace [CHANNELS][MAX_INSTANCES];
  longint frame_short_start [CHANNELS][MAX_INSTANCES][MAX_HEIGHT];
  bit frame_done [CHANNELS][MAX_INSTANCES];
  bit frame_closed [CHANNELS][MAX_INSTANCES];
  int frame_beats [CHANNELS][MAX_INSTANCES];
  int frame_rows_done [CHANNELS][MAX_INSTANCES];
  longint frame_row_end [CHANNELS][MAX_INSTANCES][MAX_HEIGHT];
  int frame_edge_beats [CHANNELS][MAX_INSTANCES];
  int frame_last_row_beats [CHANNELS][MAX_INSTANCES];

  // Rows queued on each sensor stream
  int stream_count [STREAMS];
  int stream_next [STREAMS];
  int stream_active [STREAMS];
  longint stream_start [STREAMS][MAX_ROWS];
  int stream_frame [STREAMS][MAX_ROWS];
  int stream_row [STREAMS][MAX_ROWS];
  int stream_defect [STREAMS][MAX_ROWS];
  bit drive_on;

  // Merged stream checker
  bit check_on;
  int check_frame [CHANNELS];
  int check_row [CHANNELS];
  int check_column [CHANNELS];
  longint check_row_first [CHANNELS];
  int run_lag;
  int max_lag;
  real min_rate;
  int rows_measured;

  // Register port state
  bit reg_monitor_on;
  bit reg_abort;
  int reg_serial;
  int serial_sampled;
  int serial_acked;
  logic req_sampled;
  logic ack_before;
  logic [31:0] rdata_before;
  bit port_reset_seen;
  int rdata_edges;
  int rdata_reset_edges;
  int rdata_changes;
  int reg_accesses;
  longint reg_req_cycle;
  longint reg_ack_cycle;
  int reg_wait_max;
  logic [7:0] irq_enable_value;
  real core_reset_fall;
  real ack_rise;
  bit ack_watch_on;

  int errors;

  // Reporting

  function automatic void note(input string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS) $display("cycle %0d: ERROR %s", cycle, message);
    if (errors == MAX_REPORTS) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void abort_run(input string message);
    errors++;
    $display("cycle %0d: ERROR %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Clocks

  initial begin
    period_ns = 9.8;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 9.8;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Offset reg_clk so that its edges drift against clk
  initial begin
    reg_clk = 1'b0;
    #3.7;
    forever #10.0 reg_clk = ~reg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Watchdog
  initial begin
    #1;
    #(real'(WATCHDOG_CYCLES) * period_ns);
    abort_run($sformatf("watchdog: test %s did not finish within %0d cycles", test_name, WATCHDOG_CYCLES));
  end

  // Helpers

  function automatic int set_of(input int channel, input int frame);
    return channel * MAX_FRAMES + frame;
  endfunction

  function automatic logic [15:0] channel_address(input int channel, input int word);
    return 16'(32 * (channel + 1) + 4 * word);
  endfunction

  function automatic logic [15:0] luma_address(input int channel, input int zone);
    return ADDR_LUMA + 16'(4 * (ZONES * channel + zone));
  endfunction

  function automatic logic [15:0] ghost_address(input int channel, input int zone);
    return ADDR_GHOSTSUM + 16'(4 * (ZONES * channel + zone));
  endfunction

  function automatic int used_height(input logic [31:0] word);
    int height;
    height = int'(word[10:0]) & ~1;
    return (height < 8) ? 8 : height;
  endfunction

  task automatic wait_cycle(input longint target);
    while (cycle < target) @(negedge clk);
  endtask

  // Initial state

  task automatic initialize();
    cycle = 0;
    errors = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      long_tdata[ch] = '0;
      long_tvalid[ch] = 1'b0;
      long_tuser[ch] = 1'b0;
      long_tlast[ch] = 1'b0;
      short_tdata[ch] = '0;
      short_tvalid[ch] = 1'b0;
      short_tuser[ch] = 1'b0;
      short_tlast[ch] = 1'b0;
      frame_count[ch] = 0;
      check_frame[ch] = -1;
      check_row[ch] = 0;
      check_column[ch] = 0;
      check_row_first[ch] = 0;
      for (int i = 0; i < MAX_INSTANCES; i++) begin
        frame_set[ch][i] = 0;
        frame_height[ch][i] = 0;
        frame_line[ch][i] = 0;
        frame_start[ch][i] = 0;
        frame_merged[ch][i] = 1'b0;
        frame_expect[ch][i][0] = -1;
        frame_expect[ch][i][1] = -1;
        frame_alive[ch][i][0] = 1'b0;
        frame_alive[ch][i][1] = 1'b0;
        frame_cut[ch][i] = -1;
        frame_grace[ch][i] = 0;
        frame_done[ch][i] = 1'b0;
        frame_closed[ch][i] = 1'b0;
        frame_beats[ch][i] = 0;
        frame_rows_done[ch][i] = 0;
        frame_edge_beats[ch][i] = 0;
        frame_last_row_beats[ch][i] = 0;
        for (int r = 0; r < MAX_HEIGHT; r++) begin
          frame_short_start[ch][i][r] = -1;
          frame_row_end[ch][i][r] = -1;
        end
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      stream_count[s] = 0;
      stream_next[s] = 0;
      stream_active[s] = -1;
      for (int e = 0; e < MAX_ROWS; e++) begin
        stream_start[s][e] = 0;
        stream_frame[s][e] = -1;
        stream_row[s][e] = 0;
        stream_defect[s][e] = DEFECT_NONE;
      end
    end
    drive_on = 1'b1;
    check_on = 1'b0;
    run_lag = -1;
    max_lag = -1;
    min_rate = 1.0e9;
    rows_measured = 0;
    reg_monitor_on = 1'b0;
    reg_abort = 1'b0;
    reg_serial = 0;
    serial_sampled = 0;
    serial_acked = -1;
    req_sampled = 1'b0;
    ack_before = 1'b0;
    rdata_before = '0;
    port_reset_seen = 1'b0;
    rdata_edges = 0;
    rdata_reset_edges = 0;
    rdata_changes = 0;
    reg_accesses = 0;
    reg_req_cycle = 0;
    reg_ack_cycle = 0;
    reg_wait_max = 0;
    irq_enable_value = '0;
    core_reset_fall = 0.0;
    ack_rise = 0.0;
    ack_watch_on = 1'b0;
  endtask

  // Vector files

  task automatic load_words(input string path, input int count);
    int found;
    for (int i = 0; i < FRAME_PIXELS; i++) file_words[i] = {1'b1, 32'h0};
    $readmemh(path, file_words);
    found = 0;
    while (found < FRAME_PIXELS && !file_words[found][32]) found++;
    if (found != count) abort_run($sformatf("%s holds %0d words, expected %0d, or is missing", path, found, count));
  endtask

  task automatic load_scene(input string name);
    string folder;
    string suffix;
    int pixels;
    int set;
    folder = {"tests/cases/", name, "/"};

    // read the configuration words
    load_words({folder, "scene.hex"}, 2 + 6 * CHANNELS);
    scene_height = int'(file_words[0][31:0]);
    scene_frames = int'(file_words[1][31:0]);
    if (scene_height < 8 || scene_height > MAX_HEIGHT || scene_height % 2 != 0)
      abort_run($sformatf("scene %s: unsupported height %0d", name, scene_height));
    if (scene_frames < 1 || scene_frames > MAX_FRAMES)
      abort_run($sformatf("scene %s: unsupported frame count %0d", name, scene_frames));
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int w = 0; w < 6; w++) scene_config[ch][w] = file_words[2 + 6 * ch + w][31:0];
      if (used_height(scene_config[ch][1]) != scene_height)
        abort_run($sformatf("scene %s: channel %0d HEIGHT 0x%08x does not give %0d rows",
                            name, ch, scene_config[ch][1], scene_height));
    end

    // read pixels and expected results
    pixels = scene_height * WIDTH;
    for (int frame = 0; frame < scene_frames; frame++) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        set = set_of(ch, frame);
        suffix = $sformatf("%0d_f%0d.hex", ch, frame);
        load_words({folder, "long", suffix}, pixels);
        for (int i = 0; i < pixels; i++) long_pixels[set * FRAME_PIXELS + i] = file_words[i][11:0];
        load_words({folder, "short", suffix}, pixels);
        for (int i = 0; i < pixels; i++) short_pixels[set * FRAME_PIXELS + i] = file_words[i][11:0];
        load_words({folder, "merged", suffix}, pixels);
        for (int i = 0; i < pixels; i++) merged_pixels[set * FRAME_PIXELS + i] = file_words[i][19:0];
        load_words({folder, "luma", suffix}, ZONES);
        for (int z = 0; z < ZONES; z++) luma_words[set * ZONES + z] = file_words[z][31:0];
        load_words({folder, "ghostsum", suffix}, ZONES);
        for (int z = 0; z < ZONES; z++) ghost_words[set * ZONES + z] = file_words[z][31:0];
      end
    end
    note($sformatf("scene %s loaded: %0d rows, %0d frames", name, scene_height, scene_frames));
  endtask

  // Frame schedule

  function automatic void add_row(input int channel, input int kind, input longint start,
                                  input int index, input int row, input int defect);
    int s;
    int e;
    s = 2 * channel + kind;
    e = stream_count[s];
    if (e >= MAX_ROWS) abort_run("row schedule full");

    // keep each stream's rows in time order
    while (e > stream_next[s] && stream_start[s][e - 1] > start) begin
      stream_start[s][e] = stream_start[s][e - 1];
      stream_frame[s][e] = stream_frame[s][e - 1];
      stream_row[s][e] = stream_row[s][e - 1];
      stream_defect[s][e] = stream_defect[s][e - 1];
      e--;
    end
    stream_start[s][e] = start;
    stream_frame[s][e] = index;
    stream_row[s][e] = row;
    stream_defect[s][e] = defect;
    stream_count[s]++;
  endfunction

  function automatic int add_frame(input int channel, input longint start, input longint line,
                                   input int set, input bit merged,
                                   input int expect_a, input int expect_b);
    int i;
    i = frame_count[channel];
    if (i >= MAX_INSTANCES) abort_run("frame schedule full");
    frame_count[channel]++;
    frame_set[channel][i] = set;
    frame_height[channel][i] = scene_height;
    frame_line[channel][i] = line;
    frame_start[channel][i] = start;
    frame_merged[channel][i] = merged;
    frame_expect[channel][i][0] = expect_a;
    frame_expect[channel][i][1] = expect_b;
    frame_alive[channel][i][0] = (expect_a >= 0);
    frame_alive[channel][i][1] = (expect_b >= 0);

    // long rows 0 and 1 lead the short stream by two line periods
    for (int r = 0; r < scene_height; r++) begin
      add_row(channel, LONG, start + r * line, i, r, DEFECT_NONE);
      add_row(channel, SHORT, start + (r + 2) * line, i, r, DEFECT_NONE);
    end
    return i;
  endfunction

  function automatic int add_frame_all(input longint start, input longint line, input int frame,
                                       input bit merged);
    int i;
    for (int ch = 0; ch < CHANNELS; ch++)
      i = add_frame(ch, start, line, set_of(ch, frame), merged,
                    merged ? set_of(ch, frame) : -1, -1);
    return i;
  endfunction

  // Long rows alone, which arm a channel but start no merged frame
  function automatic int add_long_rows(input int channel, input longint start, input longint line,
                                       input int set, input int rows);
    int i;
    i = frame_count[channel];
    if (i >= MAX_INSTANCES) abort_run("frame schedule full");
    frame_count[channel]++;
    frame_set[channel][i] = set;
    frame_height[channel][i] = scene_height;
    frame_line[channel][i] = line;
    frame_start[channel][i] = start;
    frame_merged[channel][i] = 1'b0;
    for (int r = 0; r < rows; r++) add_row(channel, LONG, start + r * line, i, r, DEFECT_NONE);
    return i;
  endfunction

  function automatic longint frame_end(input int index);
    return frame_start[0][index] + (scene_height + 2) * frame_line[0][index];
  endfunction

  function automatic longint short_row_start(input int channel, input int index, input int row);
    return frame_start[channel][index] + (row + 2) * frame_line[channel][index];
  endfunction

  function automatic void set_defect(input int channel, input int kind, input int index,
                                     input int row, input int defect, input int delay);
    int s;
    bit found;
    s = 2 * channel + kind;
    found = 1'b0;
    for (int e = stream_next[s]; e < stream_count[s]; e++)
      if (stream_frame[s][e] == index && stream_row[s][e] == row) begin
        stream_defect[s][e] = defect;
        stream_start[s][e] += longint'(delay);
        found = 1'b1;
      end
    if (!found) abort_run("defect placed on a row that is not scheduled");
  endfunction

  function automatic void set_expect(input int channel, input int index,
                                     input int expect_a, input int expect_b);
    frame_expect[channel][index][0] = expect_a;
    frame_expect[channel][index][1] = expect_b;
    frame_alive[channel][index][0] = (expect_a >= 0);
    frame_alive[channel][index][1] = (expect_b >= 0);
  endfunction

  function automatic void mark_cut(input int channel, input int index, input longint grace);
    if (frame_cut[channel][index] < 0) begin
      frame_cut[channel][index] = cycle;
      frame_grace[channel][index] = grace;
    end
  endfunction

  // Sensor stream driver

  function automatic void set_stream(input int s, input logic valid, input logic user,
                                     input logic last, input logic [15:0] data);
    int ch;
    ch = s / 2;
    if (s % 2 == LONG) begin
      long_tvalid[ch] = valid;
      long_tuser[ch] = user;
      long_tlast[ch] = last;
      long_tdata[ch] = data;
    end else begin
      short_tvalid[ch] = valid;
      short_tuser[ch] = user;
      short_tlast[ch] = last;
      short_tdata[ch] = data;
    end
  endfunction

  function automatic void drive_streams();
    int ch;
    int entry;
    int k;
    int x;
    int length;
    int index;
    int row;
    int defect;
    int source;
    bit valid;
    bit user;
    bit broken;
    logic [11:0] pixel;

    for (int s = 0; s < STREAMS; s++) begin
      ch = s / 2;

      // start the next row
      if (stream_next[s] < stream_count[s] && stream_start[s][stream_next[s]] <= cycle) begin
        if (stream_active[s] >= 0) abort_run($sformatf("stream %0d: rows overlap in the schedule", s));
        if (stream_start[s][stream_next[s]] < cycle) abort_run($sformatf("stream %0d: row start missed", s));
        stream_active[s] = stream_next[s];
        stream_next[s]++;
        index = stream_frame[s][stream_active[s]];
        row = stream_row[s][stream_active[s]];
        if (s % 2 == SHORT && row < frame_height[ch][index])
          frame_short_start[ch][index][row] = cycle;
      end

      entry = stream_active[s];
      if (entry < 0) begin
        set_stream(s, 1'b0, 1'b0, 1'b0, 16'($urandom));
        continue;
      end

      // shape the beat
      k = int'(cycle - stream_start[s][entry]);
      index = stream_frame[s][entry];
      row = stream_row[s][entry];
      defect = stream_defect[s][entry];
      length = WIDTH;
      valid = 1'b1;
      x = k;
      user = (row == 0 && k == 0);
      broken = 1'b0;
      case (defect)
        DEFECT_NO_TLAST: begin
          length = WIDTH + EXCESS_BEATS;
          broken = (k == WIDTH - 1);
        end
        DEFECT_EARLY_TLAST: begin
          length = EARLY_BEAT + 1;
          broken = (k == EARLY_BEAT);
        end
        DEFECT_GAP: begin
          length = WIDTH + GAP_CYCLES;
          valid = (k < GAP_BEAT || k >= GAP_BEAT + GAP_CYCLES);
          x = (k < GAP_BEAT) ? k : k - GAP_CYCLES;
          broken = (k == GAP_BEAT);
        end
        DEFECT_TUSER_INSIDE: begin
          user = user || (k == TUSER_BEAT);
          broken = (k == TUSER_BEAT);
        end
        DEFECT_NO_TUSER: begin
          user = 1'b0;
          broken = (k == 0);
        end
        DEFECT_ALONE: broken = (k == 0);
        DEFECT_EXTRA: begin
          user = 1'b0;
          broken = (k == 0);
        end
        DEFECT_TUSER_START: begin
          user = (k == 0);
          broken = (k == 0);
        end
        default: ;
      endcase

      // fetch the pixel, with noise in the ignored bits 15:12
      source = frame_set[ch][index] * FRAME_PIXELS
             + ((row < frame_height[ch][index]) ? row : frame_height[ch][index] - 1) * WIDTH;
      if (x >= WIDTH) pixel = 12'($urandom);
      else if (s % 2 == LONG) pixel = long_pixels[source + x];
      else pixel = short_pixels[source + x];
      set_stream(s, valid, valid && user, valid && (k == length - 1), {4'($urandom), pixel});

      if (broken) mark_cut(ch, index, ERROR_GRACE);
      if (k == length - 1) stream_active[s] = -1;
    end
  endfunction

  always @(negedge clk) if (drive_on) drive_streams();

  // Merged stream checker

  function automatic longint beat_due(input int channel, input int index, input int row,
                                      input int column);
    int height;
    longint next_start;
    height = frame_height[channel][index];

    // The last row follows the line period measured between short rows H-2 and H-1
    if (row < height - 1) next_start = frame_short_start[channel][index][row + 1];
    else if (frame_short_start[channel][index][height - 1] >= 0
             && frame_short_start[channel][index][height - 2] >= 0)
      next_start = 2 * frame_short_start[channel][index][height - 1]
                 - frame_short_start[channel][index][height - 2];
    else next_start = -1;
    return (next_start < 0) ? -1 : next_start + longint'(column);
  endfunction

  function automatic bit frame_open(input int channel, input int index);
    return frame_merged[channel][index] && !frame_done[channel][index]
        && !frame_closed[channel][index]
        && !(frame_cut[channel][index] >= 0
             && cycle > frame_cut[channel][index] + frame_grace[channel][index]);
  endfunction

  function automatic int next_frame(input int channel);
    for (int i = 0; i < frame_count[channel]; i++)
      if (frame_open(channel, i)) return i;
    return -1;
  endfunction

  function automatic void check_merged(input int ch);
    int i;
    int row;
    int column;
    int height;
    int lag;
    longint due;
    bit cut;
    bit matched;
    bit was_alive;
    logic [19:0] got;
    logic [19:0] expected [2];
    real rate;
    string outcome;

    if ($isunknown({merged_tvalid[ch], merged_tuser[ch], merged_tlast[ch]})) begin
      fail($sformatf("channel %0d: merged tvalid, tuser or tlast unknown", ch));
      return;
    end

    // close a frame stopped by a framing error or a reset
    i = check_frame[ch];
    if (i >= 0 && frame_cut[ch][i] >= 0 && cycle > frame_cut[ch][i] + frame_grace[ch][i]) begin
      note($sformatf("channel %0d frame %0d: stopped after %0d beats", ch, i, frame_beats[ch][i]));
      frame_closed[ch][i] = 1'b1;
      check_frame[ch] = -1;
      i = -1;
    end

    if (merged_tvalid[ch] !== 1'b1) begin
      if (i >= 0 && check_column[ch] != 0 && frame_cut[ch][i] < 0) begin
        fail($sformatf("channel %0d frame %0d row %0d: merged row interrupted at column %0d",
                       ch, i, check_row[ch], check_column[ch]));
        frame_closed[ch][i] = 1'b1;
        check_frame[ch] = -1;
      end
      return;
    end

    got = merged_tdata[ch][19:0];
    if (i < 0) begin
      i = next_frame(ch);
      if (i < 0) begin
        fail($sformatf("channel %0d: merged beat 0x%06x outside an expected frame", ch, merged_tdata[ch]));
        return;
      end
      check_frame[ch] = i;
      check_row[ch] = 0;
      check_column[ch] = 0;
    end
    row = check_row[ch];
    column = check_column[ch];
    height = frame_height[ch][i];
    cut = frame_cut[ch][i] >= 0 && cycle > frame_cut[ch][i];

    // Count but do not judge beats in the grace period after a fault or reset, since the stop has no exact cycle
    if (!cut) begin
      if ($isunknown(merged_tdata[ch])) begin
        fail($sformatf("channel %0d frame %0d row %0d column %0d: merged tdata unknown", ch, i, row, column));
      end

      // timing against the short input
      due = beat_due(ch, i, row, column);
      if (due < 0 || cycle < due) begin
        fail($sformatf("channel %0d frame %0d row %0d column %0d: beat at cycle %0d before its row is due",
                       ch, i, row, column, cycle));
      end else begin
        lag = int'(cycle - due);
        if (lag > max_lag) max_lag = lag;
        if (lag > LAG_LIMIT)
          fail($sformatf("channel %0d frame %0d row %0d column %0d: lag %0d cycles beyond the line period, limit %0d",
                         ch, i, row, column, lag, LAG_LIMIT));
        else if (run_lag < 0) run_lag = lag;
        else if (lag != run_lag)
          fail($sformatf("channel %0d frame %0d row %0d column %0d: lag %0d cycles, earlier beats %0d",
                         ch, i, row, column, lag, run_lag));
      end

      // pixel against the expected frame, or either of two
      was_alive = frame_alive[ch][i][0] || frame_alive[ch][i][1];
      matched = 1'b0;
      for (int k = 0; k < 2; k++) begin
        expected[k] = '0;
        if (frame_expect[ch][i][k] >= 0) begin
          expected[k] = merged_pixels[frame_expect[ch][i][k] * FRAME_PIXELS + row * WIDTH + column];
          if (got === expected[k]) matched = 1'b1;
          else frame_alive[ch][i][k] = 1'b0;
        end
      end
      if (!matched || (was_alive && !frame_alive[ch][i][0] && !frame_alive[ch][i][1])) begin
        if (frame_expect[ch][i][1] >= 0)
          fail($sformatf("channel %0d frame %0d row %0d column %0d: expected 0x%05x or 0x%05x as one whole frame, got 0x%05x",
                         ch, i, row, column, expected[0], expected[1], got));
        else
          fail($sformatf("channel %0d frame %0d row %0d column %0d: expected 0x%05x, got 0x%05x",
                         ch, i, row, column, expected[0], got));
      end

      // side-band bits
      if (merged_tdata[ch][23:20] != 4'h0)
        fail($sformatf("channel %0d frame %0d row %0d column %0d: tdata bits 23:20 are 0x%0x",
                       ch, i, row, column, merged_tdata[ch][23:20]));
      if (merged_tuser[ch] != (row == 0 && column == 0))
        fail($sformatf("channel %0d frame %0d row %0d column %0d: tuser %0d",
                       ch, i, row, column, merged_tuser[ch]));
      if (merged_tlast[ch] != (column == WIDTH - 1))
        fail($sformatf("channel %0d frame %0d row %0d column %0d: tlast %0d",
                       ch, i, row, column, merged_tlast[ch]));
      if (column >= WIDTH - 16) frame_edge_beats[ch][i]++;
      if (row == height - 1) frame_last_row_beats[ch][i]++;
    end

    // advance to the next pixel
    if (column == 0) check_row_first[ch] = cycle;
    frame_beats[ch][i]++;
    if (column < WIDTH - 1) begin
      check_column[ch] = column + 1;
      return;
    end
    if (!cut) begin
      rate = real'(WIDTH) / real'(cycle - check_row_first[ch] + 1);
      if (rate < min_rate) min_rate = rate;
      rows_measured++;
      frame_row_end[ch][i][row] = cycle;
    end
    frame_rows_done[ch][i] = row + 1;
    check_column[ch] = 0;
    check_row[ch] = row + 1;
    if (row + 1 == height) begin
      frame_done[ch][i] = 1'b1;
      check_frame[ch] = -1;
      outcome = "mismatched";
      if (frame_alive[ch][i][1]) outcome = "second expectation holds";
      if (frame_alive[ch][i][0]) outcome = "first expectation holds";
      note($sformatf("channel %0d frame %0d: %0d beats merged, %s", ch, i, frame_beats[ch][i], outcome));
    end
  endfunction

  always @(negedge clk) begin
    if (check_on)
      for (int ch = 0; ch < CHANNELS; ch++) check_merged(ch);
  end

  function automatic int matched_set(input int channel, input int index);
    if (frame_alive[channel][index][0]) return frame_expect[channel][index][0];
    if (frame_alive[channel][index][1]) return frame_expect[channel][index][1];
    return frame_expect[channel][index][0];
  endfunction

  // Register port monitor

  always @(posedge reg_clk) begin
    req_sampled = reg_req;
    serial_sampled = reg_serial;
  end

  always @(negedge reg_clk) begin
    if (reg_monitor_on && reg_rst_n === 1'b1) begin
      if ($isunknown({reg_ack, reg_irq})) begin
        fail("reg_ack or reg_irq unknown");
      end else begin
        if (reg_ack && !ack_before) begin
          if (!req_sampled) fail("reg_ack rises without a request");
          else if (serial_acked == serial_sampled) fail("reg_ack rises twice for one request");
          serial_acked = serial_sampled;
        end
        if (!reg_ack && ack_before && req_sampled) fail("reg_ack falls while reg_req is high");
      end
    end

    // reg_rdata changes only as reg_ack rises
    // Judging starts after the first sample in reset, before which reset may not have acted. Outside
    // test mode the port leaves reset two edges after reg_rst_n rises, and reg_rdata holds 0 meanwhile.
    if (port_reset_seen) begin
      rdata_edges++;
      if (reg_rst_n === 1'b0) begin
        rdata_reset_edges++;
        if (reg_rdata !== '0) fail($sformatf("reg_rdata 0x%08x while reg_rst_n is low, expected 0", reg_rdata));
      end else if (reg_rst_n === 1'b1 && reg_rdata !== rdata_before) begin
        if (reg_ack === 1'b1 && ack_before === 1'b0) rdata_changes++;
        else fail($sformatf("reg_rdata changes from 0x%08x to 0x%08x without a reg_ack rise (reg_ack %b to %b)",
                            rdata_before, reg_rdata, ack_before, reg_ack));
      end
    end
    if (reg_rst_n === 1'b0) port_reset_seen = 1'b1;

    ack_before = reg_ack;
    rdata_before = reg_rdata;
  end

  // Order reg_ack against rst_n by time, so that a rise in the time step of the fall counts as before it
  always @(negedge rst_n) core_reset_fall = $realtime;

  always @(posedge reg_ack) begin
    ack_rise = $realtime;
    if (ack_watch_on && rst_n === 1'b0 && ack_rise > core_reset_fall)
      fail($sformatf("reg_ack rises %0.1f ns after rst_n fell, with rst_n still low", ack_rise - core_reset_fall));
  end

  // Register accesses

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit acknowledged,
                            input bit immediate = 1'b0, input bit hold = 1'b0,
                            input int timeout = REG_TIMEOUT);
    int waited;
    acknowledged = 1'b0;
    rdata = '0;
    if (!immediate) @(negedge reg_clk);
    reg_abort = 1'b0;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    reg_serial++;
    reg_req_cycle = cycle;

    // wait for the acknowledge
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && !reg_abort && waited < timeout);
    if (reg_abort) return;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("access to 0x%04x (we %0d) not acknowledged within %0d reg_clk cycles",
                     address, write, timeout));
      reg_req = 1'b0;
      return;
    end
    rdata = reg_rdata;
    acknowledged = 1'b1;
    reg_ack_cycle = cycle;
    if (waited > reg_wait_max) reg_wait_max = waited;
    if (hold) begin
      while (!reg_abort) @(negedge reg_clk);
      return;
    end

    // release the request
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack === 1'b1 && !reg_abort && waited < timeout);
    if (reg_abort) return;
    if (reg_ack === 1'b1) fail($sformatf("reg_ack stays high after the access to 0x%04x", address));
    reg_accesses++;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acknowledged;
    reg_access(1'b1, address, data, unused, acknowledged);
    if (address == ADDR_IRQ_EN && acknowledged) irq_enable_value = data[7:0];
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit acknowledged;
    reg_access(1'b0, address, '0, data, acknowledged);
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%04x reads 0x%08x, expected 0x%08x under mask 0x%08x",
                     what, address, value, expected, mask));
  endtask

  task automatic expect_irq_line(input logic level, input string what);
    repeat (IRQ_LAG) @(negedge reg_clk);
    if (reg_irq !== level) fail($sformatf("%s: reg_irq is %b, expected %b", what, reg_irq, level));
  endtask

  task automatic make_parity(input int odd);
    while (reg_accesses % 2 != odd) expect_reg(ADDR_ID, ID_VALUE, '1, "ID");
  endtask

  task automatic program_channel(input int channel, input int source, input int first_word,
                                 input int last_word);
    for (int w = first_word; w <= last_word; w++)
      reg_write(channel_address(channel, w), scene_config[source][w]);
  endtask

  task automatic program_all(input logic [3:0] enable, input logic [7:0] irq_enable);
    for (int ch = 0; ch < CHANNELS; ch++) program_channel(ch, ch, 0, 5);
    reg_write(ADDR_IRQ_EN, {24'h0, irq_enable});
    reg_write(ADDR_ENABLE, {28'h0, enable});
    note($sformatf("registers programmed: ENABLE 0x%0x, IRQ_EN 0x%02x", enable, irq_enable));
  endtask

  task automatic expect_channel_set(input int channel, input int source, input string what);
    for (int w = 0; w < 6; w++)
      expect_reg(channel_address(channel, w), scene_config[source][w], SET_MASK[w], what);
  endtask

  // Statistics

  task automatic check_stats(input int channel, input int set, input int first_zone,
                             input int last_zone, input longint deadline, input string what);
    logic [31:0] value;
    int errors_before;
    errors_before = errors;
    for (int z = first_zone; z <= last_zone; z++) begin
      if (deadline > 0 && cycle > deadline)
        fail($sformatf("%s: channel %0d zone %0d not read before the next frame's records", what, channel, z));
      reg_read(luma_address(channel, z), value);
      if (value !== luma_words[set * ZONES + z])
        fail($sformatf("%s: channel %0d zone %0d LUMA expected 0x%08x, got 0x%08x",
                       what, channel, z, luma_words[set * ZONES + z], value));
      reg_read(ghost_address(channel, z), value);
      if (value !== ghost_words[set * ZONES + z])
        fail($sformatf("%s: channel %0d zone %0d GHOSTSUM expected 0x%08x, got 0x%08x",
                       what, channel, z, ghost_words[set * ZONES + z], value));
    end
    note($sformatf("%s: channel %0d zones %0d to %0d read, %0d errors", what, channel, first_zone, last_zone,
                   errors - errors_before));
  endtask

  task automatic check_stats_edges(input int index, input longint deadline, input string what);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      check_stats(ch, matched_set(ch, index), 0, 7, deadline, what);
      check_stats(ch, matched_set(ch, index), 56, 63, deadline, what);
    end
  endtask

  task automatic check_stats_all(input int index, input string what);
    for (int ch = 0; ch < CHANNELS; ch++)
      check_stats(ch, matched_set(ch, index), 0, ZONES - 1, 0, what);
  endtask

  task automatic wait_ready(input logic [3:0] mask, input string what);
    logic [31:0] status;
    longint limit;
    limit = cycle + 4000;
    do reg_read(ADDR_STATUS, status);
    while ((status[3:0] & mask) != mask && cycle < limit);
    if ((status[3:0] & mask) != mask)
      fail($sformatf("%s: STATUS ready bits 0x%0x, waiting for 0x%0x", what, status[3:0], mask));
  endtask

  // Waits on the merged streams

  task automatic wait_frame(input int index);
    longint limit;
    bit pending;
    limit = frame_end(index) + 2 * LINE;
    forever begin
      pending = 1'b0;
      for (int ch = 0; ch < CHANNELS; ch++)
        if (index < frame_count[ch] && frame_open(ch, index)) pending = 1'b1;
      if (!pending) break;
      if (cycle > limit) begin
        for (int ch = 0; ch < CHANNELS; ch++)
          if (index < frame_count[ch] && frame_open(ch, index))
            fail($sformatf("channel %0d frame %0d: %0d of %0d beats arrived", ch, index,
                           frame_beats[ch][index], frame_height[ch][index] * WIDTH));
        break;
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_rows(input int index, input int rows, input int margin);
    bit pending;
    longint limit;
    limit = frame_end(index) + 2 * LINE;
    forever begin
      pending = 1'b0;
      for (int ch = 0; ch < CHANNELS; ch++)
        if (frame_rows_done[ch][index] < rows
            || cycle < frame_row_end[ch][index][rows - 1] + longint'(margin)) pending = 1'b1;
      if (!pending) break;
      if (cycle > limit) begin
        fail($sformatf("frame %0d: row %0d not merged on every channel", index, rows - 1));
        break;
      end
      @(negedge clk);
    end
  endtask

  // Resets

  function automatic void cut_running_frames();
    for (int ch = 0; ch < CHANNELS; ch++)
      for (int i = 0; i < frame_count[ch]; i++)
        if (frame_merged[ch][i] && !frame_done[ch][i] && frame_start[ch][i] <= cycle)
          mark_cut(ch, i, RESET_GRACE);
  endfunction

  task automatic reset_both();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (16) @(negedge clk);
    #1;
    rst_n = 1'b1;
    @(negedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
    check_on = 1'b1;
    reg_monitor_on = 1'b1;
    note("resets released");
  endtask

  // Assert rst_n alone until cycle release_cycle
  task automatic pulse_core_reset(input longint release_cycle);
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    cut_running_frames();
    note($sformatf("rst_n asserted until cycle %0d", release_cycle));
    while (cycle < release_cycle) @(negedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  // Assert reg_rst_n alone for one reg_clk cycle
  task automatic pulse_reg_reset(input bit aligned);
    if (!aligned) @(negedge reg_clk);
    #1;
    reg_rst_n = 1'b0;
    reg_abort = 1'b1;
    reg_req = 1'b0;
    @(negedge reg_clk);
    if (reg_ack !== 1'b0 || reg_rdata !== '0 || reg_irq !== 1'b0)
      fail($sformatf("during reg_rst_n: reg_ack %b, reg_rdata 0x%08x, reg_irq %b",
                     reg_ack, reg_rdata, reg_irq));
    #1;
    reg_rst_n = 1'b1;
  endtask

  // Access a known register in the first reg_clk cycle after a register-port reset
  task automatic access_after_reg_reset(input int point, input logic irq_level);
    logic [15:0] address;
    logic [31:0] expected;
    logic [31:0] value;
    logic [7:0] enable;
    bit acknowledged;
    case (point % 3)
      0: begin
        address = ADDR_ID;
        expected = ID_VALUE;
      end
      1: begin
        address = channel_address(point % CHANNELS, 0);
        expected = scene_config[point % CHANNELS][0] & SET_MASK[0];
      end
      default: begin
        address = ADDR_IRQ_EN;
        expected = {24'h0, irq_enable_value};
      end
    endcase
    fork
      reg_access(1'b0, address, '0, value, acknowledged, 1'b1);
      begin
        repeat (IRQ_LAG) @(negedge reg_clk);
        if (reg_irq !== irq_level)
          fail($sformatf("reset point %0d: reg_irq %b three cycles after reg_rst_n, expected %b",
                         point, reg_irq, irq_level));
      end
    join
    if (!acknowledged || value !== expected)
      fail($sformatf("reset point %0d: first access after reg_rst_n reads 0x%08x from 0x%04x, expected 0x%08x",
                     point, value, address, expected));

    // a write after it takes effect
    enable = {4'(point), 4'hF} & {4'hF, irq_enable_value[3:0]};
    reg_write(ADDR_IRQ_EN, {24'h0, enable});
    expect_reg(ADDR_IRQ_EN, {24'h0, enable}, '1, $sformatf("reset point %0d: IRQ_EN", point));
  endtask

  // Tests

  task automatic test_workload();
    int f;
    longint start;
    program_all(4'hF, 8'h0F);
    start = cycle + 200;
    f = add_frame_all(start, LINE, 0, 1'b1);
    note("workload frame sent on all four channels at full rate");

    wait_frame(f);
    wait_ready(4'hF, "workload");
    expect_reg(ADDR_STATUS, 32'h0000_000F, '1, "STATUS after the frame");
    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ after the frame");
    expect_irq_line(1'b1, "ready events enabled");
    check_stats_all(f, "workload statistics");
    reg_write(ADDR_IRQ, 32'h0000_000F);
    expect_reg(ADDR_IRQ, 32'h0, '1, "IRQ after clearing");
    expect_irq_line(1'b0, "ready events cleared");

    // figures of the run
    if (rows_measured == 0) fail("no merged row was measured");
    $display("FIGURE pixels_per_cycle %0.3f", min_rate);
    $display("FIGURE latency_cycles %0d", max_lag);
    if (min_rate < 1.0) fail($sformatf("merged rate %0.3f pixels per cycle, below 1.0", min_rate));
    if (max_lag > LAG_LIMIT) fail($sformatf("latency %0d cycles beyond the line period, limit %0d", max_lag, LAG_LIMIT));
  endtask

  task automatic test_frame_edges();
    int f0;
    int f1;
    longint start;
    longint deadline;
    program_all(4'hF, 8'h0F);
    start = cycle + 200;
    f0 = add_frame_all(start, LINE, 0, 1'b1);

    // The second frame runs at the shortest line period, so the row timer must measure it
    f1 = add_frame_all(frame_end(f0), FAST_LINE, 1, 1'b1);
    note($sformatf("frames 0 and 1 sent back to back, line periods %0d and %0d", LINE, FAST_LINE));

    wait_frame(f0);
    wait_ready(4'hF, "frame 0");
    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ after frame 0");
    deadline = short_row_start(0, f1, 1) + 300;
    check_stats_edges(f0, deadline, "frame 0 statistics");
    reg_write(ADDR_IRQ, 32'h0000_000F);

    // ready bits clear with the next frame's first record
    wait_rows(f1, 1, 400);
    expect_reg(ADDR_STATUS, 32'h0000_00F0, 32'h0000_0FFF, "STATUS during frame 1");
    expect_reg(ADDR_IRQ, 32'h0, '1, "IRQ during frame 1");

    wait_frame(f1);
    wait_ready(4'hF, "frame 1");
    expect_reg(ADDR_STATUS, 32'h0000_000F, '1, "STATUS after frame 1");
    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ after frame 1");
    check_stats_all(f1, "frame 1 statistics");

    // every pixel of the last block and the last row was judged
    for (int ch = 0; ch < CHANNELS; ch++)
      for (int i = f0; i <= f1; i++) begin
        note($sformatf("channel %0d frame %0d: %0d last-block and %0d last-row pixels checked",
                       ch, i, frame_edge_beats[ch][i], frame_last_row_beats[ch][i]));
        if (frame_edge_beats[ch][i] != 16 * scene_height || frame_last_row_beats[ch][i] != WIDTH)
          fail($sformatf("channel %0d frame %0d: frame edges not fully checked", ch, i));
      end
  endtask

  task automatic test_core_reset();
    int f0;
    int f1;
    int f2;
    longint start;
    logic [31:0] value;
    bit acknowledged;
    program_all(4'hF, 8'hF0);
    start = cycle + 200;
    f0 = add_frame_all(start, LINE, 0, 1'b1);
    set_defect(3, LONG, f0, 3, DEFECT_TUSER_INSIDE, 0);
    f1 = add_frame_all(frame_end(f0), LINE, 1, 1'b0);
    f2 = add_frame_all(frame_end(f1), LINE, 1, 1'b1);
    note("frame 0 sent with a framing error on channel 3");

    // reset in mid-frame with a read outstanding, after an odd number of accesses
    wait_cycle(start + 5 * LINE + 600);
    expect_reg(ADDR_STATUS, 32'h0000_0070, 32'h0000_0F7F, "STATUS in frame 0");
    expect_reg(ADDR_IRQ, 32'h0000_0080, '1, "IRQ after the framing error");
    expect_irq_line(1'b1, "framing error enabled");
    make_parity(1);
    note($sformatf("rst_n in frame 0 with a read of ENABLE outstanding, %0d accesses done", reg_accesses));
    fork
      reg_access(1'b0, ADDR_ENABLE, '0, value, acknowledged, 1'b0, 1'b0, 400);
      begin
        wait (reg_req === 1'b1);
        repeat (2) @(negedge reg_clk);
        if (reg_ack !== 1'b0) fail("read of ENABLE finished before rst_n");
        pulse_core_reset(cycle + 24);
      end
    join
    if (!acknowledged || value !== 32'h0)
      fail($sformatf("read of ENABLE waiting over rst_n returns 0x%08x, expected the reset value 0", value));
    expect_reg(ADDR_STATUS, 32'h0, '1, "STATUS after rst_n");
    expect_reg(ADDR_IRQ, 32'h0, '1, "IRQ after rst_n");
    expect_reg(ADDR_IRQ_EN, 32'h0, '1, "IRQ_EN after rst_n");
    expect_irq_line(1'b0, "interrupts after rst_n");
    expect_reg(channel_address(0, 0), SET_RESET[0], '1, "RATIO after rst_n");
    expect_reg(channel_address(3, 5), SET_RESET[5], '1, "GHOST3 after rst_n");
    program_all(4'hF, 8'hF0);

    // reset released one cycle before frame 1's long tuser, after an even number of accesses
    make_parity(0);
    wait_cycle(frame_start[0][f1] - 300);
    note($sformatf("rst_n before frame 1 with a read of RATIO outstanding, %0d accesses done", reg_accesses));
    fork
      reg_access(1'b0, channel_address(1, 0), '0, value, acknowledged, 1'b0, 1'b0, 400);
      begin
        wait (reg_req === 1'b1);
        repeat (2) @(negedge reg_clk);
        if (reg_ack !== 1'b0) fail("read of RATIO finished before rst_n");
        pulse_core_reset(frame_start[0][f1] - 1);
      end
    join
    if (!acknowledged || value !== SET_RESET[0])
      fail($sformatf("read of RATIO waiting over rst_n returns 0x%08x, expected the reset value 0x%08x",
                     value, SET_RESET[0]));
    program_all(4'hF, 8'hF0);

    // reset released between frame 1's long and short tuser
    wait_cycle(frame_start[0][f1] + LINE / 2);
    pulse_core_reset(frame_start[0][f1] + LINE + 100);
    reg_access(1'b1, ADDR_ENABLE, 32'h0000_000F, value, acknowledged, 1'b1);
    if (!acknowledged) fail("write of ENABLE in the first reg_clk cycle after rst_n not acknowledged");
    expect_reg(ADDR_ENABLE, 32'h0000_000F, '1, "ENABLE written right after rst_n");
    program_all(4'hF, 8'hF0);
    if (cycle >= short_row_start(0, f1, 0))
      fail("bench timing: registers not programmed before frame 1's short tuser");
    note("frame 1 must not be merged on any channel");

    wait_frame(f2);
    wait_ready(4'hF, "frame 2");
    expect_reg(ADDR_STATUS, 32'h0000_000F, '1, "STATUS after frame 2");
    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ after frame 2");
    check_stats_all(f2, "frame 2 statistics");
  endtask

  task automatic test_reg_reset();
    int f0;
    int f1;
    longint start;
    longint target;
    logic [31:0] value;
    bit acknowledged;
    int zone;
    int ch;
    program_all(4'hF, 8'h0F);
    start = cycle + 200;
    f0 = add_frame_all(start, LINE, 0, 1'b1);
    f1 = add_frame_all(frame_end(f0), LINE, 1, 1'b1);
    note("frames 0 and 1 sent; reg_rst_n pulses follow");

    // A pending-set write of channel 3 waits in the core behind the four copies of frame 0
    wait_cycle(short_row_start(0, f0, 0) - 2);
    fork
      reg_access(1'b1, channel_address(3, 0), 32'h0000_00AB, value, acknowledged);
      begin
        repeat (4) @(negedge reg_clk);
        pulse_reg_reset(1'b1);
      end
    join
    reg_access(1'b0, channel_address(3, 0), '0, value, acknowledged, 1'b1);
    if (!acknowledged || (value !== 32'h0000_00AB && value !== (scene_config[3][0] & SET_MASK[0])))
      fail($sformatf("RATIO of channel 3 reads 0x%08x after a write cut by reg_rst_n", value));
    note($sformatf("write waiting behind copies cut by reg_rst_n: RATIO of channel 3 reads 0x%03x", value));
    reg_write(channel_address(3, 0), scene_config[3][0]);

    // statistics reads timed into the zone records of frame 0
    wait_cycle(short_row_start(0, f0, 1) + 200);
    for (int point = 0; point < 12; point++) begin
      target = -1;
      for (int row = 0; row < scene_height && target < 0; row++)
        for (int z = 0; z < 8 && target < 0; z++) begin
          longint record;
          record = short_row_start(0, f0, row + 1)
                 + longint'((run_lag < 0 ? 32 : run_lag) + ZONE_WIDTH * z + ZONE_WIDTH - 1);
          if (record >= cycle + 150) target = record;
        end
      if (target < 0) break;
      wait_cycle(target - 6 - 2 * (point % 4));
      ch = point % CHANNELS;
      zone = (5 * point) % ZONES;
      fork
        reg_access(1'b0, luma_address(ch, zone), '0, value, acknowledged);
        begin
          wait (reg_req === 1'b1);
          repeat (1 + point) @(negedge reg_clk);
          pulse_reg_reset(1'b0);
        end
      join
      access_after_reg_reset(point, 1'b0);
    end
    note("reg_rst_n pulses during zone records done");

    // frame 0 statistics, with its ready interrupts pending
    wait_frame(f0);
    wait_ready(4'hF, "frame 0");
    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ after frame 0");
    check_stats_edges(f0, short_row_start(0, f1, 1) + 300, "frame 0 statistics");

    // reset while idle
    pulse_reg_reset(1'b0);
    access_after_reg_reset(12, 1'b1);

    // reset during a write that may already be in the core
    fork
      reg_access(1'b1, ADDR_IRQ_EN, 32'h0000_003F, value, acknowledged);
      begin
        wait (reg_req === 1'b1);
        repeat (5) @(negedge reg_clk);
        pulse_reg_reset(1'b0);
      end
    join
    reg_access(1'b0, ADDR_IRQ_EN, '0, value, acknowledged, 1'b1);
    if (!acknowledged || (value !== 32'h0000_003F && value !== {24'h0, irq_enable_value}))
      fail($sformatf("IRQ_EN reads 0x%08x after a write cut by reg_rst_n", value));
    irq_enable_value = value[7:0];
    access_after_reg_reset(13, 1'b1);

    // reset while reg_ack is high and reg_req still up
    fork
      reg_access(1'b0, ADDR_ID, '0, value, acknowledged, 1'b0, 1'b1);
      begin
        wait (reg_req === 1'b1);
        do @(negedge reg_clk); while (reg_ack !== 1'b1);
        repeat (2) @(negedge reg_clk);
        pulse_reg_reset(1'b1);
      end
    join
    access_after_reg_reset(14, 1'b1);

    // reset just after reg_req falls, with reg_ack still high
    fork
      reg_access(1'b0, ADDR_STATUS, '0, value, acknowledged);
      begin
        wait (reg_req === 1'b1);
        do @(negedge reg_clk); while (reg_ack !== 1'b1);
        pulse_reg_reset(1'b1);
      end
    join
    access_after_reg_reset(15, 1'b1);
    note("reg_rst_n pulses with interrupts pending done");

    reg_write(ADDR_IRQ_EN, 32'h0000_000F);
    reg_write(ADDR_IRQ, 32'h0000_000F);
    wait_frame(f1);
    wait_ready(4'hF, "frame 1");
    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ after frame 1");
    check_stats_all(f1, "frame 1 statistics");
  endtask

  task automatic test_config();
    int f0;
    int f1;
    int f2;
    int f3;
    longint start;
    longint tuser_cycle [CHANNELS];
    longint clear_request [CHANNELS];
    longint clear_ack [CHANNELS];
    int old_set;
    int new_set;
    string choice;

    // reset values
    expect_reg(ADDR_ID, ID_VALUE, '1, "ID");
    expect_reg(ADDR_ENABLE, 32'h0, '1, "ENABLE reset");
    expect_reg(ADDR_HOLD, 32'h0, '1, "HOLD reset");
    expect_reg(ADDR_STATUS, 32'h0, '1, "STATUS reset");
    expect_reg(ADDR_IRQ, 32'h0, '1, "IRQ reset");
    expect_reg(ADDR_IRQ_EN, 32'h0, '1, "IRQ_EN reset");
    for (int c = 0; c < CHANNELS; c++)
      for (int w = 0; w < 6; w++)
        expect_reg(channel_address(c, w), SET_RESET[w], '1, $sformatf("channel %0d word %0d reset", c, w));

    // field widths, read-only and unmapped addresses
    reg_write(ADDR_HOLD, '1);
    expect_reg(ADDR_HOLD, 32'h0000_000F, '1, "HOLD width");
    reg_write(ADDR_HOLD, '0);
    reg_write(ADDR_IRQ_EN, '1);
    expect_reg(ADDR_IRQ_EN, 32'h0000_00FF, '1, "IRQ_EN width");
    reg_write(ADDR_IRQ_EN, '0);
    reg_write(channel_address(2, 0), '1);
    expect_reg(channel_address(2, 0), 32'h0000_01FF, '1, "RATIO width");
    reg_write(channel_address(2, 1), '1);
    expect_reg(channel_address(2, 1), 32'h0000_07FF, '1, "HEIGHT width");
    reg_write(ADDR_ID, 32'h0);
    expect_reg(ADDR_ID, ID_VALUE, '1, "ID after a write");
    expect_reg(16'h0003, ID_VALUE, '1, "ID with address bits 1:0 set");
    reg_write(ADDR_STATUS, '1);
    expect_reg(ADDR_STATUS, 32'h0, '1, "STATUS after a write");
    reg_write(16'h0018, '1);
    expect_reg(16'h0018, 32'h0, '1, "unmapped 0x0018");
    reg_write(16'h00A0, '1);
    expect_reg(16'h00A0, 32'h0, '1, "unmapped 0x00A0");
    expect_reg(16'h0FFC, 32'h0, '1, "unmapped 0x0FFC");
    note("reset values and register fields checked");

    // frames 0 to 2 start on all channels in one cycle
    program_all(4'hF, 8'h0F);
    start = cycle + 200;
    f0 = add_frame_all(start, LINE, 0, 1'b1);
    f1 = add_frame_all(frame_end(f0), LINE, 1, 1'b1);
    f2 = add_frame(0, frame_end(f1), LINE, set_of(0, 0), 1'b1, set_of(1, 0), -1);
    for (int c = 1; c < CHANNELS; c++)
      f2 = add_frame(c, frame_end(f1), LINE, set_of(c, 0), 1'b1, set_of((c + 1) % CHANNELS, 0), -1);

    // Frame 3 starts 600 cycles later on each channel, so each meets its own register sequence
    for (int c = 0; c < CHANNELS; c++) begin
      f3 = add_frame(c, frame_end(f2) + LINE + 600 * c, LINE, set_of(c, 1), 1'b1, -1, -1);
      tuser_cycle[c] = short_row_start(c, f3, 0);
    end

    // Copy 3 waits behind copies 0 to 2, so it is queued or running for 24 cycles or more
    wait_cycle(short_row_start(0, f0, 0));
    expect_reg(ADDR_STATUS, 32'h0000_08F0, 32'h0000_08FF, "STATUS at four frame starts in one cycle");

    // hold the active set over frame 1 while other values are written
    wait_cycle(short_row_start(0, f0, 0) + 200);
    reg_write(ADDR_HOLD, 32'h0000_000F);
    expect_reg(ADDR_HOLD, 32'h0000_000F, '1, "HOLD set");
    for (int c = 0; c < CHANNELS; c++) program_channel(c, (c + 1) % CHANNELS, 0, 5);
    if (cycle >= short_row_start(0, f1, 0)) fail("bench timing: held writes not done before frame 1");
    note("HOLD set and channel n given channel n+1's configuration before frame 1");

    wait_frame(f0);
    wait_ready(4'hF, "frame 0");
    check_stats_edges(f0, short_row_start(0, f1, 1) + 300, "frame 0 statistics");

    // release the hold after frame 1 has started
    wait_cycle(short_row_start(0, f1, 0) + 200);
    reg_write(ADDR_HOLD, 32'h0);
    note("HOLD cleared after frame 1 started");
    wait_frame(f1);
    wait_ready(4'hF, "frame 1");
    check_stats_edges(f1, short_row_start(0, f2, 1) + 300, "frame 1 statistics");
    wait_frame(f2);
    wait_ready(4'hF, "frame 2");
    check_stats_edges(f2, short_row_start(0, f3, 1) + 300, "frame 2 statistics");

    // channel 0 finishes its held writes well before its frame start
    reg_write(ADDR_HOLD, 32'h0000_0001);
    program_channel(0, 2, 0, 5);
    reg_write(ADDR_HOLD, 32'h0);
    clear_request[0] = reg_req_cycle;
    clear_ack[0] = reg_ack_cycle;

    // channel 1 clears its hold just as its frame starts
    reg_write(ADDR_HOLD, 32'h0000_0002);
    program_channel(1, 3, 0, 5);
    wait_cycle(tuser_cycle[1] - 3);
    reg_write(ADDR_HOLD, 32'h0);
    clear_request[1] = reg_req_cycle;
    clear_ack[1] = reg_ack_cycle;

    // channel 2 starts its frame in the middle of its held writes
    reg_write(ADDR_HOLD, 32'h0000_0004);
    program_channel(2, 0, 0, 2);
    wait_cycle(tuser_cycle[2] + 5);
    program_channel(2, 0, 3, 5);
    reg_write(ADDR_HOLD, 32'h0);
    clear_request[2] = reg_req_cycle;
    clear_ack[2] = reg_ack_cycle;

    // channel 3 sets its hold as its frame starts
    wait_cycle(tuser_cycle[3] - 2);
    reg_write(ADDR_HOLD, 32'h0000_0008);
    program_channel(3, 1, 0, 5);
    reg_write(ADDR_HOLD, 32'h0);
    clear_request[3] = reg_req_cycle;
    clear_ack[3] = reg_ack_cycle;

    // decide what frame 3 may use on each channel
    for (int c = 0; c < CHANNELS; c++) begin
      old_set = set_of((c + 1) % CHANNELS, 1);
      new_set = set_of((c + 2) % CHANNELS, 1);
      if (clear_ack[c] < tuser_cycle[c]) set_expect(c, f3, new_set, -1);
      else if (clear_request[c] >= tuser_cycle[c] + 40) set_expect(c, f3, old_set, -1);
      else set_expect(c, f3, old_set, new_set);
      choice = "old set";
      if (frame_expect[c][f3][0] == new_set) choice = "new set";
      if (frame_expect[c][f3][1] >= 0) choice = "old or new set";
      note($sformatf("channel %0d frame 3: start %0d, HOLD clear requested %0d, acknowledged %0d, expecting %s",
                     c, tuser_cycle[c], clear_request[c], clear_ack[c], choice));
    end
    if (cycle >= short_row_start(0, f3, 1)) fail("bench timing: frame 3 sequences ran too long");
    for (int c = 0; c < CHANNELS; c++) expect_channel_set(c, (c + 2) % CHANNELS, "pending set after frame 3 writes");

    wait_frame(f3);
    wait_ready(4'hF, "frame 3");
    expect_reg(ADDR_STATUS, 32'h0000_000F, '1, "STATUS after frame 3");
    check_stats_all(f3, "frame 3 statistics");
  endtask

  task automatic test_stats();
    int f;
    int last_row;
    int zone_height;
    longint start;
    program_all(4'hF, 8'h00);
    start = cycle + 200;
    f = add_frame_all(start, LINE, 0, 1'b1);
    note("zones frame sent on all four channels");

    // armed but not yet started
    wait_cycle(start + LINE);
    expect_reg(ADDR_STATUS, 32'h0, '1, "STATUS while armed");

    // read finished zone rows while later records are added
    zone_height = scene_height >> 3;
    for (int zone_row = 0; zone_row < 7; zone_row++) begin
      last_row = (zone_row + 1) * zone_height - 1;
      wait_rows(f, last_row + 1, 400);
      if (zone_row == 3) expect_reg(ADDR_STATUS, 32'h0000_00F0, 32'h0000_0FFF, "STATUS during the frame");
      for (int ch = 0; ch < CHANNELS; ch++)
        check_stats(ch, matched_set(ch, f), 8 * zone_row, 8 * zone_row + 7, 0,
                    $sformatf("zone row %0d during the frame", zone_row));
    end

    // ready bits and interrupts
    wait_frame(f);
    wait_ready(4'hF, "zones frame");
    expect_reg(ADDR_STATUS, 32'h0000_000F, '1, "STATUS after the frame");
    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ after the frame");
    expect_irq_line(1'b0, "interrupts disabled");
    reg_write(ADDR_IRQ, 32'h0);
    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ after writing zeros");
    reg_write(ADDR_IRQ_EN, 32'h0000_0001);
    expect_irq_line(1'b1, "IRQ_EN bit 0");
    reg_write(ADDR_IRQ, 32'h0000_0001);
    expect_reg(ADDR_IRQ, 32'h0000_000E, '1, "IRQ after clearing bit 0");
    expect_irq_line(1'b0, "bit 0 cleared");
    reg_write(ADDR_IRQ_EN, 32'h0000_0004);
    expect_irq_line(1'b1, "IRQ_EN bit 2");
    reg_write(ADDR_IRQ, 32'h0000_000E);
    expect_reg(ADDR_IRQ, 32'h0, '1, "IRQ after clearing all");
    expect_irq_line(1'b0, "all cleared");
    expect_reg(ADDR_STATUS, 32'h0000_000F, '1, "STATUS after clearing IRQ");
    note("ready bits and interrupt bits checked");
    check_stats_all(f, "zones statistics");

    // addresses beside the statistics words
    expect_reg(ADDR_LUMA + 16'h0003, luma_words[matched_set(0, f) * ZONES], '1, "LUMA with address bits 1:0 set");
    expect_reg(16'h1400, 32'h0, '1, "unmapped 0x1400");
    expect_reg(16'h2400, 32'h0, '1, "unmapped 0x2400");
    expect_reg(16'h3000, 32'h0, '1, "unmapped 0x3000");
    expect_reg(16'hFFFC, 32'h0, '1, "unmapped 0xFFFC");
    reg_write(luma_address(1, 9), 32'h0);
    expect_reg(luma_address(1, 9), luma_words[matched_set(1, f) * ZONES + 9], '1, "LUMA after a write");
    note($sformatf("longest register access %0d reg_clk cycles", reg_wait_max));
  endtask

  task automatic test_malformed();
    int f0;
    int f1;
    int f2;
    int f3;
    int f4;
    int f5;
    longint start;
    program_all(4'hF, 8'hF0);
    start = cycle + 200;

    // frame 0: broken row ends and a tvalid gap
    f0 = add_frame_all(start, LINE, 0, 1'b1);
    set_defect(0, LONG, f0, 5, DEFECT_NO_TLAST, 0);
    set_defect(1, SHORT, f0, 3, DEFECT_NO_TLAST, 0);
    set_defect(2, SHORT, f0, 4, DEFECT_EARLY_TLAST, 0);
    set_defect(3, LONG, f0, 2, DEFECT_GAP, 0);
    f1 = add_frame_all(frame_end(f0), LINE, 1, 1'b1);

    // frame 2: missing and stray tuser, a short row alone, a short row after the last
    f2 = add_frame_all(frame_end(f1), LINE, 0, 1'b1);
    set_defect(0, SHORT, f2, 0, DEFECT_NO_TUSER, 0);
    set_defect(1, LONG, f2, 3, DEFECT_TUSER_INSIDE, 0);
    set_defect(2, SHORT, f2, 2, DEFECT_ALONE, 0);
    set_defect(2, LONG, f2, 4, DEFECT_NONE, ALONE_DELAY);
    add_row(3, SHORT, frame_end(f2), f2, scene_height, DEFECT_EXTRA);
    f3 = add_frame_all(frame_end(f2) + LINE, LINE, 1, 1'b1);

    // frame 4: a short tuser in a running frame, the other stream's row faults, a long row after the last
    f4 = add_frame_all(frame_end(f3), LINE, 1, 1'b1);
    set_defect(0, SHORT, f4, 3, DEFECT_TUSER_START, 0);
    set_defect(1, SHORT, f4, 5, DEFECT_GAP, 0);
    set_defect(2, LONG, f4, 6, DEFECT_EARLY_TLAST, 0);
    add_row(3, LONG, frame_start[3][f4] + scene_height * LINE, f4, scene_height, DEFECT_EXTRA);
    f5 = add_frame_all(frame_end(f4), LINE, 0, 1'b1);
    note("frames 0 to 5 sent; frames 0, 2 and 4 carry one framing error per channel");

    // framing errors of frame 0
    wait_cycle(frame_start[0][f1] + LINE + 200);
    expect_reg(ADDR_IRQ, 32'h0000_00F0, '1, "IRQ after frame 0");
    expect_irq_line(1'b1, "framing errors enabled");
    expect_reg(ADDR_STATUS, 32'h0, 32'h0000_0F0F, "STATUS ready bits after frame 0");
    reg_write(ADDR_IRQ, 32'h0000_00F0);
    expect_reg(ADDR_IRQ, 32'h0, '1, "IRQ after clearing");
    expect_irq_line(1'b0, "framing errors cleared");

    // frame 1 merges after re-arming
    wait_frame(f1);
    wait_ready(4'hF, "frame 1");
    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ after frame 1");
    check_stats_edges(f1, short_row_start(0, f2, 1) + 300, "frame 1 statistics");
    reg_write(ADDR_IRQ, 32'h0000_000F);

    // framing errors of frame 2, after records on channels 1 to 3
    wait_cycle(frame_start[0][f3] + LINE + 200);
    expect_reg(ADDR_IRQ, 32'h0000_00F0, '1, "IRQ after frame 2");
    expect_reg(ADDR_STATUS, 32'h0000_0001, 32'h0000_0F0F, "STATUS ready bits after frame 2");
    reg_write(ADDR_IRQ, 32'h0000_00F0);

    wait_frame(f3);
    wait_ready(4'hF, "frame 3");
    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ after frame 3");
    check_stats_edges(f3, short_row_start(0, f4, 1) + 300, "frame 3 statistics");
    reg_write(ADDR_IRQ, 32'h0000_000F);

    // framing errors of frame 4, all after its first records
    wait_cycle(frame_start[0][f5] + LINE + 200);
    expect_reg(ADDR_IRQ, 32'h0000_00F0, '1, "IRQ after frame 4");
    expect_reg(ADDR_STATUS, 32'h0, 32'h0000_0F0F, "STATUS ready bits after frame 4");
    reg_write(ADDR_IRQ, 32'h0000_00F0);

    wait_frame(f5);
    wait_ready(4'hF, "frame 5");
    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ after frame 5");
    check_stats_all(f5, "frame 5 statistics");
  endtask

  task automatic test_enable();
    int f0;
    int f1;
    int f2;
    longint start;
    program_all(4'hF, 8'h0F);
    start = cycle + 200;
    f0 = add_frame_all(start, LINE, 0, 1'b1);
    for (int ch = 0; ch < CHANNELS; ch++)
      f1 = add_frame(ch, frame_end(f0), LINE, set_of(ch, 1), ch == 3, ch == 3 ? set_of(ch, 1) : -1, -1);
    f2 = add_frame_all(frame_end(f1), LINE, 0, 1'b1);
    note("frames 0 to 2 sent");

    // clear channels 0 and 1 in mid-frame
    wait_cycle(start + 5 * LINE);
    reg_write(ADDR_ENABLE, 32'h0000_000C);
    expect_reg(ADDR_ENABLE, 32'h0000_000C, '1, "ENABLE cleared for channels 0 and 1");
    note("channels 0 and 1 disabled in frame 0");

    wait_frame(f0);
    wait_ready(4'hF, "frame 0");
    expect_reg(ADDR_STATUS, 32'h0000_000F, '1, "STATUS after frame 0");
    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ after frame 0");
    reg_write(ADDR_IRQ, 32'h0000_000F);

    // disarm channel 2 before its short frame, then enable all before the short tuser
    wait_cycle(frame_start[0][f1] + LINE / 2);
    reg_write(ADDR_ENABLE, 32'h0000_0008);
    reg_write(ADDR_ENABLE, 32'h0000_000F);
    if (cycle >= short_row_start(0, f1, 0) - 100) fail("bench timing: ENABLE writes not done before frame 1");
    note("channel 2 disarmed and all channels enabled again before frame 1's short tuser");

    wait_cycle(short_row_start(0, f1, 2));
    expect_reg(ADDR_STATUS, 32'h0000_0080, 32'h0000_0FF0, "STATUS with only channel 3 in frame 1");

    // channels 0 and 1 keep frame 0's sums while frame 1 runs
    check_stats(0, set_of(0, 0), 0, ZONES - 1, 0, "frame 0 statistics");
    check_stats(1, set_of(1, 0), 0, ZONES - 1, 0, "frame 0 statistics");

    wait_frame(f1);
    wait_ready(4'h8, "frame 1");
    expect_reg(ADDR_STATUS, 32'h0000_000F, '1, "STATUS after frame 1");
    expect_reg(ADDR_IRQ, 32'h0000_0008, '1, "IRQ after frame 1");
    reg_write(ADDR_IRQ, 32'h0000_0008);

    wait_frame(f2);
    wait_ready(4'hF, "frame 2");
    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ after frame 2");
    check_stats_all(f2, "frame 2 statistics");
  endtask

  // Check the pending sets of all four channels
  task automatic expect_pending_sets(input logic [31:0] words [CHANNELS][6], input string what);
    for (int ch = 0; ch < CHANNELS; ch++)
      for (int w = 0; w < 6; w++)
        expect_reg(channel_address(ch, w), words[ch][w], SET_MASK[w],
                   $sformatf("%s, channel %0d word %0d", what, ch, w));
  endtask

  // Test mode bypasses both reset synchronizers, so every reset pulse here reaches its flops directly
  task automatic test_in_test_mode();
    logic [31:0] reset_words [CHANNELS][6];
    logic [31:0] written [CHANNELS][6];
    logic [31:0] value;
    bit acknowledged;
    longint start;
    longint release_cycle;
    int f;

    // read the reset values
    for (int ch = 0; ch < CHANNELS; ch++)
      for (int w = 0; w < 6; w++) reset_words[ch][w] = SET_RESET[w];
    expect_reg(ADDR_ID, ID_VALUE, '1, "ID in test mode");
    expect_reg(ADDR_ENABLE, 32'h0, '1, "ENABLE after reset");
    expect_reg(ADDR_HOLD, 32'h0, '1, "HOLD after reset");
    expect_reg(ADDR_STATUS, 32'h0, '1, "STATUS after reset");
    expect_reg(ADDR_IRQ, 32'h0, '1, "IRQ after reset");
    expect_reg(ADDR_IRQ_EN, 32'h0, '1, "IRQ_EN after reset");
    expect_pending_sets(reset_words, "pending set after reset");
    expect_irq_line(1'b0, "no interrupt after reset");
    note("reset values read with test_mode at 1");

    // write the writable registers, ID and an unmapped word
    for (int ch = 0; ch < CHANNELS; ch++)
      for (int w = 0; w < 6; w++) begin
        written[ch][w] = 32'h9E37_79B9 * 32'(6 * ch + w + 1);
        reg_write(channel_address(ch, w), written[ch][w]);
      end
    reg_write(ADDR_HOLD, 32'h0000_0005);
    reg_write(ADDR_IRQ_EN, 32'h0000_00F0);
    reg_write(ADDR_ENABLE, 32'h0000_000F);
    reg_write(ADDR_ID, 32'h0);
    reg_write(16'h3000, 32'hFFFF_FFFF);
    expect_pending_sets(written, "pending set written");
    expect_reg(ADDR_HOLD, 32'h0000_0005, '1, "HOLD written");
    expect_reg(ADDR_IRQ_EN, 32'h0000_00F0, '1, "IRQ_EN written");
    expect_reg(ADDR_ENABLE, 32'h0000_000F, '1, "ENABLE written");
    expect_reg(ADDR_ID, ID_VALUE, '1, "ID after a write");
    expect_reg(16'h3000, 32'h0, '1, "unmapped 0x3000 after a write");
    note("registers written and read back");

    // end long row 1 early on every channel
    start = cycle + 200;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      f = add_long_rows(ch, start, LINE, set_of(ch, 0), 2);
      set_defect(ch, LONG, f, 1, DEFECT_EARLY_TLAST, 0);
    end
    wait_cycle(start + LINE + EARLY_BEAT + 100);
    expect_reg(ADDR_IRQ, 32'h0000_00F0, '1, "IRQ after the framing errors");
    expect_reg(ADDR_STATUS, 32'h0, '1, "STATUS after the framing errors");
    expect_irq_line(1'b1, "framing errors enabled");
    reg_write(ADDR_IRQ, 32'h0000_0010);
    expect_reg(ADDR_IRQ, 32'h0000_00E0, '1, "IRQ after clearing bit 4");
    expect_irq_line(1'b1, "framing errors of channels 1 to 3 pending");
    note("framing errors raised on long row 1");

    // pulse reg_rst_n alone, then access in the first reg_clk cycle after it
    pulse_reg_reset(1'b0);
    fork
      reg_access(1'b0, ADDR_IRQ, '0, value, acknowledged, 1'b1);
      begin
        repeat (IRQ_LAG) @(negedge reg_clk);
        if (reg_irq !== 1'b1) fail("reg_irq not back three reg_clk cycles after reg_rst_n");
      end
    join
    if (!acknowledged || value !== 32'h0000_00E0)
      fail($sformatf("first access after reg_rst_n reads IRQ 0x%08x, expected 0x000000e0", value));
    expect_reg(ADDR_IRQ_EN, 32'h0000_00F0, '1, "IRQ_EN kept over reg_rst_n");
    expect_reg(ADDR_HOLD, 32'h0000_0005, '1, "HOLD kept over reg_rst_n");
    expect_pending_sets(written, "pending set kept over reg_rst_n");
    note("reg_rst_n cleared the port and left the core");

    // assert rst_n with a read of HEIGHT waiting
    release_cycle = -1;
    fork
      reg_access(1'b0, channel_address(2, 1), '0, value, acknowledged, 1'b0, 1'b0, 400);
      begin
        wait (reg_req === 1'b1);
        repeat (2) @(negedge reg_clk);
        if (reg_ack !== 1'b0) fail("read of HEIGHT finished before rst_n");
        release_cycle = cycle + 80;
        pulse_core_reset(release_cycle);
      end
    join
    if (!acknowledged || value !== SET_RESET[1])
      fail($sformatf("read of HEIGHT waiting over rst_n returns 0x%08x, expected the reset value 0x%08x",
                     value, SET_RESET[1]));
    else if (reg_ack_cycle <= release_cycle)
      fail($sformatf("read of HEIGHT acknowledged in cycle %0d, before rst_n was released in cycle %0d",
                     reg_ack_cycle, release_cycle));
    expect_reg(ADDR_ENABLE, 32'h0, '1, "ENABLE after rst_n");
    expect_reg(ADDR_HOLD, 32'h0, '1, "HOLD after rst_n");
    expect_reg(ADDR_STATUS, 32'h0, '1, "STATUS after rst_n");
    expect_reg(ADDR_IRQ, 32'h0, '1, "IRQ after rst_n");
    expect_reg(ADDR_IRQ_EN, 32'h0, '1, "IRQ_EN after rst_n");
    expect_irq_line(1'b0, "interrupts after rst_n");
    expect_pending_sets(reset_words, "pending set after rst_n");
    note("rst_n returned the core to its reset values");

    // write ENABLE in the first reg_clk cycle after a second rst_n pulse
    pulse_core_reset(cycle + 24);
    reg_access(1'b1, ADDR_ENABLE, 32'h0000_0003, value, acknowledged, 1'b1);
    if (!acknowledged) fail("write of ENABLE in the first reg_clk cycle after rst_n not acknowledged");
    expect_reg(ADDR_ENABLE, 32'h0000_0003, '1, "ENABLE written right after rst_n");
  endtask

  // Change test_mode at a falling clk edge between frames, with no record or statistics read in progress
  task automatic set_test_mode(input logic level);
    @(negedge clk);
    test_mode = level;
    note($sformatf("test_mode set to %b", level));
  endtask

  // Statistics words keep frame 0's sums over a test-mode interval in which records arrive
  task automatic test_stats_over_test_mode();
    int f0;
    int f1;
    int f2;
    longint start;
    logic [31:0] value;

    // final sums of frame 0
    program_all(4'hF, 8'h0F);
    start = cycle + 200;
    f0 = add_frame_all(start, LINE, 0, 1'b1);
    note("frame 0 sent with test_mode at 0");
    wait_frame(f0);
    wait_ready(4'hF, "frame 0");
    check_stats_edges(f0, 0, "frame 0 statistics before test mode");
    reg_write(ADDR_IRQ, 32'h0000_000F);
    expect_reg(ADDR_IRQ, 32'h0, '1, "IRQ cleared before test mode");

    // The SRAMs are deselected, so frame 1's merged beats are not judged
    check_on = 1'b0;
    set_test_mode(1'b1);
    start = cycle + 200;
    f1 = add_frame_all(start, LINE, 1, 1'b0);
    note("frame 1 sent with test_mode at 1");

    // first records clear the ready bits
    wait_cycle(short_row_start(0, f1, 2));
    expect_reg(ADDR_STATUS, 32'h0000_00F0, 32'h0000_0FFF, "STATUS during frame 1 in test mode");

    // read and write statistics words while records arrive
    reg_read(luma_address(0, 3), value);
    note($sformatf("LUMA of channel 0 zone 3 read in test mode: 0x%08x, not judged", value));
    reg_read(ghost_address(2, 60), value);
    note($sformatf("GHOSTSUM of channel 2 zone 60 read in test mode: 0x%08x, not judged", value));
    reg_write(luma_address(1, 5), 32'hFFFF_FFFF);
    reg_write(ghost_address(3, 58), 32'h0);

    // the last records set the ready bits and interrupts
    wait_cycle(frame_end(f1));
    wait_ready(4'hF, "frame 1 in test mode");
    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ after frame 1 in test mode");
    expect_irq_line(1'b1, "ready events in test mode");

    // pulse both resets inside the interval
    pulse_reg_reset(1'b0);
    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ kept over reg_rst_n in test mode");
    pulse_core_reset(cycle + 24);
    expect_reg(ADDR_STATUS, 32'h0, '1, "STATUS after rst_n in test mode");
    expect_reg(ADDR_IRQ, 32'h0, '1, "IRQ after rst_n in test mode");
    note("both resets pulsed with test_mode at 1");

    // frame 0's sums are back
    set_test_mode(1'b0);
    check_stats_edges(f0, 0, "frame 0 statistics after test mode");
    expect_reg(ADDR_STATUS, 32'h0, '1, "STATUS after test mode");

    // a frame after the interval replaces them
    check_on = 1'b1;
    program_all(4'hF, 8'h0F);
    start = cycle + 200;
    f2 = add_frame_all(start, LINE, 1, 1'b1);
    note("frame 2 sent with test_mode at 0");
    wait_frame(f2);
    wait_ready(4'hF, "frame 2");
    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ after frame 2");
    check_stats_edges(f2, 0, "frame 2 statistics");
  endtask

  // Run one access with a rst_n pulse of width cycles placed offset cycles after its request
  task automatic access_over_core_reset(input bit write, input int offset, input int width,
                                        inout int early, inout int late);
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    bit acknowledged;
    bit after_fall;
    real request_time;
    longint fall_cycle;
    string kind;
    string label;

    // GHOST1 of channel 1 for a write, IRQ_EN set beforehand for a read
    if (write) begin
      kind = "write";
      address = channel_address(1, 3);
      data = 32'h0000_1009;
    end else begin
      kind = "read";
      address = ADDR_IRQ_EN;
      data = '0;
      reg_write(ADDR_IRQ_EN, 32'h0000_00BC);
    end

    fork
      reg_access(write, address, data, value, acknowledged, 1'b0, 1'b0, 400);
      begin
        wait (reg_req === 1'b1);
        request_time = $realtime;
        @(negedge clk);
        repeat (offset) @(negedge clk);
        fall_cycle = cycle + 1;
        pulse_core_reset(fall_cycle + width);
      end
    join
    label = $sformatf("%s of 0x%04x, rst_n low for %0d cycles from %0.1f ns after reg_req",
                      kind, address, width, core_reset_fall - request_time);
    if (!acknowledged) begin
      fail($sformatf("%s: not acknowledged", label));
      return;
    end

    // An access acknowledged after the fall must have been carried out on the reset values
    after_fall = ack_rise > core_reset_fall;
    if (after_fall) late++;
    else early++;
    if (after_fall) label = $sformatf("%s, reg_ack %0.1f ns after the fall", label, ack_rise - core_reset_fall);
    else label = $sformatf("%s, reg_ack %0.1f ns before the fall", label, core_reset_fall - ack_rise);
    if (write) begin
      expected = after_fall ? 32'h0000_1009 : SET_RESET[3];
      expect_reg(address, expected, '1, label);
    end else begin
      expected = after_fall ? 32'h0 : 32'h0000_00BC;
      if (value !== expected) fail($sformatf("%s: reg_rdata 0x%08x, expected 0x%08x", label, value, expected));
      expect_reg(ADDR_IRQ_EN, 32'h0, '1, $sformatf("%s: IRQ_EN after rst_n", label));
    end
    note(label);
  endtask

  // rst_n pulses swept across one write and one read, from the request to past the acknowledge
  task automatic test_core_reset_access();
    int span [2];
    int widths [2] = '{2, 12};
    int early;
    int late;
    string kind;
    logic [31:0] value;

    // measure an undisturbed access of each kind
    reg_write(channel_address(1, 3), 32'h0000_1009);
    span[1] = int'(reg_ack_cycle - reg_req_cycle) + 4;
    reg_write(ADDR_IRQ_EN, 32'h0000_00BC);
    reg_read(ADDR_IRQ_EN, value);
    span[0] = int'(reg_ack_cycle - reg_req_cycle) + 4;
    if (value !== 32'h0000_00BC) fail($sformatf("IRQ_EN reads 0x%08x before the sweep, expected 0x000000bc", value));
    note($sformatf("sweeps run to %0d cycles after reg_req for a write and %0d for a read", span[1], span[0]));

    ack_watch_on = 1'b1;
    for (int write = 1; write >= 0; write--)
      foreach (widths[w]) begin
        kind = write ? "write" : "read";
        early = 0;
        late = 0;
        for (int offset = 0; offset <= span[write]; offset++)
          access_over_core_reset(write, offset, widths[w], early, late);
        note($sformatf("%s with %0d-cycle rst_n pulses: %0d points acknowledged before the fall, %0d after",
                       kind, widths[w], early, late));
        if (early == 0 || late == 0)
          fail($sformatf("%s with %0d-cycle rst_n pulses: sweep does not reach both sides of reg_ack",
                         kind, widths[w]));
      end
    ack_watch_on = 1'b0;

    // check that the port and core still answer normally
    expect_reg(ADDR_ID, ID_VALUE, '1, "ID after the sweeps");
    reg_write(channel_address(1, 3), 32'h0000_2AB7);
    expect_reg(channel_address(1, 3), 32'h0000_2AB7, '1, "GHOST1 of channel 1 after the sweeps");
  endtask

  // Add a merged frame whose last short row follows a line period of tail_line, then long row 0
  // alone one line period after that row and again one line period later, where the next frame starts
  function automatic int add_rearm_frame(input int channel, input longint start, input int frame,
                                         input longint tail_line, output longint last_short,
                                         output longint next_start);
    int index;
    index = add_frame(channel, start, FAST_LINE, set_of(channel, frame), 1'b1, set_of(channel, frame), -1);
    set_defect(channel, SHORT, index, scene_height - 1, DEFECT_NONE, int'(tail_line - FAST_LINE));
    last_short = start + scene_height * FAST_LINE + tail_line;

    // The lone row carries the running frame's pixels, so a frame armed on it would merge wrongly
    void'(add_long_rows(channel, last_short + FAST_LINE, FAST_LINE, set_of(channel, frame), 1));
    next_start = last_short + 2 * FAST_LINE;
    return index;
  endfunction

  // Judge the running frame's last row, its records and frame-end event once every channel is done
  task automatic check_rearm_stage(input int stage, input int index, input int next,
                                   input longint row_time_end [CHANNELS]);
    longint done_cycle;
    longint deadline;
    string what;
    what = $sformatf("frame %0d", index);

    done_cycle = 0;
    deadline = -1;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (row_time_end[ch] > done_cycle) done_cycle = row_time_end[ch];
      if (next >= 0 && (deadline < 0 || short_row_start(ch, next, 1) < deadline))
        deadline = short_row_start(ch, next, 1);
    end
    wait_cycle(done_cycle + LAG_LIMIT + 20);
    for (int ch = 0; ch < CHANNELS; ch++)
      if (!frame_done[ch][index])
        fail($sformatf("channel %0d %s: %0d of %0d beats arrived, last row %0d of %0d beats",
                       ch, what, frame_beats[ch][index], frame_height[ch][index] * WIDTH,
                       frame_last_row_beats[ch][index], WIDTH));

    wait_ready(4'hF, what);
    expect_reg(ADDR_STATUS, 32'h0000_000F, '1, $sformatf("STATUS after %s", what));
    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, $sformatf("IRQ after %s", what));
    if (next >= 0) check_stats_edges(index, deadline + 300, $sformatf("%s statistics", what));
    else check_stats_all(index, $sformatf("%s statistics", what));
    reg_write(ADDR_IRQ, 32'h0000_000F);
    note($sformatf("stage %0d: %s closed on every channel", stage, what));
  endtask

  // A second long tuser after the running frame's last short row, placed in row time H
  task automatic test_rearm();
    localparam int POINTS = 8;
    int offsets [POINTS] = '{0, 640, 1280, 1920, 2284, 2500, 2558, 2559};
    int frames [3];
    longint start [CHANNELS];
    longint tail_line;
    longint last_short;
    longint row_time_end [CHANNELS];
    int point;
    bit differs;

    // The lone long row 0 must differ from the next frame's, or arming on it would go unseen
    for (int ch = 0; ch < CHANNELS; ch++) begin
      differs = 1'b0;
      for (int x = 0; x < WIDTH; x++)
        if (long_pixels[set_of(ch, 0) * FRAME_PIXELS + x] !== long_pixels[set_of(ch, 1) * FRAME_PIXELS + x])
          differs = 1'b1;
      if (!differs) fail($sformatf("scene %s: channel %0d long row 0 is the same in both frames", scene_name, ch));
    end

    program_all(4'hF, 8'h0F);

    // Row time H starts tail_line after short row H-1 and the second long tuser comes two line
    // periods after that row, so a shorter tail line places the tuser later in row time H.
    // Frame 0 ends its last short row in one cycle on all channels.
    last_short = cycle + 200 + (scene_height + 2) * FAST_LINE;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      tail_line = 2 * FAST_LINE - offsets[ch];
      start[ch] = last_short - scene_height * FAST_LINE - tail_line;
    end

    // schedule two frames with a re-arm each, then a plain frame
    for (int stage = 0; stage < 2; stage++)
      for (int ch = 0; ch < CHANNELS; ch++) begin
        point = CHANNELS * stage + ch;
        tail_line = 2 * FAST_LINE - offsets[point];
        frames[stage] = add_rearm_frame(ch, start[ch], stage, tail_line, last_short, start[ch]);
        note($sformatf("stage %0d channel %0d: short row %0d at cycle %0d, row time H from %0d, second long tuser at %0d, %0d cycles into it",
                       stage, ch, scene_height - 1, last_short, last_short + tail_line,
                       start[ch], offsets[point]));
      end
    for (int ch = 0; ch < CHANNELS; ch++)
      frames[2] = add_frame(ch, start[ch], FAST_LINE, set_of(ch, 0), 1'b1, set_of(ch, 0), -1);

    // judge each stage, then the last frame
    for (int stage = 0; stage < 2; stage++) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        tail_line = 2 * FAST_LINE - offsets[CHANNELS * stage + ch];
        row_time_end[ch] = frame_start[ch][frames[stage]] + scene_height * FAST_LINE + 2 * tail_line + WIDTH;
      end
      check_rearm_stage(stage, frames[stage], frames[stage + 1], row_time_end);
    end
    for (int ch = 0; ch < CHANNELS; ch++) row_time_end[ch] = frame_start[ch][frames[2]] + (scene_height + 2) * FAST_LINE + WIDTH;
    check_rearm_stage(2, frames[2], -1, row_time_end);
  endtask

  // End of run

  task automatic finish_run();
    repeat (200) @(negedge clk);
    for (int ch = 0; ch < CHANNELS; ch++)
      for (int i = 0; i < frame_count[ch]; i++)
        if (frame_merged[ch][i] && frame_cut[ch][i] < 0 && !frame_done[ch][i])
          fail($sformatf("channel %0d frame %0d: %0d of %0d beats arrived", ch, i,
                         frame_beats[ch][i], frame_height[ch][i] * WIDTH));

    // reg_rdata judged in and out of reset
    note($sformatf("reg_rdata judged at %0d reg_clk edges, %0d in reg_rst_n, %0d new values at reg_ack rises",
                   rdata_edges, rdata_reset_edges, rdata_changes));
    if (rdata_reset_edges == 0 || rdata_edges == rdata_reset_edges)
      fail("reg_rdata not judged both in and out of reg_rst_n");
    note($sformatf("test %s finished: %0d register accesses, lag %0d, %0d errors",
                   test_name, reg_accesses, max_lag, errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    initialize();
    if (!$value$plusargs("test=%s", test_name)) abort_run("no +test given");
    case (test_name)
      "workload": scene_name = "workload";
      "stats": scene_name = "zones";
      "frame_edges", "core_reset", "reg_reset", "config", "malformed", "enable", "test_mode",
      "test_mode_stats", "core_reset_access", "rearm":
        scene_name = "edges";
      default: abort_run($sformatf("unknown test %s", test_name));
    endcase
    // hold test mode through reset and the whole run, as a scan capture does
    if (test_name == "test_mode") test_mode = 1'b1;
    note($sformatf("test %s on scene %s, clk period %0.2f ns, test_mode %b", test_name, scene_name,
                   period_ns, test_mode));
    load_scene(scene_name);
    reset_both();

    case (test_name)
      "workload": test_workload();
      "frame_edges": test_frame_edges();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "config": test_config();
      "stats": test_stats();
      "malformed": test_malformed();
      "test_mode": test_in_test_mode();
      "test_mode_stats": test_stats_over_test_mode();
      "core_reset_access": test_core_reset_access();
      "rearm": test_rearm();
      default: test_enable();
    endcase
    finish_run();
  end

endmodule
