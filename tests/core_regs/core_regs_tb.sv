// Saturation flag of the core registers

`timescale 1ns/1ps

module core_regs_tb;

  localparam [12:0] ADDR_CTRL = 13'h000;
  localparam [12:0] ADDR_BEAMS = 13'h004;
  localparam [12:0] ADDR_STEPS = 13'h008;
  localparam [12:0] ADDR_STATUS = 13'h00c;
  localparam [12:0] ADDR_PARAM = 13'h100c;
  localparam integer NO_CLIP = 99;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          hs_req = 1'b0;
  reg          hs_write = 1'b0;
  reg  [12:0]  hs_addr = 13'd0;
  reg  [127:0] hs_wdata = 128'd0;
  reg          ahb_grant = 1'b0;
  reg          err_framing = 1'b0;
  reg          err_start = 1'b0;
  reg          clip = 1'b0;
  reg          busy = 1'b0;

  wire         hs_ack;
  wire [31:0]  hs_rdata;
  wire         ahb_req;
  wire         ahb_write;
  wire [7:0]   ahb_row;
  wire [127:0] ahb_wdata;
  wire         cfg_enable;
  wire         cfg_dilation;
  wire [7:0]   cfg_beams;
  wire [12:0]  cfg_steps;

  // Expected STATUS bits
  reg expect_saturated = 1'b0;
  reg expect_start = 1'b0;
  reg expect_framing = 1'b0;

  integer checks = 0;
  integer errors = 0;

  enc_core_regs dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hs_req        (hs_req),
    .hs_write      (hs_write),
    .hs_addr       (hs_addr),
    .hs_wdata      (hs_wdata),
    .hs_ack        (hs_ack),
    .hs_rdata      (hs_rdata),
    .ahb_req       (ahb_req),
    .ahb_write     (ahb_write),
    .ahb_row       (ahb_row),
    .ahb_wdata     (ahb_wdata),
    .ahb_grant     (ahb_grant),
    .pm_rdata      (128'd0),
    .pm_rvalid_ahb (1'b0),
    .cfg_enable    (cfg_enable),
    .cfg_dilation  (cfg_dilation),
    .cfg_beams     (cfg_beams),
    .cfg_steps     (cfg_steps),
    .err_framing   (err_framing),
    .err_start     (err_start),
    .clip          (clip),
    .busy          (busy)
  );

  always #0.5 clk = !clk;

  // Grant the parameter memory at once
  always @(negedge clk)
    ahb_grant = ahb_req;

  function automatic [31:0] status_word(input saturated, input start, input framing);
    status_word = {23'd0, busy, 5'd0, saturated, start, framing};
  endfunction

  task automatic check(input [31:0] got, input [31:0] want, input [8*64-1:0] what);
    checks = checks + 1;
    if (got !== want) begin
      errors = errors + 1;
      $display("%t  ERROR %0s: STATUS %h, expected %h", $time, what, got, want);
    end
  endtask

  // Pulse the clip input for one cycle, starting after the given number of falling edges
  task automatic clip_pulse(input integer delay);
    repeat (delay) @(negedge clk);
    clip = 1'b1;
    @(negedge clk);
    clip = 1'b0;
  endtask

  // Run one access through the handshake. A clip offset of 0 puts the clip in the
  // cycle that the access is taken (the write's clear or the read's sampling).
  // The request is seen two edges after it rises and taken at the third.
  task automatic access(input write, input [12:0] addr, input [31:0] data,
                        input integer clip_offset, output [31:0] rdata);
    integer cycle;
    reg done;
    @(negedge clk);
    hs_req = 1'b1;
    hs_write = write;
    hs_addr = addr;
    hs_wdata = {data, 96'h0};
    done = 1'b0;
    for (cycle = 0; cycle < 80 && !done; cycle = cycle + 1) begin
      if (cycle > 0)
        @(negedge clk);
      if (clip_offset != NO_CLIP)
        clip = cycle == 3 + clip_offset;
      if (cycle == 3 && !addr[12] && write && dut.register_write !== 1'b1) begin
        errors = errors + 1;
        $display("%t  ERROR the bench's count of the handshake misses the register write", $time);
      end
      if (hs_req && hs_ack === 1'b1) begin
        rdata = hs_rdata;
        hs_req = 1'b0;
      end else if (!hs_req && hs_ack === 1'b0 && (clip_offset == NO_CLIP || cycle > 3 + clip_offset)) begin
        done = 1'b1;
      end
    end
    if (!done) begin
      $display("%t  ERROR the handshake did not complete", $time);
      $display("BENCH FAIL");
      $finish;
    end
    repeat (2) @(negedge clk);
  endtask

  task automatic write_word(input [12:0] addr, input [31:0] data, input integer clip_offset);
    reg [31:0] unused;
    access(1'b1, addr, data, clip_offset, unused);
  endtask

  task automatic read_status(input [31:0] stale_data, input [8*64-1:0] what);
    reg [31:0] value;
    access(1'b0, ADDR_STATUS, stale_data, NO_CLIP, value);
    check(value, status_word(expect_saturated, expect_start, expect_framing), what);
  endtask

  task automatic core_reset(input integer cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    expect_saturated = 1'b0;
    expect_start = 1'b0;
    expect_framing = 1'b0;
  endtask

  integer offset;
  integer prior;
  reg [31:0] value;

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Reset from power-up
    $display("core_regs: reset");
    core_reset(4);
    read_status(32'h0, "after reset");
    busy = 1'b1;
    read_status(32'hffffffff, "busy, after reset");
    busy = 1'b0;

    // Set alone, and reads that leave it set
    $display("core_regs: set alone");
    clip_pulse(1);
    expect_saturated = 1'b1;
    read_status(32'hffffffff, "set by one clip");
    repeat (20) @(negedge clk);
    read_status(32'h00000004, "held 20 cycles after the clip");
    busy = 1'b1;
    read_status(32'h0, "set, busy");
    busy = 1'b0;

    // Clear alone
    $display("core_regs: clear alone");
    write_word(ADDR_STATUS, 32'h00000004, NO_CLIP);
    expect_saturated = 1'b0;
    read_status(32'h0, "cleared by a written 1");
    write_word(ADDR_STATUS, 32'h00000004, NO_CLIP);
    read_status(32'h0, "cleared again while clear");

    // Writes that must leave the flag set
    $display("core_regs: writes that keep the flag");
    clip_pulse(1);
    expect_saturated = 1'b1;
    write_word(ADDR_STATUS, 32'h00000000, NO_CLIP);
    read_status(32'h0, "write of 0 to STATUS");
    write_word(ADDR_STATUS, 32'hfffffffb, NO_CLIP);
    read_status(32'h0, "write of 1 to every STATUS bit but 2");
    write_word(ADDR_CTRL, 32'h00000004, NO_CLIP);
    read_status(32'h0, "CTRL written with bit 2");
    write_word(ADDR_BEAMS, 32'h00000004, NO_CLIP);
    read_status(32'h0, "BEAMS written with bit 2");
    write_word(ADDR_STEPS, 32'h00000014, NO_CLIP);
    read_status(32'h0, "STEPS written with bit 2");
    write_word(ADDR_PARAM, 32'hffffffff, NO_CLIP);
    read_status(32'h0, "parameter word 3 written with bit 2");
    write_word(ADDR_CTRL, 32'h00000000, NO_CLIP);
    write_word(ADDR_BEAMS, 32'h00000080, NO_CLIP);
    write_word(ADDR_STEPS, 32'h00001000, NO_CLIP);

    // Error bits beside the flag
    $display("core_regs: error bits beside the flag");
    @(negedge clk);
    err_framing = 1'b1;
    @(negedge clk);
    err_framing = 1'b0;
    expect_framing = 1'b1;
    read_status(32'h0, "framing error and flag");
    write_word(ADDR_STATUS, 32'h00000004, NO_CLIP);
    expect_saturated = 1'b0;
    read_status(32'h0, "framing error alone");
    @(negedge clk);
    err_start = 1'b1;
    @(negedge clk);
    err_start = 1'b0;
    expect_start = 1'b1;
    busy = 1'b1;
    read_status(32'h0, "both errors, busy");
    busy = 1'b0;
    write_word(ADDR_STATUS, 32'h00000001, NO_CLIP);
    expect_framing = 1'b0;
    read_status(32'h0, "start error alone");
    clip_pulse(1);
    expect_saturated = 1'b1;
    read_status(32'h0, "start error and flag");
    write_word(ADDR_STATUS, 32'hffffffff, NO_CLIP);
    expect_saturated = 1'b0;
    expect_start = 1'b0;
    read_status(32'h0, "every bit cleared");

    // A clip swept over a clearing write, from a flag at 0 and at 1
    $display("core_regs: clip swept over a clearing write");
    for (prior = 0; prior < 2; prior = prior + 1) begin
      for (offset = -3; offset <= 3; offset = offset + 1) begin
        if (prior == 1)
          clip_pulse(1);
        write_word(ADDR_STATUS, 32'h00000004, offset);
        expect_saturated = offset >= 0;
        $display("core_regs: flag %0d, clip at offset %0d of the clear: expected %0d", prior, offset, expect_saturated);
        read_status(32'h0, offset == 0 ? "clip in the clear's cycle (set wins)" : "clip beside a clear");
        write_word(ADDR_STATUS, 32'h00000004, NO_CLIP);
        expect_saturated = 1'b0;
        read_status(32'h0, "cleared after the sweep step");
      end
    end

    // A clip held over the whole clear
    $display("core_regs: clip held over a clear");
    @(negedge clk);
    clip = 1'b1;
    write_word(ADDR_STATUS, 32'h00000004, NO_CLIP);
    clip = 1'b0;
    expect_saturated = 1'b1;
    read_status(32'h0, "clip held over a clear");

    // A clip swept over a read: the read returns the flag from before its own cycle
    $display("core_regs: clip swept over a read");
    for (offset = -2; offset <= 2; offset = offset + 1) begin
      write_word(ADDR_STATUS, 32'h00000004, NO_CLIP);
      access(1'b0, ADDR_STATUS, 32'hffffffff, offset, value);
      check(value, status_word(offset < 0, 1'b0, 1'b0),
            offset == 0 ? "read in the clip's cycle" : "read beside a clip");
      expect_saturated = 1'b1;
      read_status(32'h0, "read after the clip");
    end

    // Clips while the core reset is low
    $display("core_regs: clips during core reset");
    @(negedge clk);
    rst_n = 1'b0;
    clip = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    clip = 1'b0;
    expect_saturated = 1'b0;
    read_status(32'h0, "clip held through a reset");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    clip = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    clip = 1'b0;
    read_status(32'h0, "clip in the last cycle of a reset");
    clip_pulse(1);
    @(negedge clk);
    rst_n = 1'b0;
    clip = 1'b1;
    @(negedge clk);
    clip = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    read_status(32'h0, "set, then a clip in the first cycle of a reset");

    // Reset of a set flag
    $display("core_regs: reset of a set flag");
    clip_pulse(1);
    expect_saturated = 1'b1;
    read_status(32'h0, "set before the reset");
    core_reset(1);
    read_status(32'h0, "after a one-cycle reset");

    $display("core_regs: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
