// Result checker

#include <algorithm>
#include <array>
#include <chrono>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <set>
#include <string>
#include <unordered_map>
#include <vector>

#ifdef TB_WITH_MODEL
#include "policer_model.h"
#endif

namespace {

enum class State { Sent, Entered, Answered, Dropped };

const char* state_name(State state) {
  switch (state) {
    case State::Sent: return "sent";
    case State::Entered: return "entered";
    case State::Answered: return "answered";
    case State::Dropped: return "dropped";
  }
  return "?";
}

struct Record {
  int kind;
  uint32_t bucket, length, precolor;
  uint32_t write_committed, write_peak, write_profile;
  State state;
  uint32_t expected_word;
  bool expected_data;
  std::array<uint32_t, 4> expected_read;
  int fate;
  double entry_ns;
};

constexpr int kMaxPrinted = 25;
constexpr int kKindDescriptor = 0, kKindWrite = 1, kKindRead = 2, kKindSweep = 3, kKindReserved = 4;

std::string test_name;
std::unordered_map<uint32_t, Record> records;
std::set<uint32_t> touched;
std::vector<uint32_t> touched_list;
std::array<int64_t, 8> last_stamp;
long errors = 0, sent = 0, entered = 0, answered = 0, dropped = 0, sweeps = 0, dropped_status = 0;
long colors[3] = {0, 0, 0}, table_errors = 0;

// last answer per bucket and kind: the result word and four data words
std::unordered_map<uint64_t, std::array<uint32_t, 5>> last_answer;

// operations sent and not yet answered or dropped
long open_count = 0;

// answers given without a lane while the table is invalid
bool table_invalid = false;

// A forced end of a core reset answers the operations that the lanes hold with status dropped,
// and the words left in the receive FIFO then meet an invalid table.
bool forced_drain = false;
std::array<long, 3> dropped_by_kind = {0, 0, 0};
long dropped_unforced = 0;

// Latency in 10 ns bins up to 20 us, by fate class (hit, miss, unknown), over the whole test and
// over the current progress window.
constexpr int kFateHit = 0, kFateMiss = 1, kFatePark = 2;
constexpr int kClasses = 3;
constexpr int kBins = 2000;
constexpr double kBinNs = 10.0;

struct LatencyStats {
  std::vector<long> bins = std::vector<long>(kBins + 1, 0);
  long count = 0;
  double sum = 0.0, max = 0.0;
  // split at lane entry: pins to lane entry, lane entry to result
  double front_sum = 0.0, back_sum = 0.0, front_max = 0.0, back_max = 0.0;
  double worst_front = 0.0, worst_back = 0.0;
  std::array<double, 8> lane_max = {0, 0, 0, 0, 0, 0, 0, 0};
  std::array<long, 8> lane_over = {0, 0, 0, 0, 0, 0, 0, 0};
  long window_count = 0;
  double window_sum = 0.0, window_max = 0.0;
};

std::array<LatencyStats, kClasses> latency;
std::array<long, 3> fate_counts = {0, 0, 0};
long watched_bucket = -1;
long watched_answers = 0;
std::array<long, 3> watched_fates = {0, 0, 0};
const auto wall_start = std::chrono::steady_clock::now();

int latency_class(int fate) { return fate == kFateHit ? 0 : (fate == kFateMiss || fate == kFatePark) ? 1 : 2; }

#ifdef TB_WITH_MODEL
policer::Model model;
#endif

void error(const char* format, ...) {
  errors++;
  if (errors > kMaxPrinted) return;
  va_list args;
  va_start(args, format);
  std::printf("ERROR checker: ");
  std::vprintf(format, args);
  std::printf("\n");
  va_end(args);
  if (errors == kMaxPrinted) std::printf("ERROR checker: further errors are counted, not printed\n");
  std::fflush(stdout);
}

// expected outcome in loopback, where the far end echoes the operation
void echo_outcome(Record& record, uint32_t tag) {
  record.expected_data = false;
  record.expected_read = {0, 0, 0, 0};
  if (record.kind == kKindDescriptor) {
    uint32_t color = record.precolor == 3 ? 2 : record.precolor;
    record.expected_word = (color << 24) | tag;
  } else if (record.kind == kKindWrite) {
    record.expected_word = (1u << 28) | tag;
  } else {
    record.expected_word = (2u << 28) | tag;
    record.expected_data = true;
    record.expected_read = {record.bucket, ~record.bucket, tag, 0x5EEDu};
  }
}

}  // namespace

