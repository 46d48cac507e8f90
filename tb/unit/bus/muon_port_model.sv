`timescale 1ns / 1ps

// stand-in for the read port of the muon buffer, with its answer timing and strobe rule
module muon_port_model (
  input  logic        clk_sys,
  input  logic        rst_sys,
  input  logic        read_strobe,
  input  logic [11:0] read_address,
  output logic [15:0] read_data
);

  localparam int STREAM_WORDS = 9216;

  logic [15:0] fifo [3][1024];
  int          head [3];
  int          tail [3];
  int          pops [3];
  int          stream_position = 0;
  int          stream_reads = 0;
  int          strobes = 0;
  int          close_strobes = 0;
  int          since_strobe = 1000;
  logic [11:0] last_address = '0;

  function automatic void clear();
    for (int pmt = 0; pmt < 3; pmt++) begin
      head[pmt] = 0;
      tail[pmt] = 0;
      pops[pmt] = 0;
    end
    stream_position = 0;
    stream_reads = 0;
  endfunction

  function automatic void load(input int pmt, input logic [15:0] first_word, input int count);
    for (int index = 0; index < count; index++) begin
      fifo[pmt][tail[pmt] % 1024] = 16'(first_word + 16'(index));
      tail[pmt]++;
    end
  endfunction

  // FIFO_DATA pops, HIST_DATA advances, FIFO_WORDS and HIST_POSITION report, other offsets echo
  function automatic logic [15:0] answer(input logic [11:0] address);
    int pmt;
    pmt = int'(address[9:8]);
    if (address[11])
      return 16'(stream_position);
    else if (address[11:10] == 2'b01 && pmt < 3)
      return tail[pmt] > head[pmt] ? fifo[pmt][head[pmt] % 1024] : 16'h0000;
    else if (address >= 12'h010 && address <= 12'h012)
      return 16'(tail[address[1:0]] - head[address[1:0]]);
    else if (address == 12'h001)
      return 16'(stream_position);
    else
      return {4'hC, address};
  endfunction

  // the answer leaves STATUS_READ_LATENCY cycles after its strobe
  localparam int LATENCY = muon_pkg::STATUS_READ_LATENCY;
  logic [LATENCY-2:0][15:0] stage;

  always @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      stage <= '0;
      read_data <= '0;
      since_strobe = 1000;
      for (int pmt = 0; pmt < 3; pmt++)
        head[pmt] = tail[pmt];
      stream_position = 0;
    end else begin
      read_data <= stage[LATENCY-2];
      for (int index = 1; index < LATENCY - 1; index++)
        stage[index] <= stage[index-1];
      if (since_strobe < 1000)
        since_strobe++;
      if (read_strobe) begin
        int pmt;
        pmt = int'(read_address[9:8]);
        strobes++;
        if (since_strobe < 4)
          close_strobes++;
        since_strobe = 0;
        last_address = read_address;
        stage[0] <= answer(read_address);
        if (read_address[11]) begin
          stream_reads++;
          stream_position = (stream_position == STREAM_WORDS - 1) ? 0 : stream_position + 1;
        end else if (read_address[11:10] == 2'b01 && pmt < 3 && tail[pmt] > head[pmt]) begin
          head[pmt]++;
          pops[pmt]++;
        end
      end
    end

endmodule
