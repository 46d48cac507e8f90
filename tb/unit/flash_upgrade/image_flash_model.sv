`timescale 1ns / 1ps

module image_flash_model (
  input  logic cs_n,
  input  logic sclk,
  input  logic mosi,
  output logic miso
);

  localparam int SIZE = 1 << 24;
  localparam int SECTOR = 1 << 16;
  localparam int PAGE = 256;
  localparam realtime CLOCK_TO_OUT = 8.0;

  // minimum times, the bridge timing of the specification's SPI section less a margin
  localparam realtime MIN_HALF_PERIOD = 24.0;
  localparam realtime MIN_CS_HIGH = 149.0;
  localparam realtime MIN_CS_SETUP = 45.0;
  localparam realtime MIN_CS_HOLD = 20.0;
  localparam realtime MIN_MOSI_SETUP = 10.0;
  localparam realtime MIN_MOSI_HOLD = 10.0;

  // write-in-progress times, far below a real part's to keep a 2 MB upgrade near a minute of simulation
  realtime program_time = 10us;
  realtime erase_time = 100us;

  byte unsigned memory [SIZE];

  bit      write_enable = 0;
  bit      busy = 0;
  realtime busy_until = 0;

  // counts and logs for the testbench
  int transactions = 0;
  int programs = 0;
  int erases = 0;
  int violations = 0;
  int program_address [$];
  int erase_address [$];

  function automatic void violation(input string message);
    violations++;
    if (violations <= 20)
      $display("FAIL %.3f ms: flash: %s", $realtime / 1ms, message);
  endfunction

  // preload and dump
  function automatic int load(input string path);
    int fd;
    int count;
    foreach (memory[index])
      memory[index] = 8'hFF;
    fd = $fopen(path, "rb");
    if (fd == 0)
      return -1;
    count = $fread(memory, fd);
    $fclose(fd);
    return count;
  endfunction

  function automatic bit dump(input string path);
    int fd;
    fd = $fopen(path, "wb");
    if (fd == 0)
      return 0;
    for (int index = 0; index < SIZE; index++)
      $fwrite(fd, "%c", memory[index]);
    $fclose(fd);
    return 1;
  endfunction

  // transaction state
  logic [7:0] shift_in;
  logic [7:0] opcode;
  logic [7:0] out_byte = 8'hFF;
  logic       miso_level = 1'b1;
  int         bit_count = 0;
  int         address = 0;
  int         data_bytes = 0;
  byte unsigned page_data [PAGE];
  realtime    cs_fall_time = -1s;
  realtime    cs_rise_time = -1s;
  realtime    rise_time = -1s;
  realtime    fall_time = -1s;
  realtime    mosi_time = -1s;

  assign miso = cs_n ? 1'b1 : miso_level;

  function automatic void update_busy();
    if (busy && $realtime >= busy_until) begin
      busy = 0;
      write_enable = 0;
    end
  endfunction

  always @(mosi)
    if (!cs_n) begin
      mosi_time = $realtime;
      if ($realtime - rise_time < MIN_MOSI_HOLD)
        violation($sformatf("mosi changed %.1f ns after the rising clock edge", $realtime - rise_time));
    end

  always @(negedge cs_n) begin
    if (sclk !== 1'b0)
      violation("select fell with the clock high, not mode 0");
    if ($realtime - cs_rise_time < MIN_CS_HIGH)
      violation($sformatf("select high for only %.1f ns between transactions", $realtime - cs_rise_time));
    cs_fall_time = $realtime;
    transactions++;
    bit_count = 0;
    opcode = 8'h00;
    address = 0;
    data_bytes = 0;
    out_byte = 8'hFF;
  end

  always @(posedge cs_n) begin
    if (sclk !== 1'b0)
      violation("select rose with the clock high, not mode 0");
    if (bit_count > 0 && $realtime - fall_time < MIN_CS_HOLD)
      violation($sformatf("select rose %.1f ns after the last falling clock edge", $realtime - fall_time));
    cs_rise_time = $realtime;
    finish_transaction();
  end

  always @(posedge sclk)
    if (!cs_n) begin
      if (bit_count == 0 && $realtime - cs_fall_time < MIN_CS_SETUP)
        violation($sformatf("first clock edge %.1f ns after select fell", $realtime - cs_fall_time));
      if (bit_count > 0 && $realtime - fall_time < MIN_HALF_PERIOD)
        violation($sformatf("clock low for only %.1f ns", $realtime - fall_time));
      if ($realtime - mosi_time < MIN_MOSI_SETUP)
        violation($sformatf("mosi changed %.1f ns before the rising clock edge", $realtime - mosi_time));
      rise_time = $realtime;
      shift_in = {shift_in[6:0], mosi};
      bit_count++;
      if (bit_count % 8 == 0)
        take_byte(shift_in);
    end

  // mode 0, the flash shifts out after the falling edge
  always @(negedge sclk)
    if (!cs_n) begin
      if ($realtime - rise_time < MIN_HALF_PERIOD)
        violation($sformatf("clock high for only %.1f ns", $realtime - rise_time));
      fall_time = $realtime;
      if (bit_count % 8 == 0)
        out_byte = next_out_byte();
      miso_level <= #(CLOCK_TO_OUT) out_byte[7 - bit_count % 8];
    end

  function automatic logic [7:0] next_out_byte();
    int index;
    index = bit_count / 8;
    case (opcode)
      8'h05: begin
        update_busy();
        return {6'b0, write_enable, busy};
      end
      8'h9F: return index == 1 ? 8'hEF : index == 2 ? 8'h40 : index == 3 ? 8'h18 : 8'h00;
      8'h03: return index >= 4 ? memory[(address + index - 4) & (SIZE - 1)] : 8'hFF;
      default: return 8'hFF;
    endcase
  endfunction

  function automatic void take_byte(input logic [7:0] value);
    int index;
    index = bit_count / 8 - 1;
    if (index == 0) begin
      opcode = value;
      update_busy();
      if (busy && value != 8'h05)
        violation($sformatf("command 0x%02h while a program or erase is in progress", value));
      if (!(value inside {8'h03, 8'h02, 8'h05, 8'h06, 8'h9F, 8'hD8}))
        violation($sformatf("command 0x%02h outside the bridge's set", value));
    end else if (opcode inside {8'h03, 8'h02, 8'hD8} && index <= 3)
      address = (address << 8) | int'(value);
    else if (opcode == 8'h02) begin
      if (data_bytes < PAGE)
        page_data[data_bytes] = value;
      data_bytes++;
    end
  endfunction

  function automatic void finish_transaction();
    int bytes;
    int base;
    bytes = bit_count / 8;
    if (bit_count % 8 != 0) begin
      if (opcode inside {8'h02, 8'hD8, 8'h06})
        violation($sformatf("command 0x%02h ended after %0d bits, not on a byte boundary", opcode, bit_count));
      return;
    end
    if (bytes == 0 || busy)
      return;
    case (opcode)
      8'h06: write_enable = 1;
      8'h02:
        if (bytes < 5)
          violation("page program without data");
        else if (data_bytes > PAGE)
          violation($sformatf("page program of %0d bytes", data_bytes));
        else if (!write_enable)
          violation("page program without write enable");
        else begin
          // the part wraps within the page and only clears bits
          base = address & ~(PAGE - 1);
          for (int index = 0; index < data_bytes; index++)
            memory[base + ((address + index) & (PAGE - 1))] &= page_data[index];
          programs++;
          program_address.push_back(address);
          start_busy(program_time);
        end
      8'hD8:
        if (bytes != 4)
          violation($sformatf("erase with %0d bytes", bytes));
        else if (!write_enable)
          violation("erase without write enable");
        else begin
          base = address & ~(SECTOR - 1);
          for (int index = base; index < base + SECTOR; index++)
            memory[index] = 8'hFF;
          erases++;
          erase_address.push_back(address);
          start_busy(erase_time);
        end
      default: ;
    endcase
  endfunction

  function automatic void start_busy(input realtime duration);
    busy = 1;
    busy_until = $realtime + duration;
  endfunction

endmodule
