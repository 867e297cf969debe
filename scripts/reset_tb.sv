// Reset testbench of the top netlist in four states
`timescale 1ns/1ps

module reset_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  wire  [3:0] st_ready;
  wire  rel_ready;
  wire  cmp_valid;
  wire  wb_valid;
  wire  wb_link_up;
  wire  ring_in_ready;
  wire  ring_out_valid;

  // Hold every data input low, so that only the reset decides the outputs
  l2re_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .st0_valid      (1'b0),
    .st0_addr       ('0),
    .st0_ready      (st_ready[0]),
    .st1_valid      (1'b0),
    .st1_addr       ('0),
    .st1_ready      (st_ready[1]),
    .st2_valid      (1'b0),
    .st2_addr       ('0),
    .st2_ready      (st_ready[2]),
    .st3_valid      (1'b0),
    .st3_addr       ('0),
    .st3_ready      (st_ready[3]),
    .rel_valid      (1'b0),
    .rel_op         ('0),
    .rel_first      ('0),
    .rel_last       ('0),
    .rel_tag        ('0),
    .rel_ready      (rel_ready),
    .cmp_valid      (cmp_valid),
    .cmp_tag        (),
    .cmp_ready      (1'b1),
    .wb_valid       (wb_valid),
    .wb_seg         (),
    .wb_banks       (),
    .wb_epoch       (),
    .wb_link_up     (wb_link_up),
    .wb_credit      (1'b0),
    .wb_done        (1'b0),
    .wb_done_epoch  ('0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (),
    .ring_out_ready (1'b1),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  always #0.5208 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  int failures = 0;

  // Check that no control output is unknown
  task automatic check(string when);
    logic [9:0] controls;
    controls = {st_ready, rel_ready, cmp_valid, wb_valid, wb_link_up, ring_in_ready, ring_out_valid};
    if ($isunknown(controls)) begin
      $display("reset: FAIL %s: st_ready %b rel_ready %b cmp_valid %b wb_valid %b wb_link_up %b ring_in_ready %b ring_out_valid %b",
               when, st_ready, rel_ready, cmp_valid, wb_valid, wb_link_up, ring_in_ready, ring_out_valid);
      failures++;
    end
  endtask

  initial begin
    $display("reset: both resets asserted");
    repeat (40) @(posedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset: both resets released at %0t", $time);

    // Watch the outputs for the first cycles after reset
    repeat (40) begin
      @(negedge clk);
      check($sformatf("%0t", $time));
    end
    $display("reset: st_ready %b rel_ready %b cmp_valid %b wb_valid %b wb_link_up %b ring_in_ready %b ring_out_valid %b",
             st_ready, rel_ready, cmp_valid, wb_valid, wb_link_up, ring_in_ready, ring_out_valid);
    if (failures != 0) $error("reset: control outputs unknown in %0d cycles", failures);
    else $display("reset: passed, no control output unknown in 40 cycles after reset");
    $finish;
  end

endmodule
