// Stream input against mutant 100

module miter #(
  parameter FLUSH_ORDER = 1,
  parameter RELATION = 1
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        flush,
  input  wire [63:0] s_axis_tdata,
  input  wire        s_axis_tvalid,
  input  wire        s_axis_tlast,
  input  wire        s_axis_tuser,
  input  wire        cfg_enable,
  input  wire        cfg_dilation,
  input  wire [7:0]  cfg_beams,
  input  wire [12:0] cfg_steps,
  input  wire        act_wr_grant,
  input  wire [5:0]  slot_release,
  input  wire [1:0]  half_release,
  (* probe = "u_g.slot_ready" *) input wire slot_ready_g,
  (* probe = "u_m.slot_ready" *) input wire slot_ready_m,
  (* probe = "u_g.expect_start" *) input wire expect_start,
  (* probe = "u_g.step" *) input wire [11:0] step
);
  wire [284:0] seen_g, seen_m;

  enc_stream_in u_g (
    .clk (clk), .rst_n (rst_n), .flush (flush), .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid), .s_axis_tlast (s_axis_tlast), .s_axis_tuser (s_axis_tuser),
    .s_axis_tready (seen_g[0]), .cfg_enable (cfg_enable), .cfg_dilation (cfg_dilation),
    .cfg_beams (cfg_beams), .cfg_steps (cfg_steps), .act_wr_req (seen_g[1]),
    .act_wr_bank (seen_g[4:2]), .act_wr_row (seen_g[12:5]), .act_wr_data (seen_g[76:13]),
    .act_wr_grant (act_wr_grant), .ctx_valid (seen_g[78:77]), .ctx_dilation (seen_g[80:79]),
    .ctx_beams (seen_g[96:81]), .ctx_steps (seen_g[122:97]), .ctx_restart (seen_g[124:123]),
    .steps_done (seen_g[150:125]), .slot_used (seen_g[156:151]), .slot_full (seen_g[162:157]),
    .slot_half (seen_g[168:163]), .slot_step (seen_g[240:169]), .slot_release (slot_release),
    .half_release (half_release), .abort_req (seen_g[241]), .err_framing (seen_g[242]),
    .err_start (seen_g[243]), .stream_busy (seen_g[244])
  );

  enc_stream_in_m100 u_m (
    .clk (clk), .rst_n (rst_n), .flush (flush), .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid), .s_axis_tlast (s_axis_tlast), .s_axis_tuser (s_axis_tuser),
    .s_axis_tready (seen_m[0]), .cfg_enable (cfg_enable), .cfg_dilation (cfg_dilation),
    .cfg_beams (cfg_beams), .cfg_steps (cfg_steps), .act_wr_req (seen_m[1]),
    .act_wr_bank (seen_m[4:2]), .act_wr_row (seen_m[12:5]), .act_wr_data (seen_m[76:13]),
    .act_wr_grant (act_wr_grant), .ctx_valid (seen_m[78:77]), .ctx_dilation (seen_m[80:79]),
    .ctx_beams (seen_m[96:81]), .ctx_steps (seen_m[122:97]), .ctx_restart (seen_m[124:123]),
    .steps_done (seen_m[150:125]), .slot_used (seen_m[156:151]), .slot_full (seen_m[162:157]),
    .slot_half (seen_m[168:163]), .slot_step (seen_m[240:169]), .slot_release (slot_release),
    .half_release (half_release), .abort_req (seen_m[241]), .err_framing (seen_m[242]),
    .err_start (seen_m[243]), .stream_busy (seen_m[244])
  );

  assign seen_g[284:245] = 40'd0;
  assign seen_m[284:245] = 40'd0;
  // Start in reset
  initial assume (!rst_n);

  // Flush only while no revolution is past its seam steps with a slot open,
  // as after an abort or with the stream input idle. A flush in reset
  // changes nothing.
  always @*
    if (FLUSH_ORDER && flush && rst_n)
      assume (expect_start || step < 12'd4 || !slot_ready_g);

  // Compare every output
  always @*
    assert (seen_g == seen_m);

  // A stale slot-ready bit of the mutant stays masked until the next step ends.
  // With PAIR_ASSERT every other register is held equal.
  always @*
    if (RELATION)
      assert (slot_ready_g == slot_ready_m || (!slot_ready_g && (expect_start || step < 12'd4)));
endmodule
