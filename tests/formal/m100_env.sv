// Flush order of the sequencer, as the stream input proof assumes it

module miter #(
  parameter HELPERS = 1,
  parameter BUSY_RELOAD = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [63:0] s_axis_tdata,
  input  wire        s_axis_tvalid,
  input  wire        s_axis_tlast,
  input  wire        s_axis_tuser,
  input  wire        cfg_enable,
  input  wire        cfg_dilation,
  input  wire [7:0]  cfg_beams,
  input  wire [12:0] cfg_steps,
  input  wire        act_wr_grant,
  input  wire        stall,
  input  wire        w_ready,
  input  wire        rq_ready,
  input  wire        back_busy,
  input  wire        other_busy,
  input  wire        parameter_write,
  (* probe = "u_stream_in.expect_start" *) input wire expect_start,
  (* probe = "u_stream_in.slot_ready" *) input wire slot_ready,
  (* probe = "u_stream_in.step" *) input wire [11:0] step,
  (* probe = "u_stream_in.step_last" *) input wire [11:0] step_last,
  (* probe = "u_stream_in.rev_enable" *) input wire rev_enable,
  (* probe = "u_stream_in.rev_half" *) input wire rev_half,
  (* probe = "u_stream_in.pixel_valid" *) input wire pixel_valid,
  (* probe = "u_sequencer.phase" *) input wire [1:0] phase,
  (* probe = "u_sequencer.half" *) input wire half,
  (* probe = "u_sequencer.seam" *) input wire seam,
  (* probe = "u_sequencer.steps" *) input wire [12:0] steps,
  (* probe = "u_sequencer.next_steps" *) input wire [12:0] next_steps,
  (* probe = "u_sequencer.done_steps" *) input wire [12:0] done_steps
);
  wire [1:0]  ctx_valid, ctx_dilation, ctx_restart, half_release;
  wire [15:0] ctx_beams;
  wire [25:0] ctx_steps, steps_done;
  wire [5:0]  slot_used, slot_full, slot_half, slot_release;
  wire [71:0] slot_step;
  wire        abort_req, stream_busy, flush, seq_busy, a0_valid, pipe_empty, busy, reload;
  wire        s_axis_tready, act_wr_req, err_framing, err_start, rq_take, chain_restart, a0_pad;
  wire [2:0]  act_wr_bank, a0_bank;
  wire [7:0]  act_wr_row, a0_row;
  wire [63:0] act_wr_data;
  wire [30:0] a0_beat;

  // Join them as the top does; the pipeline behind A0 and the rest of busy are free
  assign pipe_empty = !(a0_valid | back_busy);
  assign busy = stream_busy | seq_busy | !pipe_empty | other_busy;
  assign reload = parameter_write & (BUSY_RELOAD | !busy);

  enc_stream_in u_stream_in (
    .clk (clk), .rst_n (rst_n), .flush (flush), .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid), .s_axis_tlast (s_axis_tlast), .s_axis_tuser (s_axis_tuser),
    .s_axis_tready (s_axis_tready), .cfg_enable (cfg_enable), .cfg_dilation (cfg_dilation),
    .cfg_beams (cfg_beams), .cfg_steps (cfg_steps), .act_wr_req (act_wr_req),
    .act_wr_bank (act_wr_bank), .act_wr_row (act_wr_row), .act_wr_data (act_wr_data),
    .act_wr_grant (act_wr_grant), .ctx_valid (ctx_valid), .ctx_dilation (ctx_dilation),
    .ctx_beams (ctx_beams), .ctx_steps (ctx_steps), .ctx_restart (ctx_restart),
    .steps_done (steps_done), .slot_used (slot_used), .slot_full (slot_full),
    .slot_half (slot_half), .slot_step (slot_step), .slot_release (slot_release),
    .half_release (half_release), .abort_req (abort_req), .err_framing (err_framing),
    .err_start (err_start), .stream_busy (stream_busy)
  );

  enc_sequencer #(.LANES (5)) u_sequencer (
    .clk (clk), .rst_n (rst_n), .stall (stall), .ctx_valid (ctx_valid),
    .ctx_dilation (ctx_dilation), .ctx_beams (ctx_beams), .ctx_steps (ctx_steps),
    .ctx_restart (ctx_restart), .steps_done (steps_done), .slot_used (slot_used),
    .slot_full (slot_full), .slot_half (slot_half), .slot_step (slot_step),
    .slot_release (slot_release), .half_release (half_release), .abort_req (abort_req),
    .pipe_empty (pipe_empty), .reload (reload), .flush (flush), .w_ready (w_ready),
    .rq_ready (rq_ready), .rq_take (rq_take), .chain_restart (chain_restart),
    .a0_valid (a0_valid), .a0_bank (a0_bank), .a0_row (a0_row), .a0_pad (a0_pad),
    .a0_beat (a0_beat), .seq_busy (seq_busy)
  );

  // Start in reset
  initial assume (!rst_n);

  // Steps within the slave's limits
  always @*
    assume (cfg_steps >= 13'd16 && cfg_steps <= 13'd4096);

  // Check the flush order of the stream input proof. A flush in reset
  // changes nothing there.
  always @*
    if (flush && rst_n)
      assert (expect_start || step < 12'd4 || !slot_ready);

  // Step counts of the halves
  wire [12:0] rev_done, rev_steps, seq_done, seq_steps;
  wire        ongoing;

  assign rev_done = rev_half ? steps_done[25:13] : steps_done[12:0];
  assign rev_steps = rev_half ? ctx_steps[25:13] : ctx_steps[12:0];
  assign seq_done = half ? steps_done[25:13] : steps_done[12:0];
  assign seq_steps = half ? ctx_steps[25:13] : ctx_steps[12:0];
  assign ongoing = rev_enable && !expect_start;

  // Hold the invariants behind it. A revolution being received keeps its
  // half valid and counts its steps there, and the sequencer releases a half
  // only once every step of it is counted.
  always @* begin
    if (HELPERS && !$initstate) begin
      assert (!flush || expect_start || !rev_enable);
      assert (!abort_req || expect_start);
      assert (!(expect_start && slot_ready) || abort_req);
      assert (!slot_ready || rev_enable);
      assert (!act_wr_req || (pixel_valid && !abort_req));
      if (ongoing)
        assert (ctx_valid[rev_half] && rev_done == {1'b0, step} && step <= step_last &&
                rev_steps == {1'b0, step_last} + 13'd1);
      if (ctx_valid[0])
        assert (steps_done[12:0] <= ctx_steps[12:0]);
      if (ctx_valid[1])
        assert (steps_done[25:13] <= ctx_steps[25:13]);
      if (phase != 2'd0)
        assert (ctx_valid[half] && done_steps <= seq_done);
      if (phase == 2'd1)
        assert (next_steps == seq_steps);
      if (phase[1])
        assert (steps == seq_steps);
      if (phase == 2'd3 && seam)
        assert (seq_done == steps);
      if (half_release != 2'd0)
        assert (phase == 2'd0);
      if (half_release[0])
        assert (ctx_valid[0] && steps_done[12:0] == ctx_steps[12:0]);
      if (half_release[1])
        assert (ctx_valid[1] && steps_done[25:13] == ctx_steps[25:13]);
    end
  end
endmodule
