// Pixel stream input

module enc_stream_in (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        flush,
  input  wire [63:0] s_axis_tdata,
  input  wire        s_axis_tvalid,
  input  wire        s_axis_tlast,
  input  wire        s_axis_tuser,
  output wire        s_axis_tready,
  input  wire        cfg_enable,
  input  wire        cfg_dilation,
  input  wire [7:0]  cfg_beams,
  input  wire [12:0] cfg_steps,
  output reg         act_wr_req,
  output reg  [2:0]  act_wr_bank,
  output reg  [7:0]  act_wr_row,
  output wire [63:0] act_wr_data,
  input  wire        act_wr_grant,
  output reg  [1:0]  ctx_valid,
  output reg  [1:0]  ctx_dilation,
  output reg  [15:0] ctx_beams,
  output reg  [25:0] ctx_steps,
  output reg  [1:0]  ctx_restart,
  output reg  [25:0] steps_done,
  output reg  [5:0]  slot_used,
  output reg  [5:0]  slot_full,
  output reg  [5:0]  slot_half,
  output reg  [71:0] slot_step,
  input  wire [5:0]  slot_release,
  input  wire [1:0]  half_release,
  output reg         abort_req,
  output reg         err_framing,
  output reg         err_start,
  output wire        stream_busy
);

  reg        ready;
  reg        pixel_valid;
  reg [63:0] pixel_data;
  reg        pixel_last;
  reg        pixel_user;
  reg        pixel_first;

  reg        expect_start;
  reg        quiet;
  reg        next_half;
  reg        previous_disabled;
  reg        rev_enable;
  reg        rev_half;
  reg [6:0]  beam_last;
  reg [11:0] step_last;
  reg [6:0]  beam;
  reg [11:0] step;
  reg        slot_ready;
  reg [2:0]  slot;
  reg [2:0]  free_slot;
  reg        free_found;

  wire       accept;
  wire       decide;
  wire       start;
  wire       checked;
  wire       early_start;
  wire       beam_end;
  wire       misplaced_last;
  wire       seam_step;
  wire       pixel_done;
  wire       step_done;
  wire       pixel_keep;
  wire [2:0] seam_bank;

  integer index;
  integer entry;

  // Input register, one pixel at a time
  assign s_axis_tready = ready & rst_n;
  assign accept = s_axis_tvalid & s_axis_tready;
  assign act_wr_data = pixel_data;

  // Pixel checks
  assign decide = pixel_valid & !act_wr_req & !abort_req & !flush;
  assign early_start = pixel_user & !pixel_first;
  assign beam_end = (beam == beam_last);
  assign misplaced_last = pixel_last ^ beam_end;
  assign seam_step = (step < 12'd4);
  assign seam_bank = 3'd3 + {1'b0, rev_half, 1'b0} + {2'd0, step[1]};

  // A tuser pixel starts a revolution once its seam half is free
  assign start = decide & expect_start & pixel_user & !(cfg_enable & ctx_valid[next_half]);
  assign checked = decide & !expect_start & !early_start & !misplaced_last;

  // Lowest free slot
  always @(*) begin
    free_slot = 3'd0;
    free_found = 1'b0;
    for (index = 5; index >= 0; index = index - 1)
      if (!slot_used[index]) begin
        free_slot = index[2:0];
        free_found = 1'b1;
      end
  end

  // A pixel leaves the register once written, dropped or counted
  assign pixel_done = (act_wr_req & act_wr_grant)
                    | (abort_req & pixel_valid & !pixel_user)
                    | (decide & expect_start & !pixel_user)
                    | (decide & !expect_start & !early_start & (misplaced_last | !rev_enable));
  assign step_done = pixel_done & !expect_start & !abort_req & !misplaced_last & beam_end;
  assign pixel_keep = pixel_valid & !pixel_done;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      pixel_valid <= 1'b0;
    end else begin
      ready <= !(accept | pixel_keep);
      pixel_valid <= accept | pixel_keep;
    end
  end

  // The register is empty while ready is high, so it may load every cycle
  always @(posedge clk) begin
    if (ready) begin
      pixel_data <= s_axis_tdata;
      pixel_last <= s_axis_tlast;
      pixel_user <= s_axis_tuser;
    end
  end

  // Revolution framing and slot table
  always @(posedge clk) begin
    if (!rst_n | flush) begin
      ctx_valid <= 2'd0;
      steps_done <= 26'd0;
      slot_used <= 6'd0;
      slot_full <= 6'd0;
      next_half <= 1'b0;
      previous_disabled <= 1'b0;
      slot_ready <= 1'b0;
      abort_req <= 1'b0;
      act_wr_req <= 1'b0;
    end else begin
      ctx_valid <= ctx_valid & ~half_release;
      slot_used <= slot_used & ~slot_release;

      // Latch the context at the first pixel
      if (start) begin
        rev_enable <= cfg_enable;
        rev_half <= next_half;
        beam_last <= cfg_beams[6:0] - 7'd1;
        step_last <= cfg_steps[11:0] - 12'd1;
        beam <= 7'd0;
        step <= 12'd0;
        previous_disabled <= !cfg_enable;
        if (cfg_enable) begin
          next_half <= !next_half;
          ctx_valid[next_half] <= 1'b1;
          ctx_dilation[next_half] <= cfg_dilation;
          ctx_restart[next_half] <= previous_disabled;
          if (next_half) begin
            ctx_beams[15:8] <= cfg_beams;
            ctx_steps[25:13] <= cfg_steps;
            steps_done[25:13] <= 13'd0;
          end else begin
            ctx_beams[7:0] <= cfg_beams;
            ctx_steps[12:0] <= cfg_steps;
            steps_done[12:0] <= 13'd0;
          end
        end
      end

      // Abort on an early start or a misplaced tlast
      if (decide & !expect_start & (early_start | misplaced_last))
        abort_req <= 1'b1;

      // Take a free slot at beam 0 of a line buffer step
      if (checked & rev_enable & !seam_step & !slot_ready & free_found) begin
        slot_ready <= 1'b1;
        slot <= free_slot;
        slot_used[free_slot] <= 1'b1;
        slot_full[free_slot] <= 1'b0;
        slot_half[free_slot] <= rev_half;
        for (entry = 0; entry < 6; entry = entry + 1)
          if (free_slot == entry[2:0])
            slot_step[entry*12 +: 12] <= step;
      end

      // Request the write of a checked pixel
      if (checked & rev_enable & (seam_step | slot_ready)) begin
        act_wr_req <= 1'b1;
        act_wr_bank <= seam_step ? seam_bank : {1'b0, slot[2:1]};
        act_wr_row <= {seam_step ? step[0] : slot[0], beam};
      end

      if (act_wr_req & act_wr_grant)
        act_wr_req <= 1'b0;

      // Count beams and steps
      if (pixel_done & !expect_start & !abort_req & !misplaced_last)
        beam <= beam_end ? 7'd0 : beam + 7'd1;

      if (step_done) begin
        step <= step + 12'd1;
        slot_ready <= 1'b0;
        if (rev_enable & !seam_step)
          slot_full[slot] <= 1'b1;
        if (rev_enable & rev_half)
          steps_done[25:13] <= steps_done[25:13] + 13'd1;
        if (rev_enable & !rev_half)
          steps_done[12:0] <= steps_done[12:0] + 13'd1;
      end
    end
  end

  // Framing state and error pulses
  always @(posedge clk) begin
    if (!rst_n) begin
      expect_start <= 1'b1;
      quiet <= 1'b0;
      pixel_first <= 1'b0;
      err_framing <= 1'b0;
      err_start <= 1'b0;
    end else begin
      err_framing <= decide & !expect_start & !early_start & misplaced_last;
      err_start <= decide & ((expect_start & !pixel_user & !quiet) | (!expect_start & early_start));

      if (start) begin
        expect_start <= 1'b0;
        quiet <= 1'b0;
        pixel_first <= 1'b1;
      end

      if (pixel_done)
        pixel_first <= 1'b0;

      if (decide & !expect_start & early_start)
        expect_start <= 1'b1;

      if (decide & !expect_start & !early_start & misplaced_last) begin
        expect_start <= 1'b1;
        quiet <= 1'b1;
      end

      if (step_done & (step == step_last))
        expect_start <= 1'b1;
    end
  end

  assign stream_busy = (|ctx_valid) | pixel_valid;

endmodule
