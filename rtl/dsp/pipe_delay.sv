module pipe_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter bit DIRECT_ENDS = 1'b1
) (
  input  logic             clk_sys,
  input  logic             rst_sys,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [DEPTH-1:0][WIDTH-1:0] stage;

  // The stages are cleared by registered copies of rst_sys, at most 64 loads each,
  // except for the first and the last stage when DIRECT_ENDS is set. A stage behind a
  // cleared stage loads zero at the first edge after reset anyway, so the copies' extra
  // cycle is never seen when rst_sys is held for two cycles or more. Without DIRECT_ENDS,
  // d must be zero in the first cycle after reset and q must not reach a port directly.
  localparam int FIRST = DIRECT_ENDS ? 1 : 0;
  localparam int LAST = DIRECT_ENDS ? DEPTH - 2 : DEPTH - 1;
  localparam int GROUP = (WIDTH >= 64) ? 1 : 64 / WIDTH;
  localparam int COPIES = (LAST - FIRST + GROUP) / GROUP;

  // keep on the process stops yosys from merging the copies
  if (LAST >= FIRST) begin : copies
    logic [COPIES-1:0] reset_copy;

    for (genvar g = 0; g < COPIES; g++) begin : copy
      (* keep *)
      always_ff @(posedge clk_sys)
        reset_copy[g] <= rst_sys;
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : step
    logic clear;

    if (k < FIRST || k > LAST) begin : direct
      assign clear = rst_sys;
    end else begin : copied
      assign clear = copies.reset_copy[(k - FIRST) / GROUP];
    end

    always_ff @(posedge clk_sys)
      if (clear)
        stage[k] <= '0;
      else if (k == 0)
        stage[k] <= d;
      else
        stage[k] <= stage[k == 0 ? 0 : k - 1];
  end

  assign q = stage[DEPTH-1];

endmodule
