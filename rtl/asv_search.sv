module asv_search #(
  parameter int REPLICAS = 4
) (
  input  logic                             clk,
  input  logic                             reset,

  input  logic                             start_request,
  input  logic                             command_measure,
  input  logic                             abort_request,
  input  logic                             hclk_reset,
  input  logic                             cap_in_reset,
  input  logic [12:0]                      level_a,
  input  logic [3:0]                       bin_shift,
  input  logic [7:0]                       occupancy,
  input  logic [3:0]                       sweeps,
  input  logic [6:0]                       captures_less_one,
  input  logic [15:0]                      timeout,
  input  logic [7:0][7:0]                  weights,
  input  logic [5:0][5:0]                  axis_min,
  input  logic [5:0][5:0]                  axis_max,
  input  logic [5:0][5:0]                  axis_start,
  input  logic [5:0][2:0]                  axis_step,

  output logic                             arm_async,
  output logic                             arm_bank,
  output logic [5:0]                       arm_tag,
  input  logic                             done,
  input  logic                             done_bank,
  input  logic [5:0]                       done_tag,
  input  logic                             arm_seen,

  output logic                             pass_start,
  output logic                             pass_bank,
  input  logic                             address_first,
  input  logic                             address_last,

  output logic [REPLICAS-1:0]              replica_load,
  output logic [REPLICAS-1:0]              replica_clear,
  output logic [REPLICAS-1:0]              replica_active,
  output logic [REPLICAS-1:0][29:0]        replica_taps,
  output logic [12:0]                      replica_level_a,
  output logic [3:0]                       replica_bin_shift,
  input  logic [REPLICAS-1:0]              update_last,

  output logic                             ser_start,
  output logic [REPLICAS-1:0]              ser_mask,
  output logic [7:0][7:0]                  ser_weights,
  output logic [7:0]                       ser_occupancy,
  output logic [6:0]                       ser_captures_less_one,
  input  logic                             ser_done,
  input  logic [REPLICAS-1:0][27:0]        ser_cost,
  input  logic [REPLICAS-1:0][3:0][15:0]   ser_tail_sum,

  output logic                             log_restart,
  output logic                             log_write,
  output logic [127:0]                     log_record,

  output logic [63:0]                      coef_data,
  output logic                             coef_valid,
  input  logic                             coef_ready,

  output logic                             core_run,
  output logic                             core_idle,
  output logic [3:0]                       result_code,
  output logic [35:0]                      result_setting,
  output logic [27:0]                      result_cost,
  output logic [15:0]                      pass_cycles,
  output logic [7:0]                       fill_cycles
);

  localparam logic [3:0] RESULT_DONE = 4'd1;
  localparam logic [3:0] RESULT_CAPTURE_TIMEOUT = 4'd2;
  localparam logic [3:0] RESULT_SETTING_TIMEOUT = 4'd3;
  localparam logic [3:0] RESULT_ABORT = 4'd4;
  localparam logic [3:0] RESULT_CAPTURE_RESET = 4'd5;

  // tap fields are two's complement, so their sign bit is flipped to compare them unsigned
  localparam logic [5:0][5:0] BIAS = {6'h20, 6'h20, 6'h20, 6'h20, 6'h20, 6'h00};

  typedef enum logic [4:0] {
    IDLE,
    COPY,
    CHECK,
    PHASE_CAPTURE,
    PHASE_CAPTURE_WAIT,
    PHASE_PASS,
    PHASE_PASS_WAIT,
    TAP_CAPTURE,
    STEP,
    TRIAL,
    TAP_PASS,
    TAP_PASS_WAIT,
    JUDGE,
    DECIDE,
    MEASURE_CAPTURE,
    MEASURE_CAPTURE_WAIT,
    MEASURE_PASS,
    MEASURE_PASS_WAIT,
    SETTING,
    SETTING_WAIT,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    PICK_CENTRE,
    PICK_MINUS,
    PICK_PLUS
  } pick_t;

  state_t                     state;
  pick_t                      pick;
  logic                       start_seen;
  logic                       abort_seen;
  logic                       hclk_reset_seen;
  logic                       abort;
  logic                       halted;
  logic                       stop;
  logic [3:0]                 stop_code;
  logic [1:0]                 settle;

  logic                       measure;
  logic [3:0]                 sweep_limit;
  logic [15:0]                wait_limit;
  logic [5:0][5:0]            low_bound;
  logic [5:0][5:0]            high_bound;
  logic [5:0][2:0]            start_shift;

  logic [5:0][5:0]            centre;
  logic [27:0]                centre_cost;
  logic [2:0]                 axis;
  logic [2:0]                 shift;
  logic [3:0]                 sweep;
  logic                       sweep_moved;
  logic [6:0]                 capture_count;
  logic [6:0]                 minus;
  logic [6:0]                 plus;
  logic [6:0]                 half_minus;
  logic [6:0]                 half_plus;
  logic [27:0]                minus_cost;
  logic [27:0]                plus_cost;
  logic [27:0]                ahead_minus_cost;
  logic [27:0]                ahead_plus_cost;
  logic                       ahead;
  logic                       precosted;
  logic                       minus_wins;
  logic                       plus_wins;
  logic                       moved;
  logic                       next_bank;
  logic [1:0]                 bank_loaded;
  logic [1:0][5:0]            bank_phase;
  logic [1:0]                 bank_match;

  logic [5:0]                 centre_value;
  logic [5:0]                 axis_bias;
  logic [5:0]                 low_value;
  logic [5:0]                 high_value;
  logic [5:0]                 step_size;
  logic                       minus_ok;
  logic                       plus_ok;
  logic                       half_minus_ok;
  logic                       half_plus_ok;
  logic                       last_capture;
  logic [27:0]                spare_minus_cost;
  logic [27:0]                spare_plus_cost;
  logic [REPLICAS-1:0][5:0][5:0] candidate;

  logic                       capture_request;
  logic                       capture_concurrent;
  logic                       capture_word;
  logic                       capture_arm;
  logic [5:0]                 capture_tag;
  logic                       capture_busy;
  logic                       capture_expired;
  logic                       word_expired;

  logic                       pass_request;
  logic                       pass_single;
  logic [REPLICAS-1:0]        pass_mask;
  logic                       pass_busy;

  function automatic logic in_bounds(input logic [6:0] value, input logic [5:0] low, input logic [5:0] high);
    return !value[6] && value[5:0] >= low && value[5:0] <= high;
  endfunction

  // index 6 and 7 never occur, and read as axis 0 rather than past the end
  function automatic logic [5:0] field_of(input logic [5:0][5:0] fields, input logic [2:0] index);
    logic [5:0] result;
    result = fields[0];
    for (int a = 1; a < 6; a++) begin
      if (3'(a) == index) begin
        result = fields[a];
      end
    end
    return result;
  endfunction

  function automatic logic [2:0] shift_of(input logic [5:0][2:0] shifts, input logic [2:0] index);
    logic [2:0] result;
    result = shifts[0];
    for (int a = 1; a < 6; a++) begin
      if (3'(a) == index) begin
        result = shifts[a];
      end
    end
    return result;
  endfunction

  function automatic logic [5:0][5:0] with_field(input logic [5:0][5:0] setting, input logic [2:0] field, input logic [5:0] value);
    logic [5:0][5:0] result;
    for (int a = 0; a < 6; a++) begin
      result[a] = 3'(a) == field ? value ^ BIAS[a] : setting[a];
    end
    return result;
  endfunction

  asv_sync #(
    .WIDTH(3)
  ) u_request_sync (
    .clk      (clk),
    .async_in ({hclk_reset, abort_request, start_request}),
    .sync_out ({hclk_reset_seen, abort_seen, start_seen})
  );

  // a reset of the AHB side ends the search like an abort, and its result is never read
  assign abort = abort_seen || hclk_reset_seen;

  // stop causes
  assign halted = state == IDLE || state == COPY || state == CHECK || state == FINISH;
  assign stop = cap_in_reset || abort || capture_expired || word_expired;
  assign stop_code = cap_in_reset ? RESULT_CAPTURE_RESET
                   : abort ? RESULT_ABORT
                   : capture_expired ? RESULT_CAPTURE_TIMEOUT
                   : RESULT_SETTING_TIMEOUT;

  // candidates of the current step
  assign axis_bias = {axis != 3'd0, 5'd0};
  assign centre_value = field_of(centre, axis) ^ axis_bias;
  assign step_size = 6'd1 << shift;
  assign low_value = field_of(low_bound, axis);
  assign high_value = field_of(high_bound, axis);
  assign minus_ok = in_bounds(minus, low_value, high_value);
  assign plus_ok = in_bounds(plus, low_value, high_value);
  assign half_minus_ok = REPLICAS >= 4 && shift != 3'd0 && in_bounds(half_minus, low_value, high_value);
  assign half_plus_ok = REPLICAS >= 4 && shift != 3'd0 && in_bounds(half_plus, low_value, high_value);
  assign moved = minus_wins || plus_wins;
  assign last_capture = capture_count == ser_captures_less_one;

  for (genvar k = 0; k < REPLICAS; k++) begin : g_candidate
    if (k == 0) begin : g_first
      assign candidate[k] = pick == PICK_CENTRE ? centre : with_field(centre, axis, pick == PICK_PLUS ? plus[5:0] : minus[5:0]);
      assign pass_mask[k] = pass_single || minus_ok;
    end else if (k == 1) begin : g_plus
      assign candidate[k] = with_field(centre, axis, plus[5:0]);
      assign pass_mask[k] = !pass_single && plus_ok;
    end else if (k == 2) begin : g_half_minus
      assign candidate[k] = with_field(centre, axis, half_minus[5:0]);
      assign pass_mask[k] = !pass_single && half_minus_ok;
    end else if (k == 3) begin : g_half_plus
      assign candidate[k] = with_field(centre, axis, half_plus[5:0]);
      assign pass_mask[k] = !pass_single && half_plus_ok;
    end else begin : g_spare
      assign candidate[k] = centre;
      assign pass_mask[k] = 1'b0;
    end
    assign replica_taps[k] = candidate[k][5:1];
  end

  if (REPLICAS >= 4) begin : g_ahead
    assign spare_minus_cost = ser_cost[2];
    assign spare_plus_cost = ser_cost[3];
  end else begin : g_no_ahead
    assign spare_minus_cost = 28'd0;
    assign spare_plus_cost = 28'd0;
  end

  // banks holding the winning phase
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_match[b] = bank_loaded[b] && bank_phase[b] == centre[0];
  end

  // requests to the capture and pass sequencers
  assign capture_concurrent = (state == PHASE_PASS && pick == PICK_MINUS && plus_ok) || (state == MEASURE_PASS && !last_capture);
  assign capture_request = state == PHASE_CAPTURE || state == MEASURE_CAPTURE || state == SETTING || capture_concurrent;
  assign capture_word = state != MEASURE_PASS;
  assign capture_arm = state != SETTING;
  assign capture_tag = state == PHASE_PASS ? plus[5:0] : candidate[0][0];

  assign pass_single = state != TAP_PASS;
  assign pass_request = state == PHASE_PASS || state == TAP_PASS || state == MEASURE_PASS;

  asv_search_capture u_capture (
    .clk             (clk),
    .reset           (reset),
    .cancel          (halted),
    .timeout         (wait_limit),
    .request         (capture_request),
    .request_word    (capture_word),
    .request_arm     (capture_arm),
    .request_bank    (next_bank),
    .request_tag     (capture_tag),
    .setting         (centre),
    .busy            (capture_busy),
    .capture_expired (capture_expired),
    .word_expired    (word_expired),
    .arm_async       (arm_async),
    .arm_bank        (arm_bank),
    .arm_tag         (arm_tag),
    .done            (done),
    .done_bank       (done_bank),
    .done_tag        (done_tag),
    .arm_seen        (arm_seen),
    .coef_data       (coef_data),
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready)
  );

  asv_search_pass #(
    .REPLICAS(REPLICAS)
  ) u_pass (
    .clk              (clk),
    .reset            (reset),
    .stop             (halted),
    .restart          (log_restart),
    .request          (pass_request),
    .request_mask     (pass_mask),
    .request_clear    (!(state == MEASURE_PASS && capture_count != 7'd0)),
    .request_evaluate (state != MEASURE_PASS || last_capture),
    .request_bank     (!next_bank),
    .candidate        (candidate),
    .busy             (pass_busy),
    .replica_load     (replica_load),
    .replica_clear    (replica_clear),
    .replica_active   (replica_active),
    .update_last      (update_last),
    .pass_start       (pass_start),
    .pass_bank        (pass_bank),
    .address_first    (address_first),
    .address_last     (address_last),
    .ser_start        (ser_start),
    .ser_mask         (ser_mask),
    .ser_done         (ser_done),
    .ser_cost         (ser_cost),
    .ser_tail_sum     (ser_tail_sum),
    .log_write        (log_write),
    .log_record       (log_record),
    .pass_cycles      (pass_cycles),
    .fill_cycles      (fill_cycles)
  );

  assign result_setting = centre;
  assign result_cost = centre_cost;

  // configuration copy
  always_ff @(posedge clk) begin
    if (state == COPY) begin
      measure <= command_measure;
      replica_level_a <= level_a;
      replica_bin_shift <= bin_shift;
      ser_occupancy <= occupancy;
      ser_weights <= weights;
      ser_captures_less_one <= command_measure ? captures_less_one : 7'd0;
      sweep_limit <= sweeps;
      wait_limit <= timeout;
      for (int a = 0; a < 6; a++) begin
        low_bound[a] <= axis_min[a] ^ BIAS[a];
        high_bound[a] <= axis_max[a] ^ BIAS[a];
        start_shift[a] <= axis_step[a] > 3'd5 ? 3'd5 : axis_step[a];
      end
    end
  end

  // capture bookkeeping
  always_ff @(posedge clk) begin
    if (reset) begin
      next_bank <= 1'b0;
    end else if (state == CHECK) begin
      bank_loaded <= 2'b00;
    end else if (capture_request && capture_arm) begin
      next_bank <= !next_bank;
      bank_loaded[next_bank] <= 1'b1;
      bank_phase[next_bank] <= capture_tag;
    end else if (state == TAP_CAPTURE && bank_match != 2'b00) begin
      next_bank <= !bank_match[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      core_idle <= 1'b0;
    end else begin
      core_idle <= state == IDLE && !pass_busy;
    end
  end

  // A run that ended by itself leaves a nonzero code, and the ahb slave then copies these without
  // synchronizers after run falls, so they must hold until the next start.
  always_ff @(posedge clk) begin
    if (state == IDLE && !core_run) begin
      results_held: assert ($past(result_code) == 4'd0
                            || $past({result_code, centre, centre_cost, pass_cycles, fill_cycles})
                               === {result_code, centre, centre_cost, pass_cycles, fill_cycles}
                               && !log_write && !log_restart);
    end
  end

  // search sequence
  always_ff @(posedge clk) begin
    log_restart <= 1'b0;
    if (reset) begin
      state <= IDLE;
      core_run <= 1'b0;
    end else if (!halted && stop) begin
      result_code <= stop_code;
      state <= FINISH;
    end else begin
      case (state)
        IDLE: begin
          core_run <= 1'b0;
          if (start_seen) begin
            state <= COPY;
          end
        end
        COPY: begin
          centre <= axis_start;
          settle <= 2'd0;
          state <= CHECK;
        end
        // the copy counts only if the request outlived it
        CHECK: begin
          settle <= settle + 2'd1;
          if (settle == 2'd3) begin
            if (!start_seen) begin
              state <= IDLE;
            end else begin
              core_run <= 1'b1;
              log_restart <= 1'b1;
              // 0 while the run goes on: each ending writes its code before run falls, and a core
              // reset leaves it, so a run that the core reset ended reads 0 after run falls
              result_code <= 4'd0;
              centre_cost <= '1;
              axis <= 3'd0;
              shift <= start_shift[0];
              pick <= PICK_CENTRE;
              capture_count <= 7'd0;
              ahead <= 1'b0;
              precosted <= 1'b0;
              sweep <= 4'd0;
              if (measure) begin
                state <= MEASURE_CAPTURE;
              end else begin
                state <= PHASE_CAPTURE;
              end
            end
          end
        end

        // phase axis, one capture per candidate
        PHASE_CAPTURE: begin
          state <= PHASE_CAPTURE_WAIT;
        end
        PHASE_CAPTURE_WAIT: begin
          if (!capture_busy) begin
            state <= PHASE_PASS;
          end
        end
        PHASE_PASS: begin
          state <= PHASE_PASS_WAIT;
        end
        PHASE_PASS_WAIT: begin
          if (!pass_busy) begin
            case (pick)
              PICK_CENTRE: begin
                centre_cost <= ser_cost[0];
                state <= STEP;
              end
              PICK_MINUS: begin
                minus_cost <= ser_cost[0];
                if (plus_ok) begin
                  pick <= PICK_PLUS;
                  state <= PHASE_CAPTURE_WAIT;
                end else begin
                  state <= JUDGE;
                end
              end
              PICK_PLUS: begin
                plus_cost <= ser_cost[0];
                state <= JUDGE;
              end
            endcase
          end
        end
        TAP_CAPTURE: begin
          pick <= PICK_CENTRE;
          sweep_moved <= 1'b0;
          if (bank_match != 2'b00) begin
            state <= PHASE_PASS;
          end else begin
            state <= PHASE_CAPTURE;
          end
        end

        // one step of the current axis
        STEP: begin
          minus <= {1'b0, centre_value} - {1'b0, step_size};
          plus <= {1'b0, centre_value} + {1'b0, step_size};
          half_minus <= {1'b0, centre_value} - {2'b00, step_size[5:1]};
          half_plus <= {1'b0, centre_value} + {2'b00, step_size[5:1]};
          state <= TRIAL;
        end
        TRIAL: begin
          if (axis == 3'd0) begin
            if (minus_ok) begin
              pick <= PICK_MINUS;
              state <= PHASE_CAPTURE;
            end else if (plus_ok) begin
              pick <= PICK_PLUS;
              state <= PHASE_CAPTURE;
            end else begin
              state <= JUDGE;
            end
          end else if (precosted || !(minus_ok || plus_ok)) begin
            state <= JUDGE;
          end else begin
            pick <= PICK_MINUS;
            state <= TAP_PASS;
          end
        end
        TAP_PASS: begin
          state <= TAP_PASS_WAIT;
        end
        TAP_PASS_WAIT: begin
          if (!pass_busy) begin
            minus_cost <= ser_cost[0];
            plus_cost <= ser_cost[1];
            ahead_minus_cost <= spare_minus_cost;
            ahead_plus_cost <= spare_plus_cost;
            ahead <= REPLICAS >= 4;
            state <= JUDGE;
          end
        end
        // lower candidate wins a tie between the two, the centre wins any tie with it
        JUDGE: begin
          minus_wins <= minus_ok && minus_cost < centre_cost && (!plus_ok || minus_cost <= plus_cost);
          plus_wins <= plus_ok && plus_cost < centre_cost && (!minus_ok || plus_cost < minus_cost);
          state <= DECIDE;
        end
        DECIDE: begin
          if (minus_wins) begin
            centre[axis] <= minus[5:0] ^ axis_bias;
            centre_cost <= minus_cost;
          end
          if (plus_wins) begin
            centre[axis] <= plus[5:0] ^ axis_bias;
            centre_cost <= plus_cost;
          end
          minus_cost <= ahead_minus_cost;
          plus_cost <= ahead_plus_cost;
          ahead <= 1'b0;
          precosted <= ahead && !moved && shift != 3'd0;
          if (shift != 3'd0) begin
            shift <= shift - 3'd1;
            sweep_moved <= sweep_moved || moved;
            state <= STEP;
          end else if (axis == 3'd0) begin
            axis <= 3'd1;
            shift <= start_shift[1];
            state <= TAP_CAPTURE;
          end else if (axis != 3'd5) begin
            axis <= axis + 3'd1;
            shift <= shift_of(start_shift, axis + 3'd1);
            sweep_moved <= sweep_moved || moved;
            state <= STEP;
          end else if ((sweep_moved || moved) && 5'(sweep) + 5'd1 < 5'(sweep_limit)) begin
            sweep <= sweep + 4'd1;
            axis <= 3'd1;
            shift <= start_shift[1];
            sweep_moved <= 1'b0;
            state <= STEP;
          end else begin
            state <= SETTING;
          end
        end

        // measure, captures of the start setting into one histogram
        MEASURE_CAPTURE: begin
          state <= MEASURE_CAPTURE_WAIT;
        end
        MEASURE_CAPTURE_WAIT: begin
          if (!capture_busy) begin
            state <= MEASURE_PASS;
          end
        end
        MEASURE_PASS: begin
          state <= MEASURE_PASS_WAIT;
        end
        MEASURE_PASS_WAIT: begin
          if (!pass_busy) begin
            if (last_capture) begin
              centre_cost <= ser_cost[0];
              result_code <= RESULT_DONE;
              state <= FINISH;
            end else begin
              capture_count <= capture_count + 7'd1;
              state <= MEASURE_CAPTURE_WAIT;
            end
          end
        end

        SETTING: begin
          state <= SETTING_WAIT;
        end
        SETTING_WAIT: begin
          if (!capture_busy) begin
            result_code <= RESULT_DONE;
            state <= FINISH;
          end
        end
        FINISH: begin
          if (!start_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
