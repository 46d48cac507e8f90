module dpi_smoke;

`include "refmodel_dpi.svh"

  initial begin
    int raw[6];
    int failures;
    longint ref_cycle, event_number, second, count;
    int type_mask, merged_flag, slot, flags;

    failures = 0;
    rm_reset();
    void'(rm_config("TRACE_LEN", 16));
    void'(rm_config("PRETRIG_LEN", 4));
    void'(rm_config("T1_THRESHOLD", 100));
    void'(rm_config("T1_COINC", 1));
    void'(rm_config("TRIG_MASK", 1));
    void'(rm_config("RUN", 1));
    rm_set_copy_time(20);
    rm_apply(0);

    for (longint n = -16; n < 400; n++) begin
      foreach (raw[i]) raw[i] = (i % 2 == 1) ? 10 : 50;
      if (n == 200) raw[0] = 150;
      rm_sample(n, raw, 0);
    end
    rm_flush();

    if (rm_trigger_count() != 1) failures++;
    void'(rm_trigger_get(0, ref_cycle, type_mask, merged_flag, slot, event_number));
    if (ref_cycle != 216 || type_mask != 1 || slot != 0 || event_number != 0) failures++;
    if (rm_event_word(0, 0) != 'hEB01) failures++;
    if (rm_event_word(0, 32 + 4) != 'h2096) failures++;
    if (rm_merged(200, 0) != 150) failures++;
    if (rm_merge(3901, 61, 0, 0, 32768, 32768, 3900) != 3904) failures++;
    if (rm_trig_out(280) != 1 || rm_trig_out(284) != 0) failures++;
    rm_timestamp(300, second, count, flags);
    if (count != 300 || flags != 0) failures++;
    if (rm_shape_clamp(0, 262143) != -131072 || rm_shape_clamp(262143, 0) != 131071) failures++;
    if (rm_shape_decision(2560, 10) != 0 || rm_shape_decision(2561, 10) != 1) failures++;
    if (rm_errors() != 0) failures++;

    // shape store and unit, arrays both ways
    rm_shape_store_init();
    rm_shape_trigger_init();
    for (int c = 0; c < 8; c++) begin
      int data, flight, pending, seen, fifo_write, fifo_last;
      int fifo_entry[3];
      void'(rm_shape_store_bus_cycle(int'(c == 0), 'h2000, int'(c == 2 || c == 3), c == 2 ? 'h2000 : 'h20C1, 7, 0, 0, 0, 1,
                                     data, flight, pending, seen, fifo_write, fifo_entry, fifo_last));
      if (c == 3 && (data != 7 || flight != 0)) failures++;
      if (c == 4 && flight != 1) failures++;
      if (c == 5 && (fifo_write != 1 || fifo_entry[0] != 7 || fifo_entry[1] != 0 || fifo_last != 0)) failures++;
    end
    for (int t = 0; t < 16; t++) begin
      int merged[3], baseline[3], threshold[3], entry[3];
      int load_done, hit, tag, ready, pulse;
      foreach (merged[i]) begin
        merged[i] = 50;
        baseline[i] = 50;
        threshold[i] = 0;
        entry[i] = i == 0 ? 7 : 0;
      end
      void'(rm_shape_trigger_cycle(int'(t == 0), merged, t, baseline, threshold, int'(t == 2), int'(t == 10), entry,
                                   int'(t == 10), load_done,
                                   hit, tag));
      if (load_done != (t == 14 ? 1 : 0)) failures++;
      if (rm_shape_store_sys_cycle(0, int'(t == 10), entry, 0, load_done, ready, pulse) != 0) failures++;
      if (ready != (t == 15 ? 1 : 0)) failures++;
    end
    rm_reset();
    if (rm_config("RELEASE", 2) != 0) failures++;
    rm_shape_count(0, count);
    if (count != 0 || rm_sys_ready(0) != 0) failures++;

    // release 3: SHAPE_BANK through the store and the banks on the stream
    rm_reset();
    if (rm_config("RELEASE", 3) != 0) failures++;
    rm_shape_store_init();
    for (int c = 0; c < 8; c++) begin
      int data, flight, pending, seen, fifo_write, fifo_bank, fifo_last;
      int fifo_entry[3];
      void'(rm_shape_store_bus_cycle_bank(int'(c == 0), 'h20C3, int'(c == 1 || c == 2), c == 1 ? 'h20C4 : 'h20C1, 5, 0,
                                          0, 0, 1, data, flight, pending, seen, fifo_write, fifo_entry, fifo_bank,
                                          fifo_last));
      if (c == 3 && data != 'h51) failures++;
      if (c == 4 && (fifo_write != 1 || fifo_bank != 5)) failures++;
    end
    begin
      int bank_register, load_banks;
      rm_shape_bank_write(6);
      rm_shape_load_word();
      rm_shape_bank_write(1);
      rm_shape_banks(bank_register, load_banks);
      if (bank_register != 1 || load_banks != 6) failures++;
    end

    if (failures == 0) $display("dpi smoke passed");
    else $display("dpi smoke failed: %0d", failures);
    $finish;
  end

endmodule
