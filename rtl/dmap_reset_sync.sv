// ============================================================================
// dmap_reset_sync.sv : reset synchronizer with a test bypass
// ============================================================================

module dmap_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic stage_1;
  logic stage_2;
  logic stage_3;

  // Asynchronous assertion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // Synchronous release. In test mode rst_n goes straight to the third
  // stage, so that scan controls the reset without the asynchronous flops.
  always_ff @(posedge clk) begin
    stage_3 <= test_mode ? !rst_n : !stage_2;
    reset   <= stage_3;
  end

endmodule
