module pxc_regs
  import pxc_pkg::*;
#(
  localparam int PIXEL_INDEX_BITS = 12,
  localparam int FRAME_BITS = 16,
  localparam int COMMAND_BITS = 5
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // request from the register clock, held while the toggles differ
  input  logic                          request_toggle,
  input  logic                          port_ready,
  input  logic                          request_write,
  input  logic [5:0]                    request_address,
  input  logic [31:0]                   request_data,

  // response, held while the toggles agree
  output logic                          acknowledge_toggle,
  output logic                          core_ready,
  output logic [31:0]                   response_data,
  output logic                          response_error,

  // configuration
  output logic                          enable,
  output logic [RESIDUE_BITS-1:0]       thresh,
  output logic [RESIDUE_BITS-1:0]       guard,
  output logic [RESIDUE_BITS-1:0]       dark_max,

  // status events
  input  logic                          sof_error,
  input  logic                          sol_error,
  input  logic                          frame_done,

  // calibration
  output logic                          cal_start,
  output logic                          cal_abandon,
  output logic [1:0]                    cal_op,
  output logic                          cal_whole,
  output logic                          cal_clear_prev,
  output logic [PIXEL_INDEX_BITS-1:0]   cal_pixel,
  output logic [WORD_BITS-1:0]          cal_data,
  input  logic                          cal_done,
  input  logic                          cal_cancelled,
  input  logic [WORD_BITS-1:0]          cal_read_data
);

  typedef enum logic [1:0] {
    SERVE_IDLE,
    SERVE_CONFIRM,
    SERVE_EXECUTE,
    SERVE_CALIBRATE
  } serve_state_t;

  logic request_seen;
  logic port_ready_seen;
  logic pending;
  logic take;

  serve_state_t serve_state;
  logic lost;
  logic command_write;
  logic [5:0] command_address;
  logic [31:0] command_data;

  logic known;
  logic refused;
  logic respond;
  logic respond_error;
  logic [31:0] read_value;
  logic write_strobe;

  logic sof_flag;
  logic sol_flag;
  logic [FRAME_BITS-1:0] frames;
  logic [COMMAND_BITS-1:0] command;

  // synchronizers from the register clock
  pxc_sync u_request_sync (
    .clk(clk),
    .data_in(request_toggle),
    .data_out(request_seen)
  );

  pxc_sync u_port_ready_sync (
    .clk(clk),
    .data_in(port_ready),
    .data_out(port_ready_seen)
  );

  // a toggle change is acted on only if the port is still ready a cycle later, because a
  // register reset moves the toggle and the ready flag through separate synchronizers
  assign pending = request_seen != acknowledge_toggle;
  assign take = serve_state == SERVE_CONFIRM && core_ready && port_ready_seen && pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serve_state <= SERVE_IDLE;
      lost <= 1'b0;
      command_write <= 1'b0;
      command_address <= '0;
      command_data <= '0;
    end else begin
      case (serve_state)
        SERVE_IDLE: begin
          if (core_ready && port_ready_seen && pending) begin
            serve_state <= SERVE_CONFIRM;
          end
        end
        SERVE_CONFIRM: begin
          serve_state <= take ? SERVE_EXECUTE : SERVE_IDLE;
        end
        SERVE_EXECUTE: begin
          serve_state <= cal_start ? SERVE_CALIBRATE : SERVE_IDLE;
        end
        default: begin
          if (cal_done || cal_cancelled) begin
            serve_state <= SERVE_IDLE;
          end
        end
      endcase
      if (take) begin
        lost <= 1'b0;
        command_write <= request_write;
        command_address <= request_address;
        command_data <= request_data;
      end else if (!port_ready_seen) begin
        lost <= 1'b1;
      end
    end
  end

  // decode
  always_comb begin
    known = 1'b1;
    read_value = '0;
    case (command_address)
      REG_ID: read_value = ID_VALUE;
      REG_CONTROL: read_value[0] = enable;
      REG_STATUS: read_value = {frames, 14'b0, sol_flag, sof_flag};
      REG_THRESH: read_value[RESIDUE_BITS-1:0] = thresh;
      REG_GUARD: read_value[RESIDUE_BITS-1:0] = guard;
      REG_DARK_MAX: read_value[RESIDUE_BITS-1:0] = dark_max;
      REG_CAL_ADDR: read_value[PIXEL_INDEX_BITS-1:0] = cal_pixel;
      REG_CAL_DATA_LO: read_value = cal_data[31:0];
      REG_CAL_DATA_HI: read_value = cal_data[63:32];
      REG_CAL_CMD: read_value[COMMAND_BITS-1:0] = command;
      default: known = 1'b0;
    endcase
  end

  assign refused = !known || (command_write && command_address == REG_CAL_CMD && command_data[1:0] == 2'd3);
  assign write_strobe = serve_state == SERVE_EXECUTE && command_write && !refused;
  assign cal_start = write_strobe && command_address == REG_CAL_CMD;
  assign cal_abandon = lost || !port_ready_seen;

  // response
  assign respond = (serve_state == SERVE_EXECUTE && !cal_start) || (serve_state == SERVE_CALIBRATE && cal_done);
  assign respond_error = serve_state == SERVE_EXECUTE && refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_toggle <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      if (!port_ready_seen) begin
        acknowledge_toggle <= 1'b0;
      end else if (respond && !lost) begin
        acknowledge_toggle <= !acknowledge_toggle;
      end
      if (request_seen == acknowledge_toggle) begin
        core_ready <= 1'b1;
      end
    end
  end

  // no reset, because the register side may be sampling the response when the core is reset
  always_ff @(posedge clk) begin
    if (respond) begin
      response_data <= command_write ? '0 : read_value;
      response_error <= respond_error;
    end
  end

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      thresh <= '0;
      guard <= '0;
      dark_max <= '0;
      command <= '0;
    end else if (write_strobe) begin
      case (command_address)
        REG_CONTROL: enable <= command_data[0];
        REG_THRESH: thresh <= command_data[RESIDUE_BITS-1:0];
        REG_GUARD: guard <= command_data[RESIDUE_BITS-1:0];
        REG_DARK_MAX: dark_max <= command_data[RESIDUE_BITS-1:0];
        REG_CAL_CMD: command <= command_data[COMMAND_BITS-1:0];
        default: ;
      endcase
    end
  end

  // status, an event in the cycle of a clear stays set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_flag <= 1'b0;
      sol_flag <= 1'b0;
      frames <= '0;
    end else begin
      if (sof_error) begin
        sof_flag <= 1'b1;
      end else if (write_strobe && command_address == REG_STATUS && command_data[0]) begin
        sof_flag <= 1'b0;
      end
      if (sol_error) begin
        sol_flag <= 1'b1;
      end else if (write_strobe && command_address == REG_STATUS && command_data[1]) begin
        sol_flag <= 1'b0;
      end
      if (frame_done) begin
        frames <= frames + 1'b1;
      end
    end
  end

  // calibration registers
  assign cal_op = command[1:0];
  assign cal_whole = command[CAL_CMD_WHOLE_BIT];
  assign cal_clear_prev = command[CAL_CMD_CLEAR_PREV_BIT];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_pixel <= '0;
      cal_data <= '0;
    end else if (write_strobe && command_address == REG_CAL_ADDR) begin
      cal_pixel <= command_data[PIXEL_INDEX_BITS-1:0];
    end else if (write_strobe && command_address == REG_CAL_DATA_LO) begin
      cal_data[31:0] <= command_data;
    end else if (write_strobe && command_address == REG_CAL_DATA_HI) begin
      cal_data[63:32] <= command_data;
    end else if (cal_done) begin
      if (cal_op == CAL_OP_READ) begin
        cal_data <= cal_read_data;
      end
      if (command[CAL_CMD_INCREMENT_BIT] && cal_op != CAL_OP_FILL) begin
        cal_pixel <= cal_pixel + 1'b1;
      end
    end
  end

endmodule
