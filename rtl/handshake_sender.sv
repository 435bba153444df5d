module handshake_sender #(
  parameter int WIDTH = 8,
  parameter int QUIET_CYCLES = 2,
  parameter bit ON_CHANGE = 1'b0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             request,
  input  logic             enable,
  input  logic             changed,
  input  logic [WIDTH-1:0] data_in,
  output logic             acknowledge,
  output logic [WIDTH-1:0] held_data
);

  localparam int CountWidth = $clog2(QUIET_CYCLES + 1);

  logic                  request_synced;
  logic                  request_seen;
  logic                  armed;
  logic [CountWidth-1:0] quiet_count;
  logic                  quiet;
  logic                  loaded;
  logic                  hold_enable;
  logic                  hold_load;
  logic                  hold_clk;
  logic                  quiet_clk;
  logic                  held_current;

  synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (request),
    .data_out (request_synced)
  );

  // After a reset the receiver can still capture on an acknowledge that it
  // synchronized before the reset, so the holding register keeps its contents
  // for QUIET_CYCLES, which must span three cycles of the receiving clock. A
  // request is answered only once the register has loaded since the reset.
  assign quiet = quiet_count == CountWidth'(QUIET_CYCLES);

  clock_gate u_quiet_gate (
    .clk         (clk),
    .enable      (!quiet),
    .scan_enable (scan_en),
    .gated_clk   (quiet_clk)
  );

  always_ff @(posedge quiet_clk or negedge reset_n) begin
    if (!reset_n) begin
      quiet_count <= '0;
    end else begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      loaded <= 1'b0;
    end else if (hold_load) begin
      loaded <= 1'b1;
    end
  end

  // A request is seen only while enable is high, and is acknowledged two cycles
  // later. Until then the holding register keeps loading and the request waits.
  assign request_seen = request_synced && enable && loaded;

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
  assign hold_enable = quiet && !request_seen && !armed && !acknowledge;
  assign hold_load   = hold_enable && !held_current;

  // With ON_CHANGE the register loads only while data_in may differ from it,
  // after a reset or after a cycle with changed high, whose edge changes data_in.
  if (ON_CHANGE) begin : g_on_change
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        held_current <= 1'b0;
      end else if (changed) begin
        held_current <= 1'b0;
      end else if (hold_load) begin
        held_current <= 1'b1;
      end
    end
  end else begin : g_every_cycle
    assign held_current = 1'b0;
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .scan_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_data <= data_in;
  end

endmodule
