module handshake_receiver #(
  parameter int WIDTH = 8,
  parameter int SETTLE_CYCLES = 2
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic             acknowledge,
  input  logic [WIDTH-1:0] held_data,
  output logic             request,
  output logic             done,
  output logic [WIDTH-1:0] data_out
);

  typedef enum logic [1:0] {
    WAIT_RELEASE,
    IDLE,
    REQUESTING
  } state_t;

  localparam int SettleWidth = $clog2(SETTLE_CYCLES + 1);

  state_t                 state;
  logic [SettleWidth-1:0] settle_count;
  logic       settled;
  logic       acknowledge_synced;
  logic   capture;
  logic   data_clk;

  synchronizer #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  // The synchronizer leaves reset at 0, whatever the acknowledge is, so it is
  // trusted only after SETTLE_CYCLES cycles, and the acknowledge must then be
  // seen low before the first request. A request that the reset dropped can
  // still be answered by an acknowledge up to three cycles of the sending clock
  // later, so SETTLE_CYCLES, with the three cycles of the shortest reset and
  // the cycle of the reset synchronizer, must span three sending cycles and
  // the time to sample the acknowledge (specification, Clock-domain crossing).
  assign settled = settle_count == SettleWidth'(SETTLE_CYCLES);

  logic settle_clk;

  clock_gate u_settle_gate (
    .clk         (clk),
    .enable      (!settled),
    .scan_enable (scan_en),
    .gated_clk   (settle_clk)
  );

  always_ff @(posedge settle_clk or negedge reset_n) begin
    if (!reset_n) begin
      settle_count <= '0;
    end else begin
      settle_count <= settle_count + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state   <= WAIT_RELEASE;
      request <= 1'b0;
      done    <= 1'b0;
    end else begin
      done <= capture;
      case (state)
        WAIT_RELEASE: begin
          if (settled && !acknowledge_synced) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (start) begin
            state   <= REQUESTING;
            request <= 1'b1;
          end
        end
        REQUESTING: begin
          if (acknowledge_synced) begin
            state   <= WAIT_RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          state   <= WAIT_RELEASE;
          request <= 1'b0;
        end
      endcase
    end
  end

  // qualified crossing: the held data is sampled only under the synchronized acknowledge
  assign capture = (state == REQUESTING) && acknowledge_synced;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (capture),
    .scan_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge reset_n) begin
    if (!reset_n) begin
      data_out <= '0;
    end else begin
      data_out <= held_data;
    end
  end

endmodule
