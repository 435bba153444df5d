module register_port (
  input  logic        cfg_clk,
  input  logic        cfg_reset_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [15:0] cfg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        copy_request,
  output logic        copy_valid,
  output logic [11:0] copy_hysteresis,
  output logic [1:0]  copy_layer_mode,
  output logic [11:0] copy_penalty,
  output logic [10:0] copy_strip_x,
  output logic [7:0]  copy_block_rows,

  input  logic [7:0]  strips_completed
);

  localparam logic [15:0] IdValue = 16'h4C56;

  localparam logic [3:0] AddrId         = 4'h0;
  localparam logic [3:0] AddrHysteresis = 4'h1;
  localparam logic [3:0] AddrPenalty    = 4'h2;
  localparam logic [3:0] AddrStripX     = 4'h3;
  localparam logic [3:0] AddrBlockRows  = 4'h4;
  localparam logic [3:0] AddrStatus     = 4'h5;

  localparam int CopyWidth = 45;

  logic [11:0] hysteresis;
  logic [1:0]  layer_mode;
  logic [11:0] penalty;
  logic [10:0] strip_x;
  logic [7:0]  block_rows;
  logic [8:0]  status;

  logic        access_start;
  logic        write_enable;
  logic        file_clk;
  logic [15:0] read_value;

  logic                 copy_acknowledge;
  logic                 copy_request_line;
  logic [CopyWidth-1:0] copy_held;
  logic [CopyWidth-1:0] copy_data;

  logic       status_request;
  logic       status_acknowledge;
  logic [8:0] status_held;
  logic       has_copy;
  logic       status_live;

  // access protocol: acknowledge one cycle after the request, never twice in a row
  assign access_start = cfg_req && !cfg_ack;

  always_comb begin
    case (cfg_addr)
      AddrId:         read_value = IdValue;
      AddrHysteresis: read_value = {2'd0, layer_mode, hysteresis};
      AddrPenalty:    read_value = {4'd0, penalty};
      AddrStripX:     read_value = {5'd0, strip_x};
      AddrBlockRows:  read_value = {8'd0, block_rows};
      AddrStatus:     read_value = {status[8], 7'd0, status[7:0]};
      default:        read_value = 16'd0;
    endcase
  end

  always_ff @(posedge cfg_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= access_start;
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (cfg_clk),
    .enable      (access_start),
    .scan_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      cfg_rdata <= 16'd0;
    end else begin
      cfg_rdata <= read_value;
    end
  end

  // register file, written at the end of the acknowledge cycle
  assign write_enable = cfg_ack && cfg_write;

  clock_gate u_file_gate (
    .clk         (cfg_clk),
    .enable      (write_enable),
    .scan_enable (scan_en),
    .gated_clk   (file_clk)
  );

  always_ff @(posedge file_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      hysteresis <= 12'h010;
      layer_mode <= 2'd0;
      penalty    <= 12'h040;
      strip_x    <= 11'h000;
      block_rows <= 8'h87;
    end else begin
      if (cfg_addr == AddrHysteresis) begin
        hysteresis <= cfg_wdata[11:0];
        layer_mode <= cfg_wdata[13:12];
      end
      if (cfg_addr == AddrPenalty) begin
        penalty <= cfg_wdata[11:0];
      end
      if (cfg_addr == AddrStripX) begin
        strip_x <= cfg_wdata[10:0];
      end
      if (cfg_addr == AddrBlockRows) begin
        block_rows <= cfg_wdata[7:0];
      end
    end
  end

  // register copy for the core
  // Quiet periods of the senders after a reset, over three periods of the
  // receiving clock: 3 x 20 ns for status, 3 x 8.333 ns for the copy at
  // 120 MHz. Settle periods of the receivers after a reset: a receiver's
  // first trusted sample comes more than SETTLE_CYCLES + 3 of its cycles
  // after its reset began, over three periods of the sending clock:
  // (8 + 3) x 6.944 ns over 3 x 20 ns for the copy at 144 MHz,
  // (2 + 3) x 20 ns over 3 x 8.333 ns for status.
  handshake_sender #(
    .WIDTH        (CopyWidth),
    .QUIET_CYCLES (2),
    .ON_CHANGE    (1'b1)
  ) u_copy_sender (
    .clk         (cfg_clk),
    .reset_n     (cfg_reset_n),
    .scan_en     (scan_en),
    .request     (copy_request_line),
    .enable      (1'b1),
    .changed     (write_enable),
    .data_in     ({layer_mode, hysteresis, penalty, strip_x, block_rows}),
    .acknowledge (copy_acknowledge),
    .held_data   (copy_held)
  );

  handshake_receiver #(
    .WIDTH         (CopyWidth),
    .SETTLE_CYCLES (8)
  ) u_copy_receiver (
    .clk         (clk),
    .reset_n     (rst_n),
    .scan_en     (scan_en),
    .start       (copy_request),
    .acknowledge (copy_acknowledge),
    .held_data   (copy_held),
    .request     (copy_request_line),
    .done        (copy_valid),
    .data_out    (copy_data)
  );

  assign copy_layer_mode = copy_data[44:43];
  assign copy_hysteresis = copy_data[42:31];
  assign copy_penalty    = copy_data[30:19];
  assign copy_strip_x    = copy_data[18:8];
  assign copy_block_rows = copy_data[7:0];

  // Status goes back to the configuration side only once the core has taken its
  // first copy after a reset, so STATUS keeps its last value until then. The
  // sender waits one more cycle so that it holds the updated bit 15.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      has_copy    <= 1'b0;
      status_live <= 1'b0;
    end else begin
      if (copy_valid) begin
        has_copy <= 1'b1;
      end
      status_live <= has_copy;
    end
  end

  handshake_sender #(
    .WIDTH        (9),
    .QUIET_CYCLES (8)
  ) u_status_sender (
    .clk         (clk),
    .reset_n     (rst_n),
    .scan_en     (scan_en),
    .request     (status_request),
    .enable      (status_live),
    .changed     (1'b1),
    .data_in     ({has_copy, strips_completed}),
    .acknowledge (status_acknowledge),
    .held_data   (status_held)
  );

  handshake_receiver #(
    .WIDTH         (9),
    .SETTLE_CYCLES (2)
  ) u_status_receiver (
    .clk         (cfg_clk),
    .reset_n     (cfg_reset_n),
    .scan_en     (scan_en),
    .start       (1'b1),
    .acknowledge (status_acknowledge),
    .held_data   (status_held),
    .request     (status_request),
    .done        (),
    .data_out    (status)
  );

endmodule
