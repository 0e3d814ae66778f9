// Multiply array and weight loader

module enc_mac_array #(
  parameter LANES = 4
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 stall,
  input  wire                 scan_en,
  input  wire                 flush,
  input  wire                 a1_valid,
  input  wire [LANES*64-1:0]  a1_act,
  input  wire [30:0]          a1_beat,
  output reg                  m2_valid,
  output reg  [30:0]          m2_beat,
  output reg                  m3_valid,
  output reg  [LANES*19-1:0]  m3_sum,
  output reg  [30:0]          m3_beat,
  output wire                 wl_req,
  output wire [7:0]           wl_row,
  input  wire                 wl_grant,
  input  wire [127:0]         pm_rdata,
  input  wire                 pm_rvalid_wl,
  output wire                 w_ready,
  output wire                 mac_busy
);

  `include "enc_defs.vh"

  localparam [31:0] GROUPS = (32 + LANES - 1) / LANES;
  localparam [31:0] LAST_LANE_INDEX = LANES - 1;
  localparam [31:0] LAST_GROUP_INDEX = GROUPS - 1;
  localparam [2:0]  LANE_COUNT = LANES[2:0];
  localparam [2:0]  LAST_LANE = LAST_LANE_INDEX[2:0];
  localparam [3:0]  LAST_GROUP = LAST_GROUP_INDEX[3:0];
  localparam [5:0]  GROUP_STEP = LANES[5:0];

  // Loader state
  reg [3:0] load_tap;
  reg [3:0] load_group;
  reg [5:0] load_base;
  reg [2:0] request_lane;
  reg [5:0] request_channel;
  reg [2:0] return_lane;
  reg [5:0] return_channel;
  reg [1:0] landing;
  reg       shadow_full;
  reg       swap_pending;
  reg       fresh;

  reg [LANES*64-1:0] shadow;
  reg [LANES*64-1:0] active;
  reg                m1_valid;
  reg [30:0]         m1_beat;

  wire pipe_enable;
  wire pipe_clk;

  wire       request_end;
  wire       request_pair;
  wire [2:0] request_step;
  wire       granted;
  wire       accept;
  wire       return_pair;
  wire [2:0] return_step;
  wire [2:0] return_next_lane;
  wire [5:0] return_next_channel;
  wire       fill_done;
  wire       pass_end_moves;
  wire       first_moves;
  wire       swap_waiting;
  wire       swap_at_pass_end;
  wire       swap;
  wire       tap_wrap;
  wire       group_wrap;
  wire [3:0] next_tap;
  wire [3:0] next_group;
  wire [5:0] next_base;

  // Request parameter rows
  assign request_end = (request_lane == LANE_COUNT) | request_channel[5];
  assign wl_req = !shadow_full & !request_end;
  assign wl_row = {load_tap, request_channel[4:1]};
  assign granted = wl_req & wl_grant;

  // An even channel below the last lane shares its row with the next lane
  assign request_pair = !request_channel[0] & (request_lane != LAST_LANE);
  assign request_step = request_pair ? 3'd2 : 3'd1;

  // Count returned rows
  assign accept = pm_rvalid_wl & landing[1];
  assign return_pair = !return_channel[0] & (return_lane != LAST_LANE);
  assign return_step = return_pair ? 3'd2 : 3'd1;
  assign return_next_lane = return_lane + return_step;
  assign return_next_channel = return_channel + {3'd0, return_step};
  assign fill_done = accept & ((return_next_lane == LANE_COUNT) | return_next_channel[5]);

  // Swap at the pass end, or as soon as the set lands if the pass ended first
  assign pass_end_moves = a1_valid & a1_beat[BEAT_PASS_END] & !stall;
  assign first_moves = a1_valid & (a1_beat[BEAT_B +: 7] == 7'd0) & !stall;
  assign swap_waiting = shadow_full & swap_pending;
  assign swap_at_pass_end = shadow_full & a1_valid & a1_beat[BEAT_PASS_END];
  assign swap = swap_waiting | (swap_at_pass_end & !stall);

  // Report ready when the next pass has its set in the shadow, or active and unused
  assign w_ready = shadow_full | fresh;

  // Step to the next pass in sequencer order
  assign tap_wrap = (load_tap == 4'd8);
  assign group_wrap = (load_group == LAST_GROUP);
  assign next_tap = tap_wrap ? 4'd0 : load_tap + 4'd1;
  assign next_group = !tap_wrap ? load_group : (group_wrap ? 4'd0 : load_group + 4'd1);
  assign next_base = !tap_wrap ? load_base : (group_wrap ? 6'd0 : load_base + GROUP_STEP);

  // Update the loader
  always @(posedge clk) begin
    if (!rst_n | flush) begin
      load_tap <= 4'd0;
      load_group <= 4'd0;
      load_base <= 6'd0;
      request_lane <= 3'd0;
      request_channel <= 6'd0;
      return_lane <= 3'd0;
      return_channel <= 6'd0;
      landing <= 2'b00;
      shadow_full <= 1'b0;
      fresh <= 1'b0;

      // A pending swap sends the first set straight to the active registers
      swap_pending <= 1'b1;
    end else begin
      landing <= {landing[0], granted};
      if (swap) begin
        load_tap <= next_tap;
        load_group <= next_group;
        load_base <= next_base;
        request_lane <= 3'd0;
        request_channel <= next_base;
        return_lane <= 3'd0;
        return_channel <= next_base;
        shadow_full <= 1'b0;
        swap_pending <= 1'b0;
        fresh <= 1'b1;
      end else begin
        if (pass_end_moves)
          swap_pending <= 1'b1;
        if (first_moves)
          fresh <= 1'b0;
        if (granted) begin
          request_lane <= request_lane + request_step;
          request_channel <= request_channel + {3'd0, request_step};
        end
        if (accept) begin
          return_lane <= return_next_lane;
          return_channel <= return_next_channel;
        end
        if (fill_done)
          shadow_full <= 1'b1;
      end
    end
  end

  // Load shadow and active weights
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_weights
      localparam [5:0] INDEX = lane;

      wire take;
      wire dummy;
      wire half;

      assign dummy = (load_base + INDEX) > 6'd31;
      assign half = load_base[0] ^ INDEX[0];
      assign take = accept & ((return_lane == INDEX[2:0]) | (return_pair & (return_lane + 3'd1 == INDEX[2:0])));

      // Give channels past 31 zero weights without a read
      always @(posedge clk) begin
        if (take)
          shadow[lane*64 +: 64] <= half ? pm_rdata[127:64] : pm_rdata[63:0];
        else if (fill_done & dummy)
          shadow[lane*64 +: 64] <= 64'd0;
      end

      always @(posedge clk) begin
        if (swap)
          active[lane*64 +: 64] <= shadow[lane*64 +: 64];
      end
    end
  endgenerate

  // Clock M1 to M3 only while a beat enters or holds them. The gate stays
  // open through reset, so that the valid bits' synchronous resets act.
  assign pipe_enable = !rst_n | ((a1_valid | m1_valid | m2_valid | m3_valid) & !stall);

  enc_clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (pipe_enable),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  // Move valid and beat
  // The stage's registers take no stall term, since the gate stops their clock.
  always @(posedge pipe_clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
    end else begin
      m1_valid <= a1_valid;
      m2_valid <= m1_valid;
      m3_valid <= m2_valid;
    end
  end

  always @(posedge pipe_clk) begin
    m1_beat <= a1_beat;
    m2_beat <= m1_beat;
    m3_beat <= m2_beat;
  end

  // Multiply and add per lane
  genvar row;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      reg  [11:0] low_product [0:7];
      reg  [11:0] high_product [0:7];
      reg  [15:0] product [0:7];
      wire [18:0] pair_sum [0:3];
      wire [18:0] quad_sum [0:1];

      for (row = 0; row < 8; row = row + 1) begin : g_row
        wire [7:0] activation;
        wire [7:0] weight;

        assign activation = a1_act[lane*64 + row*8 +: 8];
        assign weight = active[lane*64 + row*8 +: 8];

        // M1 multiply by the unsigned low and signed high nibble
        always @(posedge pipe_clk) begin
          if (a1_valid) begin
            low_product[row] <= $signed(activation) * $signed({1'b0, weight[3:0]});
            high_product[row] <= $signed(activation) * $signed(weight[7:4]);
          end
        end

        // M2 join the nibble products
        always @(posedge pipe_clk) begin
          if (m1_valid)
            product[row] <= {high_product[row], 4'd0} + {{4{low_product[row][11]}}, low_product[row]};
        end
      end

      // M3 add the eight products
      for (row = 0; row < 4; row = row + 1) begin : g_pair
        assign pair_sum[row] = {{3{product[2*row][15]}}, product[2*row]} + {{3{product[2*row+1][15]}}, product[2*row+1]};
      end

      assign quad_sum[0] = pair_sum[0] + pair_sum[1];
      assign quad_sum[1] = pair_sum[2] + pair_sum[3];

      always @(posedge pipe_clk) begin
        if (m2_valid)
          m3_sum[lane*19 +: 19] <= quad_sum[0] + quad_sum[1];
      end
    end
  endgenerate

  assign mac_busy = m1_valid | m2_valid | m3_valid;

endmodule
