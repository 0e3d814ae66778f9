// Terceira-ENC paced testbench
`timescale 1ns/1ps

`ifndef PACED_VECTORS
`define PACED_VECTORS "tests/paced/"
`endif

module tb_paced;

  // Sizes
  localparam int MAX_LINES = 4096;
  localparam int MAX_WORDS = 65536;
  localparam int MAX_PLAN = 16384;
  localparam int LANES = 5;
  localparam int GROUPS = (32 + LANES - 1) / LANES;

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

  // Causes of a stretch, each with its own bound (Stream waits)
  localparam int BANK = 0;
  localparam int STALL = 1;
  localparam int SLOT = 2;
  localparam int SEAM = 3;
  localparam int ABORT = 4;
  localparam int RESET = 5;
  localparam int CAUSES = 6;

  // Role of a pixel in the plan
  localparam int ROLE_OTHER = 0;
  localparam int ROLE_FIRST = 1;
  localparam int ROLE_SLOT = 2;
  localparam int ROLE_ABORT = 3;

  // Cycles over whole output steps: an abort's drain, flush and first write, and a slot's
  localparam int ABORT_DRAIN = 18;
  localparam int SLOT_EXTRA = 12;

  // Write port windows of the stall run: up to 600 cycles high, then low for up to 6 or 400
  localparam int STALL_HIGH_MAX = 600;
  localparam int STALL_SHORT_MAX = 6;
  localparam int STALL_LONG_MAX = 400;

  // Core resets of the reset run, the first of the interface's least length (8 hclk cycles)
  localparam real RESET_NS [4] = '{20.0, 23.3, 31.7, 50.0};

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
  int pixel_cycles;
  real clk_high_ns;
  bit finished;
  int ccyc;
  int deadline;
  string phase;
  int hready_bound;
  int most_waits;
  logic [31:0] rng;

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
  int plan_line [0:MAX_PLAN-1];
  byte plan_role [0:MAX_PLAN-1];
  int n_plan;
  int plan_end;
  bit full_speed;
  int lag_limit;
  int word_revs;
  int words_total;
  bit plan_words;
  bit next_wr_ready;
  bit stall_on;
  bit stall_level;
  int stall_left;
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
  int ready_low_w;
  int reset_edges;
  bit [CAUSES-1:0] admitted;
  int tighten [CAUSES];
  int cause_count [CAUSES];
  int cause_longest [CAUSES];
  int cause_margin [CAUSES];
  string cause_tightest [CAUSES];

  // Abort: the sequencer's output steps, counted by the probe (tready_probe.sv)
  bit probe_on;
  int outputs_done;
  bit output_ending;
  int outputs_before;
  int abort_index;
  int abort_left;
  bit abort_go;
  int abort_k;
  int last_end_cycle;
  int most_step_cycles;
  int first_takes;
  int first_take_cycle [4];
  int revolution_end_cycle [4];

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

  function automatic string cause_name(input int cause);
    case (cause)
      BANK: return "bank";
      STALL: return "stall";
      SLOT: return "slot";
      SEAM: return "seam";
      ABORT: return "abort";
      default: return "reset";
    endcase
  endfunction

  function automatic int unsigned pick(input int unsigned range);
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return (range == 0) ? 0 : (rng % range);
  endfunction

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
    words_total = n_words;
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
      wr_ready = next_wr_ready;
    end
  end

  task automatic clock_edge_core();
    logic valid_now;
    logic tvalid_now;
    logic tready_now;
    logic ready_now;
    logic reset_now;
    valid_now = wr_valid;
    tvalid_now = s_axis_tvalid;
    tready_now = s_axis_tready;
    ready_now = wr_ready;
    reset_now = !rst_n;

    // Words taken at this edge
    if (rst_n && valid_now && ready_now) begin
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
      if (plan_role[pixels_taken - 1] == ROLE_FIRST && first_takes < 4)
        first_take_cycle[first_takes++] = ccyc;
      if (plan_role[pixels_taken - 1] == ROLE_ABORT) begin
        abort_k = outputs_before - outputs_done - int'(output_ending);
        note($sformatf("aborting pixel taken at cycle %0d with %0d output steps of the revolution before to go", ccyc, abort_k));
      end
    end

    // Cycles of each output step before the broken revolution
    if (output_ending) begin
      if (last_end_cycle > 0 && outputs_done < outputs_before && ccyc - last_end_cycle > most_step_cycles)
        most_step_cycles = ccyc - last_end_cycle;
      last_end_cycle = ccyc;
    end

    // Stretches of s_axis_tready low, each judged when it ends
    if (stream_on && reset_now)
      reset_edges++;
    if (stream_on && !tready_now) begin
      if (ready_low == 0) begin
        ready_low_line = pixels_taken - 1;
        ready_low_w = 0;
      end
      ready_low++;
      if (!ready_now)
        ready_low_w++;
    end else if (ready_low > 0) begin
      judge_stretch();
      ready_low = 0;
    end
    if (!reset_now && tready_now && ready_low == 0)
      reset_edges = 0;

    // Hold the aborting pixel until the revolution before has abort_left output steps to go,
    // and offer it at the edge where the last beat of the output step before issues
    if (next_line == abort_index && !abort_go && outputs_before - outputs_done - int'(output_ending) <= abort_left)
      abort_go = 1;

    // Next pixel once it is due and the one before is in; the lag behind the due cycle is bounded
    if (stream_on && !pixel_pending && next_line < plan_end && pixel_due()) begin
      if (next_line == window_first)
        window_from_ns = $realtime;
      if (next_line == window_last)
        window_to_ns = $realtime;
      next_line_value = lines[plan_line[next_line]];
      pixel_pending = 1;
      next_line++;
    end
    if (pixel_pending && !full_speed) begin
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

    // Write port low in random windows while the stall runs, some short and some long
    if (stall_on) begin
      if (stall_left == 0) begin
        stall_level = !stall_level;
        if (stall_level)
          stall_left = 1 + pick(STALL_HIGH_MAX);
        else
          stall_left = 1 + pick(pick(2) == 0 ? STALL_SHORT_MAX : STALL_LONG_MAX);
      end
      stall_left--;
      next_wr_ready = stall_level;
    end else
      next_wr_ready = 1;
  endtask

  function automatic bit pixel_due();
    if (next_line == abort_index && !abort_go)
      return 0;
    if (full_speed)
      return 1;
    return ccyc >= stream_start + pixel_cycles * next_line;
  endfunction

  // Bound of one stretch by its cause; the run fails on a stretch over it
  task automatic judge_stretch();
    int cause;
    int role;
    int step_cycles;
    int bound;
    string formula;
    string where;
    role = (ready_low_line >= 0) ? plan_role[ready_low_line] : ROLE_OTHER;
    step_cycles = 9 * GROUPS * beams + 2;
    if (reset_edges > 0 && admitted[RESET])
      cause = RESET;
    else if (role == ROLE_ABORT && admitted[ABORT])
      cause = ABORT;
    else if (role == ROLE_FIRST && admitted[SEAM])
      cause = SEAM;
    else if (role == ROLE_SLOT && admitted[SLOT])
      cause = SLOT;
    else if (ready_low_w > 0 && admitted[STALL])
      cause = STALL;
    else
      cause = BANK;
    case (cause)
      BANK: begin
        bound = ready_bound;
        formula = "3B + 5";
      end
      STALL: begin
        bound = ready_bound + ready_low_w;
        formula = $sformatf("3B + 5 + W, W %0d", ready_low_w);
      end
      SLOT: begin
        bound = 5 * step_cycles + SLOT_EXTRA + ready_low_w;
        formula = $sformatf("5T + 12 + W, T %0d, W %0d", step_cycles, ready_low_w);
      end
      SEAM: begin
        bound = TAKE_CYCLES;
        formula = "the take";
      end
      ABORT: begin
        bound = abort_k * step_cycles + ABORT_DRAIN + ready_low_w;
        formula = $sformatf("kT + 18 + W, k %0d, T %0d, W %0d", abort_k, step_cycles, ready_low_w);
      end
      default: begin
        bound = reset_edges + 1;
        formula = $sformatf("n + 1, n %0d", reset_edges);
      end
    endcase
    if (cause == RESET)
      where = $sformatf("in a core reset seen at %0d edges", reset_edges);
    else if (ready_low_line >= 0)
      where = $sformatf("after pixel %0d (step %0d, beam %0d)", ready_low_line,
                        plan_line[ready_low_line] / beams, plan_line[ready_low_line] % beams);
    else
      where = "before the first pixel";

    // Longest stretch and least margin of each cause
    cause_count[cause]++;
    if (ready_low > cause_longest[cause])
      cause_longest[cause] = ready_low;
    if (cause_count[cause] == 1 || bound - ready_low < cause_margin[cause]) begin
      cause_margin[cause] = bound - ready_low;
      cause_tightest[cause] = $sformatf("%0d cycles %s against %0d (%s)", ready_low, where, bound, formula);
    end
    if (ready_low > most_ready_low) begin
      most_ready_low = ready_low;
      most_ready_low_line = ready_low_line;
    end
    if (ready_low > TAKE_CYCLES)
      ready_waits++;

    if (ready_low > bound - tighten[cause])
      fail($sformatf("s_axis_tready low for %0d cycles %s, over the %s bound of %0d cycles (%s)%s",
                     ready_low, where, cause_name(cause), bound - tighten[cause], formula,
                     tighten[cause] > 0 ? $sformatf(", tightened by %0d", tighten[cause]) : ""));
  endtask

  // Longest stretch and least margin of each cause the run admits
  task automatic report_stretches();
    for (int cause = 0; cause < CAUSES; cause++)
      if (admitted[cause] && cause_count[cause] == 0)
        note($sformatf("s_axis_tready %s: no stretches", cause_name(cause)));
      else if (admitted[cause])
        note($sformatf("s_axis_tready %s: %0d stretches, longest %0d cycles, least margin %0d cycles: %s",
                       cause_name(cause), cause_count[cause], cause_longest[cause], cause_margin[cause], cause_tightest[cause]));
  endtask

  // Fail a run that did not drive its cause past the bound of a bank read
  task automatic require_cause(input int cause, input int count, input int longer_than);
    if (cause_count[cause] < count)
      fail($sformatf("%0d %s stretches, %0d expected", cause_count[cause], cause_name(cause), count));
    else if (cause_longest[cause] <= longer_than)
      fail($sformatf("the longest %s stretch is %0d cycles, no longer than %0d; the run did not drive its cause",
                     cause_name(cause), cause_longest[cause], longer_than));
  endtask

  // Words of a plan of several revolutions, from the model (model/gen_paced.py --plan)
  task automatic load_plan_words(input string plan);
    string path;
    if (!$value$plusargs("words=%s", path) || !file_exists(path)) begin
      fail($sformatf("the %s run needs +words=FILE, its plan's words from model/gen_paced.py --plan %s", plan, plan));
      return;
    end
    $readmemh(path, expect_words, 0, words_total - 1);
    plan_words = 1;
    note($sformatf("%0d words of the %s plan from %s", words_total, plan, path));
  endtask

  // Plan of pixels, whole revolution lines from first on
  task automatic plan_add(input int first, input int count);
    int line;
    for (int i = 0; i < count; i++) begin
      line = first + i;
      plan_line[n_plan] = line;
      if (line == 0)
        plan_role[n_plan] = ROLE_FIRST;
      else if (line % beams == 0 && line / beams >= 4)
        plan_role[n_plan] = ROLE_SLOT;
      else
        plan_role[n_plan] = ROLE_OTHER;
      n_plan++;
    end
    plan_end = n_plan;
  endtask

  task automatic check_word(input logic [21:0] address, input logic [31:0] data);
    logic [53:0] expected;
    if (words_seen >= words_total) begin
      fail($sformatf("word %0d: addr %06h (o %0d b %0d w %0d) data %08h after the last expected one",
                     words_seen, address, address[21:10], address[9:3], address[2:0], data));
      return;
    end
    expected = plan_words ? expect_words[words_seen] : expect_words[words_seen % n_words];
    if (expected != {address, data}) begin
      fail($sformatf("word %0d: got addr %06h (o %0d b %0d w %0d) data %08h; expected addr %06h (o %0d b %0d w %0d) data %08h",
                     words_seen, address, address[21:10], address[9:3], address[2:0], data,
                     expected[53:32], expected[53:42], expected[41:35], expected[34:32], expected[31:0]));
      return;
    end
    if (words_seen == 0)
      first_word_cycle = ccyc;
    words_seen++;
    last_word_cycle = ccyc;
    if (words_seen % n_words == 0 && words_seen / n_words <= 4)
      revolution_end_cycle[words_seen / n_words - 1] = ccyc;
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

  // Final STATUS: idle, no framing error, the saturated flag as the model gives it
  task automatic final_status(input bit flag, input bit start_error = 0);
    expect_reg(ADDR_STATUS, {29'h0, flag, start_error, 1'b0}, "final STATUS");
  endtask

  // Bound of a pass reading the pixel's bank, or the one +tready_bound gives
  task automatic set_ready_bound();
    if ($value$plusargs("tready_bound=%d", ready_bound))
      note($sformatf("s_axis_tready low bound %0d cycles, from +tready_bound", ready_bound));
    else begin
      ready_bound = TAKE_CYCLES + 3 * beams - 1 + HELD_BEATS;
      note($sformatf("s_axis_tready low bound %0d cycles (3B + 5 at B %0d)", ready_bound, beams));
    end
  endtask

  // Stream the plan from the next clk edge, within a budget of cycles
  task automatic start_stream(input int budget);
    @(posedge clk);
    stream_start = ccyc + 1;
    words_expected = 1;
    stream_on = 1;
    phase = "stream";
    deadline = stream_start + budget;
    note($sformatf("stream of %0d pixels starts at clk cycle %0d, %s; budget %0d cycles", plan_end, stream_start,
                   full_speed ? "as fast as the block takes them" : $sformatf("one pixel every %0d cycles", pixel_cycles), deadline));
  endtask

  // Every pixel of the plan and every word, then an idle block
  task automatic finish_stream();
    wait (pixels_taken == plan_end);
    note($sformatf("all %0d pixels taken, the last at cycle %0d; %0d words checked", plan_end, last_pixel_cycle, words_seen));
    phase = "outputs";
    wait (words_seen == words_total);
    note($sformatf("all %0d words checked, the last at cycle %0d", words_total, last_word_cycle));
    phase = "settle";
    deadline = ccyc + SETTLE_CYCLES + 1000;
    repeat (SETTLE_CYCLES) @(posedge clk);
    @(posedge hclk);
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
    set_ready_bound();
    plan_add(0, n_lines);
    admitted[BANK] = 1;
    @(posedge clk);
    stream_start = ccyc + 1;
    words_expected = 1;
    stream_on = 1;
    phase = "stream";
    deadline = stream_start + pixel_cycles * n_lines + tail_budget;
    note($sformatf("stream starts at clk cycle %0d, one pixel every %0d cycles; budget %0d cycles", stream_start, pixel_cycles, deadline));

    wait (pixels_taken == n_lines);
    note($sformatf("all %0d pixels taken, the last at cycle %0d; %0d words checked", n_lines, last_pixel_cycle, words_seen));
    report_stretches();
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

  // The paced revolution with wr_ready low in random windows, each stretch held to 3B + 5 + W
  task automatic run_stall();
    configure(1);
    set_ready_bound();
    plan_add(0, n_lines);
    admitted[BANK] = 1;
    admitted[STALL] = 1;
    lag_limit = 20 * pixel_cycles;
    stall_on = 1;
    start_stream(2 * pixel_cycles * n_lines + (9 * GROUPS * beams + 2) * 8);
    wait (pixels_taken == plan_end);
    report_stretches();
    note($sformatf("largest lag behind the pace: %0d cycles, at pixel %0d", most_lag, most_lag_line));
    require_cause(STALL, 1, ready_bound);
    wait (words_seen == words_total);
    stall_on = 0;
    finish_stream();
    final_status(saturated);
  endtask

  // Three revolutions back to back as fast as the block takes them: the stream runs ahead of
  // the computation, beam 0 of a line-buffer step waits for a slot and each first pixel
  // meets the seam store of the revolution two before
  task automatic run_ahead();
    int step_cycles;
    step_cycles = 9 * GROUPS * beams + 2;
    configure(1);
    set_ready_bound();
    for (int revolution = 0; revolution < 3; revolution++)
      plan_add(0, n_lines);
    word_revs = 3;
    words_total = word_revs * n_words;
    load_plan_words("ahead");
    full_speed = 1;
    admitted[BANK] = 1;
    admitted[SLOT] = 1;
    admitted[SEAM] = 1;
    start_stream((word_revs * steps + 4) * step_cycles * 5 / 4);
    finish_stream();
    report_stretches();
    note($sformatf("first pixel of revolution 3 taken %0d cycles after the last word of revolution 1",
                   first_take_cycle[2] - revolution_end_cycle[0]));
    require_cause(SLOT, 1, ready_bound);
    if (cause_count[SEAM] != 3)
      fail($sformatf("%0d first pixels judged, 3 expected", cause_count[SEAM]));
    final_status(saturated);
  endtask

  // A whole revolution as fast as the block takes it, two steps of the next, then a first
  // pixel that aborts it, held back until the revolution before has abort_left output steps
  // to go, and the whole revolution from it
  task automatic run_abort();
    int step_cycles;
    step_cycles = 9 * GROUPS * beams + 2;
    if (!probe_on) begin
      fail("the abort run needs the sequencer probe, bench/paced/tready_probe.sv");
      return;
    end
    if (!$value$plusargs("abort_left=%d", abort_left))
      abort_left = 5;
    configure(1);
    set_ready_bound();
    plan_add(0, n_lines);
    plan_add(0, 2 * beams);
    abort_index = n_plan;
    plan_add(0, n_lines);
    plan_role[abort_index] = ROLE_ABORT;
    outputs_before = steps;
    word_revs = 2;
    words_total = word_revs * n_words;
    load_plan_words("abort");
    full_speed = 1;
    admitted[BANK] = 1;
    admitted[SLOT] = 1;
    admitted[SEAM] = 1;
    admitted[ABORT] = 1;
    note($sformatf("the aborting pixel waits for %0d output steps of the revolution before to go", abort_left));
    start_stream((3 * steps + 4) * step_cycles * 5 / 4);
    finish_stream();
    report_stretches();
    note($sformatf("output steps of the revolution before took at most %0d cycles, T %0d", most_step_cycles, step_cycles));
    require_cause(ABORT, 1, ready_bound);
    if (abort_k != abort_left)
      fail($sformatf("the aborting pixel was taken with %0d output steps to go, %0d planned", abort_k, abort_left));
    final_status(saturated, 1);
  endtask

  // Three steps at the pace, then core resets with the stream idle, each held to n + 1
  task automatic run_reset();
    real offset;
    configure(1);
    set_ready_bound();
    plan_add(0, n_lines);
    plan_end = 3 * beams;
    admitted[BANK] = 1;
    admitted[RESET] = 1;
    start_stream(pixel_cycles * plan_end + 4000);
    wait (pixels_taken == plan_end);
    repeat (2 * ready_bound) @(posedge clk);
    foreach (RESET_NS[i]) begin
      phase = "core reset";
      deadline = ccyc + 1000;
      offset = clk_ns * (0.1 + 0.8 * real'(pick(1000)) / 1000.0);
      #(offset);
      note($sformatf("rst_n low for %0.1f ns", RESET_NS[i]));
      rst_n = 0;
      #(RESET_NS[i]);
      rst_n = 1;
      words_expected = 0;
      repeat (40) @(posedge clk);
    end
    report_stretches();
    if (cause_count[RESET] != $size(RESET_NS))
      fail($sformatf("%0d reset stretches, %0d expected", cause_count[RESET], $size(RESET_NS)));
    @(posedge hclk);
    final_status(0);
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
    ready_low_w = 0;
    reset_edges = 0;
    admitted = '0;
    n_plan = 0;
    plan_end = 0;
    full_speed = 0;
    word_revs = 1;
    plan_words = 0;
    next_wr_ready = 1;
    stall_on = 0;
    stall_level = 1;
    stall_left = 0;
    outputs_before = 0;
    abort_index = -1;
    abort_left = 0;
    abort_go = 0;
    abort_k = 0;
    last_end_cycle = 0;
    most_step_cycles = 0;
    first_takes = 0;
    foreach (cause_count[cause]) begin
      cause_count[cause] = 0;
      cause_longest[cause] = 0;
      cause_margin[cause] = 0;
      cause_tightest[cause] = "";
    end

    // Plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "paced";
    if (!$value$plusargs("period_ns=%f", clk_ns))
      clk_ns = 0.867;
    if (!$value$plusargs("seed=%d", rng))
      rng = 1;
    if (rng == 0)
      rng = 1;
    foreach (tighten[cause])
      tighten[cause] = 0;
    void'($value$plusargs("tighten_bank=%d", tighten[BANK]));
    void'($value$plusargs("tighten_stall=%d", tighten[STALL]));
    void'($value$plusargs("tighten_slot=%d", tighten[SLOT]));
    void'($value$plusargs("tighten_seam=%d", tighten[SEAM]));
    void'($value$plusargs("tighten_abort=%d", tighten[ABORT]));
    void'($value$plusargs("tighten_reset=%d", tighten[RESET]));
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
      "stall": run_stall();
      "ahead": run_ahead();
      "abort": run_abort();
      "reset": run_reset();
      "idle_enabled": run_idle(1);
      "idle_disabled": run_idle(0);
      default: fail({"unknown test ", test_name});
    endcase
    pass();
  end

endmodule
