// FIFO flush handshake, one clock domain
module lpm_flush #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic far_request,
  input  logic far_acknowledge,
  output logic request,
  output logic acknowledge,
  output logic busy
);

  logic far_request_seen;
  logic far_acknowledge_seen;

  // far side's levels
  lpm_sync #(
    .STAGES     (STAGES),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .rst(rst),
    .d  (far_request),
    .q  (far_request_seen)
  );

  lpm_sync #(
    .STAGES     (STAGES),
    .RESET_VALUE(1'b0)
  ) u_acknowledge_sync (
    .clk(clk),
    .rst(rst),
    .d  (far_acknowledge),
    .q  (far_acknowledge_seen)
  );

  // request from reset until acknowledged, acknowledge while requested
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b1;
      acknowledge <= 1'b0;
    end else begin
      request <= request && !far_acknowledge_seen;
      acknowledge <= far_request_seen;
    end
  end

  // FIFOs stay cleared until all four levels are low
  assign busy = request || acknowledge || far_request_seen || far_acknowledge_seen;

endmodule
