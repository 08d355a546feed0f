// ============================================================================
// ifu_csr_bridge.sv
// Register port handshake and crossing into clk
// ============================================================================

module ifu_csr_bridge (
  // Register port, reg_clk
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        reset_on_reg_clk,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_address,
  input  logic [31:0] csr_write_data,
  output logic        csr_ack,
  output logic        csr_error,
  output logic [31:0] csr_read_data,

  // Register access, clk
  input  logic        clk,
  input  logic        reset,
  input  logic        reg_reset_on_clk,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  // ==========================================================================
  // reg_clk half
  // ==========================================================================

  typedef enum logic [1:0] {
    PORT_IDLE    = 2'd0,
    PORT_REQUEST = 2'd1,
    PORT_RESPOND = 2'd2,
    PORT_RELEASE = 2'd3
  } port_state_t;

  port_state_t port_state;
  logic        request_port;
  logic        request_level;
  logic        ack_seen;
  logic        clk_side_ready;
  logic        clk_side_down;
  logic        start;
  logic        refuse;
  logic        complete;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_write_data;
  logic        ack_level;
  logic        armed;
  logic        response_error;
  logic [31:0] response_read_data;

  // Request input register
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request_port <= 1'b0;
    end else begin
      request_port <= csr_req;
    end
  end

  // Handshake events
  // A request starts only once the clk half is armed, because a request that
  // rises before the clk half has seen it low is never served. The ready level
  // falls only on a reset of the clk half, so it also ends an open request
  // after an rst_n pulse too short for the reset synchronizer in reg_clk.
  assign clk_side_down = reset_on_reg_clk | ~clk_side_ready;
  assign start         = (port_state == PORT_IDLE) & request_port & ~reset_on_reg_clk & clk_side_ready & ~ack_seen;
  assign refuse        = ((port_state == PORT_IDLE) & request_port & reset_on_reg_clk) | ((port_state == PORT_REQUEST) & clk_side_down);
  assign complete      = (port_state == PORT_REQUEST) & ~clk_side_down & ack_seen;

  // Held request
  // Loaded from the pins at least one reg_clk cycle after csr_req was sampled high,
  // and stable until the clk half has dropped its ack, so these cross as
  // qualified data under a one-period maximum delay.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      held_write      <= csr_write;
      held_address    <= csr_address;
      held_write_data <= csr_write_data;
    end
  end

  // Port state
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      port_state    <= PORT_IDLE;
      request_level <= 1'b0;
      csr_ack       <= 1'b0;
      csr_error     <= 1'b0;
      csr_read_data <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (start) begin
            request_level <= 1'b1;
            port_state    <= PORT_REQUEST;
          end else if (refuse) begin
            csr_ack       <= 1'b1;
            csr_error     <= 1'b1;
            csr_read_data <= '0;
            port_state    <= PORT_RESPOND;
          end
        end

        // A reset of the clk side ends the request with an error even when
        // the access was made, because that reset clears the registers.
        PORT_REQUEST: begin
          if (refuse) begin
            request_level <= 1'b0;
            csr_ack       <= 1'b1;
            csr_error     <= 1'b1;
            csr_read_data <= '0;
            port_state    <= PORT_RESPOND;
          end else if (complete) begin
            csr_ack       <= 1'b1;
            csr_error     <= response_error;
            csr_read_data <= response_read_data;
            port_state    <= PORT_RESPOND;
          end
        end

        PORT_RESPOND: begin
          if (~request_port) begin
            request_level <= 1'b0;
            port_state    <= PORT_RELEASE;
          end
        end

        PORT_RELEASE: begin
          if (~ack_seen) begin
            csr_ack    <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Synchronizers into reg_clk
  ifu_sync_cell u_ack_sync (
    .clk      (reg_clk),
    .reset    (reg_reset),
    .data_in  (ack_level),
    .data_out (ack_seen)
  );

  ifu_sync_cell u_ready_sync (
    .clk      (reg_clk),
    .reset    (reg_reset),
    .data_in  (armed),
    .data_out (clk_side_ready)
  );

  // ==========================================================================
  // clk half
  // ==========================================================================

  logic       handshake_reset;
  logic       request_seen;
  logic [1:0] settle;

  assign handshake_reset = reset | reg_reset_on_clk;

  ifu_sync_cell u_request_sync (
    .clk      (clk),
    .reset    (handshake_reset),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  // Arm on a request seen low
  // The synchronizer reads low for two cycles after its reset whatever the
  // request level is, so the settle flops keep that value from arming.
  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      settle    <= 2'b00;
      armed     <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1] & ~request_seen) begin
        armed <= 1'b1;
      end
      if (access_valid) begin
        ack_level <= 1'b1;
      end else if (~request_seen) begin
        ack_level <= 1'b0;
      end
    end
  end

  // Access, once per request
  assign access_valid      = armed & request_seen & ~ack_level;
  assign access_write      = held_write;
  assign access_address    = held_address;
  assign access_write_data = held_write_data;

  // Response, held while the ack level is high
  always_ff @(posedge clk) begin
    if (access_valid) begin
      response_error     <= access_error;
      response_read_data <= access_read_data;
    end
  end

endmodule
