// Parameter memory wrapper

module enc_sram_256x128 (
  input  wire         clk,
  input  wire         read,
  input  wire         write,
  input  wire [7:0]   addr,
  input  wire [127:0] wdata,
  output wire [127:0] rdata
);

  wire enable;

  assign enable = read | write;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
