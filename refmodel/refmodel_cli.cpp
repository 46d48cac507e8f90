#include "refmodel.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <map>
#include <sstream>
#include <string>
#include <vector>

namespace {

constexpr long long never_cycle = 1LL << 62;

struct Line {
  int number;
  std::vector<std::string> words;
};

struct Action {
  long long cycle;
  int order;
  size_t sequence;
  Line line;
  std::vector<std::pair<std::string, long long>> configs;
  std::vector<int> set = {};
};

// coefficients staged for the next load line, bank b PMT p tap k at 84 b + 28 p + k
std::vector<int> staged_set(RM_SHAPE_BANKS * 3 * RM_SHAPE_TAPS, 0);
int model_release = 1;

struct Run {
  std::string file;
  bool check = false;
  int passed = 0;
  int failed = 0;
};

bool number(const std::string& text, long long& value)
{
  if (text.empty())
    return false;
  char* end = nullptr;
  bool negative = text[0] == '-';
  std::string body = negative ? text.substr(1) : text;
  int base = body.size() > 2 && body[0] == '0' && (body[1] == 'x' || body[1] == 'X') ? 16 : 10;
  value = std::strtoll(body.c_str(), &end, base);
  if (negative)
    value = -value;
  return end && *end == '\0' && !body.empty();
}

[[noreturn]] void fatal(const Run& run, const Line& line, const std::string& text)
{
  std::fprintf(stderr, "%s:%d: %s\n", run.file.c_str(), line.number, text.c_str());
  std::exit(2);
}

long long arg(const Run& run, const Line& line, size_t i)
{
  long long value = 0;
  if (i >= line.words.size() || !number(line.words[i], value))
    fatal(run, line, "bad or missing number in field " + std::to_string(i));
  return value;
}

void need(const Run& run, const Line& line, size_t count)
{
  if (line.words.size() < count)
    fatal(run, line, "too few fields");
}

void result(Run& run, const Line& line, const std::string& what, long long expected, long long got)
{
  if (expected == got) {
    ++run.passed;
    return;
  }
  ++run.failed;
  std::printf("FAIL %s:%d: %s expected %lld (0x%llx) got %lld (0x%llx)\n", run.file.c_str(), line.number,
              what.c_str(), expected, (unsigned long long)expected, got, (unsigned long long)got);
}

// stream actions are ordered by cycle, and within a cycle the configuration comes first
void feed(Run& run, const Action& action)
{
  const Line& line = action.line;
  const std::string& op = line.words[0];
  if (op == "apply") {
    for (const auto& config : action.configs)
      if (rm_config(config.first.c_str(), config.second) != 0)
        fatal(run, line, "unknown register " + config.first);
    rm_apply(action.cycle);
  } else if (op == "sample") {
    int raw[6];
    for (int i = 0; i < 6; ++i)
      raw[i] = int(arg(run, line, size_t(2 + i)));
    int dead = line.words.size() > 8 ? int(arg(run, line, 8)) : 0;
    rm_sample(action.cycle - RM_L_CAP, raw, dead);
  } else if (op == "aux") {
    int dead = line.words.size() > 4 ? int(arg(run, line, 4)) : 0;
    long long count = line.words.size() > 5 ? arg(run, line, 5) : -1;
    rm_aux_sample(action.cycle, int(arg(run, line, 2)), int(arg(run, line, 3)), count, dead);
  } else if (op == "auxstate") {
    rm_aux_state(action.cycle, int(arg(run, line, 2)));
  } else if (op == "auxreset") {
    rm_aux_reset(action.cycle);
  } else if (op == "auxlost") {
    long long pps = line.words.size() > 3 ? arg(run, line, 3) : -1;
    for (long long i = 0; i < arg(run, line, 2); ++i)
      rm_aux_lost(action.cycle, i == pps);
  } else if (op == "soft") {
    rm_soft_trigger(action.cycle);
  } else if (op == "pps") {
    rm_pps(action.cycle);
  } else if (op == "auxpps") {
    rm_aux_pps(action.cycle);
  } else if (op == "arm") {
    rm_second_arm(action.cycle, arg(run, line, 2));
  } else if (op == "clear") {
    rm_clear_counters(action.cycle);
  } else if (op == "sysreset") {
    rm_sys_reset(action.cycle);
  } else if (op == "sysrelease") {
    rm_sys_release(action.cycle);
  } else if (op == "sdramreset") {
    rm_sdram_reset(action.cycle);
  } else if (op == "sdramrelease") {
    rm_sdram_release(action.cycle);
  } else if (op == "release") {
    rm_slot_release(action.cycle, int(arg(run, line, 2)));
  } else if (op == "load") {
    int banks = model_release == 3 ? RM_SHAPE_BANKS : 1;
    for (int i = 0; i < banks * 3 * RM_SHAPE_TAPS; ++i)
      rm_shape_coefficient_bank(i / (3 * RM_SHAPE_TAPS), i / RM_SHAPE_TAPS % 3, i % RM_SHAPE_TAPS,
                                action.set[size_t(i)]);
    rm_shape_load(action.cycle);
  } else if (op == "bankwrite") {
    rm_shape_bank_write(int(arg(run, line, 2)));
  } else if (op == "loadword") {
    rm_shape_load_word();
  } else if (op == "busreset") {
    rm_shape_bus_reset();
  }
}

int order_of(const std::string& op)
{
  if (op == "apply")
    return 0;
  if (op == "auxreset" || op == "auxstate" || op == "sysreset" || op == "sysrelease" || op == "sdramreset" ||
      op == "sdramrelease")
    return 1;
  if (op == "pps" || op == "auxpps" || op == "arm" || op == "clear" || op == "release" || op == "load" ||
      op == "bankwrite" || op == "loadword" || op == "busreset")
    return 2;
  if (op == "soft")
    return 3;
  if (op == "aux" || op == "auxlost")
    return 4;
  return 5;
}

void expand(Run& run, const Line& line, std::vector<Action>& actions, std::vector<std::pair<std::string, long long>>& configs)
{
  const std::string& op = line.words[0];
  Action action{0, order_of(op), actions.size(), line, {}};
  if (op == "apply") {
    need(run, line, 2);
    action.cycle = arg(run, line, 1);
    action.configs.swap(configs);
    actions.push_back(action);
  } else if (op == "sample") {
    need(run, line, 8);
    action.cycle = arg(run, line, 1) + RM_L_CAP;
    actions.push_back(action);
  } else if (op == "fill") {
    need(run, line, 9);
    long long first = arg(run, line, 1), last = arg(run, line, 2);
    for (long long n = first; n <= last; ++n) {
      Line one{line.number, {"sample", std::to_string(n)}};
      for (size_t i = 3; i < line.words.size(); ++i)
        one.words.push_back(line.words[i]);
      actions.push_back({n + RM_L_CAP, 5, actions.size(), one, {}});
    }
  } else if (op == "ramp") {
    need(run, line, 9);
    long long first = arg(run, line, 1), last = arg(run, line, 2);
    for (long long n = first; n <= last; ++n) {
      Line one{line.number, {"sample", std::to_string(n)}};
      for (size_t i = 3; i < 9; ++i)
        one.words.push_back(std::to_string(arg(run, line, i) + (n - first)));
      if (line.words.size() > 9)
        one.words.push_back(line.words[9]);
      actions.push_back({n + RM_L_CAP, 5, actions.size(), one, {}});
    }
  } else if (op == "load") {
    need(run, line, 2);
    action.cycle = arg(run, line, 1);
    action.set = staged_set;
    actions.push_back(action);
  } else if (op == "coefficient" || op == "bankcoefficient") {
    // coefficient p k value stages bank 0, bankcoefficient b p k value either bank
    size_t first = op == "coefficient" ? 1 : 2;
    need(run, line, first + 3);
    long long b = first == 2 ? arg(run, line, 1) : 0;
    long long p = arg(run, line, first), k = arg(run, line, first + 1), value = arg(run, line, first + 2);
    if (b < 0 || b >= RM_SHAPE_BANKS || p < -1 || p > 2 || k < -1 || k >= RM_SHAPE_TAPS)
      fatal(run, line, "no coefficient " + line.words[1] + " " + line.words[2]);
    for (int i = 0; i < 3 * RM_SHAPE_TAPS; ++i)
      if ((p < 0 || i / RM_SHAPE_TAPS == p) && (k < 0 || i % RM_SHAPE_TAPS == k))
        staged_set[size_t(b * 3 * RM_SHAPE_TAPS + i)] = int(value);
  } else if (op == "busreset") {
    // the store's words go back to 0 from here in the file, and the model clears SHAPE_BANK in its cycle order
    need(run, line, 2);
    std::fill(staged_set.begin(), staged_set.end(), 0);
    action.cycle = arg(run, line, 1);
    actions.push_back(action);
  } else if (op == "bankwrite") {
    need(run, line, 3);
    action.cycle = arg(run, line, 1);
    actions.push_back(action);
  } else if (op == "auxlost" || op == "release") {
    need(run, line, 3);
    action.cycle = arg(run, line, 1);
    actions.push_back(action);
  } else if (op == "aux") {
    need(run, line, 4);
    action.cycle = arg(run, line, 1);
    actions.push_back(action);
  } else if (op == "auxramp") {
    need(run, line, 6);
    long long first = arg(run, line, 1), last = arg(run, line, 2), step = arg(run, line, 3);
    if (step < 1)
      fatal(run, line, "auxramp step must be at least 1");
    for (long long c = first, i = 0; c <= last; c += step, ++i) {
      Line one{line.number, {"aux", std::to_string(c), std::to_string(arg(run, line, 4) + i),
                             std::to_string(arg(run, line, 5) + i)}};
      for (size_t k = 6; k < line.words.size(); ++k)
        one.words.push_back(line.words[k]);
      actions.push_back({c, 4, actions.size(), one, {}});
    }
  } else if (op == "auxfill") {
    need(run, line, 6);
    long long first = arg(run, line, 1), last = arg(run, line, 2), step = arg(run, line, 3);
    if (step < 1)
      fatal(run, line, "auxfill step must be at least 1");
    for (long long c = first; c <= last; c += step) {
      Line one{line.number, {"aux", std::to_string(c)}};
      for (size_t i = 4; i < line.words.size(); ++i)
        one.words.push_back(line.words[i]);
      actions.push_back({c, 4, actions.size(), one, {}});
    }
  } else if (op == "auxstate" || op == "auxreset" || op == "soft" || op == "pps" || op == "auxpps" || op == "arm" ||
             op == "clear" || op == "sysreset" || op == "sysrelease" || op == "sdramreset" || op == "sdramrelease" ||
             op == "loadword") {
    need(run, line, 2);
    action.cycle = arg(run, line, 1);
    actions.push_back(action);
  } else {
    fatal(run, line, "unknown command " + op);
  }
}

std::string hex(long long value)
{
  char text[32];
  std::snprintf(text, sizeof text, "0x%04llx", (unsigned long long)value);
  return text;
}

void report()
{
  int count = rm_trigger_count();
  for (int i = 0; i < count; ++i) {
    long long ref = 0, event = 0;
    int mask = 0, merged = 0, slot = 0;
    rm_trigger_get(i, &ref, &mask, &merged, &slot, &event);
    std::printf("trigger %d ref %lld mask %s merged %d slot %d event %lld\n", i, ref, hex(mask).c_str(), merged, slot,
                event);
  }
  int events = rm_event_count();
  std::vector<unsigned short> words(RM_HEADER_WORDS + 8 * 2048);
  for (int k = 0; k < events; ++k) {
    int length = rm_event_words(k, words.data(), int(words.size()));
    std::printf("event %d", k);
    for (int i = 0; i < length; ++i)
      std::printf("%s%04x", i % 16 == 0 ? "\n " : " ", words[size_t(i)]);
    std::printf("\n");
  }
  if (rm_errors())
    std::printf("input errors %d, last: %s\n", rm_errors(), rm_last_error());
}

// template filter stimulus, replayed cycle by cycle from the first to the last cycle named

struct ShapeOutput {
  int valid;
  long long sum;
  int decision;
  int tag;
  int bank;
};

struct ShapeRun {
  int latency = 0;
  std::vector<Line> lines;
  std::map<long long, ShapeOutput> outputs;
};

ShapeRun shape;

void shape_line(const Run& run, const Line& line)
{
  const std::string& op = line.words[0];
  if (op == "shapelatency") {
    need(run, line, 2);
    shape.latency = int(arg(run, line, 1));
    return;
  }
  static const std::map<std::string, size_t> fields = {{"shapebaseline", 3}, {"shapethreshold", 3},
                                                       {"shapecoeff", 4},    {"shapebank", 3},
                                                       {"shapebankfill", 3}, {"shapeload", 2},
                                                       {"shapereset", 3},    {"shapesample", 4},
                                                       {"shapenumber", 3}};
  auto field = fields.find(op);
  if (field == fields.end())
    fatal(run, line, "unknown command " + op);
  need(run, line, field->second);
  for (size_t i = 1; i < line.words.size(); ++i)
    arg(run, line, i);
  if (op == "shapebank" && line.words.size() > 2 + RM_SHAPE_TAPS)
    fatal(run, line, "more than 28 coefficients");
  if (op == "shapecoeff" && (arg(run, line, 2) < 0 || arg(run, line, 2) >= RM_SHAPE_TAPS))
    fatal(run, line, "no coefficient " + line.words[2]);
  shape.lines.push_back(line);
}

void shape_replay(const Run& run, const std::vector<Line>& expects)
{
  if (shape.lines.empty())
    return;
  long long first = never_cycle, last = -never_cycle;
  for (const Line& line : shape.lines) {
    long long from = arg(run, line, 1);
    long long to = line.words[0] == "shapereset" || line.words[0] == "shapesample" ? arg(run, line, 2) : from;
    first = std::min(first, from);
    last = std::max(last, to);
  }
  for (const Line& line : expects)
    if (line.words.size() > 2 && line.words[1] == "shape")
      last = std::max(last, arg(run, line, 2));

  int bank[RM_SHAPE_TAPS] = {};
  int baseline = 0, threshold = 0, number = 0;
  rm_shape_init(0, shape.latency);
  for (long long cycle = first; cycle <= last; ++cycle) {
    int sample = 0, tag = int(cycle & 0xff), reset = 0, load = 0;
    for (const Line& line : shape.lines) {
      const std::string& op = line.words[0];
      long long from = arg(run, line, 1);
      bool ranged = op == "shapereset" || op == "shapesample";
      if (ranged ? cycle < from || cycle > arg(run, line, 2) : cycle != from)
        continue;
      if (op == "shapebaseline")
        baseline = int(arg(run, line, 2));
      else if (op == "shapethreshold")
        threshold = int(arg(run, line, 2));
      else if (op == "shapecoeff")
        bank[arg(run, line, 2)] = int(arg(run, line, 3));
      else if (op == "shapebank")
        for (int k = 0; k < RM_SHAPE_TAPS; ++k)
          bank[k] = size_t(2 + k) < line.words.size() ? int(arg(run, line, size_t(2 + k))) : 0;
      else if (op == "shapebankfill")
        std::fill(bank, bank + RM_SHAPE_TAPS, int(arg(run, line, 2)));
      else if (op == "shapenumber")
        number = int(arg(run, line, 2));
      else if (op == "shapeload")
        load = 1;
      else if (op == "shapereset")
        reset = 1;
      else if (op == "shapesample") {
        sample = int(arg(run, line, 3));
        if (line.words.size() > 4)
          tag = int(arg(run, line, 4));
      }
    }
    ShapeOutput out{0, 0, 0, 0, 0};
    out.valid = rm_shape_cycle_bank(0, reset, sample, tag, baseline, threshold, bank, number, load, &out.sum,
                                    &out.decision, &out.tag, &out.bank);
    shape.outputs[cycle] = out;
  }
}

void shape_evaluate(Run& run, const Line& line)
{
  const std::string& what = line.words[1];
  if (what == "clamp") {
    need(run, line, 5);
    result(run, line, "clamp", arg(run, line, 4), rm_shape_clamp(int(arg(run, line, 2)), int(arg(run, line, 3))));
    return;
  }
  if (what == "decision") {
    need(run, line, 5);
    result(run, line, "decision", arg(run, line, 4), rm_shape_decision(arg(run, line, 2), int(arg(run, line, 3))));
    return;
  }
  need(run, line, 4);
  long long cycle = arg(run, line, 2);
  std::string name = "shape output in cycle " + std::to_string(cycle);
  auto out = shape.outputs.find(cycle);
  if (out == shape.outputs.end()) {
    result(run, line, name + " present", 1, 0);
    return;
  }
  const long long got[] = {out->second.valid, out->second.sum, out->second.decision, out->second.tag,
                           out->second.bank};
  const char* field[] = {" valid", " sum", " decision", " tag", " bank"};
  for (size_t i = 3; i < line.words.size() && i < 8; ++i)
    if (line.words[i] != "x")
      result(run, line, name + field[i - 3], arg(run, line, i), got[i - 3]);
}

// shape trigger unit and shape store stimulus, replayed cycle by cycle

struct UnitOutput {
  int load_done = 0;
  int hit = 0;
  int tag = 0;
  int bank = 0;
  long long sum[RM_SHAPE_FILTERS] = {0, 0, 0};
  int valid = 0;
};

struct StoreOutput {
  int read_data = 0;
  int in_flight = 0;
  int stream = 0;
  int load_pending = 0;
  int ready_seen = 0;
  int fifo_write = 0;
  int entry[RM_SHAPE_FILTERS] = {0, 0, 0};
  int bank = 0;
  int last = 0;
};

struct SysOutput {
  int ready = 0;
  int pulse = 0;
  int entry_valid = 0;
  int entry[RM_SHAPE_FILTERS] = {0, 0, 0};
  int bank = 0;
  int last = 0;
};

struct UnitRun {
  std::vector<Line> unit_lines, store_lines;
  bool link = false;
  std::map<long long, UnitOutput> unit;
  std::map<long long, StoreOutput> store;
  std::map<long long, SysOutput> sys;
};

UnitRun units;

bool unit_command(const Run& run, const Line& line)
{
  static const std::map<std::string, size_t> fields = {
      {"unitreset", 3},     {"unitmerged", 6},  {"unitadd", 6},        {"unitcopy", 8},      {"unitentry", 6},
      {"unitstream", 5},    {"storereset", 3},  {"storeread", 4},      {"storewrite", 4},    {"storewreset", 3},
      {"storefull", 3},     {"storepulse", 2},  {"storeready", 3},     {"storesysreset", 3}, {"storeentry", 6},
      {"storeloaddone", 2}, {"storelink", 1},   {"storefill", 4}};
  const std::string& op = line.words[0];
  auto field = fields.find(op);
  if (field == fields.end())
    return false;
  need(run, line, field->second);
  for (size_t i = 1; i < line.words.size(); ++i)
    arg(run, line, i);
  if (op == "storelink")
    units.link = true;
  else if (op.compare(0, 4, "unit") == 0)
    units.unit_lines.push_back(line);
  else
    units.store_lines.push_back(line);
  return true;
}

bool in_range(const Run& run, const Line& line, long long cycle, bool ranged)
{
  long long from = arg(run, line, 1);
  return ranged ? cycle >= from && cycle <= arg(run, line, 2) : cycle == from;
}

struct UnitInputs {
  int reset = 0;
  int merged[RM_SHAPE_FILTERS] = {0, 0, 0};
  int baseline[RM_SHAPE_FILTERS] = {0, 0, 0};
  int threshold[RM_SHAPE_FILTERS] = {0x7fffffff, 0x7fffffff, 0x7fffffff};
  int update = 0;
  int entry_valid = 0;
  int entry[RM_SHAPE_FILTERS] = {0, 0, 0};
  int bank = 0;
  int last = 0;
};

// the copy ports hold their values after the update cycle, and later lines win
void unit_inputs(const Run& run, long long cycle, UnitInputs& in)
{
  in.reset = in.update = in.entry_valid = in.last = in.bank = 0;
  std::fill(in.merged, in.merged + RM_SHAPE_FILTERS, 0);
  for (const Line& line : units.unit_lines) {
    const std::string& op = line.words[0];
    if (op == "unitreset" && in_range(run, line, cycle, true))
      in.reset = 1;
    else if (op == "unitmerged" && in_range(run, line, cycle, true))
      for (int p = 0; p < RM_SHAPE_FILTERS; ++p)
        in.merged[p] = int(arg(run, line, size_t(3 + p)));
    else if (op == "unitadd" && in_range(run, line, cycle, true))
      for (int p = 0; p < RM_SHAPE_FILTERS; ++p)
        in.merged[p] += int(arg(run, line, size_t(3 + p)));
    else if (op == "unitcopy" && in_range(run, line, cycle, false)) {
      in.update = 1;
      for (int p = 0; p < RM_SHAPE_FILTERS; ++p) {
        in.baseline[p] = int(arg(run, line, size_t(2 + p)));
        in.threshold[p] = int(arg(run, line, size_t(5 + p)));
      }
    } else if (op == "unitstream") {
      long long k = cycle - arg(run, line, 1);
      if (k >= 0 && k < RM_SHAPE_TAPS) {
        in.entry_valid = 1;
        in.last = k == RM_SHAPE_TAPS - 1;
        for (int p = 0; p < RM_SHAPE_FILTERS; ++p)
          in.entry[p] = int(arg(run, line, size_t(2 + p)));
        in.bank = line.words.size() > 5 ? int(arg(run, line, 5)) : 0;
      }
    } else if (op == "unitentry" && in_range(run, line, cycle, false)) {
      in.entry_valid = 1;
      in.last = int(arg(run, line, 2));
      for (int p = 0; p < RM_SHAPE_FILTERS; ++p)
        in.entry[p] = int(arg(run, line, size_t(3 + p)));
      in.bank = line.words.size() > 6 ? int(arg(run, line, 6)) : 0;
    }
  }
}

UnitOutput unit_step(long long cycle, const UnitInputs& in)
{
  UnitOutput out;
  rm_shape_trigger_cycle_bank(in.reset, in.merged, int(cycle & 0xff), in.baseline, in.threshold, in.update,
                              in.entry_valid, in.entry, in.bank, in.last, &out.load_done, &out.hit, &out.tag, &out.bank);
  for (int p = 0; p < RM_SHAPE_FILTERS; ++p)
    rm_shape_trigger_sum(p, &out.sum[p], &out.valid);
  return out;
}

long long last_named(const Run& run, const std::vector<Line>& lines, const std::vector<Line>& expects,
                     const std::vector<std::string>& kinds, long long& first)
{
  long long last = -never_cycle;
  first = never_cycle;
  for (const Line& line : lines) {
    const std::string& op = line.words[0];
    long long from = arg(run, line, 1);
    bool ranged = op == "unitreset" || op == "unitmerged" || op == "unitadd" || op == "storereset" ||
                  op == "storeread" || op == "storewreset" || op == "storefull" || op == "storesysreset";
    long long to = ranged                ? arg(run, line, 2)
                   : op == "unitstream" ? from + RM_SHAPE_TAPS - 1
                   : op == "storefill"  ? from + 2 * RM_SHAPE_TAPS - 1
                                        : from;
    first = std::min(first, from);
    last = std::max(last, to);
  }
  for (const Line& line : expects)
    if (line.words.size() > 2 && std::find(kinds.begin(), kinds.end(), line.words[1]) != kinds.end()) {
      long long at = arg(run, line, 2);
      if (line.words[1] == "unithitcount" || line.words[1] == "storeflight")
        at = arg(run, line, 3) + 1;
      last = std::max(last, at);
    }
  return last;
}

struct BusInputs {
  int reset = 0, address = 0, write = 0, write_address = 0, write_data = 0;
  int writer_reset = 0, full = 0, pulse = 0, ready = 0;
};

void bus_inputs(const Run& run, long long cycle, BusInputs& in)
{
  in.reset = in.write = in.write_address = in.write_data = in.writer_reset = in.full = in.pulse = 0;
  in.address = 0;
  for (const Line& line : units.store_lines) {
    const std::string& op = line.words[0];
    if (op == "storereset" && in_range(run, line, cycle, true))
      in.reset = 1;
    else if (op == "storeread" && in_range(run, line, cycle, true))
      in.address = int(arg(run, line, 3));
    else if (op == "storewrite" && in_range(run, line, cycle, false)) {
      in.write = 1;
      in.write_address = int(arg(run, line, 2));
      in.write_data = int(arg(run, line, 3));
    } else if (op == "storewreset" && in_range(run, line, cycle, true))
      in.writer_reset = 1;
    else if (op == "storefull" && in_range(run, line, cycle, true))
      in.full = 1;
    else if (op == "storefill") {
      // storefill cycle p value [bank] writes the 56 words of PMT p, one a cycle
      long long word = cycle - arg(run, line, 1);
      if (word >= 0 && word < 2 * RM_SHAPE_TAPS) {
        long long value = arg(run, line, 3);
        long long page = line.words.size() > 4 ? 0x100 * arg(run, line, 4) : 0;
        in.write = 1;
        in.write_address = int(0x2000 + page + 0x40 * arg(run, line, 2) + word);
        in.write_data = int(word & 1 ? (value >> 16) & 0x3 : value & 0xffff);
      }
    } else if (op == "storepulse" && in_range(run, line, cycle, false))
      in.pulse = 1;
    else if (op == "storeready" && cycle >= arg(run, line, 1))
      in.ready = int(arg(run, line, 2));
  }
}

StoreOutput bus_step(const BusInputs& in)
{
  StoreOutput out;
  rm_shape_store_bus_cycle_bank(in.reset, in.address, in.write, in.write_address, in.write_data, in.writer_reset,
                                in.full, in.pulse, in.ready, &out.read_data, &out.in_flight, &out.load_pending,
                                &out.ready_seen, &out.fifo_write, out.entry, &out.bank, &out.last);

  // the stream in flight as the host bus forms it, in_flight or a SHAPE_LOAD word of this cycle
  out.stream = out.in_flight || (!in.reset && in.write && (in.write_address & 0xffff) == 0x20C1);
  return out;
}

// The linked run closes the crossing with fixed synchronizer timing of its own, with
// clk_sys at three times clk_bus and edge 3c of clk_sys on edge c of clk_bus. An entry
// written in bus cycle c is on the stream port from clk_sys cycle 3c + 6, a clk_sys level
// or pulse of cycle t is seen in bus cycle (t + 7) / 3 rounded down, and a clk_sys reset
// shows full, with the writer end in reset, in bus cycles c where 3c - 7 .. 3c - 4 hold it.
// These figures are the test's own choice.
void link_replay(const Run& run, long long first, long long last)
{
  struct Presented {
    long long from;
    int entry[RM_SHAPE_FILTERS];
    int bank;
    int last;
  };
  std::vector<Presented> fifo;
  std::map<long long, int> ready_at, pulse_at, reset_at;
  int last_presented = 0;
  long long reader = 3 * first;
  UnitInputs unit;
  BusInputs bus;
  for (long long c = first; c <= last; ++c) {
    bus_inputs(run, c, bus);
    bus.ready = ready_at.count(3 * c - 4) ? ready_at[3 * c - 4] : 0;
    bus.pulse = 0;
    for (long long t = 3 * c - 7; t <= 3 * c - 5; ++t)
      bus.pulse |= pulse_at.count(t) ? pulse_at[t] : 0;
    int sys_reset = 0;
    for (long long t = 3 * c - 7; t <= 3 * c - 4; ++t)
      sys_reset |= reset_at.count(t) ? reset_at[t] : 0;
    bus.full = bus.full || sys_reset;
    bus.writer_reset = bus.writer_reset || sys_reset;
    StoreOutput store = bus_step(bus);
    units.store[c] = store;
    if (bus.writer_reset)
      fifo.clear();
    else if (store.fifo_write) {
      Presented entry{3 * c + 6, {}, store.bank, store.last};
      std::copy(store.entry, store.entry + RM_SHAPE_FILTERS, entry.entry);
      fifo.push_back(entry);
    }

    for (long long t = 3 * c; t < 3 * c + 3; ++t) {
      unit_inputs(run, t, unit);
      if (unit.reset)
        fifo.clear();
      unit.entry_valid = unit.last = unit.bank = 0;
      if (!unit.reset && !last_presented && !fifo.empty() && fifo.front().from <= t && t >= reader) {
        unit.entry_valid = 1;
        unit.last = fifo.front().last;
        unit.bank = fifo.front().bank;
        std::copy(fifo.front().entry, fifo.front().entry + RM_SHAPE_FILTERS, unit.entry);
        fifo.erase(fifo.begin());
      }
      last_presented = unit.entry_valid && unit.last;
      UnitOutput out = unit_step(t, unit);
      units.unit[t] = out;
      SysOutput sys;
      rm_shape_store_sys_cycle_bank(unit.reset, unit.entry_valid, unit.entry, unit.bank, unit.last, out.load_done,
                                    &sys.ready, &sys.pulse);
      sys.entry_valid = unit.entry_valid;
      std::copy(unit.entry, unit.entry + RM_SHAPE_FILTERS, sys.entry);
      sys.bank = unit.bank;
      sys.last = unit.last;
      units.sys[t] = sys;
      ready_at[t] = sys.ready;
      pulse_at[t] = sys.pulse;
      reset_at[t] = unit.reset;
    }
  }
}

void units_replay(const Run& run, const std::vector<Line>& expects)
{
  if (units.unit_lines.empty() && units.store_lines.empty())
    return;
  rm_shape_trigger_init();
  rm_shape_store_init();
  long long first = 0;
  if (units.link) {
    // the crossing closes inside the linked run, so its inputs must not be given as well
    for (const std::vector<Line>* lines : {&units.store_lines, &units.unit_lines})
      for (const Line& line : *lines) {
        const std::string& op = line.words[0];
        if (op == "storepulse" || op == "storeready" || op == "storesysreset" || op == "storeentry" ||
            op == "storeloaddone" || op == "unitentry" || op == "unitstream")
          fatal(run, line, op + " in a linked run");
      }
    std::vector<Line> lines = units.store_lines;
    long long unit_first = 0;
    long long unit_last = last_named(run, units.unit_lines, expects, {"unit", "unitsum", "unithitcount", "storesys"},
                                     unit_first);
    long long last = last_named(run, lines, expects, {"store", "storeentry", "storeflight"}, first);
    last = std::max(last, unit_last / 3 + 1);
    first = std::min(first, unit_first / 3);
    link_replay(run, first, last);
    return;
  }

  long long last = last_named(run, units.unit_lines, expects, {"unit", "unitsum", "unithitcount"}, first);
  UnitInputs unit;
  for (long long t = first; t <= last && !units.unit_lines.empty(); ++t) {
    unit_inputs(run, t, unit);
    units.unit[t] = unit_step(t, unit);
  }

  std::vector<Line> bus_lines, sys_lines;
  for (const Line& line : units.store_lines) {
    const std::string& op = line.words[0];
    bool sys_side = op == "storesysreset" || op == "storeentry" || op == "storeloaddone";
    (sys_side ? sys_lines : bus_lines).push_back(line);
  }
  long long bus_first = 0, sys_first = 0;
  long long bus_last = last_named(run, bus_lines, expects, {"store", "storeentry", "storeflight"}, bus_first);
  long long sys_last = last_named(run, sys_lines, expects, {"storesys"}, sys_first);
  if (!sys_lines.empty()) {
    bus_first = std::min(bus_first, sys_first / 3);
    bus_last = std::max(bus_last, sys_last / 3);
  }
  BusInputs bus;
  for (long long c = bus_first; c <= bus_last; ++c) {
    bus_inputs(run, c, bus);
    units.store[c] = bus_step(bus);

    // the clk_sys end runs three cycles for each bus cycle, after it
    for (long long t = 3 * c; t < 3 * c + 3 && !sys_lines.empty(); ++t) {
      if (t < sys_first || t > sys_last)
        continue;
      SysOutput sys;
      int reset = 0, load_done = 0;
      for (const Line& line : sys_lines) {
        const std::string& op = line.words[0];
        if (op == "storesysreset" && in_range(run, line, t, true))
          reset = 1;
        else if (op == "storeloaddone" && in_range(run, line, t, false))
          load_done = 1;
        else if (op == "storeentry" && in_range(run, line, t, false)) {
          sys.entry_valid = 1;
          sys.last = int(arg(run, line, 2));
          for (int p = 0; p < RM_SHAPE_FILTERS; ++p)
            sys.entry[p] = int(arg(run, line, size_t(3 + p)));
          sys.bank = line.words.size() > 6 ? int(arg(run, line, 6)) : 0;
        }
      }
      rm_shape_store_sys_cycle_bank(reset, sys.entry_valid, sys.entry, sys.bank, sys.last, load_done, &sys.ready,
                                    &sys.pulse);
      units.sys[t] = sys;
    }
  }
}

template <typename T>
const T* output_at(Run& run, const Line& line, const std::map<long long, T>& outputs, long long cycle,
                   const std::string& name)
{
  auto out = outputs.find(cycle);
  if (out == outputs.end()) {
    result(run, line, name + " present", 1, 0);
    return nullptr;
  }
  return &out->second;
}

void check_fields(Run& run, const Line& line, size_t from, const std::string& name, const std::vector<const char*>& field,
                  const std::vector<long long>& got)
{
  for (size_t i = from; i < line.words.size() && i - from < got.size(); ++i)
    if (line.words[i] != "x")
      result(run, line, name + " " + field[i - from], arg(run, line, i), got[i - from]);
}

bool units_evaluate(Run& run, const Line& line)
{
  const std::string& what = line.words[1];
  if (what == "unit") {
    need(run, line, 4);
    long long t = arg(run, line, 2);
    std::string name = "shape unit in cycle " + std::to_string(t);
    if (const UnitOutput* out = output_at(run, line, units.unit, t, name))
      check_fields(run, line, 3, name, {"load_done", "shape_hit", "hit_tag", "hit_bank"},
                   {out->load_done, out->hit, out->tag, out->bank});
  } else if (what == "unitsum") {
    need(run, line, 5);
    long long t = arg(run, line, 2);
    int p = int(arg(run, line, 3));
    if (p < 0 || p >= RM_SHAPE_FILTERS)
      fatal(run, line, "no filter " + line.words[3]);
    std::string name = "shape unit filter " + std::to_string(p) + " in cycle " + std::to_string(t);
    if (const UnitOutput* out = output_at(run, line, units.unit, t, name))
      check_fields(run, line, 4, name, {"sum", "output_valid"}, {out->sum[p], out->valid});
  } else if (what == "unithitcount") {
    need(run, line, 5);
    long long from = arg(run, line, 2), to = arg(run, line, 3);
    long long count = 0;
    for (long long t = from; t <= to; ++t) {
      auto out = units.unit.find(t);
      count += out != units.unit.end() && out->second.hit != 0;
    }
    result(run, line, "shape unit cycles with a hit in " + std::to_string(from) + ".." + std::to_string(to),
           arg(run, line, 4), count);
  } else if (what == "store") {
    need(run, line, 4);
    long long c = arg(run, line, 2);
    std::string name = "shape store in bus cycle " + std::to_string(c);
    if (const StoreOutput* out = output_at(run, line, units.store, c, name))
      check_fields(run, line, 3, name, {"read_data", "in_flight", "load_pending", "ready_seen", "fifo_write", "last"},
                   {out->read_data, out->in_flight, out->load_pending, out->ready_seen, out->fifo_write, out->last});
  } else if (what == "storeentry") {
    need(run, line, 7);
    long long c = arg(run, line, 2);
    std::string name = "shape store entry in bus cycle " + std::to_string(c);
    if (const StoreOutput* out = output_at(run, line, units.store, c, name))
      check_fields(run, line, 3, name, {"PMT1", "PMT2", "PMT3", "last", "bank"},
                   {out->entry[0], out->entry[1], out->entry[2], out->last, out->bank});
  } else if (what == "storesys") {
    need(run, line, 4);
    long long t = arg(run, line, 2);
    std::string name = "shape store clk_sys end in cycle " + std::to_string(t);
    if (const SysOutput* out = output_at(run, line, units.sys, t, name))
      check_fields(run, line, 3, name, {"coefficients_ready", "load_pulse", "entry_valid", "last", "bank"},
                   {out->ready, out->pulse, out->entry_valid, out->last, out->bank});
  } else if (what == "storeflight") {
    need(run, line, 4);
    long long s = arg(run, line, 2), f = arg(run, line, 3);
    std::string name = "shape stream in flight";
    for (long long c = s - 1; c <= f + 1; ++c) {
      const StoreOutput* out = output_at(run, line, units.store, c, name + " in bus cycle " + std::to_string(c));
      if (!out)
        return true;
      result(run, line, name + " in bus cycle " + std::to_string(c), c >= s && c <= f, out->stream);
    }
  } else {
    return false;
  }
  return true;
}

void evaluate(Run& run, const Line& line)
{
  const std::vector<std::string>& w = line.words;
  need(run, line, 2);
  const std::string& what = w[1];
  if (what == "shape" || what == "clamp" || what == "decision") {
    shape_evaluate(run, line);
  } else if (units_evaluate(run, line)) {
  } else if (what == "merge") {
    need(run, line, 10);
    int got = rm_merge(int(arg(run, line, 2)), int(arg(run, line, 3)), int(arg(run, line, 4)), int(arg(run, line, 5)),
                       int(arg(run, line, 6)), int(arg(run, line, 7)), int(arg(run, line, 8)));
    result(run, line, "merge", arg(run, line, 9), got);
  } else if (what == "hg" || what == "lg" || what == "auxcal") {
    need(run, line, 6);
    int raw = int(arg(run, line, 2)), ped = int(arg(run, line, 3)), gain = int(arg(run, line, 4));
    int got = what == "hg" ? rm_calibrate_hg(raw, ped, gain)
              : what == "lg" ? rm_calibrate_lg(raw, ped, gain)
                             : rm_calibrate_aux(raw, ped, gain);
    result(run, line, what, arg(run, line, 5), got);
  } else if (what == "merged") {
    need(run, line, 5);
    result(run, line, "merged", arg(run, line, 4), rm_merged(arg(run, line, 2), int(arg(run, line, 3))));
  } else if (what == "auxvalue") {
    need(run, line, 5);
    result(run, line, "aux calibrated", arg(run, line, 4), rm_aux_calibrated(arg(run, line, 2), int(arg(run, line, 3))));
  } else if (what == "triggers") {
    need(run, line, 3);
    result(run, line, "trigger count", arg(run, line, 2), rm_trigger_count());
  } else if (what == "trigger") {
    need(run, line, 8);
    long long ref = -1, event = -1;
    int mask = -1, merged = -1, slot = -1;
    int i = int(arg(run, line, 2));
    if (rm_trigger_get(i, &ref, &mask, &merged, &slot, &event) < 0) {
      result(run, line, "trigger " + std::to_string(i) + " present", 1, 0);
      return;
    }
    std::string name = "trigger " + std::to_string(i);
    result(run, line, name + " ref", arg(run, line, 3), ref);
    result(run, line, name + " mask", arg(run, line, 4), mask);
    result(run, line, name + " merged", arg(run, line, 5), merged);
    result(run, line, name + " slot", arg(run, line, 6), slot);
    result(run, line, name + " event", arg(run, line, 7), event);
  } else if (what == "trigout") {
    need(run, line, 4);
    result(run, line, "trig_out", arg(run, line, 3), rm_trig_out(arg(run, line, 2)));
  } else if (what == "timestamp") {
    need(run, line, 6);
    long long second = 0, count = 0;
    int flags = 0;
    long long cycle = arg(run, line, 2);
    rm_timestamp(cycle, &second, &count, &flags);
    std::string name = "timestamp at " + std::to_string(cycle);
    result(run, line, name + " second", arg(run, line, 3), second);
    result(run, line, name + " count", arg(run, line, 4), count);
    result(run, line, name + " locked", arg(run, line, 5), flags & 1);
  } else if (what == "pps") {
    need(run, line, 7);
    long long latch = 0, rejected = 0, missing = 0, reacquired = 0;
    long long cycle = arg(run, line, 2);
    rm_pps_status(cycle, &latch, &rejected, &missing, &reacquired);
    std::string name = "pps at " + std::to_string(cycle);
    result(run, line, name + " latch", arg(run, line, 3), latch);
    result(run, line, name + " rejected", arg(run, line, 4), rejected);
    result(run, line, name + " missing", arg(run, line, 5), missing);
    result(run, line, name + " reacquired", arg(run, line, 6), reacquired);
  } else if (what == "counters") {
    need(run, line, 6);
    long long accepted = 0, lost = 0, holdoff = 0;
    long long cycle = arg(run, line, 2);
    rm_counters(cycle, &accepted, &lost, &holdoff);
    std::string name = "counters at " + std::to_string(cycle);
    result(run, line, name + " accepted", arg(run, line, 3), accepted);
    result(run, line, name + " lost", arg(run, line, 4), lost);
    result(run, line, name + " holdoff", arg(run, line, 5), holdoff);
  } else if (what == "dropped") {
    need(run, line, 4);
    long long cycle = arg(run, line, 2);
    result(run, line, "dropped at " + std::to_string(cycle), arg(run, line, 3), rm_dropped_count(cycle));
  } else if (what == "auxcount") {
    need(run, line, 5);
    long long count = -1;
    int locked = -1;
    long long j = arg(run, line, 2);
    rm_aux_count(j, &count, &locked);
    result(run, line, "aux count of " + std::to_string(j), arg(run, line, 3), count);
    result(run, line, "aux locked of " + std::to_string(j), arg(run, line, 4), locked);
  } else if (what == "mismatches") {
    need(run, line, 3);
    result(run, line, "aux count mismatches", arg(run, line, 2), rm_aux_count_mismatches());
  } else if (what == "events") {
    need(run, line, 3);
    result(run, line, "complete events", arg(run, line, 2), rm_event_count());
  } else if (what == "word" || what == "words") {
    need(run, line, 5);
    long long k = arg(run, line, 2);
    int index = int(arg(run, line, 3));
    for (size_t i = 4; i < w.size(); ++i, ++index)
      result(run, line, "event " + std::to_string(k) + " word " + std::to_string(index), arg(run, line, i),
             rm_event_word(k, index));
  } else if (what == "trace") {
    need(run, line, 5);
    long long k = arg(run, line, 2);
    int channel = int(arg(run, line, 3));
    int length = rm_event_word(k, 12);
    if (length < 0) {
      result(run, line, "event " + std::to_string(k) + " present", 1, 0);
      return;
    }
    result(run, line, "trace length given", length, long(w.size() - 4));
    for (size_t i = 4; i < w.size(); ++i) {
      int index = RM_HEADER_WORDS + channel * length + int(i - 4);
      result(run, line, "event " + std::to_string(k) + " channel " + std::to_string(channel) + " sample " +
                            std::to_string(i - 4), arg(run, line, i), rm_event_word(k, index));
    }
  } else if (what == "checksum") {
    need(run, line, 3);
    long long k = arg(run, line, 2);
    int sum = 0;
    for (int i = 0; i < 31; ++i)
      sum ^= rm_event_word(k, i);
    result(run, line, "event " + std::to_string(k) + " checksum", sum, rm_event_word(k, 31));
  } else if (what == "stream") {
    need(run, line, 6);
    long long k = arg(run, line, 2), written = arg(run, line, 3);
    int index = int(arg(run, line, 4));
    for (size_t i = 5; i < w.size(); ++i, ++index)
      result(run, line, "stream word " + std::to_string(index), arg(run, line, i), rm_stream_word(k, written, index));
  } else if (what == "streamlen") {
    need(run, line, 5);
    std::vector<unsigned short> buffer(RM_HEADER_WORDS + 8 * 2048 + 2);
    result(run, line, "stream length", arg(run, line, 4),
           rm_stream_words(arg(run, line, 2), arg(run, line, 3), buffer.data(), int(buffer.size())));
  } else if (what == "shapecount") {
    need(run, line, 4);
    long long count = -1;
    rm_shape_count(arg(run, line, 2), &count);
    result(run, line, "SHAPE_COUNT at " + line.words[2], arg(run, line, 3), count);
  } else if (what == "shapebanks") {
    need(run, line, 4);
    int bank_register = -1, load_banks = -1;
    rm_shape_banks(&bank_register, &load_banks);
    result(run, line, "SHAPE_BANK", arg(run, line, 2), bank_register);
    result(run, line, "banks of the last SHAPE_LOAD", arg(run, line, 3), load_banks);
  } else if (what == "sysready") {
    need(run, line, 4);
    result(run, line, "SYS_READY at " + line.words[2], arg(run, line, 3), rm_sys_ready(arg(run, line, 2)));
  } else if (what == "errors") {
    need(run, line, 3);
    result(run, line, "input errors", arg(run, line, 2), rm_errors());
  } else {
    fatal(run, line, "unknown expectation " + what);
  }
}

void finish(Run& run, std::vector<Action>& actions, std::vector<Line>& expects,
            std::vector<std::pair<std::string, long long>>& configs)
{
  for (const auto& config : configs)
    rm_config(config.first.c_str(), config.second);
  configs.clear();
  std::stable_sort(actions.begin(), actions.end(), [](const Action& a, const Action& b) {
    if (a.cycle != b.cycle)
      return a.cycle < b.cycle;
    if (a.order != b.order)
      return a.order < b.order;
    return a.sequence < b.sequence;
  });
  // a later sample line for the same sample or aux cycle replaces the earlier one
  for (size_t i = 0; i < actions.size(); ++i) {
    const Action& action = actions[i];
    bool stream = action.order >= 4;
    if (stream && i + 1 < actions.size() && actions[i + 1].cycle == action.cycle && actions[i + 1].order == action.order)
      continue;
    feed(run, action);
  }
  rm_flush();
  if (!run.check)
    report();
  shape_replay(run, expects);
  units_replay(run, expects);
  for (const Line& line : expects)
    evaluate(run, line);
  actions.clear();
  expects.clear();
  shape = ShapeRun();
  units = UnitRun();
}

}

