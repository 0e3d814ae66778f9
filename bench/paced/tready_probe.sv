// Sequencer probe of the paced bench

module tready_probe;

  // Flag each edge where the last beat of an output step issues, and count them
  always @*
    tb_paced.output_ending = tb_paced.dut.u_sequencer.advance && tb_paced.dut.u_sequencer.output_end;

  always @(posedge tb_paced.clk)
    if (tb_paced.output_ending)
      tb_paced.outputs_done <= tb_paced.outputs_done + 1;

  initial
    tb_paced.probe_on = 1;

endmodule

bind tb_paced tready_probe u_tready_probe ();
