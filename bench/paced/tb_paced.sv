// Terceira-ENC paced testbench
`timescale 1ns/1ps

`ifndef PACED_VECTORS
`define PACED_VECTORS "tests/paced/"
`endif

module tb_paced;

  // Sizes
  localparam int MAX_LINES = 4096;
  localparam int MAX_WORDS = 32768;
  localparam int LANES = 5;

  // Sensor pace, 128 beams by 4,096 steps at 20 revolutions a second
  localparam real PIXEL_NS = 1.0e9 / (20.0 * 4096.0 * 128.0);

  // Run lengths, in clk cycles
  localparam int IDLE_CYCLES = 20000;
  localparam int CONFIG_CYCLES = 20000;
  localparam int SETTLE_CYCLES = 300;

  // Longest s_axis_tready low with wr_ready high, a pass reading the pixel's
  // bank. The ports cannot tell it from the other waits, which do not occur at
  // the pace, so every stretch is held to it. Three passes hold a bank for
  // 3B - 1 cycles, each of three beats held exactly one cycle adds one, and
  // taking the pixel adds up to three.
  localparam int TAKE_CYCLES = 3;
  localparam int HELD_BEATS = 3;

  // Clocks
  localparam real HCLK_NS = 2.5;
  localparam real HCLK_PHASE_NS = 0.31;
  localparam real CLK_DRIVE_NS = 0.1;
  localparam real HCLK_DRIVE_NS = 0.3;

  // Register map
  localparam logic [12:0] ADDR_CTRL = 13'h000;
  localparam logic [12:0] ADDR_BEAMS = 13'h004;
  localparam logic [12:0] ADDR_STEPS = 13'h008;
  localparam logic [12:0] ADDR_STATUS = 13'h00C;
  localparam logic [12:0] ADDR_PARAM = 13'h1000;

  // AHB encodings
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'b010;

  // Ports of the design
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic [63:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic s_axis_tuser;
  wire s_axis_tready;
  wire wr_valid;
  wire [21:0] wr_addr;
  wire [31:0] wr_data;
  logic wr_ready;
  logic hsel;
  logic [12:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  terceira_enc dut (.*);

  // The bench is the only master and the block the only slave
  assign hready = hreadyout;

  // Run state
  string test_name;
  real clk_ns;
  real clk_high_ns;
  int pixel_cycles;
  int lag_limit;
  bit finished;
  int ccyc;
  int deadline;
  string phase;
  int hready_bound;
  int most_waits;

  // Vectors
  logic [31:0] settings [0:5];
  logic [127:0] params [0:255];
  logic [65:0] lines [0:MAX_LINES-1];
  logic [53:0] expect_words [0:MAX_WORDS-1];
  bit select;
  int beams;
  int steps;
  int n_lines;
  int n_words;
  bit saturated;

  // Stream and write port
  bit stream_on;
  int stream_start;
  int next_line;
  bit pixel_pending;
  int pixels_taken;
  int window_first;
  int window_last;
  real window_from_ns;
  real window_to_ns;
  bit words_expected;
  int words_seen;
  int first_word_cycle;
  int last_word_cycle;
  int last_pixel_cycle;
  int lag;
  int most_lag;
  int most_lag_line;

  // Stretches of s_axis_tready low
  int ready_bound;
  int ready_low;
  int ready_low_line;
  int most_ready_low;
  int most_ready_low_line;
  int ready_waits;

  // Reporting
  task automatic note(input string text);
    if (!finished)
      $display("%11.3f ns  %s", $realtime, text);
  endtask

  task automatic fail(input string text);
    if (!finished) begin
      $display("%11.3f ns  ERROR %s", $realtime, text);
      $display("BENCH FAIL");
      finished = 1;
      $finish;
    end
  endtask

  task automatic pass();
    if (!finished) begin
      $display("FIGURE cycles %0d", ccyc);
      $display("FIGURE window_from_ns %0.3f", window_from_ns);
      $display("FIGURE window_to_ns %0.3f", window_to_ns);
      $display("%11.3f ns  %s done", $realtime, test_name);
      $display("BENCH PASS");
      finished = 1;
      $finish;
    end
  endtask

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  // Read the vectors and check their sizes
  task automatic load_vectors();
    string folder;
    string names [4];
    folder = `PACED_VECTORS;
    names = '{"settings.hex", "params.hex", "stream.hex", $sformatf("expected_l%0d.hex", LANES)};
    foreach (names[i])
      if (!file_exists({folder, names[i]})) begin
        fail({"missing vector file ", folder, names[i]});
        return;
      end
    $readmemh({folder, "settings.hex"}, settings);
    select = settings[0][0];
    beams = int'(settings[1]);
    steps = int'(settings[2]);
    n_lines = int'(settings[3]);
    n_words = int'(settings[4]);
    saturated = settings[5][0];
    if (beams < 8 || beams > 128 || steps < 16 || steps > 4096 || n_lines != beams * steps || n_lines > MAX_LINES
        || n_words != 8 * n_lines || n_words > MAX_WORDS) begin
      fail($sformatf("vectors: B %0d, N %0d, %0d pixels, %0d words do not fit one revolution in the bench", beams, steps, n_lines, n_words));
      return;
    end
    $readmemh({folder, "params.hex"}, params);
    $readmemh({folder, "stream.hex"}, lines, 0, n_lines - 1);
    $readmemh({folder, names[3]}, expect_words, 0, n_words - 1);
    note($sformatf("vectors: d %0d, B %0d, N %0d, %0d pixels, %0d words, saturated flag %0d",
                   select ? 2 : 1, beams, steps, n_lines, n_words, saturated));
  endtask

  // Core clock domain: sample at the edge, drive a little after it
  logic [65:0] next_line_value;
  logic next_tvalid;

  always @(posedge clk) begin
    ccyc = ccyc + 1;
    if (!finished) begin
      clock_edge_core();
      #(CLK_DRIVE_NS);
      s_axis_tvalid = next_tvalid;
      s_axis_tdata = next_line_value[63:0];
      s_axis_tlast = next_line_value[64];
      s_axis_tuser = next_line_value[65];
    end
  end

  task automatic clock_edge_core();
    logic valid_now;
    logic tvalid_now;
    logic tready_now;
    valid_now = wr_valid;
    tvalid_now = s_axis_tvalid;
    tready_now = s_axis_tready;

    // Words taken at this edge
    if (rst_n && valid_now && wr_ready) begin
      if (!words_expected)
        fail($sformatf("word addr %06h data %08h while no traffic is expected", wr_addr, wr_data));
      else
        check_word(wr_addr, wr_data);
    end

    // Pixel taken at this edge
    if (tvalid_now && tready_now && pixel_pending) begin
      pixel_pending = 0;
      pixels_taken++;
      last_pixel_cycle = ccyc;
    end

    // Time the input register holds a pixel, against the bound
    if (stream_on && rst_n && !tready_now) begin
      if (ready_low == 0)
        ready_low_line = pixels_taken - 1;
      ready_low++;
      if (ready_low > ready_bound)
        fail($sformatf("s_axis_tready low for %0d cycles after pixel %0d (step %0d, beam %0d), over the bound of %0d cycles for a pass reading its bank",
                       ready_low, ready_low_line, ready_low_line / beams, ready_low_line % beams, ready_bound));
    end else if (ready_low > 0) begin
      if (ready_low > most_ready_low) begin
        most_ready_low = ready_low;
        most_ready_low_line = ready_low_line;
      end
      if (ready_low > TAKE_CYCLES)
        ready_waits++;
      ready_low = 0;
    end

    // Next pixel once it is due and the one before is in; the lag behind the due cycle is bounded
    if (stream_on && !pixel_pending && next_line < n_lines && ccyc >= stream_start + pixel_cycles * next_line) begin
      if (next_line == window_first)
        window_from_ns = $realtime;
      if (next_line == window_last)
        window_to_ns = $realtime;
      next_line_value = lines[next_line];
      pixel_pending = 1;
      next_line++;
    end
    if (pixel_pending) begin
      lag = ccyc - (stream_start + pixel_cycles * (next_line - 1));
      if (lag > most_lag) begin
        most_lag = lag;
        most_lag_line = next_line - 1;
      end
      if (lag > lag_limit)
        fail($sformatf("pixel %0d (step %0d, beam %0d) not taken %0d cycles after it was due", next_line - 1,
                       (next_line - 1) / beams, (next_line - 1) % beams, lag));
    end
    next_tvalid = pixel_pending;
  endtask

  task automatic check_word(input logic [21:0] address, input logic [31:0] data);
    if (words_seen >= n_words) begin
      fail($sformatf("word %0d: addr %06h (o %0d b %0d w %0d) data %08h after the last expected one",
                     words_seen, address, address[21:10], address[9:3], address[2:0], data));
      return;
    end
    if (expect_words[words_seen] != {address, data}) begin
      fail($sformatf("word %0d: got addr %06h (o %0d b %0d w %0d) data %08h; expected addr %06h (o %0d b %0d w %0d) data %08h",
                     words_seen, address, address[21:10], address[9:3], address[2:0], data,
                     expect_words[words_seen][53:32], expect_words[words_seen][53:42], expect_words[words_seen][41:35],
                     expect_words[words_seen][34:32], expect_words[words_seen][31:0]));
      return;
    end
    if (words_seen == 0)
      first_word_cycle = ccyc;
    words_seen++;
    last_word_cycle = ccyc;
    if (words_seen % (8 * beams) == 0)
      note($sformatf("output step %0d: all %0d words checked (%0d in all)", address[21:10], 8 * beams, words_seen));
  endtask

  // AHB-Lite master, one access at a time
  task automatic wait_hready(output int waits);
    waits = 0;
    forever begin
      @(posedge hclk);
      if (hreadyout)
        break;
      waits++;
      if (waits > hready_bound) begin
        fail($sformatf("hreadyout low for %0d hclk cycles, over the bound of %0d", waits, hready_bound));
        return;
      end
    end
  endtask

  task automatic ahb_access(input bit write, input logic [12:0] address, input logic [31:0] data, output logic [31:0] rdata);
    int waits;

    // Address phase
    #(HCLK_DRIVE_NS);
    hsel = 1;
    htrans = NONSEQ;
    hwrite = write;
    haddr = address;
    hsize = WORD;
    wait_hready(waits);

    // Data phase, with the bus idle behind it
    #(HCLK_DRIVE_NS);
    hsel = 0;
    htrans = IDLE;
    hwrite = 0;
    hwdata = write ? data : 32'h0;
    wait_hready(waits);
    if (waits > most_waits)
      most_waits = waits;
    rdata = hrdata;
    if (hresp)
      fail($sformatf("%s of %04h ended ERROR", write ? "write" : "read", address));
  endtask

  task automatic write_reg(input logic [12:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    ahb_access(1, address, data, rdata);
  endtask

  task automatic expect_reg(input logic [12:0] address, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    ahb_access(0, address, 32'h0, rdata);
    if (rdata != value)
      fail($sformatf("%s: %04h reads %08h, expected %08h", what, address, rdata, value));
  endtask

  function automatic logic [12:0] param_address(input int row, input int word);
    return ADDR_PARAM + 13'(16 * row + 4 * word);
  endfunction

  // Resets, parameters and registers, as the block's own bench configures it
  task automatic configure(input bit enable);
    logic [31:0] ctrl;
    phase = "configuration";
    deadline = CONFIG_CYCLES;

    // Both resets from power-up, the core's first
    repeat (20) @(posedge hclk);
    #(0.7);
    rst_n = 1;
    repeat (12) @(posedge hclk);
    #(0.9);
    hresetn = 1;
    repeat (4) @(posedge hclk);
    expect_reg(ADDR_CTRL, 32'h0, "reset values");
    expect_reg(ADDR_BEAMS, 32'd128, "reset values");
    expect_reg(ADDR_STEPS, 32'd4096, "reset values");
    expect_reg(ADDR_STATUS, 32'h0, "reset values");

    // Every parameter row, words 0 to 3 in order, and three rows read back
    for (int row = 0; row < 256; row++)
      for (int k = 0; k < 4; k++)
        write_reg(param_address(row, k), params[row][32*k +: 32]);
    foreach (params[row])
      if (row == 0 || row == 150 || row == 196)
        for (int k = 0; k < 4; k++)
          expect_reg(param_address(row, k), params[row][32*k +: 32], $sformatf("parameter row %0d word %0d", row, k));
    note("parameters loaded");

    // Registers of the revolution
    ctrl = {30'h0, select, enable};
    write_reg(ADDR_CTRL, ctrl);
    write_reg(ADDR_BEAMS, beams);
    write_reg(ADDR_STEPS, steps);
    expect_reg(ADDR_CTRL, ctrl, "configuration");
    expect_reg(ADDR_BEAMS, beams, "configuration");
    expect_reg(ADDR_STEPS, steps, "configuration");
    expect_reg(ADDR_STATUS, 32'h0, "configuration");
    note($sformatf("configured in %0d clk cycles: enable %0d, d %0d, B %0d, N %0d, at most %0d wait states",
                   ccyc, enable, select ? 2 : 1, beams, steps, most_waits));
  endtask

  // Final STATUS: idle, no framing or start error, the saturated flag as the model gives it
  task automatic final_status(input bit flag);
    expect_reg(ADDR_STATUS, {29'h0, flag, 2'b00}, "final STATUS");
  endtask

  // One revolution at the sensor's pace, seam outputs included
  task automatic run_paced();
    int d;
    int groups;
    int tail_budget;
    d = select ? 2 : 1;
    groups = (32 + LANES - 1) / LANES;
    configure(1);

    // Window: whole step periods from the completion of step 2d, after which one
    // output step is computed in each period, to the completion of step N-1
    window_first = (2 * d + 1) * beams - 1;
    window_last = steps * beams - 1;
    tail_budget = ((2 * d + 1) * groups * 9 * beams * 5) / 4 + 2000;

    // Bound on s_axis_tready low, a pass reading the bank of the pixel
    if ($value$plusargs("tready_bound=%d", ready_bound))
      note($sformatf("s_axis_tready low bound %0d cycles, from +tready_bound", ready_bound));
    else begin
      ready_bound = TAKE_CYCLES + 3 * beams - 1 + HELD_BEATS;
      note($sformatf("s_axis_tready low bound %0d cycles (3B + 5 at B %0d)", ready_bound, beams));
    end
    @(posedge clk);
    stream_start = ccyc + 1;
    words_expected = 1;
    stream_on = 1;
    phase = "stream";
    deadline = stream_start + pixel_cycles * n_lines + tail_budget;
    note($sformatf("stream starts at clk cycle %0d, one pixel every %0d cycles; budget %0d cycles", stream_start, pixel_cycles, deadline));

    wait (pixels_taken == n_lines);
    note($sformatf("all %0d pixels taken, the last at cycle %0d; %0d words checked", n_lines, last_pixel_cycle, words_seen));
    note($sformatf("largest lag behind the pace: %0d cycles, at pixel %0d (step %0d, beam %0d)",
                   most_lag, most_lag_line, most_lag_line / beams, most_lag_line % beams));
    note($sformatf("s_axis_tready low at most %0d cycles, after pixel %0d (step %0d, beam %0d), bound %0d; %0d waits past the take",
                   most_ready_low, most_ready_low_line, most_ready_low_line / beams, most_ready_low_line % beams,
                   ready_bound, ready_waits));
    phase = "seam outputs";
    wait (words_seen == n_words);
    note($sformatf("all %0d words checked, the first at cycle %0d and the last at cycle %0d",
                   n_words, first_word_cycle, last_word_cycle));
    note($sformatf("%0d cycles from the last pixel to the last word; %0d cycles from the first pixel offered",
                   last_word_cycle - last_pixel_cycle, last_word_cycle - stream_start));

    // No word after the last, then an idle block
    phase = "settle";
    deadline = ccyc + SETTLE_CYCLES + 1000;
    repeat (SETTLE_CYCLES) @(posedge clk);
    @(posedge hclk);
    final_status(saturated);
    note($sformatf("window %0.3f to %0.3f ns, %0d step periods", window_from_ns, window_to_ns, steps - 1 - 2 * d));
  endtask

  // Configured and idle for IDLE_CYCLES, with no stream
  task automatic run_idle(input bit enable);
    int first;
    configure(enable);
    @(posedge clk);
    first = ccyc;
    window_from_ns = $realtime;
    phase = "idle window";
    deadline = first + IDLE_CYCLES + 1000;
    while (ccyc < first + IDLE_CYCLES)
      @(posedge clk);
    window_to_ns = $realtime;
    note($sformatf("idle from clk cycle %0d to %0d (%0.3f to %0.3f ns)", first, ccyc, window_from_ns, window_to_ns));
    @(posedge hclk);
    final_status(0);
  endtask

  // Cycle budget of the phase under way
  task automatic watchdog();
    forever begin
      @(posedge clk);
      if (ccyc > deadline)
        fail($sformatf("%s: past its cycle budget at cycle %0d (%0d pixels taken, %0d of %0d words)",
                       phase, ccyc, pixels_taken, words_seen, n_words));
    end
  endtask

  // Clocks
  task automatic core_clock();
    forever begin
      #(clk_ns - clk_high_ns);
      clk = 1;
      #(clk_high_ns);
      clk = 0;
    end
  endtask

  task automatic fabric_clock();
    #(HCLK_PHASE_NS);
    forever begin
      hclk = 1;
      #(HCLK_NS / 2.0);
      hclk = 0;
      #(HCLK_NS / 2.0);
    end
  endtask

  // Run
  initial begin
    // Inputs idle, both resets asserted, the write port always ready
    clk = 0;
    hclk = 0;
    rst_n = 0;
    hresetn = 0;
    s_axis_tdata = 0;
    s_axis_tvalid = 0;
    s_axis_tlast = 0;
    s_axis_tuser = 0;
    wr_ready = 1;
    hsel = 0;
    haddr = 0;
    htrans = IDLE;
    hwrite = 0;
    hsize = WORD;
    hwdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    next_line_value = 0;
    next_tvalid = 0;
    finished = 0;
    ccyc = 0;
    deadline = CONFIG_CYCLES;
    phase = "start";
    most_waits = 0;
    select = 0;
    beams = 0;
    steps = 0;
    n_lines = 0;
    n_words = 0;
    saturated = 0;
    stream_on = 0;
    stream_start = 0;
    next_line = 0;
    pixel_pending = 0;
    pixels_taken = 0;
    window_first = -1;
    window_last = -1;
    window_from_ns = 0.0;
    window_to_ns = 0.0;
    words_expected = 0;
    words_seen = 0;
    first_word_cycle = 0;
    last_word_cycle = 0;
    last_pixel_cycle = 0;
    lag = 0;
    most_lag = 0;
    most_lag_line = 0;
    ready_bound = 0;
    ready_low = 0;
    ready_low_line = 0;
    most_ready_low = 0;
    most_ready_low_line = 0;
    ready_waits = 0;

    // Plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "paced";
    if (!$value$plusargs("period_ns=%f", clk_ns))
      clk_ns = 0.867;
    if (clk_ns < 0.2 || clk_ns > 100.0) begin
      $display("ERROR period_ns %f is out of range", clk_ns);
      $display("BENCH FAIL");
      $finish;
    end
    clk_high_ns = real'($rtoi(clk_ns * 500.0)) / 1000.0;
    hready_bound = $rtoi((14.0 * clk_ns + 8.0 * HCLK_NS) / HCLK_NS + 0.999) + 1;
    note($sformatf("test %s, clk %0.3f ns, hclk %0.1f ns, hreadyout bound %0d hclk cycles", test_name, clk_ns, HCLK_NS, hready_bound));

    // Sensor's pixel time in whole clk cycles, 110 at 0.867 ns and 124 at 0.769 ns
    pixel_cycles = $rtoi(PIXEL_NS / clk_ns + 0.5);
    lag_limit = 4 * pixel_cycles;
    note($sformatf("sensor's pace: a pixel every %0.3f ns, %0d clk cycles", PIXEL_NS, pixel_cycles));

    load_vectors();
    fork
      core_clock();
      fabric_clock();
      watchdog();
    join_none

    case (test_name)
      "paced": run_paced();
      "idle_enabled": run_idle(1);
      "idle_disabled": run_idle(0);
      default: fail({"unknown test ", test_name});
    endcase
    pass();
  end

endmodule
