// Partial-sum unit against mutant 98

module miter #(
  parameter LANES = 5,
  parameter NO_CONFLICT = 1,
  parameter WRITE_BEFORE_READ = 1,
  parameter RELATION = 1
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                stall,
  input  wire                a1_valid,
  input  wire                m1_valid,
  input  wire [30:0]         m1_beat,
  input  wire [LANES*19-1:0] m3_sum,
  (* probe = "u_g.u_hi.u_ram.word" *) input wire [63:0] word_g,
  (* probe = "u_m.u_hi.u_ram.word" *) input wire [63:0] word_m,
  (* probe = "u_g.u_hi.u_ram.watch" *) input wire [6:0] watch,
  (* probe = "u_g.u_hi.u_ram.rdata_out" *) input wire [63:0] read_g,
  (* probe = "u_m.u_hi.u_ram.rdata_out" *) input wire [63:0] read_m
);
  `include "enc_defs.vh"

  wire                p1_valid_g, p1_valid_m, busy_g, busy_m;
  wire [LANES*24-1:0] p1_acc_g, p1_acc_m;
  wire [30:0]         p1_beat_g, p1_beat_m;
  wire                read;
  wire                write;
  wire [6:0]          read_beam;
  wire [6:0]          write_beam;
  wire [127:0]        p1_word;
  wire                pending;
  reg  [127:0]        written;
  reg                 m2_valid, m3_valid;
  reg  [30:0]         m2_beat, m3_beat;
  wire                array_enable;

  // Stages M2 and M3 as the multiplier array moves them, clocked while a
  // beat enters or holds a stage from A1 on
  assign array_enable = !rst_n | ((a1_valid | m1_valid | m2_valid | m3_valid) & !stall);

  always @(posedge clk) begin
    if (array_enable) begin
      m2_valid <= rst_n & m1_valid;
      m3_valid <= rst_n & m2_valid;
      m2_beat <= m1_beat;
      m3_beat <= m2_beat;
    end
  end

  enc_psum #(.LANES (LANES)) u_g (
    .clk (clk), .rst_n (rst_n), .stall (stall), .scan_en (1'b0), .m2_valid (m2_valid),
    .m2_beat (m2_beat), .m3_valid (m3_valid), .m3_sum (m3_sum), .m3_beat (m3_beat),
    .p1_valid (p1_valid_g), .p1_acc (p1_acc_g), .p1_beat (p1_beat_g), .psum_busy (busy_g)
  );

  enc_psum_m98 #(.LANES (LANES)) u_m (
    .clk (clk), .rst_n (rst_n), .stall (stall), .scan_en (1'b0), .m2_valid (m2_valid),
    .m2_beat (m2_beat), .m3_valid (m3_valid), .m3_sum (m3_sum), .m3_beat (m3_beat),
    .p1_valid (p1_valid_m), .p1_acc (p1_acc_m), .p1_beat (p1_beat_m), .psum_busy (busy_m)
  );

  // Ports of the RTL's regfiles, as the unit drives them
  assign read = m2_valid & !m2_beat[BEAT_FIRST] & !stall;
  assign read_beam = m2_beat[BEAT_B +: 7];
  assign write = p1_valid_g & !p1_beat_g[BEAT_LAST] & !stall;
  assign write_beam = p1_beat_g[BEAT_B +: 7];

  // Beams the RTL has written since the last reset
  always @(posedge clk) begin
    if (!rst_n)
      written <= 128'd0;
    else if (write)
      written[write_beam] <= 1'b1;
  end

  // Start in reset
  initial assume (!rst_n);

  // The sequencer's order, as the unit's own assertion and the tap order give it
  always @* begin
    if (NO_CONFLICT && rst_n && read && write)
      assume (read_beam != write_beam);
    if (WRITE_BEFORE_READ && rst_n && read)
      assume (written[read_beam]);
  end

  // Hold the watched upper word, the upper read word and the sums. The
  // mutant's word differs only while P1 waits to write it there, or while
  // the RTL has not written it since the reset. A read word differs only
  // while no beat in M3 adds it. With PAIR_ASSERT every other register is
  // held equal.
  assign p1_word = {{(128-LANES*24){1'b0}}, p1_acc_g};
  assign pending = p1_valid_g && !p1_beat_g[BEAT_LAST] && write_beam == watch;

  always @*
    if (RELATION) begin
      assert (word_g == word_m || !written[watch] || (pending && word_m == p1_word[127:64]));
      if (m3_valid && !m3_beat[BEAT_FIRST])
        assert (read_g == read_m);
    end

  // Compare the outputs, the sums where P1 is valid
  always @* begin
    assert (p1_valid_g == p1_valid_m);
    if (p1_valid_g)
      assert (p1_acc_g == p1_acc_m);
    assert (p1_beat_g == p1_beat_m);
    assert (busy_g == busy_m);
  end
endmodule
