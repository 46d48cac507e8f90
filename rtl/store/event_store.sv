module event_store
  import store_pkg::*;
  import digitizer_pkg::*;
#(
  parameter int RING = RING_RECORDS,
  parameter int LATEST = REQUEST_WINDOW,
  // registered stages on the sample inputs and on the trigger inputs, 0 to 3 each
  parameter int SAMPLE_STAGES = 0,
  parameter int TRIGGER_STAGES = 0
) (
  // clk_sys: samples, triggers, configuration
  input  logic                 clk_sys,
  input  logic                 rst_sys,
  input  logic                 rst_sys_manager,
  input  logic [5:0][11:0]     cap_sample,
  input  logic [2:0]           cap_dead,
  input  logic                 aux_valid,
  input  logic [1:0][11:0]     aux_sample,
  input  logic                 aux_dead,
  input  logic                 trig_accept,
  input  logic [5:0]           trig_type,
  input  logic [2:0]           trig_shape,
  input  logic [2:0][17:0]     trig_merged,
  input  logic [1:0]           trig_mult,
  input  logic                 trig_holdoff,
  input  logic [3:0]           trig_dead,
  input  logic [31:0]          ts_second,
  input  logic [26:0]          ts_count,
  input  logic [26:0]          aux_ref_count,
  input  logic                 pps_missing,
  input  logic                 pps_rejected,
  input  logic                 ts_unlocked,
  input  logic                 aux_ts_unlocked,
  input  logic [15:0]          pps_rejected_count,
  input  logic [15:0]          pps_missing_count,
  input  logic [11:0]          trace_len,
  input  logic [10:0]          pretrig_len,
  input  logic                 cfg_valid,
  input  logic                 counters_clear,
  output logic [15:0]          lost_count,
  output logic                 lost_counted,
  output logic [15:0]          dropped_count,
  output logic [11:0]          slot_state,
  output logic                 sys_protocol_error,
  output logic                 slot_claimed,

  // clk_sdram: controller client port and status
  input  logic                 clk_sdram,
  input  logic                 rst_sdram,
  input  logic                 init_done,
  output logic                 cmd_valid,
  input  logic                 cmd_ready,
  output logic                 cmd_write,
  output logic [23:0]          cmd_addr,
  output logic [8:0]           cmd_len,
  output logic [31:0]          wr_data,
  input  logic                 wr_ready,
  input  logic                 wr_open,
  input  logic [31:0]          rd_data,
  input  logic                 rd_valid,
  output logic [31:0]          events_written,
  output logic [10:0]          ring_filled,
  output logic [10:0]          ring_write_record,
  output logic [1:0]           read_status,
  output logic                 copy_active,
  output logic                 read_active,
  output logic                 sdram_protocol_error,

  // clk_bus: event request and readout port
  input  logic                 clk_bus,
  input  logic                 rst_bus,
  input  logic                 event_request,
  input  logic [31:0]          event_number,
  output logic                 event_request_busy,
  output logic [15:0]          event_data,
  output logic                 event_valid,
  output logic                 event_link_up,
  input  logic                 event_read,
  output logic                 event_status_owed,
  input  logic                 event_status_taken
);

  // slot link between clk_sys and clk_sdram
  logic sys_link_run;
  logic sdram_link_run;
  logic copying;

  cdc_reset_pair u_slot_link (
    .clk_lead       (clk_sys),
    .rst_lead       (rst_sys),
    .run_lead       (sys_link_run),
    .clk_follow     (clk_sdram),
    .rst_follow     (rst_sdram),
    .drained_follow (!copying),
    .run_follow     (sdram_link_run)
  );

  logic [3:0] full_toggle;
  logic [3:0] full_seen;
  logic [3:0] free_toggle;
  logic [3:0] free_seen;

  cdc_sync #(.W(4)) u_full_sync (
    .clk (clk_sdram),
    .rst (1'b0),
    .d   (full_toggle),
    .q   (full_seen)
  );

  cdc_sync #(.W(4)) u_free_sync (
    .clk (clk_sys),
    .rst (1'b0),
    .d   (free_toggle),
    .q   (free_seen)
  );

  logic header_write;
  header_entry_t header_entry;
  logic header_full;
  logic header_read;
  logic [HEADER_ENTRY_W-1:0] header_data;
  logic header_empty;

  cdc_async_fifo #(.W(HEADER_ENTRY_W), .AW(2)) u_header_fifo (
    .wclk  (clk_sys),
    .wrst  (rst_sys),
    .wen   (header_write),
    .wdata (header_entry),
    .full  (header_full),
    .stopped (),
    .rclk  (clk_sdram),
    .rrst  (rst_sdram),
    .ren   (header_read),
    .rdata (header_data),
    .empty (header_empty)
  );

  // Transport stages on the inputs. The samples and the triggers may take
  // different numbers of stages, so the slot manager's accept delay is moved by
  // the difference and every trace keeps its reference sample.
  typedef struct packed {
    logic [5:0] trig_type;
    logic [2:0] trig_shape;
    logic [2:0][17:0] trig_merged;
    logic [1:0] trig_mult;
    logic trig_holdoff;
    logic [3:0] trig_dead;
    logic [31:0] ts_second;
    logic [26:0] ts_count;
    logic [26:0] aux_ref_count;
    logic pps_missing;
    logic pps_rejected;
    logic ts_unlocked;
    logic aux_ts_unlocked;
    logic [15:0] pps_rejected_count;
    logic [15:0] pps_missing_count;
    logic [11:0] trace_len;
    logic [10:0] pretrig_len;
  } trigger_fields_t;

  logic [SAMPLE_STAGES:0][5:0][11:0] sample_stage;
  logic [SAMPLE_STAGES:0][2:0] cap_dead_stage;
  logic [SAMPLE_STAGES:0][1:0][11:0] aux_sample_stage;
  logic [SAMPLE_STAGES:0] aux_dead_stage;
  logic [SAMPLE_STAGES:0] aux_valid_stage;
  logic [TRIGGER_STAGES:0] accept_stage;
  logic [TRIGGER_STAGES:0] cfg_valid_stage;
  logic [TRIGGER_STAGES:0] clear_stage;
  trigger_fields_t [TRIGGER_STAGES:0] trigger_stage;

  assign sample_stage[0] = cap_sample;
  assign cap_dead_stage[0] = cap_dead;
  assign aux_sample_stage[0] = aux_sample;
  assign aux_dead_stage[0] = aux_dead;
  assign aux_valid_stage[0] = aux_valid;
  assign accept_stage[0] = trig_accept;
  assign cfg_valid_stage[0] = cfg_valid;
  assign clear_stage[0] = counters_clear;
  assign trigger_stage[0] = '{trig_type, trig_shape, trig_merged, trig_mult, trig_holdoff, trig_dead, ts_second,
                              ts_count, aux_ref_count, pps_missing, pps_rejected, ts_unlocked,
                              aux_ts_unlocked, pps_rejected_count, pps_missing_count, trace_len,
                              pretrig_len};

  // a valid bit in flight is dropped by a reset, as the first input register does
  for (genvar i = 1; i <= SAMPLE_STAGES; i++) begin : g_sample_stage
    always_ff @(posedge clk_sys) begin
      sample_stage[i] <= sample_stage[i-1];
      cap_dead_stage[i] <= cap_dead_stage[i-1];
      aux_sample_stage[i] <= aux_sample_stage[i-1];
      aux_dead_stage[i] <= aux_dead_stage[i-1];
      aux_valid_stage[i] <= aux_valid_stage[i-1] && !rst_sys;
    end
  end

  for (genvar i = 1; i <= TRIGGER_STAGES; i++) begin : g_trigger_stage
    always_ff @(posedge clk_sys) begin
      trigger_stage[i] <= trigger_stage[i-1];
      accept_stage[i] <= accept_stage[i-1] && !rst_sys;
      cfg_valid_stage[i] <= cfg_valid_stage[i-1] && !rst_sys;
      clear_stage[i] <= clear_stage[i-1] && !rst_sys;
    end
  end

  trigger_fields_t trigger_late;
  assign trigger_late = trigger_stage[TRIGGER_STAGES];

  // trace slots
  logic [ADDRESS_W-1:0] pmt_address;
  logic [ADDRESS_W-1:0] aux_address;
  logic [5:0][SAMPLE_W-1:0] pmt_data;
  logic [1:0][SAMPLE_W-1:0] aux_data;
  logic [3:0] pmt_write;
  logic [3:0] aux_write;
  logic [1:0] read_slot;
  logic [1:0] read_pair;
  logic [ADDRESS_W-1:0] read_address;
  logic [1:0][SAMPLE_W-1:0] read_data;

  trace_slots u_slots (
    .clk_sys      (clk_sys),
    .pmt_address  (pmt_address),
    .aux_address  (aux_address),
    .pmt_data     (pmt_data),
    .aux_data     (aux_data),
    .pmt_write    (pmt_write),
    .aux_write    (aux_write),
    .clk_sdram    (clk_sdram),
    .read_slot    (read_slot),
    .read_pair    (read_pair),
    .read_address (read_address),
    .read_data    (read_data)
  );

  logic [11:0] slot_state_now;

  slot_manager #(
    .ACCEPT_DELAY (L_TRIG - 1 + TRIGGER_STAGES - SAMPLE_STAGES)
  ) u_manager (
    .clk_sys            (clk_sys),
    .rst_sys            (rst_sys_manager),
    .cap_sample         (sample_stage[SAMPLE_STAGES]),
    .cap_dead           (cap_dead_stage[SAMPLE_STAGES]),
    .aux_valid          (aux_valid_stage[SAMPLE_STAGES]),
    .aux_sample         (aux_sample_stage[SAMPLE_STAGES]),
    .aux_dead           (aux_dead_stage[SAMPLE_STAGES]),
    .trig_accept        (accept_stage[TRIGGER_STAGES]),
    .trig_type          (trigger_late.trig_type),
    .trig_shape         (trigger_late.trig_shape),
    .trig_merged        (trigger_late.trig_merged),
    .trig_mult          (trigger_late.trig_mult),
    .trig_holdoff       (trigger_late.trig_holdoff),
    .trig_dead          (trigger_late.trig_dead),
    .ts_second          (trigger_late.ts_second),
    .ts_count           (trigger_late.ts_count),
    .aux_ref_count      (trigger_late.aux_ref_count),
    .pps_missing        (trigger_late.pps_missing),
    .pps_rejected       (trigger_late.pps_rejected),
    .ts_unlocked        (trigger_late.ts_unlocked),
    .aux_ts_unlocked    (trigger_late.aux_ts_unlocked),
    .pps_rejected_count (trigger_late.pps_rejected_count),
    .pps_missing_count  (trigger_late.pps_missing_count),
    .trace_len          (trigger_late.trace_len),
    .pretrig_len        (trigger_late.pretrig_len),
    .cfg_valid          (cfg_valid_stage[TRIGGER_STAGES]),
    .lost_clear         (clear_stage[TRIGGER_STAGES]),
    .link_run           (sys_link_run),
    .full_toggle        (full_toggle),
    .free_seen          (free_seen),
    .header_write       (header_write),
    .header_entry       (header_entry),
    .header_full        (header_full),
    .pmt_address        (pmt_address),
    .aux_address        (aux_address),
    .pmt_data           (pmt_data),
    .aux_data           (aux_data),
    .pmt_write          (pmt_write),
    .aux_write          (aux_write),
    .lost_total         (lost_count),
    .lost_counted       (lost_counted),
    .dropped_total      (dropped_count),
    .slot_state         (slot_state_now),
    .protocol_error     (sys_protocol_error),
    .slot_claimed       (slot_claimed)
  );

  // write DMA
  logic write_valid;
  logic write_grant;
  logic [23:0] write_addr;
  logic [8:0] write_len;
  logic first_grant;
  logic [31:0] written;
  logic [10:0] write_record;
  logic [10:0] filled;

  write_dma #(.RING(RING)) u_write (
    .clk_sdram      (clk_sdram),
    .rst_sdram      (rst_sdram),
    .link_run       (sdram_link_run),
    .header_read    (header_read),
    .header_data    (header_entry_t'(header_data)),
    .header_empty   (header_empty),
    .full_seen      (full_seen),
    .free_toggle    (free_toggle),
    .copying        (copying),
    .read_slot      (read_slot),
    .read_pair      (read_pair),
    .read_address   (read_address),
    .read_data      (read_data),
    .cmd_valid      (write_valid),
    .cmd_grant      (write_grant),
    .cmd_addr       (write_addr),
    .cmd_len        (write_len),
    .wr_ready       (wr_ready),
    .wr_open        (wr_open),
    .wr_data        (wr_data),
    .first_grant    (first_grant),
    .written        (written),
    .write_record   (write_record),
    .filled         (filled),
    .protocol_error (sdram_protocol_error)
  );

  // ring counts to the read DMA through a register, which takes the route between
  // the two DMAs off the availability arithmetic and keeps the three consistent
  logic [31:0] written_q;
  logic [10:0] write_record_q;
  logic [10:0] filled_q;

  always_ff @(posedge clk_sdram) begin
    written_q <= written;
    write_record_q <= write_record;
    filled_q <= filled;
  end

  // request from clk_bus
  logic bus_link_run;

  logic request_valid;
  logic request_busy_only;
  logic [31:0] request_number;
  logic request_ack;
  logic request_busy;
  logic request_busy_last = 1'b0;
  logic request_take;
  logic request_crossing;
  logic send_valid;
  logic send_busy_only;
  logic [31:0] send_number;
  logic [15:0] busy_waiting;

  // A request taken while an earlier one still crosses to the read DMA comes during that
  // one's stream, so it is counted here and crosses as a busy request of its own. The
  // handshake ignores a request until its own reset pair runs, so the next transfer is held.
  assign request_crossing = send_valid || request_busy || busy_waiting != '0;
  assign request_take = event_request && bus_link_run;
  assign event_request_busy = request_crossing || !bus_link_run;

  logic busy_load;
  assign busy_load = !send_valid && !request_busy && busy_waiting != '0 && bus_link_run;

  always_ff @(posedge clk_bus)
    if (rst_bus) begin
      send_valid <= 1'b0;
      send_busy_only <= 1'b0;
      busy_waiting <= '0;
    end else begin
      if (request_take && !request_crossing) begin
        send_valid <= 1'b1;
        send_busy_only <= 1'b0;
        send_number <= event_number;
      end else if (busy_load) begin
        send_valid <= 1'b1;
        send_busy_only <= 1'b1;
      end else if (request_busy || (send_busy_only && !bus_link_run))
        send_valid <= 1'b0;

      // a stop of the readout link answers the waiting requests with the owed 0x5A02
      if (!bus_link_run)
        busy_waiting <= '0;
      else if (request_take && request_crossing && !busy_load && busy_waiting != 16'hFFFF)
        busy_waiting <= busy_waiting + 1'b1;
      else if (busy_load && !(request_take && request_crossing))
        busy_waiting <= busy_waiting - 1'b1;
    end

  cdc_handshake #(.W(33)) u_request (
    .clk_src (clk_bus),
    .rst_src (rst_bus),
    .req     (send_valid && !request_busy),
    .data    ({send_busy_only, send_number}),
    .busy    (request_busy),
    .ack     (request_ack),
    .clk_dst (clk_sdram),
    .rst_dst (rst_sdram),
    .valid   (request_valid),
    .q       ({request_busy_only, request_number})
  );

  // readout link, so a clk_bus reset drops the rest of a stream
  logic out_run;

  cdc_reset_pair u_readout_link (
    .clk_lead       (clk_sdram),
    .rst_lead       (rst_sdram),
    .run_lead       (out_run),
    .clk_follow     (clk_bus),
    .rst_follow     (rst_bus),
    .drained_follow (1'b1),
    .run_follow     (bus_link_run)
  );

  // read DMA
  logic read_valid;
  logic read_busy;
  logic read_grant;
  logic [23:0] read_addr;
  logic [8:0] read_len;
  logic read_abort;
  logic out_write;
  logic [15:0] out_data;
  logic out_full;

  read_dma #(.RING(RING), .LATEST(LATEST)) u_read (
    .clk_sdram      (clk_sdram),
    .rst_sdram      (rst_sdram),
    .request_valid  (request_valid),
    .request_busy_only (request_busy_only),
    .request_number (request_number),
    .out_run        (out_run),
    .written        (written_q),
    .write_record   (write_record_q),
    .filled         (filled_q),
    .first_grant    (first_grant),
    .cmd_valid      (read_valid),
    .cmd_grant      (read_grant),
    .cmd_addr       (read_addr),
    .cmd_len        (read_len),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .read_abort     (read_abort),
    .out_write      (out_write),
    .out_data       (out_data),
    .out_full       (out_full),
    .read_status    (read_status),
    .busy           (read_busy)
  );

  // arbiter, bursts alternate when both DMAs request, because a copy that
  // kept every burst would starve the readout port for the whole 89 us copy.
  // An aborted read gets no grant in the same cycle.
  logic last_write;
  logic take_write;

  always_ff @(posedge clk_sdram)
    if (rst_sdram)
      last_write <= 1'b0;
    else if (write_grant || read_grant)
      last_write <= write_grant;

  always_comb begin
    take_write = write_valid && !(last_write && read_valid && !read_abort);
    cmd_valid = init_done && (write_valid || (read_valid && !read_abort));
    cmd_write = take_write;
    cmd_addr = take_write ? write_addr : read_addr;
    cmd_len = take_write ? write_len : read_len;
    write_grant = init_done && take_write && cmd_ready;
    read_grant = init_done && !take_write && read_valid && !read_abort && cmd_ready;
  end

  assign events_written = written;
  assign ring_filled = filled;
  assign ring_write_record = write_record;

  // status outputs registered at the boundary, a cycle after the state they report
  always_ff @(posedge clk_sdram) begin
    copy_active <= copying;
    read_active <= read_busy;
  end

  always_ff @(posedge clk_sys)
    slot_state <= slot_state_now;

  // readout fifo into clk_bus
  logic fifo_read;
  logic [15:0] fifo_data;
  logic fifo_empty;
  logic fifo_q_valid;

  cdc_async_fifo #(.W(16), .AW(10)) u_readout_fifo (
    .wclk  (clk_sdram),
    .wrst  (rst_sdram),
    .wen   (out_write),
    .wdata (out_data),
    .full  (out_full),
    .stopped (),
    .rclk  (clk_bus),
    .rrst  (rst_bus),
    .ren   (fifo_read),
    .rdata (fifo_data),
    .empty (fifo_empty)
  );

  // port in clk_bus: the fifo word, or the sdram reset status without wait
  logic port_take;

  assign port_take = event_read && event_valid && bus_link_run && fifo_q_valid;
  assign fifo_read = !fifo_empty && bus_link_run && (!fifo_q_valid || port_take);

  always_ff @(posedge clk_bus)
    if (rst_bus) begin
      fifo_q_valid <= 1'b0;
      request_busy_last <= 1'b0;
    end else begin
      request_busy_last <= request_busy;
      if (!bus_link_run)
        fifo_q_valid <= 1'b0;
      else if (fifo_read)
        fifo_q_valid <= 1'b1;
      else if (port_take)
        fifo_q_valid <= 1'b0;
    end

  // One more 0x5A02 is owed after a loss of the running link or a request that the
  // handshake drops in a clk_sdram reset. A clk_bus reset is such a loss, so the flops
  // are kept through it and start at 0 only at power-up. The word is not a fifo word,
  // so the bus offers it only when the controller reads the port. The bus reports a take
  // two cycles after the cycle in which it saw the word owed, so a loss in that cycle,
  // the next or the take's own is a debt that the take did not pay.
  logic status_owed = 1'b0;
  logic link_seen_up = 1'b0;
  logic owed_event;
  logic [1:0] owed_event_last = '0;

  assign owed_event = (link_seen_up && !bus_link_run) || (request_busy_last && !request_busy && !request_ack);

  always_ff @(posedge clk_bus) begin
    link_seen_up <= bus_link_run;
    owed_event_last <= {owed_event_last[0], owed_event};
    if (request_take)
      status_owed <= 1'b0;
    else if (owed_event)
      status_owed <= 1'b1;
    else if (event_status_taken && owed_event_last == '0)
      status_owed <= 1'b0;
  end

  assign event_link_up = bus_link_run;
  assign event_status_owed = status_owed && bus_link_run && !fifo_q_valid && !request_take;

  always_comb begin
    event_valid = !bus_link_run || fifo_q_valid;
    event_data = (bus_link_run && fifo_q_valid) ? fifo_data : STREAM_SDRAM_RESET;
  end

endmodule
