#include "refmodel.h"

#include <algorithm>
#include <cstdio>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

namespace {

constexpr long long samples = 20000;
constexpr long long unit_lead = RM_L_CAP + 4;
constexpr long long hit_delay = 48;

struct Stimulus {
  std::vector<int> merged;
  std::vector<int> dead;
  int baseline[3];
  int threshold[2][3];
  long long copy;
  std::vector<long long> streams;
  std::vector<int> banks;
  std::vector<std::vector<int>> sets[RM_SHAPE_BANKS];
};

Stimulus make_stimulus(unsigned seed)
{
  std::mt19937 random(seed);
  Stimulus stimulus;
  stimulus.merged.resize(samples * 3);
  stimulus.dead.assign(samples, 0);
  for (int p = 0; p < 3; ++p) {
    stimulus.baseline[p] = 40 + int(random() % 40);
    stimulus.threshold[0][p] = 1000 + int(random() % 20000);
    stimulus.threshold[1][p] = 1000 + int(random() % 20000);
  }
  for (long long n = 0; n < samples; ++n)
    for (int p = 0; p < 3; ++p)
      stimulus.merged[size_t(n * 3 + p)] = stimulus.baseline[p] + int(random() % 5);

  // pulses of random length, amplitude and decay
  for (int pulse = 0; pulse < 300; ++pulse) {
    long long start = random() % (samples - 100);
    int p = int(random() % 3), length = 1 + int(random() % 40), amplitude = int(random() % 2000);
    for (int i = 0; i < length; ++i) {
      int& value = stimulus.merged[size_t((start + i) * 3 + p)];
      value = std::max(0, std::min(3800, value + amplitude - i * int(random() % 50)));
    }
  }

  // dead spans, as a chip in training
  for (int span = 0; span < 6; ++span) {
    long long start = random() % (samples - 300);
    int mask = 1 << (random() % 3);
    for (long long n = start; n < start + 100 + long(random() % 150); ++n)
      stimulus.dead[size_t(n)] |= mask;
  }

  stimulus.copy = 5000 + random() % 5000;
  stimulus.streams.push_back(30);
  for (long long cycle = 3000; cycle < samples; cycle += 2000 + random() % 1000)
    stimulus.streams.push_back(cycle);
  for (size_t i = 0; i < stimulus.streams.size(); ++i) {
    stimulus.banks.push_back(int(random() % 8));
    for (auto& sets : stimulus.sets) {
      std::vector<int> set(3 * RM_SHAPE_TAPS);
      for (int& coefficient : set)
        coefficient = int(random() % 4001) - 1000;
      sets.push_back(set);
    }
  }
  return stimulus;
}

int merged_of(const Stimulus& stimulus, long long n, int p)
{
  if (n < 0 || n >= samples || ((stimulus.dead[size_t(n)] >> p) & 1))
    return 0;
  return stimulus.merged[size_t(n * 3 + p)];
}

// The unit model gives the hits of rules 1 to 3, and the trigger merge model the triggers.
// With SHAPE_COINC 1 and SHAPE_STRETCH 1 the triggers follow from the hits, the shape-live
// rule, the first-sample rule with its restart at the copy, and the holdoff. In release 3 each
// stream takes random banks, and word 25 of a trigger that merged nothing is the unit's hits and
// hit_bank of its reference.
int run(unsigned seed, bool shifted_load, int release)
{
  Stimulus stimulus = make_stimulus(seed);
  if (release == 2)
    std::fill(stimulus.banks.begin(), stimulus.banks.end(), 0);
  rm_reset();
  rm_config("RELEASE", release);
  for (int p = 0; p < 3; ++p) {
    rm_config(("SHAPE_BASELINE" + std::to_string(p)).c_str(), stimulus.baseline[p]);
    rm_config(("SHAPE_THRESHOLD" + std::to_string(p)).c_str(), stimulus.threshold[0][p]);
  }
  rm_config("SHAPE_COINC", 1);
  rm_config("SHAPE_STRETCH", 1);
  rm_config("TRIG_MASK", 0x20);
  rm_config("RUN", 1);
  rm_config("TRACE_LEN", 16);
  rm_config("PRETRIG_LEN", 4);
  rm_set_copy_time(20);
  rm_apply(0);

  rm_shape_trigger_init();
  std::map<long long, int> hits, hit_banks;
  int last_load = -1;
  for (long long cycle = 0; cycle < samples + 100; ++cycle) {
    int merged[3], entry[3] = {0, 0, 0};
    int entry_valid = 0, last = 0, bank = 0;
    for (int p = 0; p < 3; ++p)
      merged[p] = merged_of(stimulus, cycle - unit_lead, p);
    for (size_t i = 0; i < stimulus.streams.size(); ++i) {
      long long k = cycle - stimulus.streams[i];
      if (k >= 0 && k < RM_SHAPE_TAPS) {
        entry_valid = 1;
        last = k == RM_SHAPE_TAPS - 1;
        bank = stimulus.banks[i];
        for (int p = 0; p < 3; ++p)
          entry[p] = stimulus.sets[(bank >> p) & 1][i][size_t(p * RM_SHAPE_TAPS + k)];
      }
    }
    const int* threshold = stimulus.threshold[cycle >= stimulus.copy ? 1 : 0];
    int load_done = 0, hit = 0, tag = 0, hit_bank = 0;
    rm_shape_trigger_cycle_bank(cycle < 2, merged, int(cycle & 0xff), stimulus.baseline, threshold,
                                cycle == 5 || cycle == stimulus.copy, entry_valid, entry, bank, last, &load_done, &hit,
                                &tag, &hit_bank);
    if (hit)
      hits[cycle - hit_delay] = hit;
    hit_banks[cycle - hit_delay] = hit_bank;

    // the trigger merge model gets the same load and copy cycles, and the samples in c_ref
    if (load_done) {
      ++last_load;
      for (int b = 0; b < (release == 3 ? RM_SHAPE_BANKS : 1); ++b)
        for (int i = 0; i < 3 * RM_SHAPE_TAPS; ++i)
          rm_shape_coefficient_bank(b, i / RM_SHAPE_TAPS, i % RM_SHAPE_TAPS,
                                    stimulus.sets[b][size_t(last_load)][size_t(i)]);
      if (release == 3)
        rm_shape_bank_write(stimulus.banks[size_t(last_load)]);
      rm_shape_load_word();
      rm_shape_load(cycle + (shifted_load ? 1 : 0));
    }
    if (cycle == stimulus.copy) {
      for (int p = 0; p < 3; ++p)
        rm_config(("SHAPE_THRESHOLD" + std::to_string(p)).c_str(), stimulus.threshold[1][p]);
      rm_apply(cycle);
    }
    long long n = cycle - RM_L_CAP;
    if (n >= 0 && n < samples) {
      int raw[6];
      for (int p = 0; p < 3; ++p) {
        raw[2 * p] = stimulus.merged[size_t(n * 3 + p)];
        raw[2 * p + 1] = 10;
      }
      rm_sample(n, raw, stimulus.dead[size_t(n)]);
    }
  }
  rm_flush();

  // expected triggers from the unit's hits, with word 25 of each
  long long loaded_from = stimulus.streams[0] + RM_SHAPE_TAPS + 4;
  std::set<long long> expected;
  std::map<long long, int> expected_word;
  long long accepted = -100;
  bool previous = false;
  for (long long reference = 0; reference < samples - RM_SHAPE_TAPS; ++reference) {
    long long c_ref = reference + RM_L_CAP;
    if (c_ref == stimulus.copy)
      previous = false;
    auto hit = hits.find(c_ref);
    bool condition = false;
    int bits = 0;
    for (int p = 0; p < 3 && hit != hits.end(); ++p) {
      bool live = true;
      for (long long s = reference; s < reference + RM_SHAPE_TAPS; ++s)
        live = live && !((stimulus.dead[size_t(s)] >> p) & 1);
      if (live && ((hit->second >> p) & 1))
        bits |= 1 << p;
      condition = condition || (live && ((hit->second >> p) & 1));
    }
    if (condition && !previous && c_ref >= loaded_from && c_ref - accepted > RM_TRIG_HOLDOFF) {
      expected.insert(c_ref);
      expected_word[c_ref] = bits | (release == 3 ? hit_banks[c_ref] << 3 : 0);
      accepted = c_ref;
    }
    previous = condition;
  }

  std::set<long long> triggers;
  int mismatches = rm_errors();
  int words = 0;
  for (int i = 0; i < rm_trigger_count(); ++i) {
    long long reference = 0, event = 0;
    int mask = 0, merged = 0, slot = 0;
    rm_trigger_get(i, &reference, &mask, &merged, &slot, &event);
    triggers.insert(reference);
    if (event >= 0 && !merged && expected_word.count(reference)) {
      ++words;
      mismatches += rm_event_word(event, 25) != expected_word[reference];
    }
  }
  if (words < 100)
    ++mismatches;
  for (long long reference : triggers)
    mismatches += !expected.count(reference);
  for (long long reference : expected)
    mismatches += !triggers.count(reference);
  if (expected.size() < 500)
    ++mismatches;
  return mismatches;
}

}

int main()
{
  int passed = 0, failed = 0;
  for (int release = 2; release <= 3; ++release)
    for (unsigned seed = 1; seed <= 10; ++seed) {
      int mismatches = run(seed, false, release);
      if (mismatches == 0) {
        ++passed;
      } else {
        ++failed;
        std::printf("FAIL shape_consistency: release %d seed %u gives %d mismatches\n", release, seed, mismatches);
      }
    }

  // a load reported one cycle late must show
  if (run(1, true, 3) > 0) {
    ++passed;
  } else {
    ++failed;
    std::printf("FAIL shape_consistency: a load one cycle late went unseen\n");
  }

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
