// Channel attention

module enc_attention #(
  parameter LANES = 4
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                stall,
  input  wire                scan_en,
  input  wire                flush,
  input  wire                chain_restart,
  input  wire                r5_valid,
  input  wire [LANES*8-1:0]  r5_y,
  input  wire [30:0]         r5_beat,
  output reg                 at_req,
  output reg  [7:0]          at_row,
  input  wire                at_grant,
  input  wire [127:0]        pm_rdata,
  input  wire                pm_rvalid_at,
  output wire [LANES*24-1:0] rq_bias,
  output wire [LANES*16-1:0] rq_cs,
  output wire [LANES*5-1:0]  rq_shift,
  output reg                 rq_ready,
  input  wire                rq_take
);

  `include "enc_defs.vh"

  localparam CHANNELS = 32;

  // Engine operations
  localparam [2:0] KIND_W1 = 3'd0;
  localparam [2:0] KIND_B1 = 3'd1;
  localparam [2:0] KIND_HIDDEN = 3'd2;
  localparam [2:0] KIND_B2 = 3'd3;
  localparam [2:0] KIND_RQ = 3'd4;
  localparam [2:0] KIND_W2 = 3'd5;

  localparam [2:0] LAST_LANE = LANES[2:0] - 3'd1;
  localparam [5:0] LANE_COUNT = {3'd0, LANES[2:0]};

  // Find the parameter row of an operation
  function [7:0] parameter_row;
    input [2:0] kind;
    input [4:0] channel_pair;
    begin
      case (kind)
        KIND_W1: parameter_row = 8'd160 + {3'd0, channel_pair};
        KIND_B1: parameter_row = 8'd192;
        KIND_B2: parameter_row = 8'd193 + {5'd0, channel_pair[4:2]};
        KIND_RQ: parameter_row = 8'd144 + {3'd0, channel_pair};
        default: parameter_row = 8'd176 + {3'd0, channel_pair};
      endcase
    end
  endfunction

  wire       pool_beat;
  wire       group_done;
  wire       pool_enable;
  wire       pool_clk;
  wire       restart_apply;
  wire       issue_advance;
  wire [5:0] following_base;
  wire       last_group;

  reg       group_in_flight;
  reg       restart_pending;
  reg       chain_valid;
  reg [5:0] group_base;

  reg       issue_active;
  reg [2:0] issue_kind;
  reg [2:0] issue_lane;
  reg [5:0] issue_channel;
  reg       issue_last_group;

  reg [2:0] next_kind;
  reg [2:0] next_lane;
  reg [5:0] next_channel;
  reg       issue_done;

  reg       info1_valid;
  reg [2:0] info1_kind;
  reg [2:0] info1_lane;
  reg [5:0] info1_channel;
  reg       info1_final;

  reg       info2_valid;
  reg [2:0] info2_kind;
  reg [2:0] info2_lane;
  reg [5:0] info2_channel;
  reg       info2_final;
  reg [7:0] info2_pooled;

  wire        data_valid;
  wire        info2_dummy;
  wire [63:0] row_half;
  wire [15:0] bias2_word;

  reg [15:0] bias2_stash;
  reg [15:0] scale_stash;

  reg        x1_valid;
  reg [2:0]  x1_kind;
  reg [2:0]  x1_lane;
  reg        x1_final;
  reg        x1_dummy;
  reg [15:0] x1_bias2;
  reg [15:0] x1_scale;

  reg        sum2_valid;
  reg [2:0]  sum2_lane;
  reg        sum2_final;
  reg        sum2_dummy;
  reg [15:0] sum2_bias2;
  reg [15:0] sum2_scale;

  reg               sum3_valid;
  reg [2:0]         sum3_lane;
  reg               sum3_final;
  reg               sum3_dummy;
  reg signed [15:0] sum3_bias2;
  reg [15:0]        sum3_scale;
  reg signed [18:0] sum3_low;
  reg signed [18:0] sum3_high;

  reg               layer2_valid;
  reg [2:0]         layer2_lane;
  reg               layer2_final;
  reg               layer2_dummy;
  reg [15:0]        layer2_scale;
  /* verilator lint_off UNUSEDSIGNAL */
  reg signed [20:0] layer2_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  wire signed [16:0] gate_offset;

  reg        gate_valid;
  reg [2:0]  gate_lane;
  reg        gate_final;
  reg        gate_dummy;
  reg [15:0] gate_scale;
  reg [8:0]  gate_value;

  reg        scaled_valid;
  reg [2:0]  scaled_lane;
  reg        scaled_final;
  reg        scaled_dummy;
  reg        scaled_full;
  reg [15:0] scaled_scale;
  reg [15:0] scaled_high;
  /* verilator lint_off UNUSEDSIGNAL */
  reg [15:0] scaled_low;
  /* verilator lint_on UNUSEDSIGNAL */

  wire [15:0] combined_scale;
  wire        layer1_enable;
  wire        layer1_clk;

  wire [63:0]        pooled;
  wire [7:0]         hidden_bus [0:7];
  wire [16:0]        term_bus [0:7];
  wire [17:0]        pair_bus [0:3];

  // Pool tap-8 results, once per beat since R5 holds its beat while stalled
  assign pool_beat = r5_valid & r5_beat[BEAT_LAST] & !stall;
  assign group_done = pool_beat & r5_beat[BEAT_PASS_END];

  // Clock the pool sums at tap-8 beats, at a flush and in reset
  assign pool_enable = !rst_n | flush | pool_beat;

  enc_clock_gate u_pool_gate (
    .clk     (clk),
    .enable  (pool_enable),
    .scan_en (scan_en),
    .gclk    (pool_clk)
  );

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      reg [13:0] pool_sum;
      reg [7:0]  pool_value;
      reg [23:0] bias_value;
      reg [15:0] cs_value;
      reg [4:0]  shift_value;

      wire [13:0] pool_next;

      assign pool_next = pool_sum + {6'd0, r5_y[8*lane+7:8*lane]};

      // Sum the beams of one group
      // Out of reset and flush the gate opens only at a pool beat, so the sums
      // take no stall term.
      always @(posedge pool_clk) begin
        if (!rst_n || flush)
          pool_sum <= 14'd0;
        else if (r5_beat[BEAT_PASS_END])
          pool_sum <= 14'd0;
        else
          pool_sum <= pool_next;
      end

      // Keep p = s >> 6
      always @(posedge clk) begin
        if (group_done)
          pool_value <= pool_next[13:6];
      end

      // Load bias and shift of the next group
      always @(posedge clk) begin
        if (data_valid && info2_kind == KIND_RQ && info2_lane == lane) begin
          bias_value <= info2_dummy ? 24'd0 : row_half[23:0];
          shift_value <= info2_dummy ? 5'd0 : row_half[44:40];
        end
      end

      // Load the combined scale of the next group
      always @(posedge clk) begin
        if (scaled_valid && scaled_lane == lane)
          cs_value <= scaled_dummy ? 16'd0 : combined_scale;
      end

      assign pooled[8*lane+7:8*lane] = pool_value;
      assign rq_bias[24*lane+23:24*lane] = bias_value;
      assign rq_cs[16*lane+15:16*lane] = cs_value;
      assign rq_shift[5*lane+4:5*lane] = shift_value;
    end

    // Lane indices above LANES read zero
    for (lane = LANES; lane < 8; lane = lane + 1) begin : g_spare
      assign pooled[8*lane+7:8*lane] = 8'd0;
    end
  endgenerate

  // Track the group in flight
  assign last_group = (group_base + LANE_COUNT) >= CHANNELS;
  assign following_base = last_group ? 6'd0 : group_base + LANE_COUNT;
  assign restart_apply = restart_pending & !group_in_flight;

  always @(posedge clk) begin
    if (!rst_n || flush)
      group_in_flight <= 1'b0;
    else if (rq_take)
      group_in_flight <= 1'b1;
    else if (group_done)
      group_in_flight <= 1'b0;
  end

  // Hold a restart until the group in flight has left R5, because its beats
  // still use the present parameters
  always @(posedge clk) begin
    if (!rst_n || flush || chain_restart)
      restart_pending <= 1'b1;
    else if (restart_apply)
      restart_pending <= 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n)
      group_base <= 6'd0;
    else if (restart_apply)
      group_base <= 6'd0;
    else if (group_done)
      group_base <= following_base;
  end

  // Step to the next operation
  always @(*) begin
    next_kind = issue_kind;
    next_lane = issue_lane;
    next_channel = issue_channel;
    issue_done = 1'b0;
    case (issue_kind)
      KIND_W1: begin
        if (issue_lane == LAST_LANE) begin
          next_kind = issue_last_group ? KIND_B1 : KIND_B2;
          next_lane = 3'd0;
          next_channel = group_base;
        end else begin
          next_lane = issue_lane + 3'd1;
          next_channel = issue_channel + 6'd1;
        end
      end
      KIND_B1: next_kind = KIND_HIDDEN;
      KIND_HIDDEN: next_kind = KIND_B2;
      KIND_B2: next_kind = KIND_RQ;
      KIND_RQ: next_kind = KIND_W2;
      default: begin
        next_kind = KIND_B2;
        next_lane = issue_lane + 3'd1;
        next_channel = issue_channel + 6'd1;
        issue_done = issue_lane == LAST_LANE;
      end
    endcase
  end

  // Issue one operation a cycle, the hidden step without a read
  assign issue_advance = issue_active & ((issue_kind == KIND_HIDDEN) | at_grant);

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      at_req <= 1'b0;
    end else if (restart_apply) begin
      issue_active <= 1'b1;
      at_req <= 1'b1;
    end else if (group_done) begin
      issue_active <= 1'b1;
      at_req <= 1'b1;
    end else if (issue_advance) begin
      issue_active <= !issue_done;
      at_req <= !issue_done && next_kind != KIND_HIDDEN;
    end
  end

  always @(posedge clk) begin
    if (restart_apply) begin
      issue_kind <= KIND_B2;
      issue_lane <= 3'd0;
      issue_channel <= 6'd0;
      at_row <= parameter_row(KIND_B2, 5'd0);
    end else if (group_done) begin
      issue_kind <= KIND_W1;
      issue_lane <= 3'd0;
      issue_channel <= group_base;
      issue_last_group <= last_group;
      at_row <= parameter_row(KIND_W1, group_base[5:1]);
    end else if (issue_advance) begin
      issue_kind <= next_kind;
      issue_lane <= next_lane;
      issue_channel <= next_channel;
      at_row <= parameter_row(next_kind, next_channel[5:1]);
    end
  end

  // Carry operations in flight beside the parameter read
  always @(posedge clk) begin
    if (!rst_n || restart_apply) begin
      info1_valid <= 1'b0;
      info2_valid <= 1'b0;
    end else begin
      info1_valid <= issue_advance;
      info2_valid <= info1_valid;
    end
  end

  // Load the stage registers only beside a valid operation, so that
  // their clocks stop between groups
  always @(posedge clk) begin
    if (issue_active) begin
      info1_kind <= issue_kind;
      info1_lane <= issue_lane;
      info1_channel <= issue_channel;
      info1_final <= issue_kind == KIND_W2 && issue_lane == LAST_LANE;
    end
  end

  always @(posedge clk) begin
    if (info1_valid) begin
      info2_kind <= info1_kind;
      info2_lane <= info1_lane;
      info2_channel <= info1_channel;
      info2_final <= info1_final;
      info2_pooled <= pooled[8*info1_lane +: 8];
    end
  end

  // Select the row half
  assign data_valid = info2_valid & ((info2_kind == KIND_HIDDEN) | pm_rvalid_at);
  assign info2_dummy = info2_channel >= CHANNELS;
  assign row_half = info2_channel[0] ? pm_rdata[127:64] : pm_rdata[63:0];
  assign bias2_word = pm_rdata[16*info2_channel[2:0] +: 16];

  // Keep layer 2 bias and scale of the lane in progress
  always @(posedge clk) begin
    if (data_valid && info2_kind == KIND_B2)
      bias2_stash <= bias2_word;
  end

  always @(posedge clk) begin
    if (data_valid && info2_kind == KIND_RQ)
      scale_stash <= row_half[39:24];
  end

  // Multiply W1 by the pooled value, or W2 by the hidden value
  always @(posedge clk) begin
    if (!rst_n || restart_apply)
      x1_valid <= 1'b0;
    else
      x1_valid <= data_valid;
  end

  always @(posedge clk) begin
    if (data_valid) begin
      x1_kind <= info2_kind;
      x1_lane <= info2_lane;
      x1_final <= info2_final;
      x1_dummy <= info2_dummy;
      x1_bias2 <= bias2_stash;
      x1_scale <= scale_stash;
    end
  end

  // Clock the layer 1 sums in reset, at a restart and for the W1, B1 and hidden steps
  assign layer1_enable = !rst_n | restart_apply | (x1_valid & ((x1_kind == KIND_W1) | (x1_kind == KIND_B1) | (x1_kind == KIND_HIDDEN)));

  enc_clock_gate u_layer1_gate (
    .clk     (clk),
    .enable  (layer1_enable),
    .scan_en (scan_en),
    .gclk    (layer1_clk)
  );

  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_hidden
      reg signed [16:0] term;
      reg signed [21:0] layer1_sum;
      reg [7:0]         hidden;

      wire [7:0]         operand;
      wire signed [16:0] product;
      wire signed [15:0] bias1;

      assign operand = (info2_kind == KIND_W2) ? hidden_bus[index] : info2_pooled;
      assign product = $signed(row_half[8*index+7:8*index]) * $signed({1'b0, operand});
      assign bias1 = pm_rdata[16*index+15:16*index];

      always @(posedge clk) begin
        if (data_valid) begin
          if (info2_kind == KIND_B1)
            term <= {bias1[15], bias1};
          else if (info2_kind == KIND_W1 && info2_dummy)
            term <= 17'd0;
          else
            term <= product;
        end
      end

      // Accumulate layer 1 over the groups of a step
      always @(posedge layer1_clk) begin
        if (!rst_n || restart_apply)
          layer1_sum <= 22'd0;
        else if (x1_valid && x1_kind == KIND_HIDDEN)
          layer1_sum <= 22'd0;
        else if (x1_valid && (x1_kind == KIND_W1 || x1_kind == KIND_B1))
          layer1_sum <= layer1_sum + {{5{term[16]}}, term};
      end

      // Form h = min(max(a1, 0) >>> 6, 255)
      always @(posedge clk) begin
        if (x1_valid && x1_kind == KIND_HIDDEN) begin
          if (layer1_sum[21])
            hidden <= 8'd0;
          else if (layer1_sum[20:14] != 7'd0)
            hidden <= 8'd255;
          else
            hidden <= layer1_sum[13:6];
        end
      end

      assign hidden_bus[index] = hidden;
      assign term_bus[index] = term;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n || restart_apply)
      chain_valid <= 1'b0;
    else if (x1_valid && x1_kind == KIND_HIDDEN)
      chain_valid <= 1'b1;
  end

  // Add layer 2 products in pairs
  always @(posedge clk) begin
    if (!rst_n || restart_apply)
      sum2_valid <= 1'b0;
    else
      sum2_valid <= x1_valid && x1_kind == KIND_W2;
  end

  always @(posedge clk) begin
    if (x1_valid) begin
      sum2_lane <= x1_lane;
      sum2_final <= x1_final;
      sum2_dummy <= x1_dummy;
      sum2_bias2 <= x1_bias2;
      sum2_scale <= x1_scale;
    end
  end

  generate
    for (index = 0; index < 4; index = index + 1) begin : g_pair
      reg signed [17:0] pair;

      always @(posedge clk) begin
        if (x1_valid)
          pair <= $signed(term_bus[2*index]) + $signed(term_bus[2*index+1]);
      end

      assign pair_bus[index] = pair;
    end
  endgenerate

  // Add the pairs
  always @(posedge clk) begin
    if (!rst_n || restart_apply)
      sum3_valid <= 1'b0;
    else
      sum3_valid <= sum2_valid;
  end

  always @(posedge clk) begin
    if (sum2_valid) begin
      sum3_lane <= sum2_lane;
      sum3_final <= sum2_final;
      sum3_dummy <= sum2_dummy;
      sum3_bias2 <= sum2_bias2;
      sum3_scale <= sum2_scale;
      sum3_low <= $signed(pair_bus[0]) + $signed(pair_bus[1]);
      sum3_high <= $signed(pair_bus[2]) + $signed(pair_bus[3]);
    end
  end

  // Add the halves and the bias
  always @(posedge clk) begin
    if (!rst_n || restart_apply)
      layer2_valid <= 1'b0;
    else
      layer2_valid <= sum3_valid;
  end

  always @(posedge clk) begin
    if (sum3_valid) begin
      layer2_lane <= sum3_lane;
      layer2_final <= sum3_final;
      layer2_dummy <= sum3_dummy;
      layer2_scale <= sum3_scale;
      layer2_sum <= {{2{sum3_low[18]}}, sum3_low} + {{2{sum3_high[18]}}, sum3_high} + {{5{sum3_bias2[15]}}, sum3_bias2};
    end
  end

  // Clamp (a2 >>> 4) + 128 to 0..256, or use 1.0 on a restarted chain
  assign gate_offset = layer2_sum[20:4] + 17'sd128;

  always @(posedge clk) begin
    if (!rst_n || restart_apply)
      gate_valid <= 1'b0;
    else
      gate_valid <= layer2_valid;
  end

  always @(posedge clk) begin
    if (layer2_valid) begin
      gate_lane <= layer2_lane;
      gate_final <= layer2_final;
      gate_dummy <= layer2_dummy;
      gate_scale <= layer2_scale;
      if (!chain_valid)
        gate_value <= 9'd256;
      else if (gate_offset[16])
        gate_value <= 9'd0;
      else if (gate_offset[15:8] != 8'd0)
        gate_value <= 9'd256;
      else
        gate_value <= {1'b0, gate_offset[7:0]};
    end
  end

  // Multiply scale by gate as two 8x8 products
  always @(posedge clk) begin
    if (!rst_n || restart_apply)
      scaled_valid <= 1'b0;
    else
      scaled_valid <= gate_valid;
  end

  always @(posedge clk) begin
    if (gate_valid) begin
      scaled_lane <= gate_lane;
      scaled_final <= gate_final;
      scaled_dummy <= gate_dummy;
      scaled_full <= gate_value[8];
      scaled_scale <= gate_scale;
      scaled_high <= gate_scale[15:8] * gate_value[7:0];
      scaled_low <= gate_scale[7:0] * gate_value[7:0];
    end
  end

  // Combine into cs = (scale * gate) >> 8
  assign combined_scale = scaled_full ? scaled_scale : scaled_high + {8'd0, scaled_low[15:8]};

  // Raise ready after the last lane
  always @(posedge clk) begin
    if (!rst_n || flush || chain_restart)
      rq_ready <= 1'b0;
    else if (rq_take)
      rq_ready <= 1'b0;
    else if (scaled_valid && scaled_final && !restart_pending)
      rq_ready <= 1'b1;
  end

endmodule
