#include "refmodel.h"

#include <algorithm>
#include <climits>
#include <cstdint>
#include <cstdlib>
#include <cstring>
#include <iterator>
#include <map>
#include <set>
#include <string>
#include <vector>

namespace {

constexpr long long never = 1LL << 62;
constexpr long long count_max = (1LL << 27) - 1;
constexpr long long history = 1 << 16;
constexpr long long event_keep = 4096;
constexpr int merged_max = 262143;

long long floor_shift(long long x, int shift)
{
  if (x >= 0)
    return x >> shift;
  return -((-x + (1LL << shift) - 1) >> shift);
}

long long clamp(long long value, long long low, long long high)
{
  return std::min(std::max(value, low), high);
}

// register table

enum Kind { range, mask };

struct Register {
  std::string name;
  int bus_bits;
  Kind kind;
  long long low;
  long long high;
  long long reset;
};

std::vector<Register> make_registers()
{
  std::vector<Register> table;
  for (int i = 0; i < 8; ++i)
    table.push_back({"PEDESTAL" + std::to_string(i), 16, range, 0, 16383, 0});
  for (int i = 0; i < 8; ++i)
    table.push_back({"GAIN" + std::to_string(i), 16, range, 0, 65535, 0x8000});
  for (int i = 0; i < 3; ++i)
    table.push_back({"SWITCH" + std::to_string(i), 16, range, 0, 4095, 3900});
  table.push_back({"T1_THRESHOLD", 32, range, 0, merged_max, 1000});
  table.push_back({"T1_STRETCH", 16, range, 1, 64, 4});
  table.push_back({"T1_COINC", 16, range, 1, 3, 3});
  table.push_back({"TOT_THRESHOLD", 32, range, 0, merged_max, 200});
  table.push_back({"TOT_WINDOW", 16, range, 1, 512, 120});
  table.push_back({"TOT_OCCUPANCY", 16, range, 1, 512, 13});
  table.push_back({"TOT_COINC", 16, range, 1, 3, 2});
  table.push_back({"MULT_THRESHOLD", 32, range, 0, merged_max, 1000});
  table.push_back({"MULT_COINC", 16, range, 1, 3, 2});
  table.push_back({"AUX_THRESHOLD", 16, range, 0, 4095, 4095});
  table.push_back({"AUX_ENABLE", 16, mask, 0, 0x3, 0});
  table.push_back({"TRIG_MASK", 16, mask, 0, 0x3f, 0});
  table.push_back({"CONTROL", 16, mask, 0, 0x7, 0x6});
  table.push_back({"TRACE_LEN", 16, range, 16, 2048, 2048});
  table.push_back({"PRETRIG_LEN", 16, range, 0, 2047, 640});
  table.push_back({"PPS_PERIOD", 32, range, 1, count_max, 120000000});
  table.push_back({"PPS_WINDOW", 16, range, 0, 65535, 12000});
  table.push_back({"AUX_PPS_PERIOD", 32, range, 1, count_max, 100000000});
  table.push_back({"AUX_PPS_WINDOW", 16, range, 0, 65535, 10000});
  table.push_back({"ROUND_TRIP", 16, range, 0, 255, 76});
  table.push_back({"STABLE_TIME", 32, range, 0, (1 << 24) - 1, 0x100000});
  for (int i = 0; i < 3; ++i)
    table.push_back({"SHAPE_THRESHOLD" + std::to_string(i), 32, mask, 0, 0xffffffffLL, 0x7fffffff});
  for (int i = 0; i < 3; ++i)
    table.push_back({"SHAPE_BASELINE" + std::to_string(i), 32, mask, 0, merged_max, 0});
  table.push_back({"SHAPE_COINC", 16, range, 1, 3, 2});
  table.push_back({"SHAPE_STRETCH", 16, range, 1, 64, 4});
  return table;
}

const std::vector<Register> registers = make_registers();

int register_index(const std::string& name)
{
  for (size_t i = 0; i < registers.size(); ++i)
    if (registers[i].name == name)
      return int(i);
  return -1;
}

struct Config {
  int pedestal[8];
  int gain[8];
  int switch_code[3];
  int t1_threshold, t1_stretch, t1_coinc;
  int tot_threshold, tot_window, tot_occupancy, tot_coinc;
  int mult_threshold, mult_coinc;
  int aux_threshold, aux_enable, trig_mask, run;
  int trace_len, pretrig_len;
  long long pps_period, pps_window, aux_pps_period, aux_pps_window;
  int shape_threshold[3], shape_baseline[3], shape_coinc, shape_stretch;
  bool valid;
};

long long held(const std::vector<long long>& staged, const char* name)
{
  int i = register_index(name);
  const Register& reg = registers[i];
  long long value = staged[i];
  if (reg.kind == mask)
    return value & reg.high;
  if (reg.name == "TRACE_LEN")
    value &= ~0xFLL;
  if (reg.name == "SHAPE_COINC")
    value &= 0x3;
  if (reg.name == "SHAPE_STRETCH")
    value &= 0x7f;
  return clamp(value, reg.low, reg.high);
}

Config make_config(const std::vector<long long>& staged, bool valid)
{
  Config config;
  for (int i = 0; i < 8; ++i) {
    config.pedestal[i] = int(held(staged, ("PEDESTAL" + std::to_string(i)).c_str()));
    config.gain[i] = int(held(staged, ("GAIN" + std::to_string(i)).c_str()));
  }
  for (int i = 0; i < 3; ++i)
    config.switch_code[i] = int(held(staged, ("SWITCH" + std::to_string(i)).c_str()));
  config.t1_threshold = int(held(staged, "T1_THRESHOLD"));
  config.t1_stretch = int(held(staged, "T1_STRETCH"));
  config.t1_coinc = int(held(staged, "T1_COINC"));
  config.tot_threshold = int(held(staged, "TOT_THRESHOLD"));
  config.tot_window = int(held(staged, "TOT_WINDOW"));
  config.tot_occupancy = int(held(staged, "TOT_OCCUPANCY"));
  config.tot_coinc = int(held(staged, "TOT_COINC"));
  config.mult_threshold = int(held(staged, "MULT_THRESHOLD"));
  config.mult_coinc = int(held(staged, "MULT_COINC"));
  config.aux_threshold = int(held(staged, "AUX_THRESHOLD"));
  config.aux_enable = int(held(staged, "AUX_ENABLE"));
  config.trig_mask = int(held(staged, "TRIG_MASK"));
  config.run = int(held(staged, "CONTROL") & 1);
  config.trace_len = int(held(staged, "TRACE_LEN"));
  config.pretrig_len = int(std::min<long long>(held(staged, "PRETRIG_LEN"), config.trace_len - 1));
  config.pps_period = held(staged, "PPS_PERIOD");
  config.pps_window = held(staged, "PPS_WINDOW");
  config.aux_pps_period = held(staged, "AUX_PPS_PERIOD");
  config.aux_pps_window = held(staged, "AUX_PPS_WINDOW");
  for (int i = 0; i < 3; ++i) {
    config.shape_threshold[i] = int(uint32_t(held(staged, ("SHAPE_THRESHOLD" + std::to_string(i)).c_str())));
    config.shape_baseline[i] = int(held(staged, ("SHAPE_BASELINE" + std::to_string(i)).c_str()));
  }
  config.shape_coinc = int(held(staged, "SHAPE_COINC"));
  config.shape_stretch = int(held(staged, "SHAPE_STRETCH"));
  config.valid = valid;
  return config;
}

// calibration and merge

int calibrate_hg(int raw, int ped, int gain)
{
  long long d = 4LL * (raw & 0xfff) - (ped & 0x3fff);
  return int(floor_shift(d * (gain & 0xffff) + (1LL << 16), 17));
}

int calibrate_lg(int raw, int ped, int gain)
{
  long long d = 4LL * (raw & 0xfff) - (ped & 0x3fff);
  return int(floor_shift(d * (gain & 0xffff) + (1LL << 10), 11));
}

int merge(int raw_hg, int raw_lg, int ped_hg, int ped_lg, int gain_hg, int gain_lg, int switch_code)
{
  int value;
  if ((raw_hg & 0xfff) <= (switch_code & 0xfff))
    value = calibrate_hg(raw_hg, ped_hg, gain_hg);
  else
    value = calibrate_lg(raw_lg, ped_lg, gain_lg);
  return int(clamp(value, 0, merged_max));
}

int calibrate_aux(int raw, int ped, int gain)
{
  return int(clamp(calibrate_hg(raw, ped, gain), 0, 4095));
}

// template filter arithmetic

int signed18(int value)
{
  value &= 0x3ffff;
  return value >= 0x20000 ? value - 0x40000 : value;
}

int shape_clamp(int sample, int baseline)
{
  return int(clamp((long long)(sample & 0x3ffff) - (baseline & 0x3ffff), -131072, 131071));
}

int shape_decision(long long sum, int threshold)
{
  return sum > 256LL * threshold;
}

// pps window

struct PpsState {
  long long k = 0;
  long long count = 0;
  long long second = 0;
  bool locked = false;
  long long latch = 0;
  long long rejected = 0, missing = 0, reacquired = 0;
  long long rejected_reg = 0, missing_reg = 0, reacquired_reg = 0;
  bool armed = false;
  long long arm_value = 0;
  int chain = 0;
  long long last_rejected = 0;
  long long period = 0, window = 0;
  size_t rise_i = 0, param_i = 0, arm_i = 0, clear_i = 0;
};

struct Param {
  long long k, period, window;
};

struct Arm {
  long long k, value;
};

class PpsTimeline {
public:
  void reset(long long origin, long long period, long long window)
  {
    start = PpsState();
    start.k = origin;
    start.period = period;
    start.window = window;
    rises.clear();
    params.clear();
    arms.clear();
    clears.clear();
    checkpoint = start;
  }

  void add_rise(long long k)
  {
    insert_sorted(rises, k);
    touch(k);
  }

  void add_param(long long k, long long period, long long window)
  {
    Param param{k, period, window};
    auto at = std::upper_bound(params.begin(), params.end(), k, [](long long v, const Param& p) { return v < p.k; });
    params.insert(at, param);
    touch(k);
  }

  void add_arm(long long k, long long value)
  {
    Arm arm{k, value};
    auto at = std::upper_bound(arms.begin(), arms.end(), k, [](long long v, const Arm& a) { return v < a.k; });
    arms.insert(at, arm);
    touch(k);
  }

  void add_clear(long long k)
  {
    insert_sorted(clears, k);
    touch(k);
  }

  PpsState at(long long k)
  {
    PpsState state = checkpoint.k <= k ? checkpoint : start;
    advance(state, k);
    if (state.k >= checkpoint.k)
      checkpoint = state;
    return state;
  }

  long long origin() const { return start.k; }

private:
  PpsState start, checkpoint;
  std::vector<long long> rises, clears;
  std::vector<Param> params;
  std::vector<Arm> arms;

  static void insert_sorted(std::vector<long long>& list, long long k)
  {
    list.insert(std::upper_bound(list.begin(), list.end(), k), k);
  }

  // an input at or after the checkpoint cycle leaves its list indices valid
  void touch(long long k)
  {
    if (k < checkpoint.k)
      checkpoint = start;
  }

