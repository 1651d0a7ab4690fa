module sequencer (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        rst_n,
  input  logic        frame_toggle,
  input  logic        word_valid,
  input  logic        word_frame,
  input  logic [11:0] word_a,
  input  logic [11:0] word_b,
  input  logic        run_request,
  input  logic        bist_busy,
  input  logic [1:0]  half_busy,
  input  logic        drain_busy,
  output logic        running,
  output logic        firing_active,
  output logic [5:0]  pointer,
  output logic        event_firing,
  output logic        event_drop,
  output logic        event_overrun,
  output logic        fire_start,
  output logic        fire_accept,
  output logic        fire_half,
  output logic [1:0]  fire_slot,
  output logic [5:0]  fire_rx_a,
  output logic [5:0]  fire_rx_b,
  output logic        sample_valid,
  output logic [9:0]  sample_depth,
  output logic [11:0] sample_a,
  output logic [11:0] sample_b,
  input  logic        lane_done,
  output logic        close_valid,
  output logic        close_half,
  output logic [7:0]  close_mask,
  output logic [6:0]  cath_sel,
  input  logic        table_request,
  input  logic        table_write,
  input  logic [5:0]  table_address,
  input  logic [63:0] table_wdata,
  output logic        table_ack,
  output logic [63:0] table_rdata,
  input  logic        bist_enable,
  input  logic        bist_memory_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [5:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // Samples reach the lanes 8 cycles after fire_start at the earliest: 7 delay stages and the output
  // register, so the correction words (at most 6 cycles after fire_start) are in place first.
  localparam int SAMPLE_DELAY = 7;
  localparam int READ_LATENCY = 3;

  logic        frame_sync;
  logic        frame_sync_q;
  logic        marker;
  logic        header;
  logic        sample;
  logic        select_issue;
  logic        fire;
  logic        match;
  logic        accept;
  logic        closing_slot;
  logic        start_now;
  logic        stop_now;
  logic        shift;
  logic        marker_seen;
  logic        header_seen;
  logic        pair_open;

  logic [11:0] current_a;
  logic [11:0] current_b;
  logic        current_end;
  logic [11:0] next_a;
  logic [11:0] next_b;
  logic [6:0]  next_select;
  logic        next_end;
  logic [5:0]  next_pointer;
  logic [5:0]  following_pointer;

  logic        fetch_pending;
  logic        fetch_current;
  logic [READ_LATENCY-1:0] own_read;
  logic [READ_LATENCY-1:0] own_read_current;
  logic [READ_LATENCY-1:0] spi_read;
  logic        spi_issue;
  logic        load_current;
  logic        load_next;
  logic        table_enable;
  logic        table_write_enable;
  logic [5:0]  table_port_address;
  logic [63:0] read_data;

  logic        writer_half;
  logic [7:0]  accepted_mask;
  logic [7:0]  fire_mask;
  logic [7:0]  aperture_mask;
  logic        aperture_end;
  logic        end_send;
  logic        close_attach;
  logic        send_now;
  logic        push;
  logic        pop;
  logic        pop_close;
  logic        push_close;
  logic [1:0]  firing_count;
  logic        head_close;
  logic        head_half;
  logic [7:0]  head_mask;
  logic        tail_close;
  logic        tail_half;
  logic [7:0]  tail_mask;

  logic        in_firing;
  logic        forward;
  logic [9:0]  sample_count;
  logic [SAMPLE_DELAY-1:0] delay_valid;
  logic [SAMPLE_DELAY-1:0] delay_first;
  logic [23:0] delay_word [SAMPLE_DELAY];

  // marker toggle into clk
  synchronizer u_frame_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(frame_toggle),
    .data_out(frame_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sync_q <= 1'b0;
    end else begin
      frame_sync_q <= frame_sync;
    end
  end

  assign marker = frame_sync ^ frame_sync_q;
  assign header = word_valid && word_frame;
  assign sample = word_valid && !word_frame && in_firing;
  assign select_issue = marker && running;
  assign fire = header && running;

  // select drive
  // The marker edge loads cath_sel directly: the 8-cycle bound from the pad leaves no room for another stage.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cath_sel <= '0;
    end else if (select_issue) begin
      cath_sel <= next_select;
    end else if (load_current) begin
      cath_sel <= read_data[30:24];
    end
  end

  // marker and header pairing
  // The toggle and the header word of one marker arrive a few cycles apart in either order. The entries
  // shift only once both have been seen, and a run starts or stops only between pairs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_seen <= 1'b0;
      header_seen <= 1'b0;
    end else if (marker_seen && header_seen) begin
      marker_seen <= 1'b0;
      header_seen <= 1'b0;
    end else begin
      if (marker) begin
        marker_seen <= 1'b1;
      end
      if (header) begin
        header_seen <= 1'b1;
      end
    end
  end

  assign pair_open = marker_seen || header_seen || marker || header;
  assign shift = marker_seen && header_seen && running;

  // run start and stop
  assign start_now = run_request && !running && !pair_open && !in_firing && !drain_busy && !bist_busy;
  assign stop_now = !run_request && running && !pair_open && !in_firing && !firing_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start_now) begin
      running <= 1'b1;
    end else if (stop_now) begin
      running <= 1'b0;
    end
  end

  // pointer and prefetch
  assign following_pointer = next_end ? 6'd0 : next_pointer + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
      next_pointer <= '0;
      fetch_current <= 1'b0;
    end else if (start_now) begin
      pointer <= '0;
      fetch_current <= 1'b1;
    end else if (load_current) begin
      next_pointer <= read_data[31] ? 6'd0 : 6'd1;
      fetch_current <= 1'b0;
    end else if (shift) begin
      pointer <= next_pointer;
      next_pointer <= following_pointer;
      fetch_current <= 1'b0;
    end
  end

  // fetch_pending selects the table address against an SPI write, so it takes the reset at a clock
  // edge: a mid-cycle clear would switch the address under a write already decided.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
    end else begin
      fetch_pending <= start_now || load_current || shift;
    end
  end

  // entry registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_a <= '0;
      current_b <= '0;
      current_end <= 1'b0;
    end else if (load_current) begin
      current_a <= read_data[11:0];
      current_b <= read_data[23:12];
      current_end <= read_data[31];
    end else if (shift) begin
      current_a <= next_a;
      current_b <= next_b;
      current_end <= next_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_a <= '0;
      next_b <= '0;
      next_select <= '0;
      next_end <= 1'b0;
    end else if (load_next) begin
      next_a <= read_data[11:0];
      next_b <= read_data[23:12];
      next_select <= read_data[30:24];
      next_end <= read_data[31];
    end
  end

  // table port, prefetch first
  assign spi_issue = table_request && !fetch_pending && (spi_read == '0);
  assign table_enable = fetch_pending || spi_issue;
  assign table_write_enable = spi_issue && table_write;

  always_comb begin
    if (!fetch_pending) begin
      table_port_address = table_address;
    end else if (fetch_current) begin
      table_port_address = pointer;
    end else begin
      table_port_address = next_pointer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_read <= '0;
      own_read_current <= '0;
    end else begin
      own_read <= {own_read[READ_LATENCY-2:0], fetch_pending};
      own_read_current <= {own_read_current[READ_LATENCY-2:0], fetch_current};
    end
  end

  assign load_current = own_read[READ_LATENCY-1] && own_read_current[READ_LATENCY-1];
  assign load_next = own_read[READ_LATENCY-1] && !own_read_current[READ_LATENCY-1];

  // synchronous reset, since spi_read gates the SPI issue at the table port
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      spi_read <= '0;
    end else begin
      spi_read <= {spi_read[READ_LATENCY-2:0], spi_issue};
    end
  end

  assign table_ack = spi_read[READ_LATENCY-1];
  assign table_rdata = read_data;

  sram_64x64 u_sequence_table (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_enable(1'b0),
    .request_load(1'b1),
    .enable(table_enable),
    .write(table_write_enable),
    .address(table_port_address),
    .write_data(table_wdata),
    .read_data(read_data),
    .bist_enable(bist_enable),
    .bist_memory_enable(bist_memory_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  // header check
  assign match = (word_a == current_a) && (word_b == current_b);
  assign accept = match && !half_busy[writer_half];
  assign closing_slot = (pointer[1:0] == 2'd3) || current_end;

  // fire_start and fire_accept select the correction table address in calibration, so they take the
  // reset at a clock edge for the same reason as fetch_pending
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fire_start <= 1'b0;
      fire_accept <= 1'b0;
    end else begin
      fire_start <= fire;
      if (fire) begin
        fire_accept <= accept;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire_half <= 1'b0;
      fire_slot <= '0;
      fire_rx_a <= '0;
      fire_rx_b <= '0;
      event_firing <= 1'b0;
      event_drop <= 1'b0;
      event_overrun <= 1'b0;
    end else begin
      event_firing <= fire;
      event_drop <= fire && !match;
      event_overrun <= fire && match && half_busy[writer_half];
      if (fire) begin
        fire_half <= writer_half;
        fire_slot <= pointer[1:0];
        fire_rx_a <= word_a[5:0];
        fire_rx_b <= word_b[5:0];
      end
    end
  end

  // aperture end at the header
  // The writer moves to the other half at the closing slot's header, since the next header can
  // follow the last sample at once. The close itself waits until the samples are stored.
  assign fire_mask = (fire && accept) ? (8'b11 << {pointer[1:0], 1'b0}) : 8'b0;
  assign aperture_mask = accepted_mask | fire_mask;
  assign aperture_end = fire && closing_slot;
  assign end_send = aperture_end && (aperture_mask != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_half <= 1'b0;
      accepted_mask <= '0;
    end else begin
      if (end_send || send_now) begin
        writer_half <= ~writer_half;
      end

      if (aperture_end || stop_now) begin
        accepted_mask <= '0;
      end else begin
        accepted_mask <= aperture_mask;
      end
    end
  end

  // firings in flight
  // Each header pushes an entry and each lane_done pops the oldest, so the close of an aperture
  // and the firing-active status follow the samples. Firings last 1,024 ADC cycles against about
  // 18 cycles of sample delay and lane, so two entries suffice.
  // An accepted closing firing closes on its own lane_done. A dropped one closes at its header,
  // or at the lane_done of the firing still in flight before it.
  assign push = fire;
  assign pop = lane_done && (firing_count != 2'd0);
  assign pop_close = pop && head_close;
  assign push_close = end_send && accept;
  assign close_attach = end_send && !accept && (firing_count == 2'd1) && !pop;
  assign send_now = (end_send && !accept && !close_attach) || (stop_now && (accepted_mask != '0));
  assign firing_active = firing_count != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      firing_count <= '0;
      head_close <= 1'b0;
      head_half <= 1'b0;
      head_mask <= '0;
      tail_close <= 1'b0;
      tail_half <= 1'b0;
      tail_mask <= '0;
    end else begin
      firing_count <= firing_count + {1'b0, push} - {1'b0, pop};

      if (pop) begin
        head_close <= tail_close;
        head_half <= tail_half;
        head_mask <= tail_mask;
      end

      if (push && (firing_count == (pop ? 2'd1 : 2'd0))) begin
        head_close <= push_close;
        head_half <= writer_half;
        head_mask <= aperture_mask;
      end else if (push) begin
        tail_close <= push_close;
        tail_half <= writer_half;
        tail_mask <= aperture_mask;
      end

      if (close_attach) begin
        head_close <= 1'b1;
        head_half <= writer_half;
        head_mask <= aperture_mask;
      end
    end
  end

  // aperture close to the drain
  // An aperture that stored nothing is not sent and its half stays with the writer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      close_half <= 1'b0;
      close_mask <= '0;
    end else begin
      close_valid <= pop_close || send_now;
      if (pop_close) begin
        close_half <= head_half;
        close_mask <= head_mask;
      end else if (send_now) begin
        close_half <= writer_half;
        close_mask <= aperture_mask;
      end
    end
  end

  // firing word count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_firing <= 1'b0;
      forward <= 1'b0;
      sample_count <= '0;
    end else if (header) begin
      in_firing <= 1'b1;
      forward <= running;
      sample_count <= '0;
    end else if (sample) begin
      sample_count <= sample_count + 10'd1;
      if (sample_count == 10'd1023) begin
        in_firing <= 1'b0;
      end
    end
  end

  // sample delay to the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_first <= '0;
    end else begin
      delay_valid <= {delay_valid[SAMPLE_DELAY-2:0], sample && forward};
      delay_first <= {delay_first[SAMPLE_DELAY-2:0], sample_count == 10'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < SAMPLE_DELAY; i++) begin
        delay_word[i] <= '0;
      end
    end else begin
      delay_word[0] <= {word_a, word_b};
      for (int i = 1; i < SAMPLE_DELAY; i++) begin
        delay_word[i] <= delay_word[i - 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_depth <= '0;
      sample_a <= '0;
      sample_b <= '0;
    end else begin
      sample_valid <= delay_valid[SAMPLE_DELAY-1];
      if (delay_valid[SAMPLE_DELAY-1]) begin
        sample_depth <= delay_first[SAMPLE_DELAY-1] ? 10'd0 : sample_depth + 10'd1;
        sample_a <= delay_word[SAMPLE_DELAY-1][23:12];
        sample_b <= delay_word[SAMPLE_DELAY-1][11:0];
      end
    end
  end

endmodule
