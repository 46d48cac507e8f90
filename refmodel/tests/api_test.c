#include "refmodel.h"

#include <stdio.h>
#include <stdlib.h>

static int passed;
static int failed;

static void check(const char* what, long long expected, long long got)
{
  if (expected == got) {
    ++passed;
    return;
  }
  ++failed;
  printf("FAIL api_test: %s expected %lld got %lld\n", what, expected, got);
}

static void baseline(long long first, long long last)
{
  int raw[6] = {50, 10, 50, 10, 50, 10};
  for (long long n = first; n <= last; ++n)
    rm_sample(n, raw, 0);
}

int main(void)
{
  static unsigned short words[RM_HEADER_WORDS + 8 * 2048 + 2];
  long long ref = 0, event = 0, second = 0, count = 0;
  int mask = 0, merged = 0, slot = 0, flags = 0;

  /* configuration and errors */
  rm_reset();
  check("unknown register", -1, rm_config("NO_SUCH_REGISTER", 1));
  check("error counted", 1, rm_errors());
  check("known register", 0, rm_config("TRACE_LEN", 16));
  rm_config("PRETRIG_LEN", 4);
  rm_config("TRIG_MASK", 0x10);
  rm_config("RUN", 1);
  rm_set_copy_time(20);
  rm_apply(0);
  baseline(-16, 183);
  rm_soft_trigger(200);
  baseline(184, 500);
  {
    int raw[6] = {1, 2, 3, 4, 5, 6};
    rm_sample(450, raw, 0);
  }
  check("sample out of order rejected", 2, rm_errors());
  rm_soft_trigger(300);
  check("late soft trigger rejected", 3, rm_errors());
  rm_flush();

  /* trigger and event access */
  check("trigger count", 1, rm_trigger_count());
  check("trigger 0 processed", 0, rm_trigger_get(0, &ref, &mask, &merged, &slot, &event));
  check("trigger 0 ref", 200, ref);
  check("trigger 0 mask", 0x10, mask);
  check("trigger 0 slot", 0, slot);
  check("trigger 1 absent", -1, rm_trigger_get(1, &ref, &mask, &merged, &slot, &event));
  check("event words", RM_HEADER_WORDS + 8 * 16, rm_event_words(0, words, (int)(sizeof words / sizeof words[0])));
  check("event marker", 0xEB01, words[0]);
  check("event word call", 0xEB01, rm_event_word(0, 0));
  check("event absent", -1, rm_event_words(1, words, 10));
  check("stream length", 2 + RM_HEADER_WORDS + 8 * 16, rm_stream_words(0, 1, words, (int)(sizeof words / sizeof words[0])));
  check("stream trailer", 0x5AF0, words[1 + RM_HEADER_WORDS + 8 * 16]);
  rm_timestamp(300, &second, &count, &flags);
  check("unlocked count", 300, count);
  check("unlocked flag", 0, flags);
  check("merged baseline", 50, rm_merged(300, 1));
  check("merged out of range pmt", -1, rm_merged(300, 3));

  /* every accepted trigger is an event or is reported lost in a later header */
  rm_reset();
  rm_config("TRACE_LEN", 64);
  rm_config("PRETRIG_LEN", 16);
  rm_config("TRIG_MASK", 0x10);
  rm_config("RUN", 1);
  rm_set_copy_time(300);
  rm_apply(0);
  srand(7);
  {
    int raw[6] = {50, 10, 50, 10, 50, 10};
    long long next = 100;
    for (long long n = -16; n < 200000; ++n) {
      long long cycle = n + RM_L_CAP;
      if (cycle == next) {
        rm_soft_trigger(cycle);
        next += 4 + rand() % 400;
      }
      rm_sample(n, raw, 0);
    }
  }
  rm_flush();
  {
    int triggers = rm_trigger_count();
    int events = rm_event_count();
    long long reported = 0;
    int last_event = -1;
    for (int i = 0; i < triggers; ++i) {
      rm_trigger_get(i, &ref, &mask, &merged, &slot, &event);
      if (event >= 0)
        last_event = (int)event;
    }
    for (int k = 0; k < events; ++k)
      reported += rm_event_word(k, 11);
    long long trailing = 0;
    for (int i = triggers - 1; i >= 0; --i) {
      rm_trigger_get(i, &ref, &mask, &merged, &slot, &event);
      if (event >= 0)
        break;
      ++trailing;
    }
    check("random run has lost triggers", 1, reported > 0);
    check("events are the claimed triggers", last_event + 1, events);
    check("events plus lost equal triggers", triggers, events + reported + trailing);
    rm_counters(300000, &second, &count, &ref);
    check("TRIGGER_COUNT", triggers, second);
    check("LOST_COUNT", reported + trailing, count);
    check("no input errors", 0, rm_errors());
  }

  /* release choice and shape inputs that the model refuses */
  rm_reset();
  check("release 4 refused", -1, rm_config("RELEASE", 4));
  rm_shape_load(10);
  check("load in release 1 refused", 2, rm_errors());
  rm_shape_coefficient(3, 0, 1);
  rm_shape_coefficient(0, 28, 1);
  check("coefficient out of range", 4, rm_errors());
  rm_reset();
  check("release 2", 0, rm_config("RELEASE", 2));
  rm_config("TRIG_MASK", 0x20);
  rm_config("RUN", 1);
  rm_apply(0);
  check("SYS_READY waits for a load", 0, rm_sys_ready(5));
  rm_shape_load(5);
  check("SYS_READY after the load", 1, rm_sys_ready(6));
  check("SYS_READY not in the load cycle", 0, rm_sys_ready(5));
  baseline(0, 20);
  rm_shape_load(3);
  check("late load counted", 1, rm_errors());
  check("release after input refused", -1, rm_config("RELEASE", 1));
  check("release error counted", 2, rm_errors());

  printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