  void advance(PpsState& s, long long target)
  {
    while (s.k < target) {
      while (s.param_i < params.size() && params[s.param_i].k <= s.k) {
        s.period = params[s.param_i].period;
        s.window = params[s.param_i].window;
        ++s.param_i;
      }
      while (s.arm_i < arms.size() && arms[s.arm_i].k <= s.k) {
        s.armed = true;
        s.arm_value = arms[s.arm_i].value;
        ++s.arm_i;
      }
      bool clear_now = false;
      while (s.clear_i < clears.size() && clears[s.clear_i] <= s.k) {
        clear_now = clears[s.clear_i] == s.k;
        ++s.clear_i;
      }
      while (s.rise_i < rises.size() && rises[s.rise_i] < s.k)
        ++s.rise_i;
      bool rise = s.rise_i < rises.size() && rises[s.rise_i] == s.k;
      if (rise)
        ++s.rise_i;
      long long limit = s.period + s.window;
      bool missing_now = s.locked && s.count == limit;

      // jump to the next cycle where something happens
      if (!rise && !missing_now && !clear_now) {
        long long next = target;
        if (s.rise_i < rises.size())
          next = std::min(next, rises[s.rise_i]);
        if (s.param_i < params.size())
          next = std::min(next, params[s.param_i].k);
        if (s.arm_i < arms.size())
          next = std::min(next, arms[s.arm_i].k);
        if (s.clear_i < clears.size())
          next = std::min(next, clears[s.clear_i]);
        if (s.locked && s.count < limit && limit <= count_max)
          next = std::min(next, s.k + (limit - s.count));
        if (next > s.k) {
          s.count = std::min(s.count + (next - s.k), count_max);
          s.k = next;
          continue;
        }
      }

      if (clear_now) {
        s.rejected_reg = 0;
        s.missing_reg = 0;
        s.reacquired_reg = 0;
      }
      if (rise) {
        bool inside = std::llabs(s.count - s.period) <= s.window;
        bool spaced = s.chain >= 1 && std::llabs(s.k - s.last_rejected - s.period) <= s.window;
        if (!s.locked || inside || (s.chain == 2 && spaced)) {
          if (s.locked && !inside) {
            ++s.reacquired;
            s.reacquired_reg = std::min(s.reacquired_reg + 1, 65535LL);
          }
          s.latch = s.count;
          s.count = 0;
          s.locked = true;
          s.second = s.armed ? s.arm_value : ((s.second + 1) & 0xffffffffLL);
          s.armed = false;
          s.chain = 0;
        } else {
          ++s.rejected;
          s.rejected_reg = std::min(s.rejected_reg + 1, 65535LL);
          s.chain = spaced ? s.chain + 1 : 1;
          s.last_rejected = s.k;
          s.count = std::min(s.count + 1, count_max);
        }
      } else if (missing_now) {
        s.count = s.count + 1 - s.period;
        s.second = (s.second + 1) & 0xffffffffLL;
        ++s.missing;
        s.missing_reg = std::min(s.missing_reg + 1, 65535LL);
      } else {
        s.count = std::min(s.count + 1, count_max);
      }
      ++s.k;
    }
  }
};

// stream records

struct PmtSample {
  long long n = LLONG_MIN;
  int raw[6] = {0, 0, 0, 0, 0, 0};
  int dead = 7;
  int merged[3] = {0, 0, 0};
  int mult = 0;
};

struct AuxSample {
  long long j = -1;
  long long cycle = 0;
  int raw[2] = {0, 0};
  int dead = 1;
  int calibrated[2] = {0, 0};
  long long count = 0;
  int locked = 0;
  long long position = -1;
};

struct Trigger {
  long long ref;
  int mask;
  int merged = 0;
  long long accept;
  int slot = -1;
  long long event = -1;
  long long n_ref;
  long long j_ref;
  long long aux_first;
  int mult;
  int merged_value[3];
  int dead;
  int trace_len;
  int pretrig;
  int shape_bits = 0;
  int shape_banks = 0;
};

struct Event {
  long long number;
  long long ring_epoch;
  int trigger;
  int slot;
  long long lost;
  bool link_flag;
  long long release;
  int aux_filled;
  long long previous_ref;
  bool has_previous;
  long long pmt_done;
  long long aux_done = -1;
  long long full = -1;
  long long copy_start = -1;
  long long dma_done = -1;
  bool pmt_built = false;
  bool aux_built = false;
  bool complete = false;
  bool dropped = false;
  std::vector<uint16_t> words;
};

struct Slot {
  long long release = 0;
  long long event = -1;
};

struct Model {
  std::vector<long long> staged;
  std::vector<std::pair<long long, Config>> epochs;
  long long copy_time = -1;

  // slot releases given by the caller in place of the copy time
  bool releases_given = false;
  std::vector<std::pair<long long, int>> releases;
  size_t release_i = 0;

  long long watermark = 0;
  int errors = 0;
  std::string last_error;

  // pmt stream
  std::vector<PmtSample> pmt = std::vector<PmtSample>(history);
  long long last_n = LLONG_MIN;
  size_t pmt_epoch = 0;
  long long last_hit[3];
  unsigned char over_history[3][512];
  int over_count[3];
  long long epoch_start_n = 0;
  bool t1_previous = false, tot_previous = false, mult_previous = false;

  // aux stream
  std::vector<AuxSample> aux = std::vector<AuxSample>(history);
  long long aux_received = 0;
  long long aux_position = 0;
  long long last_aux_cycle = LLONG_MIN;
  size_t aux_epoch = 0;
  bool aux_previous = false;
  int mismatches = 0;
  std::vector<std::pair<long long, int>> aux_dead_changes;
  // aux samples from before the last clk_sys reset belong to no later event
  long long aux_floor = 0;

  PpsTimeline sys_pps, aux_pps;

  // triggers and events
  std::map<long long, int> candidates;
  std::vector<Trigger> triggers;
  std::vector<long long> accepted_visible, lost_visible, holdoff_visible, clears;
  size_t claim_i = 0;
  long long lost_pending = 0;
  bool has_claimed = false;
  long long last_claimed_ref = 0;
  Slot slots[RM_SLOTS];
  std::vector<Event> events;
  size_t dma_i = 0;
  long long dma_free = 0;
  std::vector<size_t> building;

  // write DMA numbering and the slot link
  long long next_number = 0;
  long long ring_epoch = 0;
  bool link_flag = true;
  bool sys_down = false;
  bool sdram_down = false;
  long long drops_pending = 0;
  std::vector<long long> dropped_visible, sys_resets;

  // shape trigger
  int release = 1;
  struct Load {
    long long cycle;
    int banks;
    int set[3][RM_SHAPE_TAPS];
  };
  struct ResetSpan {
    long long from, to;
  };
  struct Correlation {
    long long n = LLONG_MIN;
    long long y[3] = {0, 0, 0};
    int tag[3] = {0, 0, 0};
  };
  int staged_set[RM_SHAPE_BANKS][3][RM_SHAPE_TAPS];
  int bank_register = 0;
  int load_banks = 0;
  std::vector<Load> loads;
  std::vector<ResetSpan> shape_resets;
  std::vector<Correlation> correlations = std::vector<Correlation>(64);
  std::map<long long, int> shape_candidate_bits, shape_candidate_banks;
  std::vector<long long> shape_visible;
  long long next_shape_n = LLONG_MIN;
  size_t shape_epoch = 0;
  long long last_shape_hit[3];
  int last_shape_bank[3];
  bool shape_previous = false;
  bool flushing = false;

  void reset()
  {
    staged.clear();
    for (const Register& reg : registers)
      staged.push_back(reg.reset);
    epochs.clear();
    epochs.push_back({0, make_config(staged, false)});
    copy_time = -1;
    releases_given = false;
    releases.clear();
    release_i = 0;
    watermark = 0;
    errors = 0;
    last_error.clear();
    for (PmtSample& s : pmt)
      s = PmtSample();
    last_n = LLONG_MIN;
    pmt_epoch = 0;
    restart_pmt(LLONG_MIN);
    for (AuxSample& s : aux)
      s = AuxSample();
    aux_received = 0;
    aux_position = 0;
    last_aux_cycle = LLONG_MIN;
    aux_epoch = 0;
    aux_previous = false;
    aux_floor = 0;
    mismatches = 0;
    aux_dead_changes.clear();
    aux_dead_changes.push_back({LLONG_MIN, 1});
    const Config& config = epochs[0].second;
    sys_pps.reset(0, config.pps_period, config.pps_window);
    aux_pps.reset(0, config.aux_pps_period, config.aux_pps_window);
    candidates.clear();
    triggers.clear();
    accepted_visible.clear();
    lost_visible.clear();
    holdoff_visible.clear();
    clears.clear();
    claim_i = 0;
    lost_pending = 0;
    has_claimed = false;
    last_claimed_ref = 0;
    for (Slot& slot : slots)
      slot = Slot();
    events.clear();
    dma_i = 0;
    dma_free = 0;
    building.clear();
    next_number = 0;
    ring_epoch = 0;
    link_flag = true;
    sys_down = false;
    sdram_down = false;
    drops_pending = 0;
    dropped_visible.clear();
    sys_resets.clear();
    release = 1;
    std::memset(staged_set, 0, sizeof staged_set);
    bank_register = 0;
    load_banks = 0;
    loads.clear();
    shape_resets.clear();
    for (Correlation& c : correlations)
      c = Correlation();
    shape_candidate_bits.clear();
    shape_candidate_banks.clear();
    shape_visible.clear();
    next_shape_n = LLONG_MIN;
    shape_epoch = 0;
    restart_shape();
    flushing = false;
  }

  void error(const std::string& text)
  {
    ++errors;
    last_error = text;
  }

  bool late(long long cycle, const char* what)
  {
    if (cycle >= watermark)
      return false;
    error(std::string(what) + " at cycle " + std::to_string(cycle) + " is behind cycle " + std::to_string(watermark));
    return true;
  }

  void advance(long long cycle)
  {
    watermark = std::max(watermark, cycle);
  }

  const Config& config_at(long long cycle) const
  {
    auto at = std::upper_bound(epochs.begin(), epochs.end(), cycle,
                               [](long long v, const std::pair<long long, Config>& e) { return v < e.first; });
    return std::prev(at)->second;
  }

  size_t epoch_index(long long cycle) const
  {
    auto at = std::upper_bound(epochs.begin(), epochs.end(), cycle,
                               [](long long v, const std::pair<long long, Config>& e) { return v < e.first; });
    return size_t(at - epochs.begin()) - 1;
  }

  long long length_of_copy(const Trigger& trigger) const
  {
    return copy_time >= 0 ? copy_time : 5LL * trigger.trace_len + 64;
  }

  // Refill rule. With releases given it follows the store to the cycle, because the
  // slot manager sees the accept one stage late, the samples 3 cycles late and
  // frees a slot on the counts of two cycles before. A claim in accept cycle a then
  // needs a >= release + PRETRIG_LEN + 67 and PRETRIG_LEN aux samples through
  // a - 5, and aux_dead in any cycle from release + PRETRIG_LEN + 63 to a - 4
  // waives the aux part, since a FREE slot stays free. Without releases the
  // release is an estimate, and the simpler rule of the verification manual stays.
  long long refill_lead() const
  {
    return releases_given ? RM_L_TRIG + 3 : RM_L_TRIG;
  }

  long long aux_lag() const
  {
    return releases_given ? 4 : 0;
  }

  bool aux_waived(long long filled, long long a) const
  {
    if (!releases_given)
      return aux_dead_at(a);
    return first_dead_in(filled + RM_L_TRIG - 1, a - 3) >= 0;
  }

  // configuration

  void apply(long long cycle)
  {
    if (late(cycle, "apply"))
      return;
    advance(cycle);
    Config config = make_config(staged, true);
    if (epochs.back().first == cycle)
      epochs.back().second = config;
    else
      epochs.push_back({cycle, config});
    sys_pps.add_param(cycle, config.pps_period, config.pps_window);
    aux_pps.add_param(aux_position, config.aux_pps_period, config.aux_pps_window);
    pump();
  }

  // pmt path

  void restart_pmt(long long n)
  {
    for (int p = 0; p < 3; ++p) {
      last_hit[p] = LLONG_MIN / 2;
      over_count[p] = 0;
      std::memset(over_history[p], 0, sizeof over_history[p]);
    }
    epoch_start_n = n;
    t1_previous = tot_previous = mult_previous = false;
  }

  // shape trigger of releases 2 and 3

  void restart_shape()
  {
    for (long long& hit : last_shape_hit)
      hit = LLONG_MIN / 2;
    for (int& bank : last_shape_bank)
      bank = 0;
    shape_previous = false;
  }

  bool in_reset(long long low, long long high) const
  {
    for (const ResetSpan& span : shape_resets)
      if (span.from <= high && span.to - 1 >= low)
        return true;
    return false;
  }

  bool load_taken(const Load& load) const
  {
    return !in_reset(load.cycle, load.cycle);
  }

