module pteropod_fes_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = 1025;
  localparam int SLOTS = 8192;
  localparam int MAX_FIRINGS = 32;
  localparam int MAX_APERTURES = 8;
  localparam int TAPS = 2;
  localparam int BIST_LIMIT_CYCLES = 25000;
  localparam int BIST_BUSY_CYCLES = 21136;
  localparam real ADC_PERIOD = 10.0;
  localparam real SPI_HALF = 25.0;
  localparam real SPI_LAST_EDGE = 175.0 * SPI_HALF;

  localparam int REG_ID = 0;
  localparam int REG_CTRL = 1;
  localparam int REG_COMMAND = 2;
  localparam int REG_STATUS = 3;
  localparam int REG_BIST_RESULT = 4;
  localparam int REG_FIRING_COUNT = 5;
  localparam int REG_DROP_COUNT = 6;
  localparam int REG_OVERRUN_COUNT = 7;
  localparam int REG_APERTURE_COUNT = 8;
  localparam int REG_CAL_CONFIG = 9;
  localparam int REG_CAL_TARGET = 10;
  localparam int REG_SEQ_POINTER = 11;

  localparam int SPACE_REGISTERS = 0;
  localparam int SPACE_SEQUENCE = 1;
  localparam int SPACE_CORRECTION = 2;
  localparam int SPACE_ACCUMULATOR = 3;

  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_FIRING = 1;
  localparam int STATUS_DRAIN = 2;
  localparam int STATUS_BIST_BUSY = 3;
  localparam int STATUS_BIST_DONE = 4;
  localparam int STATUS_BIST_REFUSED = 5;

  localparam logic [63:0] ID_VALUE = 64'h4645_5331;
  localparam logic [63:0] COMMAND_SOFT_RESET = 64'h1;
  localparam logic [63:0] COMMAND_BIST_START = 64'h2;
  localparam logic [63:0] COMMAND_CLEAR_COUNTERS = 64'h4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        adc_clk = 1'b0;
  logic        adc_frame = 1'b0;
  logic [11:0] adc_data_a = '0;
  logic [11:0] adc_data_b = '0;
  wire         out_clk;
  wire         out_valid;
  wire         out_aperture;
  wire  [15:0] out_data;
  wire  [6:0]  cath_sel;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  logic        test_mode = 1'b0;
  logic        scan_enable = 1'b0;

  pteropod_fes dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .adc_clk      (adc_clk),
    .adc_frame    (adc_frame),
    .adc_data_a   (adc_data_a),
    .adc_data_b   (adc_data_b),
    .out_clk      (out_clk),
    .out_valid    (out_valid),
    .out_aperture (out_aperture),
    .out_data     (out_data),
    .cath_sel     (cath_sel),
    .spi_sck      (spi_sck),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .test_mode    (test_mode),
    .scan_enable  (scan_enable)
  );

  // run state
  string test_name = "";
  string then_name = "";
  int errors = 0;
  bit clocks_ready = 1'b0;
  bit checks_on = 1'b0;
  real clk_period = 8.333;
  real watchdog_ns = 3.0e6;

  // case files, one bit or nibble wider than their words so that a missing line shows
  logic [35:0] params [0:15];
  logic [67:0] seq_table [0:63];
  logic [67:0] corr_table [0:63];
  logic [31:0] firings [0:MAX_FIRINGS*WORDS-1];
  logic [99:0] spi_writes [0:15];
  logic [23:0] expect_slots [0:MAX_APERTURES*SLOTS-1];
  logic [11:0] expect_select [0:MAX_FIRINGS];
  logic [67:0] expect_corr [0:63];
  logic [67:0] expect_acc [0:63];

  int firing_total = 0;
  int firing_period = 4000;
  bit cal_enable = 1'b0;
  logic [63:0] cal_config = '0;
  logic [63:0] cal_target = '0;
  int aperture_total = 0;
  int drop_total = 0;
  int overrun_total = 0;
  int firing_count_total = 0;
  int stop_after = -1;
  int write_total = 0;
  int sequence_length = 0;
  bit element_used [0:63];
  logic [63:0] sequence_now [0:63];
  int constant_element = -1;

  // error report

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    if (errors == 40)
      $display("BENCH ERROR further errors are counted, not printed");
  endfunction

  function automatic void expect_value(string what, logic [63:0] seen, logic [63:0] expected);
    if (seen !== expected)
      fail($sformatf("%s: expected %h, seen %h", what, expected, seen));
  endfunction

  function automatic real real_modulo(real value, real base);
    return value - base * $floor(value / base);
  endfunction

  // clk rises at (n + 0.5) periods; index of the last rise at or before t
  function automatic longint rise_index(real t);
    return longint'($floor((t - clk_period / 2.0 + 0.002) / clk_period));
  endfunction

  // case loading

  task automatic load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    foreach (params[i]) params[i] = '1;
    foreach (seq_table[i]) seq_table[i] = '1;
    foreach (corr_table[i]) corr_table[i] = '1;
    foreach (firings[i]) firings[i] = '1;
    foreach (spi_writes[i]) spi_writes[i] = '1;
    foreach (expect_slots[i]) expect_slots[i] = '1;
    foreach (expect_select[i]) expect_select[i] = '1;
    foreach (expect_corr[i]) expect_corr[i] = '1;
    foreach (expect_acc[i]) expect_acc[i] = '1;
    $readmemh({folder, "params.hex"}, params);
    $readmemh({folder, "seq_table.hex"}, seq_table);
    $readmemh({folder, "corr_table.hex"}, corr_table);
    $readmemh({folder, "firings.hex"}, firings);
    $readmemh({folder, "spi_writes.hex"}, spi_writes);
    $readmemh({folder, "expect_slots.hex"}, expect_slots);
    $readmemh({folder, "expect_select.hex"}, expect_select);
    $readmemh({folder, "expect_corr.hex"}, expect_corr);
    $readmemh({folder, "expect_acc.hex"}, expect_acc);

    foreach (params[i])
      if (params[i][35:32] != 0) begin
        fail($sformatf("case %s: params.hex missing or short", name));
        return;
      end
    firing_total = int'(params[0][31:0]);
    firing_period = int'(params[1][31:0]);
    cal_enable = params[2][0];
    cal_config = {32'h0, params[3][31:0]};
    cal_target = {32'h0, params[4][31:0]};
    aperture_total = int'(params[5][31:0]);
    drop_total = int'(params[6][31:0]);
    overrun_total = int'(params[7][31:0]);
    firing_count_total = int'(params[8][31:0]);
    stop_after = params[9][31:0] == 32'hFFFF_FFFF ? -1 : int'(params[9][31:0]);
    write_total = int'(params[10][31:0]);
    sequence_length = int'(params[12][31:0]);
    if (params[11][31:0] != TAPS)
      fail($sformatf("case %s was generated for TAPS %0d, the design has %0d", name, params[11][31:0], TAPS));
    if (firing_total > MAX_FIRINGS || aperture_total > MAX_APERTURES || write_total > 16
        || sequence_length < 1 || sequence_length > 64 || firing_period < WORDS + 100)
      fail($sformatf("case %s: parameters out of range", name));

    for (int i = 0; i < 64; i++)
      if (seq_table[i][67:64] != 0 || corr_table[i][67:64] != 0 || expect_corr[i][67:64] != 0
          || expect_acc[i][67:64] != 0) begin
        fail($sformatf("case %s: a table file is missing or short", name));
        break;
      end
    if (firings[firing_total*WORDS-1][31:24] != 0)
      fail($sformatf("case %s: firings.hex missing or short", name));
    if (aperture_total > 0 && expect_slots[aperture_total*SLOTS-1][23:20] != 0)
      fail($sformatf("case %s: expect_slots.hex missing or short", name));
    if (expect_select[firing_total][11:8] != 0)
      fail($sformatf("case %s: expect_select.hex missing or short", name));
    if (spi_writes[15][99:96] != 0)
      fail($sformatf("case %s: spi_writes.hex missing or short", name));

    // elements whose corrections the case uses
    foreach (element_used[i]) element_used[i] = 1'b0;
    for (int i = 0; i < sequence_length; i++) begin
      element_used[seq_table[i][5:0]] = 1'b1;
      element_used[seq_table[i][17:12]] = 1'b1;
    end
    for (int i = 0; i < firing_total; i++) begin
      element_used[firings[i*WORDS][5:0]] = 1'b1;
      element_used[firings[i*WORDS][17:12]] = 1'b1;
    end
    for (int i = 0; i < write_total; i++)
      if (int'(spi_writes[i][79:76]) == SPACE_CORRECTION)
        element_used[spi_writes[i][69:64]] = 1'b1;
      else begin
        element_used[spi_writes[i][5:0]] = 1'b1;
        element_used[spi_writes[i][17:12]] = 1'b1;
      end
  endtask

  // clocks

  initial begin
    real edge_time;
    edge_time = 0.0;
    wait (clocks_ready);
    forever begin
      edge_time += clk_period / 2.0;
      #(edge_time - $realtime);
      clk = ~clk;
    end
  end

  // adc_clk can stop after any cycle; in the phase sweep one low phase before each marker is stretched
  bit adc_running = 1'b0;
  real adc_period = ADC_PERIOD;
  real adc_high = ADC_PERIOD / 2.0;
  bit phase_sweep = 1'b0;
  int adc_cycle = 0;
  real phase_target [0:MAX_FIRINGS-1];

  initial begin
    wait (clocks_ready);
    #1.3;
    forever begin
      if (!adc_running)
        wait (adc_running);
      adc_clk = 1'b1;
      #(adc_high);
      adc_clk = 1'b0;
      if (phase_sweep)
        #(phase_stretch());
      #(adc_period - adc_high);
    end
  end

  // adc words: a schedule of firings from the case, idle words around them
  int schedule_first = 0;
  int schedule_count = 0;
  int schedule_cycle = 0;
  int schedule_period = 4000;
  int adc_firing = -1;
  int adc_word = 0;
  int stray_firing = -1;
  int stray_word = 0;
  bit run_off = 1'b0;
  real data_delay = 2.0;
  real frame_rise_delay = 2.0;
  real frame_fall_delay = 2.0;

  // firings at listed adc cycles, with the times at which each header is sampled and each last
  // sample reaches the core
  int listed_count = 0;
  int listed_marker [0:MAX_FIRINGS-1];
  real listed_header_time [0:MAX_FIRINGS-1];
  real listed_arrival_time [0:MAX_FIRINGS-1];

  function automatic int marker_cycle(int firing);
    return schedule_cycle + (firing - schedule_first) * schedule_period;
  endfunction

  function automatic real phase_stretch();
    int offset;
    int firing;
    real frame_rise;
    offset = adc_cycle + 6 - schedule_cycle;
    if (schedule_count == 0 || offset < 0 || offset % schedule_period != 0)
      return 0.0;
    firing = offset / schedule_period;
    if (firing >= schedule_count)
      return 0.0;
    frame_rise = $realtime + ADC_PERIOD - adc_high + 5 * ADC_PERIOD + frame_rise_delay;
    phase_target[firing] = ((firing * 5) % 16 + 0.5) * clk_period / 16.0;
    return real_modulo(phase_target[firing] - real_modulo(frame_rise - clk_period / 2.0, clk_period), clk_period);
  endfunction

  task automatic launch_word(logic [23:0] word, logic frame);
    real frame_delay;
    if (frame == adc_frame) begin
      #(data_delay);
      {adc_data_b, adc_data_a} = word;
    end else begin
      frame_delay = frame ? frame_rise_delay : frame_fall_delay;
      if (frame_delay <= data_delay) begin
        #(frame_delay);
        adc_frame = frame;
        #(data_delay - frame_delay);
        {adc_data_b, adc_data_a} = word;
      end else begin
        #(data_delay);
        {adc_data_b, adc_data_a} = word;
        #(frame_delay - data_delay);
        adc_frame = frame;
      end
    end
  endtask

  initial begin
    int offset;
    int firing;
    logic [23:0] word;
    logic frame;
    forever begin
      @(posedge adc_clk);
      adc_cycle++;
      word = {12'(adc_cycle * 37), ~12'(adc_cycle)};
      frame = 1'b0;
      adc_firing = -1;
      offset = adc_cycle - schedule_cycle;
      for (int f = 0; f < listed_count; f++) begin
        if (adc_cycle == listed_marker[f] + 1)
          listed_header_time[f] = $realtime;
        if (adc_cycle == listed_marker[f] + WORDS + 1)
          listed_arrival_time[f] = $realtime;
        if (adc_cycle >= listed_marker[f] && adc_cycle < listed_marker[f] + WORDS) begin
          adc_firing = f;
          adc_word = adc_cycle - listed_marker[f];
          word = firings[f*WORDS + adc_word][23:0];
          frame = adc_word == 0;
        end
      end
      if (schedule_count > 0 && offset >= 0) begin
        firing = offset / schedule_period;
        offset = offset % schedule_period;
        if (firing < schedule_count && offset < WORDS) begin
          adc_firing = schedule_first + firing;
          adc_word = offset;
          word = firings[adc_firing*WORDS + offset][23:0];
          frame = offset == 0 || (adc_firing == stray_firing && offset == stray_word);
          if (phase_sweep && offset == 0)
            data_delay = firing % 2 == 1 ? 4.5 : 1.0;
        end
      end
      launch_word(word, frame);
    end
  end

  task automatic start_traffic(int first, int count, int lead_cycles);
    schedule_first = first;
    schedule_period = firing_period;
    schedule_cycle = adc_cycle + lead_cycles;
    schedule_count = count;
  endtask

  task automatic wait_adc(int cycle);
    wait (adc_cycle >= cycle);
  endtask

  task automatic wait_traffic_sent();
    int last;
    last = marker_cycle(schedule_first + schedule_count - 1) + WORDS + 2;
    wait (adc_cycle >= last);
  endtask

  // spi master, mode 0, samples spi_miso just before each rising edge
  real spi_done_time = 0.0;
  int spi_done_cycle = 0;
  bit abandon_on_write = 1'b0;

  task automatic spi_transfer(input logic [15:0] command, input logic [63:0] write_data,
                              output logic [63:0] read_data, input int edges = 88,
                              input real release_delay = 25.0, input real stall = 0.0);
    logic [87:0] sent;
    logic [87:0] received;
    sent = {command, 8'h00, write_data};
    received = '0;
    spi_cs_n = 1'b0;
    spi_mosi = sent[87];
    #(SPI_HALF);
    for (int i = 0; i < edges; i++) begin
      received = {received[86:0], spi_miso};
      spi_sck = 1'b1;
      if (i == 87) begin
        spi_done_time = $realtime;
        spi_done_cycle = adc_cycle;
        if (abandon_on_write) begin
          abandon_output(12);
          abandon_on_write = 1'b0;
        end
      end
      if (i < edges - 1) begin
        #10.0;
        spi_mosi = sent[86-i];
        #(SPI_HALF - 10.0);
        spi_sck = 1'b0;
        #(SPI_HALF);
      end
    end
    if (release_delay < SPI_HALF) begin
      #(release_delay);
      spi_cs_n = 1'b1;
      #(SPI_HALF - release_delay);
      spi_sck = 1'b0;
    end else begin
      #(SPI_HALF);
      spi_sck = 1'b0;
      #(release_delay - SPI_HALF + stall);
      spi_cs_n = 1'b1;
    end
    spi_mosi = 1'b0;
    #110.0;
    read_data = received[63:0];
    if (edges == 88 && received[87:64] != 0)
      fail($sformatf("spi_miso not low during edges 1 to 24 of command %h: %h", command, received[87:64]));
  endtask

  function automatic logic [15:0] command_word(bit read, int space, int index);
    return {read, 3'(space), 6'b0, 6'(index)};
  endfunction

  task automatic reg_write(int index, logic [63:0] value);
    logic [63:0] unused;
    spi_transfer(command_word(0, SPACE_REGISTERS, index), value, unused);
  endtask

  task automatic reg_read(int index, output logic [63:0] value);
    spi_transfer(command_word(1, SPACE_REGISTERS, index), '0, value);
  endtask

  task automatic table_write(int space, int index, logic [63:0] value);
    logic [63:0] unused;
    spi_transfer(command_word(0, space, index), value, unused);
  endtask

  task automatic table_read(int space, int index, output logic [63:0] value);
    spi_transfer(command_word(1, space, index), '0, value);
  endtask

  task automatic check_reg(int index, logic [63:0] expected, string name);
    logic [63:0] value;
    reg_read(index, value);
    expect_value(name, value, expected);
  endtask

  task automatic check_table(int space, int index, logic [63:0] expected, string name);
    logic [63:0] value;
    table_read(space, index, value);
    expect_value($sformatf("%s entry %0d", name, index), value, expected);
  endtask

  // output port: every slot against the case, idle outside apertures
  int apertures_allowed = 0;
  int apertures_started = 0;
  int apertures_done = 0;
  int aperture_next = 0;
  bit in_aperture = 1'b0;
  int slot = 0;
  int slot_errors = 0;
  real slot_first_time = 0.0;
  real out_clk_time = 0.0;
  real out_clk_first = 0.0;
  real quiet_from = 0.0;
  real release_time = 0.0;
  int drain_cycles_max = 0;
  int drains_measured = 0;
  int pair_mismatches [0:7] = '{default: 0};

  task automatic abandon_output(int grace_cycles);
    in_aperture = 1'b0;
    quiet_from = $realtime + grace_cycles * clk_period;
  endtask

  always @(posedge out_clk) begin
    logic [17:0] seen;
    logic [23:0] expected;
    int index;
    int cycles;
    seen = {out_aperture, out_valid, out_data};
    if (checks_on && rst_n) begin
      if (out_aperture && $realtime >= quiet_from) begin
        if (in_aperture)
          fail($sformatf("out_aperture high in slot %0d of an aperture", slot));
        in_aperture = 1'b1;
        slot = 0;
        slot_first_time = $realtime;
        apertures_started++;
        if (apertures_started > apertures_allowed)
          fail($sformatf("aperture %0d starts, %0d expected in this run", apertures_started, apertures_allowed));
      end
      if (in_aperture) begin
        index = aperture_total > 0 ? (aperture_next % aperture_total) * SLOTS + slot : 0;
        expected = expect_slots[index];
        if (seen !== expected[17:0]) begin
          slot_errors++;
          pair_mismatches[slot % 8]++;
          fail($sformatf("aperture %0d slot %0d (depth %0d pair %0d): expected aperture/valid/data %b/%b/%h, seen %b/%b/%h",
                         aperture_next, slot, slot / 8, slot % 8, expected[17], expected[16], expected[15:0],
                         out_aperture, out_valid, out_data));
        end
        slot++;
        if (slot == SLOTS) begin
          if (pair_mismatches.sum() != 0)
            $display("note: aperture %0d mismatches by pair 0 to 7: %p", aperture_next, pair_mismatches);
          pair_mismatches = '{default: 0};
          in_aperture = 1'b0;
          cycles = int'(($realtime - slot_first_time) / clk_period) + 2;
          if (cycles > drain_cycles_max)
            drain_cycles_max = cycles;
          drains_measured++;
          apertures_done++;
          aperture_next++;
        end
      end else if (seen != 0 && $realtime >= quiet_from)
        fail($sformatf("output not idle outside an aperture: aperture/valid/data %b/%b/%h",
                       out_aperture, out_valid, out_data));
      if (out_clk_time > release_time && ($realtime - out_clk_time > 2.0 * clk_period + 0.01
                                           || $realtime - out_clk_time < 2.0 * clk_period - 0.01))
        fail($sformatf("out_clk rises %0.3f ns after its previous rise", $realtime - out_clk_time));
    end
    if (out_clk_time <= release_time)
      out_clk_first = $realtime;
    out_clk_time = $realtime;
  end

  always @(posedge rst_n)
    release_time = $realtime;

  task automatic wait_apertures(int count, real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while (apertures_done < count && $realtime < deadline)
      #1000.0;
    if (apertures_done < count)
      fail($sformatf("%0d of %0d apertures drained within %0.0f ns", apertures_done, count, limit_ns));
  endtask

  // nothing valid and selects at 0 while rst_n is low; no unknown output after reset
  always @(posedge clk) begin
    if (checks_on && !rst_n && {out_valid, out_aperture, out_data, cath_sel} != 0)
      fail($sformatf("outputs not low during reset: valid %b aperture %b data %h cath_sel %h",
                     out_valid, out_aperture, out_data, cath_sel));
    if (checks_on && rst_n && $isunknown({out_clk, out_valid, out_aperture, out_data, cath_sel, spi_miso}))
      fail("unknown value on an output");
  end

  // the four-cycle multicycle path on cath_sel rests on this hold
  cath_sel_hold: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      cath_sel != $past(cath_sel, 1)
      |-> $past(cath_sel, 1) == $past(cath_sel, 2) && $past(cath_sel, 2) == $past(cath_sel, 3)
          && $past(cath_sel, 3) == $past(cath_sel, 4))
    else fail($sformatf("cath_sel changed to %h less than 4 clk cycles after its last change", cath_sel));

  // selects: each marker at the pad moves cath_sel to the case's next code within 8 clk rises
  bit select_on = 1'b0;
  logic [6:0] select_expected = '0;
  logic [6:0] select_before = '0;
  int select_base = 0;
  int marker_index = 0;
  bit select_window = 1'b0;
  bit select_seen = 1'b0;
  real marker_time = 0.0;
  int latency_max = 0;
  int latency_count = 0;

  function automatic void select_marker();
    marker_time = $realtime;
    if (select_on) begin
      select_before = select_expected;
      select_expected = expect_select[select_base + marker_index + 1][6:0];
      marker_index++;
      select_window = 1'b1;
      select_seen = select_expected == select_before;
    end
  endfunction

  // a marker put out while adc_clk stops is timed from the restart that samples it
  always @(posedge adc_frame)
    if (adc_word == 0 && !run_off && adc_running)
      select_marker();

  always @(cath_sel) begin
    int latency;
    if (select_on && rst_n && select_window && !select_seen && cath_sel == select_expected) begin
      latency = int'(rise_index($realtime) - rise_index(marker_time));
      select_seen = 1'b1;
      latency_count++;
      if (latency > latency_max)
        latency_max = latency;
      if (phase_sweep)
        $display("note: marker %0d rises %0.3f ns after a clk rise, select latency %0d clk cycles",
                 marker_index - 1, real_modulo(marker_time - clk_period / 2.0, clk_period), latency);
    end
  end

  always @(negedge clk) begin
    if (select_on && rst_n) begin
      if (select_window) begin
        if (cath_sel != select_expected && (select_seen || cath_sel != select_before))
          fail($sformatf("after marker %0d cath_sel is %h, expected %h", marker_index - 1, cath_sel, select_expected));
        if (rise_index($realtime) - rise_index(marker_time) >= 8) begin
          if (cath_sel != select_expected)
            fail($sformatf("marker %0d: cath_sel %h, not %h, 8 clk cycles after the marker",
                           marker_index - 1, cath_sel, select_expected));
          select_window = 1'b0;
        end
      end else if (cath_sel != select_expected)
        fail($sformatf("cath_sel %h, expected %h (no marker pending)", cath_sel, select_expected));
    end
  end

  task automatic arm_selects(int first);
    int target;
    target = schedule_cycle - 20;
    wait (adc_cycle >= target);
    expect_value("cath_sel before the first marker", 64'(cath_sel), 64'(expect_select[first][6:0]));
    select_base = first;
    marker_index = 0;
    select_expected = expect_select[first][6:0];
    select_window = 1'b0;
    select_on = 1'b1;
  endtask

  // peak workload window: a firing received while the previous aperture drains
  bit peak_search = 1'b0;
  bit peak_found = 1'b0;
  real peak_start = 0.0;
  real peak_end = 0.0;

  always @(posedge adc_frame) begin
    if (peak_search && !peak_found && in_aperture && slot < SLOTS - 700 && adc_word == 0) begin
      peak_found = 1'b1;
      peak_start = $realtime;
      peak_end = $realtime + (WORDS + 25) * ADC_PERIOD;
    end
  end

  // common steps

  task automatic power_up(bit adc_on);
    rst_n = 1'b1;
    adc_running = adc_on;
    #5.0;
    rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    checks_on = 1'b1;
    #100.0;
  endtask

  task automatic chip_reset(real hold, bit write_in_reset = 1'b0);
    rst_n = 1'b0;
    select_on = 1'b0;
    abandon_output(0);
    #1.0;
    if ({out_valid, out_aperture, out_data, cath_sel} != 0)
      fail($sformatf("outputs not low 1 ns after rst_n falls: valid %b aperture %b data %h cath_sel %h",
                     out_valid, out_aperture, out_data, cath_sel));
    #(hold - 1.0);
    if (write_in_reset)
      table_write(SPACE_SEQUENCE, 0, ~seq_table[0][63:0]);

    // released at a falling clk edge: the core leaves reset at the second rising edge after it, and
    // out_clk first rises at the falling edge that follows
    @(negedge clk);
    rst_n = 1'b1;
    #100.0;
    if (out_clk_first - release_time > 2.0 * clk_period + 0.01
        || out_clk_first - release_time < 2.0 * clk_period - 0.01)
      fail($sformatf("out_clk first rises %0.3f ns after rst_n, expected %0.3f", out_clk_first - release_time,
                     2.0 * clk_period));
  endtask

  // In test mode the domain resets follow rst_n, so every output stays low while it is held low,
  // whatever scan_enable and the scan inputs do.
  task automatic test_mode_in_reset();
    rst_n = 1'b0;
    select_on = 1'b0;
    abandon_output(0);
    #100.0;
    test_mode = 1'b1;
    scan_enable = 1'b1;
    repeat (24) begin
      @(negedge clk);
      if ({out_clk, out_valid, out_aperture, out_data, cath_sel, spi_miso} != 0)
        fail($sformatf("outputs not low in test mode in reset: clock %b valid %b aperture %b data %h select %h miso %b",
                       out_clk, out_valid, out_aperture, out_data, cath_sel, spi_miso));
    end
    scan_enable = 1'b0;
    test_mode = 1'b0;
    #100.0;
    rst_n = 1'b1;
    #100.0;
  endtask

  function automatic logic [63:0] ctrl_value(bit run);
    return {62'b0, cal_enable, run};
  endfunction

  task automatic load_tables();
    for (int i = 0; i < 64; i++)
      sequence_now[i] = seq_table[i][63:0];
    for (int i = 0; i < sequence_length; i++)
      table_write(SPACE_SEQUENCE, i, seq_table[i][63:0]);
    for (int i = 0; i < 64; i++)
      if (element_used[i])
        table_write(SPACE_CORRECTION, i, corr_table[i][63:0]);
  endtask

  task automatic start_run();
    if (cal_enable) begin
      reg_write(REG_CAL_CONFIG, cal_config);
      reg_write(REG_CAL_TARGET, cal_target);
    end
    reg_write(REG_CTRL, ctrl_value(1));
  endtask

  task automatic check_counters(int firing_count, int drop_count, int overrun_count, int aperture_count);
    check_reg(REG_FIRING_COUNT, 64'(firing_count), "FIRING_COUNT");
    check_reg(REG_DROP_COUNT, 64'(drop_count), "DROP_COUNT");
    check_reg(REG_OVERRUN_COUNT, 64'(overrun_count), "OVERRUN_COUNT");
    check_reg(REG_APERTURE_COUNT, 64'(aperture_count), "APERTURE_COUNT");
  endtask

  task automatic check_idle_status(bit running, bit refused);
    logic [63:0] status;
    reg_read(REG_STATUS, status);
    expect_value("STATUS", status, 64'(running) | 64'(refused) << STATUS_BIST_REFUSED);
  endtask

  task automatic check_tables_after();
    for (int i = 0; i < 64; i++)
      if (element_used[i]) begin
        check_table(SPACE_CORRECTION, i, expect_corr[i][63:0], "correction table");
        if (cal_enable)
          check_table(SPACE_ACCUMULATOR, i, expect_acc[i][63:0], "accumulator");
      end
  endtask

  // bist_start while busy: refused, status bit set, nothing else changes
  task automatic bist_refused();
    logic [63:0] status;
    reg_write(REG_COMMAND, COMMAND_BIST_START);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_BIST_REFUSED] || status[STATUS_BIST_BUSY] || status[STATUS_BIST_DONE])
      fail($sformatf("bist_start while busy: STATUS %h, expected bist_refused set, bist_busy and bist_done clear",
                     status));
  endtask

  // poll STATUS until bist_done, within the BIST limit of the accepted command
  task automatic bist_wait(real start, output logic [63:0] status, output real busy_until);
    real deadline;
    deadline = start + (BIST_LIMIT_CYCLES + 8) * clk_period;
    busy_until = start;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_BIST_DONE])
        break;
      busy_until = spi_done_time;
      // the value was taken after the 16th edge, 72 edges before the end
      if (spi_done_time - 72 * 2.0 * SPI_HALF > deadline) begin
        fail($sformatf("BIST not done %0d clk cycles after its start", BIST_LIMIT_CYCLES));
        break;
      end
    end
    $display("note: BIST done within %0d clk cycles", int'((spi_done_time - start) / clk_period));
  endtask

  task automatic bist_run(bit probe_tables);
    logic [63:0] status;
    logic [63:0] value;
    real start;
    real busy_until;
    reg_write(REG_COMMAND, COMMAND_BIST_START);
    start = spi_done_time;
    reg_read(REG_STATUS, status);
    if (!status[STATUS_BIST_BUSY] || status[STATUS_BIST_DONE] || status[STATUS_BIST_REFUSED])
      fail($sformatf("accepted bist_start: STATUS %h, expected bist_busy only", status));
    if (probe_tables) begin
      table_read(SPACE_SEQUENCE, 0, value);
      expect_value("sequence table read during BIST", value, 0);
      table_write(SPACE_SEQUENCE, 1, 64'h0123_4567_89AB_CDEF);
    end
    bist_wait(start, status, busy_until);
    // the window that the BIST power run averages over: from the accepted command to the last busy status
    $display("FIGURE bist_start_ns %0d", longint'(start));
    $display("FIGURE bist_end_ns %0d", longint'(busy_until));
    expect_value("STATUS after BIST", status, 64'(1 << STATUS_BIST_DONE));
    check_reg(REG_BIST_RESULT, 0, "BIST_RESULT");
  endtask

  // a quarter period after a clk rise, late enough for a transaction that starts now
  function automatic real clk_aligned_edge();
    return (real'(rise_index($realtime + SPI_LAST_EDGE + 1.0)) + 1.75) * clk_period;
  endfunction

  task automatic reg_write_at(int index, logic [63:0] value, real last_edge);
    if (last_edge - SPI_LAST_EDGE < $realtime)
      fail($sformatf("register %0d write due with its 88th edge at %0.3f ns, too late to send", index, last_edge));
    else
      #(last_edge - SPI_LAST_EDGE - $realtime);
    reg_write(index, value);
    if (spi_done_time > last_edge + 0.002 || spi_done_time < last_edge - 0.002)
      fail($sformatf("register %0d write: 88th edge at %0.3f ns, due at %0.3f ns", index, spi_done_time, last_edge));
  endtask

  // A run start follows the write by at most 8 clk cycles and shows entry 0's code 16 cycles later.
  task automatic select_after_write(logic [6:0] code, string what);
    #(spi_done_time + 24.5 * clk_period - $realtime);
    expect_value(what, 64'(cath_sel), 64'(code));
  endtask

  bit hold_on = 1'b0;

  task automatic select_held(logic [6:0] code, string what);
    while (hold_on) begin
      @(negedge clk);
      if (hold_on && cath_sel !== code) begin
        fail($sformatf("%s: cath_sel %h, expected %h held", what, cath_sel, code));
        break;
      end
    end
  endtask

  function automatic bit firing_has_writes(int firing);
    for (int i = 0; i < write_total; i++)
      if (int'(spi_writes[i][95:80]) == firing)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic probe_status(int firing, int offset, logic [63:0] status);
    int target;
    target = marker_cycle(firing) + offset;
    wait_adc(target);
    check_reg(REG_STATUS, status, $sformatf("STATUS %0d adc cycles after marker %0d", offset, firing));
    check_reg(REG_SEQ_POINTER, 64'((firing + 1) % sequence_length), $sformatf("SEQ_POINTER after marker %0d", firing));
    check_reg(REG_FIRING_COUNT, 64'(firing + 1), $sformatf("FIRING_COUNT after marker %0d", firing));
  endtask

  // a table read whose request reaches the core near the marker, where the prefetch and the lanes read too
  task automatic colliding_read(int firing, real offset);
    int target;
    int entry;
    target = marker_cycle(firing) - 90;
    wait_adc(target);
    #(90 * ADC_PERIOD + frame_rise_delay + offset - (16 * 2.0 - 1.0) * SPI_HALF);
    if (firing % 2 == 0) begin
      entry = (firing + 5) % sequence_length;
      check_table(SPACE_SEQUENCE, entry, sequence_now[entry], $sformatf("sequence table read at marker %0d", firing));
    end else
      check_table(SPACE_CORRECTION, constant_element, corr_table[constant_element][63:0],
                  $sformatf("correction table read at marker %0d", firing));
  endtask

  // CTRL.run cleared and set again while a firing is received: the run goes on from the next entry
  task automatic run_kept_in_firing(int firing);
    int target;
    target = marker_cycle(firing) + 30 - 438;
    wait_adc(target);
    reg_write(REG_CTRL, ctrl_value(0));
    reg_write(REG_CTRL, ctrl_value(1));
    if (spi_done_cycle > marker_cycle(firing) + 1000)
      fail($sformatf("CTRL.run set again %0d adc cycles after the marker", spi_done_cycle - marker_cycle(firing)));
    target = marker_cycle(firing) + 1200;
    wait_adc(target);
    check_reg(REG_SEQ_POINTER, 64'((firing + 1) % sequence_length),
              "SEQ_POINTER after CTRL.run was cleared and set again during a firing");
  endtask

  // cal_en cleared once the header is in: that firing's update still completes
  task automatic cal_off_after_header(int firing);
    int target;
    int element;
    target = marker_cycle(firing) + 30 - 438;
    wait_adc(target);
    reg_write(REG_CTRL, ctrl_value(1) & ~64'h2);
    if (spi_done_cycle < marker_cycle(firing) + 10 || spi_done_cycle > marker_cycle(firing) + 60)
      fail($sformatf("cal_en cleared %0d adc cycles after the marker", spi_done_cycle - marker_cycle(firing)));
    target = marker_cycle(firing) + 400;
    wait_adc(target);
    element = int'(firings[firing*WORDS][5:0]);
    check_table(SPACE_ACCUMULATOR, element, expect_acc[element][63:0],
                "accumulator after cal_en was cleared past the header");
  endtask

  // traffic from a case, with its table writes and run stop at their firings
  task automatic case_traffic();
    bit first_write;
    int target;
    int depth;
    logic [99:0] write;
    start_traffic(0, firing_total, 250);
    fork
      arm_selects(0);
    join_none
    for (int firing = 0; firing < firing_total; firing++) begin
      if (constant_element >= 0 && firing > 0 && !firing_has_writes(firing))
        colliding_read(firing, 40.0 * (firing % 5) - 80.0);
      first_write = 1'b1;
      for (int i = 0; i < write_total; i++) begin
        write = spi_writes[i];
        if (int'(write[95:80]) != firing)
          continue;
        // the first write of a firing lands at depth 256, the next ones follow 450 adc cycles apart
        if (first_write) begin
          target = marker_cycle(firing) + 260 - 438;
          wait_adc(target);
          first_write = 1'b0;
        end
        table_write(int'(write[79:76]), int'(write[71:64]), write[63:0]);
        if (int'(write[79:76]) == SPACE_SEQUENCE)
          sequence_now[write[69:64]] = write[63:0];
        depth = spi_done_cycle - marker_cycle(firing) - 1;
        $display("note: write %0d (space %0d entry %0d) landed at depth %0d of firing %0d",
                 i, write[79:76], write[71:64], depth, firing);
        if (spi_done_cycle >= marker_cycle(firing + 1))
          fail($sformatf("write %0d landed after the next marker", i));
      end
      // drops: status while receiving, while receiving and draining, while draining
      if (test_name == "drops" && firing == 1)
        probe_status(1, 100, 64'h03);
      if (test_name == "drops" && firing == 4) begin
        probe_status(4, 100, 64'h07);
        probe_status(4, 2000, 64'h05);
      end
      if (test_name == "drops" && firing == firing_total - 1)
        cal_off_after_header(firing);
      if (test_name == "phase" && firing == 2)
        run_kept_in_firing(firing);
      if (firing == stop_after) begin
        target = marker_cycle(firing) + 2;
        wait_adc(target);
        schedule_count = firing + 1;
        reg_write(REG_CTRL, ctrl_value(0));
        if (test_name == "run_stop")
          bist_refused();
        break;
      end
    end
    wait_traffic_sent();
  endtask

  // a run requested while the last aperture drains starts only when that aperture has left
  task automatic rerun_while_draining();
    #1000.0;
    reg_write(REG_CTRL, ctrl_value(1));
    wait (apertures_done == aperture_total - 1 && in_aperture && slot >= 2000);
    check_reg(REG_STATUS, 64'h24, "STATUS with a run requested while the last aperture drains");
    wait (slot >= SLOTS - 100);
    select_on = 1'b0;
    wait_apertures(aperture_total, 100000.0);
    #1000.0;
    expect_value("cath_sel once the requested run has started", 64'(cath_sel), 64'(expect_select[0][6:0]));
    check_reg(REG_STATUS, 64'h21, "STATUS once the requested run has started");
    reg_write(REG_CTRL, ctrl_value(0));
    select_expected = expect_select[0][6:0];
  endtask

  // A run requested during a firing with the run off starts after that firing, and a bist_start in
  // between is refused because CTRL.run is set. The firing bit of STATUS is not checked in between,
  // since an ignored firing need not set it.
  task automatic run_requested_in_firing();
    logic [63:0] status;
    int target;
    start_traffic(0, 1, 600);

    // the CTRL write lands 30 adc cycles after the marker, once the header is in
    target = marker_cycle(0) + 30 - 438;
    wait_adc(target);
    reg_write(REG_CTRL, ctrl_value(1));
    if (spi_done_cycle < marker_cycle(0) + 10 || spi_done_cycle > marker_cycle(0) + 100)
      fail($sformatf("CTRL write landed %0d adc cycles after the marker", spi_done_cycle - marker_cycle(0)));

    reg_write(REG_COMMAND, COMMAND_BIST_START);
    reg_read(REG_STATUS, status);
    status[STATUS_FIRING] = 1'b0;
    expect_value("STATUS after bist_start with a run requested during a firing with the run off", status,
                 64'(1 << STATUS_BIST_DONE | 1 << STATUS_BIST_REFUSED));
    wait_traffic_sent();
    #2000.0;
    check_reg(REG_STATUS, 64'(1 << STATUS_RUNNING | 1 << STATUS_BIST_DONE | 1 << STATUS_BIST_REFUSED),
              "STATUS once the run requested during a firing with the run off has started");
    reg_write(REG_CTRL, ctrl_value(0));
  endtask

  // restart after a soft reset, counted in clk edges from the one at which out_valid falls
  localparam int RESTART_SELECT_EDGES = 11;
  bit restart_checked = 1'b0;

  task automatic restart_timing(logic [6:0] code);
    logic [6:0] held;
    real reset_time;
    longint reset_edge;
    longint select_edge;
    restart_checked = 1'b0;
    held = cath_sel;
    if (!out_valid || held == code)
      fail($sformatf("restart check: needs out_valid high and cath_sel %h other than %h", held, code));
    @(negedge out_valid);
    reset_time = $realtime;
    reset_edge = rise_index(reset_time);
    if (spi_done_time <= 0.0 || reset_time < spi_done_time || reset_time > spi_done_time + 8 * clk_period)
      fail($sformatf("out_valid fell %0.3f ns after the soft reset's last edge", reset_time - spi_done_time));
    select_edge = -1;
    repeat (2 * RESTART_SELECT_EDGES) begin
      @(negedge clk);
      if (cath_sel == code) begin
        select_edge = rise_index($realtime);
        break;
      end
      if (cath_sel != held)
        fail($sformatf("cath_sel %h during the restart, expected %h until entry 0's %h", cath_sel, held, code));
    end
    if (select_edge - reset_edge != RESTART_SELECT_EDGES)
      fail($sformatf("entry 0's select after a soft reset: %0d clk edges after out_valid fell, expected %0d",
                     select_edge < 0 ? -1 : select_edge - reset_edge, RESTART_SELECT_EDGES));
    else
      $display("note: entry 0's select %0d clk edges after the soft reset", RESTART_SELECT_EDGES);
    restart_checked = 1'b1;
  endtask

  // a STATUS read whose 16th edge comes 30 clk cycles before the last slot of an aperture leaves
  task automatic status_before_last_slot();
    real last_slot;
    logic [63:0] status;
    wait (in_aperture && slot >= SLOTS - 200);
    last_slot = slot_first_time + (SLOTS - 1) * 2.0 * clk_period;
    #(last_slot - 30.0 * clk_period - 31.0 * SPI_HALF - $realtime);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_DRAIN])
      fail($sformatf("STATUS %h read 30 clk cycles before the last slot: drain busy clear", status));
  endtask

  // tests

  task automatic test_case_run();
    load_case(test_name);
    phase_sweep = test_name == "phase";
    // a 44% duty cycle puts the falling edge of adc_clk ahead of the latest input change
    if (phase_sweep) begin
      frame_rise_delay = 4.5;
      frame_fall_delay = 1.0;
      adc_high = 4.4;
    end
    peak_search = test_name == "workload";
    if (test_name == "drops") begin
      stray_firing = 7;
      stray_word = 601;
    end
    if (test_name == "table_race") begin
      for (int i = 63; i >= 0 && constant_element < 0; i--)
        if (!element_used[i])
          constant_element = i;
      element_used[constant_element] = 1'b1;
    end
    apertures_allowed = aperture_total;
    power_up(1'b1);
    check_reg(REG_ID, ID_VALUE, "ID");
    load_tables();
    start_run();
    case_traffic();
    if (test_name == "run_stop")
      rerun_while_draining();
    wait_apertures(aperture_total, 400000.0);
    #2000.0;
    select_on = 1'b0;
    check_counters(firing_count_total, drop_total, overrun_total, aperture_total);
    if (stop_after < 0 && test_name != "table_race")
      check_reg(REG_SEQ_POINTER, 64'(firing_total % sequence_length), "SEQ_POINTER");
    check_idle_status(stop_after < 0, test_name == "run_stop");
    if (cal_enable || write_total > 0)
      check_tables_after();
    for (int i = 0; i < write_total; i++)
      if (int'(spi_writes[i][79:76]) == SPACE_SEQUENCE)
        check_table(SPACE_SEQUENCE, int'(spi_writes[i][71:64]), spi_writes[i][63:0], "sequence table");
    if (test_name == "phase") begin
      if (latency_count != firing_total)
        fail($sformatf("%0d select changes measured for %0d markers", latency_count, firing_total));
    end
    if (test_name == "run_stop") begin
      #1000.0;
      bist_run(1'b0);
      run_off = 1'b1;
      select_on = 1'b1;
      start_traffic(0, 1, 100);
      wait_traffic_sent();
      #20000.0;
      select_on = 1'b0;
      check_reg(REG_FIRING_COUNT, 64'(firing_count_total), "FIRING_COUNT after a firing with the run off");
      check_reg(REG_STATUS, 64'(1 << STATUS_BIST_DONE), "STATUS after a firing with the run off");
      run_requested_in_firing();
    end
  endtask

  task automatic test_spi_reset();
    logic [63:0] value;
    logic [63:0] accumulator;
    load_case("basic");
    power_up(1'b1);

    // first transaction after rst_n
    reg_write(REG_CAL_TARGET, 64'hFFFF_FFFF_A5C3_3C5A);
    check_reg(REG_CAL_TARGET, 64'hA5C3_3C5A, "CAL_TARGET after the first transaction");
    check_reg(REG_ID, ID_VALUE, "ID");
    check_reg(REG_CTRL, 0, "CTRL after reset");
    check_reg(REG_STATUS, 0, "STATUS after reset");
    check_reg(REG_CAL_CONFIG, 0, "CAL_CONFIG after reset");
    check_reg(REG_SEQ_POINTER, 0, "SEQ_POINTER after reset");
    check_counters(0, 0, 0, 0);

    // reserved bits and write-only, read-only and unlisted registers
    reg_write(REG_CAL_CONFIG, '1);
    check_reg(REG_CAL_CONFIG, 64'hFFFF_FF07, "CAL_CONFIG reserved bits");
    reg_write(REG_CTRL, 64'hFFFF_FFFF_FFFF_FFFC);
    check_reg(REG_CTRL, 0, "CTRL reserved bits");
    check_reg(REG_COMMAND, 0, "COMMAND");
    reg_write(REG_ID, 64'h1234_5678);
    check_reg(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_FIRING_COUNT, 64'h1234);
    reg_write(REG_SEQ_POINTER, 64'h15);
    reg_write(REG_BIST_RESULT, 64'h7FF);
    reg_write(REG_STATUS, 64'h7F);
    check_reg(REG_FIRING_COUNT, 0, "FIRING_COUNT after a write");
    check_reg(REG_SEQ_POINTER, 0, "SEQ_POINTER after a write");
    check_reg(REG_BIST_RESULT, 0, "BIST_RESULT after a write");
    check_reg(REG_STATUS, 0, "STATUS after a write");
    reg_write(12, '1);
    check_reg(12, 0, "unlisted register 12");
    check_reg(63, 0, "unlisted register 63");

    // a nonzero reserved command field does nothing and reads 0
    spi_transfer(16'h8040 | 16'(REG_ID), '0, value);
    expect_value("ID read with a reserved command bit", value, 0);
    spi_transfer(16'h0800 | 16'(REG_CAL_TARGET), 64'h1111_2222, value);
    check_reg(REG_CAL_TARGET, 64'hA5C3_3C5A, "CAL_TARGET after a write with a reserved command bit");

    // tables keep all 64 bits; the accumulator memory is read only
    table_write(SPACE_SEQUENCE, 10, 64'hDEAD_BEEF_0123_4567);
    check_table(SPACE_SEQUENCE, 10, 64'hDEAD_BEEF_0123_4567, "sequence table");
    table_write(SPACE_CORRECTION, 20, 64'hFEDC_BA98_7654_3210);
    check_table(SPACE_CORRECTION, 20, 64'hFEDC_BA98_7654_3210, "correction table");
    table_read(SPACE_ACCUMULATOR, 5, accumulator);
    table_write(SPACE_ACCUMULATOR, 5, ~accumulator);
    check_table(SPACE_ACCUMULATOR, 5, accumulator, "accumulator after a write");

    // spaces 4 to 7 do nothing and read 0
    spi_transfer(16'h5000 | 16'd10, 64'h0BAD_0BAD_0BAD_0BAD, value);
    spi_transfer(16'hD000 | 16'd10, '0, value);
    expect_value("read of space 5", value, 0);
    check_table(SPACE_SEQUENCE, 10, 64'hDEAD_BEEF_0123_4567, "sequence table after a write to space 5");

    // a transaction that ends early writes nothing, one that ends 1 ns after its 88th edge writes
    spi_transfer(command_word(0, SPACE_REGISTERS, REG_CAL_TARGET), 64'h0BAD_0BAD, value, 87);
    spi_transfer(command_word(0, SPACE_REGISTERS, REG_CAL_TARGET), 64'h0BAD_0BAD, value, 40);
    spi_transfer(command_word(0, SPACE_SEQUENCE, 10), 64'h0BAD_0BAD_0BAD_0BAD, value, 87);
    check_reg(REG_CAL_TARGET, 64'hA5C3_3C5A, "CAL_TARGET after aborted writes");
    check_table(SPACE_SEQUENCE, 10, 64'hDEAD_BEEF_0123_4567, "sequence table after an aborted write");
    spi_transfer(command_word(0, SPACE_REGISTERS, REG_CAL_TARGET), 64'h600D_F00D, value, 88, 1.0);
    expect_value("read data of a register write", value, 0);
    check_reg(REG_CAL_TARGET, 64'h600D_F00D, "CAL_TARGET written with spi_cs_n 1 ns after the last edge");

    // edges after the 88th are ignored
    spi_transfer(command_word(0, SPACE_REGISTERS, REG_CAL_CONFIG), 64'h00AB_CD03, value, 96);
    check_reg(REG_CAL_CONFIG, 64'h00AB_CD03, "CAL_CONFIG written by a transaction of 96 edges");

    // first transaction after a soft reset, a write and then a read
    reg_write(REG_COMMAND, COMMAND_SOFT_RESET);
    reg_write(REG_CAL_CONFIG, 64'h0012_3405);
    check_reg(REG_CAL_CONFIG, 64'h0012_3405, "CAL_CONFIG written first after a soft reset");
    reg_write(REG_COMMAND, COMMAND_SOFT_RESET);
    check_reg(REG_CAL_TARGET, 64'h600D_F00D, "CAL_TARGET read first after a soft reset");
    check_table(SPACE_SEQUENCE, 10, 64'hDEAD_BEEF_0123_4567, "sequence table after a soft reset");

    // rst_n clears registers and keeps tables; the first transaction reads
    chip_reset(300.0);
    check_reg(REG_CAL_TARGET, 0, "CAL_TARGET read first after rst_n");
    check_reg(REG_CAL_CONFIG, 0, "CAL_CONFIG after rst_n");
    check_table(SPACE_SEQUENCE, 10, 64'hDEAD_BEEF_0123_4567, "sequence table after rst_n");
    check_table(SPACE_CORRECTION, 20, 64'hFEDC_BA98_7654_3210, "correction table after rst_n");
  endtask

  task automatic test_bist();
    logic [63:0] value;
    int target;
    int element;
    load_case("basic");
    apertures_allowed = 2 * aperture_total;
    power_up(1'b1);
    load_tables();
    start_run();

    // refused during traffic, which goes on intact
    start_traffic(0, firing_total, 250);
    fork
      arm_selects(0);
    join_none
    target = marker_cycle(1) + 300;
    wait_adc(target);
    bist_refused();
    wait_traffic_sent();
    wait_apertures(aperture_total, 200000.0);
    select_on = 1'b0;
    check_counters(firing_count_total, drop_total, overrun_total, aperture_total);

    // stopped: accepted, all 11 macros pass, tables left at zero
    reg_write(REG_CTRL, ctrl_value(0));
    #1000.0;
    bist_run(1'b1);
    check_table(SPACE_SEQUENCE, 0, 0, "sequence table after BIST");
    check_table(SPACE_SEQUENCE, 1, 0, "sequence table written during BIST");
    element = int'(seq_table[0][5:0]);
    check_table(SPACE_CORRECTION, element, 0, "correction table after BIST");

    // reload and run again
    load_tables();
    reg_write(REG_COMMAND, COMMAND_CLEAR_COUNTERS);
    check_counters(0, 0, 0, 0);
    start_run();
    aperture_next = 0;
    start_traffic(0, firing_total, 250);
    fork
      arm_selects(0);
    join_none
    wait_traffic_sent();
    wait_apertures(2 * aperture_total, 200000.0);
    #2000.0;
    select_on = 1'b0;
    check_counters(firing_count_total, drop_total, overrun_total, aperture_total);
    reg_read(REG_STATUS, value);
    expect_value("STATUS after the second run", value, 64'(1 << STATUS_RUNNING | 1 << STATUS_BIST_DONE));
  endtask

  // CTRL.run set during BIST: refused up to the edge at which bist_busy clears, accepted one edge later
  task automatic test_run_in_bist(bit alone);
    logic [6:0] code;
    logic [6:0] other_code;
    logic [63:0] firing_count;
    real start;
    if (alone) begin
      load_case("basic");
      power_up(1'b1);
    end
    code = seq_table[0][30:24];
    other_code = code ^ 7'h7F;
    if (code == 0 || other_code == 0)
      fail($sformatf("entry 0's select code %h cannot show a run on the zeroed tables", code));

    // idle, with another code of entry 0 on cath_sel, which a run on the zeroed tables would change
    reg_write(REG_CTRL, 0);
    table_write(SPACE_SEQUENCE, 0, seq_table[0][63:0] ^ 64'h7F00_0000);
    reg_write(REG_CTRL, 1);
    select_after_write(other_code, "cath_sel after a run start before BIST");
    reg_write(REG_CTRL, 0);
    reg_read(REG_FIRING_COUNT, firing_count);

    // bist_busy rises at the edge after the one at which the start takes effect and clears
    // BIST_BUSY_CYCLES edges later. The start and the CTRL writes take the same path from their 88th
    // edge, so a write whose 88th edge comes a whole number of clk periods after the start's takes
    // effect that many edges after the start. BIST_BUSY_CYCLES + 1 periods is the edge at which
    // bist_busy clears.
    start = clk_aligned_edge();
    reg_write_at(REG_COMMAND, COMMAND_BIST_START, start);

    // The first write after the start has its 88th edge 4,510 ns (541.2 clk cycles) after the start's,
    // 1.85 ns later in its cycle, so it takes effect 541 clk cycles after the start.
    reg_write(REG_CTRL, 64'h3);
    check_reg(REG_CTRL, 64'h2, "CTRL after run and cal_en set just after the BIST start");
    check_reg(REG_STATUS, 64'(1 << STATUS_BIST_BUSY), "STATUS after run set just after the BIST start");

    // mid-run
    reg_write_at(REG_CTRL, 64'h3, start + 10000.0 * clk_period);
    check_reg(REG_CTRL, 64'h2, "CTRL after run and cal_en set mid-BIST");
    reg_write_at(REG_CTRL, 64'h1, start + 14000.0 * clk_period);
    check_reg(REG_CTRL, 0, "CTRL after run set and cal_en cleared mid-BIST");

    // last edge of the BIST
    #(start + real'(BIST_BUSY_CYCLES - 600) * clk_period - SPI_LAST_EDGE - $realtime);
    check_reg(REG_STATUS, 64'(1 << STATUS_BIST_BUSY), "STATUS about 1,000 clk cycles before bist_busy clears");
    reg_write_at(REG_CTRL, 64'h1, start + real'(BIST_BUSY_CYCLES + 1) * clk_period);
    hold_on = 1'b1;
    fork
      select_held(other_code, "no run after BIST with run set at its last edge");
      begin
        check_reg(REG_CTRL, 0, "CTRL after run set at the edge at which bist_busy clears");
        check_reg(REG_STATUS, 64'(1 << STATUS_BIST_DONE), "STATUS after BIST with run set at its last edge");
        check_reg(REG_BIST_RESULT, 0, "BIST_RESULT");

        // a firing with the run off is ignored
        start_traffic(0, 1, 100);
        wait_traffic_sent();
        check_reg(REG_FIRING_COUNT, firing_count, "FIRING_COUNT after a firing following the refused run");
        check_reg(REG_SEQ_POINTER, 0, "SEQ_POINTER after a firing following the refused run");
        check_reg(REG_STATUS, 64'(1 << STATUS_BIST_DONE), "STATUS after a firing following the refused run");
        hold_on = 1'b0;
      end
    join

    // reload and run as before; clearing run first keeps a run wrongly started at the end of BIST out of
    // the checks below
    reg_write(REG_CTRL, 0);
    load_tables();
    reg_write(REG_CTRL, 1);
    select_after_write(code, "entry 0's select code after BIST and a reload");
    check_reg(REG_CTRL, 1, "CTRL after run set after BIST");
    check_reg(REG_STATUS, 64'(1 << STATUS_RUNNING | 1 << STATUS_BIST_DONE), "STATUS after run set after BIST");
    reg_write(REG_CTRL, 0);

    // one edge after bist_busy clears: accepted, and the run starts on the zeroed tables
    start = clk_aligned_edge();
    reg_write_at(REG_COMMAND, COMMAND_BIST_START, start);
    check_reg(REG_STATUS, 64'(1 << STATUS_BIST_BUSY), "STATUS after the second BIST start");
    reg_write_at(REG_CTRL, 64'h1, start + real'(BIST_BUSY_CYCLES + 2) * clk_period);
    select_after_write(0, "entry 0's select code of the zeroed table after run set just after BIST");
    check_reg(REG_CTRL, 1, "CTRL after run set one edge after bist_busy clears");
    check_reg(REG_STATUS, 64'(1 << STATUS_RUNNING | 1 << STATUS_BIST_DONE),
              "STATUS after run set one edge after bist_busy clears");
    check_reg(REG_BIST_RESULT, 0, "BIST_RESULT of the second BIST");
    reg_write(REG_CTRL, 0);
  endtask

  task automatic test_reset_rst_n();
    int target;
    int element;
    load_case("basic");
    apertures_allowed = 2 * aperture_total;
    power_up(1'b1);
    test_mode_in_reset();
    load_tables();
    start_run();

    // mid-firing
    start_traffic(0, firing_total, 250);
    fork
      arm_selects(0);
    join_none
    target = marker_cycle(2) + 500;
    wait_adc(target);
    schedule_count = 0;
    chip_reset(400.0, 1'b1);
    check_table(SPACE_SEQUENCE, 0, seq_table[0][63:0], "sequence table read first after rst_n, written during it");
    element = int'(seq_table[0][5:0]);
    check_table(SPACE_CORRECTION, element, corr_table[element][63:0], "correction table after rst_n");
    check_reg(REG_CTRL, 0, "CTRL after rst_n");
    check_counters(0, 0, 0, 0);
    start_run();

    // mid-drain
    aperture_next = 0;
    start_traffic(0, firing_total, 250);
    fork
      arm_selects(0);
    join_none
    wait (in_aperture && slot >= 3000);
    chip_reset(400.0);
    reg_write(REG_CTRL, ctrl_value(1));
    check_reg(REG_CTRL, ctrl_value(1), "CTRL written first after rst_n");
    check_counters(0, 0, 0, 0);

    // exact traffic afterwards
    aperture_next = 0;
    start_traffic(0, firing_total, 250);
    fork
      arm_selects(0);
    join_none
    wait_traffic_sent();
    wait_apertures(1, 200000.0);
    #2000.0;
    select_on = 1'b0;
    check_counters(firing_count_total, drop_total, overrun_total, aperture_total);

    // a table write that rst_n cuts short writes nothing
    fork
      table_write(SPACE_SEQUENCE, 0, ~seq_table[0][63:0]);
      begin
        #(80.0 * SPI_HALF);
        chip_reset(300.0);
      end
    join
    check_table(SPACE_SEQUENCE, 0, seq_table[0][63:0], "sequence table after a write cut short by rst_n");
  endtask

  task automatic test_reset_soft();
    int target;
    load_case("basic");
    apertures_allowed = 2 * aperture_total;
    power_up(1'b1);
    load_tables();
    start_run();

    // mid-traffic; the rest of firing 2 still arrives and is ignored
    start_traffic(0, firing_total, 250);
    fork
      arm_selects(0);
    join_none
    target = marker_cycle(2) + 60;
    wait_adc(target);
    schedule_count = 3;
    select_on = 1'b0;
    abandon_on_write = 1'b1;
    reg_write(REG_COMMAND, COMMAND_SOFT_RESET);
    check_reg(REG_FIRING_COUNT, 3, "FIRING_COUNT read first after a soft reset");
    check_reg(REG_CTRL, ctrl_value(1), "CTRL after a soft reset");
    wait_traffic_sent();

    // mid-drain, with entry 0 given another select code so that the restarted run shows on cath_sel
    aperture_next = 0;
    start_traffic(0, firing_total, 250);
    fork
      arm_selects(0);
    join_none
    wait (in_aperture && slot >= 3000);
    select_on = 1'b0;
    table_write(SPACE_SEQUENCE, 0, seq_table[0][63:0] ^ 64'h7F00_0000);
    wait (slot >= 4000);
    abandon_on_write = 1'b1;
    fork
      restart_timing(seq_table[0][30:24] ^ 7'h7F);
    join_none
    reg_write(REG_COMMAND, COMMAND_SOFT_RESET);
    check_reg(REG_APERTURE_COUNT, 1, "APERTURE_COUNT read first after a soft reset");
    wait (restart_checked);
    table_write(SPACE_SEQUENCE, 0, seq_table[0][63:0]);
    reg_write(REG_COMMAND, COMMAND_SOFT_RESET);
    #1000.0;
    expect_value("cath_sel after a soft reset with entry 0 restored", 64'(cath_sel), 64'(seq_table[0][30:24]));

    // exact traffic afterwards, with a STATUS read just before the last slot
    aperture_next = 0;
    start_traffic(0, firing_total, 250);
    fork
      arm_selects(0);
    join_none
    wait_traffic_sent();
    status_before_last_slot();
    wait_apertures(1, 200000.0);
    #2000.0;
    select_on = 1'b0;
    check_counters(3 + 2 * firing_count_total, 0, 0, 2);
    check_idle_status(1'b1, 1'b0);
  endtask

  task automatic test_reset_clocks();
    int target;
    logic [63:0] value;
    load_case("basic");
    apertures_allowed = aperture_total;

    // rst_n with adc_clk stopped, which starts only after the tables are loaded
    power_up(1'b0);
    load_tables();
    start_run();
    adc_running = 1'b1;

    // adc_clk stopped mid-firing, soft reset while it is stopped
    start_traffic(0, firing_total, 250);
    fork
      arm_selects(0);
    join_none
    target = marker_cycle(1) + 500;
    wait_adc(target);
    adc_running = 1'b0;
    select_on = 1'b0;
    #2000.0;
    reg_write(REG_COMMAND, COMMAND_SOFT_RESET);
    #2000.0;
    check_reg(REG_FIRING_COUNT, 2, "FIRING_COUNT with adc_clk stopped");
    reg_read(REG_STATUS, value);
    if (value[STATUS_FIRING] || value[STATUS_DRAIN])
      fail($sformatf("STATUS %h after a soft reset with adc_clk stopped", value));
    schedule_count = 2;
    adc_running = 1'b1;
    wait_traffic_sent();

    // exact traffic, with adc_clk paused for 3 us inside firing 2
    start_traffic(0, firing_total, 250);
    fork
      arm_selects(0);
    join_none
    target = marker_cycle(2) + 400;
    wait_adc(target);
    adc_running = 1'b0;
    #3000.0;
    adc_running = 1'b1;
    wait_traffic_sent();
    wait_apertures(1, 200000.0);
    #2000.0;
    select_on = 1'b0;
    check_counters(2 + firing_count_total, 0, 0, 1);

    // spi_sck stopped mid-transaction, then spi_cs_n raised
    reg_write(REG_CAL_TARGET, 64'h1357_9BDF);
    spi_transfer(command_word(0, SPACE_REGISTERS, REG_CAL_TARGET), 64'h2468_ACE0, value, 50, 25.0, 1000.0);
    check_reg(REG_CAL_TARGET, 64'h1357_9BDF, "CAL_TARGET after a stalled transaction");
    reg_write(REG_CAL_TARGET, 64'h0F0F_0F0F);
    check_reg(REG_CAL_TARGET, 64'h0F0F_0F0F, "CAL_TARGET written after a stalled transaction");
  endtask

  // soft_reset and bist_start in one COMMAND write, each acting on the state before the write
  task automatic test_command_both();
    logic [63:0] status;
    real start;
    real busy_until;
    load_case("basic");
    apertures_allowed = aperture_total;
    power_up(1'b1);
    load_tables();

    // a dropped firing moves the pointer to entry 1 and leaves nothing to drain
    table_write(SPACE_SEQUENCE, 0, seq_table[0][63:0] ^ 64'h1);
    start_run();
    start_traffic(0, 1, 250);
    wait_traffic_sent();
    reg_write(REG_CTRL, ctrl_value(0));
    #1000.0;
    check_counters(1, 1, 0, 0);
    check_reg(REG_SEQ_POINTER, 1, "SEQ_POINTER after a dropped firing");

    // during BIST: soft reset ignored, start refused, the BIST goes on and passes
    reg_write(REG_COMMAND, COMMAND_BIST_START);
    start = spi_done_time;
    reg_write(REG_COMMAND, COMMAND_SOFT_RESET | COMMAND_BIST_START);
    check_reg(REG_STATUS, 64'(1 << STATUS_BIST_BUSY | 1 << STATUS_BIST_REFUSED),
              "STATUS after both bits during BIST");
    check_reg(REG_SEQ_POINTER, 1, "SEQ_POINTER after both bits during BIST");
    bist_wait(start, status, busy_until);
    expect_value("STATUS at the end of the BIST", status, 64'(1 << STATUS_BIST_DONE | 1 << STATUS_BIST_REFUSED));
    check_reg(REG_BIST_RESULT, 0, "BIST_RESULT of the BIST that both bits did not disturb");
    check_reg(REG_SEQ_POINTER, 1, "SEQ_POINTER after that BIST");

    // idle: both act, and the BIST runs whole and passes
    reg_write(REG_COMMAND, COMMAND_SOFT_RESET | COMMAND_BIST_START);
    start = spi_done_time;
    check_reg(REG_STATUS, 64'(1 << STATUS_BIST_BUSY), "STATUS after both bits with the datapath idle");
    check_reg(REG_SEQ_POINTER, 0, "SEQ_POINTER after both bits with the datapath idle");
    bist_wait(start, status, busy_until);
    expect_value("STATUS at the end of the BIST started with a soft reset", status, 64'(1 << STATUS_BIST_DONE));
    check_reg(REG_BIST_RESULT, 0, "BIST_RESULT of the BIST started with a soft reset");
    check_counters(1, 1, 0, 0);

    // exact traffic afterwards, and both bits during its drain
    load_tables();
    start_run();
    start_traffic(0, firing_total, 250);
    fork
      arm_selects(0);
    join_none
    wait_traffic_sent();
    select_on = 1'b0;
    reg_write(REG_CTRL, ctrl_value(0));
    wait (in_aperture && slot >= 3000);
    abandon_on_write = 1'b1;
    reg_write(REG_COMMAND, COMMAND_SOFT_RESET | COMMAND_BIST_START);
    check_reg(REG_STATUS, 64'(1 << STATUS_BIST_DONE | 1 << STATUS_BIST_REFUSED),
              "STATUS after both bits during a drain");
    check_counters(1 + firing_count_total, 1 + drop_total, overrun_total, aperture_total);
    #20000.0;
    check_reg(REG_STATUS, 64'(1 << STATUS_BIST_DONE | 1 << STATUS_BIST_REFUSED),
              "STATUS 20 us after both bits during a drain");

    // clear_counters acts during BIST and beside the other two bits
    reg_write(REG_COMMAND, COMMAND_BIST_START);
    start = spi_done_time;
    reg_write(REG_COMMAND, COMMAND_SOFT_RESET | COMMAND_BIST_START | COMMAND_CLEAR_COUNTERS);
    check_reg(REG_STATUS, 64'(1 << STATUS_BIST_BUSY | 1 << STATUS_BIST_REFUSED),
              "STATUS after all three bits during BIST");
    check_reg(REG_FIRING_COUNT, 0, "FIRING_COUNT after clear_counters during BIST");
    check_reg(REG_DROP_COUNT, 0, "DROP_COUNT after clear_counters during BIST");
    check_reg(REG_APERTURE_COUNT, 0, "APERTURE_COUNT after clear_counters during BIST");
    bist_wait(start, status, busy_until);
    check_reg(REG_BIST_RESULT, 0, "BIST_RESULT of the BIST that all three bits did not disturb");
  endtask

  // gap[f] after firing f: 0 for the usual 40 us, -1 for the next header on the adc_clk edge after the
  // last sample, k > 0 for adc_clk stopped after the last sample and the next header on the k-th edge
  // after the restart
  localparam real FIRING_SPACING_NS = 40000.0;

  // The lanes' store latency is not given as a figure. The check allows this many clk cycles between
  // the closing firing's last sample reaching the core and the close, ahead of the 200 cycles to the
  // first slot.
  localparam int STORE_ALLOWANCE_CYCLES = 100;
  localparam int CLOSE_TO_SLOT_CYCLES = 200;

  task automatic gap_traffic(int count, int gap [MAX_FIRINGS], bit selects);
    for (int f = 0; f < count; f++) begin
      listed_header_time[f] = 0.0;
      listed_arrival_time[f] = 0.0;
    end
    listed_marker[0] = adc_cycle + 250;
    for (int f = 1; f < count; f++)
      if (gap[f-1] > 0)
        listed_marker[f] = listed_marker[f-1] + WORDS - 1 + gap[f-1];
      else if (gap[f-1] == 0)
        listed_marker[f] = listed_marker[f-1] + int'(FIRING_SPACING_NS / adc_period);
      else
        listed_marker[f] = listed_marker[f-1] + WORDS;
    listed_count = count;
    schedule_cycle = listed_marker[0];
    if (selects)
      fork
        arm_selects(0);
      join_none

    // the last sample waits in the ADC port while adc_clk is stopped; the restart keeps 40 us between headers
    for (int f = 0; f < count - 1; f++)
      if (gap[f] > 0) begin
        wait (adc_cycle >= listed_marker[f] + WORDS);
        adc_running = 1'b0;
        #(listed_header_time[f] + FIRING_SPACING_NS + 100.0 - (gap[f] - 1) * adc_period - $realtime);
        adc_running = 1'b1;
        if (adc_frame)
          select_marker();
        $display("note: adc_clk stopped after firing %0d's last sample, restarted at %0.0f ns", f, $realtime);
      end
    wait (adc_cycle >= listed_marker[count-1] + WORDS + 2);

    // the traffic itself keeps to the 40 us between headers
    for (int f = 1; f < count; f++)
      if (listed_header_time[f] - listed_header_time[f-1] < FIRING_SPACING_NS - 0.01)
        fail($sformatf("header of firing %0d sampled %0.1f ns after the previous one", f,
                       listed_header_time[f] - listed_header_time[f-1]));
  endtask

  // each aperture's first slot after its closing firing's last sample is stored, and in time
  task automatic close_to_first_slot(int first_aperture, int count);
    int closing;
    real ready;
    real last_slot;
    last_slot = 0.0;
    for (int a = 0; a < count; a++) begin
      closing = 4 * a + 3;
      wait (apertures_started > first_aperture + a);
      if (listed_arrival_time[closing] == 0.0 || slot_first_time < listed_arrival_time[closing]) begin
        fail($sformatf("aperture %0d starts before the last sample of its closing firing %0d reached the core",
                       a, closing));
        continue;
      end
      ready = listed_arrival_time[closing] + STORE_ALLOWANCE_CYCLES * clk_period;
      if (last_slot > ready)
        ready = last_slot;
      $display("note: aperture %0d starts at %0.0f ns, %0d clk cycles after firing %0d's last sample reached the core at %0.0f ns, %0d after it may",
               a, slot_first_time, int'((slot_first_time - listed_arrival_time[closing]) / clk_period), closing,
               listed_arrival_time[closing], int'((slot_first_time - ready) / clk_period));
      if (slot_first_time > ready + CLOSE_TO_SLOT_CYCLES * clk_period)
        fail($sformatf("aperture %0d starts %0.0f ns after firing %0d's last sample reached the core", a,
                       slot_first_time - listed_arrival_time[closing], closing));
      last_slot = slot_first_time + (SLOTS - 1) * 2.0 * clk_period;
    end
  endtask

  task automatic test_firing_gap();
    int gap [MAX_FIRINGS];
    int first;
    load_case("phase");
    schedule_count = 0;
    chip_reset(300.0);
    first = apertures_started;
    apertures_allowed = first + 5;
    aperture_next = 0;
    load_tables();
    start_run();

    // 100 MHz, 40 us apart, adc_clk stopped before slot 3 (k = 2, 1, 3) and before slot 0 (k = 2, 3)
    gap = '{default: 0};
    gap[2] = 2;
    gap[3] = 2;
    gap[6] = 1;
    gap[7] = 3;
    gap[10] = 3;
    fork
      close_to_first_slot(first, 3);
    join_none
    gap_traffic(12, gap, 1'b1);
    wait_apertures(first + 3, 400000.0);
    disable fork;
    select_on = 1'b0;
    listed_count = 0;

    // 25 MHz, every header on the edge after the previous firing's last sample
    adc_period = 40.0;
    adc_high = adc_period / 2.0;
    aperture_next = 0;
    gap = '{default: -1};
    fork
      close_to_first_slot(first + 3, 2);
    join_none

    // Selects are not checked here: at 25 MHz the marker's register and toggle alone take up to two
    // adc_clk periods (9.6 clk cycles) of the 8-cycle bound.
    gap_traffic(8, gap, 1'b0);
    wait_apertures(first + 5, 400000.0);
    disable fork;
    select_on = 1'b0;
    listed_count = 0;
    adc_period = ADC_PERIOD;
    adc_high = adc_period / 2.0;
    #2000.0;
    check_counters(20, 0, 0, 5);
  endtask

  // rst_n falls mid-cycle while a table write or a calibration update is under way
  logic [63:0] held_word [0:2][0:63];

  function automatic logic [63:0] fill_word(int space, int index);
    return 64'h9E37_79B9_7F4A_7C15 * 64'(space * 64 + index + 1);
  endfunction

  // a mid-cycle instant, cycles whole clk cycles after the last rise at or before time
  function automatic real mid_cycle(real time_ns, int cycles, real fraction);
    return (real'(rise_index(time_ns) + cycles) + 0.5 + fraction) * clk_period;
  endfunction

  task automatic reset_at(real time_ns);
    #(time_ns - $realtime);
    schedule_count = 0;
    chip_reset(200.0);
  endtask

  task automatic check_held(int space, int index, string what);
    logic [63:0] value;
    table_read(space, index, value);
    expect_value($sformatf("%s, entry %0d of space %0d", what, index, space), value, held_word[space-1][index]);
  endtask

  task automatic write_cut(int space, int index, int cycles, real fraction);
    logic [63:0] fresh;
    logic [63:0] value;
    real last_edge;
    fresh = ~held_word[space-1][index];
    last_edge = $realtime + SPI_LAST_EDGE;
    fork
      table_write(space, index, fresh);
      reset_at(mid_cycle(last_edge, cycles, fraction));
    join
    table_read(space, index, value);
    if (value !== held_word[space-1][index] && value !== fresh)
      fail($sformatf("space %0d entry %0d after rst_n %0d cycles after the write's last edge: %h, neither old %h nor new %h",
                     space, index, cycles, value, held_word[space-1][index], fresh));
    held_word[space-1][index] = value;
    check_held(space, (index + 1) % 64, "entry beside a write cut by rst_n");
    check_held(space, (index + 63) % 64, "entry beside a write cut by rst_n");
  endtask

  function automatic logic [63:0] stepped(logic [63:0] word, int gain_step);
    int gain;
    int fraction;
    gain = int'(word[63:48]) + gain_step;
    if (gain > 65535)
      gain = 65535;
    fraction = int'(word[43:38]);
    return {16'(gain), word[47:36], 18'(fraction * 1024), 18'((64 - fraction) * 1024)};
  endfunction

  task automatic update_cut(int cycles, real fraction);
    logic [63:0] old_a;
    logic [63:0] old_b;
    logic [63:0] value_a;
    logic [63:0] value_b;
    logic [63:0] value;
    int element_a;
    int element_b;
    bit new_a;
    bit new_b;
    element_a = int'(firings[0][5:0]);
    element_b = int'(firings[0][17:12]);
    old_a = held_word[SPACE_CORRECTION-1][element_a];
    old_b = held_word[SPACE_CORRECTION-1][element_b];

    // shift 0 steps at every firing; the target and dead zone fix the step's direction
    reg_write(REG_CAL_CONFIG, 64'hFFFF_4000);
    reg_write(REG_CAL_TARGET, 64'hFFFF_FFFF);
    reg_write(REG_CTRL, 64'h3);
    start_traffic(0, 1, 250);
    wait_adc(marker_cycle(0) + 66);
    reset_at(mid_cycle($realtime, cycles, fraction));

    table_read(SPACE_CORRECTION, element_a, value_a);
    table_read(SPACE_CORRECTION, element_b, value_b);
    new_a = value_a !== old_a;
    new_b = value_b !== old_b;
    if (new_a && value_a !== stepped(old_a, 64))
      fail($sformatf("correction entry %0d after rst_n in a calibration update: %h, neither old %h nor new %h",
                     element_a, value_a, old_a, stepped(old_a, 64)));
    if (new_b && value_b !== stepped(old_b, 64))
      fail($sformatf("correction entry %0d after rst_n in a calibration update: %h, neither old %h nor new %h",
                     element_b, value_b, old_b, stepped(old_b, 64)));
    if (new_b && !new_a)
      fail($sformatf("rst_n in a calibration update: lane B's element %0d updated, lane A's element %0d not",
                     element_b, element_a));
    held_word[SPACE_CORRECTION-1][element_a] = value_a;
    held_word[SPACE_CORRECTION-1][element_b] = value_b;
    table_read(SPACE_ACCUMULATOR, element_a, value);
    expect_value($sformatf("accumulator entry %0d after rst_n in a calibration update", element_a), value, 0);
    table_read(SPACE_ACCUMULATOR, element_b, value);
    expect_value($sformatf("accumulator entry %0d after rst_n in a calibration update", element_b), value, 0);
  endtask

  task automatic test_reset_in_write();
    int element [2];
    int index;
    int updated;
    int attempts;
    logic [63:0] previous;
    logic [63:0] value;
    watchdog_ns = $realtime + 8.0e6;
    load_case("basic");
    element[0] = int'(firings[0][5:0]);
    element[1] = int'(firings[0][17:12]);
    if (element[0] == element[1])
      fail("the basic case's first firing names one receive element on both lanes");

    // every entry of both tables distinct, entry 0 and the first firing's corrections from the case
    for (int space = SPACE_SEQUENCE; space <= SPACE_CORRECTION; space++)
      for (int i = 0; i < 64; i++) begin
        held_word[space-1][i] = fill_word(space, i);
        table_write(space, i, held_word[space-1][i]);
      end
    held_word[SPACE_SEQUENCE-1][0] = seq_table[0][63:0];
    table_write(SPACE_SEQUENCE, 0, held_word[SPACE_SEQUENCE-1][0]);

    // table writes, rst_n from the last edge up to 23 clk cycles after it
    for (int space = SPACE_SEQUENCE; space <= SPACE_CORRECTION; space++) begin
      updated = 0;
      for (int cycles = 0; cycles < 24; cycles++) begin
        index = (cycles * 7 + 3) % 64;
        previous = held_word[space-1][index];
        write_cut(space, index, cycles, 0.25 * (cycles % 3 + 1));
        if (held_word[space-1][index] !== previous)
          updated++;
      end
      $display("note: %0d of 24 writes to space %0d cut by rst_n took effect", updated, space);
      if (updated == 0 || updated == 24)
        fail($sformatf("the resets did not straddle the moment a write to space %0d takes effect", space));
    end

    // calibration updates of the first firing's two elements, rst_n from depth 63's arrival on
    foreach (element[i]) begin
      held_word[SPACE_CORRECTION-1][element[i]] = corr_table[element[i]][63:0];
      table_write(SPACE_CORRECTION, element[i], held_word[SPACE_CORRECTION-1][element[i]]);
    end
    updated = 0;
    attempts = 0;
    for (int cycles = 0; cycles <= 60; cycles += 3) begin
      previous = held_word[SPACE_CORRECTION-1][element[0]];
      update_cut(cycles, 0.2 + 0.15 * (cycles / 3 % 4));
      attempts++;
      if (held_word[SPACE_CORRECTION-1][element[0]] !== previous)
        updated++;
    end
    $display("note: %0d of %0d calibration updates cut by rst_n had stepped lane A's element", updated, attempts);
    if (updated == 0 || updated == attempts)
      fail("the resets did not straddle the calibration update");

    // untouched entries
    for (int space = SPACE_SEQUENCE; space <= SPACE_CORRECTION; space++)
      for (int i = 0; i < 64; i++)
        check_held(space, i, "table after the writes and updates cut by rst_n");
    for (int i = 0; i < 64; i++) begin
      table_read(SPACE_ACCUMULATOR, i, value);
      expect_value($sformatf("accumulator entry %0d after the updates cut by rst_n", i), value, 0);
    end
  endtask

  // watchdog
  initial begin
    wait (clocks_ready);
    while ($realtime < watchdog_ns)
      #(watchdog_ns - $realtime);
    fail($sformatf("watchdog: run still going at %0.0f ns", watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.333;
    foreach (phase_target[i]) phase_target[i] = 0.0;
    foreach (element_used[i]) element_used[i] = 1'b0;
    clocks_ready = 1'b1;

    if (test_name == "workload" || test_name == "drops" || test_name == "overrun" || test_name == "run_stop"
        || test_name == "phase" || test_name == "table_race")
      test_case_run();
    else if (test_name == "spi_reset")
      test_spi_reset();
    else if (test_name == "bist")
      test_bist();
    else if (test_name == "run_in_bist")
      test_run_in_bist(1'b1);
    else if (test_name == "reset_rst_n")
      test_reset_rst_n();
    else if (test_name == "reset_soft")
      test_reset_soft();
    else if (test_name == "reset_clocks")
      test_reset_clocks();
    else if (test_name == "command_both")
      test_command_both();
    else
      fail($sformatf("unknown test %s", test_name));
    if ($value$plusargs("then=%s", then_name)) begin
      if (then_name == "run_in_bist" && test_name == "bist")
        test_run_in_bist(1'b0);
      else if (then_name == "firing_gap" && test_name == "reset_clocks")
        test_firing_gap();
      else if (then_name == "reset_in_write" && test_name == "spi_reset")
        test_reset_in_write();
      else
        fail($sformatf("no follow-on test %s after test %s", then_name, test_name));
    end

    if (peak_search) begin
      if (!peak_found)
        fail("no firing was received while an aperture drained");
      $display("FIGURE peak_start_ns %0d", longint'(peak_start));
      $display("FIGURE peak_end_ns %0d", longint'(peak_end));
    end
    if (drains_measured > 0)
      $display("FIGURE drain_cycles %0d", drain_cycles_max);
    if (latency_count > 0)
      $display("FIGURE select_latency_cycles %0d", latency_max);
    $display("note: %0d slot mismatches, %0d apertures drained, %0d select changes measured",
             slot_errors, apertures_done, latency_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
