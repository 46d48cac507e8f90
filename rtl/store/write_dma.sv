module write_dma
  import store_pkg::*;
#(
  parameter int RING = 2044
) (
  input  logic                   clk_sdram,
  input  logic                   rst_sdram,

  input  logic                   link_run,
  output logic                   header_read,
  input  header_entry_t          header_data,
  input  logic                   header_empty,
  input  logic [3:0]             full_seen,
  output logic [3:0]             free_toggle,
  output logic                   copying,

  output logic [1:0]             read_slot,
  output logic [1:0]             read_pair,
  output logic [ADDRESS_W-1:0]   read_address,
  input  logic [1:0][SAMPLE_W-1:0] read_data,

  output logic                   cmd_valid,
  input  logic                   cmd_grant,
  output logic [23:0]            cmd_addr,
  output logic [8:0]             cmd_len,
  input  logic                   wr_ready,
  input  logic                   wr_open,
  output logic [31:0]            wr_data,
  output logic                   first_grant,

  output logic [31:0]            written,
  output logic [10:0]            write_record,
  output logic [10:0]            filled,
  output logic                   protocol_error
);

  localparam int BLOCK_WORDS = 128;

  typedef enum logic [2:0] { M_IDLE, M_TAKE, M_WAIT, M_COPY, M_COMMIT } main_state_t;
  typedef enum logic [2:0] { B_IDLE, B_PREP, B_COMMAND, B_DATA, B_HEADER_PREP, B_HEADER_COMMAND,
                             B_HEADER_DATA, B_DONE } burst_state_t;

  main_state_t state;
  header_entry_t entry;
  logic link_reset_flag;
  logic entry_flag;
  logic [3:0] owned;
  logic [3:0] full_last;

  // toggles are never reset, so a reset can not make an edge
  initial free_toggle = '0;

  // ownership table from the full toggles
  always_ff @(posedge clk_sdram)
    full_last <= full_seen;

  // block sizes of this event, 256 samples except the last block
  logic [11:0] trace_length;
  logic [3:0] block_count;
  logic [3:0] last_block_index;
  logic [7:0] last_block_end;

  assign trace_length = entry.trace_len;
  assign block_count = 4'((trace_length + 12'd255) >> 8);

  always_ff @(posedge clk_sdram)
    if (state == M_WAIT) begin
      last_block_index <= block_count - 1'b1;
      last_block_end <= 8'(trace_length - 1'b1);
    end

  // filler: two channels a cycle from the slot ram into half of the staging ram
  logic filler_active;
  logic [1:0] filler_pair;
  logic [3:0] filler_block;
  logic [7:0] filler_index;
  logic filler_half;
  logic [7:0] filler_end;
  logic filler_wrap;
  logic [1:0] half_full;
  logic [1:0][1:0] half_pair;
  logic [1:0][3:0] half_block;
  logic [1:0][7:0] half_words;

  assign filler_wrap = filler_index == filler_end;

  logic issue;
  assign issue = filler_active && !half_full[filler_half];

  logic burst_half;
  logic burst_release;

  // address register and slot read, then pack two samples of each channel into a word
  localparam int STAGES = SLOT_READ_LATENCY + 1;
  localparam int LAST = STAGES - 1;

  logic [LAST:0] stage_valid;
  logic [LAST:0] stage_odd;
  logic [LAST:0] stage_last;
  logic [LAST:0] stage_reference;
  logic [LAST:0][6:0] stage_word;
  logic [LAST:0] stage_half;
  logic [1:0][15:0] low_half;
  logic odd_pending;
  logic [31:0] odd_word;
  logic [8:0] odd_address;
  logic odd_last;

  logic staging_write;
  logic [8:0] staging_write_address;
  logic [31:0] staging_write_data;
  // the burster reads only a half that the filler has finished, so a read never meets a
  // write at its address, and yosys need not build collision logic in front of the ram
  (* no_rw_check *) logic [31:0] staging [512];

  function automatic logic [15:0] sample_word(logic [SAMPLE_W-1:0] stored, logic reference);
    logic dead;
    logic [11:0] raw;
    dead = stored[12];
    raw = stored[11:0];
    return {dead, !dead && (raw == 12'd0 || raw == 12'hFFF), reference, 1'b0, raw};
  endfunction

  logic [15:0] even_sample;
  logic [15:0] odd_sample;
  logic reference_sample;

  // the reference-sample compare is made on the address stage's registers and follows the
  // read down the pipeline, so the data stage only selects it
  assign reference_sample = stage_reference[LAST];
  assign even_sample = sample_word(read_data[0], reference_sample);
  assign odd_sample = sample_word(read_data[1], reference_sample);

  always_comb begin
    staging_write = 1'b0;
    staging_write_address = odd_address;
    staging_write_data = odd_word;
    if (stage_valid[LAST] && stage_odd[LAST]) begin
      staging_write = 1'b1;
      staging_write_address = {stage_half[LAST], 1'b0, stage_word[LAST]};
      staging_write_data = {even_sample, low_half[0]};
    end else if (odd_pending) begin
      staging_write = 1'b1;
    end
  end

  always_ff @(posedge clk_sdram)
    if (staging_write)
      staging[staging_write_address] <= staging_write_data;

  always_ff @(posedge clk_sdram)
    if (rst_sdram || state != M_COPY) begin
      filler_active <= 1'b0;
      filler_pair <= '0;
      filler_block <= '0;
      filler_index <= '0;
      filler_half <= 1'b0;
      stage_valid <= '0;
      odd_pending <= 1'b0;
      half_full <= '0;
      filler_end <= (block_count == 4'd1) ? 8'(trace_length - 1'b1) : 8'd255;
      if (state == M_WAIT)
        filler_active <= link_run && owned[entry.slot];
    end else begin
      // address stage
      if (issue) begin
        if (filler_wrap) begin
          filler_index <= '0;
          filler_half <= ~filler_half;
          if (filler_block == last_block_index) begin
            filler_block <= '0;
            filler_end <= (last_block_index == '0) ? last_block_end : 8'd255;
            if (filler_pair == 2'd3)
              filler_active <= 1'b0;
            filler_pair <= filler_pair + 1'b1;
          end else begin
            filler_block <= filler_block + 1'b1;
            filler_end <= (filler_block + 1'b1 == last_block_index) ? last_block_end : 8'd255;
          end
        end else
          filler_index <= filler_index + 1'b1;
      end

      stage_valid <= {stage_valid[LAST-1:0], issue};
      odd_pending <= stage_valid[LAST] && stage_odd[LAST];
      if (odd_pending && odd_last)
        half_full[odd_address[8]] <= 1'b1;

      if (burst_release)
        half_full[burst_half] <= 1'b0;
    end

  // Sample pipeline and data stage without reset or enable, since only the valid
  // bits above need one. Gated by the copy state they would take 263 clock enables.
  always_ff @(posedge clk_sdram) begin
    stage_odd <= {stage_odd[LAST-1:0], filler_index[0]};
    stage_last <= {stage_last[LAST-1:0], filler_wrap};
    // the entry holds from the take to the commit, so its pretrigger length is steady here
    stage_reference <= {stage_reference[LAST-1:0], {filler_block[2:0], filler_index} == entry.pretrig_len};
    stage_word <= {stage_word[LAST-1:0], filler_index[7:1]};
    stage_half <= {stage_half[LAST-1:0], filler_half};

    if (stage_valid[LAST] && !stage_odd[LAST])
      low_half <= {odd_sample, even_sample};
    if (stage_valid[LAST] && stage_odd[LAST]) begin
      odd_word <= {odd_sample, low_half[1]};
      odd_address <= {stage_half[LAST], 1'b1, stage_word[LAST]};
      odd_last <= stage_last[LAST];
    end
  end

  // descriptor of the block going into each half
  always_ff @(posedge clk_sdram)
    if (issue && filler_index == '0) begin
      half_pair[filler_half] <= filler_pair;
      half_block[filler_half] <= filler_block;
      half_words[filler_half] <= 8'((9'(filler_end) + 1'b1) >> 1);
    end

  assign read_slot = entry.slot;
  always_ff @(posedge clk_sdram) begin
    read_pair <= filler_pair;
    read_address <= (filler_pair == 2'd3 ? entry.aux_start : entry.pmt_start) + {filler_block[2:0], filler_index};
  end

  // burster: even channel burst, odd channel burst, then release the half
  burst_state_t burst;
  logic burst_odd;
  logic [8:0] stage_index;
  logic [8:0] stage_read_address;
  logic [31:0] stage_q;
  logic [8:0] data_count;
  logic started;
  logic last_block;
  logic [3:0] header_index;
  logic [3:0] header_index_high;
  logic [15:0][31:0] header_pairs;

  assign last_block = half_pair[burst_half] == 2'd3 && half_block[burst_half] == last_block_index;
  // a read ahead in a reset cycle is discarded, because the burst restarts from B_IDLE
  assign stage_read_address = stage_index + (burst == B_DATA && wr_open);

  always_ff @(posedge clk_sdram)
    stage_q <= staging[stage_read_address];

  always_comb begin
    cmd_valid = burst == B_COMMAND || burst == B_HEADER_COMMAND;
    cmd_len = burst == B_HEADER_COMMAND ? 9'd16 : {1'b0, half_words[burst_half]};
    cmd_addr = burst == B_HEADER_COMMAND ? header_address(write_record)
             : sample_address(write_record, {half_pair[burst_half], burst_odd},
                              {half_block[burst_half][2:0], 7'd0});
    wr_data = burst == B_HEADER_DATA ? {header_pairs[header_index_high][31:16], header_pairs[header_index][15:0]}
                                     : stage_q;
    first_grant = cmd_grant && !started;
    burst_release = burst == B_DATA && burst_odd && wr_ready && data_count == cmd_len - 1'b1;
  end

  always_ff @(posedge clk_sdram)
    if (rst_sdram || state != M_COPY) begin
      burst <= B_IDLE;
      burst_half <= 1'b0;
      burst_odd <= 1'b0;
      started <= 1'b0;
      data_count <= '0;
      header_index <= '0;
      header_index_high <= '0;
      stage_index <= '0;
    end else
      case (burst)
        B_IDLE:
          if (half_full[burst_half]) begin
            burst_odd <= 1'b0;
            stage_index <= {burst_half, 8'd0};
            burst <= B_PREP;
          end
        B_PREP:
          burst <= B_COMMAND;
        B_COMMAND:
          if (cmd_grant) begin
            started <= 1'b1;
            data_count <= '0;
            burst <= B_DATA;
          end
        B_DATA:
          if (wr_ready) begin
            stage_index <= stage_index + 1'b1;
            data_count <= data_count + 1'b1;
            if (data_count == cmd_len - 1'b1) begin
              if (!burst_odd) begin
                burst_odd <= 1'b1;
                stage_index <= {burst_half, 8'd128};
                burst <= B_PREP;
              end else begin
                burst_half <= ~burst_half;
                burst <= last_block ? B_HEADER_PREP : B_IDLE;
              end
            end
          end
        B_HEADER_PREP:
          burst <= B_HEADER_COMMAND;
        B_HEADER_COMMAND:
          if (cmd_grant) begin
            header_index <= '0;
            header_index_high <= '0;
            burst <= B_HEADER_DATA;
          end
        B_HEADER_DATA:
          if (wr_ready) begin
            header_index <= header_index + 1'b1;
            header_index_high <= header_index_high + 1'b1;
            if (header_index == 4'd15)
              burst <= B_DONE;
          end
        default: ;
      endcase

  // header words, event number from the ring count
  logic [31:0][15:0] header_words;
  logic [15:0] checksum;

  always_comb begin
    header_words = '0;
    header_words[0] = digitizer_pkg::HEADER_MARKER;
    header_words[1] = written[15:0];
    header_words[2] = written[31:16];
    header_words[3] = {10'd0, entry.trig_type};
    header_words[4] = {1'b0, entry_flag, entry.holdoff, entry.lost != '0, entry.aux_ts_unlocked,
                       entry.ts_unlocked, entry.pps_rejected, entry.pps_missing, 4'd0, entry.dead};
    header_words[5] = entry.second[15:0];
    header_words[6] = entry.second[31:16];
    header_words[7] = entry.count[15:0];
    header_words[8] = {5'd0, entry.count[26:16]};
    header_words[9] = entry.aux_count[15:0];
    header_words[10] = {5'd0, entry.aux_count[26:16]};
    header_words[11] = entry.lost;
    header_words[12] = {4'd0, entry.trace_len};
    header_words[13] = {5'd0, entry.pretrig_len};
    header_words[14] = {14'd0, entry.mult};
    header_words[15] = {14'd0, entry.slot};
    for (int p = 0; p < 3; p++) begin
      header_words[16 + 2*p] = entry.merged[p][15:0];
      header_words[17 + 2*p] = {14'd0, entry.merged[p][17:16]};
    end
    header_words[22] = entry.pps_rejected_count;
    header_words[23] = entry.pps_missing_count;
    header_words[24] = {5'd0, entry.aux_filled};
    header_words[25] = {13'd0, entry.shape};
    checksum = '0;
    for (int i = 0; i < 31; i++)
      checksum = checksum ^ header_words[i];
  end

  // registered in every cycle, since the entry, number and flag hold from the
  // take to the commit, and an enable would load about 300 flops
  always_ff @(posedge clk_sdram)
    for (int i = 0; i < 16; i++)
      header_pairs[i] <= {i == 15 ? checksum : header_words[2*i+1], header_words[2*i]};

  // the header fifo holds its output register from one read to the next, so it
  // serves as the entry from M_TAKE to the commit
  assign entry = header_data;

  // main sequence and ring tables
  always_ff @(posedge clk_sdram)
    if (rst_sdram) begin
      state <= M_IDLE;
      link_reset_flag <= 1'b1;
      entry_flag <= 1'b0;
      owned <= '0;
      written <= '0;
      write_record <= '0;
      filled <= '0;
      protocol_error <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++)
        if (full_seen[s] != full_last[s] && link_run) begin
          if (owned[s])
            protocol_error <= 1'b1;
          owned[s] <= 1'b1;
        end
      if (!link_run) begin
        owned <= '0;
        link_reset_flag <= 1'b1;
      end

      case (state)
        M_IDLE:
          if (link_run && !header_empty)
            state <= M_TAKE;
        M_TAKE: begin
          entry_flag <= link_reset_flag;
          if (link_run)
            link_reset_flag <= 1'b0;
          state <= M_WAIT;
        end
        M_WAIT:
          if (!link_run)
            state <= M_IDLE;
          else if (owned[entry.slot])
            state <= M_COPY;
        M_COPY:
          if (burst == B_DONE)
            state <= M_COMMIT;
        M_COMMIT: begin
          written <= written + 1'b1;
          write_record <= (write_record == 11'(RING - 1)) ? 11'd0 : write_record + 1'b1;
          if (filled != 11'(RING))
            filled <= filled + 1'b1;
          owned[entry.slot] <= 1'b0;
          // also while the link is down, so that clk_sys counts a copy that ended in its reset as written
          free_toggle[entry.slot] <= ~free_toggle[entry.slot];
          state <= M_IDLE;
        end
        default: state <= M_IDLE;
      endcase
    end

  assign header_read = state == M_IDLE && link_run && !header_empty;
  assign copying = state == M_COPY || state == M_COMMIT;

`ifndef SYNTHESIS
  logic staging_collision;

  always_ff @(posedge clk_sdram)
    staging_collision <= staging_write && staging_write_address == stage_read_address;

  always_ff @(posedge clk_sdram)
    if (!rst_sdram)
      assert (!(staging_collision && wr_ready && burst == B_DATA))
        else $error("staging word taken from a read that met a write at its address");
`endif

endmodule