  // a load after the last clk_sys reset ended, counted from the cycle after it
  bool loaded(long long cycle) const
  {
    long long from = LLONG_MIN;
    for (const ResetSpan& span : shape_resets)
      if (span.from <= cycle)
        from = span.to;
    for (const Load& load : loads)
      if (load.cycle >= from && load.cycle + 1 <= cycle && load_taken(load))
        return true;
    return false;
  }

  // The working set of an output whose last tap reaches the filter in cycle F is the set of
  // the last load l with l + 1 <= F, unless a reset cycle r with l <= r and r + 1 <= F cleared it.
  // The load count bit toggles with every load taken since that reset.
  const Load* working_set(long long last_tap, int& count) const
  {
    long long cleared = LLONG_MIN;
    for (const ResetSpan& span : shape_resets) {
      long long last = std::min(span.to - 1, last_tap - 1);
      if (span.from <= last)
        cleared = std::max(cleared, last + 1);
    }
    const Load* chosen = nullptr;
    count = 0;
    for (const Load& load : loads)
      if (load.cycle + 1 <= last_tap && load.cycle + 1 > cleared && load_taken(load)) {
        chosen = &load;
        count ^= 1;
      }
    return chosen;
  }

  // the banks of y(n), bit p for PMT p + 1
  int banks_at(long long n) const
  {
    int count = 0;
    const Load* load = working_set(n + RM_L_CAP + 34, count);
    return load ? load->banks : 0;
  }

  // y(n), with sample n + 27 on the filter's sample input in c_ref + 34 and y(n) on sum in c_ref + 40,
  // and its tag, the bank in bit 1 and the load count in bit 0. A missing sample counts as dead.
  const Correlation& correlation(long long n)
  {
    Correlation& c = correlations[size_t(((n % 64) + 64) % 64)];
    if (c.n == n)
      return c;
    c = Correlation();
    c.n = n;
    long long c_ref = n + RM_L_CAP;
    int count = 0;
    const Load* load = working_set(c_ref + 34, count);
    for (int p = 0; p < 3; ++p) {
      c.tag[p] = (load ? ((load->banks >> p) & 1) << 1 : 0) | count;
      long long y = 0;
      for (int k = 0; k < RM_SHAPE_TAPS && load; ++k) {
        PmtSample* sample = pmt_at(n + k);
        int merged = sample ? sample->merged[p] : 0;
        int x = shape_clamp(merged, config_at(n + k + RM_L_CAP).shape_baseline[p]);
        y += (long long)load->set[p][k] * x;
      }
      c.y[p] = y;
    }
    return c;
  }

  void shape_advance()
  {
    if (next_shape_n == LLONG_MIN)
      return;
    // reference n waits until every load and reset up to n + 50, the last cycle that can change
    // the working set of y(n + 1), has been given
    while ((flushing || next_shape_n + 51 <= watermark) && next_shape_n + RM_SHAPE_TAPS <= last_n) {
      long long n = next_shape_n++;
      long long c_ref = n + RM_L_CAP;
      size_t index = epoch_index(c_ref);
      const Config& config = epochs[index].second;
      if (index != shape_epoch) {
        shape_epoch = index;
        restart_shape();
      }
      const Correlation before = correlation(n - 1);
      const Correlation peak = correlation(n);
      const Correlation after = correlation(n + 1);
      // Rule 3 with output_valid needs no reset from the first tap of y(n - 1) in n + 22
      // until y(n + 1) is on sum in n + 57, and the output stages after it lose the hit
      // in a reset up to c_ref + 47. Before the first clk_sys reset the filters count as started.
      bool started = !in_reset(n + 22, c_ref + 47);

      int live = 0, on = 0, bits = 0;
      for (int p = 0; p < 3; ++p) {
        bool shape_live = true;
        for (long long s = n; s < n + RM_SHAPE_TAPS && shape_live; ++s) {
          PmtSample* sample = pmt_at(s);
          shape_live = sample && !((sample->dead >> p) & 1);
        }
        if (!shape_live)
          continue;
        ++live;
        long long y = peak.y[p];
        bool formed = started && before.tag[p] == peak.tag[p] && peak.tag[p] == after.tag[p];
        if (formed && y > 256LL * config.shape_threshold[p] && y > before.y[p] && y >= after.y[p]) {
          last_shape_hit[p] = n;
          last_shape_bank[p] = peak.tag[p] >> 1;
        }
        if (last_shape_hit[p] >= n - config.shape_stretch + 1) {
          ++on;
          bits |= 1 << p;
        }
      }
      bool condition = live >= 1 && on >= required(config.shape_coinc, live);

      // a photomultiplier that is on gives the bank of its hit, any other the bank of y(n)
      int banks = 0;
      for (int p = 0; p < 3; ++p)
        banks |= ((bits >> p) & 1 ? last_shape_bank[p] : peak.tag[p] >> 1) << p;

      // a candidate whose trig_accept falls behind a clk_sys reset is lost in the pipeline
      if (condition && !shape_previous && !in_reset(c_ref + 1, c_ref + RM_L_TRIG - 1) &&
          candidate(c_ref, 5, config)) {
        shape_candidate_bits[c_ref] |= bits;
        shape_candidate_banks[c_ref] = banks;
      }
      shape_previous = condition;
    }
  }

  // a load takes, for each photomultiplier, the staged set of the bank that the last SHAPE_LOAD word recorded
  void shape_load(long long cycle)
  {
    if (release < 2) {
      error("coefficient load in cycle " + std::to_string(cycle) + " in release 1");
      return;
    }
    if (late(cycle, "coefficient load"))
      return;
    advance(cycle);
    Load load{cycle, load_banks, {}};
    for (int p = 0; p < 3; ++p)
      std::memcpy(load.set[p], staged_set[(load_banks >> p) & 1][p], sizeof load.set[p]);
    loads.push_back(load);
    pump();
  }

  bool bank_release(const char* what)
  {
    if (release == 3)
      return true;
    error(std::string(what) + " in release " + std::to_string(release));
    return false;
  }

  void shape_bank_write(int banks)
  {
    if (bank_release("SHAPE_BANK write"))
      bank_register = banks & 7;
  }

  // SHAPE_BANK as the SHAPE_LOAD word finds it, kept across a clk_bus reset
  void shape_load_word()
  {
    load_banks = bank_register;
  }

  void shape_bus_reset()
  {
    std::memset(staged_set, 0, sizeof staged_set);
    bank_register = 0;
  }

  PmtSample* pmt_at(long long n)
  {
    PmtSample& s = pmt[size_t(((n % history) + history) % history)];
    return s.n == n ? &s : nullptr;
  }

  // an aux sample as an event sees it, none from before the reset preceding its trigger
  AuxSample* aux_of(const Trigger& trigger, long long j)
  {
    return j < trigger.aux_first ? nullptr : aux_at(j);
  }

  AuxSample* aux_at(long long j)
  {
    if (j < 0 || j >= aux_received)
      return nullptr;
    AuxSample& s = aux[size_t(j % history)];
    return s.j == j ? &s : nullptr;
  }

  static int required(int programmed, int live)
  {
    return std::max(1, std::min(programmed, live));
  }

  bool candidate(long long cycle, int type, const Config& config)
  {
    if (!config.valid || !config.run || !(config.trig_mask & (1 << type)))
      return false;
    if (release >= 2 && !loaded(cycle))
      return false;
    candidates[cycle] |= 1 << type;
    return true;
  }

  void sample(long long n, const int raw[6], int dead_mask)
  {
    long long cycle = n + RM_L_CAP;
    if (last_n != LLONG_MIN && n <= last_n) {
      error("sample " + std::to_string(n) + " out of order");
      return;
    }
    if (late(cycle, "sample"))
      return;
    if (last_n != LLONG_MIN) {
      int zero[6] = {0, 0, 0, 0, 0, 0};
      for (long long gap = last_n + 1; gap < n; ++gap)
        process_sample(gap, zero, 7);
    }
    if (next_shape_n == LLONG_MIN)
      next_shape_n = n;
    process_sample(n, raw, dead_mask);
    pump();
  }

  void process_sample(long long n, const int raw_in[6], int dead_mask)
  {
    long long cycle = n + RM_L_CAP;
    advance(cycle);
    last_n = n;
    size_t index = epoch_index(cycle);
    const Config& config = epochs[index].second;
    if (index != pmt_epoch) {
      pmt_epoch = index;
      restart_pmt(n);
    }

    // calibration and merge
    PmtSample& s = pmt[size_t(((n % history) + history) % history)];
    s.n = n;
    s.dead = dead_mask & 7;
    for (int ch = 0; ch < 6; ++ch)
      s.raw[ch] = (s.dead >> (ch / 2)) & 1 ? 0 : (raw_in[ch] & 0xfff);
    int live = 0;
    for (int p = 0; p < 3; ++p) {
      bool dead = (s.dead >> p) & 1;
      live += dead ? 0 : 1;
      s.merged[p] = dead ? 0
                         : merge(s.raw[2 * p], s.raw[2 * p + 1], config.pedestal[2 * p], config.pedestal[2 * p + 1],
                                 config.gain[2 * p], config.gain[2 * p + 1], config.switch_code[p]);
    }

    // threshold trigger
    int on = 0, over = 0, mult = 0;
    for (int p = 0; p < 3; ++p) {
      bool alive = !((s.dead >> p) & 1);
      if (alive && s.merged[p] > config.t1_threshold)
        last_hit[p] = n;
      if (alive && last_hit[p] >= n - config.t1_stretch + 1)
        ++on;

      // time over threshold
      int slot = int(((n % 512) + 512) % 512);
      int old = int((((n - config.tot_window) % 512) + 512) % 512);
      if (n - config.tot_window >= epoch_start_n)
        over_count[p] -= over_history[p][old];
      over_history[p][slot] = s.merged[p] > config.tot_threshold ? 1 : 0;
      over_count[p] += over_history[p][slot];
      if (alive && over_count[p] >= config.tot_occupancy)
        ++over;

      // multiplicity
      if (alive && s.merged[p] > config.mult_threshold)
        ++mult;
    }
    s.mult = mult;

    bool t1 = live >= 1 && on >= required(config.t1_coinc, live);
    bool tot = live >= 1 && over >= required(config.tot_coinc, live);
    bool multiplicity = live >= 1 && mult >= required(config.mult_coinc, live);
    if (t1 && !t1_previous)
      candidate(cycle, 0, config);
    if (tot && !tot_previous)
      candidate(cycle, 1, config);
    if (multiplicity && !mult_previous)
      candidate(cycle, 2, config);
    t1_previous = t1;
    tot_previous = tot;
    mult_previous = multiplicity;
  }

  // aux path

  int aux_dead_at(long long cycle) const
  {
    auto at = std::upper_bound(aux_dead_changes.begin(), aux_dead_changes.end(), cycle,
                               [](long long v, const std::pair<long long, int>& c) { return v < c.first; });
    return std::prev(at)->second;
  }

  void aux_dead_change(long long cycle, int dead)
  {
    if (aux_dead_changes.back().second == dead)
      return;
    if (aux_dead_changes.back().first == cycle)
      aux_dead_changes.back().second = dead;
    else
      aux_dead_changes.push_back({cycle, dead});
  }

  long long first_dead_in(long long low, long long high) const
  {
    if (low >= high)
      return -1;
    if (aux_dead_at(low))
      return low;
    for (const auto& change : aux_dead_changes)
      if (change.first > low && change.first < high && change.second)
        return change.first;
    return -1;
  }

