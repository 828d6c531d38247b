// clock edges that sampled a reset pin low since the pin last went low, this step's included
module reset_edges (
  input  logic       clock_edge,
  input  logic       reset_pin_n,
  input  logic       last_reset_pin_n,
  input  logic       held_long,
  output logic [3:0] edges
);

  logic [3:0] count;
  logic [3:0] last_count;
  logic [3:0] prior;

  assign prior = held_long ? '1 : last_count;
  assign edges = prior + (clock_edge && !last_reset_pin_n && prior != '1);
  assign count = reset_pin_n ? '0 : edges;

  for (genvar index = 0; index < 4; index++) begin : g_count
    step_delay u_count (.d(count[index]), .q(last_count[index]));
  end

endmodule

// clock edges since an event, not counting an edge in the event's own step, held at 7
module edges_since (
  input  logic       clock_edge,
  input  logic       event_now,
  output logic [2:0] edges
);

  logic [2:0] last_edges;

  assign edges = event_now ? '0 : last_edges + (clock_edge && last_edges != '1);

  for (genvar index = 0; index < 3; index++) begin : g_count
    step_delay u_count (.d(edges[index]), .q(last_edges[index]));
  end

endmodule

module handshake_check
  import pxc_pkg::*;
#(
  parameter bit LIVENESS = 1'b0,
  parameter bit FROM_RESET = 1'b0,
  parameter int REACH = 0,
  parameter int RESET_REG_EDGES = 8,
  parameter int RESET_CORE_EDGES = 8,
  parameter int ACCESS_LIMIT = 4,
  parameter int ANSWER_LIMIT = 23
) (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,

  // requester, taken at clk_reg edges
  input  logic        next_req,
  input  logic        next_we,
  input  logic [5:0]  next_addr,
  input  logic [31:0] next_wdata,

  // calibration side, taken at clk_core edges
  input  logic        access_begin,
  input  logic        access_end,
  input  logic        access_cancel
);

  // the top data bit marks the one watched request; no register uses it to steer the handshake
  localparam int WATCH_BIT = 31;

  logic core_reset_n;
  logic reg_reset_n;

  logic reg_req;
  logic reg_we;
  logic [5:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic reg_err;
  logic [31:0] reg_rdata;

  logic request_toggle;
  logic port_ready;
  logic request_write;
  logic [5:0] request_address;
  logic [31:0] request_data;
  logic acknowledge_toggle;
  logic core_ready;
  logic [31:0] response_data;
  logic response_error;

  logic enable;
  logic [RESIDUE_BITS-1:0] thresh;
  logic [RESIDUE_BITS-1:0] guard;
  logic [RESIDUE_BITS-1:0] dark_max;
  logic cal_start;
  logic cal_abandon;
  logic [1:0] cal_op;
  logic cal_whole;
  logic cal_clear_prev;
  logic [11:0] cal_pixel;
  logic [WORD_BITS-1:0] cal_data;
  logic cal_done;
  logic cal_cancelled;

  // solver steps, edges and pin changes
  logic last_clk_core;
  logic last_clk_reg;
  logic last_rst_core_n;
  logic last_rst_reg_n;
  logic core_edge;
  logic reg_edge;

  step_delay u_last_clk_core (.d(clk_core), .q(last_clk_core));
  step_delay u_last_clk_reg (.d(clk_reg), .q(last_clk_reg));
  step_delay u_last_rst_core_n (.d(rst_core_n), .q(last_rst_core_n));
  step_delay u_last_rst_reg_n (.d(rst_reg_n), .q(last_rst_reg_n));

  logic after_first_step;

  step_delay u_after_first_step (.d(1'b1), .q(after_first_step));

  assign core_edge = clk_core && !last_clk_core;
  assign reg_edge = clk_reg && !last_clk_reg;

  // both clocks start low, and every later step moves a clock so that no state can stutter
  always_comb begin
    if (after_first_step) begin
      assume (clk_core != last_clk_core || clk_reg != last_clk_reg);
    end else begin
      assume (!clk_core && !clk_reg);
    end
  end

  // clk_core is never the slower clock: every clk_reg cycle holds a clk_core edge (four at the
  // specified rates), otherwise a stopped clk_core could shorten a core reset seen from clk_reg
  logic core_ticked;
  logic core_ticked_last;

  assign core_ticked = !reg_edge && (core_ticked_last || core_edge);
  step_delay u_core_ticked (.d(core_ticked), .q(core_ticked_last));

  always_comb begin
    if (reg_edge) begin
      assume (core_ticked_last || core_edge);
    end
  end

  // design under check
  pxc_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .reset_in_n(rst_core_n),
    .scan_mode(1'b0),
    .reset_out_n(core_reset_n)
  );

  pxc_reset_sync u_reg_reset_sync (
    .clk(clk_reg),
    .reset_in_n(rst_reg_n),
    .scan_mode(1'b0),
    .reset_out_n(reg_reset_n)
  );

  pxc_reg_port u_reg_port (
    .clk(clk_reg),
    .rst_n(reg_reset_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .reg_rdata(reg_rdata),
    .request_toggle(request_toggle),
    .port_ready(port_ready),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge_toggle(acknowledge_toggle),
    .core_ready(core_ready),
    .response_data(response_data),
    .response_error(response_error)
  );

  pxc_regs u_regs (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .request_toggle(request_toggle),
    .port_ready(port_ready),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge_toggle(acknowledge_toggle),
    .core_ready(core_ready),
    .response_data(response_data),
    .response_error(response_error),
    .enable(enable),
    .thresh(thresh),
    .guard(guard),
    .dark_max(dark_max),
    .sof_error(1'b0),
    .sol_error(1'b0),
    .frame_done(1'b0),
    .cal_start(cal_start),
    .cal_abandon(cal_abandon),
    .cal_op(cal_op),
    .cal_whole(cal_whole),
    .cal_clear_prev(cal_clear_prev),
    .cal_pixel(cal_pixel),
    .cal_data(cal_data),
    .cal_done(cal_done),
    .cal_cancelled(cal_cancelled),
    .cal_read_data('0)
  );

  // reset pins, held for the minimum length in both clocks; both start low, as at power-on
  logic [3:0] core_pin_reg_edges;
  logic [3:0] core_pin_core_edges;
  logic [3:0] reg_pin_reg_edges;
  logic [3:0] reg_pin_core_edges;

  reset_edges u_core_pin_reg (
    .clock_edge(reg_edge),
    .reset_pin_n(rst_core_n),
    .last_reset_pin_n(last_rst_core_n),
    .held_long(FROM_RESET && !after_first_step),
    .edges(core_pin_reg_edges)
  );

  reset_edges u_core_pin_core (
    .clock_edge(core_edge),
    .reset_pin_n(rst_core_n),
    .last_reset_pin_n(last_rst_core_n),
    .held_long(FROM_RESET && !after_first_step),
    .edges(core_pin_core_edges)
  );

  reset_edges u_reg_pin_reg (
    .clock_edge(reg_edge),
    .reset_pin_n(rst_reg_n),
    .last_reset_pin_n(last_rst_reg_n),
    .held_long(FROM_RESET && !after_first_step),
    .edges(reg_pin_reg_edges)
  );

  reset_edges u_reg_pin_core (
    .clock_edge(core_edge),
    .reset_pin_n(rst_reg_n),
    .last_reset_pin_n(last_rst_reg_n),
    .held_long(FROM_RESET && !after_first_step),
    .edges(reg_pin_core_edges)
  );

  always_comb begin
    if (rst_core_n && !last_rst_core_n) begin
      assume (core_pin_reg_edges >= RESET_REG_EDGES && core_pin_core_edges >= RESET_CORE_EDGES);
    end
    if (rst_reg_n && !last_rst_reg_n) begin
      assume (reg_pin_reg_edges >= RESET_REG_EDGES && reg_pin_core_edges >= RESET_CORE_EDGES);
    end
  end

  // a bounded run may start after a long reset of both domains: pins low, reset synchronizers
  // asserted and every synchronizer settled, with the unreset data registers still free
  always_comb begin
    if (FROM_RESET && !after_first_step) begin
      assume (!rst_core_n && !rst_reg_n);
      assume (!u_core_reset_sync.first && !u_core_reset_sync.second);
      assume (!u_reg_reset_sync.first && !u_reg_reset_sync.second);
      assume (!u_reg_port.u_acknowledge_sync.first && !u_reg_port.u_acknowledge_sync.second
              && !u_reg_port.u_acknowledge_sync.missed);
      assume (!u_reg_port.u_core_ready_sync.first && !u_reg_port.u_core_ready_sync.second
              && !u_reg_port.u_core_ready_sync.missed);
      assume (!u_regs.u_request_sync.first && !u_regs.u_request_sync.second && !u_regs.u_request_sync.missed);
      assume (!u_regs.u_port_ready_sync.first && !u_regs.u_port_ready_sync.second
              && !u_regs.u_port_ready_sync.missed);
    end
  end

  // checking starts once both domains have been in reset together
  logic started;
  logic started_last;

  assign started = started_last || (!core_reset_n && !reg_reset_n);
  step_delay u_started (.d(started), .q(started_last));

  // requester, reset by its pin
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_req <= 1'b0;
    end else begin
      reg_req <= next_req;
    end
  end

  always_ff @(posedge clk_reg) begin
    reg_we <= next_we;
    reg_addr <= next_addr;
    reg_wdata <= next_wdata;
  end

  // request held until reg_ack, dropped in the cycle after it
  always_comb begin
    if (reg_ack) begin
      assume (!next_req);
    end else if (reg_req) begin
      assume (next_req && next_we == reg_we && next_addr == reg_addr && next_wdata == reg_wdata);
    end
  end

  // calibration side: cancelled only before it starts, done some cycles after it starts
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DRAIN,
    ACCESS_RUN,
    ACCESS_DONE
  } access_state_t;

  access_state_t access_state;
  logic access_watched;
  logic [3:0] access_cycles;
  logic access_starts;
  logic access_changes;

  assign cal_cancelled = access_state == ACCESS_DRAIN && cal_abandon && access_cancel;
  assign access_starts = access_state == ACCESS_DRAIN && !cal_cancelled && access_begin;
  assign cal_done = access_state == ACCESS_DONE;
  assign access_changes = cal_cancelled || access_starts || (access_state == ACCESS_RUN && access_end);

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      access_state <= ACCESS_IDLE;
      access_watched <= 1'b0;
      access_cycles <= '0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (cal_start) begin
            access_state <= ACCESS_DRAIN;
            access_watched <= started && u_regs.command_data[WATCH_BIT];
          end
        end
        ACCESS_DRAIN: begin
          if (cal_cancelled) begin
            access_state <= ACCESS_IDLE;
          end else if (access_begin) begin
            access_state <= ACCESS_RUN;
          end
        end
        ACCESS_RUN: begin
          if (access_end) begin
            access_state <= ACCESS_DONE;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
      if (access_changes || access_state == ACCESS_IDLE) begin
        access_cycles <= '0;
      end else if (access_cycles != '1) begin
        access_cycles <= access_cycles + 1'b1;
      end
    end
  end

  // requests seen by the requester
  typedef enum logic [1:0] {
    WATCH_NONE,
    WATCH_PENDING,
    WATCH_ANSWERED,
    WATCH_ABANDONED
  } watch_state_t;

  logic last_reg_req = 1'b0;
  logic outstanding = 1'b0;
  logic abandoned = 1'b0;
  logic [7:0] outstanding_age = '0;
  watch_state_t watch_state = WATCH_NONE;
  logic watch_write = 1'b0;
  logic [5:0] watch_address = '0;
  logic watch_accepted = 1'b0;
  logic request_first;
  logic watch_opens;
  logic watch_live;

  assign request_first = reg_req && !last_reg_req;
  assign watch_opens = started && watch_state == WATCH_NONE && request_first && reg_wdata[WATCH_BIT];
  assign watch_live = watch_state == WATCH_PENDING || watch_opens;

  // only the watched request carries the mark
  always_comb begin
    if (request_first && reg_wdata[WATCH_BIT]) begin
      assume (started && watch_state == WATCH_NONE);
    end
  end

  always_ff @(posedge clk_reg) begin
    last_reg_req <= reg_req;

    if (request_first) begin
      outstanding <= 1'b1;
    end else if (reg_ack || !reg_req) begin
      outstanding <= 1'b0;
    end

    // a request dropped by the requester's reset may still be answered until the port's reset acts
    if (!reg_reset_n) begin
      abandoned <= 1'b0;
    end else if (outstanding && !reg_req && !reg_ack) begin
      abandoned <= 1'b1;
    end

    if (request_first || !outstanding || reg_ack) begin
      outstanding_age <= '0;
    end else if (outstanding_age != '1) begin
      outstanding_age <= outstanding_age + 1'b1;
    end

    if (watch_live && u_reg_port.accepted) begin
      watch_accepted <= 1'b1;
    end

    case (watch_state)
      WATCH_NONE: begin
        if (watch_opens) begin
          watch_state <= WATCH_PENDING;
          watch_write <= reg_we;
          watch_address <= reg_addr;
        end
      end
      WATCH_PENDING: begin
        if (reg_ack) begin
          watch_state <= WATCH_ANSWERED;
        end else if (!reg_req) begin
          watch_state <= WATCH_ABANDONED;
        end
      end
      default: ;
    endcase
  end

  // what the core did with the watched request
  logic watch_command;
  logic watch_take;
  logic watch_perform;
  logic watch_respond;

  logic [1:0] take_count = '0;
  logic [1:0] perform_count = '0;
  logic [1:0] respond_count = '0;
  logic reset_since_perform = 1'b0;
  logic respond_clean = 1'b0;
  logic respond_error = 1'b0;
  logic [31:0] respond_data = '0;
  logic reset_unanswered = 1'b0;
  logic reset_while_watched = 1'b0;

  assign watch_command = u_regs.command_data[WATCH_BIT];
  assign watch_take = started && u_regs.take && request_data[WATCH_BIT];
  assign watch_perform = started && ((u_regs.write_strobe && watch_command && u_regs.command_address != REG_CAL_CMD)
                                     || (access_starts && access_watched));
  assign watch_respond = started && u_regs.respond && u_regs.port_ready_seen && !u_regs.lost && watch_command;

  always_ff @(posedge clk_core) begin
    if (watch_take && take_count != '1) begin
      take_count <= take_count + 1'b1;
    end
    if (watch_perform && perform_count != '1) begin
      perform_count <= perform_count + 1'b1;
    end
    if (watch_respond && respond_count != '1) begin
      respond_count <= respond_count + 1'b1;
    end

    if (watch_perform) begin
      reset_since_perform <= 1'b0;
    end else if (!core_reset_n && perform_count != '0) begin
      reset_since_perform <= 1'b1;
    end

    if (watch_respond) begin
      respond_clean <= !reset_since_perform;
      respond_error <= u_regs.respond_error;
      respond_data <= u_regs.command_write ? '0 : u_regs.read_value;
    end

    if (!core_reset_n && watch_live) begin
      reset_while_watched <= 1'b1;
    end
    if (!core_reset_n && watch_state == WATCH_PENDING && watch_accepted && respond_count == '0) begin
      reset_unanswered <= 1'b1;
    end
  end

  // clk_reg edges since the core answered the watched request and since a core reset took effect
  logic last_watch_respond;
  logic last_core_reset_n;
  logic answer_now;
  logic core_reset_falls;
  logic [2:0] since_answer;
  logic [2:0] since_core_reset;
  logic fall_after_take;
  logic last_fall_after_take;

  step_delay u_last_watch_respond (.d(watch_respond), .q(last_watch_respond));
  step_delay u_last_core_reset_n (.d(core_reset_n), .q(last_core_reset_n));

  assign answer_now = core_edge && last_watch_respond;
  assign core_reset_falls = !core_reset_n && last_core_reset_n;

  edges_since u_since_answer (.clock_edge(reg_edge), .event_now(answer_now), .edges(since_answer));
  edges_since u_since_core_reset (.clock_edge(reg_edge), .event_now(core_reset_falls), .edges(since_core_reset));

  assign fall_after_take = last_fall_after_take
                           || (core_reset_falls && watch_accepted && watch_state == WATCH_PENDING);
  step_delay u_fall_after_take (.d(fall_after_take), .q(last_fall_after_take));

  // the core's ready flag at the clk_reg edges before the port takes the watched request
  logic [2:0] ready_samples = '0;
  logic [1:0] ready_sample_count = '0;
  logic refusal_due = 1'b0;
  logic acceptance_due = 1'b0;
  logic raised_unready = 1'b0;
  logic raised_ready = 1'b0;

  always_ff @(posedge clk_reg) begin
    ready_samples <= {ready_samples[1:0], core_ready};
    if (ready_sample_count != '1) begin
      ready_sample_count <= ready_sample_count + 1'b1;
    end
    refusal_due <= started && watch_live && u_reg_port.start && ready_sample_count == '1
                   && !ready_samples[1] && !ready_samples[2];
    acceptance_due <= started && watch_live && u_reg_port.start && ready_sample_count == '1
                      && ready_samples[1] && ready_samples[2];
    // the core's state at the edge that raises reg_req, which may be held a while before the take
    if (started && watch_state == WATCH_NONE && rst_reg_n && next_req && !reg_req && next_wdata[WATCH_BIT]) begin
      raised_unready <= !core_ready;
      raised_ready <= core_ready && core_reset_n;
    end
  end

  // properties
  logic watch_answer;

  assign watch_answer = started && reg_ack && watch_state == WATCH_PENDING;

  always_comb begin
    if (REACH == 0 && started) begin
      // interface: reg_err and reg_rdata only with reg_ack
      assert (reg_ack || (!reg_err && reg_rdata == '0));

      // no reg_ack without a request
      assert (!reg_ack || outstanding || abandoned);

      // the core acts on the watched request only after it is made, and only once
      if (watch_take || watch_perform || watch_respond) begin
        assert (watch_state != WATCH_NONE);
      end
      assert (take_count <= 2'd1);
      assert (perform_count <= 2'd1);
      assert (respond_count <= 2'd1);

      // a performed write is the watched one
      if (watch_perform) begin
        assert (watch_write && u_regs.command_write && u_regs.command_address == watch_address);
      end

      // the calibration side is started only when idle
      if (cal_start) begin
        assert (access_state == ACCESS_IDLE);
      end
    end

    // an answer without reg_err is the core's own, for a write performed once in the same core epoch
    if (REACH == 0 && watch_answer && !reg_err) begin
      assert (respond_count == 2'd1);
      assert (!respond_error);
      assert (reg_rdata == respond_data);
      if (watch_write) begin
        assert (perform_count == 2'd1);
        assert (respond_clean);
      end
    end

    // a core reset after the port took the request and before the core answered ends it with reg_err
    if (REACH == 0 && watch_answer && reset_unanswered) begin
      assert (reg_err);
    end

    // the core's answer gives reg_ack at the fourth clk_reg edge after it, the fifth with a late crossing
    if (REACH == 0 && watch_answer && !reg_err) begin
      assert (since_answer == 3'd4 || since_answer == 3'd5);
    end

    // a core reset after the take ends the request with reg_err at the third clk_reg edge after it takes
    // effect (fourth with a late crossing), unless the answer's own reg_ack comes first
    if (REACH == 0 && watch_answer && fall_after_take) begin
      if (reg_err && !(respond_count != '0 && respond_error)) begin
        assert (since_core_reset == 3'd3 || since_core_reset == 3'd4);
      end
      if (!reg_err) begin
        assert (since_core_reset <= 3'd3);
      end
    end

    // reg_err on a request the core served without error only through a core reset after the take
    if (REACH == 0 && watch_answer && reg_err && respond_count != '0 && !respond_error) begin
      assert (fall_after_take);
    end

    // an access made for the request stands, and its reg_err comes only from a later core reset
    if (REACH == 0 && watch_answer && reg_err && perform_count != '0) begin
      assert (reset_since_perform);
    end

    // readiness counts at the take, as the ready flag stood two or three clk_reg edges before it
    if (REACH == 0 && refusal_due) begin
      assert (reg_ack && reg_err);
    end
    if (REACH == 0 && acceptance_due) begin
      assert (!reg_ack);
    end
  end

  // bounded answer time with no reset after the first
  logic reg_pin_released = 1'b0;
  logic core_pin_released = 1'b0;

  always_ff @(posedge clk_reg) begin
    if (started && rst_reg_n) begin
      reg_pin_released <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (started && rst_core_n) begin
      core_pin_released <= 1'b1;
    end
  end

  generate
    if (LIVENESS) begin : g_liveness
      always_comb begin
        if (reg_pin_released) begin
          assume (rst_reg_n);
        end
        if (core_pin_released) begin
          assume (rst_core_n);
        end
        assume (access_cycles < ACCESS_LIMIT);
        if (started) begin
          assert (outstanding_age < ANSWER_LIMIT);
        end
      end
    end
  endgenerate

  // cases that must be reachable, each stated as a false claim so that a counterexample shows it
  logic [9:1] reached;

  assign reached[1] = watch_answer && !reg_err && watch_write && watch_address == REG_CAL_CMD;
  assign reached[2] = started && u_reg_port.port_state == 2'd2 && !u_reg_port.core_ready_seen
                      && watch_state == WATCH_PENDING && watch_write && watch_address == REG_CAL_CMD
                      && take_count == 2'd1 && respond_count == '0 && reset_unanswered;
  assign reached[3] = watch_state == WATCH_ABANDONED && perform_count == 2'd1 && watch_address == REG_CAL_CMD;
  assign reached[4] = watch_answer && reg_err && respond_count == 2'd1 && !respond_error;
  assign reached[5] = started && u_regs.serve_state == 2'd1 && !u_regs.port_ready_seen;
  assign reached[6] = watch_answer && reg_err && perform_count == 2'd1 && watch_address == REG_CAL_CMD;
  assign reached[7] = watch_answer && !reg_err && reset_while_watched;
  assign reached[8] = watch_answer && !reg_err && raised_unready;
  assign reached[9] = watch_answer && reg_err && raised_ready && respond_count == '0 && !watch_accepted;

  generate
    if (REACH != 0) begin : g_reach
      always_comb begin
        assert (!reached[REACH]);
      end
    end
  endgenerate

endmodule
