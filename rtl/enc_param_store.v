// Parameter store

module enc_param_store (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         ahb_req,
  input  wire         ahb_write,
  input  wire [7:0]   ahb_row,
  input  wire [127:0] ahb_wdata,
  output wire         ahb_grant,
  input  wire         at_req,
  input  wire [7:0]   at_row,
  output wire         at_grant,
  input  wire         wl_req,
  input  wire [7:0]   wl_row,
  output wire         wl_grant,
  output reg  [127:0] pm_rdata,
  output reg          pm_rvalid_ahb,
  output reg          pm_rvalid_at,
  output reg          pm_rvalid_wl
);

  wire         ram_read;
  wire         ram_write;
  wire [7:0]   ram_addr;
  wire [127:0] ram_rdata;
  wire         read_any;

  reg read_ahb;
  reg read_at;
  reg read_wl;

  // Grant by fixed priority, none during reset
  assign ahb_grant = rst_n & ahb_req;
  assign at_grant = rst_n & at_req & !ahb_req;
  assign wl_grant = rst_n & wl_req & !ahb_req & !at_req;

  // Drive the port of the winner
  assign ram_write = ahb_grant & ahb_write;
  assign ram_read = (ahb_grant & !ahb_write) | at_grant | wl_grant;
  assign ram_addr = ahb_req ? ahb_row : (at_req ? at_row : wl_row);

  enc_sram_256x128 u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (ram_read),
    .write   (ram_write),
    .addr    (ram_addr),
    .wdata   (ahb_wdata),
    .rdata   (ram_rdata)
  );

  // Tag each read in flight
  always @(posedge clk) begin
    if (!rst_n) begin
      read_ahb <= 1'b0;
      read_at <= 1'b0;
      read_wl <= 1'b0;
    end else begin
      read_ahb <= ahb_grant & !ahb_write;
      read_at <= at_grant;
      read_wl <= wl_grant;
    end
  end

  // Land the read data
  assign read_any = read_ahb | read_at | read_wl;

  always @(posedge clk) begin
    if (read_any)
      pm_rdata <= ram_rdata;
  end

  // Pulse the tag beside the data
  always @(posedge clk) begin
    if (!rst_n) begin
      pm_rvalid_ahb <= 1'b0;
      pm_rvalid_at <= 1'b0;
      pm_rvalid_wl <= 1'b0;
    end else begin
      pm_rvalid_ahb <= read_ahb;
      pm_rvalid_at <= read_at;
      pm_rvalid_wl <= read_wl;
    end
  end

endmodule