  void aux_sample(long long cycle, int a0, int a1, long long aux_count, int aux_dead)
  {
    if (late(cycle, "aux sample"))
      return;
    if (last_aux_cycle != LLONG_MIN && cycle <= last_aux_cycle) {
      error("aux sample at cycle " + std::to_string(cycle) + " out of order");
      return;
    }
    advance(cycle);
    last_aux_cycle = cycle;
    size_t index = epoch_index(cycle);
    const Config& config = epochs[index].second;
    if (index != aux_epoch) {
      aux_epoch = index;
      aux_previous = false;
    }

    long long j = aux_received++;
    AuxSample& s = aux[size_t(j % history)];
    s.j = j;
    s.cycle = cycle;
    s.dead = aux_dead ? 1 : 0;
    s.raw[0] = s.dead ? 0 : (a0 & 0xfff);
    s.raw[1] = s.dead ? 0 : (a1 & 0xfff);
    for (int ch = 0; ch < 2; ++ch)
      s.calibrated[ch] = s.dead ? 0 : calibrate_aux(s.raw[ch], config.pedestal[6 + ch], config.gain[6 + ch]);
    s.position = aux_position++;
    PpsState state = aux_pps.at(s.position);
    s.count = state.count;
    s.locked = state.locked ? 1 : 0;
    if (aux_count >= 0 && aux_count != s.count)
      ++mismatches;
    aux_dead_change(cycle, s.dead);

    // a sample on the aux output while clk_sys is in reset never reaches the store
    if (sys_down)
      aux_floor = aux_received;

    bool condition = ((config.aux_enable & 1) && s.calibrated[0] > config.aux_threshold) ||
                     ((config.aux_enable & 2) && s.calibrated[1] > config.aux_threshold);
    if (condition && !aux_previous)
      candidate(cycle, 3, config);
    aux_previous = condition;
    pump();
  }

  // the aux window steps on every sample taken in clk_aux, also on one that
  // never reached clk_sys, so its position is kept apart from j
  long long aux_position_of(long long j)
  {
    AuxSample* s = aux_at(j);
    return s ? s->position : j + aux_position - aux_received;
  }

  // index of the last aux sample on the aux output in a cycle at or before the given one
  long long aux_last_at(long long cycle)
  {
    long long j = aux_received - 1;
    long long oldest = std::max(0LL, aux_received - history);
    while (j >= oldest && aux[size_t(j % history)].cycle > cycle)
      --j;
    return j;
  }

  long long aux_first_from(long long cycle)
  {
    long long low = std::max(0LL, aux_received - history), high = aux_received;
    while (low < high) {
      long long mid = (low + high) / 2;
      if (aux[size_t(mid % history)].cycle >= cycle)
        high = mid;
      else
        low = mid + 1;
    }
    return low;
  }

  // trigger merge and slots

  // In release 2 a candidate waits until the shape decision of its reference cycle is known,
  // so that the holdoff sees every type of one cycle together. SHAPE_COUNT counts a trigger
  // from the cycle of its first candidate with type bit 5, plus L_TRIG, also when that
  // candidate is merged into a trigger accepted earlier.
  void pump()
  {
    long long cutoff = watermark;
    if (release >= 2 && !flushing) {
      shape_advance();
      if (next_shape_n != LLONG_MIN)
        cutoff = std::min(cutoff, next_shape_n + RM_L_CAP);
      else
        cutoff = LLONG_MIN;
    } else if (release >= 2) {
      shape_advance();
    }
    while (!candidates.empty() && candidates.begin()->first < cutoff) {
      long long cycle = candidates.begin()->first;
      int mask = candidates.begin()->second;
      candidates.erase(candidates.begin());
      int bits = 0, banks = 0;
      auto shape = shape_candidate_bits.find(cycle);
      if (shape != shape_candidate_bits.end()) {
        bits = shape->second;
        shape_candidate_bits.erase(shape);
      }
      auto bank = shape_candidate_banks.find(cycle);
      if (bank != shape_candidate_banks.end()) {
        banks = bank->second;
        shape_candidate_banks.erase(bank);
      } else if (release == 3) {
        banks = banks_at(cycle - RM_L_CAP);
      }
      accept_candidate(cycle, mask, bits, banks);
    }
    resolve_events();
    while (claim_i < triggers.size() && triggers[claim_i].accept < watermark) {
      claim(triggers[claim_i]);
      ++claim_i;
      resolve_events();
    }
  }

  // A merged candidate gives the bank of each photomultiplier whose bit of word 25 it sets first.
  void accept_candidate(long long cycle, int mask, int shape_bits, int shape_banks)
  {
    if (!triggers.empty() && cycle - triggers.back().ref <= RM_TRIG_HOLDOFF) {
      Trigger& last = triggers.back();
      if ((mask & 0x20) && !(last.mask & 0x20))
        shape_visible.push_back(cycle + RM_L_TRIG);
      int fresh = shape_bits & ~last.shape_bits;
      last.shape_banks = (last.shape_banks & ~fresh) | (shape_banks & fresh);
      last.mask |= mask;
      last.merged = 1;
      last.shape_bits |= shape_bits;
      holdoff_visible.push_back(cycle + RM_L_TRIG);
      return;
    }
    Trigger trigger;
    trigger.ref = cycle;
    trigger.mask = mask;
    trigger.accept = cycle + RM_L_TRIG - 1;
    trigger.n_ref = cycle - RM_L_CAP;
    trigger.j_ref = aux_last_at(cycle);
    trigger.aux_first = aux_floor;
    const Config& config = config_at(cycle);
    trigger.trace_len = config.trace_len;
    trigger.pretrig = config.pretrig_len;
    PmtSample* s = pmt_at(trigger.n_ref);
    trigger.dead = s ? s->dead : 7;
    trigger.mult = s ? s->mult : 0;
    for (int p = 0; p < 3; ++p)
      trigger.merged_value[p] = s ? s->merged[p] : 0;
    trigger.shape_bits = shape_bits;
    trigger.shape_banks = shape_banks;
    triggers.push_back(trigger);
    accepted_visible.push_back(cycle + RM_L_TRIG);
    if (mask & 0x20)
      shape_visible.push_back(cycle + RM_L_TRIG);
  }

  void claim(Trigger& trigger)
  {
    long long a = trigger.accept;
    for (Slot& slot : slots) {
      if (slot.event < 0)
        continue;
      const Event& ev = events[size_t(slot.event)];
      if (ev.dma_done >= 0 && ev.dma_done <= a) {
        slot.release = ev.dma_done;
        slot.event = -1;
      }
    }
    int chosen = -1;
    for (int i = 0; i < RM_SLOTS && chosen < 0; ++i) {
      const Slot& slot = slots[i];
      if (slot.event >= 0 || a - slot.release < trigger.pretrig + refill_lead())
        continue;
      long long aux_recorded = aux_first_from(a - aux_lag()) - aux_first_from(slot.release);
      if (aux_recorded >= trigger.pretrig || aux_waived(slot.release + trigger.pretrig, a))
        chosen = i;
    }
    if (chosen < 0) {
      ++lost_pending;
      lost_visible.push_back(trigger.ref + RM_L_TRIG);
      return;
    }

    Event ev;
    long long index = (long long)events.size();
    ev.number = next_number++;
    ev.ring_epoch = ring_epoch;
    ev.trigger = int(&trigger - &triggers[0]);
    ev.slot = chosen;
    ev.lost = lost_pending;
    ev.link_flag = link_flag;
    link_flag = false;
    ev.release = slots[chosen].release;
    long long first = std::max({trigger.j_ref - trigger.pretrig, 0LL, aux_first_from(ev.release)});
    ev.aux_filled = int(std::max(0LL, trigger.j_ref - first));
    ev.previous_ref = last_claimed_ref;
    ev.has_previous = has_claimed;
    ev.pmt_done = std::max(a, trigger.ref + trigger.trace_len - trigger.pretrig - 1);
    ev.words.assign(size_t(RM_HEADER_WORDS + 8 * trigger.trace_len), 0);
    lost_pending = 0;
    has_claimed = true;
    last_claimed_ref = trigger.ref;
    trigger.slot = chosen;
    trigger.event = index;
    slots[chosen].event = index;
    events.push_back(std::move(ev));
    building.push_back(events.size() - 1);
  }

  void resolve_events()
  {
    for (size_t b = 0; b < building.size();) {
      Event& ev = events[building[b]];
      build(ev);
      if (ev.complete)
        building.erase(building.begin() + long(b));
      else
        ++b;
    }
    while (dma_i < events.size() && (events[dma_i].full >= 0 || events[dma_i].dropped)) {
      Event& ev = events[dma_i];
      if (ev.dropped) {
        ++dma_i;
        continue;
      }
      if (ev.copy_start < 0)
        ev.copy_start = std::max(ev.full, dma_free);
      if (releases_given) {
        // the copy ends when the design says so, because its length follows the SDRAM traffic
        if (release_i >= releases.size())
          break;
        if (releases[release_i].second != ev.slot)
          error("slot " + std::to_string(releases[release_i].second) + " released in cycle " +
                std::to_string(releases[release_i].first) + " while event " + std::to_string(ev.number) +
                " in slot " + std::to_string(ev.slot) + " is the next to be written");
        ev.dma_done = std::max(releases[release_i].first, ev.copy_start);
        ++release_i;
      } else {
        ev.dma_done = ev.copy_start + length_of_copy(triggers[size_t(ev.trigger)]);
      }
      dma_free = ev.dma_done;
      ++dma_i;
    }
    if (events.size() > size_t(event_keep) && dma_i > 0) {
      for (size_t i = 0; i + event_keep < events.size() && i < dma_i; ++i)
        if (events[i].complete && !events[i].words.empty())
          std::vector<uint16_t>().swap(events[i].words);
    }
  }

  uint16_t pmt_word(long long n, int ch)
  {
    PmtSample* s = pmt_at(n);
    if (!s || ((s->dead >> (ch / 2)) & 1))
      return 0x8000;
    int raw = s->raw[ch];
    return uint16_t(raw | ((raw == 0 || raw == 4095) ? 0x4000 : 0));
  }

  void build(Event& ev)
  {
    const Trigger& trigger = triggers[size_t(ev.trigger)];
    int length = trigger.trace_len;
    int pre = trigger.pretrig;

    // pmt group
    if (!ev.pmt_built && ev.pmt_done < watermark) {
      for (int ch = 0; ch < 6; ++ch)
        for (int i = 0; i < length; ++i)
          ev.words[size_t(RM_HEADER_WORDS + ch * length + i)] =
              uint16_t(pmt_word(trigger.n_ref - pre + i, ch) | (i == pre ? 0x2000 : 0));
      ev.pmt_built = true;
    }

    // aux group, closed early only while aux is dead
    if (!ev.aux_built && ev.pmt_done < watermark) {
      long long j_last = trigger.j_ref - pre + length - 1;
      long long arrival = -1;
      if (j_last < 0)
        arrival = trigger.accept;
      else if (AuxSample* s = aux_at(j_last))
        arrival = s->cycle;
      else if (j_last < aux_received)
        arrival = trigger.accept;
      long long high = arrival >= 0 ? std::max(arrival, ev.pmt_done) : watermark;
      long long dead = first_dead_in(ev.pmt_done, high);
      long long done = dead >= 0 ? dead : arrival;
      if (done >= 0) {
        ev.aux_done = std::max(done, trigger.accept);
        for (int ch = 0; ch < 2; ++ch)
          for (int i = 0; i < length; ++i) {
            long long j = trigger.j_ref - pre + i;
            AuxSample* s = aux_of(trigger, j);
            uint16_t word = 0x8000;
            if (s && s->cycle <= ev.aux_done && !s->dead)
              word = uint16_t(s->raw[ch] | ((s->raw[ch] == 0 || s->raw[ch] == 4095) ? 0x4000 : 0));
            ev.words[size_t(RM_HEADER_WORDS + (6 + ch) * length + i)] = uint16_t(word | (i == pre ? 0x2000 : 0));
          }
        ev.aux_built = true;
      }
    }

    if (ev.pmt_built && ev.aux_built && !ev.complete) {
      ev.full = std::max(ev.pmt_done, ev.aux_done);
      header(ev);
      ev.complete = true;
    }
  }

