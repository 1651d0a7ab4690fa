module spi_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic [15:0] spi_command,
  input  logic        spi_command_toggle,
  input  logic [63:0] spi_write_data,
  input  logic        spi_write_toggle,
  output logic [63:0] spi_read_data,
  output logic        run_request,
  output logic        cal_enable,
  output logic [2:0]  cal_shift,
  output logic [7:0]  cal_gain_step,
  output logic [15:0] cal_deadzone,
  output logic [31:0] cal_target,
  output logic        soft_reset,
  output logic        bist_start,
  input  logic        running,
  input  logic        firing_active,
  input  logic        drain_busy,
  input  logic [5:0]  pointer,
  input  logic        cal_busy,
  input  logic        cal_clearing,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [10:0] bist_result,
  input  logic        event_firing,
  input  logic        event_drop,
  input  logic        event_overrun,
  input  logic        event_aperture,
  output logic        seq_request,
  output logic        seq_write,
  output logic [5:0]  seq_address,
  output logic [63:0] seq_wdata,
  input  logic        seq_ack,
  input  logic [63:0] seq_rdata,
  output logic        corr_request,
  output logic        corr_write,
  output logic [5:0]  corr_address,
  output logic [63:0] corr_wdata,
  input  logic        corr_ack,
  input  logic [63:0] corr_rdata,
  output logic        acc_request,
  output logic [5:0]  acc_address,
  input  logic        acc_ack,
  input  logic [63:0] acc_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4645_5331;

  localparam logic [2:0] SPACE_REGISTERS = 3'd0;
  localparam logic [2:0] SPACE_SEQUENCE = 3'd1;
  localparam logic [2:0] SPACE_CORRECTION = 3'd2;
  localparam logic [2:0] SPACE_ACCUMULATOR = 3'd3;

  localparam logic [5:0] INDEX_ID = 6'd0;
  localparam logic [5:0] INDEX_CTRL = 6'd1;
  localparam logic [5:0] INDEX_COMMAND = 6'd2;
  localparam logic [5:0] INDEX_STATUS = 6'd3;
  localparam logic [5:0] INDEX_BIST_RESULT = 6'd4;
  localparam logic [5:0] INDEX_FIRING_COUNT = 6'd5;
  localparam logic [5:0] INDEX_DROP_COUNT = 6'd6;
  localparam logic [5:0] INDEX_OVERRUN_COUNT = 6'd7;
  localparam logic [5:0] INDEX_APERTURE_COUNT = 6'd8;
  localparam logic [5:0] INDEX_CAL_CONFIG = 6'd9;
  localparam logic [5:0] INDEX_CAL_TARGET = 6'd10;
  localparam logic [5:0] INDEX_SEQ_POINTER = 6'd11;

  logic        cal_enable_bit;
  logic        command_toggle_sync;
  logic        command_toggle_seen;
  logic        command_change;
  logic        write_toggle_sync;
  logic        write_toggle_seen;
  logic        write_change;
  logic [15:0] command_hold;
  logic [63:0] write_hold;
  logic        command_start;
  logic        write_start;

  logic        command_read;
  logic [5:0]  command_index;
  logic        command_legal;
  logic        register_access;
  logic        sequence_access;
  logic        correction_access;
  logic        accumulator_access;
  logic        read_start;
  logic        register_write;
  logic        table_read;
  logic        table_write;
  logic [6:0]  status_flags;
  logic [31:0] register_value;

  logic        soft_reset_request;
  logic        bist_request;
  logic        clear_counters;
  logic        bist_idle;
  logic [1:0]  soft_reset_count;
  logic        bist_refused;
  logic [3:0]  counted_event;
  logic [15:0] counter [4];

  // toggle synchronizers
  synchronizer u_command_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(spi_command_toggle),
    .data_out(command_toggle_sync)
  );

  synchronizer u_write_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(spi_write_toggle),
    .data_out(write_toggle_sync)
  );

  assign command_change = command_toggle_sync ^ command_toggle_seen;
  assign write_change = write_toggle_sync ^ write_toggle_seen;

  // toggle edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_toggle_seen <= 1'b0;
      write_toggle_seen <= 1'b0;
      command_start <= 1'b0;
      write_start <= 1'b0;
    end else begin
      command_toggle_seen <= command_toggle_sync;
      write_toggle_seen <= write_toggle_sync;
      command_start <= command_change;
      write_start <= write_change;
    end
  end

  // capture of the held words, without reset
  // The SPI side changed these words together with its toggle and keeps them for at least the rest of
  // the transaction, so they are stable when the synchronized toggle is seen.
  always_ff @(posedge clk) begin
    if (command_change) begin
      command_hold <= spi_command;
    end
    if (write_change) begin
      write_hold <= spi_write_data;
    end
  end

  // command decode
  assign command_read = command_hold[15];
  assign command_index = command_hold[5:0];
  assign command_legal = (command_hold[11:6] == '0);
  assign register_access = command_legal & (command_hold[14:12] == SPACE_REGISTERS);
  assign sequence_access = command_legal & (command_hold[14:12] == SPACE_SEQUENCE) & ~bist_busy;
  assign correction_access = command_legal & (command_hold[14:12] == SPACE_CORRECTION) & ~bist_busy;
  assign accumulator_access = command_legal & (command_hold[14:12] == SPACE_ACCUMULATOR) & ~bist_busy;

  assign read_start = command_start & command_read;
  assign register_write = write_start & ~command_read & register_access;
  assign table_read = read_start & (sequence_access | correction_access | accumulator_access);
  assign table_write = write_start & ~command_read;

  // register read
  assign status_flags = {cal_clearing, bist_refused, bist_done, bist_busy, drain_busy, firing_active, running};

  always_comb begin
    register_value = '0;
    case (command_index)
      INDEX_ID: register_value = ID_VALUE;
      INDEX_CTRL: register_value = {30'd0, cal_enable_bit, run_request};
      INDEX_STATUS: register_value = {25'd0, status_flags};
      INDEX_BIST_RESULT: register_value = {21'd0, bist_result};
      INDEX_FIRING_COUNT: register_value = {16'd0, counter[0]};
      INDEX_DROP_COUNT: register_value = {16'd0, counter[1]};
      INDEX_OVERRUN_COUNT: register_value = {16'd0, counter[2]};
      INDEX_APERTURE_COUNT: register_value = {16'd0, counter[3]};
      INDEX_CAL_CONFIG: register_value = {cal_deadzone, cal_gain_step, 5'd0, cal_shift};
      INDEX_CAL_TARGET: register_value = cal_target;
      INDEX_SEQ_POINTER: register_value = {26'd0, pointer};
      default: register_value = '0;
    endcase
  end

  // read data for the SPI side
  // A table read leaves the previous value in place until the table answers, so the word changes
  // once per transaction.
  logic read_data_load;
  logic sequence_answer;
  logic correction_answer;
  logic accumulator_answer;
  logic read_data_clock;

  assign sequence_answer = seq_ack && seq_request && !seq_write;
  assign correction_answer = corr_ack && corr_request && !corr_write;
  assign accumulator_answer = acc_ack && acc_request;
  assign read_data_load = (command_start && !table_read) || sequence_answer || correction_answer || accumulator_answer;

  clock_gate u_read_data_gate (
    .clock_in(clk),
    .enable(read_data_load),
    .test_enable(scan_enable),
    .clock_out(read_data_clock)
  );

  always_ff @(posedge read_data_clock or negedge rst_n) begin
    if (!rst_n) begin
      spi_read_data <= '0;
    end else if (command_start && !table_read) begin
      spi_read_data <= (command_read && register_access) ? {32'd0, register_value} : '0;
    end else if (sequence_answer) begin
      spi_read_data <= seq_rdata;
    end else if (correction_answer) begin
      spi_read_data <= corr_rdata;
    end else begin
      spi_read_data <= acc_rdata;
    end
  end

  // table requests, held until acknowledged
  assign seq_write = ~command_read;
  assign seq_address = command_index;
  assign seq_wdata = write_hold;
  assign corr_write = ~command_read;
  assign corr_address = command_index;
  assign corr_wdata = write_hold;
  assign acc_address = command_index;

  // the requests take the reset at a clock edge, since they select the table ports' owners
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_request <= 1'b0;
      corr_request <= 1'b0;
      acc_request <= 1'b0;
    end else begin
      if ((table_read || table_write) && sequence_access) begin
        seq_request <= 1'b1;
      end else if (seq_ack) begin
        seq_request <= 1'b0;
      end
      if ((table_read || table_write) && correction_access) begin
        corr_request <= 1'b1;
      end else if (corr_ack) begin
        corr_request <= 1'b0;
      end
      if (table_read && accumulator_access) begin
        acc_request <= 1'b1;
      end else if (acc_ack) begin
        acc_request <= 1'b0;
      end
    end
  end

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_request <= 1'b0;
      cal_enable_bit <= 1'b0;
    end else begin
      if (register_write && command_index == INDEX_CTRL) begin
        run_request <= write_hold[0];
        cal_enable_bit <= write_hold[1];
      end
      // Release 1.1: run is held clear while memory BIST runs, so that a CTRL write during BIST
      // cannot start a run on the tables that BIST leaves. BIST starts only with run clear.
      if (bist_busy) begin
        run_request <= 1'b0;
      end
    end
  end

  // calibration registers
  logic config_write;
  logic target_write;
  logic config_clock;
  logic target_clock;

  assign config_write = register_write && command_index == INDEX_CAL_CONFIG;
  assign target_write = register_write && command_index == INDEX_CAL_TARGET;

  clock_gate u_config_gate (
    .clock_in(clk),
    .enable(config_write),
    .test_enable(scan_enable),
    .clock_out(config_clock)
  );

  clock_gate u_target_gate (
    .clock_in(clk),
    .enable(target_write),
    .test_enable(scan_enable),
    .clock_out(target_clock)
  );

  always_ff @(posedge config_clock or negedge rst_n) begin
    if (!rst_n) begin
      cal_shift <= '0;
      cal_gain_step <= '0;
      cal_deadzone <= '0;
    end else begin
      cal_shift <= write_hold[2:0];
      cal_gain_step <= write_hold[15:8];
      cal_deadzone <= write_hold[31:16];
    end
  end

  always_ff @(posedge target_clock or negedge rst_n) begin
    if (!rst_n) begin
      cal_target <= '0;
    end else begin
      cal_target <= write_hold[31:0];
    end
  end

  // The accumulator belongs to BIST while it runs, so calibration restarts with a fresh clear after it.
  assign cal_enable = cal_enable_bit & ~bist_busy;

  // command register actions
  // A soft reset would clear the collars of the datapath memories mid-test, so it is ignored during BIST.
  assign soft_reset_request = register_write & (command_index == INDEX_COMMAND) & write_hold[0] & ~bist_busy;
  assign bist_request = register_write & (command_index == INDEX_COMMAND) & write_hold[1];
  assign clear_counters = register_write & (command_index == INDEX_COMMAND) & write_hold[2];

  // soft reset, four cycles from its own register because it resets the datapath asynchronously
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= 1'b0;
      soft_reset_count <= '0;
    end else if (soft_reset_request) begin
      soft_reset <= 1'b1;
      soft_reset_count <= 2'd3;
    end else if (soft_reset_count != '0) begin
      soft_reset_count <= soft_reset_count - 2'd1;
    end else begin
      soft_reset <= 1'b0;
    end
  end

  // bist start, accepted only with the datapath idle
  assign bist_idle = ~(run_request | running | firing_active | drain_busy | cal_busy | cal_clearing | bist_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      bist_refused <= 1'b0;
    end else begin
      bist_start <= bist_request & bist_idle;
      if (bist_request) begin
        bist_refused <= ~bist_idle;
      end
    end
  end

  // event counters, saturating
  assign counted_event = {event_aperture, event_overrun, event_drop, event_firing};

  for (genvar i = 0; i < 4; i++) begin : g_counter
    logic counter_load;
    logic counter_clock;

    assign counter_load = clear_counters || (counted_event[i] && (counter[i] != '1));

    clock_gate u_counter_gate (
      .clock_in(clk),
      .enable(counter_load),
      .test_enable(scan_enable),
      .clock_out(counter_clock)
    );

    always_ff @(posedge counter_clock or negedge rst_n) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (clear_counters) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= counter[i] + 16'd1;
      end
    end
  end

endmodule
