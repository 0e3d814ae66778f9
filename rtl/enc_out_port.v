// Word assembly and output port

module enc_out_port #(
  parameter LANES = 4
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,
  input  wire                flush,
  input  wire                r5_valid,
  input  wire [LANES*8-1:0]  r5_y,
  input  wire [30:0]         r5_beat,
  output wire [8:0]          stall,
  output wire                wr_valid,
  output wire [21:0]         wr_addr,
  output wire [31:0]         wr_data,
  input  wire                wr_ready,
  output wire                out_busy
);

  `include "enc_defs.vh"

  // Three entries serve the stall rule. The stall holds every push at level three, and the
  // level reaches three only by a push without a pop, so with the registered ready low.
  reg  [53:0] entry [0:2];
  reg  [1:0]  write_pointer;
  reg  [1:0]  read_pointer;
  reg  [1:0]  level;
  reg         occupied;

  // One pair of stall registers a region
  reg  [STALL_REGIONS-1:0] almost_full_copy;
  reg  [STALL_REGIONS-1:0] ready_copy;

  wire        word_ready;
  wire [2:0]  word_index;
  wire [31:0] word_data;
  wire        word_stored;
  wire        output_stall;
  wire        push;
  wire [1:0]  level_kept;
  wire [1:0]  level_waiting;
  wire [1:0]  level_ready;
  wire [1:0]  read_following;
  wire [1:0]  read_waiting;
  wire [1:0]  read_ready;
  wire        occupied_waiting;
  wire        occupied_ready;
  wire [11:0] step;
  wire [6:0]  beam;

  assign step = r5_beat[BEAT_O +: 12];
  assign beam = r5_beat[BEAT_B +: 7];

  // Assemble words
  generate
    if (LANES == 4) begin : g_direct
      assign word_ready = r5_valid & r5_beat[BEAT_LAST];
      assign word_index = r5_beat[BEAT_G +: 3];
      assign word_data = r5_y;
      assign word_stored = 1'b0;

      // Tie off the unused flush
      wire unused_flush;
      assign unused_flush = flush;
    end else begin : g_pending
      localparam [3:0] LANE_COUNT = LANES[3:0];
      localparam       TWO_WORDS = LANES > 4;
      localparam       HELD = TWO_WORDS ? 4 : 3;

      // Values are 0..127, so each held channel keeps 7 bits
      reg  [HELD*7-1:0] pending [0:127];

      wire [3:0]  group;
      wire [4:0]  base;
      wire [1:0]  offset;
      wire [3:0]  filled;
      wire [HELD*7-1:0] pending_entry;
      wire [HELD*7-1:0] pending_next;
      wire [31:0] pending_word;
      wire [31:0] keep_word;
      wire [63:0] lanes_shifted;
      wire [63:0] pending_mask;
      wire [63:0] window;
      wire        lower_complete;
      wire        upper_complete;
      wire        send_lower;
      wire        send_stored;
      wire        tap_last;

      // Place the lanes after the channels already held for this beam
      assign group = r5_beat[BEAT_G +: 4];
      assign base = group * LANE_COUNT;
      assign offset = base[1:0];
      assign filled = {2'b00, offset} + LANE_COUNT;
      assign pending_entry = pending[beam];
      assign lanes_shifted = {{(64 - LANES * 8){1'b0}}, r5_y} << {offset, 3'b000};
      assign pending_mask = ~(64'hffff_ffff_ffff_ffff << {offset, 3'b000});
      assign window = lanes_shifted | ({32'd0, pending_word} & pending_mask);
      assign lower_complete = filled >= 4'd4;
      assign upper_complete = filled >= 4'd8;
      assign tap_last = r5_beat[BEAT_LAST];

      assign send_lower = r5_valid & tap_last & lower_complete;
      assign word_ready = send_lower | send_stored;
      assign word_index = tap_last ? base[4:2] : base[4:2] - 3'd1;
      assign word_data = tap_last ? window[31:0] : pending_word;

      // Keep the channels of the incomplete word
      assign keep_word = lower_complete ? window[63:32] : window[31:0];

      genvar channel;
      for (channel = 0; channel < 4; channel = channel + 1) begin : g_channel
        if (channel < HELD) begin : g_held
          assign pending_word[channel*8 +: 8] = {1'b0, pending_entry[channel*7 +: 7]};
          assign pending_next[channel*7 +: 7] = keep_word[channel*8 +: 7];
        end else begin : g_free
          assign pending_word[channel*8 +: 8] = 8'd0;
        end
      end

      always @(posedge clk) begin
        if (r5_valid & tap_last & !output_stall)
          pending[beam] <= pending_next;
      end

      // Tie off the bits that are never held
      wire unused_keep;
      assign unused_keep = ^keep_word;

      // A tap-8 pass that completes two words stores the upper one whole.
      // It leaves with the same beam of the next group's tap-0 pass.
      if (TWO_WORDS) begin : g_stored
        reg  [127:0] stored;
        wire         store_enable;
        wire         store_clk;

        assign send_stored = r5_valid & r5_beat[BEAT_FIRST] & stored[beam];
        assign word_stored = |stored;

        // Clock the flags in reset, at a flush, in a storing pass and at tap-0 beats.
        // The gate opens at every tap-0 beat, not only where a flag is set, so that
        // no 128-way read of the flags reaches its enable.
        assign store_enable = !rst_n | flush | (r5_valid & ((tap_last & upper_complete) | r5_beat[BEAT_FIRST]) & !output_stall);

        enc_clock_gate u_store_gate (
          .clk     (clk),
          .enable  (store_enable),
          .scan_en (scan_en),
          .gclk    (store_clk)
        );

        always @(posedge store_clk) begin
          if (!rst_n | flush)
            stored <= 128'd0;
          else if (r5_valid & tap_last & upper_complete)
            stored[beam] <= 1'b1;
          else if (send_stored)
            stored[beam] <= 1'b0;
        end
      end else begin : g_single
        assign send_stored = 1'b0;
        assign word_stored = 1'b0;

        // Tie off the unused inputs
        wire unused_single;
        assign unused_single = flush | upper_complete;
      end
    end
  endgenerate

  // Queue words
  assign output_stall = stall[STALL_OUTPUT];
  assign push = word_ready & !output_stall;

  always @(posedge clk) begin
    if (!rst_n)
      write_pointer <= 2'd0;
    else if (push)
      write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
  end

  always @(posedge clk) begin
    if (push)
      entry[write_pointer] <= {step, beam, word_index, word_data};
  end

  // Form the next level, read pointer and occupied flag without and with a pop.
  // Both values take the reset, so that wr_ready meets only the multiplexer
  // ahead of the flops. The pop stays on the raw wr_ready, because a pop from a
  // registered ready sends a word twice and loses the next.
  assign level_kept = level + {1'b0, push};
  assign level_waiting = rst_n ? level_kept : 2'd0;
  assign level_ready = rst_n ? level_kept - {1'b0, occupied} : 2'd0;

  assign read_following = (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
  assign read_waiting = rst_n ? read_pointer : 2'd0;
  assign read_ready = rst_n ? (occupied ? read_following : read_pointer) : 2'd0;

  assign occupied_waiting = rst_n & (occupied | push);
  assign occupied_ready = rst_n & (level_ready != 2'd0);

  // Select by wr_ready
  always @(posedge clk) begin
    level <= wr_ready ? level_ready : level_waiting;
    read_pointer <= wr_ready ? read_ready : read_waiting;
    occupied <= wr_ready ? occupied_ready : occupied_waiting;
  end

  // Register the almost-full flag once a region, from the level and the push alone.
  // It takes no pop, so no path from wr_ready reaches it. While the ready copy is
  // low the last edge had no pop, so the stall is the same as with the pop.
  always @(posedge clk) begin
    if (!rst_n)
      almost_full_copy <= {STALL_REGIONS{1'b0}};
    else
      almost_full_copy <= {STALL_REGIONS{level_kept == 2'd3}};
  end

  // Sample wr_ready once a region
  always @(posedge clk) begin
    if (!rst_n)
      ready_copy <= {STALL_REGIONS{1'b0}};
    else
      ready_copy <= {STALL_REGIONS{wr_ready}};
  end

  // Form each region's stall in one gate from its own pair
  assign stall = almost_full_copy & ~ready_copy;

  // Drive the write port
  assign wr_valid = occupied & rst_n;
  assign wr_addr = entry[read_pointer][53:32];
  assign wr_data = entry[read_pointer][31:0];
  assign out_busy = occupied | word_stored;

`ifndef SYNTHESIS
  // Check the queue bound
  always @(posedge clk) begin
    if (rst_n & push)
      assert (level < 2'd3)
        else $error("output FIFO overflow: push at level %0d of 3 entries", level);
  end
`endif

endmodule
