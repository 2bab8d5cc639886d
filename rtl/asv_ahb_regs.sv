module asv_ahb_regs #(
  parameter int REPLICAS = 4
) (
  input  logic            hclk,
  input  logic            hresetn,
  input  logic            hsel,
  input  logic [15:0]     haddr,
  input  logic [1:0]      htrans,
  input  logic            hwrite,
  input  logic [2:0]      hsize,
  input  logic [31:0]     hwdata,
  input  logic            hready,
  output logic [31:0]     hrdata,
  output logic            hreadyout,
  output logic            hresp,
  output logic            start_request,
  output logic            command_measure,
  output logic            abort_request,
  output logic            hclk_reset,
  output logic [12:0]     level_a,
  output logic [3:0]      bin_shift,
  output logic [7:0]      occupancy,
  output logic [3:0]      sweeps,
  output logic [6:0]      captures_less_one,
  output logic [15:0]     timeout,
  output logic [7:0][7:0] weights,
  output logic [5:0][5:0] axis_min,
  output logic [5:0][5:0] axis_max,
  output logic [5:0][5:0] axis_start,
  output logic [5:0][2:0] axis_step,
  output logic            log_read_request,
  output logic [8:0]      log_read_slot,
  output logic [1:0]      log_read_word,
  input  logic            core_run,
  input  logic            core_idle,
  input  logic            core_in_reset,
  input  logic            cap_in_reset,
  input  logic [3:0]      result_code,
  input  logic [35:0]     result_setting,
  input  logic [27:0]     result_cost,
  input  logic [31:0]     log_count,
  input  logic [15:0]     pass_cycles,
  input  logic [7:0]      fill_cycles,
  input  logic            log_read_ack,
  input  logic [31:0]     log_read_data
);

  // register index, haddr[6:2]
  localparam logic [4:0] ID = 5'd0;
  localparam logic [4:0] CTRL = 5'd1;
  localparam logic [4:0] STATUS = 5'd2;
  localparam logic [4:0] RESULT_SETTING = 5'd3;
  localparam logic [4:0] RESULT_PHASE_H1 = 5'd4;
  localparam logic [4:0] RESULT_COST = 5'd5;
  localparam logic [4:0] LOG_COUNT = 5'd6;
  localparam logic [4:0] PASS_CYCLES = 5'd7;
  localparam logic [4:0] LEVEL = 5'd8;
  localparam logic [4:0] OCCUPANCY = 5'd9;
  localparam logic [4:0] SWEEP = 5'd10;
  localparam logic [4:0] TIMEOUT = 5'd11;
  localparam logic [4:0] WEIGHT_LOW = 5'd12;
  localparam logic [4:0] WEIGHT_HIGH = 5'd13;
  localparam logic [4:0] LOG = 5'd15;
  localparam logic [4:0] AXIS = 5'd16;

  localparam logic [5:0][5:0] AXIS_MIN_RESET = {{5{6'h20}}, 6'd0};
  localparam logic [5:0][5:0] AXIS_MAX_RESET = {{5{6'h1f}}, 6'd63};
  localparam logic [5:0][5:0] AXIS_START_RESET = {{5{6'd0}}, 6'd32};
  localparam logic [5:0][2:0] AXIS_STEP_RESET = {{5{3'd3}}, 3'd4};

  logic              reset_synced;
  logic              reset;
  logic              run_synced;
  logic              idle_synced;
  logic              core_reset_synced;
  logic              cap_reset_synced;
  logic              ack_synced;
  logic              transfer;
  logic              in_log;
  logic              low_register;
  logic              axis_register;
  logic              config_register;
  logic              read_only;
  logic              refused;
  logic              ctrl_write;
  logic              log_read;
  logic [3:0]        lanes;
  logic [4:0]        data_index;
  logic [3:0]        data_lanes;
  logic [31:0]       write_mask;
  logic              write_pending;
  logic              ctrl_pending;
  logic              log_pending;
  logic              log_taken;
  logic [2:0]        command;
  logic              starting;
  logic [5:0]        axis_bad;
  logic              ctrl_refused;
  logic              start_accepted;
  logic              abort_accepted;
  logic              busy;
  logic              core_lost;
  logic              run_end;
  logic              run_kept;
  logic [3:0]        result;
  logic [35:0]       setting;
  logic [27:0]       cost;
  logic [31:0]       record_count;
  logic [15:0]       last_pass_cycles;
  logic [7:0]        last_fill_cycles;
  logic [31:0]       log_word;
  logic [31:0]       level_word;
  logic [31:0]       occupancy_word;
  logic [31:0]       sweep_word;
  logic [31:0]       timeout_word;
  logic [31:0]       weight_low_word;
  logic [31:0]       weight_high_word;
  logic [5:0][31:0]  axis_word;
  logic [31:0]       level_next;
  logic [31:0]       occupancy_next;
  logic [31:0]       sweep_next;
  logic [31:0]       timeout_next;
  logic [31:0]       weight_low_next;
  logic [31:0]       weight_high_next;
  logic [5:0][31:0]  axis_next;

  // reset enters through the synchronizer and leaves with the pin, so the first transfer after it is taken
  asv_reset_sync u_reset (
    .clk         (hclk),
    .reset_n_pin (hresetn),
    .reset       (reset_synced)
  );

  assign reset = reset_synced & ~hresetn;

  always_ff @(posedge hclk) begin
    hclk_reset <= reset;
  end

  // core and capture levels
  asv_sync #(
    .WIDTH (5)
  ) u_core_sync (
    .clk      (hclk),
    .async_in ({core_run, core_idle, core_in_reset, cap_in_reset, log_read_ack}),
    .sync_out ({run_synced, idle_synced, core_reset_synced, cap_reset_synced, ack_synced})
  );

  // address phase
  assign transfer = hsel & hready & htrans[1];
  assign in_log = haddr[15:13] == 3'b001;
  assign low_register = haddr[15:6] == 10'd0 && haddr[5:2] <= 4'd13;
  assign axis_register = haddr[15:5] == 11'd2 && haddr[4:2] <= 3'd5;
  assign config_register = (low_register && haddr[5:2] >= 4'd8) || axis_register;
  assign read_only = in_log || (low_register && haddr[5:2] < 4'd8 && haddr[5:2] != 4'd1);
  assign ctrl_write = hwrite && low_register && haddr[6:2] == CTRL;
  assign log_read = !hwrite && in_log;

  assign refused = hsize[2]
                 | (hsize[1] & hsize[0])
                 | (hsize[0] & haddr[0])
                 | (hsize[1] & (haddr[1] | haddr[0]))
                 | ~(low_register | axis_register | in_log)
                 | (hwrite & read_only)
                 | (hwrite & config_register & busy);

  always_comb begin
    case (hsize[1:0])
      2'd0: lanes = 4'b0001 << haddr[1:0];
      2'd1: lanes = haddr[1] ? 4'b1100 : 4'b0011;
      default: lanes = 4'b1111;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      data_index <= in_log ? LOG : haddr[6:2];
      data_lanes <= lanes;
      log_read_slot <= haddr[12:4];
      log_read_word <= haddr[3:2];
    end
  end

  // data phase and response
  assign log_taken = log_read_request & ack_synced;

  always_ff @(posedge hclk) begin
    if (reset) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      write_pending <= 1'b0;
      ctrl_pending <= 1'b0;
      log_pending <= 1'b0;
      log_read_request <= 1'b0;
    end else if (hresp && !hreadyout) begin
      hreadyout <= 1'b1;
    end else if (ctrl_pending) begin
      ctrl_pending <= 1'b0;
      hreadyout <= ~ctrl_refused;
      hresp <= ctrl_refused;
    end else if (log_pending) begin
      if (core_reset_synced) begin
        log_pending <= 1'b0;
        log_read_request <= 1'b0;
        hresp <= 1'b1;
      end else if (log_taken) begin
        log_pending <= 1'b0;
        log_read_request <= 1'b0;
        hreadyout <= 1'b1;
      end else if (!ack_synced) begin
        log_read_request <= 1'b1;
      end
    end else begin
      hreadyout <= ~transfer | (~refused & ~ctrl_write & ~log_read);
      hresp <= transfer & refused;
      write_pending <= transfer & ~refused & hwrite & ~ctrl_write;
      ctrl_pending <= transfer & ~refused & ctrl_write;
      log_pending <= transfer & ~refused & log_read;
    end
  end

  always_ff @(posedge hclk) begin
    if (log_taken)
      log_word <= log_read_data;
  end

  // command, decided on the data of a CTRL write in its wait state
  assign command = hwdata[2:0] & {3{data_lanes[0]}};
  assign starting = command[0] | command[1];

  for (genvar a = 0; a < 6; a++) begin : g_axis_check
    // taps are two's complement, so their sign bit is flipped to compare them unsigned
    localparam logic [5:0] FLIP = (a == 0) ? 6'h00 : 6'h20;

    logic [5:0] min_key;
    logic [5:0] max_key;
    logic [5:0] start_key;

    assign min_key = axis_min[a] ^ FLIP;
    assign max_key = axis_max[a] ^ FLIP;
    assign start_key = axis_start[a] ^ FLIP;
    assign axis_bad[a] = (min_key > max_key) | (start_key < min_key) | (start_key > max_key);
  end

  assign ctrl_refused = starting & (busy | ~idle_synced | run_synced | core_reset_synced | (command[0] & command[1]) | (|axis_bad));
  assign start_accepted = ctrl_pending & starting & ~ctrl_refused;
  assign abort_accepted = ctrl_pending & ~starting & command[2] & busy;

  // start handshake and result
  assign core_lost = busy & core_reset_synced;
  assign run_end = busy & ~start_request & ~run_synced & ~core_reset_synced;
  // the core reset ended the run if its code is still 0 when run has fallen
  assign run_kept = run_end & (result_code != 4'd0);

  always_ff @(posedge hclk) begin
    if (reset) begin
      busy <= 1'b0;
      start_request <= 1'b0;
      abort_request <= 1'b0;
      result <= 4'd0;
    end else if (core_lost) begin
      busy <= 1'b0;
      start_request <= 1'b0;
      abort_request <= 1'b0;
      result <= 4'd6;
    end else if (start_accepted) begin
      busy <= 1'b1;
      start_request <= 1'b1;
    end else if (run_end) begin
      busy <= 1'b0;
      abort_request <= 1'b0;
      result <= run_kept ? result_code : 4'd6;
    end else begin
      if (run_synced)
        start_request <= 1'b0;
      if (abort_accepted)
        abort_request <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (start_accepted)
      command_measure <= command[1];
  end

  // The core writes these before run falls and holds them until the next start, through a core
  // reset too, so they are taken without synchronizers. The pass figures are 0 in a run that ended
  // before its first pass, which leaves the last pass's.
  always_ff @(posedge hclk) begin
    if (reset) begin
      setting <= 36'd0;
      cost <= 28'd0;
      record_count <= 32'd0;
    end else if (run_kept) begin
      setting <= result_setting;
      cost <= result_cost;
      record_count <= log_count;
    end
  end

  always_ff @(posedge hclk) begin
    if (reset) begin
      last_pass_cycles <= 16'd0;
      last_fill_cycles <= 8'd0;
    end else if (run_kept && pass_cycles != 16'd0) begin
      last_pass_cycles <= pass_cycles;
      last_fill_cycles <= fill_cycles;
    end
  end

  // configuration
  assign write_mask = {{8{data_lanes[3]}}, {8{data_lanes[2]}}, {8{data_lanes[1]}}, {8{data_lanes[0]}}};

  function automatic logic [31:0] merged(input logic [31:0] old, input logic [31:0] data, input logic [31:0] mask);
    merged = (old & ~mask) | (data & mask);
  endfunction

  assign level_word = {12'd0, bin_shift, 3'd0, level_a};
  assign occupancy_word = {24'd0, occupancy};
  assign sweep_word = {17'd0, captures_less_one, 4'd0, sweeps};
  assign timeout_word = {16'd0, timeout};
  assign weight_low_word = weights[3:0];
  assign weight_high_word = weights[7:4];

  assign level_next = merged(level_word, hwdata, write_mask);
  assign occupancy_next = merged(occupancy_word, hwdata, write_mask);
  assign sweep_next = merged(sweep_word, hwdata, write_mask);
  assign timeout_next = merged(timeout_word, hwdata, write_mask);
  assign weight_low_next = merged(weight_low_word, hwdata, write_mask);
  assign weight_high_next = merged(weight_high_word, hwdata, write_mask);

  always_ff @(posedge hclk) begin
    if (reset) begin
      level_a <= 13'd512;
      bin_shift <= 4'd6;
    end else if (write_pending && data_index == LEVEL) begin
      level_a <= level_next[12:0];
      bin_shift <= level_next[19:16];
    end
  end

  always_ff @(posedge hclk) begin
    if (reset)
      occupancy <= 8'd32;
    else if (write_pending && data_index == OCCUPANCY)
      occupancy <= occupancy_next[7:0];
  end

  always_ff @(posedge hclk) begin
    if (reset) begin
      sweeps <= 4'd2;
      captures_less_one <= 7'd0;
    end else if (write_pending && data_index == SWEEP) begin
      sweeps <= sweep_next[3:0];
      captures_less_one <= sweep_next[14:8];
    end
  end

  always_ff @(posedge hclk) begin
    if (reset)
      timeout <= 16'h1000;
    else if (write_pending && data_index == TIMEOUT)
      timeout <= timeout_next[15:0];
  end

  always_ff @(posedge hclk) begin
    if (reset)
      weights[3:0] <= {4{8'd1}};
    else if (write_pending && data_index == WEIGHT_LOW)
      weights[3:0] <= weight_low_next;
  end

  always_ff @(posedge hclk) begin
    if (reset)
      weights[7:4] <= {4{8'd1}};
    else if (write_pending && data_index == WEIGHT_HIGH)
      weights[7:4] <= weight_high_next;
  end

  for (genvar a = 0; a < 6; a++) begin : g_axis
    assign axis_word[a] = {5'd0, axis_step[a], 2'd0, axis_start[a], 2'd0, axis_max[a], 2'd0, axis_min[a]};
    assign axis_next[a] = merged(axis_word[a], hwdata, write_mask);

    always_ff @(posedge hclk) begin
      if (reset) begin
        axis_min[a] <= AXIS_MIN_RESET[a];
        axis_max[a] <= AXIS_MAX_RESET[a];
        axis_start[a] <= AXIS_START_RESET[a];
        axis_step[a] <= AXIS_STEP_RESET[a];
      end else if (write_pending && data_index == AXIS + 5'(a)) begin
        axis_min[a] <= axis_next[a][5:0];
        axis_max[a] <= axis_next[a][13:8];
        axis_start[a] <= axis_next[a][21:16];
        axis_step[a] <= axis_next[a][26:24];
      end
    end
  end

  // read data
  always_comb begin
    case (data_index)
      ID: hrdata = {16'h4153, 8'h56, 4'h1, 4'(REPLICAS)};
      STATUS: hrdata = {24'd0, result, cap_reset_synced, core_reset_synced, idle_synced, busy};
      RESULT_SETTING: hrdata = setting[31:0];
      RESULT_PHASE_H1: hrdata = {28'd0, setting[35:32]};
      RESULT_COST: hrdata = {4'd0, cost};
      LOG_COUNT: hrdata = record_count;
      PASS_CYCLES: hrdata = {8'd0, last_fill_cycles, last_pass_cycles};
      LEVEL: hrdata = level_word;
      OCCUPANCY: hrdata = occupancy_word;
      SWEEP: hrdata = sweep_word;
      TIMEOUT: hrdata = timeout_word;
      WEIGHT_LOW: hrdata = weight_low_word;
      WEIGHT_HIGH: hrdata = weight_high_word;
      LOG: hrdata = log_word;
      AXIS: hrdata = axis_word[0];
      AXIS + 5'd1: hrdata = axis_word[1];
      AXIS + 5'd2: hrdata = axis_word[2];
      AXIS + 5'd3: hrdata = axis_word[3];
      AXIS + 5'd4: hrdata = axis_word[4];
      AXIS + 5'd5: hrdata = axis_word[5];
      default: hrdata = 32'd0;
    endcase
  end

endmodule
