import "DPI-C" function void rm_reset();
import "DPI-C" function int rm_config(input string name, input longint value);
import "DPI-C" function void rm_apply(input longint cycle);
import "DPI-C" function void rm_set_copy_time(input longint cycles);
import "DPI-C" function void rm_give_releases();
import "DPI-C" function void rm_slot_release(input longint cycle, input int slot);

import "DPI-C" function int rm_calibrate_hg(input int raw, input int ped, input int gain);
import "DPI-C" function int rm_calibrate_lg(input int raw, input int ped, input int gain);
import "DPI-C" function int rm_merge(input int raw_hg, input int raw_lg, input int ped_hg, input int ped_lg,
                                     input int gain_hg, input int gain_lg, input int switch_code);
import "DPI-C" function int rm_calibrate_aux(input int raw, input int ped, input int gain);

import "DPI-C" function void rm_sample(input longint n, input int raw[6], input int dead_mask);
import "DPI-C" function void rm_aux_sample(input longint cycle, input int a0, input int a1, input longint aux_count,
                                           input int aux_dead);
import "DPI-C" function void rm_aux_state(input longint cycle, input int dead);
import "DPI-C" function void rm_aux_reset(input longint cycle);
import "DPI-C" function void rm_aux_lost(input longint cycle, input int pps);
import "DPI-C" function void rm_sys_reset(input longint cycle);
import "DPI-C" function void rm_sys_release(input longint cycle);
import "DPI-C" function void rm_sdram_reset(input longint cycle);
import "DPI-C" function void rm_sdram_release(input longint cycle);
import "DPI-C" function void rm_pps(input longint e);
import "DPI-C" function void rm_aux_pps(input longint j);
import "DPI-C" function void rm_soft_trigger(input longint cycle);
import "DPI-C" function void rm_second_arm(input longint cycle, input longint value);
import "DPI-C" function void rm_clear_counters(input longint cycle);
import "DPI-C" function void rm_flush();

import "DPI-C" function int rm_trigger_count();
import "DPI-C" function int rm_trigger_get(input int i, output longint ref_cycle, output int type_mask,
                                           output int merged_flag, output int slot, output longint event_number);
import "DPI-C" function int rm_trig_out(input longint cycle);
import "DPI-C" function void rm_counters(input longint cycle, output longint accepted, output longint lost,
                                         output longint holdoff);
import "DPI-C" function longint rm_dropped_count(input longint cycle);

import "DPI-C" function void rm_timestamp(input longint cycle, output longint second, output longint count,
                                          output int flags);
import "DPI-C" function void rm_pps_status(input longint cycle, output longint latch, output longint rejected,
                                           output longint missing, output longint reacquired);
import "DPI-C" function int rm_aux_count(input longint j, output longint count, output int locked);
import "DPI-C" function int rm_aux_count_mismatches();

import "DPI-C" function int rm_merged(input longint n, input int pmt);
import "DPI-C" function int rm_aux_calibrated(input longint j, input int channel);
import "DPI-C" function int rm_event_count();
import "DPI-C" function int rm_event_word(input longint k, input int index);
import "DPI-C" function int rm_stream_word(input longint k, input longint written, input int index);
import "DPI-C" function int rm_errors();
import "DPI-C" function string rm_last_error();

import "DPI-C" function int rm_shape_clamp(input int sample, input int baseline);
import "DPI-C" function int rm_shape_decision(input longint sum, input int threshold);
import "DPI-C" function void rm_shape_init(input int filter, input int latency);
import "DPI-C" function int rm_shape_cycle(input int filter, input int reset, input int sample, input int tag,
                                          input int baseline, input int threshold, input int coefficient[28],
                                          input int load, output longint sum, output int decision,
                                          output int decision_tag);
import "DPI-C" function int rm_shape_cycle_bank(input int filter, input int reset, input int sample, input int tag,
                                               input int baseline, input int threshold, input int coefficient[28],
                                               input int coefficient_bank, input int load, output longint sum,
                                               output int decision, output int decision_tag, output int decision_bank);

import "DPI-C" function void rm_shape_trigger_init();
import "DPI-C" function int rm_shape_trigger_cycle(input int reset, input int merged[3], input int sample_tag,
                                                  input int baseline[3], input int threshold[3],
                                                  input int config_update, input int coefficient_valid,
                                                  input int coefficient_entry[3], input int coefficient_last,
                                                  output int load_done, output int shape_hit, output int hit_tag);
import "DPI-C" function int rm_shape_trigger_cycle_bank(input int reset, input int merged[3], input int sample_tag,
                                                       input int baseline[3], input int threshold[3],
                                                       input int config_update, input int coefficient_valid,
                                                       input int coefficient_entry[3], input int coefficient_bank,
                                                       input int coefficient_last, output int load_done,
                                                       output int shape_hit, output int hit_tag, output int hit_bank);
import "DPI-C" function int rm_shape_trigger_sum(input int filter, output longint sum, output int output_valid);

import "DPI-C" function void rm_shape_store_init();
import "DPI-C" function int rm_shape_store_bus_cycle(input int reset, input int access_address, input int access_write,
                                                    input int access_write_address, input int access_write_data,
                                                    input int writer_reset, input int full, input int load_pulse_seen,
                                                    input int ready_sync, output int read_data, output int in_flight,
                                                    output int load_pending, output int ready_seen,
                                                    output int fifo_write, output int fifo_entry[3],
                                                    output int fifo_last);
import "DPI-C" function int rm_shape_store_sys_cycle(input int reset, input int coefficient_valid,
                                                    input int coefficient_entry[3], input int coefficient_last,
                                                    input int load_done, output int coefficients_ready,
                                                    output int load_pulse);
import "DPI-C" function int rm_shape_store_bus_cycle_bank(input int reset, input int access_address,
                                                         input int access_write, input int access_write_address,
                                                         input int access_write_data, input int writer_reset,
                                                         input int full, input int load_pulse_seen, input int ready_sync,
                                                         output int read_data, output int in_flight,
                                                         output int load_pending, output int ready_seen,
                                                         output int fifo_write, output int fifo_entry[3],
                                                         output int fifo_bank, output int fifo_last);
import "DPI-C" function int rm_shape_store_sys_cycle_bank(input int reset, input int coefficient_valid,
                                                         input int coefficient_entry[3], input int coefficient_bank,
                                                         input int coefficient_last, input int load_done,
                                                         output int coefficients_ready, output int load_pulse);

import "DPI-C" function void rm_shape_coefficient(input int filter, input int tap, input int value);
import "DPI-C" function void rm_shape_coefficient_bank(input int bank, input int filter, input int tap, input int value);
import "DPI-C" function void rm_shape_bank_write(input int banks);
import "DPI-C" function void rm_shape_load_word();
import "DPI-C" function void rm_shape_bus_reset();
import "DPI-C" function void rm_shape_banks(output int bank_register, output int load_banks);
import "DPI-C" function void rm_shape_load(input longint cycle);
import "DPI-C" function void rm_shape_count(input longint cycle, output longint count);
import "DPI-C" function int rm_sys_ready(input longint cycle);
