// Core registers

module enc_core_regs (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         hs_req,
  input  wire         hs_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [12:0]  hs_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [127:0] hs_wdata,
  output reg          hs_ack,
  output reg  [31:0]  hs_rdata,
  output reg          ahb_req,
  output wire         ahb_write,
  output wire [7:0]   ahb_row,
  output wire [127:0] ahb_wdata,
  input  wire         ahb_grant,
  input  wire [127:0] pm_rdata,
  input  wire         pm_rvalid_ahb,
  output reg          cfg_enable,
  output reg          cfg_dilation,
  output reg  [7:0]   cfg_beams,
  output reg  [12:0]  cfg_steps,
  input  wire         err_framing,
  input  wire         err_start,
  input  wire         clip,
  input  wire         busy
);

  // Access states
  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_START = 3'd1;
  localparam [2:0] STATE_GRANT = 3'd2;
  localparam [2:0] STATE_READ = 3'd3;
  localparam [2:0] STATE_ANSWER = 3'd4;
  localparam [2:0] STATE_ACKED = 3'd5;

  wire        req_sync;
  wire        parameter_access;
  wire [1:0]  word;
  wire [12:0] write_word;
  wire        register_write;
  wire [31:0] register_value;

  reg [2:0]   state;
  reg [12:2]  command_addr;
  reg         command_write;
  reg [127:0] command_data;
  reg         framing_error;
  reg         start_error;
  reg         saturated;

  // Synchronize the request
  enc_sync u_req_sync (
    .clk (clk),
    .d   (hs_req),
    .q   (req_sync)
  );

  // Capture the fabric holds once the request is seen
  always @(posedge clk) begin
    if (state == STATE_IDLE && req_sync) begin
      command_addr <= hs_addr[12:2];
      command_write <= hs_write;
      command_data <= hs_wdata;
    end
  end

  assign parameter_access = command_addr[12];
  assign word = command_addr[3:2];
  assign write_word = command_data[108:96];
  assign register_write = (state == STATE_START) & !parameter_access & command_write;

  // Run the access and the handshake
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      hs_ack <= 1'b0;
      ahb_req <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (req_sync)
            state <= STATE_START;
        end
        STATE_START: begin
          if (parameter_access) begin
            ahb_req <= 1'b1;
            state <= STATE_GRANT;
          end else begin
            state <= STATE_ANSWER;
          end
        end
        STATE_GRANT: begin
          if (ahb_grant) begin
            ahb_req <= 1'b0;
            state <= command_write ? STATE_ANSWER : STATE_READ;
          end
        end
        STATE_READ: begin
          if (pm_rvalid_ahb)
            state <= STATE_ANSWER;
        end
        STATE_ANSWER: begin
          hs_ack <= 1'b1;
          state <= STATE_ACKED;
        end
        default: begin
          if (!req_sync) begin
            hs_ack <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign ahb_write = command_write;
  assign ahb_row = command_addr[11:4];
  assign ahb_wdata = command_data;

  // Load read data a cycle before the acknowledge rises
  assign register_value = (word == 2'd0) ? {30'd0, cfg_dilation, cfg_enable} :
                          (word == 2'd1) ? {24'd0, cfg_beams} :
                          (word == 2'd2) ? {19'd0, cfg_steps} :
                                           {23'd0, busy, 5'd0, saturated, start_error, framing_error};

  always @(posedge clk) begin
    if (state == STATE_START && !parameter_access)
      hs_rdata <= register_value;
    else if (state == STATE_READ && pm_rvalid_ahb)
      hs_rdata <= pm_rdata[32*word +: 32];
  end

  // Write configuration registers
  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_dilation <= 1'b0;
      cfg_beams <= 8'd128;
      cfg_steps <= 13'd4096;
    end else if (register_write) begin
      case (word)
        2'd0: begin
          cfg_enable <= write_word[0];
          cfg_dilation <= write_word[1];
        end
        2'd1: cfg_beams <= write_word[7:0];
        2'd2: cfg_steps <= write_word[12:0];
        default: ;
      endcase
    end
  end

  // Set sticky error flags, clear on a written 1, and let a new error win
  always @(posedge clk) begin
    if (!rst_n)
      framing_error <= 1'b0;
    else if (err_framing)
      framing_error <= 1'b1;
    else if (register_write && word == 2'd3 && write_word[0])
      framing_error <= 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n)
      start_error <= 1'b0;
    else if (err_start)
      start_error <= 1'b1;
    else if (register_write && word == 2'd3 && write_word[1])
      start_error <= 1'b0;
  end

  // Saturation flag: set by a clip at R5, cleared by a written 1, a set wins
  always @(posedge clk) begin
    if (!rst_n)
      saturated <= 1'b0;
    else if (clip)
      saturated <= 1'b1;
    else if (register_write && word == 2'd3 && write_word[2])
      saturated <= 1'b0;
  end

endmodule
