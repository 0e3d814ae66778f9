// Terceira range-image encoder

module terceira_enc #(
  parameter LANES = 5
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        hclk,
  input  wire        hresetn,
  input  wire [63:0] s_axis_tdata,
  input  wire        s_axis_tvalid,
  input  wire        s_axis_tlast,
  input  wire        s_axis_tuser,
  output wire        s_axis_tready,
  output wire        wr_valid,
  output wire [21:0] wr_addr,
  output wire [31:0] wr_data,
  input  wire        wr_ready,
  input  wire        hsel,
  input  wire [12:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output wire [31:0] hrdata,
  output wire        hreadyout,
  output wire        hresp,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  `include "enc_defs.vh"

  // Resets
  wire core_rst_n;
  wire fabric_rst_n;
  wire core_rst_h_n;
  wire core_in_reset_h;

  // Configuration and status
  wire        cfg_enable;
  wire        cfg_dilation;
  wire [7:0]  cfg_beams;
  wire [12:0] cfg_steps;
  wire        err_framing;
  wire        err_start;
  wire        busy;

  // Clock domain handshake
  wire         hs_req;
  wire         hs_write;
  wire [12:0]  hs_addr;
  wire [127:0] hs_wdata;
  wire         hs_ack;
  wire [31:0]  hs_rdata;

  // Parameter memory ports
  wire         ahb_req;
  wire         ahb_write;
  wire [7:0]   ahb_row;
  wire [127:0] ahb_wdata;
  wire         ahb_grant;
  wire         at_req;
  wire [7:0]   at_row;
  wire         at_grant;
  wire         wl_req;
  wire [7:0]   wl_row;
  wire         wl_grant;
  wire [127:0] pm_rdata;
  wire         pm_rvalid_ahb;
  wire         pm_rvalid_at;
  wire         pm_rvalid_wl;

  // Stream side
  wire         act_wr_req;
  wire [2:0]   act_wr_bank;
  wire [7:0]   act_wr_row;
  wire [63:0]  act_wr_data;
  wire         act_wr_grant;
  wire [1:0]   ctx_valid;
  wire [1:0]   ctx_dilation;
  wire [15:0]  ctx_beams;
  wire [25:0]  ctx_steps;
  wire [1:0]   ctx_restart;
  wire [25:0]  steps_done;
  wire [5:0]   slot_used;
  wire [5:0]   slot_full;
  wire [5:0]   slot_half;
  wire [71:0]  slot_step;
  wire [5:0]   slot_release;
  wire [1:0]   half_release;
  wire         abort_req;
  wire         stream_busy;

  // Stall of each region
  wire [STALL_REGIONS-1:0] stall;

  // Sequencer
  wire         flush;
  wire         pipe_empty;
  wire         reload;
  wire         w_ready;
  wire         rq_ready;
  wire         rq_take;
  wire         chain_restart;
  wire         seq_busy;
  wire         a0_valid;
  wire [2:0]   a0_bank;
  wire [7:0]   a0_row;
  wire         a0_pad;
  wire [30:0]  a0_beat;

  // Main pipeline
  wire                a1_valid;
  wire [LANES*64-1:0] a1_act;
  wire [30:0]         a1_beat;
  wire                act_busy;
  wire                m2_valid;
  wire [30:0]         m2_beat;
  wire                m3_valid;
  wire [LANES*19-1:0] m3_sum;
  wire [30:0]         m3_beat;
  wire                mac_busy;
  wire                p1_valid;
  wire [LANES*24-1:0] p1_acc;
  wire [30:0]         p1_beat;
  wire                psum_busy;
  wire [LANES*24-1:0] rq_bias;
  wire [LANES*16-1:0] rq_cs;
  wire [LANES*5-1:0]  rq_shift;
  wire                r5_valid;
  wire [LANES*8-1:0]  r5_y;
  wire [30:0]         r5_beat;
  wire                rq_busy;
  wire                r5_clip;
  wire                out_busy;

  // Reset synchronizers
  enc_reset_sync u_rst_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  enc_reset_sync u_rst_sync_fabric (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n)
  );

  enc_reset_sync u_rst_sync_core_h (
    .clk       (hclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_h_n)
  );

  assign core_in_reset_h = !core_rst_h_n;

  // Pipeline state
  assign pipe_empty = !(a0_valid | act_busy | mac_busy | psum_busy | rq_busy);
  assign busy = stream_busy | seq_busy | !pipe_empty | out_busy;

  // Refetch prefetched parameters after a row write into an idle encoder
  assign reload = ahb_req & ahb_write & ahb_grant & !busy;

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // Stream input
  enc_stream_in u_stream_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .flush         (flush),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .cfg_enable    (cfg_enable),
    .cfg_dilation  (cfg_dilation),
    .cfg_beams     (cfg_beams),
    .cfg_steps     (cfg_steps),
    .act_wr_req    (act_wr_req),
    .act_wr_bank   (act_wr_bank),
    .act_wr_row    (act_wr_row),
    .act_wr_data   (act_wr_data),
    .act_wr_grant  (act_wr_grant),
    .ctx_valid     (ctx_valid),
    .ctx_dilation  (ctx_dilation),
    .ctx_beams     (ctx_beams),
    .ctx_steps     (ctx_steps),
    .ctx_restart   (ctx_restart),
    .steps_done    (steps_done),
    .slot_used     (slot_used),
    .slot_full     (slot_full),
    .slot_half     (slot_half),
    .slot_step     (slot_step),
    .slot_release  (slot_release),
    .half_release  (half_release),
    .abort_req     (abort_req),
    .err_framing   (err_framing),
    .err_start     (err_start),
    .stream_busy   (stream_busy)
  );

  // Sequencer
  enc_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .stall         (stall[STALL_SEQUENCER]),
    .ctx_valid     (ctx_valid),
    .ctx_dilation  (ctx_dilation),
    .ctx_beams     (ctx_beams),
    .ctx_steps     (ctx_steps),
    .ctx_restart   (ctx_restart),
    .steps_done    (steps_done),
    .slot_used     (slot_used),
    .slot_full     (slot_full),
    .slot_half     (slot_half),
    .slot_step     (slot_step),
    .slot_release  (slot_release),
    .half_release  (half_release),
    .abort_req     (abort_req),
    .pipe_empty    (pipe_empty),
    .reload        (reload),
    .flush         (flush),
    .w_ready       (w_ready),
    .rq_ready      (rq_ready),
    .rq_take       (rq_take),
    .chain_restart (chain_restart),
    .a0_valid      (a0_valid),
    .a0_bank       (a0_bank),
    .a0_row        (a0_row),
    .a0_pad        (a0_pad),
    .a0_beat       (a0_beat),
    .seq_busy      (seq_busy)
  );

  // Activation store
  enc_act_store #(
    .LANES (LANES)
  ) u_act_store (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .stall        (stall[STALL_ACTIVATION]),
    .bank_stall   ({stall[STALL_BANK_SOUTH], stall[STALL_BANK_NORTH]}),
    .scan_en      (scan_en),
    .a0_valid     (a0_valid),
    .a0_bank      (a0_bank),
    .a0_row       (a0_row),
    .a0_pad       (a0_pad),
    .a0_beat      (a0_beat),
    .act_wr_req   (act_wr_req),
    .act_wr_bank  (act_wr_bank),
    .act_wr_row   (act_wr_row),
    .act_wr_data  (act_wr_data),
    .act_wr_grant (act_wr_grant),
    .a1_valid     (a1_valid),
    .a1_act       (a1_act),
    .a1_beat      (a1_beat),
    .act_busy     (act_busy)
  );

  // Parameter memory
  enc_param_store u_param_store (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ahb_req       (ahb_req),
    .ahb_write     (ahb_write),
    .ahb_row       (ahb_row),
    .ahb_wdata     (ahb_wdata),
    .ahb_grant     (ahb_grant),
    .at_req        (at_req),
    .at_row        (at_row),
    .at_grant      (at_grant),
    .wl_req        (wl_req),
    .wl_row        (wl_row),
    .wl_grant      (wl_grant),
    .pm_rdata      (pm_rdata),
    .pm_rvalid_ahb (pm_rvalid_ahb),
    .pm_rvalid_at  (pm_rvalid_at),
    .pm_rvalid_wl  (pm_rvalid_wl)
  );

  // Multiply array
  enc_mac_array #(
    .LANES (LANES)
  ) u_mac_array (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .stall        (stall[STALL_ARRAY]),
    .scan_en      (scan_en),
    .flush        (flush),
    .a1_valid     (a1_valid),
    .a1_act       (a1_act),
    .a1_beat      (a1_beat),
    .m2_valid     (m2_valid),
    .m2_beat      (m2_beat),
    .m3_valid     (m3_valid),
    .m3_sum       (m3_sum),
    .m3_beat      (m3_beat),
    .wl_req       (wl_req),
    .wl_row       (wl_row),
    .wl_grant     (wl_grant),
    .pm_rdata     (pm_rdata),
    .pm_rvalid_wl (pm_rvalid_wl),
    .w_ready      (w_ready),
    .mac_busy     (mac_busy)
  );

  // Partial sums
  enc_psum #(
    .LANES (LANES)
  ) u_psum (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .stall     (stall[STALL_PARTIAL_SUM]),
    .scan_en   (scan_en),
    .m2_valid  (m2_valid),
    .m2_beat   (m2_beat),
    .m3_valid  (m3_valid),
    .m3_sum    (m3_sum),
    .m3_beat   (m3_beat),
    .p1_valid  (p1_valid),
    .p1_acc    (p1_acc),
    .p1_beat   (p1_beat),
    .psum_busy (psum_busy)
  );

  // Requantization
  enc_requant #(
    .LANES (LANES)
  ) u_requant (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .stall    (stall[STALL_REQUANTIZATION]),
    .scan_en  (scan_en),
    .p1_valid (p1_valid),
    .p1_acc   (p1_acc),
    .p1_beat  (p1_beat),
    .rq_bias  (rq_bias),
    .rq_cs    (rq_cs),
    .rq_shift (rq_shift),
    .r5_valid (r5_valid),
    .r5_y     (r5_y),
    .r5_beat  (r5_beat),
    .rq_busy  (rq_busy),
    .r5_clip  (r5_clip)
  );

  // Channel attention
  enc_attention #(
    .LANES (LANES)
  ) u_attention (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .stall         (stall[STALL_ATTENTION]),
    .scan_en       (scan_en),
    .flush         (flush),
    .chain_restart (chain_restart),
    .r5_valid      (r5_valid),
    .r5_y          (r5_y),
    .r5_beat       (r5_beat),
    .at_req        (at_req),
    .at_row        (at_row),
    .at_grant      (at_grant),
    .pm_rdata      (pm_rdata),
    .pm_rvalid_at  (pm_rvalid_at),
    .rq_bias       (rq_bias),
    .rq_cs         (rq_cs),
    .rq_shift      (rq_shift),
    .rq_ready      (rq_ready),
    .rq_take       (rq_take)
  );

  // Output port
  enc_out_port #(
    .LANES (LANES)
  ) u_out_port (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .flush    (flush),
    .r5_valid (r5_valid),
    .r5_y     (r5_y),
    .r5_beat  (r5_beat),
    .stall    (stall),
    .wr_valid (wr_valid),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .wr_ready (wr_ready),
    .out_busy (out_busy)
  );

  // AHB slave
  enc_ahb_slave u_ahb (
    .hclk          (hclk),
    .hresetn_sync  (fabric_rst_n),
    .core_in_reset (core_in_reset_h),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hs_req        (hs_req),
    .hs_write      (hs_write),
    .hs_addr       (hs_addr),
    .hs_wdata      (hs_wdata),
    .hs_ack        (hs_ack),
    .hs_rdata      (hs_rdata)
  );

  // Core registers
  enc_core_regs u_core_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .hs_req        (hs_req),
    .hs_write      (hs_write),
    .hs_addr       (hs_addr),
    .hs_wdata      (hs_wdata),
    .hs_ack        (hs_ack),
    .hs_rdata      (hs_rdata),
    .ahb_req       (ahb_req),
    .ahb_write     (ahb_write),
    .ahb_row       (ahb_row),
    .ahb_wdata     (ahb_wdata),
    .ahb_grant     (ahb_grant),
    .pm_rdata      (pm_rdata),
    .pm_rvalid_ahb (pm_rvalid_ahb),
    .cfg_enable    (cfg_enable),
    .cfg_dilation  (cfg_dilation),
    .cfg_beams     (cfg_beams),
    .cfg_steps     (cfg_steps),
    .err_framing   (err_framing),
    .err_start     (err_start),
    .clip          (r5_clip),
    .busy          (busy)
  );

endmodule
