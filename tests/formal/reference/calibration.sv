module calibration #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        cal_enable,
  input  logic [2:0]  cal_shift,
  input  logic [7:0]  gain_step,
  input  logic [15:0] deadzone,
  input  logic [31:0] target,
  input  logic        fire_start,
  input  logic        fire_accept,
  input  logic [5:0]  fire_rx_a,
  input  logic [5:0]  fire_rx_b,
  output logic        correction_valid,
  output logic [63:0] correction_a,
  output logic [63:0] correction_b,
  input  logic        lane_a_valid,
  input  logic [9:0]  lane_a_depth,
  input  logic [15:0] lane_a_sample,
  input  logic        lane_b_valid,
  input  logic [9:0]  lane_b_depth,
  input  logic [15:0] lane_b_sample,
  output logic        busy,
  output logic        clearing,
  input  logic        corr_request,
  input  logic        corr_write,
  input  logic [5:0]  corr_address,
  input  logic [63:0] corr_wdata,
  output logic        corr_ack,
  output logic [63:0] corr_rdata,
  input  logic        acc_request,
  input  logic [5:0]  acc_address,
  output logic        acc_ack,
  output logic [63:0] acc_rdata,
  input  logic        bist_enable,
  input  logic        bist_memory_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [5:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail_correction,
  output logic        bist_fail_accumulator
);

  localparam int TAP_BITS = 36 / TAPS;
  localparam int SHIFT = TAP_BITS - 2;
  localparam int CENTER = (TAPS - 1) / 2;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_CLEAR,
    STATE_ACC_READ,
    STATE_ACC_WAIT,
    STATE_ACC_DECIDE,
    STATE_ACC_WRITE,
    STATE_CORR_READ,
    STATE_CORR_WAIT,
    STATE_CORR_TAPS,
    STATE_CORR_WRITE
  } state_t;

  state_t state;

  // correction table and accumulator memory
  logic        correction_enable;
  logic        correction_request_load;
  logic        correction_write;
  logic [5:0]  correction_address;
  logic [63:0] correction_write_data;
  logic [63:0] correction_read_data;
  logic        accumulator_enable;
  logic        accumulator_request_load;
  logic        accumulator_write;
  logic [5:0]  accumulator_address;
  logic [63:0] accumulator_write_data;
  logic [63:0] accumulator_read_data;

  sram_64x64 u_correction_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .request_load(correction_request_load),
    .enable(correction_enable),
    .write(correction_write),
    .address(correction_address),
    .write_data(correction_write_data),
    .read_data(correction_read_data),
    .bist_enable(bist_enable),
    .bist_memory_enable(bist_memory_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail_correction)
  );

  sram_64x64 u_accumulator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .request_load(accumulator_request_load),
    .enable(accumulator_enable),
    .write(accumulator_write),
    .address(accumulator_address),
    .write_data(accumulator_write_data),
    .read_data(accumulator_read_data),
    .bist_enable(bist_enable),
    .bist_memory_enable(bist_memory_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail_accumulator)
  );

  // firing elements and accumulation request
  logic       enable_delayed;
  logic       clear_request;
  logic       update_pending;
  logic       fetch_second;
  logic [5:0] element_a;
  logic [5:0] element_b;
  logic       lane_select;
  logic [5:0] element;
  logic [5:0] clear_address;
  logic [1:0] window_done;

  assign element = lane_select ? element_b : element_a;
  assign clearing = clear_request || state == STATE_CLEAR;
  assign busy = update_pending || (state != STATE_IDLE && state != STATE_CLEAR);

  // The edge register resets high, so that a soft reset with cal_en set does
  // not clear the accumulator memory a second time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_delayed <= 1'b1;
    end else begin
      enable_delayed <= cal_enable;
    end
  end

  // shift N, values above 5 act as 5
  logic [2:0] shift_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_count <= '0;
    end else begin
      shift_count <= cal_shift > 3'd5 ? 3'd5 : cal_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_second <= 1'b0;
    end else begin
      fetch_second <= fire_start && fire_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (fire_start) begin
      element_a <= fire_rx_a;
      element_b <= fire_rx_b;
    end
  end

  // correction table arbitration: lane fetch, then calibration, then spi
  logic       lane_fetch;
  logic       calibration_request;
  logic       calibration_grant;
  logic       table_locked;
  logic       spi_correction_pending;
  logic       spi_correction_grant;
  logic [2:0] owner_lane_a;
  logic [2:0] owner_lane_b;
  logic [2:0] owner_calibration;
  logic [2:0] owner_spi_correction;
  logic [63:0] stepped_word;

  assign lane_fetch = (fire_start && fire_accept) || fetch_second;
  assign calibration_request = state == STATE_CORR_READ || state == STATE_CORR_WRITE;
  assign calibration_grant = calibration_request && !lane_fetch;
  assign table_locked = state == STATE_CORR_WAIT || state == STATE_CORR_TAPS || state == STATE_CORR_WRITE;
  assign spi_correction_grant = corr_request && !spi_correction_pending && !lane_fetch
                              && !calibration_request && !(corr_write && table_locked);

  // table input load, every grant without the arbitration
  assign correction_request_load = lane_fetch || calibration_request || (corr_request && !spi_correction_pending);

  always_comb begin
    correction_enable = lane_fetch || calibration_grant || spi_correction_grant;
    correction_write = 1'b0;
    correction_address = corr_address;
    correction_write_data = corr_wdata;
    if (fire_start && fire_accept) begin
      correction_address = fire_rx_a;
    end else if (fetch_second) begin
      correction_address = element_b;
    end else if (calibration_request) begin
      correction_address = element;
      correction_write = state == STATE_CORR_WRITE;
      correction_write_data = stepped_word;
    end else begin
      correction_write = corr_write;
    end
  end

  // Read data is valid 3 cycles after the request, so each request's owner
  // travels along a 3-stage shift register to pick up its data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_lane_a <= '0;
      owner_lane_b <= '0;
      owner_calibration <= '0;
      owner_spi_correction <= '0;
    end else begin
      owner_lane_a <= {owner_lane_a[1:0], fire_start && fire_accept};
      owner_lane_b <= {owner_lane_b[1:0], fetch_second};
      owner_calibration <= {owner_calibration[1:0], calibration_grant && state == STATE_CORR_READ};
      owner_spi_correction <= {owner_spi_correction[1:0], spi_correction_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spi_correction_pending <= 1'b0;
    end else begin
      if (spi_correction_grant) begin
        spi_correction_pending <= 1'b1;
      end else if (owner_spi_correction[2]) begin
        spi_correction_pending <= 1'b0;
      end
    end
  end

  // correction words to the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_a <= '0;
    end else if (owner_lane_a[2]) begin
      correction_a <= correction_read_data;
    end
  end

  assign correction_valid = owner_lane_b[2];
  assign correction_b = correction_read_data;
  assign corr_ack = owner_spi_correction[2];
  assign corr_rdata = correction_read_data;

  // accumulator arbitration: calibration update, then spi read, then clear
  logic       update_request;
  logic       spi_accumulator_pending;
  logic       spi_accumulator_grant;
  logic       clear_grant;
  logic [2:0] owner_update;
  logic [2:0] owner_spi_accumulator;
  logic [63:0] accumulated_word;

  assign update_request = state == STATE_ACC_READ || state == STATE_ACC_WRITE;
  assign spi_accumulator_grant = acc_request && !spi_accumulator_pending && !update_request;
  assign clear_grant = state == STATE_CLEAR && !spi_accumulator_grant;

  assign accumulator_request_load = update_request || state == STATE_CLEAR || (acc_request && !spi_accumulator_pending);

  always_comb begin
    accumulator_enable = update_request || spi_accumulator_grant || clear_grant;
    accumulator_write = state == STATE_ACC_WRITE || clear_grant;
    accumulator_write_data = state == STATE_ACC_WRITE ? accumulated_word : '0;
    if (update_request) begin
      accumulator_address = element;
    end else if (spi_accumulator_grant) begin
      accumulator_address = acc_address;
    end else begin
      accumulator_address = clear_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_update <= '0;
      owner_spi_accumulator <= '0;
    end else begin
      owner_update <= {owner_update[1:0], state == STATE_ACC_READ};
      owner_spi_accumulator <= {owner_spi_accumulator[1:0], spi_accumulator_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spi_accumulator_pending <= 1'b0;
    end else begin
      if (spi_accumulator_grant) begin
        spi_accumulator_pending <= 1'b1;
      end else if (owner_spi_accumulator[2]) begin
        spi_accumulator_pending <= 1'b0;
      end
    end
  end

  assign acc_ack = owner_spi_accumulator[2];
  assign acc_rdata = accumulator_read_data;

  // window sums per lane over depths 32 to 63
  logic        lane_valid [2];
  logic [9:0]  lane_depth [2];
  logic [15:0] lane_sample [2];
  logic [23:0] window_energy [2];
  logic [16:0] window_eml [2];

  assign lane_valid[0] = lane_a_valid;
  assign lane_valid[1] = lane_b_valid;
  assign lane_depth[0] = lane_a_depth;
  assign lane_depth[1] = lane_b_depth;
  assign lane_sample[0] = lane_a_sample;
  assign lane_sample[1] = lane_b_sample;

  for (genvar lane = 0; lane < 2; lane++) begin : g_window
    logic               term_valid;
    logic               term_first;
    logic               term_early;
    logic               term_last;
    logic [18:0]        square;
    logic [11:0]        magnitude;
    logic [16:0]        magnitude_signed;

    // squared and absolute terms
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        term_valid <= 1'b0;
        term_first <= 1'b0;
        term_early <= 1'b0;
        term_last <= 1'b0;
        square <= '0;
        magnitude <= '0;
      end else begin
        term_valid <= lane_valid[lane] && lane_depth[lane][9:5] == 5'd1;
        term_first <= lane_depth[lane][4:0] == 5'd0;
        term_early <= !lane_depth[lane][4];
        term_last <= lane_depth[lane][4:0] == 5'd31;
        square <= 19'($signed(lane_sample[lane][15:6]) * $signed(lane_sample[lane][15:6]));
        magnitude <= lane_sample[lane][15] ? -lane_sample[lane][15:4] : lane_sample[lane][15:4];
      end
    end

    assign magnitude_signed = term_early ? {5'd0, magnitude} : -{5'd0, magnitude};

    // sums
    logic window_clock;

    clock_gate u_window_gate (
      .clock_in(clk),
      .enable(term_valid),
      .test_enable(scan_enable),
      .clock_out(window_clock)
    );

    always_ff @(posedge window_clock or negedge rst_n) begin
      if (!rst_n) begin
        window_energy[lane] <= '0;
        window_eml[lane] <= '0;
      end else begin
        window_energy[lane] <= (term_first ? 24'd0 : window_energy[lane]) + 24'(square);
        window_eml[lane] <= (term_first ? 17'd0 : window_eml[lane]) + magnitude_signed;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        window_done[lane] <= 1'b0;
      end else if (fire_start) begin
        window_done[lane] <= 1'b0;
      end else if (term_valid && term_last) begin
        window_done[lane] <= 1'b1;
      end
    end
  end

  // accumulator update and correction step
  logic [23:0] energy_term;
  logic [16:0] eml_term;
  logic [31:0] energy_total;
  logic [23:0] eml_total;
  logic [5:0]  count_total;
  logic        step_due;
  logic        gain_raise;
  logic        gain_lower;
  logic        fraction_raise;
  logic        fraction_lower;
  logic [31:0] energy_average;
  logic signed [23:0] eml_average;
  logic [15:0] gain;
  logic [5:0]  fraction;
  logic [16:0] gain_raised;
  logic [16:0] gain_lowered;
  logic [15:0] gain_next;
  logic [5:0]  fraction_next;
  logic [35:0] taps_next;
  logic [6:0]  remainder;
  logic [27:0] stepped_fields;
  logic [35:0] stepped_taps;

  assign stepped_word = {stepped_fields, stepped_taps};

  assign energy_average = energy_total >> shift_count;
  assign eml_average = $signed(eml_total) >>> shift_count;
  assign accumulated_word = step_due ? '0 : {2'b00, count_total, eml_total, energy_total};

  assign gain = correction_read_data[63:48];
  assign fraction = correction_read_data[43:38];
  assign gain_raised = {1'b0, gain} + {9'd0, gain_step};
  assign gain_lowered = {1'b0, gain} - {9'd0, gain_step};

  always_comb begin
    gain_next = gain;
    if (gain_raise) begin
      gain_next = gain_raised[16] ? 16'hffff : gain_raised[15:0];
    end else if (gain_lower) begin
      gain_next = gain_lowered[16] ? 16'h0000 : gain_lowered[15:0];
    end
    fraction_next = fraction;
    if (fraction_raise && fraction != 6'd63) begin
      fraction_next = fraction + 6'd1;
    end else if (fraction_lower && fraction != 6'd0) begin
      fraction_next = fraction - 6'd1;
    end
  end

  // linear interpolation taps from the stepped fraction code
  assign remainder = 7'd64 - {1'b0, stepped_word[43:38]};

  always_comb begin
    taps_next = '0;
    taps_next[CENTER * TAP_BITS +: TAP_BITS] = TAP_BITS'((32'(remainder) << SHIFT) >> 6);
    taps_next[(CENTER + 1) * TAP_BITS +: TAP_BITS] = TAP_BITS'((32'(stepped_word[43:38]) << SHIFT) >> 6);
  end

  // The arbitration state, the pending flags, fetch_second and shift_count take the reset at a clock
  // edge, and the element, total and stepped registers have none, because they select or form the
  // address and data of the table writes: a clear in mid-cycle would change them under a write that
  // the table input registers still load at that edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      clear_request <= 1'b0;
      update_pending <= 1'b0;
      lane_select <= 1'b0;
      clear_address <= '0;
      step_due <= 1'b0;
      gain_raise <= 1'b0;
      gain_lower <= 1'b0;
      fraction_raise <= 1'b0;
      fraction_lower <= 1'b0;
    end else begin
      if (cal_enable && !enable_delayed) begin
        clear_request <= 1'b1;
      end

      if (fire_start && fire_accept && cal_enable && enable_delayed && !clearing) begin
        update_pending <= 1'b1;
      end

      case (state)
        STATE_IDLE: begin
          if (clear_request) begin
            clear_request <= 1'b0;
            update_pending <= 1'b0;
            clear_address <= '0;
            state <= STATE_CLEAR;
          end else if (update_pending && window_done == 2'b11) begin
            update_pending <= 1'b0;
            lane_select <= 1'b0;
            state <= STATE_ACC_READ;
          end
        end

        STATE_CLEAR: begin
          if (clear_grant) begin
            clear_address <= clear_address + 6'd1;
            if (clear_address == 6'd63) begin
              state <= STATE_IDLE;
            end
          end
        end

        STATE_ACC_READ: begin
          state <= STATE_ACC_WAIT;
        end

        STATE_ACC_WAIT: begin
          if (owner_update[2]) begin
            state <= STATE_ACC_DECIDE;
          end
        end

        // count reaches 2^N, averages against target and deadzone
        STATE_ACC_DECIDE: begin
          step_due <= (count_total >> shift_count) != 6'd0;
          gain_raise <= energy_average < target;
          gain_lower <= energy_average > target;
          fraction_raise <= eml_average > $signed({8'd0, deadzone});
          fraction_lower <= eml_average < -$signed({8'd0, deadzone});
          state <= STATE_ACC_WRITE;
        end

        STATE_ACC_WRITE: begin
          if (step_due) begin
            state <= STATE_CORR_READ;
          end else if (!lane_select) begin
            lane_select <= 1'b1;
            state <= STATE_ACC_READ;
          end else begin
            state <= STATE_IDLE;
          end
        end

        STATE_CORR_READ: begin
          if (calibration_grant) begin
            state <= STATE_CORR_WAIT;
          end
        end

        STATE_CORR_WAIT: begin
          if (owner_calibration[2]) begin
            state <= STATE_CORR_TAPS;
          end
        end

        STATE_CORR_TAPS: begin
          state <= STATE_CORR_WRITE;
        end

        STATE_CORR_WRITE: begin
          if (calibration_grant) begin
            if (!lane_select) begin
              lane_select <= 1'b1;
              state <= STATE_ACC_READ;
            end else begin
              state <= STATE_IDLE;
            end
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // update step loads
  logic term_load;
  logic total_load;
  logic fields_load;
  logic taps_load;
  logic term_clock;
  logic total_clock;
  logic fields_clock;
  logic taps_clock;

  assign term_load = state == STATE_ACC_READ;
  assign total_load = state == STATE_ACC_WAIT && owner_update[2];
  assign fields_load = state == STATE_CORR_WAIT && owner_calibration[2];
  assign taps_load = fields_load || state == STATE_CORR_TAPS;

  clock_gate u_term_gate (
    .clock_in(clk),
    .enable(term_load),
    .test_enable(scan_enable),
    .clock_out(term_clock)
  );

  clock_gate u_total_gate (
    .clock_in(clk),
    .enable(total_load),
    .test_enable(scan_enable),
    .clock_out(total_clock)
  );

  clock_gate u_fields_gate (
    .clock_in(clk),
    .enable(fields_load),
    .test_enable(scan_enable),
    .clock_out(fields_clock)
  );

  clock_gate u_taps_gate (
    .clock_in(clk),
    .enable(taps_load),
    .test_enable(scan_enable),
    .clock_out(taps_clock)
  );

  // window sums of the lane being updated
  always_ff @(posedge term_clock or negedge rst_n) begin
    if (!rst_n) begin
      energy_term <= '0;
      eml_term <= '0;
    end else begin
      energy_term <= window_energy[lane_select];
      eml_term <= window_eml[lane_select];
    end
  end

  // accumulator word plus this firing
  always_ff @(posedge total_clock) begin
    energy_total <= accumulator_read_data[31:0] + 32'(energy_term);
    eml_total <= accumulator_read_data[55:32] + 24'($signed(eml_term));
    count_total <= accumulator_read_data[61:56] + 6'd1;
  end

  // stepped correction word
  always_ff @(posedge fields_clock) begin
    stepped_fields <= {gain_next, correction_read_data[47:44], fraction_next, correction_read_data[37:36]};
  end

  // taps are cleared with the fields and computed a cycle later from the stepped fraction code
  always_ff @(posedge taps_clock) begin
    if (fields_load) begin
      stepped_taps <= '0;
    end else begin
      stepped_taps <= taps_next;
    end
  end

endmodule
