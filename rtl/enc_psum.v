// Partial-sum accumulator

module enc_psum #(
  parameter LANES = 4
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 stall,
  input  wire                 scan_en,
  input  wire                 m2_valid,
  input  wire [30:0]          m2_beat,
  input  wire                 m3_valid,
  input  wire [LANES*19-1:0]  m3_sum,
  input  wire [30:0]          m3_beat,
  output reg                  p1_valid,
  output reg  [LANES*24-1:0]  p1_acc,
  output reg  [30:0]          p1_beat,
  output wire                 psum_busy
);

  `include "enc_defs.vh"

  localparam SPARE = 128 - LANES * 24;

  wire         read;
  wire         write;
  wire [6:0]   read_address;
  wire [6:0]   write_address;
  wire [127:0] read_word;
  wire [127:0] write_word;
  wire [SPARE-1:0] read_unused;
  wire         pipe_enable;
  wire         pipe_clk;

  // Read from the M2 beat, write from P1
  assign read = m2_valid & !m2_beat[BEAT_FIRST] & !stall;
  assign read_address = m2_beat[BEAT_B +: 7];
  assign write = p1_valid & !p1_beat[BEAT_LAST] & !stall;
  assign write_address = p1_beat[BEAT_B +: 7];
  assign write_word = {{SPARE{1'b0}}, p1_acc};
  assign read_unused = read_word[127 -: SPARE];

  // Store bits 63:0 and 127:64
  enc_regfile_128x64 u_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (read),
    .raddr   (read_address),
    .rdata   (read_word[63:0]),
    .write   (write),
    .waddr   (write_address),
    .wdata   (write_word[63:0])
  );

  enc_regfile_128x64 u_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (read),
    .raddr   (read_address),
    .rdata   (read_word[127:64]),
    .write   (write),
    .waddr   (write_address),
    .wdata   (write_word[127:64])
  );

  // No edge may read and write one beam. Beats two apart differ while B is 3 or more.
  always @(posedge clk) begin
    if (rst_n & read & write)
      assert (read_address != write_address)
        else $error("partial sum read and write of beam %0d at one edge", read_address);
  end

  // Clock P1 only while a beat enters or holds it. The gate stays open
  // through reset, so that the valid bit's synchronous reset acts.
  assign pipe_enable = !rst_n | ((m3_valid | p1_valid) & !stall);

  enc_clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (pipe_enable),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  // Move valid and beat
  // The stage's registers take no stall term, since the gate stops their clock.
  always @(posedge pipe_clk) begin
    if (!rst_n)
      p1_valid <= 1'b0;
    else
      p1_valid <= m3_valid;
  end

  always @(posedge pipe_clk) begin
    p1_beat <= m3_beat;
  end

  // Add the lane sums, from zero at tap 0
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      wire [23:0] previous;
      wire [18:0] sum;

      assign previous = m3_beat[BEAT_FIRST] ? 24'd0 : read_word[lane*24 +: 24];
      assign sum = m3_sum[lane*19 +: 19];

      always @(posedge pipe_clk) begin
        if (m3_valid)
          p1_acc[lane*24 +: 24] <= previous + {{5{sum[18]}}, sum};
      end
    end
  endgenerate

  assign psum_busy = p1_valid;

endmodule
