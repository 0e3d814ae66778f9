// Parameter store against mutant 97 of the review draw

module miter #(
  parameter EVERY_CYCLE = 0
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ahb_req,
  input  wire         ahb_write,
  input  wire [7:0]   ahb_row,
  input  wire [127:0] ahb_wdata,
  input  wire         at_req,
  input  wire [7:0]   at_row,
  input  wire         wl_req,
  input  wire [7:0]   wl_row
);
  wire [127:0] rdata_g, rdata_m;
  wire [5:0]   tags_g, tags_m;
  wire         tagged;

  enc_param_store u_g (
    .clk (clk), .rst_n (rst_n), .ahb_req (ahb_req), .ahb_write (ahb_write), .ahb_row (ahb_row),
    .ahb_wdata (ahb_wdata), .ahb_grant (tags_g[0]), .at_req (at_req), .at_row (at_row),
    .at_grant (tags_g[1]), .wl_req (wl_req), .wl_row (wl_row), .wl_grant (tags_g[2]),
    .pm_rdata (rdata_g), .pm_rvalid_ahb (tags_g[3]), .pm_rvalid_at (tags_g[4]),
    .pm_rvalid_wl (tags_g[5])
  );

  enc_param_store_r97 u_m (
    .clk (clk), .rst_n (rst_n), .ahb_req (ahb_req), .ahb_write (ahb_write), .ahb_row (ahb_row),
    .ahb_wdata (ahb_wdata), .ahb_grant (tags_m[0]), .at_req (at_req), .at_row (at_row),
    .at_grant (tags_m[1]), .wl_req (wl_req), .wl_row (wl_row), .wl_grant (tags_m[2]),
    .pm_rdata (rdata_m), .pm_rvalid_ahb (tags_m[3]), .pm_rvalid_at (tags_m[4]),
    .pm_rvalid_wl (tags_m[5])
  );

  assign tagged = |tags_g[5:3];

  // Start in reset
  initial assume (!rst_n);

  // Compare grants and tags always, the read data when a tag is up
  always @* begin
    assert (tags_g == tags_m);
    if (tagged || EVERY_CYCLE)
      assert (rdata_g == rdata_m);
  end
endmodule