  void header(Event& ev)
  {
    const Trigger& trigger = triggers[size_t(ev.trigger)];
    uint16_t* w = ev.words.data();
    PpsState now = sys_pps.at(trigger.ref);
    long long missing_before = 0, rejected_before = 0;
    if (ev.has_previous) {
      PpsState before = sys_pps.at(ev.previous_ref);
      missing_before = before.missing;
      rejected_before = before.rejected;
    }
    AuxSample* aux_ref = aux_of(trigger, trigger.j_ref);
    long long aux_count = aux_ref ? aux_ref->count : 0;
    int aux_locked = aux_ref ? aux_ref->locked : 0;

    int flags = 0;
    if (now.missing > missing_before)
      flags |= 1 << 8;
    if (now.rejected > rejected_before)
      flags |= 1 << 9;
    if (!now.locked)
      flags |= 1 << 10;
    if (!aux_locked)
      flags |= 1 << 11;
    if (ev.lost > 0)
      flags |= 1 << 12;
    if (trigger.merged)
      flags |= 1 << 13;
    if (ev.link_flag)
      flags |= 1 << 14;

    w[0] = 0xEB01;
    w[1] = uint16_t(ev.number & 0xffff);
    w[2] = uint16_t((ev.number >> 16) & 0xffff);
    w[3] = uint16_t(trigger.mask & 0x3f);
    w[4] = uint16_t((trigger.dead & 7) | (aux_dead_at(trigger.ref) << 3) | flags);
    w[5] = uint16_t(now.second & 0xffff);
    w[6] = uint16_t((now.second >> 16) & 0xffff);
    w[7] = uint16_t(now.count & 0xffff);
    w[8] = uint16_t((now.count >> 16) & 0x7ff);
    w[9] = uint16_t(aux_count & 0xffff);
    w[10] = uint16_t((aux_count >> 16) & 0x7ff);
    w[11] = uint16_t(std::min(ev.lost, 0xffffLL));
    w[12] = uint16_t(trigger.trace_len);
    w[13] = uint16_t(trigger.pretrig);
    w[14] = uint16_t(trigger.mult);
    w[15] = uint16_t(ev.slot);
    for (int p = 0; p < 3; ++p) {
      w[16 + 2 * p] = uint16_t(trigger.merged_value[p] & 0xffff);
      w[17 + 2 * p] = uint16_t((trigger.merged_value[p] >> 16) & 0x3);
    }
    w[22] = uint16_t(now.rejected_reg);
    w[23] = uint16_t(now.missing_reg);
    w[24] = uint16_t(ev.aux_filled);
    w[25] = uint16_t((trigger.mask & 0x20 ? trigger.shape_bits & 7 : 0) | (release == 3 ? (trigger.shape_banks & 7) << 3 : 0));
    for (int i = 26; i < 31; ++i)
      w[i] = 0;
    uint16_t sum = 0;
    for (int i = 0; i < 31; ++i)
      sum ^= w[i];
    w[31] = sum;
  }

  // A reset of clk_sys, of clk_sdram or of both drops every claimed event that
  // is not written. After a clk_sys reset alone a copy that has begun
  // completes. Each dropped event gives its lost count plus itself to the next
  // event claimed, and the slots are held until the link runs again.
  void drop_unwritten(long long cycle, bool keep_copy)
  {
    if (releases_given)
      error("link reset in cycle " + std::to_string(cycle) + " while slot releases are given, which the model does not follow");
    long long free_after = -1;
    for (Event& ev : events) {
      if (ev.dropped)
        continue;
      bool written = ev.dma_done >= 0 && ev.dma_done <= cycle;
      bool copying = ev.copy_start >= 0 && ev.copy_start <= cycle && !written;
      if (written || (copying && keep_copy)) {
        free_after = std::max(free_after, ev.dma_done);
        continue;
      }
      ev.dropped = true;
      std::vector<uint16_t>().swap(ev.words);
      lost_pending += ev.lost + 1;
      ++drops_pending;
    }
    building.clear();
    dma_i = events.size();
    dma_free = std::max(free_after, 0LL);
    next_number = 0;
    for (const Event& ev : events)
      if (!ev.dropped && ev.ring_epoch == ring_epoch)
        next_number = std::max(next_number, ev.number + 1);
    for (Slot& slot : slots) {
      slot.release = never;
      slot.event = -1;
    }
    link_flag = true;
  }

  // the slots start filling when both ends of the link are out of reset and
  // the write DMA has finished the copy that it kept, and the dropped events
  // are counted then
  void relink(long long cycle)
  {
    if (sys_down || sdram_down)
      return;
    long long up = std::max(cycle, dma_free);
    for (; drops_pending > 0; --drops_pending)
      dropped_visible.push_back(up);
    for (Slot& slot : slots)
      slot.release = up;
  }

  // clk_sys reset: the configuration is invalid until the next copy, triggers
  // in the pipeline are lost, the counters restart, the written events are
  // kept, and the auxiliary samples so far are kept for the aux counts only
  void sys_reset(long long cycle)
  {
    if (late(cycle, "clk_sys reset"))
      return;
    advance(cycle);
    pump();
    Config config = make_config(staged, false);
    if (epochs.back().first == cycle)
      epochs.back().second = config;
    else
      epochs.push_back({cycle, config});
    candidates.clear();
    triggers.resize(claim_i);
    sys_resets.push_back(cycle + 1);
    drop_unwritten(cycle, !sdram_down);
    aux_floor = aux_received;
    sys_down = true;
    has_claimed = false;
    last_claimed_ref = 0;
    shape_candidate_bits.clear();
    shape_candidate_banks.clear();
    if (shape_resets.empty() || shape_resets.back().to != never)
      shape_resets.push_back({cycle, never});
    for (std::vector<long long>* list : {&accepted_visible, &lost_visible, &holdoff_visible, &shape_visible})
      while (!list->empty() && list->back() > cycle)
        list->pop_back();
    clears.push_back(cycle);
  }

  // the window is unlocked with count and second 0 in the first cycle out of reset
  void sys_release(long long cycle)
  {
    if (late(cycle, "clk_sys release"))
      return;
    advance(cycle);
    const Config& config = config_at(cycle);
    sys_pps.reset(cycle, config.pps_period, config.pps_window);
    if (!shape_resets.empty() && shape_resets.back().to == never)
      shape_resets.back().to = cycle;
    if (sys_down) {
      sys_down = false;
      relink(cycle);
    }
    pump();
  }

  // clk_sdram reset: the DMAs stop, the copy in progress is abandoned, the
  // ring is empty and numbering restarts at 0
  void sdram_reset(long long cycle)
  {
    if (late(cycle, "clk_sdram reset"))
      return;
    advance(cycle);
    pump();
    drop_unwritten(cycle, false);
    dma_free = cycle;
    next_number = 0;
    ++ring_epoch;
    sdram_down = true;
  }

  void sdram_release(long long cycle)
  {
    if (late(cycle, "clk_sdram release"))
      return;
    advance(cycle);
    if (sdram_down) {
      sdram_down = false;
      dma_free = std::max(dma_free, cycle);
      relink(cycle);
    }
    pump();
  }

  long long dropped(long long cycle) const
  {
    long long from = LLONG_MIN;
    for (long long k : sys_resets)
      if (k <= cycle)
        from = k;
    auto low = std::lower_bound(dropped_visible.begin(), dropped_visible.end(), from);
    auto high = std::upper_bound(dropped_visible.begin(), dropped_visible.end(), cycle);
    return high > low ? (long long)(high - low) : 0;
  }

  // the first cycle whose samples a slot records again after its copy, ahead of
  // the watermark because it is known before the inputs of that cycle arrive
  void slot_release(long long cycle, int slot)
  {
    if (!releases_given || slot < 0 || slot >= RM_SLOTS) {
      error("slot release of slot " + std::to_string(slot) + " in cycle " + std::to_string(cycle) +
            (releases_given ? " is out of range" : " without rm_give_releases"));
      return;
    }
    if (late(cycle, "slot release"))
      return;
    if (!releases.empty() && cycle < releases.back().first) {
      error("slot release in cycle " + std::to_string(cycle) + " is behind cycle " +
            std::to_string(releases.back().first));
      return;
    }
    releases.push_back({cycle, slot});
  }

  void flush()
  {
    advance(never);
    flushing = true;
    pump();
    flushing = false;
  }

  long long visible(const std::vector<long long>& list, long long cycle) const
  {
    long long from = LLONG_MIN;
    for (long long k : clears)
      if (k < cycle)
        from = k + 1;
    auto low = std::lower_bound(list.begin(), list.end(), from);
    auto high = std::upper_bound(list.begin(), list.end(), cycle);
    return high > low ? (long long)(high - low) : 0;
  }

  const Event* event(long long k) const
  {
    if (k < 0 || k >= (long long)events.size())
      return nullptr;
    const Event& ev = events[size_t(k)];
    return ev.complete && !ev.dropped && !ev.words.empty() ? &ev : nullptr;
  }

  // the event that the write DMA numbered k since the last clk_sdram reset
  const Event* written_event(long long k) const
  {
    for (size_t i = events.size(); i-- > 0;) {
      const Event& ev = events[i];
      if (ev.ring_epoch != ring_epoch)
        break;
      if (ev.number == k && !ev.dropped)
        return event((long long)i);
    }
    return nullptr;
  }
};

Model model;
bool ready = false;

Model& get()
{
  if (!ready) {
    model.reset();
    ready = true;
  }
  return model;
}

int stream(long long k, long long written, std::vector<uint16_t>& out)
{
  out.clear();
  if (k < 0 || k >= written || k < written - RM_REQUEST_WINDOW) {
    out.push_back(0x5A01);
    return 0;
  }
  const Event* ev = get().written_event(k);
  if (!ev)
    return -1;
  out.push_back(0x5A00);
  out.insert(out.end(), ev->words.begin(), ev->words.end());
  out.push_back(0x5AF0);
  return 0;
}

// template filter

struct ShapeOutput {
  long long sum;
  int decision;
  int tag;
  int bank;
};

// taps are indexed by age, so x[0] is the first tap of the output being formed
struct ShapeFilter {
  int latency = 0;
  bool started = false;
  bool pending = false;
  long long clean = 0;
  int x[RM_SHAPE_TAPS] = {};
  int tags[RM_SHAPE_TAPS] = {};
  int working[RM_SHAPE_TAPS] = {};
  int working_bank = 0;
  std::vector<ShapeOutput> line;

  void init(int cycles)
  {
    *this = ShapeFilter();
    latency = std::max(cycles, 0);
    line.assign(size_t(latency) + 1, ShapeOutput{0, 0, 0, 0});
  }

  int cycle(bool reset, int sample, int tag, int baseline, int threshold, const int bank[RM_SHAPE_TAPS],
            int bank_number, bool load, ShapeOutput& out)
  {
    int valid = !started ? -1 : clean >= latency + RM_SHAPE_TAPS - 1;

    std::copy(x + 1, x + RM_SHAPE_TAPS, x);
    std::copy(tags + 1, tags + RM_SHAPE_TAPS, tags);
    x[RM_SHAPE_TAPS - 1] = shape_clamp(sample, baseline);
    tags[RM_SHAPE_TAPS - 1] = tag & 0xff;

    // a load in the previous cycle takes the bank and its number as they are now
    if (pending) {
      for (int k = 0; k < RM_SHAPE_TAPS; ++k)
        working[k] = signed18(bank[k]);
      working_bank = bank_number & 1;
    }
    pending = load && !reset;

    long long sum = 0;
    for (int k = 0; k < RM_SHAPE_TAPS; ++k)
      sum += (long long)working[k] * x[k];
    std::copy(line.begin() + 1, line.end(), line.begin());
    line.back() = {sum, shape_decision(sum, threshold), tags[0], working_bank};

    if (reset) {
      std::fill(working, working + RM_SHAPE_TAPS, 0);
      working_bank = 0;
    }
    clean = reset ? 0 : clean + 1;
    started = started || reset;

    out = line.front();
    if (valid != 1)
      out.decision = 0;
    return valid;
  }
};

ShapeFilter shape_filters[RM_SHAPE_FILTERS];

// shape trigger unit in clk_sys

constexpr int shape_t_in = 3;
constexpr int shape_l_filter = 6;
constexpr int shape_t_load = 3;
constexpr int shape_out_stages = 7;
constexpr int threshold_reset = 0x7fffffff;

// set_tag is the tag of the working set, its bank in bit 1 and the load count in bit 0
struct FilterOutput {
  long long sum = 0;
  int tag = 0;
  int threshold = threshold_reset;
  int set_tag = 0;
};

struct Entry {
  bool valid = false;
  int value[RM_SHAPE_FILTERS] = {0, 0, 0};
  int bank = 0;
  bool last = false;
};

struct Hit {
  int mask = 0;
  int tag = 0;
  int bank = 0;
};

struct Pending {
  long long cycle;
  int baseline[RM_SHAPE_FILTERS];
  int threshold[RM_SHAPE_FILTERS];
};

struct ShapeTriggerUnit {
  bool started = false;
  long long cycle = 0;

