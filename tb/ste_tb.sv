module ste_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CONSTANTS
  localparam int RESET_CYCLES = 16;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_RESULTS = 4096;
  localparam int SWEEP_CYCLES = 14;
  localparam int SAD_CEILING = 65280;       // 16 x 16 x 255, no limit at or above it can flag a point

  localparam logic [11:0] CTRL_ADDR = 12'h000;
  localparam logic [11:0] LIMIT_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] TILES_ADDR = 12'h00C;
  localparam logic [11:0] ERRORS_ADDR = 12'h010;
  localparam logic [11:0] INFO_ADDR = 12'h014;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;

  // DESIGN PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic bus_clk = 1'b0;
  logic bus_rst_n = 1'b0;
  logic fab_clk = 1'b0;
  logic fab_rst_n = 1'b0;
  logic [63:0] tile_tdata = '0;
  logic tile_tvalid = 1'b0;
  logic tile_tready;
  logic tile_tlast = 1'b0;
  logic [63:0] res_tdata;
  logic res_tvalid;
  logic res_tready = 1'b0;
  logic res_tlast;
  logic [255:0] bf_in_data = '0;
  logic bf_in_valid = 1'b0;
  logic [255:0] bf_out_data;
  logic bf_out_valid;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  ste dut (.*);

  // RUN STATE
  string test_name = "";
  bit random_inputs = 1'b0;
  int lanes = 0;
  real core_period = 0.888;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s: %s (at %0t ps)", test_name, message, $time);
    $error("%s", message);
    $finish;
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.13;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.29;
    forever #0.5 bus_clk = ~bus_clk;
  end

  initial begin
    #0.61;
    forever #1.0 fab_clk = ~fab_clk;
  end

  // CASE FILES
  logic [67:0] case_in [MAX_BEATS];
  logic [67:0] case_out [MAX_RESULTS];
  bit case_first_record [MAX_BEATS];
  string case_name = "";
  int case_regularize = 1;
  int case_limit = 65535;
  int case_beats = 0;
  int case_results = 0;
  int case_tiles = 0;

  task automatic read_case(input string name);
    int file;
    int fields;
    int start;
    int count;
    int result_tiles;
    string path;

    path = {"tests/cases/", name, ".cfg"};
    file = $fopen(path, "r");
    if (file == 0)
      fail({"cannot open ", path});
    fields = $fscanf(file, " regularize=%d match_limit=%d beats=%d results=%d", case_regularize, case_limit, case_beats, case_results);
    $fclose(file);
    if (fields != 4)
      fail({"cannot parse ", path});
    if (case_beats < 1 || case_beats >= MAX_BEATS || case_results < 0 || case_results >= MAX_RESULTS)
      fail($sformatf("%s: %0d beats and %0d results do not fit the bench", name, case_beats, case_results));

    for (int index = 0; index < MAX_BEATS; index++)
      case_in[index] = '1;
    for (int index = 0; index < MAX_RESULTS; index++)
      case_out[index] = '1;
    $readmemh({"tests/cases/", name, ".in.hex"}, case_in);
    $readmemh({"tests/cases/", name, ".out.hex"}, case_out);

    // Unread lines keep the all-ones fill, which no 17-digit line can hold.
    for (int index = 0; index <= case_beats; index++)
      if ((case_in[index][67:65] == 3'b000) != (index < case_beats))
        fail($sformatf("%s.in.hex does not hold exactly %0d beats", name, case_beats));
    for (int index = 0; index <= case_results; index++)
      if ((case_out[index][67:65] == 3'b000) != (index < case_results))
        fail($sformatf("%s.out.hex does not hold exactly %0d results", name, case_results));

    // Well-formed tiles and their first record beats
    case_tiles = 0;
    start = 0;
    for (int index = 0; index < case_beats; index++)
      case_first_record[index] = 1'b0;
    for (int index = 0; index < case_beats; index++)
      if (case_in[index][64]) begin
        count = int'(case_in[start][8:0]);
        if (count >= 1 && count <= 256 && index - start + 1 == 1537 + count) begin
          case_first_record[start + 1537] = 1'b1;
          case_tiles++;
        end
        start = index + 1;
      end

    result_tiles = 0;
    for (int index = 0; index < case_results; index++)
      if (case_out[index][64])
        result_tiles++;
    if (result_tiles != case_tiles)
      fail($sformatf("%s: %0d well-formed tiles in, %0d result packets out", name, case_tiles, result_tiles));
    case_name = name;
  endtask

  task automatic read_errors(input string name, output logic [31:0] errors, output int dropped);
    int file;
    int fields;
    int completed;
    string path;

    path = {"tests/cases/", name, ".err"};
    file = $fopen(path, "r");
    if (file == 0)
      fail({"cannot open ", path});
    fields = $fscanf(file, " errors=%d dropped=%d completed=%d", errors, dropped, completed);
    $fclose(file);
    if (fields != 3)
      fail({"cannot parse ", path});
    if (completed != case_tiles)
      fail($sformatf("%s.err counts %0d completed tiles, the stream holds %0d", name, completed, case_tiles));
  endtask

  // CORE SIDE
  logic [65:0] source_queue [$];             // first record, tlast, tdata
  logic [64:0] expect_queue [$];             // tlast, tdata
  int core_reset_left = RESET_CYCLES;
  int core_low_age = 0;
  int core_high_age = 0;
  bit core_checks_on = 1'b0;
  bit hold_tready_low = 1'b0;
  int gap_percent = 0;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int stall_min = 2000;
  int stall_max = 6000;
  int stall_left = 0;
  bit stall_low = 1'b0;
  bit source_holding = 1'b0;
  bit result_pending = 1'b0;
  logic [64:0] pending_beat = '0;
  longint core_cycle = 0;
  int beats_taken = 0;
  int results_taken = 0;
  int record_tiles = 0;
  int tiles_done = 0;
  int blocked_records = 0;
  bit measuring = 1'b0;
  longint first_beat_cycle = -1;
  longint last_result_cycle = 0;
  bit pair_armed = 1'b0;                     // hold the last result beat until pair_release
  bit pair_release = 1'b0;
  bit pair_waiting = 1'b0;
  bit full_rate_fall = 1'b0;                 // tile_tvalid and res_tready stay high up to the third edge after a fall
  bit tile_at_third_edge = 1'b0;
  bit result_at_third_edge = 1'b0;

  function automatic void queue_case();
    for (int index = 0; index < case_beats; index++)
      source_queue.push_back({case_first_record[index], case_in[index][64:0]});
    for (int index = 0; index < case_results; index++)
      expect_queue.push_back(case_out[index][64:0]);
  endfunction

  function automatic void take_result();
    logic [64:0] expected;

    if (expect_queue.size() == 0)
      fail($sformatf("unexpected result beat %0d: %017h", results_taken, {res_tlast, res_tdata}));
    expected = expect_queue.pop_front();
    if ({res_tlast, res_tdata} !== expected)
      fail($sformatf("result beat %0d (tile %0d, point %0d): expected %017h, got %017h",
                     results_taken, tiles_done, expected[55:48], expected, {res_tlast, res_tdata}));
    results_taken++;
    if (res_tlast)
      tiles_done++;
    last_result_cycle = core_cycle;
  endfunction

  function automatic void take_beat();
    logic [65:0] beat;

    beat = source_queue.pop_front();
    if (beat[65]) begin
      if (record_tiles >= 2 && tiles_done < record_tiles - 1)
        fail($sformatf("records of tile %0d taken while tile %0d still owes results", record_tiles, record_tiles - 2));
      record_tiles++;
    end
    if (measuring && first_beat_cycle < 0)
      first_beat_cycle = core_cycle;
    beats_taken++;
  endfunction

  always @(negedge core_clk) begin
    core_cycle++;

    // RESET PORT
    if (random_inputs)
      core_rst_n = $urandom_range(0, 3) != 0;
    else if (core_reset_left > 0) begin
      core_rst_n = 1'b0;
      core_reset_left--;
    end
    else
      core_rst_n = 1'b1;

    if (core_rst_n) begin
      core_high_age++;
      core_low_age = 0;
    end
    else begin
      core_low_age++;
      core_high_age = 0;
    end

    if (random_inputs)
      core_checks_on = 1'b0;
    else if (core_low_age >= 4)
      core_checks_on = 1'b1;

    // RESET ENTRY
    if (core_low_age == 1) begin
      source_queue.delete();
      expect_queue.delete();
      source_holding = 1'b0;
      beats_taken = 0;
      results_taken = 0;
      record_tiles = 0;
      tiles_done = 0;
    end

    // OUTPUT RULES
    // The synchronizer makes the port take three edges to reach the outputs and two to leave them.
    if (core_checks_on) begin
      if (core_low_age >= 4 || (core_high_age >= 1 && core_high_age <= 3)) begin
        if (res_tvalid !== 1'b0)
          fail("res_tvalid is high in core reset");
        if (tile_tready !== 1'b0)
          fail("tile_tready is high in core reset");
      end
      if (core_high_age == 4 && tile_tready !== 1'b0)
        fail("tile_tready rose before a configuration could cross");
      if (hold_tready_low && tile_tready !== 1'b0)
        fail($sformatf("tile_tready is high while the tile must wait (beat %0d)", beats_taken));
      if (result_pending && core_rst_n) begin
        if (res_tvalid !== 1'b1)
          fail($sformatf("res_tvalid dropped before result beat %0d was taken", results_taken));
        else if ({res_tlast, res_tdata} !== pending_beat)
          fail($sformatf("result beat %0d changed while stalled: %017h became %017h",
                         results_taken, pending_beat, {res_tlast, res_tdata}));
      end
    end

    // RESULT SINK
    if (random_inputs)
      res_tready = $urandom_range(0, 1) == 1;
    else if (!core_rst_n)
      res_tready = full_rate_fall && core_low_age <= 3;
    else if (ready_mode == READY_ALWAYS)
      res_tready = 1'b1;
    else if (ready_mode == READY_RANDOM)
      res_tready = $urandom_range(0, 99) < ready_percent;
    else begin
      if (stall_left == 0) begin
        stall_low = !stall_low;
        stall_left = stall_low ? $urandom_range(stall_min, stall_max) : $urandom_range(500, 2500);
      end
      stall_left--;
      res_tready = !stall_low && $urandom_range(0, 99) < ready_percent;
    end

    // The held last result beat and a one-beat tile with tlast are taken on the same edge.
    pair_waiting = 1'b0;
    if (pair_armed && core_rst_n && res_tvalid === 1'b1 && res_tlast === 1'b1 && expect_queue.size() == 1) begin
      res_tready = pair_release;
      pair_waiting = !pair_release;
      if (pair_release) begin
        if (source_queue.size() != 0 || source_holding || tile_tready !== 1'b1)
          fail("the loader is not waiting for a header when the held result beat is released");
        source_queue.push_back({1'b0, 1'b1, 64'd8});
        pair_armed = 1'b0;
        pair_release = 1'b0;
      end
    end

    result_pending = 1'b0;
    if (core_checks_on && core_rst_n && res_tvalid === 1'b1) begin
      if (res_tready)
        take_result();
      else begin
        result_pending = 1'b1;
        pending_beat = {res_tlast, res_tdata};
      end
    end

    // TILE SOURCE
    if (random_inputs || !core_rst_n) begin
      tile_tvalid = random_inputs && $urandom_range(0, 1) == 1;
      tile_tlast = $urandom_range(0, 1) == 1;
      tile_tdata = {$urandom, $urandom};
      source_holding = 1'b0;
      if (full_rate_fall && !random_inputs && core_low_age <= 3) begin
        tile_tvalid = 1'b1;
        tile_tlast = 1'b0;
      end
    end
    else begin
      if (!source_holding) begin
        if (source_queue.size() > 0 && (core_high_age == 1 || $urandom_range(0, 99) >= gap_percent)) begin
          tile_tvalid = 1'b1;
          {tile_tlast, tile_tdata} = source_queue[0][64:0];
        end
        else begin
          tile_tvalid = 1'b0;
          tile_tlast = $urandom_range(0, 1) == 1;
          tile_tdata = {$urandom, $urandom};
        end
      end

      source_holding = 1'b0;
      if (tile_tvalid && tile_tready === 1'b1)
        take_beat();
      else if (tile_tvalid) begin
        source_holding = 1'b1;
        if (source_queue[0][65] && record_tiles >= 2 && tiles_done < record_tiles - 1)
          blocked_records++;
      end
    end

    // THIRD EDGE AFTER THE FALL
    if (core_checks_on && core_low_age == 3) begin
      tile_at_third_edge = tile_tvalid && tile_tready !== 1'b0;
      result_at_third_edge = res_tready && res_tvalid !== 1'b0;
      if (tile_at_third_edge && result_at_third_edge)
        fail("tile beat taken and result beat handed over on the third core_clk edge after core_rst_n fell");
      else if (tile_at_third_edge)
        fail("tile beat taken on the third core_clk edge after core_rst_n fell");
      else if (result_at_third_edge)
        fail("result beat handed over on the third core_clk edge after core_rst_n fell");
    end
  end

  // PASS-THROUGH SIDE
  int bus_reset_left = RESET_CYCLES;
  int bus_low_edges = 0;
  int bus_high_edges = 0;
  bit bus_checks_on = 1'b0;
  int bus_valid_percent = 60;
  int bus_force_left = 0;
  bit sent_valid = 1'b0;
  logic [255:0] sent_data = '0;
  logic [255:0] held_data = '0;
  bit held_known = 1'b0;
  int bus_beats_checked = 0;
  int bus_beats_dropped = 0;

  always @(negedge bus_clk) begin
    // Edge counts describe the port as the last rising edge saw it.
    if (bus_rst_n) begin
      bus_high_edges++;
      bus_low_edges = 0;
    end
    else begin
      bus_low_edges++;
      bus_high_edges = 0;
    end

    if (random_inputs)
      bus_checks_on = 1'b0;
    else if (bus_low_edges >= 3)
      bus_checks_on = 1'b1;

    // OUTPUT RULES
    if (bus_checks_on) begin
      if (bus_low_edges >= 3 || (bus_high_edges >= 1 && bus_high_edges <= 2)) begin
        if (bf_out_valid !== 1'b0)
          fail("bf_out_valid is high in bus reset");
        if (sent_valid && bus_high_edges >= 1)
          bus_beats_dropped++;
        held_known = 1'b0;
      end
      else if (bus_low_edges >= 1) begin
        if (bf_out_valid === 1'b1 && (!sent_valid || bf_out_data !== sent_data))
          fail("bf_out beat on entry to bus reset does not match its input");
        held_known = 1'b0;
      end
      else begin
        if (bf_out_valid !== sent_valid)
          fail($sformatf("bf_out_valid is %b one bus_clk cycle after bf_in_valid %b", bf_out_valid, sent_valid));
        else if (sent_valid) begin
          if (bf_out_data !== sent_data)
            fail($sformatf("bf_out_data beat %0d: expected %064h, got %064h", bus_beats_checked, sent_data, bf_out_data));
          held_data = sent_data;
          held_known = 1'b1;
          bus_beats_checked++;
        end
        else if (held_known && bf_out_data !== held_data)
          fail("bf_out_data changed while bf_out_valid is low");
      end
    end

    // RESET PORT
    if (random_inputs)
      bus_rst_n = $urandom_range(0, 3) != 0;
    else if (bus_reset_left > 0) begin
      bus_rst_n = 1'b0;
      bus_reset_left--;
    end
    else begin
      if (!bus_rst_n)
        bus_force_left = 6;
      bus_rst_n = 1'b1;
    end

    // BEAMFORMER TRAFFIC
    // Beats are forced just after a release so that the dropped edges always carry one.
    sent_valid = bus_force_left > 0 || $urandom_range(0, 99) < bus_valid_percent;
    if (bus_force_left > 0)
      bus_force_left--;
    for (int word = 0; word < 8; word++)
      sent_data[32 * word +: 32] = $urandom;
    bf_in_valid = sent_valid;
    bf_in_data = sent_data;
  end

  // FABRIC SIDE
  logic random_hready = 1'b1;
  bit other_slave_wait = 1'b0;
  int fab_low_edges = 0;
  int fab_high_edges = 0;
  bit fab_checks_on = 1'b0;
  bit data_phase = 1'b0;
  bit data_held = 1'b0;
  bit data_error = 1'b0;
  int data_waits = 0;
  logic [11:0] data_addr = '0;

  assign ahb_hready = random_inputs ? random_hready : ahb_hreadyout && !other_slave_wait;

  always @(posedge fab_clk) begin
    if (fab_rst_n) begin
      fab_high_edges++;
      fab_low_edges = 0;
    end
    else begin
      fab_low_edges++;
      fab_high_edges = 0;
    end
  end

  // The monitor runs just after the falling edge, once the master has driven the next cycle.
  always @(negedge fab_clk) begin
    #0.1;
    if (random_inputs)
      fab_checks_on = 1'b0;
    else if (!fab_checks_on && fab_low_edges >= 6) begin
      fab_checks_on = 1'b1;
      data_phase = 1'b0;
    end

    // RESPONSE RULES
    if (fab_checks_on) begin
      if (data_phase) begin
        if (ahb_hreadyout === 1'b1) begin
          if (data_error && ahb_hresp !== 1'b1)
            fail($sformatf("ERROR response to %03h lacks its second cycle", data_addr));
          if (!data_error && !data_held && ahb_hresp !== 1'b0)
            fail($sformatf("ERROR response to %03h lacks its first cycle", data_addr));
          data_phase = 1'b0;
        end
        else begin
          data_waits++;
          if (ahb_hresp === 1'b1)
            data_error = 1'b1;
          if (data_held) begin
            if (data_waits > 4)
              fail($sformatf("transfer to %03h held over reset for %0d cycles", data_addr, data_waits));
          end
          else if (!data_error || data_waits > 1)
            fail($sformatf("wait state on a transfer to %03h", data_addr));
        end
      end
      else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail("hreadyout low or hresp high with no transfer in its data phase");
    end

    // ADDRESS PHASE
    if (ahb_hready === 1'b1 && ahb_hsel && ahb_htrans[1]) begin
      data_phase = 1'b1;
      data_waits = 0;
      data_error = 1'b0;
      data_addr = ahb_haddr;
      data_held = !fab_rst_n || fab_low_edges > 0 || fab_high_edges <= 2;
    end
  end

  // CONFIGURATION TRANSFER MODEL
  // The steps of a configuration transfer, with each synchronizer sampling on the first edge after
  // a change as a zero-delay simulation does. Only CTRL.enable is followed, through tile_tready
  // while the loader waits for a header with tile_tvalid low.
  bit transfer_model_on = 1'b0;
  bit ctrl_write_phase = 1'b0;              // a CTRL write is in its data phase
  logic written_enable = 1'b1;
  logic model_request = 1'b0;
  logic [1:0] request_samples = '0;
  logic model_acknowledge = 1'b0;
  logic [1:0] acknowledge_samples = '0;
  logic carried_enable = 1'b1;
  logic core_config_valid = 1'b1;
  logic core_enable = 1'b1;
  logic expected_tready = 1'b1;
  logic checked_tready = 1'b1;
  int transfers_started = 0;
  int tready_changes = 0;

  always @(posedge fab_clk) begin
    if (transfer_model_on) begin
      if (ctrl_write_phase)
        written_enable = ahb_hwdata[0];
      ctrl_write_phase = ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_hsize == 3'b010 && ahb_haddr == CTRL_ADDR;

      if (!model_request && !acknowledge_samples[1]) begin
        model_request <= 1'b1;
        carried_enable <= written_enable;
        transfers_started++;
      end
      else if (acknowledge_samples[1])
        model_request <= 1'b0;
      acknowledge_samples <= {acknowledge_samples[0], model_acknowledge};
    end
  end

  always @(posedge core_clk) begin
    if (transfer_model_on) begin
      request_samples <= {request_samples[0], model_request};
      if (core_low_age >= 3 || (core_high_age >= 1 && core_high_age <= 2)) begin
        model_acknowledge <= 1'b0;
        core_config_valid <= 1'b0;
        core_enable <= 1'b1;
        expected_tready <= 1'b0;
      end
      else begin
        model_acknowledge <= request_samples[1];
        if (request_samples[1] && !model_acknowledge) begin
          core_config_valid <= 1'b1;
          core_enable <= carried_enable;
        end
        expected_tready <= core_config_valid && core_enable;
      end
    end
  end

  always @(negedge core_clk) begin
    if (transfer_model_on) begin
      if (tile_tready !== expected_tready)
        fail($sformatf("tile_tready is %b, the configuration transfers give %b (%0d started)",
                       tile_tready, expected_tready, transfers_started));
      if (expected_tready != checked_tready)
        tready_changes++;
      checked_tready = expected_tready;
    end
  end

  // AHB MASTER
  // Idle cycles carry garbage, with the CTRL and MATCH_LIMIT bits that matter set to harmless values.
  task automatic ahb_idle();
    ahb_hsel = $urandom_range(0, 1) == 1;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'($urandom);
    ahb_hwrite = $urandom_range(0, 1) == 1;
    ahb_hsize = 3'($urandom);
    ahb_hwdata = $urandom | 32'h0000_FF03;
  endtask

  task automatic ahb_address(input bit write, input logic [11:0] addr, input logic [2:0] size, input bit at_once);
    if (!at_once)
      @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hwdata = $urandom;
    for (int waits = 0; ahb_hready !== 1'b1; waits++) begin
      if (waits > 8)
        fail($sformatf("address phase to %03h never completes", addr));
      @(negedge fab_clk);
    end
    @(negedge fab_clk);
  endtask

  task automatic ahb_data(input bit write, input logic [31:0] data, output logic [31:0] rdata, output bit error);
    int waits;

    ahb_idle();
    if (write)
      ahb_hwdata = data;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      waits++;
      if (waits > 8)
        fail($sformatf("transfer to %03h never completes", data_addr));
      @(negedge fab_clk);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [2:0] size,
                              input logic [31:0] data, input bit at_once,
                              output logic [31:0] rdata, output bit error);
    ahb_address(write, addr, size, at_once);
    ahb_data(write, data, rdata, error);
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;

    ahb_transfer(1'b1, addr, 3'b010, data, 1'b0, rdata, error);
    if (error)
      fail($sformatf("write to %03h got an ERROR response", addr));
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;

    ahb_transfer(1'b0, addr, 3'b010, 32'd0, 1'b0, data, error);
    if (error)
      fail($sformatf("read of %03h got an ERROR response", addr));
  endtask

  task automatic check_register(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] value;

    ahb_read(addr, value);
    if (value !== expected)
      fail($sformatf("register %03h: expected %08h, read %08h", addr, expected, value));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [2:0] size);
    logic [31:0] rdata;
    bit error;

    ahb_transfer(write, addr, size, 32'd0, 1'b0, rdata, error);
    if (!error)
      fail($sformatf("%s of %03h with hsize %0d got OKAY", write ? "write" : "read", addr, size));
  endtask

  // Register values cross by handshake, so they are polled.
  task automatic wait_register(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;

    for (int poll = 0; poll < 60; poll++) begin
      ahb_read(addr, value);
      if ((value & mask) === expected)
        return;
    end
    fail($sformatf("register %03h: expected %08h under mask %08h, still %08h", addr, expected, mask, value));
  endtask

  task automatic expect_tiles(input int done, input int dropped);
    wait_register(TILES_ADDR, 32'hFFFF_FFFF, {16'(dropped), 16'(done)});
  endtask

  // Both counts in TILES come from one status transfer. A completion and a drop taken on the same
  // core edge are therefore seen in the same read, which TILES read back to back must show.
  task automatic check_tiles_together(input int done, input int dropped);
    logic [31:0] old_counts;
    logic [31:0] new_counts;
    logic [31:0] value;
    bit moved;

    old_counts = {16'(dropped), 16'(done)};
    new_counts = {16'(dropped + 1), 16'(done + 1)};
    gap_percent = 0;
    pair_armed = 1'b1;
    for (int cycle = 0; !pair_waiting; cycle++) begin
      if (cycle > 20000)
        fail("the last result beat of the tile never waits");
      @(posedge core_clk);
    end
    expect_tiles(done, dropped);

    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = TILES_ADDR;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    pair_release = 1'b1;
    moved = 1'b0;
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(negedge fab_clk);
      value = ahb_hrdata;
      if (value === new_counts)
        moved = 1'b1;
      else if (value !== old_counts || moved)
        fail($sformatf("TILES reads %08h between %08h and %08h", value, old_counts, new_counts));
    end
    ahb_idle();
    if (!moved)
      fail("TILES never shows the completion and the drop");
  endtask

  task automatic wait_synced();
    wait_register(STATUS_ADDR, 32'h1, 32'h1);
  endtask

  // MATCH_LIMIT goes first, so that no header waiting on CTRL.enable meets the old limit.
  task automatic program_config(input int regularize, input int limit);
    ahb_write(LIMIT_ADDR, 32'(limit));
    ahb_write(CTRL_ADDR, {30'd0, regularize[0], 1'b1});
    check_register(CTRL_ADDR, {30'd0, regularize[0], 1'b1});
    check_register(LIMIT_ADDR, 32'(limit));
    wait_synced();
  endtask

  task automatic read_lanes();
    logic [31:0] value;

    ahb_read(INFO_ADDR, value);
    lanes = int'(value[7:0]);
    if (value[31:8] != 0 || lanes < 12 || lanes > 16)
      fail($sformatf("INFO reads %08h", value));
  endtask

  // Returns on the falling edge that releases the port, so that the caller can start a transfer in that cycle.
  task automatic fab_reset(input bit at_once, input int inject_cycle);
    if (!at_once)
      @(negedge fab_clk);
    fab_rst_n = 1'b0;
    ahb_idle();
    for (int cycle = 1; cycle < RESET_CYCLES; cycle++) begin
      @(negedge fab_clk);
      ahb_idle();
      if (cycle == inject_cycle) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = CTRL_ADDR;
        ahb_hwrite = 1'b1;
        ahb_hsize = 3'b010;
      end
      if (cycle == inject_cycle + 1)
        ahb_hwdata = 32'd0;
    end
    @(negedge fab_clk);
    ahb_idle();
    fab_rst_n = 1'b1;
  endtask

  // TEST STEPS
  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_beats(input int count);
    int idle;

    idle = 0;
    while (beats_taken < count) begin
      @(posedge core_clk);
      idle++;
      if (idle > 20000)
        fail($sformatf("tile beat %0d of %s is never taken", beats_taken, case_name));
    end
  endtask

  task automatic wait_results_taken(input int count);
    int idle;

    idle = 0;
    while (results_taken < count) begin
      @(posedge core_clk);
      idle++;
      if (idle > 20000)
        fail($sformatf("result beat %0d of %s never arrives", results_taken, case_name));
    end
  endtask

  task automatic wait_results(input int patience);
    int idle;
    int last_results;
    int last_beats;

    idle = 0;
    last_results = results_taken;
    last_beats = beats_taken;
    while (expect_queue.size() > 0 || source_queue.size() > 0) begin
      @(posedge core_clk);
      idle++;
      if (results_taken != last_results || beats_taken != last_beats) begin
        idle = 0;
        last_results = results_taken;
        last_beats = beats_taken;
      end
      if (idle > patience)
        fail($sformatf("%s stalled: %0d tile beats and %0d result beats outstanding after %0d results",
                       case_name, source_queue.size(), expect_queue.size(), results_taken));
    end
  endtask

  task automatic core_reset(input bit requeue);
    @(posedge core_clk);
    core_reset_left = RESET_CYCLES;
    while (core_low_age < 2)
      @(posedge core_clk);
    if (requeue)
      queue_case();
    while (!core_rst_n)
      @(posedge core_clk);
  endtask

  task automatic require_reset_config();
    if (case_regularize != 1 || case_limit < SAD_CEILING)
      fail({case_name, " must use the reset configuration here"});
  endtask

  task automatic check_tiles_consistent(input int dropped);
    logic [31:0] value;

    ahb_read(TILES_ADDR, value);
    if (value != 0 && (int'(value[31:16]) != dropped || int'(value[15:0]) > tiles_done || int'(value[15:0]) < tiles_done - 1))
      fail($sformatf("TILES reads %08h with %0d tiles done and %0d dropped", value, tiles_done, dropped));
  endtask

  task automatic run_throughput(input string name, input string figure);
    real cycles_per_point;
    real limit;

    read_case(name);
    program_config(case_regularize, case_limit);
    measuring = 1'b1;
    queue_case();
    read_lanes();
    wait_results(20000);
    cycles_per_point = real'(last_result_cycle - first_beat_cycle) / real'(case_results);
    $display("FIGURE %s %0.2f", figure, cycles_per_point);
    if (name == "workload") begin
      $display("FIGURE lanes %0d", lanes);
      limit = 244.0 * 16.0 / real'(lanes);
      if (cycles_per_point > limit)
        fail($sformatf("%0.2f cycles per point is over the limit of %0.2f", cycles_per_point, limit));
    end
    expect_tiles(case_tiles, 0);
  endtask

  task automatic run_case(input string name);
    read_case(name);
    program_config(case_regularize, case_limit);
    gap_percent = 10;
    ready_mode = READY_STALLS;
    ready_percent = 60;
    stall_min = 100;
    stall_max = 1500;
    queue_case();
    wait_results(20000);
    expect_tiles(case_tiles, 0);
  endtask

  task automatic run_backpressure();
    int done;

    read_case("backpressure");
    program_config(case_regularize, case_limit);
    gap_percent = 30;
    ready_mode = READY_STALLS;
    ready_percent = 70;
    stall_low = 1'b1;
    stall_left = 1_000_000;
    queue_case();

    // The first stall lasts until the third tile has waited at its record phase.
    for (int cycle = 0; blocked_records < 1000; cycle++) begin
      if (cycle > 40000)
        fail("no record phase ever waited for unsent results");
      @(posedge core_clk);
    end
    stall_left = 1;
    wait_results(20000);
    $display("record phases held for unsent results: %0d cycles", blocked_records);
    expect_tiles(case_tiles, 0);
    done = case_tiles;

    // SLOW DRAIN
    // Unsearched points finish about as fast as a trickle of result beats leaves. The streamer
    // then reads a point-table half in random cycles while the sequencer still reads records
    // from it and writes results to it.
    read_case("outside");
    program_config(case_regularize, case_limit);
    gap_percent = 0;
    ready_mode = READY_RANDOM;
    ready_percent = 0;
    queue_case();
    wait_beats(beats_taken + case_beats / case_tiles);
    core_wait(3000);
    ready_percent = 1;
    wait_results(20000);
    expect_tiles(done + case_tiles, 0);
  endtask

  task automatic run_malformed();
    logic [31:0] errors;
    logic [31:0] lowest;
    int dropped;

    read_case("malformed");
    read_errors("malformed", errors, dropped);
    program_config(case_regularize, case_limit);
    gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    queue_case();
    wait_results(20000);
    wait_register(ERRORS_ADDR, 32'hFFFF_FFFF, errors);
    expect_tiles(case_tiles, dropped);

    // W1C
    ahb_write(ERRORS_ADDR, 32'd0);
    check_register(ERRORS_ADDR, errors);
    lowest = errors & -errors;
    ahb_write(ERRORS_ADDR, lowest);
    check_register(ERRORS_ADDR, errors & ~lowest);
    ahb_write(ERRORS_ADDR, 32'hFFFF_FFFF);
    check_register(ERRORS_ADDR, 32'd0);
    core_wait(200);
    check_register(ERRORS_ADDR, 32'd0);

    // COMPLETION AND DROP ON ONE EDGE
    queue_case();
    check_tiles_together(2 * case_tiles - 1, 2 * dropped);
    wait_results(20000);
    expect_tiles(2 * case_tiles, 2 * dropped + 1);
    wait_register(ERRORS_ADDR, 32'hFFFF_FFFF, errors | 32'h1);
  endtask

  // CTRL.enable is toggled at random fabric edges, and tile_tready must follow each transfer on the
  // exact core edge. Two core resets fall among the writes, so some transfers wait in reset.
  task automatic check_transfer_timing();
    logic enable;

    // The first transfer after a fabric reset starts on the first fabric edge out of reset.
    fab_reset(1'b0, -1);
    repeat (2) @(negedge fab_clk);
    ctrl_write_phase = 1'b0;
    written_enable = 1'b1;
    model_request = 1'b0;
    request_samples = '0;
    model_acknowledge = 1'b0;
    acknowledge_samples = '0;
    carried_enable = 1'b1;
    core_config_valid = 1'b1;
    core_enable = 1'b1;
    expected_tready = 1'b1;
    checked_tready = 1'b1;
    transfers_started = 0;
    tready_changes = 0;
    transfer_model_on = 1'b1;

    enable = 1'b1;
    for (int write = 0; write < 64; write++) begin
      if (write == 20 || write == 40) begin
        @(posedge core_clk);
        core_reset_left = RESET_CYCLES;
      end
      repeat ($urandom_range(0, 16)) @(negedge fab_clk);
      enable = !enable;
      ahb_write(CTRL_ADDR, {30'd0, 1'($urandom_range(0, 1)), enable});
    end
    ahb_write(CTRL_ADDR, 32'h3);
    wait_synced();
    core_wait(20);
    transfer_model_on = 1'b0;

    $display("transfer timing: %0d transfers, %0d tile_tready changes checked", transfers_started, tready_changes);
    if (tready_changes < 20)
      fail($sformatf("only %0d tile_tready changes while CTRL.enable was toggled", tready_changes));
  endtask

  task automatic run_config();
    logic [31:0] value;
    bit error;
    int busy_reads;
    int regularize_a;
    int limit_a;
    int config_a_beats;
    int config_a_results;

    // RESET VALUES
    read_lanes();
    check_register(CTRL_ADDR, 32'h3);
    check_register(LIMIT_ADDR, 32'hFFFF);
    check_register(ERRORS_ADDR, 32'd0);
    check_register(TILES_ADDR, 32'd0);

    // UNMAPPED AND READ-ONLY
    check_register(12'h018, 32'd0);
    check_register(12'h01C, 32'd0);
    check_register(12'h100, 32'd0);
    check_register(12'hFFC, 32'd0);
    ahb_write(12'h018, 32'hFFFF_FFFF);
    ahb_write(12'hFFC, 32'hFFFF_FFFF);
    ahb_write(INFO_ADDR, 32'hFFFF_FFFF);
    ahb_write(TILES_ADDR, 32'hFFFF_FFFF);
    ahb_write(ERRORS_ADDR, 32'hFFFF_FFFF);
    check_register(12'h018, 32'd0);
    check_register(INFO_ADDR, 32'(lanes));
    check_register(TILES_ADDR, 32'd0);
    check_register(ERRORS_ADDR, 32'd0);
    check_register(CTRL_ADDR, 32'h3);
    check_register(LIMIT_ADDR, 32'hFFFF);

    // ERROR RESPONSES
    expect_error(1'b1, CTRL_ADDR, 3'b000);
    expect_error(1'b1, CTRL_ADDR, 3'b001);
    expect_error(1'b1, LIMIT_ADDR, 3'b011);
    expect_error(1'b0, LIMIT_ADDR, 3'b000);
    expect_error(1'b1, 12'h002, 3'b010);
    expect_error(1'b1, 12'h005, 3'b010);
    expect_error(1'b0, 12'h00E, 3'b010);
    expect_error(1'b1, 12'h019, 3'b010);
    check_register(CTRL_ADDR, 32'h3);
    check_register(LIMIT_ADDR, 32'hFFFF);

    // WAIT STATES FROM ANOTHER SLAVE
    other_slave_wait = 1'b1;
    fork
      ahb_write(LIMIT_ADDR, 32'h1357);
      begin
        repeat (4) @(negedge fab_clk);
        other_slave_wait = 1'b0;
      end
    join
    check_register(LIMIT_ADDR, 32'h1357);

    // FIELDS AND READ AFTER WRITE
    read_case("config_a");
    regularize_a = case_regularize;
    limit_a = case_limit;
    config_a_beats = case_beats;
    config_a_results = case_results;
    ahb_address(1'b1, LIMIT_ADDR, 3'b010, 1'b0);
    ahb_hwdata = {16'hA5C3, 16'(limit_a)};
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = LIMIT_ADDR;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    if (ahb_hreadyout !== 1'b1)
      fail("wait state on a MATCH_LIMIT write");
    @(negedge fab_clk);
    ahb_data(1'b0, 32'd0, value, error);
    if (error || value !== 32'(limit_a))
      fail($sformatf("read in the cycle after a MATCH_LIMIT write returns %08h", value));
    ahb_write(CTRL_ADDR, {28'hFFF_FFFF, 2'b00, regularize_a[0], 1'b1});
    ahb_read(STATUS_ADDR, value);
    if (value[0] !== 1'b0)
      fail("STATUS.cfg_synced is already set in the read that follows a write");
    check_register(CTRL_ADDR, {30'd0, regularize_a[0], 1'b1});
    wait_synced();

    // CONFIGURATION LATCHED AT THE HEADER
    gap_percent = 5;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    queue_case();
    wait_beats(64);
    ahb_write(CTRL_ADDR, {30'd0, !regularize_a[0], 1'b0});
    ahb_write(LIMIT_ADDR, 32'd0);
    wait_synced();
    if (beats_taken >= config_a_beats)
      fail("config_a finished loading before CTRL.enable could be cleared");

    // ENABLE HOLDS THE NEXT HEADER
    read_case("config_b");
    queue_case();
    wait_beats(config_a_beats);
    wait_results_taken(config_a_results);
    @(posedge core_clk);
    hold_tready_low = 1'b1;
    wait_register(STATUS_ADDR, 32'h2, 32'h0);
    core_wait(400);
    hold_tready_low = 1'b0;
    if (beats_taken != config_a_beats)
      fail("a header was taken with CTRL.enable = 0");

    program_config(case_regularize, case_limit);
    wait_beats(config_a_beats + 100);

    // Five owed results cover the status round trip, so the search is still running.
    busy_reads = 0;
    while (expect_queue.size() >= 5) begin
      ahb_read(STATUS_ADDR, value);
      if (expect_queue.size() >= 5 && value[1] !== 1'b1)
        fail($sformatf("STATUS reads %08h while config_b is loaded and searched", value));
      busy_reads++;
    end
    if (busy_reads < 100)
      fail($sformatf("only %0d STATUS reads while config_b was busy", busy_reads));
    wait_results(20000);
    expect_tiles(2, 0);
    wait_register(STATUS_ADDR, 32'h2, 32'h0);
    check_register(ERRORS_ADDR, 32'd0);

    check_transfer_timing();
  endtask

  task automatic run_reset_core();
    bit shows_limit;
    int base;
    longint first_cycle;
    int first_beats;
    int period;

    read_case("short");
    shows_limit = 1'b0;
    for (int index = 0; index < case_results; index++)
      if (case_out[index][60])
        shows_limit = 1'b1;
    if (case_limit >= SAD_CEILING || !shows_limit)
      fail("short does not show its match limit");
    program_config(case_regularize, case_limit);
    gap_percent = 5;
    ready_mode = READY_RANDOM;
    ready_percent = 90;

    // DURING BAND LOAD
    queue_case();
    wait_beats(600);
    core_reset(1'b1);
    wait_results(20000);
    expect_tiles(1, 0);

    // DURING SEARCH
    base = beats_taken;
    queue_case();
    wait_beats(base + case_beats);
    core_wait(150);
    core_reset(1'b1);
    wait_results(20000);
    expect_tiles(1, 0);

    // DURING A RESULT PACKET
    base = results_taken;
    ready_mode = READY_ALWAYS;
    queue_case();
    wait_results_taken(base + 5);
    ready_mode = READY_RANDOM;
    ready_percent = 0;
    for (int cycle = 0; res_tvalid !== 1'b1; cycle++) begin
      if (cycle > 2000)
        fail("no result beat is waiting when the packet is to be cut");
      @(negedge core_clk);
    end
    core_reset(1'b1);
    ready_percent = 90;
    wait_results(20000);
    expect_tiles(1, 0);

    // FULL RATE THROUGH THE FALL
    // Tile 3 needs the halves of tile 1, so its band loads at one beat per cycle while the held packet
    // of tile 1 leaves. The third edge after the fall comes four edges after core_reset is called,
    // and the wait puts it on the fourth result beat.
    base = beats_taken;
    gap_percent = 0;
    ready_mode = READY_RANDOM;
    ready_percent = 0;
    repeat (3)
      queue_case();
    wait_beats(base + 2 * case_beats + 1024);

    base = results_taken;
    ready_mode = READY_ALWAYS;
    wait_results_taken(base + 1);
    first_cycle = core_cycle;
    first_beats = beats_taken;
    wait_results_taken(base + 2);
    period = int'(core_cycle - first_cycle);
    core_wait(2 * period - 4);
    if (beats_taken - first_beats != int'(core_cycle - first_cycle))
      fail("tile 3 is not taken at one beat per cycle while the result packet leaves");

    full_rate_fall = 1'b1;
    core_reset(1'b1);
    full_rate_fall = 1'b0;
    wait_results(20000);
    expect_tiles(1, 0);

    check_register(CTRL_ADDR, {30'd0, case_regularize[0], 1'b1});
    check_register(LIMIT_ADDR, 32'(case_limit));
  endtask

  task automatic run_reset_fab();
    logic [31:0] value;
    bit error;
    int dropped_beats;

    read_case("grid");
    require_reset_config();
    read_lanes();
    gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 85;

    // STICKY ERROR
    source_queue.push_back({1'b0, 1'b0, 64'd8});
    for (int beat = 1; beat < 1124; beat++)
      source_queue.push_back({1'b0, 1'b0, $urandom, $urandom});
    source_queue.push_back({1'b0, 1'b1, 64'd0});
    dropped_beats = source_queue.size();
    wait_beats(dropped_beats);
    wait_register(ERRORS_ADDR, 32'hFFFF_FFFF, 32'h1);
    expect_tiles(0, 1);

    // Registers written after the last header cannot change the results.
    queue_case();
    wait_beats(dropped_beats + 600);
    ahb_write(LIMIT_ADDR, 32'hFFF0);
    ahb_write(CTRL_ADDR, 32'h1);
    check_register(LIMIT_ADDR, 32'hFFF0);
    check_register(CTRL_ADDR, 32'h1);

    // WRITE CUT BY RESET DURING BAND LOAD
    ahb_address(1'b1, LIMIT_ADDR, 3'b010, 1'b0);
    fab_reset(1'b1, -1);
    check_tiles_consistent(1);
    check_register(LIMIT_ADDR, 32'hFFFF);
    check_register(CTRL_ADDR, 32'h3);
    check_register(ERRORS_ADDR, 32'd0);

    // WRITE IN THE FIRST CYCLE DURING SEARCH
    wait_beats(dropped_beats + case_beats);
    wait_results_taken(10);
    fab_reset(1'b0, -1);
    ahb_transfer(1'b1, LIMIT_ADDR, 3'b010, 32'hFFF3, 1'b1, value, error);
    if (error)
      fail("write in the first cycle after fab_rst_n rose got an ERROR response");
    check_register(LIMIT_ADDR, 32'hFFF3);
    check_tiles_consistent(1);

    // READ CUT BY RESET, READ IN THE FIRST CYCLE
    wait_results_taken(30);
    ahb_address(1'b0, INFO_ADDR, 3'b010, 1'b0);
    fab_reset(1'b1, -1);
    ahb_transfer(1'b0, INFO_ADDR, 3'b010, 32'd0, 1'b1, value, error);
    if (error || value !== 32'(lanes))
      fail($sformatf("read in the first cycle after fab_rst_n rose returns %08h", value));
    check_register(LIMIT_ADDR, 32'hFFFF);

    // TRANSFER WHILE THE PORT IS LOW
    wait_results_taken(50);
    fab_reset(1'b0, 8);
    check_register(CTRL_ADDR, 32'h3);
    check_register(LIMIT_ADDR, 32'hFFFF);

    wait_results(20000);
    expect_tiles(case_tiles, 1);
    check_register(ERRORS_ADDR, 32'd0);
  endtask

  task automatic run_reset_bus();
    read_case("short");
    program_config(case_regularize, case_limit);
    gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    queue_case();
    queue_case();
    for (int pulse = 0; pulse < 4; pulse++) begin
      repeat ($urandom_range(200, 600)) @(posedge bus_clk);
      bus_reset_left = RESET_CYCLES;
      while (bus_reset_left > 0 || !bus_rst_n)
        @(posedge bus_clk);
    end
    wait_results(20000);
    expect_tiles(2, 0);
    if (bus_beats_dropped < 2 * 4 || bus_beats_checked < 1000)
      fail($sformatf("only %0d pass-through beats checked and %0d dropped", bus_beats_checked, bus_beats_dropped));
  endtask

  task automatic run_short(input int done);
    queue_case();
    wait_results(20000);
    expect_tiles(done, 0);
  endtask

  task automatic run_reset_all();
    logic [31:0] value;
    bit error;
    int done;

    // RANDOM START
    core_reset_left = 0;
    bus_reset_left = 0;
    random_inputs = 1'b1;
    repeat (64) begin
      @(negedge fab_clk);
      fab_rst_n = $urandom_range(0, 3) != 0;
      random_hready = $urandom_range(0, 1) == 1;
      ahb_hsel = $urandom_range(0, 1) == 1;
      ahb_htrans = 2'($urandom);
      ahb_haddr = 12'($urandom);
      ahb_hwrite = $urandom_range(0, 1) == 1;
      ahb_hsize = 3'($urandom);
      ahb_hwdata = $urandom;
    end

    // ALL RESETS TOGETHER
    @(posedge core_clk);
    core_reset_left = RESET_CYCLES;
    bus_reset_left = RESET_CYCLES;
    random_inputs = 1'b0;
    fab_reset(1'b0, -1);
    while (!core_rst_n || !bus_rst_n)
      @(posedge core_clk);
    check_register(CTRL_ADDR, 32'h3);
    check_register(LIMIT_ADDR, 32'hFFFF);
    read_case("short");
    program_config(case_regularize, case_limit);
    gap_percent = 5;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    run_short(1);

    // CORE RELEASED WHILE THE FABRIC IS IN RESET
    fork
      core_reset(1'b0);
      begin
        @(negedge fab_clk);
        fab_rst_n = 1'b0;
        ahb_idle();
        for (int cycle = 1; cycle < 40; cycle++) begin
          @(negedge fab_clk);
          ahb_idle();
          if (core_low_age >= 4)
            hold_tready_low = 1'b1;
        end
        @(negedge fab_clk);
        fab_rst_n = 1'b1;
        repeat (2) @(negedge fab_clk);
        hold_tready_low = 1'b0;
      end
    join
    check_register(LIMIT_ADDR, 32'hFFFF);
    program_config(case_regularize, case_limit);
    run_short(1);

    // CORE RESET SWEEP
    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
      core_reset(1'b0);
      core_wait(offset);
      core_reset(1'b1);
      wait_results(20000);
      expect_tiles(1, 0);
      check_register(LIMIT_ADDR, 32'(case_limit));
    end

    // FABRIC RESET SWEEP
    done = tiles_done;
    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
      fab_reset(1'b0, -1);
      repeat (offset) begin
        @(negedge fab_clk);
        ahb_idle();
      end
      fab_reset(1'b0, -1);
      ahb_transfer(1'b1, LIMIT_ADDR, 3'b010, 32'(case_limit), 1'b1, value, error);
      if (error)
        fail("write in the first cycle after fab_rst_n rose got an ERROR response");
      check_register(CTRL_ADDR, 32'h3);
      check_register(ERRORS_ADDR, 32'd0);
      program_config(case_regularize, case_limit);
      done++;
      run_short(done);
    end
  endtask

  // MAIN
  initial begin
    int seed;
    int limit_us;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    case (test_name)
      "workload", "reset_all": limit_us = 250;
      "backpressure": limit_us = 150;
      default: limit_us = 100;
    endcase
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog after %0d us", limit_us));
      end
    join_none

    if (test_name != "reset_all") begin
      fab_reset(1'b1, -1);
      while (!core_rst_n || !bus_rst_n)
        @(posedge core_clk);
    end

    case (test_name)
      "workload": run_throughput("workload", "cycles_per_point");
      "grid": run_throughput("grid", "grid_cycles_per_point");
      "backpressure": run_backpressure();
      "flat", "edges", "xfit": run_case(test_name);
      "malformed": run_malformed();
      "config": run_config();
      "reset_core": run_reset_core();
      "reset_fab": run_reset_fab();
      "reset_bus": run_reset_bus();
      "reset_all": run_reset_all();
      default: fail("unknown test");
    endcase

    $display("%s: %0d result beats and %0d pass-through beats checked", test_name, results_taken, bus_beats_checked);
    $display("BENCH PASS");
    $finish;
  end

endmodule