extern "C" {

void tbc_begin(const char* name) {
  test_name = name;
  records.clear();
  touched.clear();
  last_answer.clear();
  last_stamp.fill(-1);
  open_count = 0;
  table_invalid = false;
  forced_drain = false;
  dropped_by_kind.fill(0);
  dropped_unforced = 0;
  for (auto& stats : latency) stats = LatencyStats();
  fate_counts.fill(0);
  watched_bucket = -1;
  watched_answers = 0;
  watched_fates.fill(0);
#ifdef TB_WITH_MODEL
  model.reset();
#endif
}

void tbc_error(const char* message) { error("%s", message); }

int tbc_errors() { return static_cast<int>(errors); }

void tbc_sent(int kind, int bucket, int length, int precolor, int tag, int write_committed,
              int write_peak, int write_profile) {
  uint32_t key = static_cast<uint32_t>(tag) & 0xFFFFFF;
  if (records.count(key)) {
    error("tag %06x sent twice", key);
    return;
  }
  Record record{};
  record.kind = kind;
  record.bucket = static_cast<uint32_t>(bucket);
  record.length = static_cast<uint32_t>(length);
  record.precolor = static_cast<uint32_t>(precolor);
  record.write_committed = static_cast<uint32_t>(write_committed);
  record.write_peak = static_cast<uint32_t>(write_peak);
  record.write_profile = static_cast<uint32_t>(write_profile);
  record.state = State::Sent;
  record.fate = -1;

  // a reserved opcode is answered by the dispatcher, as table write done with a table error
  if (kind == kKindReserved) {
    record.state = State::Entered;
    record.expected_word = (1u << 28) | (1u << 26) | (2u << 24) | key;
    record.expected_data = false;
    record.expected_read = {0, 0, 0, 0};
  }
  records[key] = record;
  touched.insert(record.bucket);
  sent++;
  open_count++;
}

void tbc_dropped(int tag) {
  uint32_t key = static_cast<uint32_t>(tag) & 0xFFFFFF;
  auto found = records.find(key);
  if (found == records.end()) {
    error("drop for unknown tag %06x", key);
    return;
  }
  if (found->second.state != State::Sent &&
      !(found->second.kind == kKindReserved && found->second.state == State::Entered)) {
    error("tag %06x reported dropped while %s", key, state_name(found->second.state));
    return;
  }
  found->second.state = State::Dropped;
  dropped++;
  open_count--;
}

void tbc_lane_entry(int lane, int kind, int bucket, int set, int cache_tag, int length, int precolor, int tag,
                    int write_committed, int write_peak, int write_profile, int timestamp) {
  uint32_t stamp = static_cast<uint32_t>(timestamp);

  // timestamps rise in lane-entry order
  if (lane < 0 || lane > 7) {
    error("lane entry on lane %d", lane);
    return;
  }
  if (last_stamp[lane] >= 0) {
    uint32_t step = stamp - static_cast<uint32_t>(last_stamp[lane]);
    if (step == 0 || step >= 0x80000000u)
      error("lane %d timestamp %u does not follow %lld", lane, stamp,
            static_cast<long long>(last_stamp[lane]));
  }
  last_stamp[lane] = stamp;

#ifdef TB_WITH_MODEL
  policer::Place place = policer::place(static_cast<uint32_t>(bucket));
  if (static_cast<int>(place.lane) != lane || static_cast<int>(place.set) != set ||
      static_cast<int>(place.tag) != cache_tag)
    error("bucket %06x entered lane %d set %d tag %03x, its place is lane %u set %u tag %03x", bucket, lane,
          set, cache_tag, place.lane, place.set, place.tag);
  policer::Op op{};
  op.kind = static_cast<policer::OpKind>(kind);
  op.bucket = static_cast<uint32_t>(bucket);
  op.length = static_cast<uint32_t>(length);
  op.precolor = static_cast<uint8_t>(precolor);
  op.tag = static_cast<uint32_t>(tag) & 0xFFFFFF;
  op.write_committed = static_cast<uint32_t>(write_committed);
  op.write_peak = static_cast<uint32_t>(write_peak);
  op.write_profile = static_cast<uint16_t>(write_profile);
  op.timestamp = stamp;
#endif

  // sweep visits change the table but give no result
  if (kind == kKindSweep) {
    sweeps++;
#ifdef TB_WITH_MODEL
    if (!table_invalid) model.apply(op);
#endif
    return;
  }
  if (table_invalid) {
    error("tag %06x bucket %06x kind %d entered lane %d while the table is invalid",
          static_cast<uint32_t>(tag) & 0xFFFFFF, bucket, kind, lane);
    return;
  }

  uint32_t key = static_cast<uint32_t>(tag) & 0xFFFFFF;
  auto found = records.find(key);
  if (found == records.end()) {
    error("lane %d took tag %06x, which was never sent", lane, key);
    return;
  }
  Record& record = found->second;
  if (record.state != State::Sent) {
    error("tag %06x entered lane %d while %s", key, lane, state_name(record.state));
    return;
  }
  if (record.kind != kind || record.bucket != static_cast<uint32_t>(bucket) ||
      (kind == kKindDescriptor &&
       (record.length != static_cast<uint32_t>(length) ||
        record.precolor != static_cast<uint32_t>(precolor))) ||
      (kind == kKindWrite &&
       (record.write_committed != static_cast<uint32_t>(write_committed) ||
        record.write_peak != static_cast<uint32_t>(write_peak) ||
        record.write_profile != static_cast<uint32_t>(write_profile)))) {
    error("tag %06x entered lane %d as kind %d bucket %06x length %d precolor %d, sent as kind %d bucket %06x length %u precolor %u",
          key, lane, kind, bucket, length, precolor, record.kind, record.bucket, record.length,
          record.precolor);
  }
  record.state = State::Entered;
  entered++;

#ifdef TB_WITH_MODEL
  policer::Outcome outcome = model.apply(op);
  record.expected_word = outcome.result_word;
  record.expected_data = outcome.has_read_data;
  record.expected_read = outcome.read_data;
#else
  echo_outcome(record, key);
#endif
}

void tbc_result(int word, int has_data, int data0, int data1, int data2, int data3) {
  uint32_t value = static_cast<uint32_t>(word);
  uint32_t key = value & 0xFFFFFF;
  uint32_t status = (value >> 26) & 3;
  auto found = records.find(key);
  if (found == records.end()) {
    error("result %08x for unknown tag %06x", value, key);
    return;
  }
  Record& record = found->second;

  // check the exact word of a drop by a forced core reset
  if (forced_drain && status == 2 && record.kind != kKindReserved &&
      (record.state == State::Sent || record.state == State::Entered)) {
    uint32_t expected = (static_cast<uint32_t>(record.kind) << 28) | (2u << 26) | (2u << 24) | key;
    bool want_data = record.kind == kKindRead;
    if (value != expected)
      error("tag %06x bucket %06x kind %d: dropped as %08x, expected %08x", key, record.bucket, record.kind,
            value, expected);
    if (static_cast<bool>(has_data) != want_data || (has_data && (data0 | data1 | data2 | data3) != 0))
      error("tag %06x: dropped with read data %s %08x %08x %08x %08x", key, has_data ? "present" : "absent",
            data3, data2, data1, data0);
    record.state = State::Dropped;
    dropped_status++;
    dropped_by_kind[record.kind]++;
    open_count--;
    return;
  }

  // a dropped status is an answer only for an operation that never entered a lane
  if (status == 2 && record.state == State::Sent) {
    dropped_unforced++;
    record.state = State::Dropped;
    dropped_status++;
    open_count--;
    return;
  }

  // While the table is invalid the core answers without a lane, with a fixed word per kind.
  if ((table_invalid || forced_drain) && record.state == State::Sent) {
    uint32_t expected = record.kind == kKindWrite  ? 0x16000000u
                        : record.kind == kKindRead ? 0x24000000u
                                                   : 0x06000000u;
    expected |= key;
    bool want_data = record.kind == kKindRead;
    if (value != expected)
      error("tag %06x bucket %06x kind %d: result %08x while the table is invalid, expected %08x", key,
            record.bucket, record.kind, value, expected);
    if (static_cast<bool>(has_data) != want_data || (has_data && (data0 | data1 | data2 | data3) != 0))
      error("tag %06x: read data %s %08x %08x %08x %08x while the table is invalid", key,
            has_data ? "present" : "absent", data3, data2, data1, data0);
    record.state = State::Answered;
    answered++;
    open_count--;
    return;
  }
  if (record.state != State::Entered) {
    error("result %08x for tag %06x while %s", value, key, state_name(record.state));
    return;
  }
  record.state = State::Answered;
  answered++;
  open_count--;
  if (static_cast<long>(record.bucket) == watched_bucket && record.kind == kKindDescriptor) watched_answers++;
  last_answer[(uint64_t{record.bucket} << 3) | static_cast<uint64_t>(record.kind)] = {
      value, static_cast<uint32_t>(data0), static_cast<uint32_t>(data1), static_cast<uint32_t>(data2),
      static_cast<uint32_t>(data3)};

  if (value != record.expected_word) {
    error("tag %06x bucket %06x kind %d: result %08x, model %08x", key, record.bucket, record.kind,
          value, record.expected_word);
  }
  if (static_cast<bool>(has_data) != record.expected_data) {
    error("tag %06x: read data %s, model %s", key, has_data ? "present" : "absent",
          record.expected_data ? "present" : "absent");
  } else if (has_data) {
    std::array<uint32_t, 4> got = {static_cast<uint32_t>(data0), static_cast<uint32_t>(data1),
                                   static_cast<uint32_t>(data2), static_cast<uint32_t>(data3)};
    if (got != record.expected_read) {
      error("tag %06x bucket %06x read %08x %08x %08x %08x, model %08x %08x %08x %08x", key,
            record.bucket, got[3], got[2], got[1], got[0], record.expected_read[3],
            record.expected_read[2], record.expected_read[1], record.expected_read[0]);
    }
  }
  if (record.kind == kKindDescriptor) {
    uint32_t color = (value >> 24) & 3;
    if (status == 1) table_errors++;
    else if (color < 3) colors[color]++;
  }
}

int tbc_open() { return static_cast<int>(open_count); }

int tbc_report() {
  int shown = 0;
  long open = 0;
  for (const auto& item : records) {
    if (item.second.state == State::Sent || item.second.state == State::Entered) {
      open++;
      if (shown++ < 10)
        std::printf("ERROR checker: tag %06x bucket %06x kind %d left %s\n", item.first,
                    item.second.bucket, item.second.kind, state_name(item.second.state));
    }
  }
  if (open) {
    errors += open;
    std::printf("ERROR checker: %ld operations neither answered nor reported dropped\n", open);
  }
  if (dropped_unforced) {
    errors += dropped_unforced;
    std::printf("ERROR checker: %ld results with status dropped outside a forced core reset\n", dropped_unforced);
  }
  std::printf("checker: %s sent %ld, entered %ld, answered %ld, dropped %ld (%ld by status), sweeps %ld\n",
              test_name.c_str(), sent, entered, answered, dropped + dropped_status, dropped_status,
              sweeps);
  std::printf("checker: colors green %ld, yellow %ld, red %ld, table errors %ld, errors %ld\n",
              colors[0], colors[1], colors[2], table_errors, errors);
  std::fflush(stdout);
  return static_cast<int>(errors);
}

// outcome of an operation that entered a lane, for the lane stand-in
int tbc_expected(int tag, int* data0, int* data1, int* data2, int* data3) {
  uint32_t key = static_cast<uint32_t>(tag) & 0xFFFFFF;
  auto found = records.find(key);
  *data0 = *data1 = *data2 = *data3 = 0;
  if (found == records.end() || found->second.state != State::Entered) {
    error("lane stand-in asked for tag %06x, which has not entered a lane", key);
    return 0;
  }
  *data0 = static_cast<int>(found->second.expected_read[0]);
  *data1 = static_cast<int>(found->second.expected_read[1]);
  *data2 = static_cast<int>(found->second.expected_read[2]);
  *data3 = static_cast<int>(found->second.expected_read[3]);
  return static_cast<int>(found->second.expected_word);
}

// A reset through the pin answers nothing, so every open operation counts as dropped.
int tbc_power_on() {
  int count = 0;
  for (auto& item : records) {
    if (item.second.state == State::Sent || item.second.state == State::Entered) {
      item.second.state = State::Dropped;
      count++;
    }
  }
  dropped += count;
  open_count = 0;
  last_stamp.fill(-1);
  return count;
}

int tbc_is_open(int tag) {
  auto found = records.find(static_cast<uint32_t>(tag) & 0xFFFFFF);
  return found != records.end() &&
         (found->second.state == State::Sent || found->second.state == State::Entered);
}

int tbc_sweeps() { return static_cast<int>(sweeps); }

void tbc_table_invalid(int on) { table_invalid = on != 0; }

void tbc_forced_drain(int on) { forced_drain = on != 0; }

// results with status dropped by a forced core reset, of one kind or of all (-1)
int tbc_dropped_by_status(int kind) {
  if (kind >= 0 && kind < 3) return static_cast<int>(dropped_by_kind[kind]);
  return static_cast<int>(dropped_by_kind[0] + dropped_by_kind[1] + dropped_by_kind[2] + dropped_unforced);
}

double tbc_wall_seconds() {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
}

// fate of a new operation at FT: 0 hit, 1 miss, 2 park
void tbc_fate(int tag, int fate, double now_ns) {
  auto found = records.find(static_cast<uint32_t>(tag) & 0xFFFFFF);
  if (found == records.end() || fate < 0 || fate > 2) {
    error("fate %d for unknown tag %06x", fate, static_cast<uint32_t>(tag) & 0xFFFFFF);
    return;
  }
  found->second.fate = fate;
  found->second.entry_ns = now_ns;
  fate_counts[fate]++;
  if (static_cast<long>(found->second.bucket) == watched_bucket) watched_fates[fate]++;
}

int tbc_fate_count(int fate) { return (fate >= 0 && fate < 3) ? static_cast<int>(fate_counts[fate]) : 0; }

// Record the latency of a descriptor, from its word at the receive pins to the CRC word of its
// result frame. Commands are not counted.
void tbc_latency(int tag, double latency_ns, double now_ns) {
  auto found = records.find(static_cast<uint32_t>(tag) & 0xFFFFFF);
  if (found == records.end() || found->second.kind != kKindDescriptor) return;
  LatencyStats& stats = latency[latency_class(found->second.fate)];
  if (found->second.fate >= 0) {
    double front = found->second.entry_ns - (now_ns - latency_ns);
    double back = now_ns - found->second.entry_ns;
    stats.front_sum += front;
    stats.back_sum += back;
    stats.front_max = std::max(stats.front_max, front);
    stats.back_max = std::max(stats.back_max, back);
    if (latency_ns > stats.max) {
      stats.worst_front = front;
      stats.worst_back = back;
    }
  }
#ifdef TB_WITH_MODEL
  {
    uint32_t lane = policer::place(found->second.bucket).lane & 7;
    stats.lane_max[lane] = std::max(stats.lane_max[lane], latency_ns);
    if (latency_ns > (latency_class(found->second.fate) == 0 ? 1000.0 : 5000.0)) stats.lane_over[lane]++;
  }
#endif
  int bin = static_cast<int>(latency_ns / kBinNs);
  stats.bins[std::min(std::max(bin, 0), kBins)]++;
  stats.count++;
  stats.sum += latency_ns;
  stats.max = std::max(stats.max, latency_ns);
  stats.window_count++;
  stats.window_sum += latency_ns;
  stats.window_max = std::max(stats.window_max, latency_ns);
}

int tbc_latency_count(int cls) { return (cls >= 0 && cls < kClasses) ? static_cast<int>(latency[cls].count) : 0; }

double tbc_latency_max(int cls) { return (cls >= 0 && cls < kClasses) ? latency[cls].max : 0.0; }

double tbc_latency_mean(int cls) {
  if (cls < 0 || cls >= kClasses || latency[cls].count == 0) return 0.0;
  return latency[cls].sum / latency[cls].count;
}

// upper edge of the bin that holds the given fraction of results
double tbc_latency_quantile(int cls, double fraction) {
  if (cls < 0 || cls >= kClasses || latency[cls].count == 0) return 0.0;
  long wanted = static_cast<long>(fraction * latency[cls].count + 0.999999);
  long seen = 0;
  for (int bin = 0; bin <= kBins; bin++) {
    seen += latency[cls].bins[bin];
    if (seen >= wanted) return bin == kBins ? latency[cls].max : (bin + 1) * kBinNs;
  }
  return latency[cls].max;
}

int tbc_window_count(int cls) { return (cls >= 0 && cls < kClasses) ? static_cast<int>(latency[cls].window_count) : 0; }

double tbc_window_max(int cls) { return (cls >= 0 && cls < kClasses) ? latency[cls].window_max : 0.0; }

double tbc_window_mean(int cls) {
  if (cls < 0 || cls >= kClasses || latency[cls].window_count == 0) return 0.0;
  return latency[cls].window_sum / latency[cls].window_count;
}

// start the latency figures afresh, at the end of settling
void tbc_latency_clear() {
  for (auto& stats : latency) stats = LatencyStats();
}

void tbc_window_clear() {
  for (auto& stats : latency) {
    stats.window_count = 0;
    stats.window_sum = 0.0;
    stats.window_max = 0.0;
  }
}

// print the distribution of each class in 100 ns steps, empty steps left out
void tbc_latency_report() {
  const char* names[kClasses] = {"hit", "miss", "unclassified"};
  for (int cls = 0; cls < kClasses; cls++) {
    const LatencyStats& stats = latency[cls];
    if (stats.count == 0) continue;
    std::printf("latency %s: %ld results, mean %.0f ns, p50 %.0f, p90 %.0f, p99 %.0f, p99.9 %.0f, p99.99 %.0f, max %.0f ns\n",
                names[cls], stats.count, stats.sum / stats.count, tbc_latency_quantile(cls, 0.5),
                tbc_latency_quantile(cls, 0.9), tbc_latency_quantile(cls, 0.99), tbc_latency_quantile(cls, 0.999),
                tbc_latency_quantile(cls, 0.9999), stats.max);
    if (cls < 2)
      std::printf("latency %s: pins to lane entry mean %.0f max %.0f ns, lane entry to result mean %.0f max %.0f ns, slowest result %.0f + %.0f ns\n",
                  names[cls], stats.front_sum / stats.count, stats.front_max, stats.back_sum / stats.count,
                  stats.back_max, stats.worst_front, stats.worst_back);
    if (cls < 2) {
      std::printf("latency %s: by lane, max and count above %s:", names[cls], cls == 0 ? "1 us" : "5 us");
      for (int lane = 0; lane < 8; lane++) std::printf(" %d: %.0f ns %ld", lane, stats.lane_max[lane], stats.lane_over[lane]);
      std::printf("\n");
    }
    for (int step = 0; step < kBins / 10; step++) {
      long count = 0;
      for (int bin = step * 10; bin < step * 10 + 10; bin++) count += stats.bins[bin];
      if (count) std::printf("latency %s: %5d to %5d ns %10ld\n", names[cls], step * 100, step * 100 + 100, count);
    }
    if (stats.bins[kBins]) std::printf("latency %s: above %d ns %10ld\n", names[cls], kBins * 10, stats.bins[kBins]);
  }
  std::fflush(stdout);
}

// answers and fates of one bucket
void tbc_watch_bucket(int bucket) { watched_bucket = bucket; }

int tbc_watched_answers() { return static_cast<int>(watched_answers); }

int tbc_watched_fate_count(int fate) { return (fate >= 0 && fate < 3) ? static_cast<int>(watched_fates[fate]) : 0; }

int tbc_entered() { return static_cast<int>(entered); }

// the last answer of one kind on a bucket, for tests that look at the words themselves
int tbc_last_answer(int bucket, int kind, int* word, int* data0, int* data1, int* data2, int* data3) {
  auto found = last_answer.find((uint64_t{static_cast<uint32_t>(bucket)} << 3) | static_cast<uint64_t>(kind));
  *word = *data0 = *data1 = *data2 = *data3 = 0;
  if (found == last_answer.end()) return 0;
  *word = static_cast<int>(found->second[0]);
  *data0 = static_cast<int>(found->second[1]);
  *data1 = static_cast<int>(found->second[2]);
  *data2 = static_cast<int>(found->second[3]);
  *data3 = static_cast<int>(found->second[4]);
  return 1;
}

int tbc_touched_count() {
  touched_list.assign(touched.begin(), touched.end());
  return static_cast<int>(touched_list.size());
}

int tbc_touched_bucket(int index) {
  if (index < 0 || index >= static_cast<int>(touched_list.size())) return -1;
  return static_cast<int>(touched_list[index]);
}

#ifdef TB_WITH_MODEL

void tbc_set_profile(int index, int cir, int pir, int cbs, int pbs, int mode) {
  policer::Profile profile{};
  profile.cir = static_cast<uint32_t>(cir);
  profile.pir = static_cast<uint32_t>(pir);
  profile.cbs = static_cast<uint32_t>(cbs);
  profile.pbs = static_cast<uint32_t>(pbs);
  profile.mode = static_cast<uint8_t>(mode);
  model.set_profile(static_cast<uint32_t>(index), profile);
}

void tbc_preload(int bucket, long long committed, long long peak, int last_visit, int profile) {
  policer::Entry entry{};
  entry.committed = static_cast<uint64_t>(committed);
  entry.peak = static_cast<uint64_t>(peak);
  entry.last_visit = static_cast<uint32_t>(last_visit);
  entry.profile = static_cast<uint16_t>(profile);
  model.preload(static_cast<uint32_t>(bucket), entry);
}

void tbc_mark_uncorrectable(int bucket) { model.mark_uncorrectable(static_cast<uint32_t>(bucket)); }

// take an entry as SDRAM holds it, as a fill would decode it
void tbc_resync(int bucket, int word0, int word1, int word2, int word3) {
  uint64_t low = static_cast<uint32_t>(word0) | (uint64_t{static_cast<uint32_t>(word1)} << 32);
  uint64_t high = static_cast<uint32_t>(word2) | (uint64_t{static_cast<uint32_t>(word3)} << 32);
  policer::DecodeResult result = policer::decode(low, high);
  if (result.status == policer::DecodeStatus::Uncorrectable) {
    model.preload(static_cast<uint32_t>(bucket), result.entry);
    model.mark_uncorrectable(static_cast<uint32_t>(bucket));
  } else {
    model.preload(static_cast<uint32_t>(bucket), result.entry);
  }
}

void tbc_encode(int bucket, int* word0, int* word1, int* word2, int* word3) {
  std::array<uint64_t, 2> bits = policer::encode(model.entry(static_cast<uint32_t>(bucket)));
  *word0 = static_cast<int>(bits[0] & 0xFFFFFFFFu);
  *word1 = static_cast<int>(bits[0] >> 32);
  *word2 = static_cast<int>(bits[1] & 0xFFFFFFFFu);
  *word3 = static_cast<int>(bits[1] >> 32);
}

int tbc_lane_of(int bucket) { return static_cast<int>(policer::place(static_cast<uint32_t>(bucket)).lane); }

int tbc_entry_index_of(int bucket) {
  return static_cast<int>(policer::place(static_cast<uint32_t>(bucket)).entry_index);
}

#else

// Loopback builds have no reference model, so the table calls fail loudly.
void tbc_set_profile(int, int, int, int, int, int) { error("no reference model in this build"); }
void tbc_preload(int, long long, long long, int, int) { error("no reference model in this build"); }
void tbc_mark_uncorrectable(int) { error("no reference model in this build"); }
void tbc_resync(int, int, int, int, int) { error("no reference model in this build"); }
void tbc_encode(int, int* word0, int* word1, int* word2, int* word3) {
  *word0 = *word1 = *word2 = *word3 = 0;
  error("no reference model in this build");
}
int tbc_lane_of(int) {
  error("no reference model in this build");
  return -1;
}
int tbc_entry_index_of(int) {
  error("no reference model in this build");
  return -1;
}

#endif

}  // extern "C"
