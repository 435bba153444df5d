module handshake_sender #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             request,
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  output logic             acknowledge,
  output logic [WIDTH-1:0] held_data
);

  logic request_synced;
  logic request_seen;
  logic armed;
  logic hold_enable;
  logic hold_clk;

  synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (request),
    .data_out (request_synced)
  );

  // A request is seen only while enable is high, and is acknowledged two cycles
  // later. Until then the holding register keeps loading and the request waits.
  assign request_seen = request_synced && enable;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      armed       <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      armed       <= request_seen;
      acknowledge <= request_synced && armed;
    end
  end

  // The holding register stops loading as soon as a request is seen, two cycles
  // before the acknowledge rises. It has no reset, so that a reset of this domain
  // cannot change it while the other side may still see a high acknowledge.
  assign hold_enable = reset_n && !request_seen && !armed && !acknowledge;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .scan_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_data <= data_in;
  end

endmodule
