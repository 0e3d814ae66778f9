// Requantization pipeline

module enc_requant #(
  parameter LANES = 4
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 stall,
  input  wire                 scan_en,
  input  wire                 p1_valid,
  input  wire [LANES*24-1:0]  p1_acc,
  input  wire [30:0]          p1_beat,
  input  wire [LANES*24-1:0]  rq_bias,
  input  wire [LANES*16-1:0]  rq_cs,
  input  wire [LANES*5-1:0]   rq_shift,
  output reg                  r5_valid,
  output reg  [LANES*8-1:0]   r5_y,
  output reg  [30:0]          r5_beat,
  output wire                 rq_busy,
  output wire                 r5_clip
);

  `include "enc_defs.vh"

  reg        r1_valid;
  reg        r2_valid;
  reg        r3_valid;
  reg        r4_valid;
  reg [30:0] r1_beat;
  reg [30:0] r2_beat;
  reg [30:0] r3_beat;
  reg [30:0] r4_beat;

  wire load1;
  wire load2;
  wire load3;
  wire load4;
  wire load5;
  wire r4_last;
  wire [LANES-1:0] clip;
  wire pipe_enable;
  wire pipe_clk;

  // Move every beat, load data for tap 8 only
  // The stage's registers take no stall term, since the gate stops their
  // clock. The clip flag leaves the unit, so it keeps the stall.
  assign load1 = p1_valid & p1_beat[BEAT_LAST];
  assign load2 = r1_valid & r1_beat[BEAT_LAST];
  assign load3 = r2_valid & r2_beat[BEAT_LAST];
  assign load4 = r3_valid & r3_beat[BEAT_LAST];
  assign r4_last = r4_valid & r4_beat[BEAT_LAST];
  assign load5 = r4_last & !stall;

  // Clock R1 to R5 only while a beat enters or holds them. The gate stays
  // open through reset, so that the valid bits' synchronous resets act.
  assign pipe_enable = !rst_n | ((p1_valid | r1_valid | r2_valid | r3_valid | r4_valid | r5_valid) & !stall);

  enc_clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (pipe_enable),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  // Move valid and beat
  always @(posedge pipe_clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
      r5_valid <= 1'b0;
    end else begin
      r1_valid <= p1_valid;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
      r4_valid <= r3_valid;
      r5_valid <= r4_valid;
    end
  end

  always @(posedge pipe_clk) begin
    r1_beat <= p1_beat;
    r2_beat <= r1_beat;
    r3_beat <= r2_beat;
    r4_beat <= r3_beat;
    r5_beat <= r4_beat;
  end

  // The parameters are not staged, so they must hold until the pass end leaves R5
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      wire [23:0] acc;
      wire [23:0] bias;
      wire [15:0] cs;
      wire [4:0]  shift;
      wire [32:0] low_product;
      wire [32:0] high_product;
      wire [40:0] product;
      wire [30:0] half;
      wire [41:0] shifted;
      wire        saturate;

      reg  [24:0] value;
      reg  [32:0] value_low;
      reg  [32:0] value_high;
      reg  [40:0] scaled;
      reg  [41:0] rounded;

      assign acc = p1_acc[lane*24 +: 24];
      assign bias = rq_bias[lane*24 +: 24];
      assign cs = rq_cs[lane*16 +: 16];
      assign shift = rq_shift[lane*5 +: 5];

      // R1 add the bias
      always @(posedge pipe_clk) begin
        if (load1)
          value <= {acc[23], acc} + {bias[23], bias};
      end

      // R2 multiply by the low and high scale byte
      assign low_product = $signed(value) * $signed({1'b0, cs[7:0]});
      assign high_product = $signed(value) * $signed({1'b0, cs[15:8]});

      always @(posedge pipe_clk) begin
        if (load2) begin
          value_low <= low_product;
          value_high <= high_product;
        end
      end

      // R3 join the products
      assign product = {value_high, 8'd0} + {{8{value_low[32]}}, value_low};

      always @(posedge pipe_clk) begin
        if (load3)
          scaled <= product;
      end

      // R4 round half up, in 42 bits because the product nearly reaches 2^40
      assign half = (shift == 5'd0) ? 31'd0 : (31'd1 << (shift - 5'd1));

      always @(posedge pipe_clk) begin
        if (load4)
          rounded <= {scaled[40], scaled} + {11'd0, half};
      end

      // R5 shift and clip to 0..127
      assign shifted = $signed(rounded) >>> shift;
      assign saturate = |shifted[40:7];

      always @(posedge pipe_clk) begin
        if (r4_last)
          r5_y[lane*8 +: 8] <= shifted[41] ? 8'd0 : (saturate ? 8'd127 : {1'b0, shifted[6:0]});
      end

      // A value above 127 is clipped as it loads R5
      assign clip[lane] = load5 & !shifted[41] & saturate;
    end
  endgenerate

  assign rq_busy = r1_valid | r2_valid | r3_valid | r4_valid | r5_valid;

  // Some lane clips a value at 127 as it loads R5
  assign r5_clip = |clip;

endmodule
