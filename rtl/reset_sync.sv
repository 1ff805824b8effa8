// ============================================================================
// reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              test_rst_n,
  output logic [COPIES-1:0] rst_sync_n
);

  logic              stage_1;
  logic [COPIES-1:0] stage_2;

  // Release chain
  // The second stage is repeated once per copy, each fed by the same first
  // stage, so that every copy leaves reset on the same edge and drives the
  // reset tree of one unit only.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= '0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= {COPIES{stage_1}};
    end
  end

  // Test bypass
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    assign rst_sync_n[copy] = test_mode ? test_rst_n : stage_2[copy];
  end

endmodule
