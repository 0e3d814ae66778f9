// AHB-Lite slave

module enc_ahb_slave (
  input  wire         hclk,
  input  wire         hresetn_sync,
  input  wire         core_in_reset,
  input  wire         hsel,
  input  wire [12:0]  haddr,
  input  wire [1:0]   htrans,
  input  wire         hwrite,
  input  wire [2:0]   hsize,
  input  wire [31:0]  hwdata,
  input  wire         hready,
  output reg  [31:0]  hrdata,
  output reg          hreadyout,
  output reg          hresp,
  output reg          hs_req,
  output reg          hs_write,
  output reg  [12:0]  hs_addr,
  output reg  [127:0] hs_wdata,
  input  wire         hs_ack,
  input  wire [31:0]  hs_rdata
);

  // Data phase states
  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_BUFFER = 3'd1;
  localparam [2:0] STATE_CHECK = 3'd2;
  localparam [2:0] STATE_SETTLE = 3'd3;
  localparam [2:0] STATE_WAIT = 3'd4;
  localparam [2:0] STATE_REQUEST = 3'd5;
  localparam [2:0] STATE_ERROR = 3'd6;
  localparam [2:0] STATE_ERROR_END = 3'd7;

  wire ack_sync;
  wire transfer;
  wire address_bad;
  wire buffered;
  wire accepting;
  wire beams_bad;
  wire steps_bad;
  wire value_bad;
  wire request_start;

  reg [2:0]  state;
  reg [2:0]  next_state;
  wire [2:0] current_state;
  reg [12:0] access_addr;
  reg        access_write;
  reg [31:0] access_data;
  reg [95:0] row_buffer;

  // Synchronize the acknowledge
  enc_sync u_ack_sync (
    .clk (hclk),
    .d   (hs_ack),
    .q   (ack_sync)
  );

  // The synchronized reset releases two edges after the bus, so a transfer can
  // be sampled while it is still low. The slave then acts as idle and takes it.
  assign current_state = hresetn_sync ? state : STATE_IDLE;

  // Decode the address phase
  assign transfer = hsel & hready & ((htrans == 2'b10) | (htrans == 2'b11));
  assign address_bad = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | (!haddr[12] & (haddr[11:4] != 8'd0));
  assign buffered = haddr[12] & hwrite & (haddr[3:2] != 2'b11);
  assign accepting = (current_state == STATE_IDLE) | (current_state == STATE_BUFFER) | (current_state == STATE_ERROR_END);

  always @(posedge hclk) begin
    if (accepting && transfer) begin
      access_addr <= haddr;
      access_write <= hwrite;
    end
  end

  // The fabric reset reaches this logic two edges late, and the bus may carry
  // anything in between. So the data word is taken in the first data phase cycle
  // and a request rises no earlier than two edges after it.
  always @(posedge hclk) begin
    if (current_state == STATE_CHECK)
      access_data <= hwdata;
  end

  // Check BEAMS and STEPS values
  assign beams_bad = (access_data[7:0] < 8'd8) | (access_data[7:0] > 8'd128);
  assign steps_bad = (access_data[12:0] < 13'd16) | (access_data[12:0] > 13'd4096);
  assign value_bad = access_write & !access_addr[12] &
                     (((access_addr[3:2] == 2'd1) & beams_bad) | ((access_addr[3:2] == 2'd2) & steps_bad));

  // Wait for the previous acknowledge to fall before a request
  always @(*) begin
    next_state = current_state;
    case (current_state)
      STATE_CHECK: begin
        if (core_in_reset)
          next_state = STATE_ERROR;
        else
          next_state = STATE_SETTLE;
      end
      STATE_SETTLE: begin
        if (core_in_reset || value_bad)
          next_state = STATE_ERROR;
        else
          next_state = STATE_WAIT;
      end
      STATE_WAIT: begin
        if (core_in_reset)
          next_state = STATE_ERROR;
        else if (!ack_sync)
          next_state = STATE_REQUEST;
      end
      STATE_REQUEST: begin
        if (ack_sync)
          next_state = STATE_IDLE;
        else if (core_in_reset)
          next_state = STATE_ERROR;
      end
      STATE_ERROR: next_state = STATE_ERROR_END;
      default: begin
        if (!transfer)
          next_state = STATE_IDLE;
        else if (address_bad || core_in_reset)
          next_state = STATE_ERROR;
        else if (buffered)
          next_state = STATE_BUFFER;
        else
          next_state = STATE_CHECK;
      end
    endcase
  end

  always @(posedge hclk) begin
    state <= next_state;
  end

  // Register the response
  always @(posedge hclk) begin
    hreadyout <= (next_state == STATE_IDLE) | (next_state == STATE_BUFFER) | (next_state == STATE_ERROR_END);
    hresp <= (next_state == STATE_ERROR) | (next_state == STATE_ERROR_END);
  end

  // Buffer parameter words 0 to 2
  always @(posedge hclk) begin
    if (current_state == STATE_BUFFER) begin
      case (access_addr[3:2])
        2'd0: row_buffer[31:0] <= hwdata;
        2'd1: row_buffer[63:32] <= hwdata;
        default: row_buffer[95:64] <= hwdata;
      endcase
    end
  end

  // Raise the request and load the holds. The holds have no reset, so a fabric
  // reset during a transfer never changes what the core may still be reading.
  assign request_start = hresetn_sync & (current_state != STATE_REQUEST) & (next_state == STATE_REQUEST);

  always @(posedge hclk) begin
    if (!hresetn_sync)
      hs_req <= 1'b0;
    else
      hs_req <= next_state == STATE_REQUEST;
  end

  always @(posedge hclk) begin
    if (request_start) begin
      hs_addr <= access_addr;
      hs_write <= access_write;
      hs_wdata <= {access_data, row_buffer};
    end
  end

  // Take the read data, stable once the acknowledge is seen
  always @(posedge hclk) begin
    if (!hresetn_sync)
      hrdata <= 32'd0;
    else if (current_state == STATE_REQUEST && ack_sync)
      hrdata <= hs_rdata;
  end

endmodule
