// Attention unit fed the landing register of the RTL and of mutant 97 of the review draw

module miter #(
  parameter LANES = 5,
  parameter SAME_UNDER_TAG = 1
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               stall,
  input  wire               flush,
  input  wire               chain_restart,
  input  wire               r5_valid,
  input  wire [LANES*8-1:0] r5_y,
  input  wire [30:0]        r5_beat,
  input  wire               at_grant,
  input  wire [127:0]       pm_rdata,
  input  wire [127:0]       untagged_rdata,
  input  wire               pm_rvalid_at,
  input  wire               rq_take,
  (* probe = "u_g.g_hidden[0].term" *) input wire [16:0] term_g_0,
  (* probe = "u_g.g_hidden[1].term" *) input wire [16:0] term_g_1,
  (* probe = "u_g.g_hidden[2].term" *) input wire [16:0] term_g_2,
  (* probe = "u_g.g_hidden[3].term" *) input wire [16:0] term_g_3,
  (* probe = "u_g.g_hidden[4].term" *) input wire [16:0] term_g_4,
  (* probe = "u_g.g_hidden[5].term" *) input wire [16:0] term_g_5,
  (* probe = "u_g.g_hidden[6].term" *) input wire [16:0] term_g_6,
  (* probe = "u_g.g_hidden[7].term" *) input wire [16:0] term_g_7,
  (* probe = "u_g.g_pair[0].pair" *) input wire [17:0] pair_g_0,
  (* probe = "u_g.g_pair[1].pair" *) input wire [17:0] pair_g_1,
  (* probe = "u_g.g_pair[2].pair" *) input wire [17:0] pair_g_2,
  (* probe = "u_g.g_pair[3].pair" *) input wire [17:0] pair_g_3,
  (* probe = "u_m.g_hidden[0].term" *) input wire [16:0] term_m_0,
  (* probe = "u_m.g_hidden[1].term" *) input wire [16:0] term_m_1,
  (* probe = "u_m.g_hidden[2].term" *) input wire [16:0] term_m_2,
  (* probe = "u_m.g_hidden[3].term" *) input wire [16:0] term_m_3,
  (* probe = "u_m.g_hidden[4].term" *) input wire [16:0] term_m_4,
  (* probe = "u_m.g_hidden[5].term" *) input wire [16:0] term_m_5,
  (* probe = "u_m.g_hidden[6].term" *) input wire [16:0] term_m_6,
  (* probe = "u_m.g_hidden[7].term" *) input wire [16:0] term_m_7,
  (* probe = "u_m.g_pair[0].pair" *) input wire [17:0] pair_m_0,
  (* probe = "u_m.g_pair[1].pair" *) input wire [17:0] pair_m_1,
  (* probe = "u_m.g_pair[2].pair" *) input wire [17:0] pair_m_2,
  (* probe = "u_m.g_pair[3].pair" *) input wire [17:0] pair_m_3,
  (* probe = "u_g.x1_kind" *) input wire [2:0] x1_kind,
  (* probe = "u_g.sum2_valid" *) input wire sum2_valid
);
  wire [LANES*24+LANES*16+LANES*5+10-1:0] seen_g, seen_m;
  wire [127:0] rdata_m;

  // Both see the same word under the tag, any word without it
  assign rdata_m = (pm_rvalid_at && SAME_UNDER_TAG) ? pm_rdata : untagged_rdata;

  enc_attention #(.LANES (LANES)) u_g (
    .scan_en (1'b0),
    .clk (clk), .rst_n (rst_n), .stall (stall), .flush (flush), .chain_restart (chain_restart),
    .r5_valid (r5_valid), .r5_y (r5_y), .r5_beat (r5_beat), .at_req (seen_g[0]),
    .at_row (seen_g[8:1]), .at_grant (at_grant), .pm_rdata (pm_rdata), .pm_rvalid_at (pm_rvalid_at),
    .rq_bias (seen_g[9 +: LANES*24]), .rq_cs (seen_g[9+LANES*24 +: LANES*16]),
    .rq_shift (seen_g[9+LANES*40 +: LANES*5]), .rq_ready (seen_g[9+LANES*45]), .rq_take (rq_take)
  );

  enc_attention #(.LANES (LANES)) u_m (
    .scan_en (1'b0),
    .clk (clk), .rst_n (rst_n), .stall (stall), .flush (flush), .chain_restart (chain_restart),
    .r5_valid (r5_valid), .r5_y (r5_y), .r5_beat (r5_beat), .at_req (seen_m[0]),
    .at_row (seen_m[8:1]), .at_grant (at_grant), .pm_rdata (rdata_m), .pm_rvalid_at (pm_rvalid_at),
    .rq_bias (seen_m[9 +: LANES*24]), .rq_cs (seen_m[9+LANES*24 +: LANES*16]),
    .rq_shift (seen_m[9+LANES*40 +: LANES*5]), .rq_ready (seen_m[9+LANES*45]), .rq_take (rq_take)
  );

  // Start in reset
  initial assume (!rst_n);

  // Compare every output
  always @*
    assert (seen_g == seen_m);

  // Hold the product terms and pairs that may take an untagged word. A term
  // differs only after a hidden step, and a pair only while no layer 2 sum
  // reads it. With PAIR_ASSERT every other register is held equal.
  always @* begin
    assert (term_g_0 == term_m_0 || x1_kind == 3'd2);
    assert (term_g_1 == term_m_1 || x1_kind == 3'd2);
    assert (term_g_2 == term_m_2 || x1_kind == 3'd2);
    assert (term_g_3 == term_m_3 || x1_kind == 3'd2);
    assert (term_g_4 == term_m_4 || x1_kind == 3'd2);
    assert (term_g_5 == term_m_5 || x1_kind == 3'd2);
    assert (term_g_6 == term_m_6 || x1_kind == 3'd2);
    assert (term_g_7 == term_m_7 || x1_kind == 3'd2);
    assert (pair_g_0 == pair_m_0 || !sum2_valid);
    assert (pair_g_1 == pair_m_1 || !sum2_valid);
    assert (pair_g_2 == pair_m_2 || !sum2_valid);
    assert (pair_g_3 == pair_m_3 || !sum2_valid);
  end
endmodule
