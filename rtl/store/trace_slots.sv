// Synthesis sees the EBR as a black box with the parameters used here, and
// simulation takes the device model instead.
`ifdef SYNTHESIS
(* blackbox *)
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter GSR = "ENABLED"
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
endmodule
`endif

module trace_slots
  import store_pkg::*;
(
  input  logic                       clk_sys,
  input  logic [ADDRESS_W-1:0]       pmt_address,
  input  logic [ADDRESS_W-1:0]       aux_address,
  input  logic [5:0][SAMPLE_W-1:0]   pmt_data,
  input  logic [1:0][SAMPLE_W-1:0]   aux_data,
  input  logic [3:0]                 pmt_write,
  input  logic [3:0]                 aux_write,

  input  logic                       clk_sdram,
  input  logic [1:0]                 read_slot,
  input  logic [1:0]                 read_pair,
  input  logic [ADDRESS_W-1:0]       read_address,
  output logic [1:0][SAMPLE_W-1:0]   read_data
);

  // write port one cycle behind the slot manager, so the enables come straight from flops
  logic [5:0][SAMPLE_W-1:0] pmt_data_q;
  logic [1:0][SAMPLE_W-1:0] aux_data_q;
  logic [3:0] pmt_write_q;
  logic [3:0] aux_write_q;

  always_ff @(posedge clk_sys) begin
    pmt_data_q <= pmt_data;
    aux_data_q <= aux_data;
    pmt_write_q <= pmt_write;
    aux_write_q <= aux_write;
  end

  // read address, one copy per slot loaded only for the slot being copied, so
  // synthesis keeps the copies apart and each drives the 16 EBRs of its own slot
  logic [3:0][ADDRESS_W-1:0] slot_address;

  always_ff @(posedge clk_sdram)
    for (int s = 0; s < 4; s++)
      if (read_slot == 2'(s))
        slot_address[s] <= read_address;

  logic [3:0][7:0][SAMPLE_W-1:0] ram_q;
  logic [3:0][7:0][SAMPLE_W-1:0] ram_r;
  logic [7:0][SAMPLE_W-1:0] slot_q;
  logic [1:0] slot_select [3];
  logic [1:0] slot_select_inverse [3];
  logic [7:0][1:0] slot_copy;
  logic [1:0] pair_select [4];
  logic [1:0][1:0] pair_copy;

  // one ram per slot and channel, because every free slot writes at once
  for (genvar s = 0; s < 4; s++) begin : g_slot
    // write addresses kept once per slot, each beside the 16 EBRs of its slot
    logic [ADDRESS_W-1:0] slot_pmt_address;
    logic [ADDRESS_W-1:0] slot_aux_address;

    (* keep *)
    always_ff @(posedge clk_sys) begin
      slot_pmt_address <= pmt_address;
      slot_aux_address <= aux_address;
    end

    for (genvar c = 0; c < 8; c++) begin : g_channel
      logic [ADDRESS_W-1:0] write_address;
      logic [SAMPLE_W-1:0] write_data;
      logic write_enable;

      if (c < 6) begin : g_pmt
        assign write_address = slot_pmt_address;
        assign write_data = pmt_data_q[c];
        assign write_enable = pmt_write_q[s];
      end else begin : g_aux
        assign write_address = slot_aux_address;
        assign write_data = aux_data_q[c-6];
        assign write_enable = aux_write_q[s];
      end

      // two EBRs in 2048x9 with the read port's output register, which
      // synthesis does not infer, so a read takes two clk_sdram cycles in the ram
      logic [17:0] read_word;

      for (genvar half = 0; half < 2; half++) begin : g_half
        logic [8:0] data_in;
        logic [8:0] data_out;

        assign data_in = 9'(write_data >> (9 * half));
        assign read_word[9*half +: 9] = data_out;

        DP16KD #(
          .DATA_WIDTH_A (9),
          .DATA_WIDTH_B (9),
          .REGMODE_A    ("NOREG"),
          .REGMODE_B    ("OUTREG"),
          .RESETMODE    ("SYNC"),
          .CSDECODE_A   ("0b000"),
          .CSDECODE_B   ("0b000"),
          .WRITEMODE_A  ("NORMAL"),
          .WRITEMODE_B  ("NORMAL"),
          .GSR          ("DISABLED")
        ) u_ram (
          .DIA17 (1'b0), .DIA16 (1'b0), .DIA15 (1'b0), .DIA14 (1'b0), .DIA13 (1'b0),
          .DIA12 (1'b0), .DIA11 (1'b0), .DIA10 (1'b0), .DIA9 (1'b0),
          .DIA8 (data_in[8]), .DIA7 (data_in[7]), .DIA6 (data_in[6]), .DIA5 (data_in[5]),
          .DIA4 (data_in[4]), .DIA3 (data_in[3]), .DIA2 (data_in[2]), .DIA1 (data_in[1]),
          .DIA0 (data_in[0]),
          .ADA13 (write_address[10]), .ADA12 (write_address[9]), .ADA11 (write_address[8]),
          .ADA10 (write_address[7]), .ADA9 (write_address[6]), .ADA8 (write_address[5]),
          .ADA7 (write_address[4]), .ADA6 (write_address[3]), .ADA5 (write_address[2]),
          .ADA4 (write_address[1]), .ADA3 (write_address[0]), .ADA2 (1'b0), .ADA1 (1'b0),
          .ADA0 (1'b0),
          .CEA (1'b1), .OCEA (1'b1), .CLKA (clk_sys), .WEA (write_enable), .RSTA (1'b0),
          .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
          .DOA17 (), .DOA16 (), .DOA15 (), .DOA14 (), .DOA13 (), .DOA12 (), .DOA11 (),
          .DOA10 (), .DOA9 (), .DOA8 (), .DOA7 (), .DOA6 (), .DOA5 (), .DOA4 (), .DOA3 (),
          .DOA2 (), .DOA1 (), .DOA0 (),
          .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0),
          .DIB12 (1'b0), .DIB11 (1'b0), .DIB10 (1'b0), .DIB9 (1'b0), .DIB8 (1'b0),
          .DIB7 (1'b0), .DIB6 (1'b0), .DIB5 (1'b0), .DIB4 (1'b0), .DIB3 (1'b0),
          .DIB2 (1'b0), .DIB1 (1'b0), .DIB0 (1'b0),
          .ADB13 (slot_address[s][10]), .ADB12 (slot_address[s][9]), .ADB11 (slot_address[s][8]),
          .ADB10 (slot_address[s][7]), .ADB9 (slot_address[s][6]), .ADB8 (slot_address[s][5]),
          .ADB7 (slot_address[s][4]), .ADB6 (slot_address[s][3]), .ADB5 (slot_address[s][2]),
          .ADB4 (slot_address[s][1]), .ADB3 (slot_address[s][0]), .ADB2 (1'b0), .ADB1 (1'b0),
          .ADB0 (1'b0),
          .CEB (1'b1), .OCEB (1'b1), .CLKB (clk_sdram), .WEB (1'b0), .RSTB (1'b0),
          .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
          .DOB17 (), .DOB16 (), .DOB15 (), .DOB14 (), .DOB13 (), .DOB12 (), .DOB11 (),
          .DOB10 (), .DOB9 (),
          .DOB8 (data_out[8]), .DOB7 (data_out[7]), .DOB6 (data_out[6]), .DOB5 (data_out[5]),
          .DOB4 (data_out[4]), .DOB3 (data_out[3]), .DOB2 (data_out[2]), .DOB1 (data_out[1]),
          .DOB0 (data_out[0])
        );
      end

      assign ram_q[s][c] = read_word[SAMPLE_W-1:0];
    end
  end

  // Mux selects in copies, one slot select per channel and one pair select per
  // output, so that none drives more than about 40 LUTs. Synthesis merges flops
  // with the same input and power-on value, so the copies come from a true and
  // an inverted chain, half of them invert once more, and they start from two
  // power-on values. slot_copy[c] holds the slot number XOR select_flip(c).
  function automatic logic [1:0] select_flip(int c);
    return {2{c[2] ^ c[0]}};
  endfunction

  initial slot_copy = {2{8'b11110000}};

  always_ff @(posedge clk_sdram) begin
    slot_select[0] <= read_slot;
    slot_select_inverse[0] <= ~read_slot;
    for (int i = 1; i < 3; i++) begin
      slot_select[i] <= slot_select[i-1];
      slot_select_inverse[i] <= slot_select_inverse[i-1];
    end
    for (int c = 0; c < 8; c++)
      slot_copy[c] <= (c[2] ? slot_select_inverse[2] : slot_select[2]) ^ {2{c[0] == 1}};

    pair_select[0] <= read_pair;
    for (int i = 1; i < 4; i++)
      pair_select[i] <= pair_select[i-1];
    pair_copy <= {~pair_select[3], pair_select[3]};
  end

  // a register behind every ram output register, then two 4:1 stages, so the
  // routes from the EBR rows and the wide mux each get a cycle of their own
  always_ff @(posedge clk_sdram) begin
    ram_r <= ram_q;
    for (int c = 0; c < 8; c++)
      slot_q[c] <= ram_r[slot_copy[c] ^ select_flip(c)][c];
    read_data[0] <= slot_q[{pair_copy[0], 1'b0}];
    read_data[1] <= slot_q[{~pair_copy[1], 1'b1}];
  end

endmodule