  // The baseline and threshold ports are taken only in a config_update cycle c_a, so the model
  // does not depend on when the copy registers change. The new baseline applies to samples on
  // merged from c_a + 4 (sample n_a = c_a - L_CAP on) and the new threshold to references from
  // that sample. After rst_sys both hold their reset values until the next copy.
  int baseline[RM_SHAPE_FILTERS] = {0, 0, 0};
  int threshold[RM_SHAPE_FILTERS] = {threshold_reset, threshold_reset, threshold_reset};
  std::vector<Pending> pending;

  // sample path, no reset
  int x_in[shape_t_in][RM_SHAPE_FILTERS] = {};
  int tag_in[shape_t_in] = {};
  int threshold_in[shape_t_in][RM_SHAPE_FILTERS] = {};
  int x[RM_SHAPE_FILTERS][RM_SHAPE_TAPS] = {};
  int tags[RM_SHAPE_TAPS] = {};
  int thresholds[RM_SHAPE_TAPS][RM_SHAPE_FILTERS] = {};

  // coefficient transport and bank
  Entry transport[shape_t_load];
  bool load = false;
  int bank[RM_SHAPE_FILTERS][RM_SHAPE_TAPS] = {};
  int bank_number = 0;
  int working[RM_SHAPE_FILTERS][RM_SHAPE_TAPS] = {};
  int set_tag[RM_SHAPE_FILTERS] = {0, 0, 0};
  bool load_pending = false;
  bool previous_last = false;

  // filter pipeline to sum, output_valid and hit
  long long clean = 0;
  FilterOutput line[RM_SHAPE_FILTERS][shape_l_filter];
  FilterOutput on_sum[RM_SHAPE_FILTERS][3];
  int valid_history[3] = {0, 0, 0};
  Hit out[shape_out_stages];

  void init()
  {
    *this = ShapeTriggerUnit();
    started = true;
  }

  int step(bool reset, const int merged[], int sample_tag, const int baseline_port[], const int threshold_port[],
           bool config_update, bool entry_valid, const int entry[], int entry_bank, bool entry_last, int& load_done,
           int& shape_hit, int& hit_tag, int& hit_bank)
  {
    if (!started)
      init();

    // a load in a reset cycle is ignored, so load_done does not report it either
    load_done = load && !reset;
    shape_hit = out[0].mask;
    hit_tag = out[0].tag;
    hit_bank = out[0].bank;
    int valid = clean >= shape_l_filter + RM_SHAPE_TAPS - 1;

    // the sum register of this cycle and the two before it, for the rise and the peak
    for (int p = 0; p < RM_SHAPE_FILTERS; ++p) {
      on_sum[p][0] = on_sum[p][1];
      on_sum[p][1] = on_sum[p][2];
      on_sum[p][2] = line[p][0];
    }
    valid_history[0] = valid_history[1];
    valid_history[1] = valid_history[2];
    valid_history[2] = valid;

    // the hit register of n is loaded while y(n + 1) is formed, so it shows with y(n + 1) on sum;
    // the bank of y(n) goes with it whether n hits or not
    Hit hit;
    for (int p = 0; p < RM_SHAPE_FILTERS; ++p)
      hit.bank |= (on_sum[p][1].set_tag >> 1) << p;
    if (valid_history[0] && valid_history[1] && valid_history[2]) {
      for (int p = 0; p < RM_SHAPE_FILTERS; ++p) {
        const FilterOutput& before = on_sum[p][0];
        const FilterOutput& peak = on_sum[p][1];
        const FilterOutput& after = on_sum[p][2];
        bool one_set = before.set_tag == peak.set_tag && peak.set_tag == after.set_tag;
        if (one_set && peak.sum > 256LL * peak.threshold && peak.sum > before.sum && peak.sum >= after.sum)
          hit.mask |= 1 << p;
      }
      hit.tag = on_sum[0][1].tag;
    }
    if (reset)
      hit = Hit();

    // Output stages are cleared by rst_sys like the coefficient transport, so no hit
    // from before a reset leaves the unit after it.
    std::copy(out + 1, out + shape_out_stages, out);
    out[shape_out_stages - 1] = hit;
    if (reset)
      std::fill(out, out + shape_out_stages, Hit());

    // a load in the previous cycle takes the bank and its number as they are in this one
    if (load_pending) {
      std::copy(&bank[0][0], &bank[0][0] + RM_SHAPE_FILTERS * RM_SHAPE_TAPS, &working[0][0]);
      for (int p = 0; p < RM_SHAPE_FILTERS; ++p)
        set_tag[p] = (((bank_number >> p) & 1) << 1) | ((set_tag[p] & 1) ^ 1);
    }
    load_pending = load && !reset;

    // filter input, one sample a cycle from the last T_IN stage
    for (int p = 0; p < RM_SHAPE_FILTERS; ++p) {
      std::copy(x[p] + 1, x[p] + RM_SHAPE_TAPS, x[p]);
      x[p][RM_SHAPE_TAPS - 1] = x_in[0][p];
    }
    std::copy(tags + 1, tags + RM_SHAPE_TAPS, tags);
    tags[RM_SHAPE_TAPS - 1] = tag_in[0];
    std::copy(&thresholds[1][0], &thresholds[0][0] + RM_SHAPE_TAPS * RM_SHAPE_FILTERS, &thresholds[0][0]);
    for (int p = 0; p < RM_SHAPE_FILTERS; ++p)
      thresholds[RM_SHAPE_TAPS - 1][p] = threshold_in[0][p];
    for (int p = 0; p < RM_SHAPE_FILTERS; ++p) {
      long long sum = 0;
      for (int k = 0; k < RM_SHAPE_TAPS; ++k)
        sum += (long long)working[p][k] * x[p][k];
      std::copy(line[p] + 1, line[p] + shape_l_filter, line[p]);
      line[p][shape_l_filter - 1] = {sum, tags[0], thresholds[0][p], set_tag[p]};
    }
    if (reset) {
      std::fill(&working[0][0], &working[0][0] + RM_SHAPE_FILTERS * RM_SHAPE_TAPS, 0);
      std::fill(set_tag, set_tag + RM_SHAPE_FILTERS, 0);
    }
    clean = reset ? 0 : clean + 1;

    // copy values and the sample entering T_IN
    if (reset) {
      pending.clear();
      std::fill(baseline, baseline + RM_SHAPE_FILTERS, 0);
      std::fill(threshold, threshold + RM_SHAPE_FILTERS, threshold_reset);
    } else if (config_update) {
      Pending next{cycle + 4, {}, {}};
      for (int p = 0; p < RM_SHAPE_FILTERS; ++p) {
        next.baseline[p] = baseline_port[p] & 0x3ffff;
        next.threshold[p] = int(uint32_t(threshold_port[p]));
      }
      pending.push_back(next);
    }
    while (!pending.empty() && pending.front().cycle <= cycle) {
      std::copy(pending.front().baseline, pending.front().baseline + RM_SHAPE_FILTERS, baseline);
      std::copy(pending.front().threshold, pending.front().threshold + RM_SHAPE_FILTERS, threshold);
      pending.erase(pending.begin());
    }
    std::copy(&x_in[1][0], &x_in[0][0] + shape_t_in * RM_SHAPE_FILTERS, &x_in[0][0]);
    std::copy(&threshold_in[1][0], &threshold_in[0][0] + shape_t_in * RM_SHAPE_FILTERS, &threshold_in[0][0]);
    std::copy(tag_in + 1, tag_in + shape_t_in, tag_in);
    for (int p = 0; p < RM_SHAPE_FILTERS; ++p) {
      x_in[shape_t_in - 1][p] = shape_clamp(merged[p], baseline[p]);
      threshold_in[shape_t_in - 1][p] = threshold[p];
    }
    tag_in[shape_t_in - 1] = sample_tag & 0xff;

    // coefficient transport into the bank, cleared by rst_sys
    int result = 0;
    if (entry_valid && previous_last && !reset) {
      get().error("shape stream entry in cycle " + std::to_string(cycle) + " directly after a last entry");
      result = -1;
    }
    previous_last = entry_valid && entry_last && !reset;
    // The bank shifts, so the last 28 entries sit at positions 0 to 27 and a stream cut
    // short is overwritten whole by the next one. Nothing enters it in a reset cycle.
    const Entry& arriving = transport[0];
    if (arriving.valid && !reset) {
      for (int p = 0; p < RM_SHAPE_FILTERS; ++p) {
        std::copy(bank[p] + 1, bank[p] + RM_SHAPE_TAPS, bank[p]);
        bank[p][RM_SHAPE_TAPS - 1] = signed18(arriving.value[p]);
      }
      bank_number = arriving.bank;
    }
    load = arriving.valid && arriving.last && !reset;
    std::copy(transport + 1, transport + shape_t_load, transport);
    Entry incoming;
    if (entry_valid && !reset) {
      incoming.valid = true;
      for (int p = 0; p < RM_SHAPE_FILTERS; ++p)
        incoming.value[p] = entry[p] & 0x3ffff;
      incoming.bank = entry_bank & 7;
      incoming.last = entry_last;
    }
    transport[shape_t_load - 1] = incoming;
    if (reset)
      std::fill(transport, transport + shape_t_load, Entry());

    ++cycle;
    return result;
  }
};

ShapeTriggerUnit shape_unit;
long long unit_sum[RM_SHAPE_FILTERS] = {0, 0, 0};
int unit_valid = 0;

// shape store, bus end in clk_bus and stream end in clk_sys

constexpr int shape_base = 0x2000;
constexpr int shape_load_address = 0x20C1;
constexpr int shape_status_address = 0x20C3;
constexpr int shape_bank_address = 0x20C4;
constexpr int shape_bank_page = 0x100;
constexpr int stream_first_read = 2;

struct StreamEntry {
  int value[RM_SHAPE_FILTERS];
  int bank;
  bool last;
  long long stream;
};

struct ShapeStore {
  bool started = false;
  long long bus_cycle = 0;
  long long sys_cycle = 0;

  // store words of both banks, each with its valid flag
  int word[RM_SHAPE_BANKS][RM_SHAPE_FILTERS][RM_SHAPE_TAPS][2] = {};
  bool valid[RM_SHAPE_BANKS][RM_SHAPE_FILTERS][RM_SHAPE_TAPS][2] = {};

  // SHAPE_BANK, and the banks that the last SHAPE_LOAD word took from it, which the clk_bus reset keeps
  int bank_register = 0;
  int load_banks = 0;

  // stream controller
  bool flight = false;
  long long start = 0;
  long long stream = 0;
  bool pulse = false;
  bool replay_due = false;
  bool in_flight_history[2] = {false, false};
  int load_pending = 0;

  // entries written and not yet presented to clk_sys, and the streams that a reset cut
  std::vector<StreamEntry> queue;
  std::set<long long> cut;
  bool previous_last = false;

  // clk_sys end
  int ready = 0;

  void init()
  {
    *this = ShapeStore();
    started = true;
  }

  // bank 1, SHAPE_BANK and the banks in SHAPE_STATUS exist in release 3 only
  static bool banked()
  {
    return get().release == 3;
  }

  // the LO word holds bits 15:0 and the HI word bits 17:16, and a word without its flag reads 0
  static bool decode(int address, int& b, int& p, int& k, int& half)
  {
    int offset = (address & 0xffff) - shape_base;
    b = 0;
    if (banked() && offset >= shape_bank_page && offset < 2 * shape_bank_page) {
      b = 1;
      offset -= shape_bank_page;
    }
    if (offset < 0 || offset >= 0x40 * RM_SHAPE_FILTERS)
      return false;
    p = offset >> 6;
    int within = offset & 0x3f;
    if (within >= 2 * RM_SHAPE_TAPS)
      return false;
    k = within >> 1;
    half = within & 1;
    return true;
  }

  int read_word(int b, int p, int k, int half) const
  {
    return valid[b][p][k][half] ? word[b][p][k][half] : 0;
  }

  int coefficient(int b, int p, int k) const
  {
    return read_word(b, p, k, 0) | (read_word(b, p, k, 1) << 16);
  }

