module asv_search_pass #(
  parameter int REPLICAS = 4
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             stop,
  input  logic                             restart,

  input  logic                             request,
  input  logic [REPLICAS-1:0]              request_mask,
  input  logic                             request_clear,
  input  logic                             request_evaluate,
  input  logic                             request_bank,
  input  logic [REPLICAS-1:0][35:0]        candidate,
  output logic                             busy,

  output logic [REPLICAS-1:0]              replica_load,
  output logic [REPLICAS-1:0]              replica_clear,
  output logic [REPLICAS-1:0]              replica_active,
  input  logic [REPLICAS-1:0]              update_last,

  output logic                             pass_start,
  output logic                             pass_bank,
  input  logic                             address_first,
  input  logic                             address_last,

  output logic                             ser_start,
  output logic [REPLICAS-1:0]              ser_mask,
  input  logic                             ser_done,
  input  logic [REPLICAS-1:0][27:0]        ser_cost,
  input  logic [REPLICAS-1:0][3:0][15:0]   ser_tail_sum,

  output logic                             log_write,
  output logic [127:0]                     log_record,

  output logic [15:0]                      pass_cycles,
  output logic [7:0]                       fill_cycles
);

  typedef enum logic [2:0] {
    IDLE,
    LAUNCH,
    RUN,
    SCORE,
    RECORD
  } state_t;

  localparam int INDEX_WIDTH = $clog2(REPLICAS);

  state_t        state;
  logic          clear;
  logic          evaluate;
  logic [INDEX_WIDTH-1:0] index;
  logic          finished;
  logic          first_seen;
  logic          last_seen;
  logic [15:0]   pass_count;
  logic [7:0]    fill_count;

  assign busy = state != IDLE;
  assign replica_clear = {REPLICAS{clear}};

  // the pass markers come from far along the replica leg, so they are registered before use
  always_ff @(posedge clk) begin
    first_seen <= address_first;
    last_seen <= address_last;
    if (reset) begin
      finished <= 1'b0;
    end else begin
      finished <= |(update_last & replica_active);
    end
  end

  // pass length, both ends counted
  always_ff @(posedge clk) begin
    if (first_seen) begin
      pass_count <= 16'd1;
    end else begin
      pass_count <= pass_count + 16'd1;
    end
    if (last_seen) begin
      fill_count <= 8'd1;
    end else begin
      fill_count <= fill_count + 8'd1;
    end
  end

  // the run's last pass, 0 until one ends; the AHB side copies them after run falls, so a core
  // reset keeps them and a pass that runs on after a stop leaves them
  always_ff @(posedge clk) begin
    if (restart) begin
      pass_cycles <= 16'd0;
      fill_cycles <= 8'd0;
    end else if (state == RUN && finished && !stop) begin
      pass_cycles <= pass_count + 16'd1;
      fill_cycles <= fill_count;
    end
  end

  always_ff @(posedge clk) begin
    replica_load <= '0;
    pass_start <= 1'b0;
    ser_start <= 1'b0;
    log_write <= 1'b0;
    if (reset) begin
      state <= IDLE;
      replica_active <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            replica_load <= request_mask;
            replica_active <= request_mask;
            ser_mask <= request_mask;
            clear <= request_clear;
            evaluate <= request_evaluate;
            pass_bank <= request_bank;
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          pass_start <= 1'b1;
          state <= RUN;
        end
        RUN: begin
          if (finished) begin
            replica_active <= '0;
            if (evaluate) begin
              ser_start <= 1'b1;
              state <= SCORE;
            end else begin
              state <= IDLE;
            end
          end
        end
        SCORE: begin
          index <= '0;
          if (ser_done) begin
            state <= RECORD;
          end
        end
        RECORD: begin
          log_write <= ser_mask[index] && !stop;
          log_record <= {ser_tail_sum[index], ser_cost[index], candidate[index]};
          index <= index + 1'b1;
          if (index == INDEX_WIDTH'(REPLICAS - 1)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
