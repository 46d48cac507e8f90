  // internal signals the pins cannot give, see the testbench section of
  // the verification manual; every path is named once here

`ifdef LOOPBACK
  wire        probe_clk_sys = dut.clk_sys;
  wire        probe_aux_valid = 1'b0;
  wire [11:0] probe_aux_data0 = 12'd0;
  wire [11:0] probe_aux_data1 = 12'd0;
  wire [26:0] probe_aux_count = 27'd0;
  wire [2:0]  probe_cap_dead = 3'b000;
  wire [71:0] probe_cap_sample = 72'd0;
  wire        probe_aux_dead = 1'b0;
  wire        probe_rst_bus = !bus_reset_n;
  wire        probe_rst_sys = 1'b0;
  wire        probe_rst_sdram = 1'b0;
  wire        probe_rst_aux = 1'b0;
  wire        probe_event_empty = 1'b1;
  wire        probe_flash_busy = 1'b0;
  wire        probe_counter_clear = 1'b0;
  wire [1:0]  probe_config_loaded = 2'b00;
`else
`ifndef PROBE_CLK_SYS
  `define PROBE_CLK_SYS dut.clk_sys
  `define PROBE_AUX_VALID dut.aux_valid
  `define PROBE_AUX_DATA0 dut.aux_sample[0]
  `define PROBE_AUX_DATA1 dut.aux_sample[1]
  `define PROBE_AUX_COUNT dut.aux_count
  `define PROBE_CAP_DEAD dut.cap_dead
  `define PROBE_CAP_SAMPLE dut.cap_sample
  `define PROBE_AUX_DEAD dut.aux_dead
  `define PROBE_RST_BUS dut.rst_bus
  `define PROBE_RST_SYS dut.rst_sys
  `define PROBE_RST_SDRAM dut.rst_sdram
  `define PROBE_RST_AUX dut.rst_aux
  `define PROBE_EVENT_EMPTY dut.event_empty
  `define PROBE_FLASH_BUSY dut.u_bus.u_flash.busy
  `define PROBE_COUNTER_CLEAR dut.u_bus_timestamp.clear_counters
  `define PROBE_CONFIG_LOADED {dut.aux_cfg_loaded, dut.cfg_update}
`endif
`ifndef PROBE_EVENT_EMPTY
  `define PROBE_EVENT_EMPTY 1'bx
  `define PROBE_FLASH_BUSY 1'bx
  `define PROBE_COUNTER_CLEAR 1'bx
  `define PROBE_CONFIG_LOADED 2'bxx
`endif
  wire        probe_clk_sys = `PROBE_CLK_SYS;
  wire        probe_aux_valid = `PROBE_AUX_VALID;
  wire [11:0] probe_aux_data0 = `PROBE_AUX_DATA0;
  wire [11:0] probe_aux_data1 = `PROBE_AUX_DATA1;
  wire [26:0] probe_aux_count = `PROBE_AUX_COUNT;
  wire [2:0]  probe_cap_dead = `PROBE_CAP_DEAD;
  wire [71:0] probe_cap_sample = `PROBE_CAP_SAMPLE;
  wire        probe_aux_dead = `PROBE_AUX_DEAD;
  wire        probe_rst_bus = `PROBE_RST_BUS;
  wire        probe_rst_sys = `PROBE_RST_SYS;
  wire        probe_rst_sdram = `PROBE_RST_SDRAM;
  wire        probe_rst_aux = `PROBE_RST_AUX;
  wire        probe_event_empty = `PROBE_EVENT_EMPTY;
  wire        probe_flash_busy = `PROBE_FLASH_BUSY;

  // CLEAR_COUNTERS as the timestamp unit takes it, and the cycles in which
  // a configuration copy is taken in clk_aux (bit 1) and clk_sys (bit 0)
  wire        probe_counter_clear = `PROBE_COUNTER_CLEAR;
  wire [1:0]  probe_config_loaded = `PROBE_CONFIG_LOADED;
