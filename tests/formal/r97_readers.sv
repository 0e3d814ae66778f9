// Weight loader and core registers fed the landing register of the RTL and of mutant 97 of the review draw

module miter #(
  parameter LANES = 5,
  parameter SAME_UNDER_TAG = 1,
  parameter CHECK_MAC = 1,
  parameter CHECK_REGS = 1
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                stall,
  input  wire                flush,
  input  wire                a1_valid,
  input  wire [LANES*64-1:0] a1_act,
  input  wire [30:0]         a1_beat,
  input  wire                wl_grant,
  input  wire                hs_req,
  input  wire                hs_write,
  input  wire [12:0]         hs_addr,
  input  wire [127:0]        hs_wdata,
  input  wire                ahb_grant,
  input  wire                err_framing,
  input  wire                err_start,
  input  wire                busy,
  input  wire                clip,
  input  wire [127:0]        pm_rdata,
  input  wire [127:0]        untagged_wl,
  input  wire [127:0]        untagged_ahb,
  input  wire                pm_rvalid_wl,
  input  wire                pm_rvalid_ahb
);
  localparam MAC_BITS = 1 + 31 + 1 + LANES*19 + 31 + 1 + 8 + 1 + 1;
  localparam REG_BITS = 1 + 32 + 1 + 1 + 8 + 128 + 1 + 1 + 8 + 13;

  wire [MAC_BITS-1:0] mac_g, mac_m;
  wire [REG_BITS-1:0] reg_g, reg_m;

  enc_mac_array #(.LANES (LANES)) u_g_mac (
    .scan_en (1'b0),
    .clk (clk), .rst_n (rst_n), .stall (stall), .flush (flush), .a1_valid (a1_valid),
    .a1_act (a1_act), .a1_beat (a1_beat), .m2_valid (mac_g[0]), .m2_beat (mac_g[31:1]),
    .m3_valid (mac_g[32]), .m3_sum (mac_g[33 +: LANES*19]), .m3_beat (mac_g[33+LANES*19 +: 31]),
    .wl_req (mac_g[64+LANES*19]), .wl_row (mac_g[65+LANES*19 +: 8]), .wl_grant (wl_grant),
    .pm_rdata (pm_rdata), .pm_rvalid_wl (pm_rvalid_wl), .w_ready (mac_g[73+LANES*19]),
    .mac_busy (mac_g[74+LANES*19])
  );

  enc_mac_array #(.LANES (LANES)) u_m_mac (
    .scan_en (1'b0),
    .clk (clk), .rst_n (rst_n), .stall (stall), .flush (flush), .a1_valid (a1_valid),
    .a1_act (a1_act), .a1_beat (a1_beat), .m2_valid (mac_m[0]), .m2_beat (mac_m[31:1]),
    .m3_valid (mac_m[32]), .m3_sum (mac_m[33 +: LANES*19]), .m3_beat (mac_m[33+LANES*19 +: 31]),
    .wl_req (mac_m[64+LANES*19]), .wl_row (mac_m[65+LANES*19 +: 8]), .wl_grant (wl_grant),
    .pm_rdata ((pm_rvalid_wl && SAME_UNDER_TAG) ? pm_rdata : untagged_wl), .pm_rvalid_wl (pm_rvalid_wl),
    .w_ready (mac_m[73+LANES*19]), .mac_busy (mac_m[74+LANES*19])
  );

  enc_core_regs u_g_regs (
    .clk (clk), .rst_n (rst_n), .hs_req (hs_req), .hs_write (hs_write), .hs_addr (hs_addr),
    .hs_wdata (hs_wdata), .hs_ack (reg_g[0]), .hs_rdata (reg_g[32:1]), .ahb_req (reg_g[33]),
    .ahb_write (reg_g[34]), .ahb_row (reg_g[42:35]), .ahb_wdata (reg_g[170:43]),
    .ahb_grant (ahb_grant), .pm_rdata (pm_rdata), .pm_rvalid_ahb (pm_rvalid_ahb),
    .cfg_enable (reg_g[171]), .cfg_dilation (reg_g[172]), .cfg_beams (reg_g[180:173]),
    .cfg_steps (reg_g[193:181]), .err_framing (err_framing), .err_start (err_start), .clip (clip), .busy (busy)
  );

  enc_core_regs u_m_regs (
    .clk (clk), .rst_n (rst_n), .hs_req (hs_req), .hs_write (hs_write), .hs_addr (hs_addr),
    .hs_wdata (hs_wdata), .hs_ack (reg_m[0]), .hs_rdata (reg_m[32:1]), .ahb_req (reg_m[33]),
    .ahb_write (reg_m[34]), .ahb_row (reg_m[42:35]), .ahb_wdata (reg_m[170:43]),
    .ahb_grant (ahb_grant), .pm_rdata ((pm_rvalid_ahb && SAME_UNDER_TAG) ? pm_rdata : untagged_ahb),
    .pm_rvalid_ahb (pm_rvalid_ahb), .cfg_enable (reg_m[171]), .cfg_dilation (reg_m[172]),
    .cfg_beams (reg_m[180:173]), .cfg_steps (reg_m[193:181]), .err_framing (err_framing),
    .err_start (err_start), .clip (clip), .busy (busy)
  );

  // Start in reset
  initial assume (!rst_n);

  // Compare every output
  always @* begin
    if (CHECK_MAC)
      assert (mac_g == mac_m);
    if (CHECK_REGS)
      assert (reg_g == reg_m);
  end
endmodule
