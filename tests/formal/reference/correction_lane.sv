module correction_lane #(
  parameter int TAPS = 4,
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        fire_start,
  input  logic        fire_accept,
  input  logic        fire_half,
  input  logic [1:0]  fire_slot,
  input  logic        correction_valid,
  input  logic [63:0] correction,
  input  logic        sample_valid,
  input  logic [9:0]  sample_depth,
  input  logic [11:0] sample,
  output logic        out_valid,
  output logic [9:0]  out_depth,
  output logic [15:0] out_sample,
  output logic        write_valid,
  output logic        write_half,
  output logic [2:0]  write_pair,
  output logic [7:0]  write_word,
  output logic [63:0] write_data,
  output logic        done
);

  localparam int TAP_BITS = 36 / TAPS;
  localparam int TAP_FIELD = TAPS * TAP_BITS;
  localparam int SHIFT = TAP_BITS - 2;
  localparam int PART_BITS = TAP_BITS + 8;
  localparam int SUM_BITS = PART_BITS + $clog2(TAPS);
  localparam int TOTAL_BITS = SUM_BITS + 8;
  localparam int SCALED_BITS = TOTAL_BITS - SHIFT;

  // firing fields, pending until the firing's first sample reaches each stage
  // The next header may follow the last sample at once, so the previous firing's samples are still
  // in the pipeline when the new fields and correction word arrive. Each stage takes its own copy as
  // the first sample of the new firing enters it.
  logic                 pending_accept;
  logic                 pending_half;
  logic [2:0]           pending_pair;
  logic [15:0]          pending_gain;
  logic [3:0]           pending_delay;
  logic [TAP_FIELD-1:0] pending_taps;
  logic                 accept;
  logic [15:0]          gain;
  logic [3:0]           delay;
  logic [TAP_FIELD-1:0] taps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_accept <= 1'b0;
      pending_half <= 1'b0;
      pending_pair <= '0;
    end else if (fire_start) begin
      pending_accept <= fire_accept;
      pending_half <= fire_half;
      pending_pair <= {fire_slot, LANE[0]};
    end
  end

  // The fraction code and the spare bits are for calibration only.
  logic [43:TAP_FIELD] unused_correction;

  assign unused_correction = correction[43:TAP_FIELD];

  // correction word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_gain <= '0;
      pending_delay <= '0;
      pending_taps <= '0;
    end else if (correction_valid) begin
      pending_gain <= correction[63:48];
      pending_delay <= correction[47:44];
      pending_taps <= correction[TAP_FIELD-1:0];
    end
  end

  // Whole-sample delay line on the raw samples, ahead of the gain, since the gain
  // acts on each sample alone. The line is not cleared between firings: line_count
  // holds the depth of the newest entry (up to 15), and entries older than the
  // firing are masked when the delayed sample is selected.
  logic               line_valid;
  logic               line_first;
  logic [3:0]         line_count;
  logic signed [11:0] line [16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_first <= 1'b0;
      line_count <= '0;
      delay <= '0;
      for (int i = 0; i < 16; i++) begin
        line[i] <= '0;
      end
    end else begin
      line_valid <= sample_valid;
      line_first <= sample_depth == '0;
      if (sample_valid) begin
        line[0] <= sample;
        for (int i = 1; i < 16; i++) begin
          line[i] <= line[i - 1];
        end
        if (sample_depth == '0) begin
          line_count <= '0;
          delay <= pending_delay;
        end else if (line_count != 4'd15) begin
          line_count <= line_count + 4'd1;
        end
      end
    end
  end

  // delayed sample
  logic               delayed_valid;
  logic               delayed_first;
  logic signed [11:0] delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_valid <= 1'b0;
      delayed_first <= 1'b0;
      delayed <= '0;
      gain <= '0;
    end else begin
      delayed_valid <= line_valid;
      delayed_first <= line_first;
      delayed <= (line_count < delay) ? '0 : line[delay];
      if (line_valid && line_first) begin
        gain <= pending_gain;
      end
    end
  end

  // gain, partial products of each gain byte
  logic               product_valid;
  logic               product_first;
  logic signed [19:0] product_low;
  logic signed [19:0] product_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_low <= '0;
      product_high <= '0;
    end else begin
      product_valid <= delayed_valid;
      product_first <= delayed_first;
      product_low <= delayed * $signed({1'b0, gain[7:0]});
      product_high <= delayed * $signed({1'b0, gain[15:8]});
    end
  end

  // gain, (x * G) >>> 8 as high product plus low product >>> 8
  logic               scaled_valid;
  logic               scaled_first;
  logic signed [19:0] scaled;
  logic signed [15:0] gained;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      scaled_first <= 1'b0;
      scaled <= '0;
    end else begin
      scaled_valid <= product_valid;
      scaled_first <= product_first;
      scaled <= product_high + (product_low >>> 8);
    end
  end

  // gain saturation into the interpolator history
  logic               history_valid;
  logic               history_first;
  logic signed [15:0] history [TAPS];

  always_comb begin
    if (scaled > 20'sd32767) begin
      gained = 16'sh7fff;
    end else if (scaled < -20'sd32768) begin
      gained = 16'sh8000;
    end else begin
      gained = scaled[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= 1'b0;
      history_first <= 1'b0;
      taps <= '0;
      for (int k = 0; k < TAPS; k++) begin
        history[k] <= '0;
      end
    end else begin
      history_valid <= scaled_valid;
      history_first <= scaled_first;
      if (scaled_valid) begin
        history[0] <= gained;
        for (int k = 1; k < TAPS; k++) begin
          history[k] <= scaled_first ? '0 : history[k - 1];
        end
        if (scaled_first) begin
          taps <= pending_taps;
        end
      end
    end
  end

  // interpolator, each tap times each byte of the gained sample
  logic                        part_valid;
  logic                        part_first;
  logic signed [PART_BITS-1:0] part_low [TAPS];
  logic signed [PART_BITS-1:0] part_high [TAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_first <= 1'b0;
      for (int k = 0; k < TAPS; k++) begin
        part_low[k] <= '0;
        part_high[k] <= '0;
      end
    end else begin
      part_valid <= history_valid;
      part_first <= history_first;
      for (int k = 0; k < TAPS; k++) begin
        part_low[k] <= $signed(taps[k * TAP_BITS +: TAP_BITS]) * $signed({1'b0, history[k][7:0]});
        part_high[k] <= $signed(taps[k * TAP_BITS +: TAP_BITS]) * $signed(history[k][15:8]);
      end
    end
  end

  // interpolator, sums over the taps
  logic                       sum_valid;
  logic                       sum_first;
  logic signed [SUM_BITS-1:0] sum_low;
  logic signed [SUM_BITS-1:0] sum_high;
  logic signed [SUM_BITS-1:0] sum_low_next;
  logic signed [SUM_BITS-1:0] sum_high_next;

  always_comb begin
    sum_low_next = '0;
    sum_high_next = '0;
    for (int k = 0; k < TAPS; k++) begin
      sum_low_next = sum_low_next + SUM_BITS'(part_low[k]);
      sum_high_next = sum_high_next + SUM_BITS'(part_high[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_low <= '0;
      sum_high <= '0;
    end else begin
      sum_valid <= part_valid;
      sum_first <= part_first;
      sum_low <= sum_low_next;
      sum_high <= sum_high_next;
    end
  end

  // interpolator, byte sums combined and shifted by S
  logic                          shifted_valid;
  logic                          shifted_first;
  logic signed [SCALED_BITS-1:0] shifted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted_valid <= 1'b0;
      shifted_first <= 1'b0;
      shifted <= '0;
    end else begin
      shifted_valid <= sum_valid;
      shifted_first <= sum_first;
      shifted <= SCALED_BITS'(((TOTAL_BITS'(sum_high) <<< 8) + TOTAL_BITS'(sum_low)) >>> SHIFT);
    end
  end

  // output sample, saturation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sample <= '0;
    end else begin
      out_valid <= shifted_valid;
      if (shifted > SCALED_BITS'(32767)) begin
        out_sample <= 16'h7fff;
      end else if (shifted < -SCALED_BITS'(32768)) begin
        out_sample <= 16'h8000;
      end else begin
        out_sample <= shifted[15:0];
      end
    end
  end

  // depth, destination, word write and done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_depth <= '0;
      accept <= 1'b0;
      write_half <= 1'b0;
      write_pair <= '0;
      write_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      if (shifted_valid) begin
        out_depth <= shifted_first ? '0 : out_depth + 10'd1;
      end
      if (shifted_valid && shifted_first) begin
        accept <= pending_accept;
        write_half <= pending_half;
        write_pair <= pending_pair;
      end
      write_valid <= shifted_valid && !shifted_first && out_depth[1:0] == 2'd2 && accept;
      done <= shifted_valid && !shifted_first && out_depth == 10'd1022;
    end
  end

  // packing, the three earlier samples of a word
  logic [47:0] packed_samples;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packed_samples <= '0;
    end else if (out_valid) begin
      packed_samples <= {out_sample, packed_samples[47:16]};
    end
  end

  assign write_word = out_depth[9:2];
  assign write_data = {out_sample, packed_samples};

endmodule
