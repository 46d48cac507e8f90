`timescale 1ns/1ps

module flash_model (
  input  wire sclk,
  input  wire cs_n,
  input  wire mosi,
  output wire miso
);

  import tb_pkg::*;

  localparam int SIZE = 1 << 24;
  localparam int SECTOR = 1 << 16;
  localparam int SUBSECTOR = 1 << 12;
  localparam int PAGE = 256;
  localparam real CLOCK_TO_OUT = 8.0;

  // board figures of the specification's flash timing budget
  localparam real MIN_HALF_PERIOD = 24.0;
  localparam real MIN_CS_HIGH = 150.0 - 1.0;
  localparam real MIN_CS_SETUP = 45.0;
  localparam real MIN_CS_HOLD = 20.0;
  localparam real MIN_MOSI_SETUP = 10.0;
  localparam real MIN_MOSI_HOLD = 10.0;

  logic [7:0] identification [3] = '{8'hEF, 8'h40, 8'h18};

  // write-in-progress times, short so that a test stays short
  real program_time_us = 20.0;
  real erase_time_us = 40.0;

  byte unsigned memory [int];
  bit write_enable = 0;
  bit busy = 0;
  real busy_until = 0.0;

  int transactions = 0;
  int programs = 0;
  int erases = 0;
  int subsector_erases = 0;
  int violations = 0;
  real last_ready = 0.0;

  function automatic byte unsigned read_byte(int address);
    int index = address & (SIZE - 1);
    return memory.exists(index) ? memory[index] : 8'hFF;
  endfunction

  task automatic load(int address, byte unsigned value);
    memory[address & (SIZE - 1)] = value;
  endtask

  function automatic void violation(string message);
    violations++;
    error($sformatf("flash: %s", message));
  endfunction

  // transaction state
  logic [7:0] shift_in;
  int bit_count = 0;
  logic [7:0] opcode;
  int address;
  logic [7:0] out_byte = 8'hFF;
  logic miso_level = 1'b1;
  byte unsigned page_data [$];
  real cs_fall_time = -1.0e9;
  real cs_rise_time = -1.0e9;
  real rise_time = -1.0e9;
  real fall_time = -1.0e9;
  real mosi_time = -1.0e9;
  bit first_rise = 0;

  assign miso = cs_n ? 1'b1 : miso_level;

  always @(mosi) if (!cs_n) begin
    mosi_time = $realtime;
    if ($realtime - rise_time < MIN_MOSI_HOLD)
      violation($sformatf("mosi changed %.1f ns after the rising clock edge", $realtime - rise_time));
  end

  always @(negedge cs_n) begin
    update_busy();
    if (sclk !== 1'b0) violation("select fell with the clock high, not mode 0");
    if ($realtime - cs_rise_time < MIN_CS_HIGH)
      violation($sformatf("select high for only %.1f ns between transactions", $realtime - cs_rise_time));
    cs_fall_time = $realtime;
    transactions++;
    bit_count = 0;
    first_rise = 1;
    opcode = 8'h00;
    address = 0;
    page_data.delete();
    out_byte = 8'hFF;
  end

  always @(posedge cs_n) begin
    if (sclk !== 1'b0) violation("select rose with the clock high, not mode 0");
    if ($realtime - fall_time < MIN_CS_HOLD && bit_count > 0)
      violation($sformatf("select rose %.1f ns after the last falling clock edge", $realtime - fall_time));
    cs_rise_time = $realtime;
    finish_transaction();
  end

  always @(posedge sclk) if (!cs_n) begin
    if ($realtime - fall_time < MIN_HALF_PERIOD && !first_rise)
      violation($sformatf("clock low for only %.1f ns", $realtime - fall_time));
    if (first_rise && $realtime - cs_fall_time < MIN_CS_SETUP)
      violation($sformatf("first clock edge %.1f ns after select fell", $realtime - cs_fall_time));
    if ($realtime - mosi_time < MIN_MOSI_SETUP)
      violation($sformatf("mosi changed %.1f ns before the rising clock edge", $realtime - mosi_time));
    first_rise = 0;
    rise_time = $realtime;
    shift_in = {shift_in[6:0], mosi};
    bit_count++;
    if (bit_count % 8 == 0) take_byte(shift_in);
  end

  // mode 0: the flash shifts out on the falling edge
  always @(negedge sclk) if (!cs_n) begin
    if ($realtime - rise_time < MIN_HALF_PERIOD)
      violation($sformatf("clock high for only %.1f ns", $realtime - rise_time));
    fall_time = $realtime;
    if (bit_count % 8 == 0) out_byte = next_out_byte();
    miso_level <= #(CLOCK_TO_OUT) out_byte[7 - bit_count % 8];
  end

  function automatic void update_busy();
    if (busy && $realtime >= busy_until) begin
      busy = 0;
      write_enable = 0;
      last_ready = busy_until;
    end
  endfunction

  function automatic logic [7:0] status_byte();
    update_busy();
    return {6'b0, write_enable, busy};
  endfunction

  // byte index of the transaction that goes out next, the command being 0
  function automatic logic [7:0] next_out_byte();
    int index = bit_count / 8;
    case (opcode)
      8'h05: return status_byte();
      8'h9F: return index <= 3 ? identification[index - 1] : 8'h00;
      8'h03: return index >= 4 ? read_byte(address + index - 4) : 8'hFF;
      default: return 8'hFF;
    endcase
  endfunction

  task automatic take_byte(logic [7:0] value);
    int index = bit_count / 8 - 1;
    if (index == 0) begin
      opcode = value;
      update_busy();
      if (busy && value != 8'h05)
        violation($sformatf("command 0x%02h while a program or erase is in progress", value));
      if (!(value inside {8'h03, 8'h02, 8'h05, 8'h06, 8'h9F, 8'hD8, 8'h20}))
        violation($sformatf("unknown command 0x%02h", value));
      return;
    end
    if (opcode inside {8'h03, 8'h02, 8'hD8, 8'h20} && index <= 3) begin
      address = (address << 8) | value;
      return;
    end
    if (opcode == 8'h02) page_data.push_back(value);
  endtask

  task automatic finish_transaction();
    int bytes = bit_count / 8;
    if (bit_count % 8 != 0) begin
      if (opcode inside {8'h02, 8'hD8, 8'h20, 8'h06})
        violation($sformatf("command 0x%02h ended after %0d bits, not on a byte boundary", opcode, bit_count));
      return;
    end
    if (bytes == 0 || busy) return;
    case (opcode)
      8'h06: write_enable = 1;
      8'h02: begin
        if (bytes < 5) violation("page program without data");
        else if (!write_enable) violation("page program without write enable");
        else begin
          int page_base = address & ~(PAGE - 1);
          if (page_data.size() > PAGE) violation($sformatf("page program of %0d bytes", page_data.size()));
          foreach (page_data[i]) begin
            int target = page_base + ((address + i) & (PAGE - 1));
            load(target, read_byte(target) & page_data[i]);
          end
          programs++;
          start_busy(program_time_us);
        end
      end
      8'hD8, 8'h20: begin
        int span = opcode == 8'hD8 ? SECTOR : SUBSECTOR;
        int base = address & ~(span - 1);
        if (bytes != 4) violation($sformatf("erase with %0d bytes", bytes));
        else if (!write_enable) violation("erase without write enable");
        else begin
          int index;
          int doomed [$];
          if (memory.first(index))
            do
              if (index >= base && index < base + span) doomed.push_back(index);
            while (memory.next(index));
          foreach (doomed[i]) memory.delete(doomed[i]);
          if (opcode == 8'hD8) erases++;
          else subsector_erases++;
          start_busy(erase_time_us);
        end
      end
      default: ;
    endcase
  endtask

  task automatic start_busy(real time_us);
    busy = 1;
    busy_until = $realtime + time_us * 1000.0;
  endtask

endmodule
