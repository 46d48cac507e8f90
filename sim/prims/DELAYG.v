`timescale 1ps/1ps
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0,
  parameter real SIM_TAP_PS = 25.0,
  parameter real SIM_INTRINSIC_PS = 0.0
) (
  input  A,
  output Z
);

`ifdef FAST_FRONT
  // the rate build passes the pad straight through and its SDRAM model adds this delay to its read
  // data instead, because the 32 delay processes cost a scheduler pass each time any signal changed
  assign Z = A;
`else
  reg delayed = 1'b0;

  // transport delay
  // overlapping intra-assignment delays run one after the other in Verilator, so each edge gets its own thread
`ifdef VERILATOR
  task automatic pass_later(input reg value, input real wait_ps);
    fork
      begin
        #(wait_ps) delayed <= value;
      end
    join_none
  endtask

  always @(A)
    pass_later(A, SIM_INTRINSIC_PS + DEL_VALUE * SIM_TAP_PS);
`else
  always @(A)
    delayed <= #(SIM_INTRINSIC_PS + DEL_VALUE * SIM_TAP_PS) A;
`endif

  assign Z = delayed;
`endif

endmodule
