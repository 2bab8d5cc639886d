module candidate #(
  parameter int REPLICAS = 4
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_mode,

  input  logic                             stop,
  input  logic                             request,
  input  logic [REPLICAS-1:0]              request_mask,
  input  logic                             request_clear,
  input  logic                             request_evaluate,
  input  logic                             request_bank,
  input  logic [REPLICAS-1:0][35:0]        candidate,
  input  logic                             ser_done,
  input  logic [REPLICAS-1:0][27:0]        ser_cost,
  input  logic [REPLICAS-1:0][3:0][15:0]   ser_tail_sum,

  input  logic [REPLICAS-1:0][29:0]        replica_taps,
  input  logic [12:0]                      replica_level_a,
  input  logic [3:0]                       replica_bin_shift,
  input  logic [4:0]                       count_select,
  input  logic [1:0][7:0][63:0]            read_data
);

  localparam int FIRST_HALF = (REPLICAS + 1) / 2;

  logic                pass_start;
  logic                pass_bank;
  logic                address_first;
  logic                address_last;
  logic [1:0]          beat_valid;
  logic [1:0]          beat_first;
  logic [1:0]          beat_last;
  logic [1:0][63:0]    beat_data;
  logic [REPLICAS-1:0] replica_load;
  logic [REPLICAS-1:0] replica_clear;
  logic [REPLICAS-1:0] replica_active;
  logic [REPLICAS-1:0] update_last;

  // pass sequencer, replay and replicas wired as in asv_search and asv_top, the search's requests free
  asv_search_pass #(
    .REPLICAS(REPLICAS)
  ) u_pass (
    .clk              (clk),
    .reset            (reset),
    .stop             (stop),
    .restart          (1'b0),
    .request          (request),
    .request_mask     (request_mask),
    .request_clear    (request_clear),
    .request_evaluate (request_evaluate),
    .request_bank     (request_bank),
    .candidate        (candidate),
    .busy             (),
    .replica_load     (replica_load),
    .replica_clear    (replica_clear),
    .replica_active   (replica_active),
    .update_last      (update_last),
    .pass_start       (pass_start),
    .pass_bank        (pass_bank),
    .address_first    (address_first),
    .address_last     (address_last),
    .ser_start        (),
    .ser_mask         (),
    .ser_done         (ser_done),
    .ser_cost         (ser_cost),
    .ser_tail_sum     (ser_tail_sum),
    .log_write        (),
    .log_record       (),
    .pass_cycles      (),
    .fill_cycles      ()
  );

  asv_replay_reader u_replay (
    .clk           (clk),
    .reset         (reset),
    .pass_start    (pass_start),
    .pass_bank     (pass_bank),
    .pass_busy     (),
    .address_first (address_first),
    .address_last  (address_last),
    .read_enable   (),
    .read_row      (),
    .read_data     (read_data),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_data     (beat_data)
  );

  // One clock steps every register here, the replica clock included. The candidate registers
  // load only with replica_load, which the pass sequencer raises only with replica_active, the
  // gate's enable, so they change on the same edges as in the block.
  for (genvar k = 0; k < REPLICAS; k++) begin : g_replica
    localparam int COPY = k < FIRST_HALF ? 0 : 1;

    asv_replica u_replica (
      .clk          (clk),
      .reset        (reset),
      .test_enable  (scan_mode),
      .active       (replica_active[k]),
      .load         (replica_load[k]),
      .clear        (replica_clear[k]),
      .taps         (replica_taps[k]),
      .level_a      (replica_level_a),
      .bin_shift    (replica_bin_shift),
      .beat_valid   (beat_valid[COPY]),
      .beat_first   (beat_first[COPY]),
      .beat_last    (beat_last[COPY]),
      .beat_data    (beat_data[COPY]),
      .count_select (count_select),
      .count_value  (),
      .update_last  (update_last[k])
    );
  end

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

  // state codes in the order of the enum of asv_search_pass
  localparam logic [2:0] PASS_RUN = 3'd2;

  logic reader_busy;

  assign reader_busy = u_replay.running || u_replay.read_valid || u_replay.pair_valid || u_replay.corner_valid
                       || beat_valid != 2'b00;

  always_comb begin
    if (checking)
      reader_within_run: assert (!reader_busy || u_pass.state == PASS_RUN);
  end

  for (genvar k = 0; k < REPLICAS; k++) begin : g_check
    localparam int COPY = k < FIRST_HALF ? 0 : 1;

    logic [46:0] constants;
    logic [46:0] constants_last;
    logic        changed;
    logic        changed_last;
    logic        beats;

    // The registers read by the products, h1_times_a, the thresholds, error offsets and bins.
    // candidate_clear is left out, because it selects the histogram's accumulating counters.
    assign constants = {g_replica[k].u_replica.candidate_taps, g_replica[k].u_replica.candidate_level,
                        g_replica[k].u_replica.candidate_shift};

    always_ff @(posedge clk) begin
      constants_last <= constants;
      changed_last <= changed;
    end

    // a change at the edge that began this cycle, or with _last the edge before
    assign changed = constants != constants_last;
    assign beats = beat_valid[COPY] || g_replica[k].u_replica.stage_valid != '0;

    always_comb begin
      if (checking) begin
        load_within_active: assert (!replica_load[k] || replica_active[k]);
        stages_within_run: assert (!(g_replica[k].u_replica.stage_valid != '0) || u_pass.state == PASS_RUN);
        candidate_held: assert (!(changed && changed_last));
        no_beat_first_cycle: assert (!(changed && beats));
        no_beat_second_cycle: assert (!(changed_last && beats));
      end
    end
  end

endmodule

// the library's clock gate passes the clock here, as the comment at g_replica explains
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  assign GCLK = CLK;

endmodule
