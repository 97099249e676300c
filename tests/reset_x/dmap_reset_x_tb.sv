// ============================================================================
// dmap_reset_x_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ps/1ps

module dmap_reset_x_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         sym_valid = 1'bx;
  logic [383:0] sym_data = 'x;
  logic         slot_strobe = 1'bx;
  logic         llr_gap = 1'bx;
  logic         ring_in_valid = 1'bx;
  logic [31:0]  ring_in_data = 'x;
  logic         label_valid;
  logic [127:0] label_data;
  logic         llr_valid;
  logic [511:0] llr_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [8:0]   scan_out;
  integer       unknown = 0;

  always #470 clk = ~clk;
  initial begin
    #1300;
    forever #2500 ring_clk = ~ring_clk;
  end

  dmap_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sym_valid      (sym_valid),
    .sym_data       (sym_data),
    .slot_strobe    (slot_strobe),
    .label_valid    (label_valid),
    .label_data     (label_data),
    .llr_valid      (llr_valid),
    .llr_data       (llr_data),
    .llr_gap        (llr_gap),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // Control outputs sampled on every edge once both resets have acted
  task automatic check_controls;
    if ((^{label_valid, llr_valid, ring_out_valid, scan_out}) === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 10) begin
        $display("RESET_X unknown at %0t ps: label_valid %b llr_valid %b ring_out_valid %b scan_out %b",
                 $time, label_valid, llr_valid, ring_out_valid, scan_out);
      end
    end
  endtask

  // Inputs are unknown while both resets are asserted, then idle. Data
  // inputs stay unknown, so nothing but a valid may decide a control output.
  initial begin
    repeat (12) @(posedge ring_clk);
    @(negedge clk);
    sym_valid     = 1'b0;
    slot_strobe   = 1'b0;
    llr_gap       = 1'b0;
    ring_in_valid = 1'b0;
    repeat (4) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);

    repeat (200) begin
      @(posedge clk);
      #100;
      check_controls();
    end

    if (unknown == 0) begin
      $display("RESET_X PASS: no control output unknown in 200 cycles after reset");
    end else begin
      $display("RESET_X FAIL: %0d cycles with an unknown control output", unknown);
    end
    $finish;
  end

endmodule
