module pxc_control
  import pxc_pkg::*;
#(
  localparam int PIXEL_INDEX_BITS = 12,
  localparam int FILL_BITS = ADDR_BITS + 1
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // pipeline
  input  logic                                issue,
  input  logic                                port_valid,
  input  logic                                stopped,
  input  logic [1:0]                          skid_valid,
  output logic                                stall,
  output logic                                stall_next,
  output logic [4:1]                          early_valid,
  output logic [LANES-1:0]                    pipe_enable,
  output logic [LANES-1:0]                    mem_enable,

  // calibration request
  input  logic                                cal_start,
  input  logic                                cal_abandon,
  input  logic [1:0]                          cal_op,
  input  logic                                cal_whole,
  input  logic                                cal_clear_prev,
  input  logic [PIXEL_INDEX_BITS-1:0]         cal_pixel,
  input  logic [WORD_BITS-1:0]                cal_data,
  output logic                                cal_stop,
  output logic                                cal_done,
  output logic                                cal_cancelled,
  output logic [WORD_BITS-1:0]                cal_read_data,

  // calibration access to the lanes
  output logic [LANES-1:0]                    cal_access,
  output logic                                cal_bank,
  output logic [ADDR_BITS-1:0]                cal_addr,
  output logic                                cal_write,
  output logic [WORD_BITS-1:0]                cal_wdata,
  output logic [WORD_BITS-1:0]                cal_mask,
  input  logic [LANES-1:0][WORD_BITS-1:0]     lane_cal_rdata
);

  typedef enum logic [2:0] {
    CAL_IDLE,
    CAL_DRAIN,
    CAL_ACCESS,
    CAL_FILL,
    CAL_CAPTURE,
    CAL_FINISH
  } cal_state_t;

  logic advance;
  logic push;
  logic pipe_open;
  logic drained;
  logic filling;
  logic [LANES-1:0] selected;
  logic [LANES-1:0] cal_gate;
  logic [1:0] lane;
  logic [10:1] stage_valid;

  cal_state_t cal_state;
  logic [FILL_BITS-1:0] fill_count;

  assign advance = !stall;

  // stage valid shadow, edges 1 to 10
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[9:1], issue};
    end
  end

  assign early_valid = stage_valid[4:1];

  // the stall follows the skid fill and the arriving beat, never res_ready, so a result is
  // offered before the sink is ready
  assign push = advance && stage_valid[10];
  assign stall_next = skid_valid[1] || (skid_valid[0] && push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  // lane gates, memory gates open in reset so that the write enables load zero
  assign pipe_open = advance && (port_valid || stage_valid != '0);

  for (genvar index = 0; index < LANES; index++) begin : g_gate
    assign pipe_enable[index] = pipe_open;
    assign mem_enable[index] = pipe_open || cal_gate[index] || !rst_n;
  end

  // calibration sequence
  assign drained = stopped && !port_valid && stage_valid[5:1] == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_state <= CAL_IDLE;
      fill_count <= '0;
    end else begin
      case (cal_state)
        CAL_IDLE: begin
          if (cal_start) begin
            cal_state <= CAL_DRAIN;
          end
        end
        CAL_DRAIN: begin
          if (cal_abandon) begin
            cal_state <= CAL_IDLE;
          end else if (drained) begin
            cal_state <= cal_op == CAL_OP_FILL ? CAL_FILL : CAL_ACCESS;
          end
        end
        CAL_ACCESS: begin
          cal_state <= CAL_CAPTURE;
        end
        CAL_FILL: begin
          fill_count <= fill_count + 1'b1;
          if (fill_count == '1) begin
            cal_state <= CAL_CAPTURE;
          end
        end
        CAL_CAPTURE: begin
          cal_state <= CAL_FINISH;
        end
        default: begin
          cal_state <= CAL_IDLE;
        end
      endcase
    end
  end

  assign cal_stop = cal_state != CAL_IDLE;
  assign cal_cancelled = cal_state == CAL_DRAIN && cal_abandon;
  assign cal_done = cal_state == CAL_FINISH;

  // pixel x of row y sits in lane x mod 4, bank (x/4) mod 2, word 8y + x/8
  assign lane = cal_pixel[1:0];
  assign filling = cal_state == CAL_FILL;

  for (genvar index = 0; index < LANES; index++) begin : g_select
    assign selected[index] = cal_op == CAL_OP_FILL || lane == index;
    assign cal_access[index] = filling || (cal_state == CAL_ACCESS && lane == index);
    assign cal_gate[index] = selected[index] && (cal_state == CAL_ACCESS || filling || cal_state == CAL_CAPTURE);
  end

  // a lane takes one bank a cycle, so a fill alternates banks at each word
  assign cal_bank = filling ? fill_count[0] : cal_pixel[2];
  assign cal_addr = filling ? fill_count[FILL_BITS-1:1] : cal_pixel[PIXEL_INDEX_BITS-1:3];
  assign cal_write = cal_op != CAL_OP_READ;

  // field select
  always_comb begin
    cal_wdata = cal_data;
    cal_mask = '1;
    if (!cal_whole) begin
      cal_wdata[PREV_VALID_BIT] = 1'b0;
      cal_mask = '0;
      cal_mask[Q_LSB +: Q_BITS] = '1;
      cal_mask[P_LSB +: P_BITS] = '1;
      cal_mask[G_LSB +: G_BITS] = '1;
      cal_mask[TRACK_BIT] = 1'b1;
      cal_mask[PREV_VALID_BIT] = cal_clear_prev;
    end
  end

  assign cal_read_data = lane_cal_rdata[lane];

endmodule
