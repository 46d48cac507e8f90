module read_dma
  import store_pkg::*;
  import digitizer_pkg::*;
#(
  parameter int RING = 2044,
  parameter int LATEST = 1024
) (
  input  logic          clk_sdram,
  input  logic          rst_sdram,

  input  logic          request_valid,
  input  logic          request_busy_only,
  input  logic [31:0]   request_number,
  input  logic          out_run,

  input  logic [31:0]   written,
  input  logic [10:0]   write_record,
  input  logic [10:0]   filled,
  input  logic          first_grant,

  output logic          cmd_valid,
  input  logic          cmd_grant,
  output logic [23:0]   cmd_addr,
  output logic [8:0]    cmd_len,
  input  logic          rd_valid,
  input  logic [31:0]   rd_data,
  output logic          read_abort,

  output logic          out_write,
  output logic [15:0]   out_data,
  input  logic          out_full,

  output logic [1:0]    read_status,
  output logic          busy
);

  localparam int SKID_DEPTH = 512;
  localparam int BURST_WORDS = 128;

  typedef enum logic [3:0] { R_IDLE, R_CHECK, R_STATUS, R_HEADER_COMMAND, R_HEADER_WAIT,
                             R_SAMPLE_COMMAND, R_DRAIN, R_TRAILER, R_BUSY, R_FLUSH } read_state_t;

  read_state_t state;
  logic [31:0] request_number_held;
  logic [31:0] distance_now;
  logic available;
  logic [10:0] record_index;
  logic [2:0] channel;
  logic [9:0] offset;
  logic [10:0] channel_words;
  logic [3:0] header_count;
  logic [8:0] outstanding;
  logic [15:0] busy_owed;
  logic busy_add;
  logic busy_sent;

  // skid buffer, 32-bit words and single 16-bit status words
  // The space checks keep fewer than SKID_DEPTH words in it, so a pop meets the
  // pending write only on the word pushed in the cycle before, which the bypass
  // supplies. No collision logic is built.
  (* no_rw_check *) logic [32:0] skid [SKID_DEPTH];
  logic [8:0] skid_write_pointer;
  logic [8:0] skid_read_pointer;
  logic [9:0] skid_count;
  logic skid_push;
  logic [32:0] skid_push_data;
  logic skid_write;
  logic [8:0] skid_write_address;
  logic [32:0] skid_write_data;
  logic skid_bypass;
  logic skid_bypass_r;
  logic [32:0] skid_bypass_data;
  logic [32:0] skid_bypass_data_r;
  logic [32:0] skid_word;
  logic skid_pop;
  logic [32:0] skid_q;
  logic [32:0] skid_r;
  logic skid_inflight;
  logic skid_arriving;
  logic [1:0][32:0] queue;
  logic [1:0] queue_count;
  logic skid_high;
  logic consume;
  logic full_q;
  logic wrote;

  logic single_push;
  logic [15:0] single_word;
  logic [8:0] burst_length;
  logic [8:0] burst_length_q;
  logic space_for_burst;
  logic space_q;
  logic command_ready;
  logic space_single_q;

  assign space_for_burst = 11'(skid_count) + 11'(outstanding) + 11'(burst_length) < 11'(SKID_DEPTH);

  // table lookup, from written, filled and write_record of one cycle
  assign distance_now = written - request_number_held;

  always_comb begin
    burst_length = (state == R_HEADER_COMMAND) ? 9'd16
                 : (channel_words - 11'(offset) >= 11'(BURST_WORDS)) ? 9'(BURST_WORDS)
                 : 9'(channel_words - 11'(offset));
    cmd_len = burst_length_q;
    cmd_addr = (state == R_HEADER_COMMAND) ? header_address(record_index)
             : sample_address(record_index, channel, offset);
    cmd_valid = (state == R_HEADER_COMMAND || state == R_SAMPLE_COMMAND) && !read_abort &&
                command_ready && space_q && out_run;

    single_push = 1'b0;
    single_word = STREAM_OK;
    case (state)
      R_STATUS: begin
        single_push = space_single_q;
        single_word = available ? STREAM_OK : STREAM_NOT_AVAILABLE;
      end
      R_TRAILER: begin
        single_push = space_single_q;
        single_word = read_abort ? TRAILER_ABORTED : TRAILER_COMPLETE;
      end
      R_BUSY: begin
        single_push = space_single_q;
        single_word = STREAM_BUSY;
      end
      default: ;
    endcase

    skid_push = single_push || (rd_valid && state != R_FLUSH);
    skid_push_data = single_push ? {1'b1, 16'd0, single_word} : {1'b0, rd_data};
  end

  // length and space are registered, so a command waits one cycle after each grant and state change.
  // The space for a single word may be a cycle old, because no single word or
  // grant comes in the cycle before a single word and the count can only fall.
  always_ff @(posedge clk_sdram) begin
    burst_length_q <= burst_length;
    space_q <= space_for_burst;
    space_single_q <= 11'(skid_count) + 11'(outstanding) + 11'd1 < 11'(SKID_DEPTH);
    command_ready <= (state == R_HEADER_COMMAND || state == R_SAMPLE_COMMAND) &&
                     !(cmd_valid && cmd_grant) && !rst_sdram;
  end

  // the abort is set at the writer's first grant and cleared only when a request is taken
  logic record_owned;
  assign record_owned = available &&
    (state == R_STATUS || state == R_HEADER_COMMAND || state == R_HEADER_WAIT ||
     state == R_SAMPLE_COMMAND || state == R_DRAIN);

  always_ff @(posedge clk_sdram)
    if (rst_sdram) begin
      state <= R_IDLE;
      read_abort <= 1'b0;
      available <= 1'b0;
      outstanding <= '0;
      busy_owed <= '0;
      read_status <= '0;
      record_index <= '0;
      channel <= '0;
      offset <= '0;
      channel_words <= '0;
      header_count <= '0;
      request_number_held <= '0;
    end else begin
      if (first_grant && record_owned && record_index == write_record)
        read_abort <= 1'b1;

      if (cmd_valid && cmd_grant)
        outstanding <= outstanding + burst_length_q - 9'(rd_valid);
      else if (rd_valid)
        outstanding <= outstanding - 1'b1;

      // a request during a stream, or behind busy words still owed, is answered after them with
      // a busy word, as is a request that the bus side already found busy
      if (busy_add && !busy_sent && busy_owed != 16'hFFFF)
        busy_owed <= busy_owed + 1'b1;
      else if (busy_sent && !busy_add)
        busy_owed <= busy_owed - 1'b1;

      case (state)
        R_IDLE:
          if (request_valid && !busy_add) begin
            request_number_held <= request_number;
            read_abort <= 1'b0;
            state <= R_CHECK;
          end else if (busy_owed != '0)
            state <= R_BUSY;
        R_CHECK: begin
          available <= distance_now != '0 && distance_now <= 32'(LATEST) &&
                       distance_now <= {21'd0, filled};
          record_index <= (write_record >= distance_now[10:0]) ? write_record - distance_now[10:0]
                        : write_record + 11'(RING) - distance_now[10:0];
          state <= R_STATUS;
        end
        R_STATUS:
          if (single_push) begin
            read_status <= available ? 2'd0 : 2'd1;
            channel <= '0;
            offset <= '0;
            header_count <= '0;
            state <= available ? R_HEADER_COMMAND : R_IDLE;
          end
        R_HEADER_COMMAND:
          if (read_abort)
            state <= R_DRAIN;
          else if (cmd_valid && cmd_grant)
            state <= R_HEADER_WAIT;
        R_HEADER_WAIT: begin
          // the sample bursts need the trace length from header word 12
          if (rd_valid) begin
            header_count <= header_count + 1'b1;
            // a full trace is 1,024 words, so eleven bits
            if (header_count == 4'd6)
              channel_words <= (rd_data[11:0] > 12'd2048 || rd_data[11:4] == '0) ? 11'd8
                             : rd_data[11:1];
          end
          if (read_abort)
            state <= R_DRAIN;
          else if (outstanding == '0 || (outstanding == 9'd1 && rd_valid))
            state <= R_SAMPLE_COMMAND;
        end
        R_SAMPLE_COMMAND:
          if (read_abort)
            state <= R_DRAIN;
          else if (cmd_valid && cmd_grant) begin
            if (11'(offset) + 11'(burst_length_q) == channel_words) begin
              offset <= '0;
              channel <= channel + 1'b1;
              if (channel == 3'd7)
                state <= R_DRAIN;
            end else
              offset <= offset + 10'(burst_length_q);
          end
        R_DRAIN:
          if (outstanding == '0 || (outstanding == 9'd1 && rd_valid))
            state <= R_TRAILER;
        R_TRAILER:
          if (single_push) begin
            if (read_abort)
              read_status <= 2'd2;
            available <= 1'b0;
            state <= R_IDLE;
          end
        R_BUSY:
          if (single_push) begin
            read_status <= 2'd3;
            state <= R_IDLE;
          end
        R_FLUSH:
          if (outstanding == '0 || (outstanding == 9'd1 && rd_valid)) begin
            available <= 1'b0;
            state <= R_IDLE;
          end
        default: state <= R_IDLE;
      endcase

      // a reset of clk_bus empties the readout fifo, so the rest of the stream is dropped
      if (!out_run && state != R_FLUSH && state != R_IDLE) begin
        state <= R_FLUSH;
        busy_owed <= '0;
      end
      if (!out_run && state == R_IDLE)
        busy_owed <= '0;
    end

  assign busy_add = request_valid && (request_busy_only || state != R_IDLE || busy_owed != '0);
  assign busy_sent = state == R_BUSY && single_push;

  assign busy = state != R_IDLE;

  // Skid buffer, a plain register behind the ram, then a two-word queue in the
  // fabric. The register takes the ram's slow output without logic, and a pop
  // counts both words on their way to the queue.
  assign skid_pop = skid_count != '0 && 3'(queue_count) + 3'(skid_inflight) + 3'(skid_arriving) < 3'd2;
  // full is taken a cycle late, so a write follows only a cycle without one
  assign out_write = queue_count != '0 && out_run && !full_q && !wrote;
  assign consume = out_write && (queue[0][32] || skid_high);
  assign out_data = skid_high ? queue[0][31:16] : queue[0][15:0];

  // The push is registered beside the ram and written a cycle later. A pop of
  // the word still being written reads the ram's old contents, so that word is
  // taken from a bypass beside skid_r instead, which keeps the ram's output
  // free of logic.
  always_ff @(posedge clk_sdram) begin
    skid_write         <= skid_push;
    skid_write_address <= skid_write_pointer;
    skid_write_data    <= skid_push_data;
  end

  always_ff @(posedge clk_sdram)
    if (skid_write)
      skid[skid_write_address] <= skid_write_data;

  always_ff @(posedge clk_sdram)
    if (skid_pop)
      skid_q <= skid[skid_read_pointer];

  always_ff @(posedge clk_sdram) begin
    skid_bypass        <= skid_pop && skid_write && skid_read_pointer == skid_write_address;
    skid_bypass_data   <= skid_write_data;
    skid_bypass_r      <= skid_bypass;
    skid_bypass_data_r <= skid_bypass_data;
    skid_r             <= skid_q;
  end

  assign skid_word = skid_bypass_r ? skid_bypass_data_r : skid_r;

  always_ff @(posedge clk_sdram) begin
    full_q <= out_full;
    wrote <= out_write;
  end

  always_ff @(posedge clk_sdram)
    if (rst_sdram || !out_run) begin
      skid_write_pointer <= '0;
      skid_read_pointer <= '0;
      skid_count <= '0;
      skid_inflight <= 1'b0;
      skid_arriving <= 1'b0;
      queue_count <= '0;
      skid_high <= 1'b0;
    end else begin
      if (skid_push)
        skid_write_pointer <= skid_write_pointer + 1'b1;
      if (skid_pop)
        skid_read_pointer <= skid_read_pointer + 1'b1;
      // one adder, with a step of +1, -1 or 0
      skid_count <= skid_count + {{9{skid_pop && !skid_push}}, skid_push != skid_pop};
      skid_inflight <= skid_pop;
      skid_arriving <= skid_inflight;

      // queue: shift out the head on consume, append the word read two cycles ago
      if (consume) begin
        queue[0] <= queue[1];
        if (skid_arriving)
          queue[queue_count - 1'b1] <= skid_word;
        queue_count <= queue_count - 1'b1 + skid_arriving;
      end else if (skid_arriving) begin
        queue[queue_count[0]] <= skid_word;
        queue_count <= queue_count + 1'b1;
      end

      if (consume)
        skid_high <= 1'b0;
      else if (out_write)
        skid_high <= 1'b1;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk_sdram)
    if (!rst_sdram)
      assert (!(skid_write && skid_pop && skid_write_address == skid_read_pointer &&
                skid_count != 10'd1))
        else $error("skid buffer read and write at one address");

  always_ff @(posedge clk_sdram)
    if (!rst_sdram && single_push)
      assert (11'(skid_count) + 11'(outstanding) + 11'd1 < 11'(SKID_DEPTH) && !rd_valid)
        else $error("single word without space in the skid buffer");

  // the sequencer takes a length of 0 as 512 words
  always_ff @(posedge clk_sdram)
    if (!rst_sdram && cmd_valid && cmd_grant)
      assert (cmd_len != '0)
        else $error("read burst of length 0");
`endif

endmodule