  // A reset of the FIFO's reader or writer end discards every entry in it. What the stream
  // in flight writes after it may or may not arrive, depending on the reset handshake.
  void discard()
  {
    queue.clear();
    cut.insert(stream);
  }

  int bus_step(bool reset, int access_address, bool access_write, int write_address, int write_data,
               bool writer_reset, bool full, bool pulse_seen, bool ready_sync, int& read_data, int& in_flight,
               int& pending, int& ready_seen, int& fifo_write, int fifo_entry[], int& fifo_bank, int& fifo_last)
  {
    if (!started)
      init();
    int result = 0;
    long long c = bus_cycle++;
    read_data = 0;
    in_flight = 0;
    pending = load_pending;
    ready_seen = ready_sync;
    fifo_write = 0;
    fifo_bank = 0;
    fifo_last = 0;
    std::fill(fifo_entry, fifo_entry + RM_SHAPE_FILTERS, 0);

    if (writer_reset)
      discard();

    // A clk_bus reset stops the stream, whose entries already visible to the reader may still be
    // loaded. LOAD_PENDING follows its rule across the reset, so it reads 1 in the first cycle
    // after it when clk_sys has no loaded set.
    if (reset) {
      std::memset(valid, 0, sizeof valid);
      bank_register = 0;
      if (flight)
        cut.insert(stream);
      flight = false;
      pulse = false;
      replay_due = false;
      in_flight_history[0] = in_flight_history[1] = false;
      load_pending = !ready_sync;
      return 0;
    }

    // The stream owns the read port while it reads entries s + 2 .. s + 29, so a coefficient
    // word shows the stream's entry then, from the bank that the stream carries for its
    // photomultiplier. The bus waits and never takes the word in those cycles.
    int b = 0, p = 0, k = 0, half = 0;
    bool coefficient_word = decode(access_address, b, p, k, half);
    long long reading = c - start - stream_first_read;
    if (coefficient_word && flight && reading >= 0 && reading < RM_SHAPE_TAPS)
      read_data = read_word((load_banks >> p) & 1, p, int(reading), half);
    else if (coefficient_word)
      read_data = read_word(b, p, k, half);
    else if ((access_address & 0xffff) == shape_status_address)
      read_data = load_pending | (banked() ? load_banks << 4 : 0);
    else if (banked() && (access_address & 0xffff) == shape_bank_address)
      read_data = bank_register;

    // the unit's in_flight is registered: a stream in flight, or a replay due in this cycle
    in_flight = flight || replay_due;

    // a coefficient, SHAPE_LOAD or SHAPE_BANK word must have waited while a stream was in flight two cycles before
    bool write_coefficient = access_write && decode(write_address, b, p, k, half);
    bool write_load = access_write && (write_address & 0xffff) == shape_load_address;
    bool write_bank = banked() && access_write && (write_address & 0xffff) == shape_bank_address;
    if ((write_coefficient || write_load || write_bank) && in_flight_history[0]) {
      get().error("shape store write to " + std::to_string(write_address) + " in clk_bus cycle " + std::to_string(c) +
                  " while a stream was in flight two cycles before");
      result = -1;
    }

    // start of a stream, by SHAPE_LOAD or by a replay due from the cycle before
    // A SHAPE_LOAD taken in the cycle after a replay started has not waited, and the replay
    // already carries the store as it is in s + 2, so the word joins that stream.
    bool opening = false;
    if (write_load && flight && c > start + 1) {
      get().error("SHAPE_LOAD in clk_bus cycle " + std::to_string(c) + " with a stream in flight");
      result = -1;
    } else if (!flight && (write_load || replay_due)) {
      opening = true;
      start = c;
      ++stream;
    }

    bool active = flight || opening;
    if (active) {
      long long entry = c - start - stream_first_read;

      // The stream ends in the cycle after the load pulse at the earliest, because clk_bus
      // registers the pulse, and a pulse before the last entry has been written cannot
      // belong to it. Full is looked at from the first entry cycle s + 2, so a SHAPE_LOAD
      // taken while clk_sys is in reset is dropped in that cycle.
      if (entry >= 0 && full) {
        flight = false;
        cut.insert(stream);
      } else if (entry >= 0 && entry < RM_SHAPE_TAPS) {
        StreamEntry written{{}, load_banks, entry == RM_SHAPE_TAPS - 1, stream};
        for (int q = 0; q < RM_SHAPE_FILTERS; ++q) {
          written.value[q] = coefficient((load_banks >> q) & 1, q, int(entry));
          fifo_entry[q] = written.value[q];
        }
        fifo_write = 1;
        fifo_bank = written.bank;
        fifo_last = written.last;
        queue.push_back(written);
      } else if (entry >= RM_SHAPE_TAPS && pulse && ready_sync) {
        flight = false;
      }
      if (pulse_seen && entry >= RM_SHAPE_TAPS)
        pulse = true;
      if (opening) {
        flight = true;
        pulse = false;
      }
    }

    // words taken in this cycle read back from the next one, and a SHAPE_LOAD word records SHAPE_BANK
    // as it is in its own cycle for the entries from the next cycle on
    if (write_coefficient) {
      word[b][p][k][half] = write_data & (half ? 0x3 : 0xffff);
      valid[b][p][k][half] = true;
    }
    if (write_load)
      load_banks = bank_register;
    if (write_bank)
      bank_register = write_data & 7;

    load_pending = active || !ready_sync;
    replay_due = !flight && !full && !ready_sync;
    in_flight_history[0] = in_flight_history[1];
    in_flight_history[1] = active;
    return result;
  }

  int sys_step(bool reset, bool entry_valid, const int entry[], int entry_bank, bool entry_last, bool load_done,
               int& coefficients_ready, int& load_pulse)
  {
    if (!started)
      init();
    int result = 0;
    long long t = sys_cycle++;
    coefficients_ready = ready;
    load_pulse = load_done && !reset;

    if (reset) {
      discard();
      ready = 0;
      previous_last = false;
      return 0;
    }
    if (load_done)
      ready = 1;

    if (entry_valid) {
      if (previous_last) {
        get().error("shape stream entry in clk_sys cycle " + std::to_string(t) + " directly after a last entry");
        result = -1;
      }

      // The cycle of each entry depends on the FIFO's synchronizers and comes from the
      // caller. A stream cut by a reset delivers a prefix, and the rest of it is dropped
      // when an entry of the next stream arrives.
      int value[RM_SHAPE_FILTERS];
      for (int q = 0; q < RM_SHAPE_FILTERS; ++q)
        value[q] = entry[q] & 0x3ffff;
      auto same = [&](const StreamEntry& e) {
        return std::equal(value, value + RM_SHAPE_FILTERS, e.value) && e.bank == (entry_bank & 7) &&
               e.last == entry_last;
      };
      while (!queue.empty() && cut.count(queue.front().stream) && !same(queue.front())) {
        long long dropped = queue.front().stream;
        queue.erase(std::remove_if(queue.begin(), queue.end(),
                                   [&](const StreamEntry& e) { return e.stream == dropped; }),
                    queue.end());
      }
      if (queue.empty() || !same(queue.front())) {
        get().error("shape stream entry in clk_sys cycle " + std::to_string(t) + " is not the next entry written");
        result = -1;
      } else {
        queue.erase(queue.begin());
      }
    }
    previous_last = entry_valid && entry_last;
    return result;
  }
};

ShapeStore shape_store;

}

