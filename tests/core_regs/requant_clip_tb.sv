// Clip output of requantization

`timescale 1ns/1ps

module requant_clip_tb;

  localparam integer LANES = 5;
  localparam integer BEAT_LAST = 28;

  reg                  clk = 1'b0;
  reg                  rst_n = 1'b0;
  reg                  stall = 1'b0;
  reg                  p1_valid = 1'b0;
  reg  [LANES*24-1:0]  p1_acc = 0;
  reg  [30:0]          p1_beat = 31'd0;
  reg  [LANES*24-1:0]  rq_bias = 0;
  reg  [LANES*16-1:0]  rq_cs = 0;
  reg  [LANES*5-1:0]   rq_shift = 0;

  wire                 r5_valid;
  wire [LANES*8-1:0]   r5_y;
  wire [30:0]          r5_beat;
  wire                 rq_busy;
  wire                 r5_clip;

  // Model of the stages R1 to R4: valid, last beat, some lane clips
  reg [4:1] stage_valid = 4'd0;
  reg [4:1] stage_last = 4'd0;
  reg [4:1] stage_clip = 4'd0;

  integer checks = 0;
  integer errors = 0;
  integer clips_seen = 0;
  integer lane_alone [0:LANES-1];
  integer seed = 1;

  enc_requant #(.LANES(LANES)) dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .stall    (stall),
    .scan_en  (1'b0),
    .p1_valid (p1_valid),
    .p1_acc   (p1_acc),
    .p1_beat  (p1_beat),
    .rq_bias  (rq_bias),
    .rq_cs    (rq_cs),
    .rq_shift (rq_shift),
    .r5_valid (r5_valid),
    .r5_y     (r5_y),
    .r5_beat  (r5_beat),
    .rq_busy  (rq_busy),
    .r5_clip  (r5_clip)
  );

  always #0.5 clk = !clk;

  // Value r of one lane before clipping, as the specification's arithmetic gives it
  function automatic longint lane_value(input integer lane);
    longint v;
    longint product;
    integer shift;
    v = longint'($signed(p1_acc[lane*24 +: 24])) + longint'($signed(rq_bias[lane*24 +: 24]));
    product = v * longint'({48'd0, rq_cs[lane*16 +: 16]});
    shift = rq_shift[lane*5 +: 5];
    if (shift == 0)
      lane_value = product;
    else
      lane_value = (product + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic [LANES-1:0] lane_clips();
    integer lane;
    for (lane = 0; lane < LANES; lane = lane + 1)
      lane_clips[lane] = lane_value(lane) > 127;
  endfunction

  function automatic integer random_below(input integer limit);
    integer draw;
    draw = $random(seed);
    random_below = (draw & 32'h7fffffff) % limit;
  endfunction

  // One cycle: drive the inputs, compare the clip output, then move the model
  task automatic cycle(input valid, input last, input stall_now);
    reg expected;
    reg [LANES-1:0] clips;
    integer lane;
    p1_valid = valid;
    p1_beat = last ? (31'd1 << BEAT_LAST) : 31'd0;
    stall = stall_now;
    #0.2;
    expected = !stall && stage_valid[4] && stage_last[4] && stage_clip[4];
    checks = checks + 1;
    if (r5_clip !== expected) begin
      errors = errors + 1;
      $display("%t  ERROR r5_clip %b, expected %b (R4 valid %b, last %b, clip %b, stall %b)",
               $time, r5_clip, expected, stage_valid[4], stage_last[4], stage_clip[4], stall);
    end
    if (expected)
      clips_seen = clips_seen + 1;
    clips = lane_clips();
    @(posedge clk);
    if (!rst_n) begin
      stage_valid = 4'd0;
    end else if (!stall) begin
      stage_valid = {stage_valid[3:1], valid};
      stage_last = {stage_last[3:1], last};
      stage_clip = {stage_clip[3:1], valid && last && (clips != 0)};
      if (valid && last)
        for (lane = 0; lane < LANES; lane = lane + 1)
          if (clips == (1 << lane))
            lane_alone[lane] = lane_alone[lane] + 1;
    end
    @(negedge clk);
  endtask

  // Let the pipeline run empty before the parameters change
  task automatic drain();
    repeat (6) cycle(1'b0, 1'b0, 1'b0);
  endtask

  task automatic set_lane(input integer lane, input integer acc);
    p1_acc[lane*24 +: 24] = acc;
  endtask

  task automatic set_all(input integer acc);
    integer lane;
    for (lane = 0; lane < LANES; lane = lane + 1)
      set_lane(lane, acc);
  endtask

  // Parameters that make r equal to acc plus bias in every lane
  task automatic unit_scale(input integer bias);
    integer lane;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      rq_bias[lane*24 +: 24] = bias;
      rq_cs[lane*16 +: 16] = 16'd256;
      rq_shift[lane*5 +: 5] = 5'd8;
    end
  endtask

  integer lane;
  integer step;
  integer value;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    for (lane = 0; lane < LANES; lane = lane + 1)
      lane_alone[lane] = 0;

    // Reset
    $display("requant_clip: reset");
    @(negedge clk);
    repeat (3) cycle(1'b0, 1'b0, 1'b0);
    rst_n = 1'b1;
    unit_scale(0);
    drain();

    // Values at and around 127 and below zero in each lane alone
    $display("requant_clip: each lane alone");
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      set_all(127);
      cycle(1'b1, 1'b1, 1'b0);
      set_lane(lane, 128);
      cycle(1'b1, 1'b1, 1'b0);
      set_all(0);
      set_lane(lane, -1);
      cycle(1'b1, 1'b1, 1'b0);
      set_lane(lane, -8000000);
      cycle(1'b1, 1'b1, 1'b0);
      set_lane(lane, 8000000);
      cycle(1'b1, 1'b1, 1'b0);
      set_all(127);
      cycle(1'b1, 1'b1, 1'b0);
      drain();
    end

    // A clipped value followed by beats that load nothing
    $display("requant_clip: beats that are not last, and idle cycles");
    set_all(0);
    set_lane(2, 500);
    cycle(1'b1, 1'b1, 1'b0);
    set_all(0);
    repeat (6) cycle(1'b1, 1'b0, 1'b0);
    set_lane(4, 200);
    cycle(1'b0, 1'b1, 1'b0);
    cycle(1'b1, 1'b1, 1'b0);
    repeat (6) cycle(1'b0, 1'b0, 1'b0);
    drain();

    // Clipped values held by the stall at each stage
    $display("requant_clip: stalls");
    for (step = 0; step < 5; step = step + 1) begin
      set_all(0);
      set_lane(step, 129);
      cycle(1'b1, 1'b1, 1'b0);
      set_all(0);
      repeat (step) cycle(1'b1, 1'b0, 1'b0);
      repeat (3) cycle(1'b1, 1'b1, 1'b1);
      repeat (6) cycle(1'b0, 1'b0, 1'b0);
      drain();
    end
    set_all(1000);
    repeat (4) cycle(1'b1, 1'b1, 1'b0);
    repeat (2) cycle(1'b1, 1'b1, 1'b1);
    cycle(1'b1, 1'b1, 1'b0);
    cycle(1'b0, 1'b0, 1'b1);
    drain();

    // Reset with clipped values in flight
    $display("requant_clip: reset with clipped values in flight");
    set_all(300);
    repeat (3) cycle(1'b1, 1'b1, 1'b0);
    rst_n = 1'b0;
    repeat (3) cycle(1'b1, 1'b1, 1'b0);
    rst_n = 1'b1;
    set_all(0);
    drain();

    // Random parameters and values near the limit, with random stalls
    $display("requant_clip: random values near 127");
    for (step = 0; step < 40; step = step + 1) begin
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        rq_bias[lane*24 +: 24] = random_below(2001) - 1000;
        rq_cs[lane*16 +: 16] = random_below(1024);
        rq_shift[lane*5 +: 5] = random_below(12);
      end
      repeat (12) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
          value = (128 * (longint'(1) << rq_shift[lane*5 +: 5])) / (rq_cs[lane*16 +: 16] + 1);
          value = value - $signed(rq_bias[lane*24 +: 24]) + random_below(41) - 20;
          set_lane(lane, value);
        end
        cycle(random_below(4) != 0, random_below(3) != 0, random_below(5) == 0);
      end
      drain();
    end

    for (lane = 0; lane < LANES; lane = lane + 1) begin
      $display("requant_clip: lane %0d clipped alone %0d times", lane, lane_alone[lane]);
      if (lane_alone[lane] == 0) begin
        errors = errors + 1;
        $display("ERROR lane %0d never clipped alone", lane);
      end
    end
    $display("requant_clip: %0d checks, %0d clips, %0d errors", checks, clips_seen, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
