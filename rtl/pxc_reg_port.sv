module pxc_reg_port (
  input  logic        clk,
  input  logic        rst_n,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  // request to the core, held while the toggles differ
  output logic        request_toggle,
  output logic        port_ready,
  output logic        request_write,
  output logic [5:0]  request_address,
  output logic [31:0] request_data,

  // response from the core, held while the toggles agree
  input  logic        acknowledge_toggle,
  input  logic        core_ready,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_CHECK
  } port_state_t;

  logic acknowledge_seen;
  logic core_ready_seen;
  logic agree;
  logic start;
  logic accepted;
  logic refuse;
  logic answer;

  port_state_t port_state;
  logic armed;

  // synchronizers from the core clock
  pxc_sync u_acknowledge_sync (
    .clk(clk),
    .data_in(acknowledge_toggle),
    .data_out(acknowledge_seen)
  );

  pxc_sync u_core_ready_sync (
    .clk(clk),
    .data_in(core_ready),
    .data_out(core_ready_seen)
  );

  assign agree = acknowledge_seen == request_toggle;
  assign start = port_state == PORT_IDLE && port_ready && armed && reg_req;
  assign accepted = start && core_ready_seen && agree;

  // refused at once, or cancelled by a core reset while pending
  assign refuse = (start && !accepted) || (port_state != PORT_IDLE && !core_ready_seen);
  assign answer = port_state == PORT_CHECK && core_ready_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_state <= PORT_IDLE;
      armed <= 1'b1;
      request_toggle <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (accepted) begin
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (!core_ready_seen) begin
            port_state <= PORT_IDLE;
          end else if (agree) begin
            port_state <= PORT_CHECK;
          end
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase

      // one request per raising of reg_req
      if (start) begin
        armed <= 1'b0;
      end else if (!reg_req) begin
        armed <= 1'b1;
      end

      if (!core_ready_seen) begin
        request_toggle <= 1'b0;
      end else if (accepted) begin
        request_toggle <= !request_toggle;
      end

      if (agree) begin
        port_ready <= 1'b1;
      end
    end
  end

  // held request, no reset so that a register reset never changes what the core may be sampling
  always_ff @(posedge clk) begin
    if (accepted) begin
      request_write <= reg_we;
      request_address <= reg_addr;
      request_data <= reg_wdata;
    end
  end

  // answer, for one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= answer || refuse;
      reg_err <= refuse || (answer && response_error);
      reg_rdata <= answer ? response_data : '0;
    end
  end

endmodule
