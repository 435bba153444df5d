module east_queue #(
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic [2:0]       count,
  output logic             pop
);

  logic [2:0][WIDTH-1:0] ring;
  logic [2:0]            ring_clk;
  logic [1:0]            ring_read;
  logic [1:0]            ring_write;
  logic [1:0]            ring_count;
  logic                  head_from_ring;
  logic                  head_from_push;
  logic                  ring_push;
  logic [WIDTH-1:0]      ring_head;

  // the head register drives the port, the ring holds up to three more records
  assign pop            = out_valid && out_ready;
  assign head_from_ring = pop && (ring_count != 2'd0);
  assign head_from_push = push && (!out_valid || pop) && (ring_count == 2'd0);
  assign ring_push      = push && !head_from_push;
  assign count          = {1'b0, ring_count} + {2'd0, out_valid};

  always_comb begin
    case (ring_read)
      2'd1:    ring_head = ring[1];
      2'd2:    ring_head = ring[2];
      default: ring_head = ring[0];
    endcase
  end

  // Every push writes the ring slot, so that out_ready reaches no clock gate. The
  // slot is counted only when the record does not go straight to the head.
  for (genvar slot = 0; slot < 3; slot++) begin : g_ring
    clock_gate u_ring_gate (
      .clk         (clk),
      .enable      (push && (ring_write == 2'(slot))),
      .scan_enable (scan_en),
      .gated_clk   (ring_clk[slot])
    );

    logic [WIDTH-1:0] record;

    always_ff @(posedge ring_clk[slot] or negedge rst_n) begin
      if (!rst_n) begin
        record <= '0;
      end else begin
        record <= push_data;
      end
    end

    assign ring[slot] = record;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_data   <= '0;
      ring_read  <= 2'd0;
      ring_write <= 2'd0;
      ring_count <= 2'd0;
    end else begin
      if (head_from_ring) begin
        out_data <= ring_head;
      end else if (head_from_push) begin
        out_data <= push_data;
      end
      out_valid <= (out_valid && !pop) || head_from_ring || head_from_push;

      if (head_from_ring) begin
        ring_read <= (ring_read == 2'd2) ? 2'd0 : ring_read + 2'd1;
      end
      if (ring_push) begin
        ring_write <= (ring_write == 2'd2) ? 2'd0 : ring_write + 2'd1;
      end
      ring_count <= ring_count + {1'b0, ring_push} - {1'b0, head_from_ring};
    end
  end

endmodule
