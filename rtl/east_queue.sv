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
  logic                  read_lap;
  logic                  write_lap;
  logic [1:0]            ring_count;
  logic                  ring_empty;
  logic [WIDTH-1:0]      ring_head;
  logic [1:0]            read_next;
  logic [1:0]            write_next;
  logic                  take_ready;
  logic                  take_hold;
  logic                  head_load;
  logic                  head_clk;
  logic                  store_ready;
  logic                  store_hold;
  logic                  ring_store;
  logic                  ring_take;

  // The head register drives the port, the ring holds up to three more
  // records. The fill level follows from the two pointers, which change lap as
  // they wrap, so that out_ready reaches no adder.
  assign pop        = out_valid && out_ready;
  assign ring_empty = (ring_read == ring_write) && (read_lap == write_lap);

  always_comb begin
    if (ring_read == ring_write) begin
      ring_count = (read_lap == write_lap) ? 2'd0 : 2'd3;
    end else if (ring_write == ((ring_read == 2'd2) ? 2'd0 : ring_read + 2'd1)) begin
      ring_count = 2'd1;
    end else begin
      ring_count = 2'd2;
    end
  end

  assign count      = {1'b0, ring_count} + {2'd0, out_valid};
  assign read_next  = (ring_read == 2'd2) ? 2'd0 : ring_read + 2'd1;
  assign write_next = (ring_write == 2'd2) ? 2'd0 : ring_write + 2'd1;

  always_comb begin
    case (ring_read)
      2'd1:    ring_head = ring[1];
      2'd2:    ring_head = ring[2];
      default: ring_head = ring[0];
    endcase
  end

  // A push goes into the ring only when it cannot go straight to the head,
  // that is when the ring holds records or the head is full and not taken.
  // Both cases are formed ahead and out_ready only selects, as for the head.
  assign store_ready = push && !ring_empty;
  assign store_hold  = push && (!ring_empty || out_valid);
  assign ring_store  = out_ready ? store_ready : store_hold;

  for (genvar slot = 0; slot < 3; slot++) begin : g_ring
    clock_gate u_ring_gate (
      .clk         (clk),
      .enable      (ring_store && (ring_write == 2'(slot))),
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
      ring_write <= 2'd0;
      write_lap  <= 1'b0;
    end else if (ring_store) begin
      ring_write <= write_next;
      if (ring_write == 2'd2) begin
        write_lap <= !write_lap;
      end
    end
  end

  // The head takes a record when it is empty or popped. Whether it does is
  // formed for both values of out_ready, which arrives late and only selects.
  // An empty head implies an empty ring, so only a pop takes from the ring.
  assign take_ready = !ring_empty || push;
  assign take_hold  = !out_valid && push;
  assign head_load  = out_ready ? take_ready : take_hold;
  assign ring_take  = out_ready && !ring_empty;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .scan_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= ring_empty ? push_data : ring_head;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      ring_read <= 2'd0;
      read_lap  <= 1'b0;
    end else begin
      out_valid <= out_ready ? take_ready : (out_valid || push);
      if (ring_take) begin
        ring_read <= read_next;
        if (ring_read == 2'd2) begin
          read_lap <= !read_lap;
        end
      end
    end
  end

endmodule
