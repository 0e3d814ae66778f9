// Activation store

module enc_act_store #(
  parameter LANES = 4
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 stall,
  input  wire [1:0]           bank_stall,
  input  wire                 scan_en,
  input  wire                 a0_valid,
  input  wire [2:0]           a0_bank,
  input  wire [7:0]           a0_row,
  input  wire                 a0_pad,
  input  wire [30:0]          a0_beat,
  input  wire                 act_wr_req,
  input  wire [2:0]           act_wr_bank,
  input  wire [7:0]           act_wr_row,
  input  wire [63:0]          act_wr_data,
  output wire                 act_wr_grant,
  output reg                  a1_valid,
  output reg  [LANES*64-1:0]  a1_act,
  output reg  [30:0]          a1_beat,
  output wire                 act_busy
);

  localparam BANKS = 7;

  reg              flight_valid;
  reg  [BANKS-1:0] flight_select;
  reg  [30:0]      flight_beat;
  reg  [63:0]      selected;

  wire [BANKS-1:0]    read_issued;
  wire [BANKS-1:0]    write_bank;
  wire [BANKS-1:0]    write_select;
  wire [BANKS-1:0]    bank_enable;
  wire [BANKS-1:0]    bank_open;
  wire [BANKS*8-1:0]  bank_addr;
  wire [BANKS*64-1:0] bank_rdata;
  wire                pipe_enable;
  wire                pipe_clk;

  integer index;

  // Decode reads and writes per bank
  genvar bank;
  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_decode
      assign read_issued[bank] = a0_valid & !a0_pad & (a0_bank == bank);
      assign write_bank[bank] = (act_wr_bank == bank);
      assign bank_addr[bank*8 +: 8] = read_issued[bank] ? a0_row : act_wr_row;
    end
  endgenerate

  // Grant a stream write to a bank without a read issued or in flight
  assign act_wr_grant = act_wr_req & !(|((read_issued | flight_select) & write_bank));
  assign write_select = write_bank & {BANKS{act_wr_grant}};

  // The stall gates the clock of a bank with a read in flight, so its
  // output keeps the word until the activation register takes it. Banks 0 to 3
  // lie in the north row and 4 to 6 in the south row, each row with its own stall.
  assign bank_open = {{(BANKS - 4){!bank_stall[1]}}, {4{!bank_stall[0]}}};
  assign bank_enable = write_select | (read_issued & bank_open);

  // Banks
  enc_sram_256x64 u_bank0 (
    .clk     (clk),
    .enable  (bank_enable[0]),
    .scan_en (scan_en),
    .write   (write_select[0]),
    .addr    (bank_addr[7:0]),
    .wdata   (act_wr_data),
    .rdata   (bank_rdata[63:0])
  );

  enc_sram_256x64 u_bank1 (
    .clk     (clk),
    .enable  (bank_enable[1]),
    .scan_en (scan_en),
    .write   (write_select[1]),
    .addr    (bank_addr[15:8]),
    .wdata   (act_wr_data),
    .rdata   (bank_rdata[127:64])
  );

  enc_sram_256x64 u_bank2 (
    .clk     (clk),
    .enable  (bank_enable[2]),
    .scan_en (scan_en),
    .write   (write_select[2]),
    .addr    (bank_addr[23:16]),
    .wdata   (act_wr_data),
    .rdata   (bank_rdata[191:128])
  );

  enc_sram_256x64 u_bank3 (
    .clk     (clk),
    .enable  (bank_enable[3]),
    .scan_en (scan_en),
    .write   (write_select[3]),
    .addr    (bank_addr[31:24]),
    .wdata   (act_wr_data),
    .rdata   (bank_rdata[255:192])
  );

  enc_sram_256x64 u_bank4 (
    .clk     (clk),
    .enable  (bank_enable[4]),
    .scan_en (scan_en),
    .write   (write_select[4]),
    .addr    (bank_addr[39:32]),
    .wdata   (act_wr_data),
    .rdata   (bank_rdata[319:256])
  );

  enc_sram_256x64 u_bank5 (
    .clk     (clk),
    .enable  (bank_enable[5]),
    .scan_en (scan_en),
    .write   (write_select[5]),
    .addr    (bank_addr[47:40]),
    .wdata   (act_wr_data),
    .rdata   (bank_rdata[383:320])
  );

  enc_sram_256x64 u_bank6 (
    .clk     (clk),
    .enable  (bank_enable[6]),
    .scan_en (scan_en),
    .write   (write_select[6]),
    .addr    (bank_addr[55:48]),
    .wdata   (act_wr_data),
    .rdata   (bank_rdata[447:384])
  );

  // Clock the stage only while a beat enters or holds it. The gate stays open
  // through reset, so that the stage's synchronous resets act.
  assign pipe_enable = !rst_n | ((a0_valid | flight_valid | a1_valid) & !stall);

  enc_clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (pipe_enable),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  // Read in flight
  // The stage's registers take no stall term, since the gate stops their clock.
  always @(posedge pipe_clk) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
      flight_select <= {BANKS{1'b0}};
    end else begin
      flight_valid <= a0_valid;
      flight_select <= read_issued;
    end
  end

  always @(posedge pipe_clk) begin
    flight_beat <= a0_beat;
  end

  // Bank multiplexer, a padded beat selects no bank and reads zero
  always @(*) begin
    selected = 64'd0;
    for (index = 0; index < BANKS; index = index + 1)
      selected = selected | (bank_rdata[index*64 +: 64] & {64{flight_select[index]}});
  end

  // Activation register, one copy a lane
  always @(posedge pipe_clk) begin
    if (!rst_n)
      a1_valid <= 1'b0;
    else
      a1_valid <= flight_valid;
  end

  always @(posedge pipe_clk) begin
    a1_act <= {LANES{selected}};
    a1_beat <= flight_beat;
  end

  assign act_busy = flight_valid | a1_valid;

endmodule
