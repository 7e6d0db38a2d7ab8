// Register port crossing from reg_clk into the core clock.
// The reg_clk side captures a request with its address and data and raises a request level. The core
// side synchronizes it, copies the held fields and makes the access once. One cycle after the access it
// takes the read data and raises an acknowledge level, which it keeps until the request falls. The
// reg_clk side then returns reg_ack with the read data and holds both until the host lowers reg_req.
module pse_register_port (
  input  logic        reg_clk,
  input  logic        port_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_HOLD
  } port_state_t;

  port_state_t state;
  logic        request_seen;
  logic        request_level;
  logic        acknowledge_sync;
  logic        request_open;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;

  logic        request_sync;
  logic        acknowledge_level;
  logic        access_take;
  logic        result_valid;
  logic [31:0] read_data;

  // reg_clk side
  pse_sync u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge_level),
    .q   (acknowledge_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= reg_req;
    end
  end

  // A request is taken with the fields on the pins only while reg_req is still high at that edge, since
  // the host may drop reg_req without an acknowledge at reg_rst_n and then drive the fields freely.
  assign request_open = request_seen && reg_req && !acknowledge_sync;

  // A new request waits until the acknowledge of the previous one, or of one cut short by reg_rst_n, has fallen.
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      state <= PORT_IDLE;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (request_open) begin
            request_level <= 1'b1;
            state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (acknowledge_sync) begin
            request_level <= 1'b0;
            reg_ack <= 1'b1;
            state <= PORT_HOLD;
          end
        end
        PORT_HOLD: begin
          if (!request_seen) begin
            reg_ack <= 1'b0;
            state <= PORT_IDLE;
          end
        end
        default: begin
          state <= PORT_IDLE;
        end
      endcase
    end
  end

  // Address, data and read data have no reset, because the handshake holds them while the other side reads them.
  always_ff @(posedge reg_clk) begin
    if (state == PORT_IDLE && request_open) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (state == PORT_WAIT && acknowledge_sync) begin
      reg_rdata <= read_data;
    end
  end

  // core clock side
  pse_sync u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_sync)
  );

  assign access_take = request_sync && !acknowledge_level && !access_valid && !result_valid;

  // The register file registers its read select at the access, so its read data is valid in the
  // result_valid cycle after it. Nothing is acknowledged while the core is in reset. A request still
  // raised after the reset is taken again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      result_valid <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      access_valid <= access_take;
      result_valid <= access_valid;
      if (result_valid) begin
        acknowledge_level <= 1'b1;
      end else if (!request_sync) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_take) begin
      access_write <= held_write;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      read_data <= access_rdata;
    end
  end

endmodule
