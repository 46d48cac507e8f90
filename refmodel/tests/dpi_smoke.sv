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

    if (failures == 0) $display("dpi smoke passed");
    else $display("dpi smoke failed: %0d", failures);
    $finish;
  end

endmodule
