// Parameter memory wrapper

module enc_sram_256x128 (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         read,
  input  wire         write,
  input  wire [7:0]   addr,
  input  wire [127:0] wdata,
  output wire [127:0] rdata
);

  wire enable;
  wire gclk;

  assign enable = read | write;

  // Gate the macro clock
  enc_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Keep the output while no gated edge arrives
  fakeram_256x128 u_ram (
    .clk     (gclk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
