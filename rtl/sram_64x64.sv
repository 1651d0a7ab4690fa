module sram_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        request_load,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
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

  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [5:0]  address_q;
  logic [63:0] write_data_q;
  logic [63:0] macro_read_data;
  logic        read_issued;
  logic        bist_read_issued;
  logic        request_clock;
  logic        read_data_clock;

  // control registers at the macro pins, never gated so that they return to idle
  // The table keeps its contents through rst_n, so the pins must only change at clock edges. The
  // enables take the domain reset as a synchronous clear: a write loaded before rst_n falls still
  // lands whole, and none is started from the second edge on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      memory_enable <= enable;
      write_enable <= enable & write;
      read_enable <= enable & ~write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      bist_read_issued <= 1'b0;
    end else begin
      read_issued <= read_enable;
      bist_read_issued <= bist_enable & bist_read;
    end
  end

  // address and write data, loaded only for a request; request_load covers every cycle with enable
  // no reset, since the macro reads them only with A_MEN
  clock_gate u_request_gate (
    .clock_in(clk),
    .enable(request_load),
    .test_enable(scan_enable),
    .clock_out(request_clock)
  );

  always_ff @(posedge request_clock) begin
    address_q <= address;
    write_data_q <= write_data;
  end

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(memory_enable),
    .A_WEN(write_enable),
    .A_REN(read_enable),
    .A_ADDR(address_q),
    .A_DIN(write_data_q),
    .A_DLY(1'b1),
    .A_DOUT(macro_read_data),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_memory_enable),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(bist_read),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN({64{bist_data}}),
    .A_BIST_BM({64{1'b1}})
  );

  // the macro output takes most of the cycle, so it goes straight into this register, loaded the
  // cycle after a functional or BIST read
  clock_gate u_read_data_gate (
    .clock_in(clk),
    .enable(read_issued | bist_read_issued),
    .test_enable(scan_enable),
    .clock_out(read_data_clock)
  );

  always_ff @(posedge read_data_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_read_data;
    end
  end

  mbist_collar u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .bist_enable(bist_enable),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .read_data(read_data),
    .bist_fail(bist_fail)
  );

endmodule
