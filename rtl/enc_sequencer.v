// Pass sequencer

module enc_sequencer #(
  parameter LANES = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        stall,
  input  wire [1:0]  ctx_valid,
  input  wire [1:0]  ctx_dilation,
  input  wire [15:0] ctx_beams,
  input  wire [25:0] ctx_steps,
  input  wire [1:0]  ctx_restart,
  input  wire [25:0] steps_done,
  input  wire [5:0]  slot_used,
  input  wire [5:0]  slot_full,
  input  wire [5:0]  slot_half,
  input  wire [71:0] slot_step,
  output reg  [5:0]  slot_release,
  output reg  [1:0]  half_release,
  input  wire        abort_req,
  input  wire        pipe_empty,
  input  wire        reload,
  output reg         flush,
  input  wire        w_ready,
  input  wire        rq_ready,
  output reg         rq_take,
  output reg         chain_restart,
  output reg         a0_valid,
  output reg  [2:0]  a0_bank,
  output reg  [7:0]  a0_row,
  output reg         a0_pad,
  output reg  [30:0] a0_beat,
  output wire        seq_busy
);

  `include "enc_defs.vh"

  localparam GROUPS = (32 + LANES - 1) / LANES;
  localparam [3:0] GROUP_LAST = GROUPS[3:0] - 4'd1;

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] START = 2'd1;
  localparam [1:0] CHECK = 2'd2;
  localparam [1:0] RUN = 2'd3;

  // Groups whose tap-0 pass sends the upper word stored by the group before
  function [15:0] upper_groups;
    input integer lanes;
    integer group_index;
    begin
      upper_groups = 16'd0;
      for (group_index = 1; group_index < GROUPS; group_index = group_index + 1)
        if ((group_index * lanes) / 4 - ((group_index - 1) * lanes) / 4 == 2)
          upper_groups[group_index] = 1'b1;
    end
  endfunction

  localparam [15:0] UPPER_GROUPS = upper_groups(LANES);

  reg [1:0]  phase;
  reg        half;
  reg        next_two;
  reg [12:0] next_steps;
  reg [7:0]  next_beams;
  reg        next_restart;
  reg        dilation_two;
  reg [12:0] steps;
  reg [11:0] steps_last;
  reg [11:0] normal_last;
  reg [7:0]  beam_last;
  reg        restart_pending;
  reg [11:0] step;
  reg        seam;
  reg [11:0] step_minus;
  reg [11:0] step_plus;
  reg [8:0]  source_bank;
  reg [2:0]  source_half;
  reg [5:0]  minus_slots;
  reg [3:0]  group;
  reg [3:0]  tap;
  reg [1:0]  tap_x;
  reg [1:0]  tap_y;
  reg [6:0]  beam;

  reg        complete;
  reg [12:0] done_steps;
  wire [11:0] source_step [0:2];
  wire [8:0]  lookup_bank;
  wire [2:0]  lookup_half;
  wire [5:0]  minus_match;
  wire [2:0]  tap_bank;
  wire        tap_half;

  wire [12:0] current_done;
  wire        context_two;
  wire [7:0]  context_beams;
  wire [12:0] context_steps;
  wire        inputs_done;
  wire [5:0]  half_slots;
  wire        pass_start;
  wire        tap_last;
  wire        beam_end;
  wire        group_end;
  wire        output_end;
  wire        revolution_end;
  wire        blocked;
  wire        issue;
  wire        advance;
  wire [6:0]  source_beam;

  // Context of the current half
  assign current_done = half ? steps_done[25:13] : steps_done[12:0];
  assign context_two = ctx_dilation[half];
  assign context_beams = half ? ctx_beams[15:8] : ctx_beams[7:0];
  assign context_steps = half ? ctx_steps[25:13] : ctx_steps[12:0];
  assign half_slots = slot_used & (half ? slot_half : ~slot_half);

  // After an abort, finish a revolution that was received whole and stop at the broken one
  assign blocked = abort_req & !complete;

  // Output steps up to N-1-d need step o+d, the seam outputs need every step
  assign inputs_done = seam ? (done_steps == steps) : (done_steps > {1'b0, step_plus});

  // Pass position
  assign pass_start = (beam == 7'd0);
  assign tap_last = (tap == 4'd8);
  assign beam_end = ({1'b0, beam} == beam_last);
  assign group_end = (group == GROUP_LAST);
  assign output_end = beam_end & tap_last & group_end;
  assign revolution_end = output_end & seam & (step == {11'd0, dilation_two});

  // The last beat of a pass waits for the next pass's weights in the shadow
  // set, because the swap happens only when that beat leaves A1 with the
  // shadow set full. The first beat waits as well, which covers the first pass
  // after a reset or flush. A tap-8 pass starts once the requantization
  // parameters of its group are ready.
  assign issue = (phase == RUN) & !blocked & (w_ready | !(pass_start | beam_end)) & (!pass_start | !tap_last | rq_ready);
  assign advance = issue & !stall;

  // Look up the bank and half of the three input steps
  assign source_step[0] = step_minus;
  assign source_step[1] = step;
  assign source_step[2] = step_plus;

  genvar source;
  genvar slot;
  generate
    for (source = 0; source < 3; source = source + 1) begin : g_source
      wire [5:0] match;
      wire       seam_store;

      for (slot = 0; slot < 6; slot = slot + 1) begin : g_slot
        assign match[slot] = half_slots[slot] & slot_full[slot] & (slot_step[slot*12 +: 12] == source_step[source]);
      end

      // Steps 0 to 3 sit in the seam store, later steps in a line-buffer slot
      assign seam_store = source_step[source] < 12'd4;
      assign lookup_bank[source*3 +: 3] = seam_store ? 3'd3 + {1'b0, half, 1'b0} + {2'd0, source_step[source][1]} : {1'b0, match[4] | match[5], match[2] | match[3]};
      assign lookup_half[source] = seam_store ? source_step[source][0] : match[1] | match[3] | match[5];
    end
  endgenerate

  assign minus_match = g_source[0].match;

  // Source of the current tap column
  assign tap_bank = (tap_x == 2'd0) ? source_bank[2:0] : (tap_x == 2'd1) ? source_bank[5:3] : source_bank[8:6];
  assign tap_half = (tap_x == 2'd0) ? source_half[0] : (tap_x == 2'd1) ? source_half[1] : source_half[2];

  // Step order and pass counters
  always @(posedge clk) begin
    if (!rst_n | flush) begin
      phase <= IDLE;
      half <= 1'b0;
      restart_pending <= 1'b0;
      slot_release <= 6'd0;
      half_release <= 2'd0;
      chain_restart <= 1'b0;
      rq_take <= 1'b0;
    end else begin
      slot_release <= 6'd0;
      half_release <= 2'd0;
      chain_restart <= 1'b0;
      rq_take <= 1'b0;

      // Start a revolution from the context sampled while idle
      if ((phase == IDLE) & ctx_valid[half] & !blocked)
        phase <= START;

      if (phase == START) begin
        dilation_two <= next_two;
        steps <= next_steps;
        steps_last <= next_steps[11:0] - 12'd1;
        normal_last <= next_steps[11:0] - (next_two ? 12'd3 : 12'd2);
        beam_last <= next_beams - 8'd1;
        restart_pending <= next_restart;
        step_minus <= 12'd0;
        step <= next_two ? 12'd2 : 12'd1;
        step_plus <= next_two ? 12'd4 : 12'd2;
        seam <= 1'b0;
        group <= 4'd0;
        tap <= 4'd0;
        tap_x <= 2'd0;
        tap_y <= 2'd0;
        beam <= 7'd0;
        phase <= CHECK;
      end

      // Wait until the input steps are complete
      if (phase == CHECK) begin
        if (inputs_done) begin
          source_bank <= lookup_bank;
          source_half <= lookup_half;
          minus_slots <= minus_match;
          phase <= RUN;
        end
      end

      // Issue one beat
      if (advance) begin
        restart_pending <= 1'b0;
        chain_restart <= restart_pending;
        rq_take <= pass_start & tap_last;
        if (!beam_end) begin
          beam <= beam + 7'd1;
        end else begin
          beam <= 7'd0;
          if (tap_y != 2'd2) begin
            tap_y <= tap_y + 2'd1;
          end else begin
            tap_y <= 2'd0;
            tap_x <= tap_last ? 2'd0 : tap_x + 2'd1;
          end
          if (!tap_last) begin
            tap <= tap + 4'd1;
          end else begin
            tap <= 4'd0;
            group <= group_end ? 4'd0 : group + 4'd1;
          end
        end
      end

      // Finish the output step
      if (advance & output_end) begin
        step_minus <= (step_minus == steps_last) ? 12'd0 : step_minus + 12'd1;
        step <= (step == steps_last) ? 12'd0 : step + 12'd1;
        step_plus <= (step_plus == steps_last) ? 12'd0 : step_plus + 12'd1;
        seam <= seam | (step == normal_last);
        phase <= CHECK;
        if (!seam)
          slot_release <= minus_slots;
      end

      // Release the seam half and the slots still held
      if (advance & revolution_end) begin
        slot_release <= half_slots;
        half_release[half] <= 1'b1;
        half <= !half;
        phase <= IDLE;
      end
    end
  end

  // Sample the context of the current half. The step count only grows, so a
  // sample a cycle old at most delays an output step.
  always @(posedge clk) begin
    done_steps <= current_done;
    next_two <= context_two;
    next_steps <= context_steps;
    next_beams <= context_beams;
    next_restart <= ctx_restart[half];
  end

  // Activation read address
  assign source_beam = beam + {5'd0, tap_y} - 7'd1;

  always @(posedge clk) begin
    if (!rst_n)
      a0_valid <= 1'b0;
    else if (!stall)
      a0_valid <= issue;
  end

  always @(posedge clk) begin
    if (advance) begin
      a0_bank <= tap_bank;
      a0_row <= {tap_half, source_beam};
      a0_pad <= ((tap_y == 2'd0) & pass_start) | ((tap_y == 2'd2) & beam_end);
      a0_beat[BEAT_O +: 12] <= step;
      a0_beat[BEAT_B +: 7] <= beam;
      a0_beat[BEAT_G +: 4] <= group;
      a0_beat[BEAT_T +: 4] <= tap;
      a0_beat[BEAT_FIRST] <= (tap == 4'd0);
      a0_beat[BEAT_LAST] <= tap_last;
      a0_beat[BEAT_PASS_END] <= beam_end;
      a0_beat[BEAT_FLUSH_PENDING] <= (tap == 4'd0) & UPPER_GROUPS[group];
    end
  end

  // Flush once the pipeline has drained after an abort. A parameter write
  // into an idle encoder also flushes, so that the weight loader and the
  // attention unit fetch again what they prefetched before the write
  always @(posedge clk) begin
    if (!rst_n) begin
      complete <= 1'b0;
      flush <= 1'b0;
    end else begin
      complete <= ctx_valid[half] & (current_done == context_steps);
      flush <= ((blocked & pipe_empty) | reload) & !flush;
    end
  end

  assign seq_busy = (phase != IDLE) | a0_valid;

endmodule
