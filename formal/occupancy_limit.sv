module occupancy_limit #(
  parameter int REPLICAS = 4
) (
  input  logic                         clk,
  input  logic                         reset,

  input  logic                         start_request,
  input  logic                         command_measure,
  input  logic                         abort_request,
  input  logic                         hclk_reset,
  input  logic                         cap_in_reset,
  input  logic [12:0]                  level_a,
  input  logic [3:0]                   bin_shift,
  input  logic [7:0]                   occupancy,
  input  logic [3:0]                   sweeps,
  input  logic [6:0]                   captures_less_one,
  input  logic [15:0]                  timeout,
  input  logic [7:0][7:0]              weights,
  input  logic [5:0][5:0]              axis_min,
  input  logic [5:0][5:0]              axis_max,
  input  logic [5:0][5:0]              axis_start,
  input  logic [5:0][2:0]              axis_step,

  input  logic                         done,
  input  logic                         done_bank,
  input  logic [5:0]                   done_tag,
  input  logic                         arm_seen,
  input  logic                         address_first,
  input  logic                         address_last,
  input  logic [REPLICAS-1:0]          update_last,
  input  logic [REPLICAS-1:0][19:0]    count_value,
  input  logic                         coef_ready
);

  logic                             ser_start;
  logic [REPLICAS-1:0]              ser_mask;
  logic [7:0][7:0]                  ser_weights;
  logic [7:0]                       ser_occupancy;
  logic [6:0]                       ser_captures_less_one;
  logic                             ser_done;
  logic [REPLICAS-1:0][27:0]        ser_cost;
  logic [REPLICAS-1:0][3:0][15:0]   ser_tail_sum;
  logic [4:0]                       count_select;
  logic                             core_idle;

  // search and SER wired as in asv_top, the other blocks' outputs left free
  asv_ser #(
    .REPLICAS(REPLICAS)
  ) u_ser (
    .clk               (clk),
    .reset             (reset),
    .start             (ser_start),
    .mask              (ser_mask),
    .count_select      (count_select),
    .count_value       (count_value),
    .weights           (ser_weights),
    .occupancy         (ser_occupancy),
    .captures_less_one (ser_captures_less_one),
    .done              (ser_done),
    .cost              (ser_cost),
    .tail_sum          (ser_tail_sum)
  );

  asv_search #(
    .REPLICAS(REPLICAS)
  ) u_search (
    .clk                   (clk),
    .reset                 (reset),
    .start_request         (start_request),
    .command_measure       (command_measure),
    .abort_request         (abort_request),
    .hclk_reset            (hclk_reset),
    .cap_in_reset          (cap_in_reset),
    .level_a               (level_a),
    .bin_shift             (bin_shift),
    .occupancy             (occupancy),
    .sweeps                (sweeps),
    .captures_less_one     (captures_less_one),
    .timeout               (timeout),
    .weights               (weights),
    .axis_min              (axis_min),
    .axis_max              (axis_max),
    .axis_start            (axis_start),
    .axis_step             (axis_step),
    .arm_async             (),
    .arm_bank              (),
    .arm_tag               (),
    .done                  (done),
    .done_bank             (done_bank),
    .done_tag              (done_tag),
    .arm_seen              (arm_seen),
    .pass_start            (),
    .pass_bank             (),
    .address_first         (address_first),
    .address_last          (address_last),
    .replica_load          (),
    .replica_clear         (),
    .replica_active        (),
    .replica_taps          (),
    .replica_level_a       (),
    .replica_bin_shift     (),
    .update_last           (update_last),
    .ser_start             (ser_start),
    .ser_mask              (ser_mask),
    .ser_weights           (ser_weights),
    .ser_occupancy         (ser_occupancy),
    .ser_captures_less_one (ser_captures_less_one),
    .ser_done              (ser_done),
    .ser_cost              (ser_cost),
    .ser_tail_sum          (ser_tail_sum),
    .log_restart           (),
    .log_write             (),
    .log_record            (),
    .coef_data             (),
    .coef_valid            (),
    .coef_ready            (coef_ready),
    .core_run              (),
    .core_idle             (core_idle),
    .result_code           (),
    .result_setting        (),
    .result_cost           (),
    .pass_cycles           (),
    .fill_cycles           ()
  );

  // power-up
  logic [1:0] age = 2'd0;
  logic       checking;

  always_ff @(posedge clk) begin
    if (age != 2'd3)
      age <= age + 2'd1;
  end

  // The proof starts from the core's reset. The history below holds power-up values for
  // two cycles after it, so the checks begin in the third.
  always_comb begin
    if (age == 2'd0)
      reset_first: assume (reset);
  end

  assign checking = age == 2'd3;

  // start handshake
  logic start_request_last;
  logic idle_since_request;

  always_ff @(posedge clk) begin
    start_request_last <= start_request;
    idle_since_request <= start_request ? core_idle : idle_since_request | core_idle;
  end

  // asv_ahb_regs accepts a start only with its synchronized core_idle high and busy low, and busy
  // falls with or after the previous request. So a new request follows a core_idle seen no earlier
  // than the cycle in which the core last saw the request high. The one exception is a core reset
  // that the AHB side sees during a search, where the idle sample may come an hclk cycle before
  // the request falls. start_request falls freely here.
  always_comb begin
    if (start_request && !start_request_last)
      start_after_idle: assume (idle_since_request || core_idle);
  end

  // operand history
  logic [7:0]  occupancy_last;
  logic [19:0] count_last;
  logic        occupancy_changed;
  logic        count_changed;
  logic        occupancy_changed_last;
  logic        count_changed_last;
  logic        operand_changed;
  logic        operand_changed_last;
  logic        starved_load;

  always_ff @(posedge clk) begin
    occupancy_last <= ser_occupancy;
    count_last <= u_ser.symbol_count;
    occupancy_changed_last <= occupancy_changed;
    count_changed_last <= count_changed;
  end

  // each names a change at the edge that began this cycle, or with _last the edge before
  assign occupancy_changed = ser_occupancy != occupancy_last;
  assign count_changed = u_ser.symbol_count != count_last;
  assign operand_changed = occupancy_changed || count_changed;
  assign operand_changed_last = occupancy_changed_last || count_changed_last;

  // The enable of both starved assignments in asv_ser. When it is high, every replica's starved
  // takes occupancy_limit at the end of this cycle.
  assign starved_load = u_ser.multiply_valid && u_ser.multiply_index[2:0] == 3'd7;

  // induction invariants, proved with the properties

  // state codes in the order of the enums of asv_search and asv_search_pass
  localparam logic [4:0] SEARCH_IDLE = 5'd0;
  localparam logic [4:0] SEARCH_COPY = 5'd1;
  localparam logic [4:0] SEARCH_CHECK = 5'd2;
  localparam logic [2:0] PASS_SCORE = 3'd3;

  logic ser_busy;
  logic search_busy;

  assign ser_busy = ser_start || u_ser.running || u_ser.select_valid != 2'b00 || u_ser.fetch_valid
                    || u_ser.multiply_valid || u_ser.total_last || ser_done;
  // a search past its check, or its last pass still running after it stopped
  assign search_busy = !(u_search.state inside {SEARCH_IDLE, SEARCH_COPY, SEARCH_CHECK})
                       || (u_search.state == SEARCH_IDLE && u_search.pass_busy);

  always_comb begin
    if (checking) begin
      ser_within_score: assert (!ser_busy || u_search.u_pass.state == PASS_SCORE);
      ser_start_alone: assert (!ser_start || !(u_ser.running || u_ser.select_valid != 2'b00 || u_ser.fetch_valid
                                                 || u_ser.multiply_valid || u_ser.total_last || ser_done));
      ser_done_alone: assert (!ser_done || !(ser_start || u_ser.running || u_ser.select_valid != 2'b00
                                             || u_ser.fetch_valid || u_ser.multiply_valid || u_ser.total_last));
      pass_idle_in_copy: assert (!(u_search.state inside {SEARCH_COPY, SEARCH_CHECK}) || !u_search.pass_busy);
      busy_no_idle_seen: assert (!search_busy || !idle_since_request);
    end
  end

  // two-cycle path
  always_comb begin
    if (checking) begin
      occupancy_held: assert (!(occupancy_changed && occupancy_changed_last));
      symbol_count_held: assert (!(count_changed && count_changed_last));
      starved_quiet_first_cycle: assert (!(operand_changed && starved_load));
      starved_quiet_second_cycle: assert (!(operand_changed_last && starved_load));
    end
  end

endmodule
