// Four-state check that no control output of the top is unknown after reset
`timescale 1ns/1ps

module top_xcheck_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         disp_ready;
  logic         cmpl_valid;
  logic [63:0]  cmpl_data;
  logic         ld_ready;
  logic         ld_credit;
  logic         st_valid;
  logic [255:0] st_data;
  logic [15:0]  scan_out;
  int           errors = 0;

  always #0.625 clk = ~clk;

  oleron_vpu u_dut (
    .clk        (clk),
    .scan_clk   (1'b0),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out),
    .disp_valid (1'b0),
    .disp_ready (disp_ready),
    .disp_data  (128'd0),
    .cmpl_valid (cmpl_valid),
    .cmpl_ready (1'b1),
    .cmpl_data  (cmpl_data),
    .ld_valid   (1'b0),
    .ld_ready   (ld_ready),
    .ld_data    (256'd0),
    .ld_credit  (ld_credit),
    .st_valid   (st_valid),
    .st_ready   (1'b1),
    .st_data    (st_data),
    .st_credit  (1'b0)
  );

  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      $display("ERROR: %s unknown at %0t", name, $time);
      errors++;
    end
  endtask

  initial begin
    repeat (8) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (40) begin
      @(negedge clk);
      check("disp_ready", disp_ready);
      check("cmpl_valid", cmpl_valid);
      check("ld_ready", ld_ready);
      check("ld_credit", ld_credit);
      check("st_valid", st_valid);
      check("cmd_bank_ren", ^u_dut.cmd_bank_ren);
      check("cmd_bank_wen", ^u_dut.cmd_bank_wen);
      check("cmd_rd_valid", ^u_dut.cmd_rd_valid);
      check("cmd_fma_go", u_dut.cmd_fma_go);
      check("cmd_int_go", u_dut.cmd_int_go);
      check("cmd_ld_push", u_dut.cmd_ld_push);
      check("cmd_st_pop", u_dut.cmd_st_pop);
    end
    if (errors == 0) begin
      $display("PASS top four-state check");
    end else begin
      $display("FAIL top four-state check, %0d errors", errors);
    end
    $finish;
  end

endmodule
