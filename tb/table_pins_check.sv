module table_pins_check (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic        A_REN,
  input logic [5:0]  A_ADDR,
  input logic [63:0] A_DIN,
  input logic        A_BIST_EN,
  input logic        A_BIST_MEN,
  input logic        A_BIST_WEN,
  input logic        A_BIST_REN,
  input logic [5:0]  A_BIST_ADDR,
  input logic [63:0] A_BIST_DIN
);
  timeunit 1ns;
  timeprecision 1ps;

  logic [146:0] pins;
  logic [146:0] pins_before;
  bit armed = 1'b0;
  realtime last_rise = -1.0;

  assign pins = {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR,
                 A_BIST_DIN};

  always @(posedge A_CLK)
    last_rise = $realtime;

  // Checks start at the first change on a clock edge, since the power-up reset clears the pins from
  // the random start of a two-state simulation before the table holds anything.
  always @(pins) begin
    if (armed && $realtime != last_rise)
      $error("%m: input pins changed from %h to %h at %0.3f ns, %0.3f ns after the last rise of the macro clock",
             pins_before, pins, $realtime, $realtime - last_rise);
    if ($realtime == last_rise)
      armed = 1'b1;
    pins_before = pins;
  end
endmodule

bind RM_IHPSG13_1P_64x64_c2_bm_bist table_pins_check u_pins_check (.*);
