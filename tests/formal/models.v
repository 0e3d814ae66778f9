// Formal stand-ins for the cells and macros

// Pass the clock; enables are taken by the macro models below
module ICGx2_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);
  assign GCLK = CLK;
endmodule

// Parameter memory with free read data
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output wire [127:0] rd_out
);
  (* anyseq *) reg [127:0] free_data;

  assign rd_out = free_data;
endmodule

// Partial-sum regfile that keeps one watched word exactly and returns free
// data for every other address. The clocks are ungated above, so the enables
// act here; scan_en must stay 0.
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);
  reg [6:0]  watch;
  reg [63:0] word;

  (* anyseq *) reg [63:0] other_data;

  // Hold the watched address from power-up
  always @(posedge wclk)
    watch <= watch;

  // Read, old data on a write
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= (raddr_in == watch) ? word : other_data;
  end

  always @(posedge wclk) begin
    if (wen_in && waddr_in == watch)
      word <= (word & ~wmask_in) | (wdata_in & wmask_in);
  end
endmodule

// Activation bank with free read data
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output wire [63:0] rd_out
);
  (* anyseq *) reg [63:0] free_data;

  assign rd_out = free_data;
endmodule
