#ifndef REFMODEL_H
#define REFMODEL_H

#ifdef __cplusplus
extern "C" {
#endif

enum {
  RM_L_CAP = 16,
  RM_L_TRIG = 64,
  RM_L_MERGE = 4,
  RM_TRIG_PULSE = 4,
  RM_TRIG_HOLDOFF = 3,
  RM_SLOTS = 4,
  RM_HEADER_WORDS = 32,
  RM_REQUEST_WINDOW = 1024,
  RM_SHAPE_TAPS = 28,
  RM_SHAPE_FILTERS = 3,
  RM_SHAPE_BANKS = 2
};

/* configuration */
void rm_reset(void);
int rm_config(const char* name, long long value);
void rm_apply(long long cycle);
void rm_set_copy_time(long long cycles);
void rm_give_releases(void);
void rm_slot_release(long long cycle, int slot);

/* arithmetic */
int rm_calibrate_hg(int raw, int ped, int gain);
int rm_calibrate_lg(int raw, int ped, int gain);
int rm_merge(int raw_hg, int raw_lg, int ped_hg, int ped_lg, int gain_hg, int gain_lg, int switch_code);
int rm_calibrate_aux(int raw, int ped, int gain);

/* stream inputs */
void rm_sample(long long n, const int raw[6], int dead_mask);
void rm_aux_sample(long long cycle, int a0, int a1, long long aux_count, int aux_dead);
void rm_aux_state(long long cycle, int dead);
void rm_aux_reset(long long j);
void rm_aux_lost(long long cycle, int pps);
void rm_sys_reset(long long cycle);
void rm_sys_release(long long cycle);
void rm_sdram_reset(long long cycle);
void rm_sdram_release(long long cycle);
void rm_pps(long long e);
void rm_aux_pps(long long j);
void rm_soft_trigger(long long cycle);
void rm_second_arm(long long cycle, long long value);
void rm_clear_counters(long long cycle);
void rm_flush(void);

/* triggers */
int rm_trigger_count(void);
int rm_trigger_get(int i, long long* ref_cycle, int* type_mask, int* merged_flag, int* slot, long long* event);
int rm_trig_out(long long cycle);
void rm_counters(long long cycle, long long* accepted, long long* lost, long long* holdoff);
long long rm_dropped_count(long long cycle);

/* timestamps */
void rm_timestamp(long long cycle, long long* second, long long* count, int* flags);
void rm_pps_status(long long cycle, long long* latch, long long* rejected, long long* missing, long long* reacquired);
int rm_aux_count(long long j, long long* count, int* locked);
int rm_aux_count_mismatches(void);

/* samples and events */
int rm_merged(long long n, int pmt);
int rm_aux_calibrated(long long j, int channel);
int rm_event_count(void);
int rm_event_words(long long k, unsigned short* buf, int max);
int rm_event_word(long long k, int index);
int rm_stream_words(long long k, long long written, unsigned short* buf, int max);
int rm_stream_word(long long k, long long written, int index);
int rm_errors(void);
const char* rm_last_error(void);

/* template filter, one call per clk_sys cycle; the result is output_valid, or -1 before the first reset */
int rm_shape_clamp(int sample, int baseline);
int rm_shape_decision(long long sum, int threshold);
void rm_shape_init(int filter, int latency);
int rm_shape_cycle(int filter, int reset, int sample, int tag, int baseline, int threshold,
                   const int coefficient[RM_SHAPE_TAPS], int load, long long* sum, int* decision, int* decision_tag);
int rm_shape_cycle_bank(int filter, int reset, int sample, int tag, int baseline, int threshold,
                        const int coefficient[RM_SHAPE_TAPS], int coefficient_bank, int load, long long* sum,
                        int* decision, int* decision_tag, int* decision_bank);

/* shape trigger unit (release 2), one call per clk_sys cycle; the result is 0, or -1 on a protocol error */
void rm_shape_trigger_init(void);
int rm_shape_trigger_cycle(int reset, const int merged[RM_SHAPE_FILTERS], int sample_tag,
                           const int baseline[RM_SHAPE_FILTERS], const int threshold[RM_SHAPE_FILTERS],
                           int config_update, int coefficient_valid, const int coefficient_entry[RM_SHAPE_FILTERS],
                           int coefficient_last, int* load_done, int* shape_hit, int* hit_tag);
int rm_shape_trigger_cycle_bank(int reset, const int merged[RM_SHAPE_FILTERS], int sample_tag,
                                const int baseline[RM_SHAPE_FILTERS], const int threshold[RM_SHAPE_FILTERS],
                                int config_update, int coefficient_valid, const int coefficient_entry[RM_SHAPE_FILTERS],
                                int coefficient_bank, int coefficient_last, int* load_done, int* shape_hit, int* hit_tag,
                                int* hit_bank);
int rm_shape_trigger_sum(int filter, long long* sum, int* output_valid);

/* shape store, one call per clk_bus cycle for its bus end and one per clk_sys cycle for its clk_sys end;
   the values that cross between them come from the caller, because their cycles depend on the synchronizers */
void rm_shape_store_init(void);
int rm_shape_store_bus_cycle(int reset, int access_address, int access_write, int access_write_address,
                             int access_write_data, int writer_reset, int full, int load_pulse_seen, int ready_sync,
                             int* read_data, int* in_flight, int* load_pending, int* ready_seen, int* fifo_write,
                             int fifo_entry[RM_SHAPE_FILTERS], int* fifo_last);
int rm_shape_store_sys_cycle(int reset, int coefficient_valid, const int coefficient_entry[RM_SHAPE_FILTERS],
                             int coefficient_last, int load_done, int* coefficients_ready, int* load_pulse);
int rm_shape_store_bus_cycle_bank(int reset, int access_address, int access_write, int access_write_address,
                                  int access_write_data, int writer_reset, int full, int load_pulse_seen, int ready_sync,
                                  int* read_data, int* in_flight, int* load_pending, int* ready_seen, int* fifo_write,
                                  int fifo_entry[RM_SHAPE_FILTERS], int* fifo_bank, int* fifo_last);
int rm_shape_store_sys_cycle_bank(int reset, int coefficient_valid, const int coefficient_entry[RM_SHAPE_FILTERS],
                                  int coefficient_bank, int coefficient_last, int load_done, int* coefficients_ready,
                                  int* load_pulse);

/* shape trigger at the trigger merge (release 2 or 3, chosen with rm_config("RELEASE", n));
   coefficients, SHAPE_BANK, SHAPE_LOAD words and clk_bus resets are staged in call order between loads */
void rm_shape_coefficient(int filter, int tap, int value);
void rm_shape_coefficient_bank(int bank, int filter, int tap, int value);
void rm_shape_bank_write(int banks);
void rm_shape_load_word(void);
void rm_shape_bus_reset(void);
void rm_shape_banks(int* bank_register, int* load_banks);
void rm_shape_load(long long cycle);
void rm_shape_count(long long cycle, long long* count);
int rm_sys_ready(long long cycle);

#ifdef __cplusplus
}
#endif

#endif
