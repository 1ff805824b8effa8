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
  logic              stage_2;
  logic [COPIES-1:0] released;

  // Release chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // Copies
  // Each copy drives the reset tree of one unit. The copies are a third stage
  // behind the one synchronizer, so that a late release of the first stage
  // reaches every copy on the same edge.
  if (COPIES == 1) begin : g_single
    assign released = stage_2;
  end else begin : g_copies
    logic [COPIES-1:0] stage_3;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_3 <= '0;
      end else begin
        stage_3 <= {COPIES{stage_2}};
      end
    end

    assign released = stage_3;
  end

  // Test bypass
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    assign rst_sync_n[copy] = test_mode ? test_rst_n : released[copy];
  end

endmodule