extern "C" {

void rm_reset(void)
{
  get().reset();
  for (ShapeFilter& filter : shape_filters)
    filter.init(0);
  shape_unit = ShapeTriggerUnit();
  shape_store = ShapeStore();
}

int rm_config(const char* name, long long value)
{
  Model& m = get();
  std::string key = name ? name : "";
  if (key == "RELEASE") {
    // release is chosen before any stream input and not by a copy
    if (value < 1 || value > 3) {
      m.error("release " + std::to_string(value) + " is not 1, 2 or 3");
      return -1;
    }
    if (m.last_n != LLONG_MIN || m.watermark > 0) {
      m.error("release chosen after stream input");
      return -1;
    }
    m.release = int(value);
    return 0;
  }
  if (key == "RUN") {
    int i = register_index("CONTROL");
    m.staged[size_t(i)] = (m.staged[size_t(i)] & ~1LL) | (value & 1);
    return 0;
  }
  int i = register_index(key);
  if (i < 0) {
    m.error("unknown register " + key);
    return -1;
  }
  long long bits = registers[size_t(i)].bus_bits == 32 ? 0xffffffffLL : 0xffffLL;
  m.staged[size_t(i)] = value & bits;
  return 0;
}

void rm_apply(long long cycle)
{
  get().apply(cycle);
}

void rm_set_copy_time(long long cycles)
{
  get().copy_time = cycles;
}

void rm_give_releases(void)
{
  get().releases_given = true;
}

void rm_slot_release(long long cycle, int slot)
{
  get().slot_release(cycle, slot);
}

int rm_calibrate_hg(int raw, int ped, int gain)
{
  return calibrate_hg(raw, ped, gain);
}

int rm_calibrate_lg(int raw, int ped, int gain)
{
  return calibrate_lg(raw, ped, gain);
}

int rm_merge(int raw_hg, int raw_lg, int ped_hg, int ped_lg, int gain_hg, int gain_lg, int switch_code)
{
  return merge(raw_hg, raw_lg, ped_hg, ped_lg, gain_hg, gain_lg, switch_code);
}

int rm_calibrate_aux(int raw, int ped, int gain)
{
  return calibrate_aux(raw, ped, gain);
}

void rm_sample(long long n, const int raw[6], int dead_mask)
{
  get().sample(n, raw, dead_mask);
}

void rm_aux_sample(long long cycle, int a0, int a1, long long aux_count, int aux_dead)
{
  get().aux_sample(cycle, a0, a1, aux_count, aux_dead);
}

void rm_aux_state(long long cycle, int dead)
{
  Model& m = get();
  if (m.late(cycle, "aux state"))
    return;
  m.advance(cycle);
  m.aux_dead_change(cycle, dead ? 1 : 0);
  m.pump();
}

void rm_sys_reset(long long cycle)
{
  get().sys_reset(cycle);
}

void rm_sys_release(long long cycle)
{
  get().sys_release(cycle);
}

void rm_sdram_reset(long long cycle)
{
  get().sdram_reset(cycle);
}

void rm_sdram_release(long long cycle)
{
  get().sdram_release(cycle);
}

long long rm_dropped_count(long long cycle)
{
  return std::min(get().dropped(cycle), 65535LL);
}

void rm_aux_reset(long long cycle)
{
  Model& m = get();
  if (m.late(cycle, "aux reset"))
    return;
  m.advance(cycle);
  const Config& config = m.config_at(cycle);
  m.aux_pps.reset(m.aux_position, config.aux_pps_period, config.aux_pps_window);
  m.pump();
}

void rm_pps(long long e)
{
  get().sys_pps.add_rise(e + 1);
}

void rm_aux_lost(long long cycle, int pps)
{
  Model& m = get();
  if (m.late(cycle, "aux lost"))
    return;
  long long position = m.aux_position++;
  if (pps)
    m.aux_pps.add_rise(position + 1);
}

void rm_aux_pps(long long j)
{
  Model& m = get();
  m.aux_pps.add_rise(m.aux_position_of(j) + 1);
}

void rm_soft_trigger(long long cycle)
{
  Model& m = get();
  if (m.late(cycle, "soft trigger"))
    return;
  m.advance(cycle);
  m.candidate(cycle, 4, m.config_at(cycle));
  m.pump();
}

void rm_second_arm(long long cycle, long long value)
{
  get().sys_pps.add_arm(cycle, value & 0xffffffffLL);
}

void rm_clear_counters(long long cycle)
{
  Model& m = get();
  m.clears.push_back(cycle);
  std::sort(m.clears.begin(), m.clears.end());
  m.sys_pps.add_clear(cycle);
}

void rm_flush(void)
{
  get().flush();
}

int rm_trigger_count(void)
{
  return int(get().triggers.size());
}

int rm_trigger_get(int i, long long* ref_cycle, int* type_mask, int* merged_flag, int* slot, long long* event)
{
  Model& m = get();
  if (i < 0 || i >= int(m.triggers.size()))
    return -1;
  const Trigger& t = m.triggers[size_t(i)];
  if (ref_cycle)
    *ref_cycle = t.ref;
  if (type_mask)
    *type_mask = t.mask;
  if (merged_flag)
    *merged_flag = t.merged;
  if (slot)
    *slot = t.slot;
  if (event)
    *event = t.event;
  return size_t(i) < m.claim_i ? 0 : 1;
}

int rm_trig_out(long long cycle)
{
  const std::vector<Trigger>& triggers = get().triggers;
  auto after = std::upper_bound(triggers.begin(), triggers.end(), cycle - RM_L_TRIG,
                                [](long long v, const Trigger& t) { return v < t.ref; });
  if (after == triggers.begin())
    return 0;
  return cycle < std::prev(after)->ref + RM_L_TRIG + RM_TRIG_PULSE ? 1 : 0;
}

void rm_counters(long long cycle, long long* accepted, long long* lost, long long* holdoff)
{
  Model& m = get();
  if (accepted)
    *accepted = m.visible(m.accepted_visible, cycle) & 0xffffffffLL;
  if (lost)
    *lost = std::min(m.visible(m.lost_visible, cycle), 65535LL);
  if (holdoff)
    *holdoff = std::min(m.visible(m.holdoff_visible, cycle), 65535LL);
}

void rm_timestamp(long long cycle, long long* second, long long* count, int* flags)
{
  PpsState s = get().sys_pps.at(cycle);
  if (second)
    *second = s.second;
  if (count)
    *count = s.count;
  if (flags)
    *flags = s.locked ? 1 : 0;
}

void rm_pps_status(long long cycle, long long* latch, long long* rejected, long long* missing, long long* reacquired)
{
  PpsState s = get().sys_pps.at(cycle);
  if (latch)
    *latch = s.latch;
  if (rejected)
    *rejected = s.rejected_reg;
  if (missing)
    *missing = s.missing_reg;
  if (reacquired)
    *reacquired = s.reacquired_reg;
}

int rm_aux_count(long long j, long long* count, int* locked)
{
  AuxSample* s = get().aux_at(j);
  if (!s)
    return -1;
  if (count)
    *count = s->count;
  if (locked)
    *locked = s->locked;
  return 0;
}

int rm_aux_count_mismatches(void)
{
  return get().mismatches;
}

int rm_merged(long long n, int pmt)
{
  if (pmt < 0 || pmt > 2)
    return -1;
  PmtSample* s = get().pmt_at(n);
  return s ? s->merged[pmt] : -1;
}

int rm_aux_calibrated(long long j, int channel)
{
  AuxSample* s = get().aux_at(j);
  if (!s || channel < 0 || channel > 1)
    return -1;
  return s->calibrated[channel];
}

int rm_event_count(void)
{
  Model& m = get();
  int complete = 0;
  while (complete < int(m.events.size()) &&
         (m.events[size_t(complete)].complete || m.events[size_t(complete)].dropped))
    ++complete;
  return complete;
}

int rm_event_words(long long k, unsigned short* buf, int max)
{
  const Event* ev = get().event(k);
  if (!ev)
    return -1;
  int length = int(ev->words.size());
  for (int i = 0; i < length && i < max; ++i)
    buf[i] = ev->words[size_t(i)];
  return length;
}

int rm_event_word(long long k, int index)
{
  const Event* ev = get().event(k);
  if (!ev || index < 0 || index >= int(ev->words.size()))
    return -1;
  return ev->words[size_t(index)];
}

int rm_stream_words(long long k, long long written, unsigned short* buf, int max)
{
  std::vector<uint16_t> out;
  if (stream(k, written, out) < 0)
    return -1;
  for (size_t i = 0; i < out.size() && int(i) < max; ++i)
    buf[i] = out[i];
  return int(out.size());
}

int rm_stream_word(long long k, long long written, int index)
{
  static std::vector<uint16_t> out;
  static long long cached_k = -1, cached_written = -1;
  static int cached_errors = -1;
  if (k != cached_k || written != cached_written || index == 0 || cached_errors < 0) {
    cached_errors = stream(k, written, out);
    cached_k = k;
    cached_written = written;
  }
  if (cached_errors < 0 || index < 0 || index >= int(out.size()))
    return -1;
  return out[size_t(index)];
}

int rm_errors(void)
{
  return get().errors;
}

const char* rm_last_error(void)
{
  return get().last_error.c_str();
}

int rm_shape_clamp(int sample, int baseline)
{
  return shape_clamp(sample, baseline);
}

int rm_shape_decision(long long sum, int threshold)
{
  return shape_decision(sum, threshold);
}

void rm_shape_init(int filter, int latency)
{
  if (filter < 0 || filter >= RM_SHAPE_FILTERS) {
    get().error("no shape filter " + std::to_string(filter));
    return;
  }
  shape_filters[filter].init(latency);
}

int rm_shape_cycle(int filter, int reset, int sample, int tag, int baseline, int threshold,
                   const int coefficient[RM_SHAPE_TAPS], int load, long long* sum, int* decision, int* decision_tag)
{
  int bank = 0;
  return rm_shape_cycle_bank(filter, reset, sample, tag, baseline, threshold, coefficient, 0, load, sum, decision,
                             decision_tag, &bank);
}

int rm_shape_cycle_bank(int filter, int reset, int sample, int tag, int baseline, int threshold,
                        const int coefficient[RM_SHAPE_TAPS], int coefficient_bank, int load, long long* sum,
                        int* decision, int* decision_tag, int* decision_bank)
{
  if (filter < 0 || filter >= RM_SHAPE_FILTERS) {
    get().error("no shape filter " + std::to_string(filter));
    return -1;
  }
  ShapeOutput out{0, 0, 0, 0};
  int valid = shape_filters[filter].cycle(reset != 0, sample, tag, baseline, threshold, coefficient, coefficient_bank,
                                          load != 0, out);
  *sum = out.sum;
  *decision = out.decision;
  *decision_tag = out.tag;
  *decision_bank = out.bank;
  return valid;
}

void rm_shape_trigger_init(void)
{
  shape_unit.init();
}

int rm_shape_trigger_cycle(int reset, const int merged[RM_SHAPE_FILTERS], int sample_tag,
                           const int baseline[RM_SHAPE_FILTERS], const int threshold[RM_SHAPE_FILTERS],
                           int config_update, int coefficient_valid, const int coefficient_entry[RM_SHAPE_FILTERS],
                           int coefficient_last, int* load_done, int* shape_hit, int* hit_tag)
{
  int bank = 0;
  return rm_shape_trigger_cycle_bank(reset, merged, sample_tag, baseline, threshold, config_update, coefficient_valid,
                                     coefficient_entry, 0, coefficient_last, load_done, shape_hit, hit_tag, &bank);
}

int rm_shape_trigger_cycle_bank(int reset, const int merged[RM_SHAPE_FILTERS], int sample_tag,
                                const int baseline[RM_SHAPE_FILTERS], const int threshold[RM_SHAPE_FILTERS],
                                int config_update, int coefficient_valid, const int coefficient_entry[RM_SHAPE_FILTERS],
                                int coefficient_bank, int coefficient_last, int* load_done, int* shape_hit, int* hit_tag,
                                int* hit_bank)
{
  int result = shape_unit.step(reset != 0, merged, sample_tag, baseline, threshold, config_update != 0,
                               coefficient_valid != 0, coefficient_entry, coefficient_bank, coefficient_last != 0,
                               *load_done, *shape_hit, *hit_tag, *hit_bank);
  for (int p = 0; p < RM_SHAPE_FILTERS; ++p)
    unit_sum[p] = shape_unit.on_sum[p][2].sum;
  unit_valid = shape_unit.valid_history[2];
  return result;
}

int rm_shape_trigger_sum(int filter, long long* sum, int* output_valid)
{
  if (filter < 0 || filter >= RM_SHAPE_FILTERS) {
    *sum = *output_valid = 0;
    get().error("no shape filter " + std::to_string(filter));
    return -1;
  }
  *sum = unit_sum[filter];
  *output_valid = unit_valid;
  return 0;
}

void rm_shape_store_init(void)
{
  shape_store.init();
}

int rm_shape_store_bus_cycle(int reset, int access_address, int access_write, int access_write_address,
                             int access_write_data, int writer_reset, int full, int load_pulse_seen, int ready_sync,
                             int* read_data, int* in_flight, int* load_pending, int* ready_seen, int* fifo_write,
                             int fifo_entry[RM_SHAPE_FILTERS], int* fifo_last)
{
  int bank = 0;
  return rm_shape_store_bus_cycle_bank(reset, access_address, access_write, access_write_address, access_write_data,
                                       writer_reset, full, load_pulse_seen, ready_sync, read_data, in_flight,
                                       load_pending, ready_seen, fifo_write, fifo_entry, &bank, fifo_last);
}

int rm_shape_store_sys_cycle(int reset, int coefficient_valid, const int coefficient_entry[RM_SHAPE_FILTERS],
                             int coefficient_last, int load_done, int* coefficients_ready, int* load_pulse)
{
  return rm_shape_store_sys_cycle_bank(reset, coefficient_valid, coefficient_entry, 0, coefficient_last, load_done,
                                       coefficients_ready, load_pulse);
}

int rm_shape_store_bus_cycle_bank(int reset, int access_address, int access_write, int access_write_address,
                                  int access_write_data, int writer_reset, int full, int load_pulse_seen, int ready_sync,
                                  int* read_data, int* in_flight, int* load_pending, int* ready_seen, int* fifo_write,
                                  int fifo_entry[RM_SHAPE_FILTERS], int* fifo_bank, int* fifo_last)
{
  return shape_store.bus_step(reset != 0, access_address, access_write != 0, access_write_address, access_write_data,
                              writer_reset != 0, full != 0, load_pulse_seen != 0, ready_sync != 0, *read_data,
                              *in_flight, *load_pending, *ready_seen, *fifo_write, fifo_entry, *fifo_bank, *fifo_last);
}

int rm_shape_store_sys_cycle_bank(int reset, int coefficient_valid, const int coefficient_entry[RM_SHAPE_FILTERS],
                                  int coefficient_bank, int coefficient_last, int load_done, int* coefficients_ready,
                                  int* load_pulse)
{
  return shape_store.sys_step(reset != 0, coefficient_valid != 0, coefficient_entry, coefficient_bank,
                              coefficient_last != 0, load_done != 0, *coefficients_ready, *load_pulse);
}

void rm_shape_coefficient(int filter, int tap, int value)
{
  rm_shape_coefficient_bank(0, filter, tap, value);
}

void rm_shape_coefficient_bank(int bank, int filter, int tap, int value)
{
  Model& m = get();
  if (bank < 0 || bank >= RM_SHAPE_BANKS || filter < 0 || filter >= RM_SHAPE_FILTERS || tap < 0 ||
      tap >= RM_SHAPE_TAPS) {
    m.error("no shape coefficient " + std::to_string(bank) + " " + std::to_string(filter) + " " + std::to_string(tap));
    return;
  }
  if (bank == 1 && !m.bank_release("bank 1 coefficient"))
    return;
  m.staged_set[bank][filter][tap] = signed18(value);
}

void rm_shape_bank_write(int banks)
{
  get().shape_bank_write(banks);
}

void rm_shape_load_word(void)
{
  get().shape_load_word();
}

void rm_shape_bus_reset(void)
{
  get().shape_bus_reset();
}

void rm_shape_banks(int* bank_register, int* load_banks)
{
  Model& m = get();
  *bank_register = m.bank_register;
  *load_banks = m.load_banks;
}

void rm_shape_load(long long cycle)
{
  get().shape_load(cycle);
}

void rm_shape_count(long long cycle, long long* count)
{
  Model& m = get();
  *count = m.release >= 2 ? m.visible(m.shape_visible, cycle) & 0xffffffffLL : 0;
}

int rm_sys_ready(long long cycle)
{
  Model& m = get();
  if (m.in_reset(cycle, cycle) || !m.config_at(cycle).valid)
    return 0;
  return m.release == 1 || m.loaded(cycle);
}

}