`endif

  // release 2: the shape unit's stream port, load and filter outputs, and
  // the store's stream in flight (its registered in_flight or the SHAPE_LOAD
  // word of the cycle, as the host bus forms the wait)
`ifdef RELEASE2
`ifdef GATE_NETLIST
  // the netlist keeps these nets under escaped hierarchical names, which the
  // braces close; the store's stream valid and flight registers lose their
  // names in synthesis, so the valid is rebuilt below and the flight is
  // unknown, which fails the tests that follow it
  `define PROBE_LOAD_DONE dut.load_done
  `define PROBE_STREAM_VALID gate_stream_valid
  `define PROBE_STREAM_ENTRY dut.coefficient_entry
  `define PROBE_STREAM_LAST dut.coefficient_last
  `define PROBE_SUM0 {dut.\release2.u_shape_trigger.pmt[0].u_filter.sum }
  `define PROBE_SUM1 {dut.\release2.u_shape_trigger.pmt[1].u_filter.sum }
  `define PROBE_SUM2 {dut.\release2.u_shape_trigger.pmt[2].u_filter.sum }
  `define PROBE_HIT0 {dut.\release2.u_shape_trigger.pmt[0].u_filter.hit }
  `define PROBE_HIT1 {dut.\release2.u_shape_trigger.pmt[1].u_filter.hit }
  `define PROBE_HIT2 {dut.\release2.u_shape_trigger.pmt[2].u_filter.hit }
  `define PROBE_IN_FLIGHT 1'bx
  `define PROBE_STORE_FLIGHT 1'bx
  `define PROBE_STORE_FULL 1'bx
`endif
`ifndef PROBE_LOAD_DONE
  `define PROBE_LOAD_DONE dut.release2.u_shape_trigger.load_done
  `define PROBE_STREAM_VALID dut.release2.u_shape_trigger.coefficient_valid
  `define PROBE_STREAM_ENTRY dut.release2.u_shape_trigger.coefficient_entry
  `define PROBE_STREAM_LAST dut.release2.u_shape_trigger.coefficient_last
  `define PROBE_SUM0 dut.release2.u_shape_trigger.pmt[0].u_filter.sum
  `define PROBE_SUM1 dut.release2.u_shape_trigger.pmt[1].u_filter.sum
  `define PROBE_SUM2 dut.release2.u_shape_trigger.pmt[2].u_filter.sum
  `define PROBE_HIT0 dut.release2.u_shape_trigger.pmt[0].u_filter.hit
  `define PROBE_HIT1 dut.release2.u_shape_trigger.pmt[1].u_filter.hit
  `define PROBE_HIT2 dut.release2.u_shape_trigger.pmt[2].u_filter.hit
  `define PROBE_IN_FLIGHT dut.u_bus.shape.u_shape_store.active
  `define PROBE_STORE_FLIGHT dut.u_bus.shape.u_shape_store.in_flight
  `define PROBE_STORE_FULL dut.u_bus.shape.u_shape_store.full
`endif
  wire        probe_load_done = `PROBE_LOAD_DONE;
  wire        probe_stream_valid = `PROBE_STREAM_VALID;
  wire [53:0] probe_stream_entry = `PROBE_STREAM_ENTRY;
  wire        probe_stream_last = `PROBE_STREAM_LAST;
  wire [39:0] probe_sum [3];
  assign probe_sum[0] = `PROBE_SUM0;
  assign probe_sum[1] = `PROBE_SUM1;
  assign probe_sum[2] = `PROBE_SUM2;
  wire [2:0]  probe_filter_hit = {`PROBE_HIT2, `PROBE_HIT1, `PROBE_HIT0};
  wire        probe_in_flight = `PROBE_IN_FLIGHT;

  // the store's registered in_flight, high in cycle s of a replay and low in
  // cycle s of a stream that a SHAPE_LOAD word starts, and the FIFO's full
  // as the stream's writer sees it
  wire        probe_store_flight = `PROBE_STORE_FLIGHT;
  wire        probe_store_full = `PROBE_STORE_FULL;

`ifdef GATE_NETLIST
  // stream valid from the store's read enable and reset, as its register
  // takes them; every cycle it must match the filter's registered copy
  wire  gate_read_enable = {dut.\u_bus.shape.u_shape_store.read_enable };
  wire  gate_store_reset = {dut.\u_bus.shape.u_shape_store.rst_sys };
  wire  gate_valid_copy = {dut.\release2.u_shape_trigger.pmt[0].valid_line [0]};
  wire  gate_shape_reset = {dut.\release2.u_shape_trigger.rst_sys };
  logic gate_stream_valid = 1'b0;
  logic gate_valid_expected = 1'b0;
  int   gate_valid_edges = 0;
  int   gate_valid_errors = 0;

  always @(posedge probe_clk_sys or posedge gate_store_reset)
    if (gate_store_reset) gate_stream_valid <= 1'b0;
    else gate_stream_valid <= gate_read_enable;

  // from the third edge, when both registers have taken a known input
  always @(posedge probe_clk_sys) begin
    gate_valid_expected <= gate_stream_valid && !gate_shape_reset;
    if (gate_valid_edges < 3) gate_valid_edges++;
    else if (gate_valid_copy !== gate_valid_expected) begin
      gate_valid_errors++;
      if (gate_valid_errors <= 5)
        error($sformatf("stream valid rebuilt as %b, the filter's copy of it is %b", gate_valid_expected,
                        gate_valid_copy));
    end
  end
`endif
`endif
