// Saturation flag through the top level

`timescale 1ns/1ps

module flag_top_tb #(
  parameter real CLK_NS = 0.867
);

  localparam integer LANES = 5;
  localparam [12:0] ADDR_STATUS = 13'h00c;

  reg         clk = 1'b0;
  reg         hclk = 1'b0;
  reg         rst_n = 1'b0;
  reg         hresetn = 1'b0;
  reg         hsel = 1'b0;
  reg  [12:0] haddr = 13'd0;
  reg  [1:0]  htrans = 2'b00;
  reg         hwrite = 1'b0;
  reg  [31:0] hwdata = 32'd0;

  wire        s_axis_tready;
  wire        wr_valid;
  wire [21:0] wr_addr;
  wire [31:0] wr_data;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire [7:0]  scan_out;

  integer checks = 0;
  integer errors = 0;

  terceira_enc #(.LANES(LANES)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tready (s_axis_tready),
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_ready      (1'b1),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (3'b010),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  always #(CLK_NS / 2.0) clk = !clk;
  always #1.25 hclk = !hclk;

  // One AHB-Lite transfer: address phase, then data phase until ready
  task automatic ahb(input write, input [12:0] addr, input [31:0] data, output [31:0] rdata);
    integer cycles;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    cycles = 0;
    while (hreadyout !== 1'b1 && cycles < 200) begin
      @(negedge hclk);
      cycles = cycles + 1;
    end
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      errors = errors + 1;
      $display("%t  ERROR %0s of %h ended with ready %b, response %b", $time,
               write ? "write" : "read", addr, hreadyout, hresp);
    end
    rdata = hrdata;
  endtask

  task automatic expect_status(input saturated, input [8*64-1:0] what);
    reg [31:0] value;
    reg [31:0] want;
    ahb(1'b0, ADDR_STATUS, 32'hffffffff, value);
    want = {29'd0, saturated, 2'b00};
    checks = checks + 1;
    if (value !== want) begin
      errors = errors + 1;
      $display("%t  ERROR %0s: STATUS %h, expected %h", $time, what, value, want);
    end else begin
      $display("flag_top: %0s: STATUS %h", what, value);
    end
  endtask

  task automatic clear_flag();
    reg [31:0] unused;
    ahb(1'b1, ADDR_STATUS, 32'h00000004, unused);
  endtask

  // Values that R4 is forced to hold, one a lane
  reg [LANES*42-1:0] forced_rounded = 0;

  // Load R4 with the given values for a single cycle, so that they move to R5
  // as a tap-8 beat; the rest of requantization runs as designed
  task automatic load_r4();
    @(negedge clk);
    force dut.u_requant.r4_valid = 1'b1;
    force dut.u_requant.r4_beat = 31'd1 << 28;
    force dut.u_requant.rq_shift = {LANES{5'd0}};
    force dut.u_requant.g_lane[0].rounded = forced_rounded[0*42 +: 42];
    force dut.u_requant.g_lane[1].rounded = forced_rounded[1*42 +: 42];
    force dut.u_requant.g_lane[2].rounded = forced_rounded[2*42 +: 42];
    force dut.u_requant.g_lane[3].rounded = forced_rounded[3*42 +: 42];
    force dut.u_requant.g_lane[4].rounded = forced_rounded[4*42 +: 42];
    @(negedge clk);
    release dut.u_requant.r4_valid;
    release dut.u_requant.r4_beat;
    release dut.u_requant.rq_shift;
    release dut.u_requant.g_lane[0].rounded;
    release dut.u_requant.g_lane[1].rounded;
    release dut.u_requant.g_lane[2].rounded;
    release dut.u_requant.g_lane[3].rounded;
    release dut.u_requant.g_lane[4].rounded;
  endtask

  // A value above 127 in one lane, 127 in the others
  task automatic clip_in_lane(input integer lane);
    integer index;
    for (index = 0; index < LANES; index = index + 1)
      forced_rounded[index*42 +: 42] = index == lane ? 42'd1000 : 42'd127;
    load_r4();
  endtask

  task automatic no_clip();
    forced_rounded = {LANES{42'd127}};
    load_r4();
  endtask

  task automatic settle();
    repeat (40) @(negedge clk);
  endtask

  integer lane;

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Both resets from power-up
    $display("flag_top: reset");
    repeat (10) @(negedge hclk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (10) @(negedge hclk);
    expect_status(1'b0, "after reset");

    // Values of 127 leave the flag at 0
    no_clip();
    settle();
    expect_status(1'b0, "values of 127 in every lane");

    // A clip in each lane alone, read back and cleared over the bus
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      $display("flag_top: clip in lane %0d", lane);
      clip_in_lane(lane);
      settle();
      expect_status(1'b1, "set by the clip");
      expect_status(1'b1, "read again");
      clear_flag();
      expect_status(1'b0, "cleared");
    end

    // The fabric reset keeps the flag, the core reset clears it
    $display("flag_top: resets");
    clip_in_lane(3);
    settle();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    repeat (10) @(negedge hclk);
    expect_status(1'b1, "after the fabric reset");
    @(negedge hclk);
    rst_n = 1'b0;
    repeat (10) @(negedge hclk);
    rst_n = 1'b1;
    repeat (20) @(negedge hclk);
    expect_status(1'b0, "after the core reset");

    $display("flag_top: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
