// Beat order at the partial-sum unit, as the survivor 98 proof assumes it

module miter #(
  parameter LANES = 5,
  parameter WRITE_BEFORE_READ = 1,
  parameter BEAMS_MIN = 8,
  parameter HELPERS = 1
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                stall,
  input  wire [1:0]          ctx_valid,
  input  wire [1:0]          ctx_dilation,
  input  wire [15:0]         ctx_beams,
  input  wire [25:0]         ctx_steps,
  input  wire [1:0]          ctx_restart,
  input  wire [25:0]         steps_done,
  input  wire [5:0]          slot_used,
  input  wire [5:0]          slot_full,
  input  wire [5:0]          slot_half,
  input  wire [71:0]         slot_step,
  input  wire                abort_req,
  input  wire                parameter_write,
  input  wire                other_busy,
  input  wire                w_ready,
  input  wire                rq_ready,
  input  wire                rq_busy,
  input  wire                act_wr_req,
  input  wire [2:0]          act_wr_bank,
  input  wire [7:0]          act_wr_row,
  input  wire [63:0]         act_wr_data,
  input  wire                wl_grant,
  input  wire [127:0]        pm_rdata,
  input  wire                pm_rvalid_wl,
  (* probe = "u_psum.read" *) input wire read,
  (* probe = "u_psum.write" *) input wire write,
  (* probe = "u_psum.read_address" *) input wire [6:0] read_beam,
  (* probe = "u_psum.write_address" *) input wire [6:0] write_beam,
  (* probe = "u_sequencer.phase" *) input wire [1:0] phase,
  (* probe = "u_sequencer.beam" *) input wire [6:0] beam,
  (* probe = "u_sequencer.beam_last" *) input wire [7:0] beam_last,
  (* probe = "u_sequencer.tap" *) input wire [3:0] tap,
  (* probe = "u_act_store.flight_valid" *) input wire flight_valid,
  (* probe = "u_act_store.flight_beat" *) input wire [30:0] flight_beat,
  (* probe = "u_array.m1_valid" *) input wire m1_valid,
  (* probe = "u_array.m1_beat" *) input wire [30:0] m1_beat
);
  `include "enc_defs.vh"

  wire [5:0]          slot_release;
  wire [1:0]          half_release;
  wire                flush, seq_busy, a0_valid, a0_pad, rq_take, chain_restart;
  wire [2:0]          a0_bank;
  wire [7:0]          a0_row;
  wire [30:0]         a0_beat;
  wire                act_wr_grant, a1_valid, act_busy;
  wire [LANES*64-1:0] a1_act;
  wire [30:0]         a1_beat, m2_beat, m3_beat, p1_beat;
  wire                m2_valid, m3_valid, p1_valid, mac_busy, psum_busy, wl_req, w_ready_array;
  wire [LANES*19-1:0] m3_sum;
  wire [LANES*24-1:0] p1_acc;
  wire [7:0]          wl_row;
  wire                pipe_empty, busy, reload;

  // Join them as the top does, with one stall for every region
  assign pipe_empty = !(a0_valid | act_busy | mac_busy | psum_busy | rq_busy);
  assign busy = other_busy | seq_busy | !pipe_empty;
  assign reload = parameter_write & !busy;

  enc_sequencer #(.LANES (LANES)) u_sequencer (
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

  enc_act_store #(.LANES (LANES)) u_act_store (
    .clk (clk), .rst_n (rst_n), .stall (stall), .bank_stall ({stall, stall}), .scan_en (1'b0),
    .a0_valid (a0_valid), .a0_bank (a0_bank), .a0_row (a0_row), .a0_pad (a0_pad),
    .a0_beat (a0_beat), .act_wr_req (act_wr_req), .act_wr_bank (act_wr_bank),
    .act_wr_row (act_wr_row), .act_wr_data (act_wr_data), .act_wr_grant (act_wr_grant),
    .a1_valid (a1_valid), .a1_act (a1_act), .a1_beat (a1_beat), .act_busy (act_busy)
  );

  enc_mac_array #(.LANES (LANES)) u_array (
    .clk (clk), .rst_n (rst_n), .stall (stall), .scan_en (1'b0), .flush (flush),
    .a1_valid (a1_valid), .a1_act (a1_act), .a1_beat (a1_beat), .m2_valid (m2_valid),
    .m2_beat (m2_beat), .m3_valid (m3_valid), .m3_sum (m3_sum), .m3_beat (m3_beat),
    .wl_req (wl_req), .wl_row (wl_row), .wl_grant (wl_grant), .pm_rdata (pm_rdata),
    .pm_rvalid_wl (pm_rvalid_wl), .w_ready (w_ready_array), .mac_busy (mac_busy)
  );

  enc_psum #(.LANES (LANES)) u_psum (
    .clk (clk), .rst_n (rst_n), .stall (stall), .scan_en (1'b0), .m2_valid (m2_valid),
    .m2_beat (m2_beat), .m3_valid (m3_valid), .m3_sum (m3_sum), .m3_beat (m3_beat),
    .p1_valid (p1_valid), .p1_acc (p1_acc), .p1_beat (p1_beat), .psum_busy (psum_busy)
  );

  // Start in reset
  initial assume (!rst_n);

  // Beams within the slave's limits
  always @*
    assume (ctx_beams[7:0] >= BEAMS_MIN && ctx_beams[7:0] <= 8'd128 &&
            ctx_beams[15:8] >= BEAMS_MIN && ctx_beams[15:8] <= 8'd128);

  // Track one free beam since the last reset
  (* anyconst *) reg [6:0] watch;
  reg                      written;

  always @(posedge clk) begin
    if (!rst_n)
      written <= 1'b0;
    else if (write && write_beam == watch)
      written <= 1'b1;
  end

  // Read a beam only once written since the reset. The unit's own assertion
  // checks that no edge reads and writes one beam.
  always @*
    if (WRITE_BEFORE_READ && rst_n && read && read_beam == watch)
      assert (written);

  // Stages from A0 to P1, oldest last
  wire [7:1]  valid;
  wire [30:0] stage [1:7];
  reg  [7:1]  pending;

  assign valid = {p1_valid, m3_valid, m2_valid, m1_valid, a1_valid, flight_valid, a0_valid};
  assign stage[1] = a0_beat;
  assign stage[2] = flight_beat;
  assign stage[3] = a1_beat;
  assign stage[4] = m1_beat;
  assign stage[5] = m2_beat;
  assign stage[6] = m3_beat;
  assign stage[7] = p1_beat;

  // Tap and beam of the beat after a given one
  function [10:0] next_place;
    input [30:0] beat;
    next_place = !beat[BEAT_PASS_END] ? {beat[BEAT_T +: 4], beat[BEAT_B +: 7] + 7'd1} :
                 beat[BEAT_LAST] ? 11'd0 : {beat[BEAT_T +: 4] + 4'd1, 7'd0};
  endfunction

  integer younger, older, between;
  reg     gap;
  reg [10:0] place;

  // Hold the invariants behind it. Each beat follows the next older one in
  // the pipeline, and the position of a running sequencer follows the
  // youngest, but where a pass of tap 0 starts at beam 0, as after a flush.
  // A pass ends at beam 7 or later, so a beam comes back only 8 beats later,
  // after its older beat has left P1.
  always @* begin
    if (HELPERS && !$initstate) begin
      for (older = 1; older <= 7; older = older + 1) begin
        if (valid[older]) begin
          assert (stage[older][BEAT_T +: 4] <= 4'd8);
          assert (stage[older][BEAT_FIRST] == (stage[older][BEAT_T +: 4] == 4'd0));
          assert (stage[older][BEAT_LAST] == (stage[older][BEAT_T +: 4] == 4'd8));
          if (stage[older][BEAT_PASS_END])
            assert (stage[older][BEAT_B +: 7] >= BEAMS_MIN - 1);
          else
            assert (stage[older][BEAT_B +: 7] != 7'd127);
        end
        for (younger = 0; younger < older; younger = younger + 1) begin
          gap = 1'b1;
          for (between = 1; between < 7; between = between + 1)
            if (between > younger && between < older && valid[between])
              gap = 1'b0;
          place = (younger == 0) ? {tap, beam} : {stage[younger][BEAT_T +: 4], stage[younger][BEAT_B +: 7]};
          if (valid[older] && gap && (younger == 0 ? phase[1] : valid[younger]) && place != 11'd0)
            assert (place == next_place(stage[older]));
        end
      end

      if (phase[1])
        assert (tap <= 4'd8 && beam_last >= BEAMS_MIN - 1 && beam_last <= 8'd127 && {1'b0, beam} <= beam_last);

      for (older = 1; older <= 7; older = older + 1) begin
        pending[older] = valid[older] && stage[older][BEAT_B +: 7] == watch && !stage[older][BEAT_LAST];
        if (WRITE_BEFORE_READ && valid[older] && stage[older][BEAT_B +: 7] == watch && !stage[older][BEAT_FIRST])
          assert (written);
      end

      if (WRITE_BEFORE_READ && phase[1] && !written && {1'b0, watch} <= beam_last)
        assert ((tap == 4'd0 && beam <= watch) || pending != 7'd0);
    end
  end
endmodule
