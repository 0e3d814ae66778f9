// Partial-sum regfile wrapper

module enc_regfile_128x64 (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        read,
  input  wire [6:0]  raddr,
  output wire [63:0] rdata,
  input  wire        write,
  input  wire [6:0]  waddr,
  input  wire [63:0] wdata
);

  wire read_clk;
  wire write_clk;

  // Gate the read clock
  enc_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // Gate the write clock
  enc_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  fakeregfile_128x64 u_ram (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read),
    .wen_in    (write),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
