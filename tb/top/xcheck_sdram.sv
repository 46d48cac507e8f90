`timescale 1ns/1ps

// a functional model of the SDRAM for Icarus, which does not take the
// top-level testbench's model; its timing checks stay with that model
module xcheck_sdram #(
  parameter real POWER_UP = 200000.0
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);

  // board and part figures of the top-level testbench's model
  localparam real CLOCK_DELAY = 0.5;
  localparam real DATA_DELAY = 0.5;
  localparam real T_AC = 5.4;
  localparam real T_OH = 2.7;
  localparam int CAS_LATENCY = 3;

  // contents are unknown until written, as after power-up
  logic [31:0] memory [0:(1 << 24) - 1];
  logic [12:0] row [4];

  logic [31:0] dq_drive = 'x;
  bit dq_enable = 0;
  assign dq = dq_enable ? dq_drive : 'z;

  real first_clock = -1.0;
  bit initialized = 0;
  int errors = 0;
  int activates = 0;
  int reads = 0;
  int writes = 0;
  int refreshes = 0;

  // read words by the edge that delivers them, with their byte masks
  longint edge_count = 0;
  longint due_edge [$];
  int unsigned due_address [$];
  logic [3:0] dqm_history [3];

  function automatic void fault(string message);
    errors++;
    if (errors <= 10) $display("[%0t] ERROR: sdram: %s", $time, message);
  endfunction

  function automatic int unsigned word_address(int bank, int row_address, int column);
    return (bank << 22) | (row_address << 9) | column;
  endfunction

  // the word for edge s is driven from edge s - 1 + tAC to edge s + tOH and
  // is unknown in between, so a capture outside that window takes an unknown
  task automatic drive_later(logic [31:0] value, bit enable, real delay);
    fork
      begin
        #(CLOCK_DELAY + DATA_DELAY + delay);
        dq_drive = value;
        dq_enable = enable;
      end
    join_none
  endtask

  always @(posedge clk) begin
    bit next_valid;
    logic [31:0] value;
    logic [3:0] mask;
    edge_count++;
    if (first_clock < 0.0) first_clock = $realtime;
    dqm_history[2] = dqm_history[1];
    dqm_history[1] = dqm_history[0];
    dqm_history[0] = dqm;

    // commands
    if (cke === 1'b1 && cs_n === 1'b0 && {ras_n, cas_n, we_n} !== 3'b111) begin
      if (!initialized && $realtime - first_clock < POWER_UP)
        fault($sformatf("command %b %.1f us after the first clock, before the %.0f us power-up",
                        {ras_n, cas_n, we_n}, ($realtime - first_clock) / 1000.0, POWER_UP / 1000.0));
      case ({ras_n, cas_n, we_n})
        3'b011: begin
          activates++;
          row[ba] = a;
        end
        3'b101: begin
          reads++;
          due_edge.push_back(edge_count + CAS_LATENCY);
          due_address.push_back(word_address(ba, row[ba], a[8:0]));
        end
        3'b100: begin
          writes++;
          value = memory[word_address(ba, row[ba], a[8:0])];
          for (int i = 0; i < 4; i++)
            if (dqm[i] === 1'b0) value[8*i +: 8] = dq[8*i +: 8];
            else if (dqm[i] !== 1'b1) value[8*i +: 8] = 'x;
          memory[word_address(ba, row[ba], a[8:0])] = value;
        end
        3'b001: refreshes++;
        3'b000: begin
          if (a[9:0] !== 10'b0_00_011_0_000)
            fault($sformatf("mode 0x%04h, this model takes single bursts at CL 3 only", a));
          initialized = 1;
        end
        3'b010, 3'b110: ;
        default: fault($sformatf("command pins %b", {ras_n, cas_n, we_n}));
      endcase
    end

    // read data, masked bytes released two clocks after their mask
    while (due_edge.size() > 0 && due_edge[0] <= edge_count) begin
      void'(due_edge.pop_front());
      void'(due_address.pop_front());
    end
    next_valid = due_edge.size() > 0 && due_edge[0] == edge_count + 1;
    if (dq_enable) drive_later(next_valid ? 'x : 'z, next_valid, T_OH);
    if (next_valid) begin
      value = memory[due_address[0]];
      mask = dqm_history[1];
      for (int i = 0; i < 4; i++)
        if (mask[i] === 1'b1) value[8*i +: 8] = 'z;
        else if (mask[i] !== 1'b0) value[8*i +: 8] = 'x;
      drive_later(value, 1'b1, T_AC);
    end
  end

endmodule
