// ============================================================================
// config_load.sv : domain copy of the committed configuration
// ============================================================================

module config_load #(
  parameter int               WIDTH       = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             load_request,
  input  logic [WIDTH-1:0] committed,
  output logic [WIDTH-1:0] config_data,
  output logic             loaded,
  output logic             load_ack,
  output logic             update
);

  logic             request_seen;
  logic             request_previous;
  logic             request_rise;
  logic [WIDTH-1:0] capture;
  logic [2:0]       hold_count;
  logic             adopt;
  logic             capture_clk;
  logic             config_clk;

  // Request synchronizer
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (load_request),
    .q     (request_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_previous <= 1'b0;
    end else begin
      request_previous <= request_seen;
    end
  end

  assign request_rise = request_seen & ~request_previous;

  // Capture and hold check
  // The capture is adopted only if the request stays high for four more
  // cycles. A configuration reset drops the request and may change the
  // committed set at the same time, and this keeps that change out.
  assign adopt = request_seen & (hold_count == 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 3'd0;
    end else if (request_rise) begin
      hold_count <= 3'd4;
    end else if (!request_seen) begin
      hold_count <= 3'd0;
    end else if (hold_count != 3'd0) begin
      hold_count <= hold_count - 3'd1;
    end
  end

  // The capture and the copy are clocked only when they load. Each load
  // condition stays on D as well, because test mode opens the gates while
  // the domain keeps running.
  clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (request_rise),
    .test_enable (test_enable),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= RESET_VALUE;
    end else if (request_rise) begin
      capture <= committed;
    end
  end

  // Configuration copy
  clock_gate u_gate_config (
    .clk         (clk),
    .enable      (adopt),
    .test_enable (test_enable),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_data <= RESET_VALUE;
    end else if (adopt) begin
      config_data <= capture;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded   <= 1'b0;
      load_ack <= 1'b0;
      update   <= 1'b0;
    end else begin
      update <= adopt;
      if (adopt) begin
        loaded   <= 1'b1;
        load_ack <= 1'b1;
      end else if (!request_seen) begin
        load_ack <= 1'b0;
      end
    end
  end

endmodule