int main(int argc, char** argv)
{
  Run run;
  std::vector<std::string> files;
  for (int i = 1; i < argc; ++i) {
    std::string option = argv[i];
    if (option == "--check")
      run.check = true;
    else if (option == "-h" || option == "--help") {
      std::printf("usage: refmodel_cli [--check] stimulus...\n");
      return 0;
    } else
      files.push_back(option);
  }
  if (files.empty()) {
    std::fprintf(stderr, "usage: refmodel_cli [--check] stimulus...\n");
    return 2;
  }

  for (const std::string& file : files) {
    std::ifstream input(file);
    if (!input) {
      std::fprintf(stderr, "%s: cannot open\n", file.c_str());
      return 2;
    }
    run.file = file;
    std::vector<Action> actions;
    std::vector<Line> expects;
    std::vector<std::pair<std::string, long long>> configs;
    rm_reset();
    std::fill(staged_set.begin(), staged_set.end(), 0);
    model_release = 1;
    std::string text;
    int number_of_line = 0;
    while (std::getline(input, text)) {
      ++number_of_line;
      size_t hash = text.find('#');
      if (hash != std::string::npos)
        text.erase(hash);
      std::istringstream split(text);
      Line line{number_of_line, {}};
      for (std::string word; split >> word;)
        line.words.push_back(word);
      if (line.words.empty())
        continue;
      const std::string& op = line.words[0];
      if (op == "reset") {
        finish(run, actions, expects, configs);
        rm_reset();
        std::fill(staged_set.begin(), staged_set.end(), 0);
        model_release = 1;
      } else if (op == "modelrelease") {
        need(run, line, 2);
        if (rm_config("RELEASE", arg(run, line, 1)) != 0)
          fatal(run, line, "release must be 1, 2 or 3");
        model_release = int(arg(run, line, 1));
      } else if (op == "config") {
        need(run, line, 3);
        configs.push_back({line.words[1], arg(run, line, 2)});
      } else if (op == "copytime") {
        need(run, line, 2);
        rm_set_copy_time(arg(run, line, 1));
      } else if (op == "releases") {
        rm_give_releases();
      } else if (op == "expect") {
        expects.push_back(line);
      } else if (unit_command(run, line)) {
      } else if (op.compare(0, 5, "shape") == 0) {
        shape_line(run, line);
      } else {
        expand(run, line, actions, configs);
      }
    }
    finish(run, actions, expects, configs);
  }

  std::printf("%d passed, %d failed\n", run.passed, run.failed);
  return run.failed ? 1 : 0;
}
