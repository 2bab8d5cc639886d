module asv_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import asv_phy_pkg::*;

  localparam logic [15:0] ID = 16'h000;
  localparam logic [15:0] CTRL = 16'h004;
  localparam logic [15:0] STATUS = 16'h008;
  localparam logic [15:0] RESULT_SETTING = 16'h00c;
  localparam logic [15:0] RESULT_PHASE_H1 = 16'h010;
  localparam logic [15:0] RESULT_COST = 16'h014;
  localparam logic [15:0] LOG_COUNT = 16'h018;
  localparam logic [15:0] PASS_CYCLES = 16'h01c;
  localparam logic [15:0] LEVEL = 16'h020;
  localparam logic [15:0] OCCUPANCY = 16'h024;
  localparam logic [15:0] SWEEP = 16'h028;
  localparam logic [15:0] TIMEOUT = 16'h02c;
  localparam logic [15:0] WEIGHT_LOW = 16'h030;
  localparam logic [15:0] WEIGHT_HIGH = 16'h034;
  localparam logic [15:0] AXIS = 16'h040;
  localparam logic [15:0] LOG = 16'h2000;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABANDONED = 2;

  localparam int START = 1;
  localparam int MEASURE = 2;
  localparam int ABORT = 4;

  localparam int PHY_CLEAN = 0;
  localparam int PHY_NOISY = 1;
  localparam int PHY_REFUSE = 2;

  localparam int KIND_MEASURE = 1;
  localparam int HEADER = 32;
  localparam int MIN_RESET_NS = 40;
  localparam int PASS_LENGTH = 1037;
  localparam int FRAME_MARGIN = 16;

  // inputs change this long after the clock edge, so that no process races the design's flip-flops
  localparam real DRIVE_NS = 0.1;
  localparam real NEAR_EDGE_NS = 0.02;

  // clocks
  logic core_clk = 1'b0;
  logic cap_clk = 1'b0;
  logic hclk = 1'b0;
  real core_half_ns = 0.0;
  real cap_half_ns = 0.5714;
  real hclk_half_ns = 1.25;
  bit cap_clock_run = 1'b1;

  // periods as the simulator applies them, whole picoseconds
  longint core_period_ps = 0;
  longint cap_period_ps = 0;
  longint hclk_period_ps = 0;
  real core_period = 0.0;
  real cap_period = 0.0;
  real hclk_period = 0.0;
  realtime core_edge_time = 0.0;
  realtime cap_edge_time = 0.0;

  // ports
  logic core_rst_n = 1'b0;
  logic cap_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [511:0] cap_data = '0;
  logic [5:0] cap_phase = '0;
  logic cap_valid = 1'b0;
  logic [63:0] coef_data;
  logic coef_valid;
  logic coef_ready = 1'b0;
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = '0;
  logic [31:0] hwdata = '0;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  asv_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cap_clk(cap_clk),
    .cap_rst_n(cap_rst_n),
    .cap_data(cap_data),
    .cap_phase(cap_phase),
    .cap_valid(cap_valid),
    .coef_data(coef_data),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "workload";
  int errors = 0;
  int replicas = 4;
  longint core_cycle = 0;
  logic [31:0] random_state = 32'h2545f491;

  function automatic int next_random(input int range);
    random_state = xorshift32_next(random_state);
    return int'(random_state[30:0] % range);
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) $display("MISMATCH %0.1f ns: %s", $realtime, message);
  endtask

  task automatic expect_equal(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    if (seen !== wanted) fail($sformatf("%s is %h, expected %h", what, seen, wanted));
  endtask

  function automatic longint picoseconds(input realtime value);
    return longint'($floor(value * 1000.0 + 0.5));
  endfunction

  // clock generators
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("no +period_ns for core_clk");
      $display("BENCH FAIL");
      $finish;
    end
    core_half_ns = period_ns / 2.0;
    forever begin
      #(core_half_ns) core_clk = ~core_clk;
      if (core_clk) core_edge_time = $realtime;
    end
  end

  // cap_clk pauses low, as the PHY's clock mux does while it switches lanes
  initial forever begin
    #(cap_half_ns);
    if (cap_clock_run || cap_clk) cap_clk = ~cap_clk;
    if (cap_clk) cap_edge_time = $realtime;
  end

  initial forever #(hclk_half_ns) hclk = ~hclk;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // periods from the first two rising edges, which the reset covers
  initial begin
    realtime core_first;
    realtime cap_first;
    realtime hclk_first;
    fork
      begin
        @(posedge core_clk) core_first = $realtime;
        @(posedge core_clk) core_period_ps = picoseconds($realtime - core_first);
      end
      begin
        @(posedge cap_clk) cap_first = $realtime;
        @(posedge cap_clk) cap_period_ps = picoseconds($realtime - cap_first);
      end
      begin
        @(posedge hclk) hclk_first = $realtime;
        @(posedge hclk) hclk_period_ps = picoseconds($realtime - hclk_first);
      end
    join
    core_period = core_period_ps / 1000.0;
    cap_period = cap_period_ps / 1000.0;
    hclk_period = hclk_period_ps / 1000.0;
  end

  function automatic longint floor_divide(input longint value, input longint divisor);
    return value >= 0 ? value / divisor : -((divisor - 1 - value) / divisor);
  endfunction

  // time of edge number count of a clock, edge 1 being the first one strictly after the reference time
  function automatic longint edge_after(input longint reference_ps, input longint grid_ps, input longint period_ps,
                                        input longint count);
    return grid_ps + (floor_divide(reference_ps - grid_ps, period_ps) + count) * period_ps;
  endfunction

  // DRIVE_NS after core_clk edge number count, where edge 0 is the last one at or before the reference time
  function automatic realtime core_drive_time(input realtime reference, input longint count);
    return edge_after(picoseconds(reference), picoseconds(core_edge_time), core_period_ps, count) / 1000.0
           + DRIVE_NS;
  endfunction

  function automatic realtime cap_drive_time(input realtime reference, input longint count);
    return edge_after(picoseconds(reference), picoseconds(cap_edge_time), cap_period_ps, count) / 1000.0
           + DRIVE_NS;
  endfunction

  // core_clk edges in the interval from one time to a later one, the later one included
  function automatic longint core_edges_between(input realtime from, input realtime to);
    longint grid;
    grid = picoseconds(core_edge_time);
    return floor_divide(picoseconds(to) - grid, core_period_ps) - floor_divide(picoseconds(from) - grid, core_period_ps);
  endfunction

  task automatic wait_until(input realtime when, input string what);
    if (when < $realtime) fail($sformatf("%s placed %0.3f ns in the past", what, $realtime - when));
    else #(when - $realtime);
  endtask

  // expected results of one case
  logic [31:0] case_words [0:16383];
  string case_name = "";
  int case_config = HEADER;
  int case_coef = HEADER;
  int case_records = HEADER;
  int case_trace = HEADER;
  int case_pairs = HEADER;

  function automatic int header(input int index);
    return int'(case_words[index]);
  endfunction

  task automatic do_load_case(input string name);
    string path;
    for (int i = 0; i < 16384; i++) case_words[i] = '0;
    path = $sformatf("tests/cases/%s_r%0d.hex", name, replicas);
    $readmemh(path, case_words);
    if (case_words[0] !== 32'h41535643 || header(3) != replicas) begin
      fail($sformatf("case file %s is missing or wrong", path));
      $display("BENCH FAIL");
      $finish;
    end
    case_name = name;
    case_config = HEADER;
    case_coef = case_config + 2 * header(10);
    case_records = case_coef + 2 * header(11);
    case_trace = case_records + 4 * header(12);
    case_pairs = case_trace + 4 * header(13);
  endtask

  function automatic logic [31:0] case_register(input logic [15:0] address);
    for (int i = 0; i < header(10); i++)
      if (case_words[case_config + 2 * i][15:0] == address) return case_words[case_config + 2 * i + 1];
    return 32'hdead0000;
  endfunction

  function automatic logic [63:0] case_coef_word(input int index);
    return {case_words[case_coef + 2 * index + 1], case_words[case_coef + 2 * index]};
  endfunction

  function automatic logic [127:0] case_record(input int index);
    int base;
    base = case_records + 4 * index;
    return {case_words[base + 3], case_words[base + 2], case_words[base + 1], case_words[base]};
  endfunction

  // the log of the case before, for reads that race a search
  logic [127:0] older_log [0:511];
  bit older_valid [0:511];

  task automatic keep_log_as_older();
    for (int slot = 0; slot < 512; slot++) older_valid[slot] = 1'b0;
    for (int k = 0; k < header(12); k++) begin
      older_log[k % 512] = case_record(k);
      older_valid[k % 512] = 1'b1;
    end
  endtask

  // PHY: frames of 128 beats and one gap, all frames the same until the next request
  int phy_seed = 0;
  int phy_mode = PHY_CLEAN;
  int phy_beat = 0;
  logic [5:0] phy_tag = '0;
  int disturbances = 0;
  int phase_requests = 0;

  // the frame that a capture takes, the first to start after its phase request, and when the core sees its done
  bit frame_wanted = 1'b0;
  bit frame_open = 1'b0;
  event last_beat_driven;
  longint done_cycle = 0;
  bit done_known = 1'b0;
  int frame_request = 0;

  always @(posedge cap_clk) begin
    if (phy_beat == ROWS) begin
      cap_valid <= 1'b0;
      phy_beat = 0;
    end else if (phy_mode == PHY_NOISY && next_random(200) == 0) begin
      // an inserted beat that must restart the capture: a gap or a foreign tag
      disturbances = disturbances + 1;
      cap_valid <= next_random(2) == 0;
      cap_phase <= phy_tag + 6'd1 + 6'(next_random(60));
      cap_data <= {16{random_state}};
    end else begin
      cap_valid <= 1'b1;
      cap_phase <= phy_mode == PHY_REFUSE ? phy_tag ^ 6'h01 : phy_tag;
      cap_data <= frame[phy_beat];
      if (phy_beat == 0 && frame_wanted) begin
        frame_wanted = 1'b0;
        frame_open = 1'b1;
      end
      if (phy_beat == ROWS - 1 && frame_open) begin
        frame_open = 1'b0;
        frame_request = phase_requests;
        -> last_beat_driven;
      end
      phy_beat = phy_beat + 1;
    end
  end

  // done rises with the write of row 127, two cap_clk edges after its beat is driven (input register, then the
  // write), and reaches the core through a two-flop synchronizer
  initial forever begin
    realtime raised;
    int edges;
    @(last_beat_driven);
    repeat (2) @(posedge cap_clk);
    raised = $realtime;
    edges = 0;
    while (edges < 2) begin
      @(posedge core_clk);
      if ($realtime > raised) edges = edges + 1;
    end
    if (frame_request == phase_requests) begin
      done_cycle = core_cycle;
      done_known = 1'b1;
    end
  end

  // DSP: takes settings words and forwards phase requests to the PHY
  int ready_percent = 100;
  bit ready_hold = 1'b0;
  bit setting_hold = 1'b0;
  bit words_checked = 1'b1;
  int words_taken = 0;
  int request_beat = 0;
  realtime request_time = 0.0;
  realtime request_cap_edge = 0.0;
  longint request_cycle = 0;
  bit mid_frame = 1'b0;
  int allowed_phase = -1;
  logic [63:0] word_log [0:255];
  longint last_phase_cycle = 0;
  longint setting_valid_cycle = 0;
  bit setting_seen = 1'b0;
  bit previous_waiting = 1'b0;
  logic [63:0] previous_word = '0;
  bit core_reset_window = 1'b1;
  // outputs are judged only once the first reset has acted, since the start state is arbitrary
  bit powered_up = 1'b0;

  task automatic take_word(input logic [63:0] word);
    if (words_taken < 256) word_log[words_taken] = word;
    if (words_checked) begin
      if (words_taken >= header(11))
        fail($sformatf("%s: settings word %0d (%h) beyond the %0d expected", case_name, words_taken, word,
                       header(11)));
      else
        expect_equal($sformatf("%s: settings word %0d", case_name, words_taken), word,
                     case_coef_word(words_taken));
    end
    if (allowed_phase >= 0 && !(word[63:62] == 2'b10 && word[5:0] == 6'(allowed_phase)))
      fail($sformatf("settings word %h after a start cut by hresetn", word));
    if (word[63:62] == 2'b10) begin
      build_capture(phy_seed, int'(word[5:0]), phase_requests);
      phy_tag = word[5:0];
      request_beat = phy_beat;
      request_time = $realtime;
      request_cap_edge = cap_edge_time;
      request_cycle = core_cycle;
      frame_wanted = 1'b1;
      frame_open = 1'b0;
      done_known = 1'b0;
      phase_requests = phase_requests + 1;
      last_phase_cycle = core_cycle;
    end
    words_taken = words_taken + 1;
  endtask

  always @(posedge core_clk) begin
    if (!core_reset_window) begin
      if (previous_waiting && (coef_valid !== 1'b1 || coef_data !== previous_word))
        fail($sformatf("coef_valid or coef_data changed before coef_ready (%h to %h)", previous_word, coef_data));
      if (coef_valid === 1'b1) begin
        if (coef_data[63:62] == 2'b01 && coef_data[61:36] != 0 || coef_data[63:62] == 2'b10 && coef_data[61:6] != 0
            || coef_data[63:62] == 2'b00 || coef_data[63:62] == 2'b11 || $isunknown(coef_data))
          fail($sformatf("malformed settings word %h", coef_data));
        if (coef_data[63:62] == 2'b01 && !setting_seen) begin
          setting_seen = 1'b1;
          setting_valid_cycle = core_cycle;
        end
      end
      if ($isunknown(coef_valid)) fail("coef_valid is unknown");
      previous_waiting = coef_valid === 1'b1 && coef_ready !== 1'b1;
      previous_word = coef_data;
    end else begin
      previous_waiting = 1'b0;
    end
    if (powered_up && coef_valid === 1'b1 && coef_ready === 1'b1) take_word(coef_data);
    coef_ready <= !ready_hold && next_random(100) < ready_percent && !holding_request() && !holding_setting();
  end

  // With mid_frame set, the DSP takes a phase request only while the PHY is well inside a frame, so that the arm
  // reaches the writer long before the next frame starts and the capture takes that frame. Ready is also low
  // near a frame boundary while no word waits, because a word is taken in the cycle after it appears.
  function automatic bit holding_request();
    return mid_frame && (coef_valid !== 1'b1 || coef_data[63:62] == 2'b10)
           && (phy_beat < FRAME_MARGIN || phy_beat > ROWS - FRAME_MARGIN);
  endfunction

  // With setting_hold set, ready is high only while a phase request waits, so that a setting word waits from the
  // cycle in which it appears.
  function automatic bit holding_setting();
    return setting_hold && !(coef_valid === 1'b1 && coef_data[63:62] == 2'b10);
  endfunction

  // AHB-Lite master, with a second slave on the bus for hready
  bit other_owns = 1'b0;
  bit other_ready = 1'b1;
  assign hready = other_owns ? other_ready : hreadyout;

  localparam int TRANS_IDLE = 0;
  localparam int TRANS_BUSY = 1;
  localparam int TRANS_OURS = 2;
  localparam int TRANS_OTHER = 3;

  int sequence_count = 0;
  int sequence_kind [0:7];
  bit sequence_write [0:7];
  logic [15:0] sequence_address [0:7];
  logic [2:0] sequence_size [0:7];
  logic [31:0] sequence_wdata [0:7];
  logic [31:0] sequence_rdata [0:7];
  int sequence_response [0:7];
  int sequence_waits [0:7];
  realtime sequence_start_time [0:7];
  realtime sequence_end_time [0:7];
  event address_phase_taken;
  int other_waits = 3;

  task automatic add_transfer(input int kind, input bit write, input logic [15:0] address, input logic [2:0] size,
                              input logic [31:0] data);
    sequence_kind[sequence_count] = kind;
    sequence_write[sequence_count] = write;
    sequence_address[sequence_count] = address;
    sequence_size[sequence_count] = size;
    sequence_wdata[sequence_count] = data;
    sequence_response[sequence_count] = ABANDONED;
    sequence_waits[sequence_count] = 0;
    sequence_count = sequence_count + 1;
  endtask

  task automatic drive_address(input int index);
    hsel = sequence_kind[index] != TRANS_OTHER;
    haddr = sequence_kind[index] == TRANS_OTHER ? 16'h8000 : sequence_address[index];
    htrans = sequence_kind[index] == TRANS_IDLE ? 2'b00 : sequence_kind[index] == TRANS_BUSY ? 2'b01 : 2'b10;
    hwrite = sequence_write[index];
    hsize = sequence_size[index];
  endtask

  task automatic drive_idle();
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
  endtask

  bit access_request = 1'b0;
  bit access_write = 1'b0;
  logic [15:0] access_address = '0;
  logic [2:0] access_size = '0;
  logic [31:0] access_wdata = '0;
  logic [31:0] access_rdata = '0;
  int access_response = OKAY;
  int expected_waits = 0;

  // one process runs the listed transfers back to back and empties the list
  bit sequence_request = 1'b0;

  task automatic run_sequence();
    sequence_request = 1'b1;
    wait (sequence_request == 1'b0);
  endtask

  initial forever begin
    int next;
    int pending;
    int data;
    int waits;
    bit error_cycle;
    bit ready_seen;
    bit response_seen;
    logic [31:0] rdata_seen;
    realtime edge_time;
    @(posedge hclk);
    #(DRIVE_NS);
    if (access_request) begin
      add_transfer(TRANS_OURS, access_write, access_address, access_size, access_wdata);
      sequence_request = 1'b1;
    end
    if (sequence_request) begin
      next = 1;
      pending = 0;
      data = -1;
      waits = 0;
      error_cycle = 1'b0;
      if (hresetn && hreadyout !== 1'b1) fail("hreadyout low with no transfer in its data phase");
      drive_address(0);
      forever begin
        @(posedge hclk);
        edge_time = $realtime;
        ready_seen = hready === 1'b1;
        response_seen = hresp === 1'b1;
        rdata_seen = hrdata;
        if ($isunknown(hready)) fail("hreadyout is unknown");
        if ($isunknown(hresp)) fail("hresp is unknown");
        #(DRIVE_NS);
        if (!hresetn) begin
          drive_idle();
          other_owns = 1'b0;
          break;
        end
        if (ready_seen) begin
          if (pending >= 0) begin
            sequence_start_time[pending] = edge_time;
            -> address_phase_taken;
          end
          if (data >= 0) begin
            sequence_end_time[data] = edge_time;
            sequence_waits[data] = waits;
            sequence_rdata[data] = rdata_seen;
            if (sequence_kind[data] == TRANS_OTHER) begin
              sequence_response[data] = OKAY;
            end else begin
              sequence_response[data] = response_seen ? ERROR : OKAY;
              if (response_seen && !error_cycle) fail("ERROR response without its first cycle");
              if (!response_seen && error_cycle) fail("first ERROR cycle followed by OKAY");
              if (sequence_kind[data] != TRANS_OURS && (waits != 0 || response_seen))
                fail("IDLE or BUSY transfer not answered by a zero-wait OKAY");
              if (!sequence_write[data] && sequence_kind[data] == TRANS_OURS && !response_seen && $isunknown(rdata_seen))
                fail($sformatf("hrdata unknown on a read of %h", sequence_address[data]));
            end
          end
          data = pending;
          waits = 0;
          error_cycle = 1'b0;
          other_owns = data >= 0 && sequence_kind[data] == TRANS_OTHER;
          other_ready = !(data >= 0 && sequence_kind[data] == TRANS_OTHER && other_waits > 0);
          if (data >= 0) hwdata = sequence_write[data] ? sequence_wdata[data] : 32'h0bad0bad;
          if (next < sequence_count) begin
            drive_address(next);
            pending = next;
            next = next + 1;
          end else begin
            drive_idle();
            pending = -1;
          end
          if (data < 0) break;
        end else begin
          waits = waits + 1;
          if (data >= 0 && sequence_kind[data] == TRANS_OTHER) begin
            other_ready = waits >= other_waits;
          end else begin
            if (error_cycle) fail("ERROR response longer than two cycles");
            error_cycle = response_seen;
            if (waits > 4000) begin
              fail($sformatf("transfer to %h does not end", data >= 0 ? sequence_address[data] : 16'h0));
              $display("BENCH FAIL");
              $finish;
            end
          end
        end
      end
      other_owns = 1'b0;
      sequence_count = 0;
      sequence_request = 1'b0;
    end
    if (access_request) begin
      access_rdata = sequence_rdata[0];
      access_response = sequence_response[0];
      // a CTRL write waits one cycle for its data, and an ERROR adds its first cycle
      expected_waits = (access_write && access_address[15:2] == CTRL[15:2] ? 1 : 0) + (access_response == ERROR ? 1 : 0);
      if (access_response != ABANDONED && access_address < LOG && sequence_waits[0] != expected_waits)
        fail($sformatf("%s of %h answered after %0d wait cycles, expected %0d", access_write ? "write" : "read",
                       access_address, sequence_waits[0], expected_waits));
      access_request = 1'b0;
    end
  end

  function automatic string response_name(input int response);
    if (response == OKAY) return "OKAY";
    if (response == ERROR) return "ERROR";
    return "abandoned";
  endfunction

  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata, output int response);
    access_write = write;
    access_address = address;
    access_size = size;
    access_wdata = wdata;
    access_request = 1'b1;
    wait (access_request == 1'b0);
    rdata = access_rdata;
    response = access_response;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    int response;
    ahb_access(1'b1, address, 3'd2, data, rdata, response);
    if (response != OKAY) fail($sformatf("write of %h to %h refused", data, address));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    int response;
    ahb_access(1'b0, address, 3'd2, 32'h0, data, response);
    if (response != OKAY) fail($sformatf("read of %h refused", address));
  endtask

  task automatic do_expect_error(input bit write, input logic [15:0] address, input logic [2:0] size,
                                 input logic [31:0] data, input string why);
    logic [31:0] rdata;
    int response;
    ahb_access(write, address, size, data, rdata, response);
    if (response != ERROR) fail($sformatf("%s: no ERROR response", why));
  endtask

  task automatic do_expect_register(input logic [15:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    read_register(address, data);
    expect_equal(what, data, wanted);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(STATUS, status);
  endtask

  // resets
  task automatic release_hresetn();
    @(posedge hclk);
    #(DRIVE_NS);
    hresetn = 1'b1;
  endtask

  // all three resets from time 0, whatever state the simulator starts in
  task automatic power_up();
    logic [31:0] id;
    core_reset_window = 1'b1;
    #(MIN_RESET_NS);
    core_rst_n = 1'b1;
    cap_rst_n = 1'b1;
    release_hresetn();
    wait_core_ready();
    powered_up = 1'b1;
    read_register(ID, id);
    if (id[31:4] != 28'h4153561 || id[3:0] < 2 || id[3:0] > 5) fail($sformatf("ID %h", id));
    else replicas = int'(id[3:0]);
  endtask

  // a pass that was running ends first, and the idle level then crosses to hclk
  task automatic do_wait_core_ready();
    logic [31:0] status;
    realtime limit;
    limit = $realtime + 2 * PASS_LENGTH * core_period + 40 * hclk_period;
    do read_status(status);
    while ((status[1] !== 1'b1 || status[2] !== 1'b0 || status[3] !== 1'b0) && $realtime < limit);
    if (status[1] !== 1'b1 || status[2] !== 1'b0 || status[3] !== 1'b0)
      fail($sformatf("core not idle after reset, STATUS %h", status));
    repeat (4) @(posedge core_clk);
    core_reset_window = 1'b0;
  endtask

  task automatic pulse_core_reset(input real length_ns);
    core_reset_window = 1'b1;
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_cap_reset(input real length_ns);
    cap_rst_n = 1'b0;
    #(length_ns);
    cap_rst_n = 1'b1;
  endtask

  // commands
  task automatic do_configure_case();
    for (int i = 0; i < header(10); i++)
      write_register(case_words[case_config + 2 * i][15:0], case_words[case_config + 2 * i + 1]);
  endtask

  // as software does, a command waits for STATUS.CORE_IDLE
  task automatic issue_command(input int command);
    wait_core_ready();
    write_register(CTRL, command);
  endtask

  task automatic arm_bench(input bit check_words);
    words_taken = 0;
    phase_requests = 0;
    phy_seed = header(2);
    words_checked = check_words;
    setting_seen = 1'b0;
  endtask

  task automatic do_start_case(input string name);
    do_load_case(name);
    do_configure_case();
    arm_bench(1'b1);
    do_wait_core_ready();
    write_register(CTRL, header(1) == KIND_MEASURE ? MEASURE : START);
  endtask

  // a hang guard, in thousands of core cycles
  task automatic do_wait_not_busy(input int limit_kcycles, output logic [31:0] status);
    realtime limit;
    limit = $realtime + limit_kcycles * 1000.0 * core_period;
    do begin
      repeat (poll_interval) @(posedge hclk);
      read_status(status);
    end while (status[0] === 1'b1 && $realtime < limit);
    if (status[0] !== 1'b0) begin
      fail($sformatf("%s: still busy after %0d thousand core cycles", case_name, limit_kcycles));
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  int poll_interval = 40;

  task automatic do_read_record(input int slot, output logic [127:0] record, output int response);
    logic [31:0] word;
    response = OKAY;
    for (int w = 0; w < 4; w++) begin
      int one;
      ahb_access(1'b0, LOG + 16'(16 * slot + 4 * w), 3'd2, 32'h0, word, one);
      record[32 * w +: 32] = word;
      if (one != OKAY) response = one;
    end
  endtask

  task automatic do_check_log(input int count);
    logic [127:0] record;
    int response;
    int first;
    first = count > 512 ? count - 512 : 0;
    for (int k = first; k < count; k++) begin
      do_read_record(k % 512, record, response);
      if (response != OKAY) fail($sformatf("%s: log slot %0d refused", case_name, k % 512));
      else expect_equal($sformatf("%s: record %0d bits 63:0", case_name, k), record[63:0], case_record(k) [63:0]);
      if (response == OKAY)
        expect_equal($sformatf("%s: record %0d bits 127:64", case_name, k), record[127:64], case_record(k) [127:64]);
    end
  endtask

  task automatic do_check_pairs();
    logic [127:0] first;
    logic [127:0] second;
    int response;
    for (int i = 0; i < header(14); i++) begin
      int a;
      int b;
      a = int'(case_words[case_pairs + 2 * i]);
      b = int'(case_words[case_pairs + 2 * i + 1]);
      // the log keeps the latest 512 records
      if (a + 512 < header(12) || b + 512 < header(12)) continue;
      do_read_record(a % 512, first, response);
      do_read_record(b % 512, second, response);
      if (first !== second)
        fail($sformatf("%s: one candidate in two replicas gives records %h and %h", case_name, first, second));
    end
  endtask

  // result of a case that ran to its end
  task automatic do_check_result(input logic [31:0] status);
    expect_equal($sformatf("%s: STATUS.RESULT", case_name), status[7:4], header(4));
    do_expect_register(RESULT_SETTING, case_words[5], {case_name, ": RESULT_SETTING"});
    do_expect_register(RESULT_PHASE_H1, {28'd0, case_words[6][3:0]}, {case_name, ": RESULT_PHASE_H1"});
    do_expect_register(RESULT_COST, case_words[7], {case_name, ": RESULT_COST"});
    do_expect_register(LOG_COUNT, case_words[8], {case_name, ": LOG_COUNT"});
    if (words_checked && words_taken != header(11))
      fail($sformatf("%s: %0d settings words taken, expected %0d", case_name, words_taken, header(11)));
    do_check_log(header(8));
    do_check_pairs();
  endtask

  task automatic do_run_case(input string name, input int limit_kcycles);
    logic [31:0] status;
    do_start_case(name);
    do_wait_not_busy(limit_kcycles, status);
    wait_words_drained();
    do_check_result(status);
  endtask

  // cap_clk edges from the last one before the phase request to the last beat of the first frame after it
  function automatic int capture_last_beat();
    return (request_beat == 0 ? 1 : ROWS - request_beat + 2) + ROWS - 1;
  endfunction

  // core_clk edges from the phase request to the one at which the core sees done for that frame
  function automatic int done_after_request();
    longint raised_ps;
    raised_ps = picoseconds(request_cap_edge) + (capture_last_beat() + 2) * cap_period_ps;
    return int'(floor_divide(raised_ps - picoseconds(request_time), core_period_ps)) + 2;
  endfunction

  // reset positions: each cycle around the arm and around done, and two between
  function automatic int sweep_position(input int index, input int done_cycles);
    if (index < 12) return index;
    if (index < 14) return done_cycles * (index - 11) / 3;
    return done_cycles - 6 + (index - 14);
  endfunction

  task automatic wait_requests(input int count);
    while (phase_requests < count) @(posedge core_clk);
  endtask

  task automatic wait_words(input int count);
    while (words_taken < count) @(posedge core_clk);
  endtask

  task automatic wait_setting();
    while (!setting_seen) @(posedge core_clk);
  endtask

  task automatic wait_words_drained();
    int cycles;
    cycles = 0;
    while (coef_valid === 1'b1 && cycles < 100000) begin
      @(posedge core_clk);
      cycles = cycles + 1;
    end
  endtask

  // result of a search cut short: the best setting it had, and the log so far
  task automatic do_check_cut_short(input logic [31:0] status, input int code);
    logic [31:0] setting_low;
    logic [31:0] setting_high;
    logic [31:0] cost;
    logic [31:0] count;
    bit matched;
    int last_before;
    expect_equal($sformatf("%s: STATUS.RESULT", case_name), status[7:4], code);
    read_register(RESULT_SETTING, setting_low);
    read_register(RESULT_PHASE_H1, setting_high);
    read_register(RESULT_COST, cost);
    read_register(LOG_COUNT, count);
    if (count > header(8)) fail($sformatf("%s: LOG_COUNT %0d beyond the search's %0d", case_name, count, header(8)));
    matched = 1'b0;
    last_before = -1;
    for (int j = 0; j < header(13); j++)
      if (case_words[case_trace + 4 * j] <= count) last_before = j;
    for (int j = 0; j < header(13); j++) begin
      int written;
      written = int'(case_words[case_trace + 4 * j]);
      if ((j == last_before || written > count && written <= count + replicas)
          && setting_low == case_words[case_trace + 4 * j + 1]
          && setting_high[3:0] == case_words[case_trace + 4 * j + 2][3:0]
          && cost == case_words[case_trace + 4 * j + 3])
        matched = 1'b1;
    end
    if (!matched)
      fail($sformatf("%s: result %h_%h cost %0d after %0d records is no best setting of the search", case_name,
                     setting_high[3:0], setting_low, cost, count));
    do_check_log(count < header(8) ? count : header(8));
  endtask

  // one process runs the longer steps, so that each is compiled once
  localparam int OP_RUN_CASE = 1;
  localparam int OP_START_CASE = 2;
  localparam int OP_LOAD_CASE = 3;
  localparam int OP_CONFIGURE_CASE = 4;
  localparam int OP_WAIT_NOT_BUSY = 5;
  localparam int OP_CHECK_RESULT = 6;
  localparam int OP_CHECK_CUT_SHORT = 7;
  localparam int OP_WAIT_CORE_READY = 8;
  localparam int OP_EXPECT_REGISTER = 9;
  localparam int OP_EXPECT_ERROR = 10;
  localparam int OP_CHECK_LOG = 11;
  localparam int OP_CHECK_PAIRS = 12;
  localparam int OP_READ_RECORD = 13;

  int op_code = 0;
  string op_text = "";
  int op_number = 0;
  bit op_write = 1'b0;
  logic [15:0] op_address = '0;
  logic [2:0] op_size = '0;
  logic [31:0] op_word = '0;
  logic [127:0] op_record = '0;

  task automatic call_op(input int code);
    op_code = code;
    wait (op_code == 0);
  endtask

  initial forever begin
    wait (op_code != 0);
    case (op_code)
      OP_RUN_CASE: do_run_case(op_text, op_number);
      OP_START_CASE: do_start_case(op_text);
      OP_LOAD_CASE: do_load_case(op_text);
      OP_CONFIGURE_CASE: do_configure_case();
      OP_WAIT_NOT_BUSY: do_wait_not_busy(op_number, op_word);
      OP_CHECK_RESULT: do_check_result(op_word);
      OP_CHECK_CUT_SHORT: do_check_cut_short(op_word, op_number);
      OP_WAIT_CORE_READY: do_wait_core_ready();
      OP_EXPECT_REGISTER: do_expect_register(op_address, op_word, op_text);
      OP_EXPECT_ERROR: do_expect_error(op_write, op_address, op_size, op_word, op_text);
      OP_CHECK_LOG: do_check_log(op_number);
      OP_CHECK_PAIRS: do_check_pairs();
      OP_READ_RECORD: do_read_record(op_number, op_record, op_number);
      default: fail($sformatf("no step %0d", op_code));
    endcase
    op_code = 0;
  end

  task automatic run_case(input string name, input int limit_kcycles);
    op_text = name;
    op_number = limit_kcycles;
    call_op(OP_RUN_CASE);
  endtask

  task automatic start_case(input string name);
    op_text = name;
    call_op(OP_START_CASE);
  endtask

  task automatic load_case(input string name);
    op_text = name;
    call_op(OP_LOAD_CASE);
  endtask

  task automatic configure_case();
    call_op(OP_CONFIGURE_CASE);
  endtask

  task automatic wait_not_busy(input int limit_kcycles, output logic [31:0] status);
    op_number = limit_kcycles;
    call_op(OP_WAIT_NOT_BUSY);
    status = op_word;
  endtask

  task automatic check_result(input logic [31:0] status);
    op_word = status;
    call_op(OP_CHECK_RESULT);
  endtask

  task automatic check_cut_short(input logic [31:0] status, input int code);
    op_word = status;
    op_number = code;
    call_op(OP_CHECK_CUT_SHORT);
  endtask

  task automatic wait_core_ready();
    call_op(OP_WAIT_CORE_READY);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] wanted, input string what);
    op_address = address;
    op_word = wanted;
    op_text = what;
    call_op(OP_EXPECT_REGISTER);
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [2:0] size,
                              input logic [31:0] data, input string why);
    op_write = write;
    op_address = address;
    op_size = size;
    op_word = data;
    op_text = why;
    call_op(OP_EXPECT_ERROR);
  endtask

  task automatic check_log(input int count);
    op_number = count;
    call_op(OP_CHECK_LOG);
  endtask

  task automatic check_pairs();
    call_op(OP_CHECK_PAIRS);
  endtask

  task automatic read_record(input int slot, output logic [127:0] record, output int response);
    op_number = slot;
    call_op(OP_READ_RECORD);
    record = op_record;
    response = op_number;
  endtask

  // runs

  task automatic run_workload();
    logic [31:0] status;
    logic [31:0] cycles;
    longint tap_cycles;
    longint capture_allowance;
    int tap_passes;
    ready_percent = 100;
    start_case("workload");
    wait_not_busy(540, status);
    check_result(status);
    if (case_words[5][5:0] != BEST_PHASE) fail("the workload's search does not end on the channel's best phase");
    read_register(PASS_CYCLES, cycles);
    $display("FIGURE pass_cycles %0d", cycles[15:0]);
    $display("FIGURE fill_cycles %0d", cycles[23:16]);
    expect_equal("PASS_CYCLES", cycles[15:0], header(15) & 32'hffff);
    expect_equal("fill cycles", cycles[23:16], header(15) >> 16);
    if (cycles[15:0] != 1024 + cycles[23:16]) fail("PASS_CYCLES is not 1,024 plus its fill");
    if (cycles[15:0] > 1038 || cycles[23:16] > 14) fail("pass or fill over the specification's limit");

    // the tap passes replay one stored capture back to back
    tap_passes = header(16);
    tap_cycles = setting_valid_cycle - last_phase_cycle;
    $display("tap passes %0d in %0d core cycles from the tap capture's request, %0d a pass", tap_passes,
             tap_cycles, tap_passes > 0 ? tap_cycles / tap_passes : 0);
    if (tap_cycles < tap_passes * longint'(cycles[15:0]))
      fail("the passes took less time than PASS_CYCLES gives");
    // the tap capture waits at most two frames, and 200 core cycles cover its arm, its done and the setting word
    capture_allowance = longint'($ceil(2.0 * (ROWS + 1) * cap_period / core_period)) + 200;
    if (tap_cycles > capture_allowance + tap_passes * longint'(cycles[15:0] + 64))
      fail("the passes take more than 64 cycles each beyond PASS_CYCLES");
  endtask

  task automatic run_measure();
    logic [31:0] status;
    logic [127:0] record;
    int response;
    // replica state right after reset, then after other candidates
    run_case("measure_stale", 140);
    run_case("stale", 270);
    run_case("measure_128", 540);
    read_record(0, record, response);
    if (record[79:64] != 16'hffff || record[127:112] != 16'hffff) fail("the 128-capture measure did not saturate");
    run_case("measure_full", 140);
    if (case_words[7] != 32'h0fffffff) fail("measure_full does not reach the largest cost");
    run_case("measure_stale", 140);
  endtask

  task automatic run_gain();
    logic [31:0] setting;
    run_case("gain_x3", 270);
    read_register(RESULT_SETTING, setting);
    if (setting[11:6] == 6'd24 || setting[11:6] > 6'd16) fail("the search chose a gain of three");
    run_case("gain_x3_weights", 270);
    run_case("gain_x3_occupancy", 270);
    run_case("gain_third", 270);
    read_register(RESULT_SETTING, setting);
    if (setting[11:6] < 6'd16) fail("the search chose a gain of one third");

    // In each occupancy case one level, a different one in each, starves by a few symbols at every setting that
    // decides well, in every replica: the searches hold the starved start or end where a few decisions differ.
    // The gain cases before them and these cases each take one capture at phase 40, the last five from other
    // data each, so a bank filled by an earlier search that still counted as holding the winning phase would
    // be replayed.
    run_case("occupancy_l0", 270);
    expect_register(RESULT_COST, 32'h0fffffff, "occupancy_l0: RESULT_COST of a search where every setting starves");
    run_case("occupancy_l1", 270);
    read_register(RESULT_SETTING, setting);
    if (setting[17:12] != 6'h3e) fail("occupancy_l1 did not end on c1 = -2, where no level starves");
    run_case("occupancy_l2", 270);
    read_register(RESULT_SETTING, setting);
    if (setting[17:12] != 6'h3e) fail("occupancy_l2 did not end on c1 = -2, where no level starves");
    run_case("occupancy_l3", 270);
    expect_register(RESULT_COST, 32'h0fffffff, "occupancy_l3: RESULT_COST of a search where every setting starves");
    run_case("tiny", 140);

    // c0 = -8 and c0 = +8 tie below the starved centre c0 = 0: the search must take c - S. The phase axis has
    // only c + S in bounds, and c1 and h1 start with step exponents 6 and 7, which count as 5.
    run_case("tie", 270);
    read_register(RESULT_SETTING, setting);
    if (setting[11:6] != 6'h38) fail($sformatf("the tie of c0 = -8 and c0 = +8 below the centre went to c0 = %0d",
                                               $signed(setting[11:6])));
    run_case("retake", 540);
    run_case("bounds", 540);
  endtask

  task automatic run_ahb();
    logic [31:0] data;
    logic [31:0] status;
    int response;
    logic [127:0] record;

    // reset values
    expect_register(ID, 32'h41535610 | replicas, "ID");
    expect_register(CTRL, 32'h0, "CTRL");
    expect_register(STATUS, 32'h2, "STATUS after reset");
    expect_register(RESULT_SETTING, 32'h0, "RESULT_SETTING");
    expect_register(RESULT_PHASE_H1, 32'h0, "RESULT_PHASE_H1");
    expect_register(RESULT_COST, 32'h0, "RESULT_COST");
    expect_register(LOG_COUNT, 32'h0, "LOG_COUNT");
    expect_register(PASS_CYCLES, 32'h0, "PASS_CYCLES");
    expect_register(LEVEL, 32'h0006_0200, "LEVEL");
    expect_register(OCCUPANCY, 32'd32, "OCCUPANCY");
    expect_register(SWEEP, 32'h2, "SWEEP");
    expect_register(TIMEOUT, 32'h1000, "TIMEOUT");
    expect_register(WEIGHT_LOW, 32'h01010101, "WEIGHT_LOW");
    expect_register(WEIGHT_HIGH, 32'h01010101, "WEIGHT_HIGH");
    expect_register(AXIS, 32'h0420_3f00, "AXIS 0");
    for (int a = 1; a < 6; a++) expect_register(AXIS + 16'(4 * a), 32'h0300_1f20, $sformatf("AXIS %0d", a));

    // byte and halfword writes change only their lanes, reads of any size give the word
    write_register(WEIGHT_LOW, 32'h44332211);
    ahb_access(1'b1, WEIGHT_LOW + 1, 3'd0, 32'hee_ee_aa_ee, data, response);
    if (response != OKAY) fail("byte write refused");
    expect_register(WEIGHT_LOW, 32'h4433aa11, "after a byte write to lane 1");
    ahb_access(1'b1, WEIGHT_LOW + 2, 3'd1, 32'hbbcc_eeee, data, response);
    if (response != OKAY) fail("halfword write refused");
    expect_register(WEIGHT_LOW, 32'hbbccaa11, "after a halfword write to the upper half");
    ahb_access(1'b1, WEIGHT_LOW + 3, 3'd0, 32'h5a_eeeeee, data, response);
    expect_register(WEIGHT_LOW, 32'h5accaa11, "after a byte write to lane 3");
    ahb_access(1'b0, WEIGHT_LOW + 2, 3'd0, 32'h0, data, response);
    if (response != OKAY || data != 32'h5accaa11) fail($sformatf("byte read gave %h", data));
    ahb_access(1'b0, WEIGHT_LOW + 2, 3'd1, 32'h0, data, response);
    if (response != OKAY || data != 32'h5accaa11) fail($sformatf("halfword read gave %h", data));
    write_register(WEIGHT_LOW, 32'h01010101);

    // refused transfers change nothing
    expect_error(1'b1, LEVEL, 3'd3, 32'h0, "doubleword write");
    expect_error(1'b0, LEVEL, 3'd4, 32'h0, "size 4 read");
    expect_error(1'b1, LEVEL + 2, 3'd2, 32'h0, "misaligned word write");
    expect_error(1'b1, LEVEL + 1, 3'd1, 32'h0, "misaligned halfword write");
    expect_error(1'b0, LEVEL + 1, 3'd2, 32'h0, "misaligned word read");
    expect_error(1'b0, 16'h0038, 3'd2, 32'h0, "unmapped read");
    expect_error(1'b1, 16'h003c, 3'd2, 32'h0, "unmapped write");
    expect_error(1'b0, 16'h0058, 3'd2, 32'h0, "read above the axes");
    expect_error(1'b0, 16'h1ffc, 3'd2, 32'h0, "read below the log");
    expect_error(1'b0, 16'h4000, 3'd2, 32'h0, "read above the log");
    expect_error(1'b1, ID, 3'd2, 32'h0, "write to ID");
    expect_error(1'b1, STATUS, 3'd2, 32'hf, "write to STATUS");
    expect_error(1'b1, LOG_COUNT, 3'd2, 32'h0, "write to LOG_COUNT");
    expect_error(1'b1, PASS_CYCLES, 3'd2, 32'h0, "write to PASS_CYCLES");
    expect_error(1'b1, RESULT_COST, 3'd2, 32'h0, "write to RESULT_COST");
    expect_error(1'b1, LOG, 3'd2, 32'h0, "write to the log");
    expect_error(1'b1, CTRL, 3'd2, START | MEASURE, "START with MEASURE");
    expect_register(LEVEL, 32'h0006_0200, "LEVEL after refused writes");
    expect_register(STATUS, 32'h2, "STATUS after refused commands");

    // bounds that START refuses
    write_register(AXIS + 4, 32'h0300_0a10);
    expect_error(1'b1, CTRL, 3'd2, START, "START with min above max");
    write_register(AXIS + 4, 32'h031f_1000);
    expect_error(1'b1, CTRL, 3'd2, START, "START with the start above max");
    write_register(AXIS + 4, 32'h0300_1f20);
    write_register(AXIS, 32'h0402_3f05);
    expect_error(1'b1, CTRL, 3'd2, MEASURE, "MEASURE with the phase start below min");
    write_register(AXIS, 32'h0420_3f00);
    write_register(CTRL, ABORT);
    expect_register(STATUS, 32'h2, "STATUS after ABORT while idle");

    // commands sit in byte lane 0 alone, and the step exponent reads back as written
    ahb_access(1'b1, CTRL + 2, 3'd1, 32'h0001_0001, data, response);
    if (response != OKAY) fail("halfword write to CTRL without lane 0 refused");
    ahb_access(1'b1, CTRL + 1, 3'd0, 32'h0000_0101, data, response);
    if (response != OKAY) fail("byte write to CTRL lane 1 refused");
    expect_register(STATUS, 32'h2, "STATUS after CTRL writes without lane 0");
    write_register(AXIS + 20, 32'h0700_1f20);
    expect_register(AXIS + 20, 32'h0700_1f20, "AXIS 5 with step exponent 7");
    write_register(AXIS + 20, 32'h0300_1f20);

    // START with ABORT starts when idle, and is refused without the abort when busy
    load_case("tiny");
    configure_case();
    arm_bench(1'b1);
    wait_core_ready();
    write_register(CTRL, START | ABORT);
    expect_error(1'b1, CTRL, 3'd2, START | ABORT, "START with ABORT while busy");
    wait_not_busy(140, status);
    check_result(status);

    // IDLE and BUSY transfers, and another slave's wait states on hready
    add_transfer(TRANS_IDLE, 1'b0, LEVEL, 3'd2, 32'h0);
    add_transfer(TRANS_BUSY, 1'b1, LEVEL, 3'd2, 32'h0);
    add_transfer(TRANS_OTHER, 1'b1, LEVEL, 3'd2, 32'h0);
    add_transfer(TRANS_OURS, 1'b1, OCCUPANCY, 3'd2, 32'd40);
    add_transfer(TRANS_OTHER, 1'b0, LEVEL, 3'd2, 32'h0);
    add_transfer(TRANS_OURS, 1'b0, OCCUPANCY, 3'd2, 32'h0);
    add_transfer(TRANS_OURS, 1'b1, OCCUPANCY, 3'd0, 32'd32);
    other_waits = 3;
    run_sequence();
    if (sequence_response[3] != OKAY || sequence_response[5] != OKAY || sequence_rdata[5] != 32'd40)
      fail($sformatf("transfers after another slave's waits: %0d %0d %h", sequence_response[3],
                     sequence_response[5], sequence_rdata[5]));
    expect_register(LEVEL, 32'h0006_0200, "LEVEL after transfers that were not ours");
    expect_register(OCCUPANCY, 32'd32, "OCCUPANCY");

    // an error followed at once by a transfer
    add_transfer(TRANS_OURS, 1'b1, ID, 3'd2, 32'h0);
    add_transfer(TRANS_OURS, 1'b1, TIMEOUT, 3'd2, 32'h2000);
    add_transfer(TRANS_OURS, 1'b0, TIMEOUT, 3'd2, 32'h0);
    run_sequence();
    if (sequence_response[0] != ERROR || sequence_response[1] != OKAY || sequence_rdata[2] != 32'h2000)
      fail("transfer right behind an ERROR");
    write_register(TIMEOUT, 32'h1000);

    // a search with writes that race its start, and log reads during it
    load_case("tiny");
    configure_case();
    arm_bench(1'b1);
    issue_command(START);
    wait_not_busy(140, status);
    check_result(status);
    keep_log_as_older();
    load_case("short_a");
    configure_case();
    arm_bench(1'b1);
    add_transfer(TRANS_OURS, 1'b1, CTRL, 3'd2, START);
    add_transfer(TRANS_OURS, 1'b1, AXIS + 8, 3'd2, 32'h0);
    add_transfer(TRANS_OURS, 1'b1, CTRL, 3'd2, START);
    add_transfer(TRANS_OURS, 1'b1, LEVEL, 3'd1, 32'h0);
    add_transfer(TRANS_OURS, 1'b1, CTRL, 3'd2, MEASURE);
    add_transfer(TRANS_OURS, 1'b0, STATUS, 3'd2, 32'h0);
    run_sequence();
    if (sequence_response[0] != OKAY) fail("START refused");
    for (int i = 1; i < 5; i++)
      if (sequence_response[i] != ERROR) fail($sformatf("transfer %0d behind START not refused", i));
    if (sequence_rdata[5][0] !== 1'b1) fail("BUSY not set by START");
    expect_register(AXIS + 8, case_register(AXIS + 8), "AXIS 2 after a refused write");
    for (int round = 0; round < 6; round++) begin
      for (int slot = 0; slot < 2; slot++) begin
        // each word read is one transfer, so each word alone is old or new
        read_record(slot, record, response);
        if (response != OKAY) fail("log read during a search refused");
        for (int w = 0; w < 4; w++) begin
          logic [31:0] old_word;
          logic [31:0] new_word;
          old_word = older_log[slot][32 * w +: 32];
          new_word = case_record(slot) [32 * w +: 32];
          if (response == OKAY && !(older_valid[slot] && record[32 * w +: 32] === old_word)
              && !(slot < header(12) && record[32 * w +: 32] === new_word))
            fail($sformatf("log slot %0d word %0d read during a search gave %h, not %h or %h", slot, w,
                           record[32 * w +: 32], old_word, new_word));
        end
      end
      repeat (PASS_LENGTH) @(posedge core_clk);
    end
    wait_not_busy(140, status);
    check_result(status);

    // trial-log reads back to back, each taken while the core still acknowledges the one before
    add_transfer(TRANS_OURS, 1'b0, LOG, 3'd2, 32'h0);
    add_transfer(TRANS_OURS, 1'b0, LOG + 16'h4, 3'd2, 32'h0);
    add_transfer(TRANS_OURS, 1'b0, LOG + 16'h18, 3'd2, 32'h0);
    add_transfer(TRANS_OURS, 1'b0, LOG + 16'h1c, 3'd0, 32'h0);
    run_sequence();
    for (int i = 0; i < 4; i++)
      if (sequence_response[i] != OKAY) fail($sformatf("log read %0d of four back to back refused", i));
    expect_equal("back-to-back log read 0", sequence_rdata[0], case_record(0) [31:0]);
    expect_equal("back-to-back log read 1", sequence_rdata[1], case_record(0) [63:32]);
    expect_equal("back-to-back log read 2", sequence_rdata[2], case_record(1) [95:64]);
    expect_equal("back-to-back log read 3", sequence_rdata[3], case_record(1) [127:96]);

    // a search of more than 512 records: LOG_COUNT counts on past 512, slot k mod 512 holds record k, and the
    // log keeps the latest 512 records
    run_case("log_wrap", 540);
    if (header(12) <= 512) fail("log_wrap does not write more than 512 records");
  endtask

  task automatic run_phy();
    logic [31:0] status;
    logic [63:0] waiting;

    // gaps and foreign tags inside frames, with the DSP stalling
    phy_mode = PHY_NOISY;
    ready_percent = 60;
    run_case("noisy", 540);
    $display("PHY disturbances: %0d", disturbances);
    if (disturbances < 10) fail("too few PHY disturbances to test restarts");

    // a tag that never arrives
    phy_mode = PHY_CLEAN;
    ready_percent = 100;
    load_case("timeout");
    configure_case();
    arm_bench(1'b1);
    issue_command(START);
    wait_requests(2);
    phy_mode = PHY_REFUSE;
    wait_not_busy(140, status);
    phy_mode = PHY_CLEAN;
    expect_equal("timeout: STATUS.RESULT", status[7:4], 2);
    if (words_taken != 2) fail($sformatf("timeout: %0d words taken", words_taken));
    check_cut_short(status, 2);

    // a settings word that is not taken, and a new search behind it
    load_case("short_a");
    configure_case();
    write_register(TIMEOUT, 32'd64);
    arm_bench(1'b1);
    issue_command(START);
    wait_words(1);
    ready_hold = 1'b1;
    wait_not_busy(140, status);
    expect_equal("settings timeout: STATUS.RESULT", status[7:4], 3);
    expect_register(RESULT_SETTING, case_words[5], "settings timeout: RESULT_SETTING");
    expect_register(RESULT_COST, case_words[7], "settings timeout: RESULT_COST");
    if (coef_valid !== 1'b1 || coef_data !== case_coef_word(1)) fail("settings word dropped after its timeout");
    waiting = coef_data;

    // the settings wait of a new search includes the older word: past the new search's TIMEOUT it ends with
    // RESULT 3 without a word of its own, at its start setting with the largest cost, and the older word stays
    load_case("tiny");
    configure_case();
    write_register(TIMEOUT, 32'd4);
    arm_bench(1'b0);
    issue_command(START);
    wait_not_busy(140, status);
    expect_equal("older word past TIMEOUT: STATUS.RESULT", status[7:4], 3);
    check_cut_short(status, 3);
    check_stopped_after(0);
    if (coef_valid !== 1'b1 || coef_data !== waiting) fail("the older word changed under a search that timed out");
    if (words_taken != 0) fail("a word was taken while coef_ready was held low");

    load_case("short_b");
    configure_case();
    arm_bench(1'b0);
    issue_command(START);
    repeat (200) @(posedge core_clk);
    if (coef_valid !== 1'b1 || coef_data !== waiting) fail("the waiting word changed under a new search");
    ready_hold = 1'b0;
    wait_words(1);
    expect_equal("first word after the new start", word_log[0], waiting);
    arm_bench(1'b1);
    wait_not_busy(270, status);
    check_result(status);

    // the writer does not return to idle: cap_clk stands while the writer still holds an arm that the core has
    // cancelled, so the next search's wait before its arm runs out after its phase request (RESULT 2)
    load_case("tiny");
    configure_case();
    arm_bench(1'b1);
    issue_command(START);
    wait_requests(1);
    repeat (40) @(posedge cap_clk);
    cap_clock_run = 1'b0;
    write_register(CTRL, ABORT);
    wait_not_busy(70, status);
    expect_equal("abort with cap_clk standing: STATUS.RESULT", status[7:4], 4);
    load_case("tiny_b");
    configure_case();
    write_register(TIMEOUT, 32'd4);
    arm_bench(1'b1);
    issue_command(START);
    wait_not_busy(140, status);
    cap_clock_run = 1'b1;
    expect_equal("re-arm wait past TIMEOUT: STATUS.RESULT", status[7:4], 2);
    if (words_taken != 1) fail($sformatf("re-arm wait past TIMEOUT: %0d words taken, expected the phase request",
                                         words_taken));
    check_cut_short(status, 2);
    check_stopped_after(0);
    run_case("tiny", 140);

    // a phase request that is not taken
    load_case("short_c");
    configure_case();
    write_register(TIMEOUT, 32'd8);
    arm_bench(1'b1);
    ready_hold = 1'b1;
    issue_command(START);
    wait_not_busy(140, status);
    expect_equal("phase request timeout: STATUS.RESULT", status[7:4], 3);
    if (coef_valid !== 1'b1 || coef_data !== case_coef_word(0)) fail("phase request dropped after its timeout");
    ready_hold = 1'b0;
    wait_words(1);
    repeat (100) @(posedge core_clk);
    if (words_taken != 1) fail("words after a timed out search");
    run_case("short_c", 270);
  endtask

  // a stop before a pass has ended, or in the middle of one: LOG_COUNT and the result registers show the last
  // decision before that pass, which is the start setting with the largest cost before the first pass has ended
  task automatic check_stopped_after(input int count_wanted);
    logic [31:0] count;
    int last_before;
    last_before = 0;
    for (int j = 0; j < header(13); j++)
      if (case_words[case_trace + 4 * j] <= count_wanted) last_before = j;
    read_register(LOG_COUNT, count);
    expect_equal($sformatf("%s: LOG_COUNT of a stopped search", case_name), count, count_wanted);
    expect_register(RESULT_SETTING, case_words[case_trace + 4 * last_before + 1],
                    $sformatf("%s: RESULT_SETTING of a stopped search", case_name));
    expect_register(RESULT_PHASE_H1, {28'd0, case_words[case_trace + 4 * last_before + 2][3:0]},
                    $sformatf("%s: RESULT_PHASE_H1 of a stopped search", case_name));
    expect_register(RESULT_COST, case_words[case_trace + 4 * last_before + 3],
                    $sformatf("%s: RESULT_COST of a stopped search", case_name));
  endtask

  task automatic run_abort();
    logic [31:0] status;
    realtime written;
    realtime took;
    realtime abort_limit;
    longint written_cycle;
    int points [0:5];
    points[0] = 3;
    points[1] = 6;
    points[2] = -1;
    points[3] = -2;
    points[4] = -3;
    points[5] = -4;

    // the search ends within 64 core cycles of the abort reaching the core, and the CTRL write, the crossings
    // both ways and one STATUS poll add 8 core and 10 hclk cycles
    abort_limit = 72 * core_period + 10 * hclk_period;
    for (int i = 0; i < 6; i++) begin
      load_case("retake");
      configure_case();
      arm_bench(1'b1);
      mid_frame = 1'b1;
      issue_command(START);
      if (points[i] > 0) begin
        // in the capture of a phase candidate
        wait_requests(points[i]);
        repeat (32 + 63 * i) @(posedge cap_clk);
      end else if (points[i] == -1) begin
        // halfway through the second tap pass
        wait_requests(header(17) + 1);
        wait (done_known);
        repeat (5 * PASS_LENGTH / 2) @(posedge core_clk);
      end else if (points[i] == -2) begin
        wait_setting();
      end else begin
        // halfway through the pass that follows a capture: the start phase's pass (-3), or the centre pass
        // on the tap capture (-4), which the retake case takes again
        wait_requests(points[i] == -3 ? 1 : header(17) + 1);
        wait (done_known);
        repeat (PASS_LENGTH / 2) @(posedge core_clk);
      end
      mid_frame = 1'b0;
      written = $realtime;
      written_cycle = core_cycle - request_cycle;
      write_register(CTRL, ABORT);
      poll_interval = 0;
      wait_not_busy(70, status);
      poll_interval = 40;
      took = $realtime - written;
      if (points[i] != -2 && took > abort_limit)
        fail($sformatf("abort took %0.1f ns, more than %0.1f ns", took, abort_limit));
      wait_words_drained();
      wait (done_known);
      $display("abort at point %0d: RESULT %0d, written at core cycle %0d after phase request %0d, done seen at %0d (%0d), BUSY low after %0.1f ns",
               points[i], status[7:4], written_cycle, phase_requests, done_cycle - request_cycle,
               written_cycle - (done_cycle - request_cycle), took);
      if (status[7:4] == 1) check_result(status);
      else check_cut_short(status, 4);
      if (points[i] == -3) begin
        expect_equal("abort in the first pass: STATUS.RESULT", status[7:4], 4);
        if (words_taken != 1) fail($sformatf("abort in the first pass: %0d words taken", words_taken));
        check_stopped_after(0);
        expect_register(RESULT_COST, 32'h0fffffff, "abort in the first pass: RESULT_COST");
      end else if (points[i] == -4) begin
        expect_equal("abort in the centre pass: STATUS.RESULT", status[7:4], 4);
        if (words_taken != header(17) + 1)
          fail($sformatf("abort in the centre pass: %0d words taken", words_taken));
        check_stopped_after(header(17));
      end
    end
    run_case("short_a", 270);
  endtask

  task automatic run_core_reset();
    logic [31:0] kept_setting;
    logic [31:0] kept_cost;
    logic [31:0] kept_count;
    logic [31:0] status;
    logic [31:0] data;
    logic [127:0] record;
    int response;
    realtime request_edge;
    int first_request;
    int read_end;
    int last;
    string outcome;
    bit offset_hit [0:19];

    // in mid-capture, with a new search at once behind it
    for (int i = 0; i < 3; i++) begin
      read_register(RESULT_SETTING, kept_setting);
      read_register(RESULT_COST, kept_cost);
      read_register(LOG_COUNT, kept_count);
      load_case("retake");
      configure_case();
      arm_bench(1'b1);
      issue_command(START);
      wait_requests(2 + i);
      repeat (20 + 90 * i) @(posedge cap_clk);
      fork
        pulse_core_reset(MIN_RESET_NS);
        begin
          repeat (4) @(posedge core_clk);
          if (coef_valid !== 1'b0) fail("coef_valid high in core reset");
          repeat (2) @(posedge hclk);
          expect_error(1'b1, CTRL, 3'd2, START, "START in core reset");
          read_status(status);
          if (status[2] !== 1'b1 || status[0] !== 1'b0 || status[7:4] != 6)
            fail($sformatf("STATUS %h in core reset", status));
        end
      join
      arm_bench(1'b1);
      ahb_access(1'b1, CTRL, 3'd2, START, data, response);
      $display("START in the first cycle after a core reset: %s", response == OKAY ? "taken" : "refused");
      repeat (3) @(posedge hclk);
      read_status(status);
      if (status[2] !== 1'b0) fail("CORE_RESET still set 8 hclk cycles after core_rst_n rose");
      if (response == OKAY) begin
        wait_not_busy(540, status);
        check_result(status);
      end else begin
        expect_register(RESULT_SETTING, kept_setting, "RESULT_SETTING after a core reset");
        expect_register(RESULT_COST, kept_cost, "RESULT_COST after a core reset");
        expect_register(LOG_COUNT, kept_count, "LOG_COUNT after a core reset");
      end
      wait_core_ready();
      run_case("short_b", 270);
    end

    // a log read while CORE_RESET is 1
    fork
      pulse_core_reset(MIN_RESET_NS);
      begin
        repeat (2) @(posedge core_clk);
        repeat (2) @(posedge hclk);
        ahb_access(1'b0, LOG, 3'd2, 32'h0, data, response);
        if (response != ERROR || sequence_waits[0] != 2) fail("log read in core reset not refused after one wait state");
      end
    join
    wait_core_ready();

    // Across the start handshake. The request rises on the hclk edge that ends the START write's wait state,
    // and core edge 0 is the last one at or before it, so a reset after edge 0 reaches the core with the
    // request. A START without a reset gives the cycle of the first phase request, just after run rises.
    load_case("tiny");
    configure_case();
    arm_bench(1'b1);
    issue_command(START);
    request_edge = sequence_start_time[0] + hclk_period;
    while (coef_valid !== 1'b1) @(posedge core_clk);
    first_request = int'(core_edges_between(request_edge, $realtime)) - 1;
    wait_not_busy(140, status);
    wait_words_drained();
    check_result(status);

    // run takes up to three hclk edges to drop the request, and the core sees it low two core edges later
    last = first_request + int'($ceil(3 * hclk_period / core_period)) + 6;
    for (int i = -2; i <= last; i++) begin
      load_case("tiny");
      configure_case();
      arm_bench(1'b1);
      wait_core_ready();
      fork
        write_register(CTRL, START);
        begin
          @(address_phase_taken);
          request_edge = sequence_start_time[0] + hclk_period;
          wait_until(core_drive_time(request_edge, i), "core reset in the start handshake");
          if (coef_valid === 1'b1 || words_taken > 0) outcome = "request out";
          else outcome = "no request";
          pulse_core_reset(MIN_RESET_NS);
        end
      join
      $display("start sweep %0d: reset at core cycle %0d, phase request at core cycle %0d (%0d), %s", i + 2, i,
               first_request, i - first_request, outcome);
      wait_core_ready();
      read_status(status);
      if (status[0] !== 1'b0 || status[7:4] != 6) fail($sformatf("STATUS %h after core reset at %0d", status, i));
    end
    run_case("tiny", 140);

    // across a log read's handshake, from its address phase until the core has dropped the acknowledge
    ahb_access(1'b0, LOG + 16'h4, 3'd2, 32'h0, data, response);
    if (response != OKAY) fail("log read before the sweep refused");
    expect_equal("log word read before the sweep", data, case_record(0) [63:32]);
    read_end = int'(core_edges_between(sequence_start_time[0], sequence_end_time[0]));

    // the core sees the request fall within three core edges of the read's end and then drops the acknowledge
    last = read_end + 3 + 4;
    for (int i = 1; i <= last; i++) begin
      fork
        begin
          ahb_access(1'b0, LOG + 16'h4, 3'd2, 32'h0, data, response);
          if (response == OKAY) expect_equal("log word read across a core reset", data, case_record(0) [63:32]);
        end
        begin
          @(address_phase_taken);
          wait_until(core_drive_time(sequence_start_time[0], i), "core reset in a log read");
          pulse_core_reset(MIN_RESET_NS);
        end
      join
      $display("log read sweep %0d: reset at core cycle %0d, read ends at core cycle %0d (%0d), %s", i, i, read_end,
               i - read_end, response_name(response));
      wait_core_ready();
    end
    read_record(0, record, response);
    expect_equal("record kept through core resets", record[63:0], case_record(0) [63:0]);

    // across the arm and done exchange, in core cycles from the phase request, which the DSP takes mid-frame
    for (int offset = 0; offset < 20; offset++) offset_hit[offset] = 1'b0;
    for (int i = 0; i < 34; i++) begin
      int done_at;
      int position;
      int seen_at;
      load_case("tiny");
      configure_case();
      arm_bench(1'b1);
      mid_frame = 1'b1;
      issue_command(START);
      // positions count from the edge that takes the request, so the wait ends on that edge
      wait (phase_requests >= 1);
      mid_frame = 1'b0;
      done_at = done_after_request();
      position = sweep_position(i, done_at);
      wait_until(core_drive_time(request_time, position), "core reset across arm and done");
      pulse_core_reset(MIN_RESET_NS);
      wait (done_known);
      seen_at = int'(done_cycle - request_cycle);
      $display("arm/done sweep %0d: reset at core cycle %0d, done seen at core cycle %0d (%0d)", i, position,
               seen_at, position - seen_at);
      if (i >= 14 && position - seen_at >= -6 && position - seen_at <= 13) offset_hit[position - seen_at + 6] = 1'b1;
      wait_core_ready();
      run_case(i % 2 == 0 ? "tiny_b" : "tiny", 140);
    end
    for (int offset = 0; offset < 20; offset++)
      if (!offset_hit[offset]) fail($sformatf("arm and done sweep has no core reset at done %0d", offset - 6));

    run_result_crossing();
    run_pass_kept();
  endtask

  // search endings while the setting word waits
  localparam int END_TAKEN = 0;
  localparam int END_ABORT = 1;
  localparam int END_CAPTURE_RESET = 2;
  localparam int END_TIMEOUT = 3;
  localparam int SETTING_TIMEOUT = 40;
  localparam real CROSSING_WINDOW_NS = 12.0;

  // STATUS, then RESULT and the result registers from RESULT_SETTING to PASS_CYCLES
  task automatic read_results(output logic [31:0] status, output logic [5:0][31:0] values);
    logic [31:0] word;
    read_status(status);
    values[0] = {28'd0, status[7:4]};
    for (int i = 1; i < 6; i++) begin
      read_register(RESULT_SETTING + 16'(4 * (i - 1)), word);
      values[i] = word;
    end
  endtask

  function automatic string results_text(input logic [5:0][31:0] values);
    return $sformatf("RESULT %0d, setting %h_%h, cost %0d, LOG_COUNT %0d, PASS_CYCLES %h", values[0], values[2][3:0],
                     values[1], values[3], values[4], values[5]);
  endfunction

  // A search of a case whose DSP holds the setting word, ended as given. With cut set, core_rst_n falls DRIVE_NS
  // after core edge number position from the end, edge 0 being the last one at or before it.
  task automatic crossing_search(input string name, input int ending, input bit cut, input int position);
    realtime ended;
    int words;
    load_case(name);
    configure_case();
    if (ending == END_TIMEOUT) write_register(TIMEOUT, SETTING_TIMEOUT);
    arm_bench(1'b1);
    setting_hold = 1'b1;
    issue_command(START);
    wait (setting_seen);
    ended = $realtime;
    repeat (4) @(posedge core_clk);
    #(DRIVE_NS);

    if (ending == END_TAKEN) begin
      words = header(11);
      setting_hold = 1'b0;
      wait (words_taken == words);
      ended = $realtime;
    end else if (ending == END_ABORT) begin
      write_register(CTRL, ABORT);
      ended = sequence_end_time[0];
    end else if (ending == END_CAPTURE_RESET) begin
      ended = $realtime;
    end else begin
      // the bench sees the word, not its request, so this edge is nominal and the timeout's sweep starts two
      // cycles before it
      ended = (picoseconds(ended) + 16 * SETTING_TIMEOUT * core_period_ps) / 1000.0;
    end

    fork
      begin
        if (ending == END_CAPTURE_RESET) pulse_cap_reset(MIN_RESET_NS);
      end
      begin
        if (cut) begin
          wait_until(core_drive_time(ended, position), "core reset after a search's end");
          pulse_core_reset(MIN_RESET_NS);
        end
      end
    join
  endtask

  // A core reset a few cycles after a search's end may end it or not, but either way the registers must agree:
  // the search's own code and results, or RESULT 6 with every result register as before the START.
  task automatic run_result_crossing();
    string names [0:1];
    string endings [0:3];
    string events [0:3];
    int codes [0:3];
    logic [5:0][31:0] own [0:1];
    logic [5:0][31:0] earlier;
    logic [5:0][31:0] seen;
    logic [31:0] status;
    string reading;
    int first;
    int last;
    int pick;
    int kept;
    int cut;
    int neither;
    names[0] = "tiny";
    names[1] = "start21";
    endings[END_TAKEN] = "setting word taken";
    endings[END_ABORT] = "ABORT";
    endings[END_CAPTURE_RESET] = "capture reset";
    endings[END_TIMEOUT] = "settings timeout";
    events[END_TAKEN] = "the take";
    events[END_ABORT] = "ABORT's OKAY";
    events[END_CAPTURE_RESET] = "cap_rst_n's fall";
    events[END_TIMEOUT] = "the nominal timeout";
    codes[END_TAKEN] = 1;
    codes[END_ABORT] = 4;
    codes[END_CAPTURE_RESET] = 5;
    codes[END_TIMEOUT] = 3;
    last = int'($floor(CROSSING_WINDOW_NS / core_period));

    for (int ending = 0; ending < 4; ending++) begin
      // each case once without a core reset gives its own reading, which must match the model
      for (int c = 0; c < 2; c++) begin
        crossing_search(names[c], ending, 1'b0, 0);
        wait_not_busy(140, status);
        wait_core_ready();
        read_results(status, own[c]);
        expect_equal($sformatf("%s, %s: STATUS.RESULT", endings[ending], case_name), own[c][0], codes[ending]);
        expect_equal($sformatf("%s, %s: RESULT_SETTING", endings[ending], case_name), own[c][1], case_words[5]);
        expect_equal($sformatf("%s, %s: RESULT_PHASE_H1", endings[ending], case_name), own[c][2],
                     {28'd0, case_words[6][3:0]});
        expect_equal($sformatf("%s, %s: RESULT_COST", endings[ending], case_name), own[c][3], case_words[7]);
        expect_equal($sformatf("%s, %s: LOG_COUNT", endings[ending], case_name), own[c][4], case_words[8]);
        expect_equal($sformatf("%s, %s: PASS_CYCLES", endings[ending], case_name), own[c][5], header(15));
        setting_hold = 1'b0;
        wait_words(header(11));
        wait_words_drained();
      end

      // each search follows one of the other case, so that the setting and cost before it differ from its own
      first = ending == END_ABORT ? 1 : ending == END_TIMEOUT ? -2 : 0;
      kept = 0;
      cut = 0;
      neither = 0;
      for (int position = first; position <= last; position++) begin
        wait_core_ready();
        read_results(status, earlier);
        pick = earlier[3:1] == own[0][3:1] ? 1 : 0;
        crossing_search(names[pick], ending, 1'b1, position);
        wait_core_ready();
        read_results(status, seen);
        setting_hold = 1'b0;
        if (status[0] !== 1'b0) fail($sformatf("STATUS %h once the core is idle after a core reset", status));
        if (seen == own[pick]) begin
          reading = "ended by itself";
          kept = kept + 1;
        end else if (seen[0] == 6 && seen[5:1] == earlier[5:1]) begin
          reading = "ended by the core reset";
          cut = cut + 1;
        end else begin
          reading = "neither";
          neither = neither + 1;
          fail($sformatf("%s, %s, core reset at core cycle %0d: %s, where %s ends with %s or, cut, RESULT 6 and %s",
                         endings[ending], names[pick], position, results_text(seen), names[pick],
                         results_text(own[pick]), results_text(earlier)));
        end
        $display("result crossing, %s, %s: core reset at core cycle %0d after %s, %s (RESULT %0d)", endings[ending],
                 names[pick], position, events[ending], reading, seen[0]);
      end
      $display("result crossing, %s: %0d positions ended by itself, %0d by the core reset, %0d neither",
               endings[ending], kept, cut, neither);
      if (kept == 0) fail($sformatf("result crossing, %s: no core reset came after the result was taken",
                                    endings[ending]));
    end
  endtask

  // PASS_CYCLES keeps the last pass through a core reset while idle and through a search stopped before a pass
  task automatic run_pass_kept();
    logic [31:0] status;
    logic [31:0] searched;
    logic [31:0] idle_reset;
    logic [31:0] aborted;
    run_case("tiny", 140);
    read_register(PASS_CYCLES, searched);
    expect_equal("PASS_CYCLES after a search", searched, header(15));
    pulse_core_reset(MIN_RESET_NS);
    wait_core_ready();
    read_register(PASS_CYCLES, idle_reset);
    expect_equal("PASS_CYCLES after a core reset while idle", idle_reset, header(15));
    arm_bench(1'b1);
    ready_hold = 1'b1;
    issue_command(START);
    while (coef_valid !== 1'b1) @(posedge core_clk);
    write_register(CTRL, ABORT);
    wait_not_busy(70, status);
    expect_equal("abort at the first phase request: STATUS.RESULT", status[7:4], 4);
    read_register(PASS_CYCLES, aborted);
    expect_equal("PASS_CYCLES after an abort at the first phase request", aborted, header(15));
    check_stopped_after(0);
    $display("pass kept: PASS_CYCLES %h after a search, %h after a core reset while idle, %h after RESULT %0d",
             searched, idle_reset, aborted, status[7:4]);
    ready_hold = 1'b0;
    wait_words(1);
    wait_words_drained();
  endtask

  task automatic run_cap_reset();
    int cut;
    logic [31:0] status;
    logic [31:0] data;
    int response;

    // across the arm and done exchange, in cap_clk cycles from the phase request, which the DSP takes mid-frame
    cut = 0;
    for (int i = 0; i < 27; i++) begin
      int last_beat;
      int position;
      load_case("tiny");
      configure_case();
      arm_bench(1'b1);
      mid_frame = 1'b1;
      issue_command(START);
      wait (phase_requests >= 1);
      mid_frame = 1'b0;
      last_beat = capture_last_beat();
      position = sweep_position(i, last_beat);
      wait_until(position == 0 ? request_time + DRIVE_NS : cap_drive_time(request_cap_edge, position),
                 "capture reset across arm and done");
      pulse_cap_reset(MIN_RESET_NS);
      wait_not_busy(140, status);
      $display("capture reset sweep %0d: reset at cap cycle %0d, done at cap cycle %0d (%0d), RESULT %0d", i, position,
               last_beat + 2, position - last_beat - 2, status[7:4]);
      if (status[7:4] != 5 && status[7:4] != 1) fail($sformatf("RESULT %0d after a capture reset", status[7:4]));
      if (status[7:4] == 5) cut = cut + 1;
      if (status[7:4] == 1) check_result(status);
      wait_words_drained();
      wait_core_ready();
      run_case(i % 2 == 0 ? "tiny_b" : "tiny", 140);
    end
    $display("capture reset across arm and done: %0d of 27 searches ended with RESULT 5", cut);

    // STATUS.CAP_RESET follows the pin
    fork
      pulse_cap_reset(MIN_RESET_NS);
      begin
        repeat (2) @(posedge cap_clk);
        repeat (2) @(posedge hclk);
        read_status(status);
        if (status[3] !== 1'b1) fail($sformatf("STATUS %h in a capture reset", status));
      end
    join
    wait_core_ready();

    // START while CAP_RESET is 1 is taken and ends with RESULT 5
    load_case("tiny");
    configure_case();
    wait_core_ready();
    arm_bench(1'b1);
    fork
      pulse_cap_reset(MIN_RESET_NS);
      begin
        repeat (2) @(posedge cap_clk);
        repeat (2) @(posedge hclk);
        ahb_access(1'b1, CTRL, 3'd2, START, data, response);
        if (response != OKAY) fail("START while CAP_RESET is 1 refused");
      end
    join
    wait_not_busy(140, status);
    if (status[7:4] != 5) fail($sformatf("START while CAP_RESET is 1 ended with RESULT %0d", status[7:4]));
    wait_words_drained();
    wait_core_ready();

    // while the search only replays, halfway through the first tap pass
    load_case("retake");
    configure_case();
    arm_bench(1'b1);
    mid_frame = 1'b1;
    issue_command(START);
    wait_requests(header(17) + 1);
    wait (done_known);
    mid_frame = 1'b0;
    repeat (3 * PASS_LENGTH / 2) @(posedge core_clk);
    $display("capture reset while replaying: at core cycle %0d, done seen at core cycle %0d",
             core_cycle - request_cycle, done_cycle - request_cycle);
    pulse_cap_reset(MIN_RESET_NS);
    wait_not_busy(140, status);
    check_cut_short(status, 5);
    wait_words_drained();

    // START sweeping over the capture domain's release
    for (int i = 0; i < 8; i++) begin
      load_case("tiny");
      configure_case();
      pulse_cap_reset(MIN_RESET_NS);
      repeat (i) @(posedge hclk);
      arm_bench(1'b1);
      ahb_access(1'b1, CTRL, 3'd2, START, data, response);
      if (response == OKAY) begin
        wait_not_busy(140, status);
        if (status[7:4] == 1) check_result(status);
        else if (status[7:4] != 5) fail($sformatf("RESULT %0d for a start behind a capture reset", status[7:4]));
      end
      wait_words_drained();
      wait_core_ready();
    end
    run_case("tiny_b", 140);

    // an abandoned capture armed again with its tag while cap_clk stands
    for (int i = 0; i < 8; i++) begin
      int pause_at;
      load_case("tiny");
      configure_case();
      arm_bench(1'b1);
      mid_frame = 1'b1;
      issue_command(START);
      wait (phase_requests >= 1);
      mid_frame = 1'b0;
      pause_at = i < 5 ? 3 + 30 * i : capture_last_beat() - 10 + 4 * (i - 5);
      wait_until(cap_drive_time(request_cap_edge, pause_at), "cap_clk pause");
      cap_clock_run = 1'b0;
      write_register(CTRL, ABORT);
      wait_not_busy(70, status);
      wait_words_drained();
      load_case("tiny_b");
      arm_bench(1'b1);
      issue_command(START);
      wait_requests(1);
      repeat (300) @(posedge core_clk);
      cap_clock_run = 1'b1;
      wait_not_busy(140, status);
      check_result(status);
    end
  endtask

  task automatic run_hclk_reset();
    int started;
    logic [31:0] status;
    logic [31:0] data;
    int response;
    realtime fell;
    int read_end;
    int last;

    // in mid-search, then a new search must not get the old result
    for (int i = 0; i < 2; i++) begin
      load_case("retake");
      configure_case();
      arm_bench(1'b1);
      issue_command(START);
      wait_requests(3 + 4 * i);
      repeat (100) @(posedge core_clk);
      #(DRIVE_NS);
      hresetn = 1'b0;
      #(MIN_RESET_NS);
      @(posedge hclk);
      #(DRIVE_NS);
      hresetn = 1'b1;
      drive_address_now(1'b1, LEVEL, 32'h0005_0155);
      ahb_data_phase(1'b1, 32'h0005_0155, data, response);
      if (response != OKAY) fail("write in the first cycle after hresetn refused");
      expect_register(LEVEL, 32'h0005_0155, "LEVEL written in the first cycle after hresetn");
      read_status(status);
      if (status[0] !== 1'b0 || status[7:4] != 0) fail($sformatf("STATUS %h after hresetn", status));
      load_case("short_b");
      configure_case();
      arm_bench(1'b1);
      ahb_access(1'b1, CTRL, 3'd2, START, data, response);
      if (response != OKAY) begin
        wait_core_ready();
        wait_words_drained();
        arm_bench(1'b1);
        issue_command(START);
      end
      wait_not_busy(270, status);
      check_result(status);
    end

    // a read in the first cycle after hresetn, with hreadyout high and hresp low in the reset
    hresetn = 1'b0;
    fell = $realtime;
    repeat (3) @(posedge hclk);
    repeat (12) begin
      @(posedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("hreadyout low or hresp high in hresetn");
    end
    if ($realtime - fell < MIN_RESET_NS) #(MIN_RESET_NS - ($realtime - fell));
    @(posedge hclk);
    #(DRIVE_NS);
    hresetn = 1'b1;
    drive_address_now(1'b0, ID, 32'h0);
    ahb_data_phase(1'b0, 32'h0, data, response);
    if (response != OKAY || data != (32'h41535610 | replicas)) fail($sformatf("ID read after hresetn gave %h", data));

    // near an hclk edge while START's request is high: no start from a partly cleared configuration
    started = 0;
    for (int i = 0; i < 40; i++) begin
      wait_core_ready();
      wait_words_drained();
      load_case("start21");
      configure_case();
      arm_bench(1'b0);
      allowed_phase = 21;
      wait_core_ready();
      fork
        ahb_access(1'b1, CTRL, 3'd2, START, data, response);
        begin
          // from the cycle before the address phase on, each hclk cycle near its start, a quarter and halfway
          // through, and near its end
          @(posedge hclk);
          #(hclk_period * (i / 4) + (i % 4 == 0 ? NEAR_EDGE_NS : i % 4 == 1 ? hclk_period - NEAR_EDGE_NS
                                     : i % 4 == 2 ? hclk_period / 2 : hclk_period / 4));
          hresetn = 1'b0;
        end
      join
      #(MIN_RESET_NS);
      @(posedge hclk);
      #(DRIVE_NS);
      hresetn = 1'b1;
      wait_core_ready();
      wait_words_drained();
      repeat (20) @(posedge core_clk);
      allowed_phase = -1;
      if (phase_requests != 0) started = started + 1;
      read_status(status);
      if (status[7:4] != 0 || status[0] !== 1'b0) fail($sformatf("STATUS %h after hresetn", status));
    end
    $display("hresetn near START: the search had started in %0d of 40 cases", started);

    // Across a log read's handshake, hresetn falling in each hclk cycle from two before the address phase until
    // the acknowledge has returned low. The hclk domain enters reset on the third edge after the fall.
    run_case("tiny", 140);
    ahb_access(1'b0, LOG, 3'd2, 32'h0, data, response);
    expect_equal("log word read before the sweep", data, case_record(0) [31:0]);
    read_end = int'(picoseconds(sequence_end_time[0] - sequence_start_time[0]) / hclk_period_ps);

    // the acknowledge falls within three core edges of the read's end and reaches hclk two edges later
    last = read_end + int'($ceil(3 * core_period / hclk_period)) + 2;
    for (int i = -2; i <= last; i++) begin
      fork
        begin
          // the address phase is taken on the fourth edge
          repeat (3) @(posedge hclk);
          ahb_access(1'b0, LOG, 3'd2, 32'h0, data, response);
        end
        begin
          // halfway through the cycle, so that the master has seen the end of a read on the edge before
          repeat (4 + i) @(posedge hclk);
          #(hclk_period / 2);
          hresetn = 1'b0;
          #(MIN_RESET_NS);
          @(posedge hclk);
          #(DRIVE_NS);
          hresetn = 1'b1;
        end
      join
      $display("hresetn log read sweep %0d: hclk reset from edge %0d, read ends at hclk edge %0d (%0d), %s", i + 2,
               i + 3, read_end, i + 3 - read_end, response_name(response));
      wait_core_ready();
      ahb_access(1'b0, LOG, 3'd2, 32'h0, data, response);
      if (response != OKAY) fail("log read after hresetn refused");
      expect_equal("log word after hresetn in a read", data, case_record(0) [31:0]);
    end
  endtask

  // a transfer whose address phase is on the bus in the first cycle after hresetn rises
  task automatic drive_address_now(input bit write, input logic [15:0] address, input logic [31:0] data);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
  endtask

  task automatic ahb_data_phase(input bit write, input logic [31:0] wdata, output logic [31:0] rdata,
                                output int response);
    int waits;
    @(posedge hclk);
    if (hready !== 1'b1) fail("address phase in the first cycle after hresetn not taken");
    #(DRIVE_NS);
    drive_idle();
    hwdata = wdata;
    waits = 0;
    do begin
      @(posedge hclk);
      waits = waits + 1;
    end while (hreadyout !== 1'b1 && waits < 100);
    rdata = hrdata;
    response = hresp === 1'b1 ? ERROR : OKAY;
  endtask

  task automatic run_resets();
    logic [31:0] status;
    int which;
    for (int i = 0; i < 10; i++) begin
      load_case(i % 2 == 0 ? "tiny" : "short_a");
      configure_case();
      arm_bench(1'b0);
      ready_percent = 50 + next_random(50);
      phy_mode = next_random(2) == 0 ? PHY_CLEAN : PHY_NOISY;
      issue_command(START);
      repeat (next_random(3000)) @(posedge core_clk);
      #(hclk_period * next_random(2500) / 2500.0);
      which = i < 3 ? 7 : 1 + next_random(7);
      core_reset_window = 1'b1;
      if (which[0]) core_rst_n = 1'b0;
      if (which[1]) cap_rst_n = 1'b0;
      if (which[2]) hresetn = 1'b0;
      #(MIN_RESET_NS);
      core_rst_n = 1'b1;
      cap_rst_n = 1'b1;
      if (which[2]) begin
        @(posedge hclk);
        #(DRIVE_NS);
        hresetn = 1'b1;
      end
      wait_not_busy(270, status);
      wait_words_drained();
      wait_core_ready();
      ready_percent = 100;
      phy_mode = PHY_CLEAN;
      run_case(i % 2 == 0 ? "tiny_b" : "short_c", 270);
    end
  endtask

  // four-state check: no control output unknown once reset has acted
  task automatic run_xcheck();
    repeat (200) begin
      @(posedge hclk);
      if ($isunknown(hreadyout) || $isunknown(hresp)) fail("hreadyout or hresp unknown after reset");
    end
    run_case("tiny", 140);
    run_case("measure_stale", 140);
    repeat (200) begin
      @(posedge hclk);
      if ($isunknown(hreadyout) || $isunknown(hresp) || $isunknown(coef_valid))
        fail("control output unknown after a search");
    end
  endtask

  initial begin
    real watchdog_us;
    watchdog_us = 3000.0;
    void'($value$plusargs("test=%s", test_name));
    build_capture(0, 0, 0);
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("watchdog: %s still running after %0.0f us", test_name, watchdog_us);
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    power_up();
    case (test_name)
      "workload": run_workload();
      "measure": run_measure();
      "gain": run_gain();
      "ahb": run_ahb();
      "phy": run_phy();
      "abort": run_abort();
      "core_reset": run_core_reset();
      "cap_reset": run_cap_reset();
      "hclk_reset": run_hclk_reset();
      "resets": run_resets();
      "xcheck": run_xcheck();
      default: fail($sformatf("no test %s", test_name));
    endcase
    $display("%s: %0d mismatches, %0.1f us simulated", test_name, errors, $realtime / 1000.0);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
