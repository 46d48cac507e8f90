`timescale 1ns/1ps

package tb_pkg;

  localparam real SYS_PERIOD = 25.0 / 3.0;
  localparam real BUS_PERIOD = 25.0;
  localparam real SDRAM_PERIOD = 10.0;
  localparam real AUX_PERIOD = 10.0;

  int error_count = 0;
  int warning_count = 0;
  int error_limit = 20;

  function automatic void error(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("[%0t] ERROR: %s", $time, message);
    else if (error_count == error_limit + 1)
      $display("[%0t] ERROR: further errors not shown", $time);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  function automatic int clamp12(int value);
    if (value < 0) return 0;
    if (value > 4095) return 4095;
    return value;
  endfunction

  typedef enum int {PPS_NORMAL, PPS_MISSING, PPS_EARLY, PPS_LATE} pps_kind_t;

  // pulse shape in 1/1000 of the peak, fast rise and exponential tail
  localparam int SHAPE_LEN = 24;
  function automatic int shape(longint index);
    case (index)
      0: return 250;   1: return 1000;  2: return 820;   3: return 670;
      4: return 550;   5: return 450;   6: return 370;   7: return 300;
      8: return 250;   9: return 200;   10: return 165;  11: return 135;
      12: return 110;  13: return 90;   14: return 74;   15: return 61;
      16: return 50;   17: return 41;   18: return 33;   19: return 27;
      20: return 22;   21: return 18;   22: return 15;   default: return 12;
    endcase
  endfunction

  // Icarus takes no queue inside a class, so the four-state run builds the
  // package without the signal sources
`ifndef XCHECK
  // flat-top pulse used for time over threshold
  typedef struct packed {
    longint start;
    int amplitude;
    int width;
  } pulse_t;

  // one photomultiplier: high gain 16x and low gain 1/4x of one signal,
  // so one low-gain code is 64 high-gain codes
  class pmt_source;
    int base_high = 220;
    int base_low = 180;
    int noise = 0;
    pulse_t pulses[$];

    function void add_pulse(longint start, int amplitude, int width = 0);
      pulse_t pulse;
      pulse.start = start;
      pulse.amplitude = amplitude;
      pulse.width = width;
      pulses.push_back(pulse);
    endfunction

    function void clear();
      pulses.delete();
    endfunction

    // signal in high-gain codes above the baseline
    function int signal(longint n);
      int total = 0;
      for (int i = 0; i < pulses.size(); i++) begin
        longint age = n - pulses[i].start;
        if (age < 0) continue;
        if (age < pulses[i].width)
          total += pulses[i].amplitude;
        else if (pulses[i].width == 0 && age < SHAPE_LEN)
          total += int'((longint'(pulses[i].amplitude) * shape(age)) / 1000);
        else if (pulses[i].width > 0 && age - pulses[i].width + 2 < SHAPE_LEN)
          total += int'((longint'(pulses[i].amplitude) * shape(age - pulses[i].width + 2)) / 1000);
      end
      return total;
    endfunction

    function void prune(longint n);
      while (pulses.size() > 0 &&
             n - pulses[0].start > pulses[0].width + SHAPE_LEN + 64)
        void'(pulses.pop_front());
    endfunction

    function int jitter();
      if (noise == 0) return 0;
      return $urandom_range(noise) - $urandom_range(noise);
    endfunction

    function void codes(longint n, output int high, output int low);
      int analogue = signal(n);
      high = clamp12(base_high + analogue + jitter());
      low = clamp12(base_low + (analogue + jitter() * 16) / 64);
    endfunction
  endclass

  // auxiliary sensor channel; the baseline walks through a pattern whose
  // two channels together repeat only every 3,599 samples, so a word out
  // of the auxiliary FIFO can be traced back to its pin sample
  class aux_source;
    int base = 300;
    int step = 37;
    int modulus = 61;
    int noise = 0;
    pulse_t pulses[$];

    function void add_pulse(longint start, int amplitude, int width = 0);
      pulse_t pulse;
      pulse.start = start;
      pulse.amplitude = amplitude;
      pulse.width = width;
      pulses.push_back(pulse);
    endfunction

    function int code(longint j);
      int total = base + int'((j * step) % modulus);
      for (int i = 0; i < pulses.size(); i++) begin
        longint age = j - pulses[i].start;
        if (age < 0) continue;
        if (age < pulses[i].width)
          total += pulses[i].amplitude;
        else if (pulses[i].width == 0 && age < SHAPE_LEN)
          total += int'((longint'(pulses[i].amplitude) * shape(age)) / 1000);
        else if (pulses[i].width > 0 && age - pulses[i].width + 2 < SHAPE_LEN)
          total += int'((longint'(pulses[i].amplitude) * shape(age - pulses[i].width + 2)) / 1000);
      end
      if (noise != 0)
        total += $urandom_range(noise) - $urandom_range(noise);
      return clamp12(total);
    endfunction
  endclass
`endif

endpackage
