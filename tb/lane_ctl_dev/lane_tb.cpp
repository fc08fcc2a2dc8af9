// Meter lane development bench

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <string>
#include <unordered_map>
#include <vector>

#include "Vmeter_lane.h"
#include "Vmeter_lane___024root.h"
#include "policer_model.h"
#include "verilated.h"

using policer::Entry;
using policer::Model;
using policer::Op;
using policer::OpKind;
using policer::Profile;

// ---------------------------------------------------------------------------
// packed port fields

template <std::size_t N>
static uint64_t get_field(const VlWide<N>& wide, int low, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; i++) {
    int bit = low + i;
    value |= uint64_t((wide[bit / 32] >> (bit % 32)) & 1u) << i;
  }
  return value;
}

template <std::size_t N>
static void set_field(VlWide<N>& wide, int low, int width, uint64_t value) {
  for (int i = 0; i < width; i++) {
    int bit = low + i;
    uint32_t mask = 1u << (bit % 32);
    if ((value >> i) & 1u) wide[bit / 32] |= mask;
    else wide[bit / 32] &= ~mask;
  }
}

using Code = std::array<uint64_t, 2>;

// Drive the lane's power-on reset where the lane has that port.
template <typename Lane>
static auto set_por(Lane& lane, int value, int) -> decltype(lane.por = value, void()) {
  lane.por = value;
}
template <typename Lane>
static void set_por(Lane&, int, long) {}

// The fate of an operation entering the lane, 0 hit, 1 miss, 2 park. A lane without a fate port
// pulses its counts as the operation enters.
template <typename Lane>
static auto fate_of(Lane& lane, int) -> decltype(int(lane.trace_fate)) {
  return int(lane.trace_fate);
}
template <typename Lane>
static int fate_of(Lane& lane, long) {
  return lane.stat_miss ? 1 : lane.stat_park ? 2 : 0;
}

// lane_op_t bit positions, from the least significant field
enum {
  OP_TIMESTAMP = 0, OP_WRITE_PROFILE = 32, OP_WRITE_PEAK = 42, OP_WRITE_COMMITTED = 65,
  OP_RESULT_TAG = 88, OP_PRECOLOR = 112, OP_LENGTH = 114, OP_TAG = 128, OP_SET = 140,
  OP_BUCKET = 148, OP_KIND = 171
};

static void put_op(VlWide<6>& wide, const Op& op) {
  policer::Place place = policer::place(op.bucket);
  set_field(wide, OP_TIMESTAMP, 32, 0);
  set_field(wide, OP_WRITE_PROFILE, 10, op.write_profile);
  set_field(wide, OP_WRITE_PEAK, 23, op.write_peak);
  set_field(wide, OP_WRITE_COMMITTED, 23, op.write_committed);
  set_field(wide, OP_RESULT_TAG, 24, op.tag);
  set_field(wide, OP_PRECOLOR, 2, op.precolor);
  set_field(wide, OP_LENGTH, 14, op.length);
  set_field(wide, OP_TAG, 12, place.tag);
  set_field(wide, OP_SET, 8, place.set);
  set_field(wide, OP_BUCKET, 23, op.bucket);
  set_field(wide, OP_KIND, 2, static_cast<uint64_t>(op.kind));
}

static Op get_op(const VlWide<6>& wide) {
  Op op{};
  op.kind = static_cast<OpKind>(get_field(wide, OP_KIND, 2));
  op.bucket = get_field(wide, OP_BUCKET, 23);
  op.length = get_field(wide, OP_LENGTH, 14);
  op.precolor = get_field(wide, OP_PRECOLOR, 2);
  op.tag = get_field(wide, OP_RESULT_TAG, 24);
  op.write_committed = get_field(wide, OP_WRITE_COMMITTED, 23);
  op.write_peak = get_field(wide, OP_WRITE_PEAK, 23);
  op.write_profile = get_field(wide, OP_WRITE_PROFILE, 10);
  op.timestamp = get_field(wide, OP_TIMESTAMP, 32);
  return op;
}

// ---------------------------------------------------------------------------
// scenarios

struct Scenario {
  const char* name;
  int sets;            // sets the bucket pool spreads over
  int per_set;         // buckets per set
  int hot_percent;     // share of operations on the first bucket
  int latency_min, latency_max;
  int reset_every;     // mean cycles between sdram resets, 0 for none
  int sweep_percent;   // chance per cycle of a sweep operation
  int write_percent, read_percent;
  int gap_max;         // idle cycles between input operations
  int sweep_write_percent;  // share of sweep-port offers that are table writes
  int write_latency_min, write_latency_max;  // SDRAM writes, 0 to take the read latency
  int refuse_percent;  // chance per cycle that the request port starts a refusal stretch
  int refuse_min, refuse_max;
  bool timed;          // results must keep coming within the progress window
  bool queue_behind_writes;  // operations on other buckets must queue behind table writes
  bool flush;          // drain and write back the cache, reset the lane, then read back from SDRAM
  bool drop;           // SDRAM stops before the drain, which is then forced
  int gap_min;         // fewest idle cycles between input operations
  bool sweep_when_full;  // offer sweep operations only while the park list or the miss table is full
  int drop_delay;      // SDRAM keeps running and the drain is forced this many cycles or up to twice as
                       // many after it starts, 0 to stop SDRAM first
  bool late_fill;      // hold one fill across the forced drain and complete it after the lane's reset
  bool pattern;        // one operation a cycle in a fixed turn: 5 of every 17 on the first bucket, 3 on each
                       // of the next four
  int miss_bound;      // cycles from a miss's entry to its result, 0 for no bound
  bool drop_no_entry;  // the miss table must never grow while the lane drops
  bool overtake;       // scripted: a miss waits for a way, and a later miss on its set takes a lower entry
  int replay_bound;    // most cycles without a result while an operation that was open on a bucket when its
                       // fill returned is still open, 0 for no bound
  bool expiry;         // after the drain and core reset, traffic across the in-flight flags' expiry
  bool held_epoch;     // the stopped SDRAM is a channel in its sdram reset, released after the flags' expiry
  bool force_in_count; // force a drain inside the flags' count after a core reset, which the lane forbids
};

// The counterexample traces of the lane models are in tests/cases/murphi. Most scenarios below
// recreate the conditions of one of them on the full lane, and the comment above each names its case.
static const Scenario kScenarios[] = {
  {"random", 3, 8, 20, 10, 300, 6000, 2, 4, 4, 2},
  // message_reissue_order.txt: two buckets of one set evict each other around sdram resets
  {"reissue", 1, 6, 0, 100, 900, 1500, 0, 5, 3, 3},
  // pipeline_forward_distance.txt: a hot bucket that misses, arrivals at every distance
  {"forward", 1, 6, 60, 10, 120, 0, 1, 3, 3, 10},
  // pipeline_miss_waits_at_ft.txt: more missing buckets in a set than ways, sweeps among them
  {"no_victim", 1, 9, 0, 200, 600, 0, 5, 3, 3, 1},
  // pipeline_victim_pinned_by_is.txt: sweep misses against a set pinned by writes and arrivals
  {"pinned", 1, 5, 40, 20, 200, 0, 15, 20, 3, 1},
  // pipeline_claim_overtaken.txt: misses wait for ways of one set while freed ways are claimed
  {"claim_order", 1, 12, 0, 150, 450, 0, 3, 2, 2, 2},
  // table writes on the sweep port, as bulk initialisation sends them, must never be answered
  {"sweep_write", 2, 6, 30, 10, 300, 0, 10, 4, 4, 2, 50},
  // write-backs held by a refusing request port while evicted buckets miss again and wait to fill
  {"refill_pending", 2, 6, 20, 20, 100, 0, 2, 3, 3, 1, 0, 120, 240, 3, 100, 300, true, false},
  // the same with sdram resets, so held write-backs and fills are sent again in a new epoch
  {"refill_reset", 2, 6, 20, 20, 100, 4000, 2, 3, 3, 1, 0, 120, 240, 3, 100, 300, true, false},
  // table writes on many buckets, with operations on other buckets queued behind each one
  {"write_stall", 12, 5, 10, 10, 150, 0, 2, 20, 5, 0, 0, 60, 200, 0, 0, 0, true, true},
  // a drain that starts with misses and parked operations open, over most of the cache
  {"flush", 96, 5, 5, 20, 300, 0, 3, 4, 4, 1, 0, 0, 0, 0, 0, 0, false, false, true},
  // the same with sdram resets, so write-backs of the walk are sent again in a new epoch
  {"flush_reset", 96, 5, 5, 20, 300, 3000, 3, 4, 4, 1, 0, 0, 0, 0, 0, 0, false, false, true},
  // SDRAM stops executing, so fills and write-backs hang and the drain must be forced
  {"flush_drop", 24, 5, 30, 20, 300, 0, 3, 4, 4, 0, 0, 0, 0, 0, 0, 0, false, false, true, true},
  // pipeline_sweep_after_reject.txt: a sweep operation offered while the park list is full, during
  // fills longer than 128 arrivals
  {"sweep_reject", 1, 5, 90, 500, 600, 0, 5, 0, 0, 0, 0, 0, 0, 0, 0, 0, false, false, false, false, 0, true},
  // the same with the miss table full of buckets in their own sets
  {"sweep_reject_entries", 20, 6, 0, 500, 600, 0, 5, 0, 0, 0, 0, 0, 0, 0, 0, 0, false, false, false, false, 0,
   true},
  // pipeline variant 18: chains of one to three end with an input operation on the bucket right behind
  {"chain_end", 1, 5, 70, 40, 60, 0, 0, 10, 3, 1},
  // the review's stale search: the operation ahead held in IS by a table write on its set while the
  // last replay passes FT
  {"chain_stall", 1, 5, 60, 40, 60, 0, 0, 30, 3, 1},
  // pipeline variant 20 and message variant 18: waiting entries claim ways that last replays pin
  {"claim_pinned", 1, 5, 50, 60, 120, 0, 0, 3, 3, 2},
  // pipeline variant 22: operations on an evicted bucket right behind the miss that retags its way
  {"retag_window", 1, 5, 0, 20, 100, 0, 0, 3, 3, 0},
  // pipeline variant 23: operations nine to eleven cycles apart, the previous one in DW
  {"dw_forward", 1, 5, 80, 20, 100, 0, 0, 3, 3, 11, 0, 0, 0, 0, 0, 0, false, false, false, false, 9},
  // the review's drop edge: a drain forced 60 to 119 cycles after it starts, with SDRAM running,
  // so misses and claims pass FT around the cycle in which dropping starts
  {"drop_busy", 4, 6, 40, 20, 200, 0, 3, 4, 4, 1, 0, 0, 0, 0, 0, 0, false, false, true, true, 0, false, 60},
  // message variant 17: a fill sent before a forced drain completes after the lane's reset, once the
  // lane has sent a fill with the same entry number or 3,000 cycles have passed
  {"drop_late_fill", 24, 5, 30, 20, 300, 0, 3, 4, 4, 0, 0, 0, 0, 0, 0, 0, false, false, true, true, 0, false, 0,
   true},
  // the review's claim starved by rival hits: one operation a cycle on five buckets of one set, so
  // hits pin every way. The lane asserts that a way is taken within 100 cycles of its freeing, and
  // each miss must be answered within the miss budget, which also covers the rivals' chains that
  // hold the ways until they end.
  {"claim_starve", 1, 5, 0, 40, 60, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, false, false, false, false, 0, false, 0, false,
   true, 450},
  // the review's reject in the cycle of a fill's pick: a full miss table while fills return
  {"reject_pick", 20, 6, 0, 20, 80, 0, 0, 0, 0, 0},
  // drop_busy, where a miss that passes FT while the lane drops must take no miss-table entry
  {"drop_no_entry", 4, 6, 40, 20, 200, 0, 3, 4, 4, 1, 0, 0, 0, 0, 0, 0, false, false, true, true, 0, false, 60, false,
   false, 0, true},
  // pipeline_claim_overtaken.txt: four rivals hold the ways of a set with fills that return 1,000
  // cycles apart, a fifth bucket waits for a way, and a sixth misses after it in a lower entry. The
  // first way that frees must go to the bucket that waited first.
  {"claim_overtaken", 2, 6, 0, 30, 60, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, false, false, false, false, 0, false, 0, false,
   false, 0, false, true},
  // pipeline variant 32: a full miss table on three crowded sets, with entries waiting for ways that
  // installed entries hold, while the request port refuses for long stretches. Operations that miss
  // are rejected again and again and the waiting entries' claims fail each time, yet results must
  // keep coming while operations parked behind a returned fill are open.
  {"replay_starve", 3, 6, 0, 20, 80, 0, 5, 4, 4, 1, 0, 0, 0, 1, 2000, 4000, false, false, false, false, 0, false, 0,
   false, false, 0, false, false, 450},
  // message variant 21: fills and write-backs sent after a core reset are in flight across the expiry
  // of the flags 2^15 cycles later, with a send and a completion in the expiry cycle itself
  {"flag_expiry", 3, 8, 10, 20, 200, 3000, 2, 4, 4, 2, 0, 0, 0, 0, 0, 0, false, false, true, false, 0, false, 0,
   false, false, 0, false, false, 0, true},
  // a fill sent before a forced drain stays in a channel held in its sdram reset past the flags' expiry,
  // its entry goes to a fresh bucket, and the release discards the old epoch
  {"expiry_held_epoch", 24, 5, 30, 20, 300, 3000, 3, 4, 4, 0, 0, 0, 0, 0, 0, 0, false, false, true, true, 0, false,
   0, false, false, 0, false, false, 0, false, true},
  // Not a passing scenario: a drain forced 4,500 cycles after a core reset, which the lane's assertion
  // must stop. The host cannot do this, because the forcing comes 90,000 cycles after its request.
  {"drop_in_count", 3, 8, 10, 20, 200, 0, 2, 4, 4, 2, 0, 0, 0, 0, 0, 0, false, false, true, false, 0, false, 0,
   false, false, 0, false, false, 0, false, false, true},
};

// A result is due within the 5 us miss budget (450 core cycles), which covers sending the fill,
// its SDRAM round trip and the replays. The bench's slowest fill, a read queued behind a write to
// its own index, takes at most 340 cycles in the refill scenarios and 350 in write_stall, inside
// the 4 us share of the fill (360 cycles). A refusal stretch adds its own length, and a request
// meets at most one, because the port then takes every request for 64 cycles, enough for 16
// write-backs and 16 fills at one per two cycles.
constexpr int kMissBudgetCycles = 450;
constexpr int kOpenAfterRefusal = 64;

// The lane clears the in-flight flags of its free entries and slots at the 2^15th edge after a core
// reset ends. Offsets below are in cycles from that edge. Requests taken from 300 to 150 cycles
// before it complete after it, with the fills due two cycles ahead so that one of them reaches the
// flags at the edge. The request port then stays closed while requests pile up in the lane, and it
// takes one two cycles ahead, so that the empty register is loaded again at the edge. The staged
// write-back goes ahead of a fill, so the request loaded at the edge is mostly a write-back. Later
// the write completions and then all completions are held, so that every entry and slot must be
// taken again.
constexpr uint64_t kExpiryEdges = uint64_t(1) << 15;
constexpr size_t kMissEntries = 16, kWriteBackSlots = 16;
constexpr int64_t kShapeFrom = -300, kClosedFrom = -150, kClosedTo = -3;
constexpr int64_t kHoldWritesFrom = 600, kHoldWritesTo = 2600, kHoldAllFrom = 3000, kHoldAllTo = 3800;
constexpr int64_t kExpiryTail = 5000, kCloseWindow = 400, kReleaseAfter = 4000;
// drop_in_count: the drain is requested this many cycles after the core reset and forced 500 later
constexpr uint64_t kInCountRequest = 4000;

// ---------------------------------------------------------------------------

struct Record {
  Op op;
  bool mark;        // set the poison mark as an uncorrectable read would
  bool applied;
};

struct Pending {
  uint64_t serial;
  uint64_t sent;
  uint64_t due;
  int epoch;
  bool write;
  int id;
  uint32_t index;
  Code data;
};

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  const char* scenario_name = argc > 1 ? argv[1] : "random";
  unsigned seed = argc > 2 ? std::strtoul(argv[2], nullptr, 0) : 1;
  long operations = argc > 3 ? std::strtol(argv[3], nullptr, 0) : 20000;

  const Scenario* scenario = nullptr;
  for (const Scenario& s : kScenarios)
    if (std::strcmp(s.name, scenario_name) == 0) scenario = &s;
  if (!scenario) {
    std::printf("lane_tb: unknown scenario %s\n", scenario_name);
    return 2;
  }
  std::printf("lane_tb: scenario %s, seed %u, %ld operations\n", scenario->name, seed, operations);

  // Break the SDRAM model on request to show that the checks catch it. "order" lets a request that
  // is due overtake an older one to its own index, and "drop" loses the completion of the 100th fill.
  // "quiet" offers nothing after the core reset of flag_expiry, and "stale" completes a fill held
  // in expiry_held_epoch in the current epoch once its entry has gone to another bucket.
  std::string fault = std::getenv("LANE_TB_FAULT") ? std::getenv("LANE_TB_FAULT") : "";
  if (!fault.empty() && fault != "order" && fault != "drop" && fault != "quiet" && fault != "stale") {
    std::printf("lane_tb: unknown LANE_TB_FAULT %s\n", fault.c_str());
    return 2;
  }
  if (!fault.empty()) std::printf("lane_tb: SDRAM model fault '%s' injected\n", fault.c_str());
  bool break_order = fault == "order", drop_fill = fault == "drop";
  long progress_window = 50000;
  if (scenario->timed) progress_window = kMissBudgetCycles + scenario->refuse_max;
  std::printf("lane_tb: a result is due within %ld cycles while operations are open\n", progress_window);

  std::mt19937_64 rng(seed);
  auto chance = [&](int percent) { return int(rng() % 100) < percent; };
  auto between = [&](int low, int high) { return low + int(rng() % uint64_t(high - low + 1)); };

  // profiles, one in eight with a reserved mode
  Model model;
  std::vector<Profile> profiles(policer::kProfiles);
  for (unsigned i = 0; i < policer::kProfiles; i++) {
    Profile p{};
    p.cir = uint32_t(rng() % 0x20000);
    p.pir = p.cir + uint32_t(rng() % 0x20000);
    p.cbs = 1500 + uint32_t(rng() % 60000);
    p.pbs = p.cbs + uint32_t(rng() % 60000);
    p.mode = (i % 8 == 7) ? 1 : 0;
    if (i == 0) p.mode = 0;
    profiles[i] = p;
    model.set_profile(i, p);
  }

  // bucket pool in lane 0, in a few colliding sets
  std::vector<uint32_t> pool;
  std::map<std::pair<uint32_t, uint32_t>, uint32_t> by_place;
  {
    std::map<uint32_t, int> taken;
    uint32_t first_set = uint32_t(rng() % 200);
    if (first_set + uint32_t(scenario->sets) > 256) first_set = 256 - uint32_t(scenario->sets);
    for (uint32_t bucket = uint32_t(rng() % 1000); pool.size() < size_t(scenario->sets * scenario->per_set);
         bucket++) {
      policer::Place place = policer::place(bucket);
      if (place.lane != 0 || place.set < first_set || place.set >= first_set + uint32_t(scenario->sets)) continue;
      if (taken[place.set] >= scenario->per_set) continue;
      taken[place.set]++;
      pool.push_back(bucket);
      by_place[{place.set, place.tag}] = bucket;
    }
  }

  uint32_t watch = std::getenv("LANE_TB_WATCH") ? std::strtoul(std::getenv("LANE_TB_WATCH"), nullptr, 0) : ~0u;
  uint32_t watch_index = ~0u;
  if (watch != ~0u) {
    policer::Place place = policer::place(watch);
    watch_index = place.entry_index;
  }

  Vmeter_lane lane;
  uint32_t now = 0xFFFF0000u + uint32_t(rng() % 0x8000);
  uint64_t cycle = 0;
  auto tick = [&]() {
    lane.clk = 0;
    lane.eval();
    lane.contextp()->time(cycle + 1);
    lane.clk = 1;
    lane.eval();
    cycle++;
    now++;
  };
  std::printf("lane_tb: %zu buckets in %d sets of lane 0\n", size_t(scenario->sets * scenario->per_set),
              scenario->sets);

  lane.rst = 1;
  set_por(lane, 1, 0);
  lane.now = now;
  lane.in_valid = 0;
  lane.sweep_valid = 0;
  lane.prof_hold = 0;
  lane.req_ready = 0;
  lane.cpl_valid = 0;
  lane.epoch = 0;
  lane.res_ready = 0;
  lane.flush = 0;
  lane.flush_drop = 0;
  for (int i = 0; i < 4; i++) tick();
  lane.rst = 0;
  set_por(lane, 0, 0);

  std::deque<Record> records;
  std::unordered_map<uint32_t, policer::Outcome> expected;
  std::unordered_map<uint32_t, uint32_t> bucket_of;
  std::unordered_map<uint32_t, size_t> last_miss;  // bucket -> records index of its latest miss
  size_t records_base = 0;                          // records index of records.front()
  std::deque<Pending> sdram;
  std::unordered_map<uint32_t, Code> memory;
  std::deque<int> epoch_delay = {0, 0, 0};
  int sdram_epoch = 0;
  uint64_t reset_until = 0;
  uint64_t next_serial = 0;
  std::unordered_map<uint32_t, std::deque<uint64_t>> arrivals;  // index -> queued serials, oldest first
  long overtakes = 0, fills_done = 0, reads_behind_write = 0, writes_behind_write = 0;
  int refusal_left = 0, open_left = 0;
  long refusals = 0, refused_cycles = 0;

  std::unordered_map<uint32_t, uint64_t> miss_entered;  // tag -> cycle in which a miss entered
  std::unordered_map<uint32_t, std::deque<uint32_t>> open_on_bucket;  // bucket -> entered tags, oldest first
  std::set<uint32_t> fill_watch;  // tags open on a bucket when its fill completed
  uint64_t watch_since = 0, replay_gap_max = 0;
  bool gap_failed = false;
  uint64_t miss_wait_max = 0;
  long issued = 0, results = 0, failures = 0, corrected = 0, poisoned_fills = 0;
  long stat_hits = 0, stat_misses = 0, stat_parks = 0, fixed_pulses = 0, bad_pulses = 0, resets = 0;
  long entries = 0, sweep_entries = 0;
  uint32_t next_tag = 1;
  long awaited = 0;
  std::map<uint32_t, OpKind> outstanding;  // tags taken by the lane and not yet answered
  std::set<uint32_t> sweep_tags;           // tags offered on the sweep port
  long sweep_writes = 0;
  std::vector<uint32_t> group;
  uint64_t last_progress = 0, last_idle = 0, longest_wait = 0;
  std::unordered_map<uint32_t, uint32_t> waiting;  // input tags taken and not yet entered -> bucket
  long queued_behind_writes = 0;
  int gap = 0;
  bool final_reads = false;
  size_t final_index = 0;

  // drain phases: 0 not started, 1 walking, 2 lane in reset, 3 done
  int flush_phase = 0;
  bool flush_walk = false;  // drain requested and every operation answered
  uint64_t flush_start = 0, flush_cycles = 0;
  long flush_writes = 0, flush_epochs = 0;
  int reset_left = 0;
  bool stuck = false;  // SDRAM takes requests but executes none
  uint64_t stuck_cycle = 0;
  long dropped = 0, dropped_reads = 0, answered_in_drop = 0;
  int force_after = 5000;  // cycles from the drain's start to its forcing
  long drop_age = 0;       // cycles since the forcing
  int drop_level = 0;      // the lane's miss level in the cycle before
  // a fill held across the forced drain, and the fresh operations offered after the lane's reset
  Pending late_item{};
  bool has_late = false, late_reused = false, late_delivered = false;
  uint64_t late_start = 0;
  std::deque<Op> late_ops;

  // the last core reset and the in-flight flags' expiry after it, 0 before the first
  uint64_t reset_end = 0, expiry_edge = 0;
  std::vector<uint64_t> lane_expiries;  // edges at which the lane's own count ended
  bool req_loaded_before = false;
  long expiry_sends = 0, expiry_completions = 0, fills_across = 0, writes_across = 0, fills_close = 0;
  const char* expiry_send_kind = "none";
  const char* expiry_completion_kind = "none";
  std::set<int> fills_after_expiry, slots_after_expiry;
  std::unordered_map<int, uint32_t> latest_fill;  // id -> index of the last fill sent under it
  // fills held in the channel across the core reset (id -> index) and when each entry was taken again
  std::map<int, uint32_t> held_fills;
  std::map<int, uint64_t> held_taken;
  bool released = false, stale_sent = false;

  auto fail = [&](const char* what, uint32_t tag) {
    failures++;
    if (failures <= 20) std::printf("lane_tb: FAIL %s (tag %u, cycle %llu)\n", what, tag,
                                    static_cast<unsigned long long>(cycle));
  };

  // A fill completion must carry the bucket of the last fill sent under its id, or it would install
  // that bucket's entry for another one.
  auto check_fill_owner = [&](int id, uint32_t index) {
    auto latest = latest_fill.find(id);
    if (latest != latest_fill.end() && latest->second != index) {
      fail("fill completion for an entry that a later fill has taken", 0);
      std::printf("lane_tb:   id %d, index %06x completed, index %06x sent last\n", id, index, latest->second);
    }
  };

  // Count the completions that reach the flags at the expiry edge or span it. A completion driven
  // in cycle c is registered at the next edge and clears its flag at the one after.
  auto note_completion = [&](const Pending& done) {
    int64_t offset = int64_t(cycle) - int64_t(expiry_edge);
    if (offset == -2) {
      expiry_completions++;
      expiry_completion_kind = done.write ? "write-back" : "fill";
    }
    if (done.sent < expiry_edge && offset >= -1) {
      (done.write ? writes_across : fills_across)++;
      if (!done.write && done.sent + kCloseWindow >= expiry_edge && offset <= kCloseWindow) fills_close++;
    }
  };

  // Only a forced drain frees an entry whose flag is set, so it must not fall inside the count.
  auto check_premise = [&]() {
    if (!reset_end) {
      std::printf("lane_tb: no core reset before the forcing\n");
      return;
    }
    std::printf("lane_tb: drain forced %llu cycles after the last core reset ended\n",
                static_cast<unsigned long long>(cycle - reset_end));
    if (cycle < expiry_edge) fail("drain forced inside the in-flight flags' count after a core reset", 0);
  };

  // apply every record up to the one with the tag
  auto apply_until = [&](uint32_t tag) {
    while (!records.empty()) {
      Record record = records.front();
      records.pop_front();
      records_base++;
      if (record.mark) {
        model.mark_uncorrectable(record.op.bucket);
        continue;
      }
      policer::Outcome outcome = model.apply(record.op);
      if (sweep_tags.erase(record.op.tag) || record.op.kind == OpKind::Sweep) continue;
      expected[record.op.tag] = outcome;
      awaited--;
      bucket_of[record.op.tag] = record.op.bucket;
      if (record.op.tag == tag) return true;
    }
    return false;
  };

  auto make_op = [&](uint32_t bucket, bool allow_commands) {
    Op op{};
    op.bucket = bucket;
    op.kind = OpKind::Descriptor;
    if (allow_commands && chance(scenario->write_percent)) op.kind = OpKind::TableWrite;
    else if (allow_commands && chance(scenario->read_percent)) op.kind = OpKind::TableRead;
    op.length = 64 + uint32_t(rng() % 1500);
    op.precolor = uint8_t(rng() % 4);
    op.tag = next_tag++ & 0xFFFFFF;
    op.write_committed = uint32_t(rng() % 50000);
    op.write_peak = uint32_t(rng() % 90000);
    op.write_profile = uint16_t(rng() % 16);
    return op;
  };

  // Script the overtaking case: a bucket of another set misses first, so that the lowest entry is
  // free again when the later miss arrives, then four rivals, the first waiter and the later miss.
  std::vector<Op> script;
  std::unordered_map<uint32_t, int> rival_rank;  // bucket -> order in which its fill returns
  uint32_t first_waiter = 0, later_miss = 0;
  if (scenario->overtake) {
    uint32_t set = policer::place(pool[0]).set;
    std::vector<uint32_t> members;
    std::vector<uint32_t> others;
    for (uint32_t bucket : pool) (policer::place(bucket).set == set ? members : others).push_back(bucket);
    uint32_t other = others.front();
    for (int k = 0; k < 4; k++) rival_rank[members[size_t(k)]] = k;
    first_waiter = members[4];
    later_miss = members[5];
    for (uint32_t bucket : {other, members[0], members[1], members[2], members[3], first_waiter, later_miss})
      script.push_back(make_op(bucket, false));
    operations = long(script.size());
    std::printf("lane_tb: rivals %u %u %u %u, first waiter %u and later miss %u in set %u\n", members[0],
                members[1], members[2], members[3], first_waiter, later_miss, set);
  }

  static const int kTurn[17] = {0, 1, 2, 0, 3, 4, 0, 1, 2, 0, 3, 4, 0, 1, 2, 3, 4};
  size_t turn = 0;
  auto pick_bucket = [&]() {
    if (scenario->pattern) return pool[size_t(kTurn[turn++ % 17])];
    if (chance(scenario->hot_percent)) return pool[0];
    return pool[rng() % pool.size()];
  };

  Op pending_input{}, pending_sweep{};
  bool has_input = false, has_sweep = false;
  // the scripted case: when the first bucket was answered, and when each bucket sent its first fill
  uint64_t other_answered = 0, later_entered = 0;
  std::unordered_map<uint32_t, uint64_t> fill_sent;
  std::unordered_map<uint32_t, int> fill_entry;
  // The lane reports a sweep take a cycle after the operation enters, so the entry marks the tag.
  bool sweep_entered = false;
  // the lane's space flag one and two cycles back, as the dispatcher sees it
  bool space_seen[2] = {false, false};
  long limit_cycles = operations * 400 + 200000;

  while (true) {
    // traffic after the core reset runs on past the expiry, or up to the drain of drop_in_count
    int64_t to_expiry = int64_t(cycle) - int64_t(expiry_edge);
    bool shaping = scenario->expiry && expiry_edge;
    bool after_reset = flush_phase == 3 && fault != "quiet"
                       && ((scenario->expiry && to_expiry < kExpiryTail)
                           || (scenario->force_in_count && cycle < reset_end + kInCountRequest));
    bool offering = (issued < operations && flush_phase == 0) || after_reset;

    // offer operations
    if (!has_input && gap == 0) {
      // the later miss waits until the first bucket's entry is free again
      bool script_ready = !scenario->overtake || issued != 6 || (other_answered && cycle >= other_answered + 20);
      if (!final_reads && offering && script_ready) {
        pending_input = scenario->overtake ? script[size_t(issued)] : make_op(pick_bucket(), true);
        has_input = true;
        issued++;
      } else if (final_reads && final_index < pool.size()) {
        pending_input = make_op(pool[final_index++], false);
        pending_input.kind = OpKind::TableRead;
        has_input = true;
      } else if (flush_phase == 4 && !late_ops.empty()) {
        pending_input = late_ops.front();
        late_ops.pop_front();
        has_input = true;
      }
    } else if (gap > 0) {
      gap--;
    }
    bool table_full = lane.park_level >= 128 || lane.miss_level >= 16;
    if (!has_sweep && offering && (!scenario->sweep_when_full || table_full)
        && chance(scenario->sweep_percent)) {
      pending_sweep = make_op(pick_bucket(), false);
      pending_sweep.kind = chance(scenario->sweep_write_percent) ? OpKind::TableWrite : OpKind::Sweep;
      has_sweep = true;
    }

    lane.now = now;
    lane.in_valid = has_input && space_seen[1];
    if (has_input) put_op(lane.in_op, pending_input);
    lane.sweep_valid = has_sweep;
    if (has_sweep) put_op(lane.sweep_op, pending_sweep);
    lane.prof_hold = chance(3);
    lane.res_ready = chance(85);
    // refusal stretches of the request port, then an open period
    if (refusal_left > 0) {
      refusal_left--;
      refused_cycles++;
      if (refusal_left == 0) open_left = kOpenAfterRefusal;
    } else if (open_left > 0) {
      open_left--;
    } else if (scenario->refuse_percent && chance(scenario->refuse_percent)) {
      refusal_left = between(scenario->refuse_min, scenario->refuse_max);
      refusals++;
    }
    lane.req_ready = cycle >= reset_until && refusal_left == 0 && (open_left > 0 || chance(70));
    if (shaping && to_expiry >= kClosedFrom && to_expiry <= kClosedTo) lane.req_ready = 0;
    if (shaping && to_expiry == kClosedTo + 1) lane.req_ready = 1;
    lane.epoch = epoch_delay.front();

    // The held fill completes once the lane has sent a fill with its entry number, or 3,000 cycles
    // after the reset. Its entry is not the one of any bucket offered after the reset.
    lane.cpl_valid = 0;
    bool late_now = has_late && flush_phase == 4 && (late_reused || cycle >= late_start + 3000);
    if (late_now) {
      policer::Entry other{uint64_t(20000) << 16, uint64_t(40000) << 16, 12345, 3};
      Code data = policer::encode(other);
      std::printf("lane_tb: fill with id %d sent before the forced drain completes at cycle %llu, %zu cycles after "
                  "the reset, its entry number %s\n",
                  late_item.id, static_cast<unsigned long long>(cycle), size_t(cycle - late_start),
                  late_reused ? "sent again meanwhile" : "not used since");
      check_fill_owner(late_item.id, late_item.index);
      lane.cpl_valid = 1;
      set_field(lane.cpl, 0, 64, data[0]);
      set_field(lane.cpl, 64, 64, data[1]);
      set_field(lane.cpl, 128, 4, uint64_t(late_item.id));
      set_field(lane.cpl, 132, 2, 0);
      set_field(lane.cpl, 134, 1, 0);
      set_field(lane.cpl, 135, 3, uint64_t(late_item.epoch));
      has_late = false;
      late_delivered = true;
    }

    // Complete a held fill in the current epoch 20 cycles after its entry has gone to another bucket.
    bool stale_now = fault == "stale" && !stale_sent && !released && !held_taken.empty()
                     && cycle >= held_taken.begin()->second + 20;
    if (stale_now) {
      int id = held_taken.begin()->first;
      uint32_t index = held_fills[id];
      Code data = memory.count(index) ? memory[index] : Code{0, 0};
      std::printf("lane_tb: fill with id %d held in the channel completes at cycle %llu in the current epoch\n", id,
                  static_cast<unsigned long long>(cycle));
      check_fill_owner(id, index);
      lane.cpl_valid = 1;
      set_field(lane.cpl, 0, 64, data[0]);
      set_field(lane.cpl, 64, 64, data[1]);
      set_field(lane.cpl, 128, 4, uint64_t(id));
      set_field(lane.cpl, 132, 2, 0);
      set_field(lane.cpl, 134, 1, 0);
      set_field(lane.cpl, 135, 3, uint64_t(sdram_epoch));
      stale_sent = true;
    }

    // Two cycles ahead of the expiry, complete a due fill ahead of any write. Afterwards hold the
    // write completions, then every completion.
    bool hold_all = shaping && to_expiry >= kHoldAllFrom && to_expiry < kHoldAllTo;
    bool hold_writes = shaping && to_expiry >= kHoldWritesFrom && to_expiry < kHoldWritesTo;
    auto blocked_at = [&](size_t i) {
      for (size_t j = 0; j < i; j++)
        if (sdram[j].index == sdram[i].index) return true;
      return false;
    };
    bool fill_due = false;
    if (shaping && to_expiry == -2)
      for (size_t i = 0; i < sdram.size() && !fill_due; i++)
        fill_due = !sdram[i].write && !blocked_at(i) && sdram[i].due <= cycle;

    // execute one request per cycle and complete it at once, in arrival order per index
    if (cycle >= reset_until && !stuck && !late_now && !stale_now && !hold_all) {
      for (size_t i = 0; i < sdram.size(); i++) {
        Pending& item = sdram[i];
        if ((blocked_at(i) && !break_order) || item.due > cycle) continue;
        if ((hold_writes || fill_due) && item.write) continue;
        Pending done = item;
        sdram.erase(sdram.begin() + long(i));

        // check per-index order against the arrival record, which the scheduler does not use
        std::deque<uint64_t>& order = arrivals[done.index];
        auto position = std::find(order.begin(), order.end(), done.serial);
        if (position != order.begin()) {
          overtakes++;
          if (!break_order) fail("SDRAM model executed a request ahead of an older one to its index", 0);
        }
        if (position != order.end()) order.erase(position);
        if (done.epoch != sdram_epoch) break;

        // lose one fill completion on request
        if (drop_fill && !done.write && ++fills_done == 100) {
          std::printf("lane_tb: completion of the fill with id %d dropped at cycle %llu\n", done.id,
                      static_cast<unsigned long long>(cycle));
          break;
        }
        Code data{0, 0};
        if (done.write) {
          memory[done.index] = done.data;
        } else {
          check_fill_owner(done.id, done.index);
          auto found = memory.find(done.index);
          if (found != memory.end()) data = found->second;
          // Corrupt some fills, two bits only where the model can take the mark in order. A lane
          // that drops uses no completion, so nothing is corrupted then.
          uint32_t set = (done.index >> 12) & 0xFF, tag = done.index & 0xFFF;
          uint32_t bucket = by_place[{set, tag}];
          if (!lane.flush_drop && chance(2)) {
            int bit = int(rng() % 128);
            data[bit / 64] ^= uint64_t(1) << (bit % 64);
            corrected++;
          } else if (!lane.flush_drop && chance(1) && last_miss.count(bucket) && last_miss[bucket] >= records_base) {
            size_t at = last_miss[bucket] - records_base;
            // Flip token bits only: the poisoned entry keeps its last visit and profile as read, and
            // the model keeps the true ones.
            int bit_a = int(rng() % 78), bit_b = (bit_a + 1 + int(rng() % 76)) % 78;
            data[bit_a / 64] ^= uint64_t(1) << (bit_a % 64);
            data[bit_b / 64] ^= uint64_t(1) << (bit_b % 64);
            Record mark{};
            mark.op.bucket = bucket;
            mark.mark = true;
            records.insert(records.begin() + long(at), mark);
            for (auto& entry : last_miss)
              if (entry.second >= records_base + at) entry.second++;
            poisoned_fills++;
            if (std::getenv("LANE_TB_DEBUG"))
              std::printf("lane_tb: two-bit error on the fill of bucket %u at cycle %llu\n", bucket,
                          static_cast<unsigned long long>(cycle));
          }
        }
        // watch the operations open on the filled bucket
        if (scenario->replay_bound && !done.write) {
          auto open = open_on_bucket.find(by_place[{(done.index >> 12) & 0xFF, done.index & 0xFFF}]);
          if (open != open_on_bucket.end()) {
            if (fill_watch.empty()) watch_since = cycle;
            fill_watch.insert(open->second.begin(), open->second.end());
          }
        }
        if (watch_index == done.index)
          std::printf("lane_tb: cycle %llu completion write %d id %d data %016llx%016llx\n",
                      static_cast<unsigned long long>(cycle), done.write, done.id,
                      static_cast<unsigned long long>(data[1]), static_cast<unsigned long long>(data[0]));
        lane.cpl_valid = 1;
        set_field(lane.cpl, 0, 64, data[0]);
        set_field(lane.cpl, 64, 64, data[1]);
        set_field(lane.cpl, 128, 4, uint64_t(done.id));
        set_field(lane.cpl, 132, 2, 0);
        set_field(lane.cpl, 134, 1, done.write);
        set_field(lane.cpl, 135, 3, uint64_t(sdram_epoch));
        if (shaping) note_completion(done);
        break;
      }
    }

    // sample the lane before the edge
    lane.clk = 0;
    lane.eval();

    // a request loaded into the lane's register at the expiry edge
    if (shaping && to_expiry == 0 && lane.req_valid && !req_loaded_before) {
      expiry_sends++;
      expiry_send_kind = get_field(lane.req, 156, 1) ? "write-back" : "fill";
    }
    req_loaded_before = lane.req_valid;

    // Read the lane's own count, to confirm that the bench places the expiry where the lane does.
    if (!lane.rst && lane.rootp->meter_lane__DOT__expiry_run && lane.rootp->meter_lane__DOT__expiry_count == 0x7FFF)
      lane_expiries.push_back(cycle + 1);

    bool input_taken = lane.in_valid;
    space_seen[1] = space_seen[0];
    space_seen[0] = lane.in_space;
    bool sweep_taken = has_sweep && lane.sweep_ready;
    if (input_taken) {
      outstanding[pending_input.tag] = pending_input.kind;
      waiting[pending_input.tag] = pending_input.bucket;
      has_input = false;
      gap = scenario->gap_max
                ? scenario->gap_min + int(rng() % uint64_t(scenario->gap_max - scenario->gap_min + 1))
                : 0;
    }
    if (sweep_taken) {
      if (!sweep_entered) sweep_tags.insert(pending_sweep.tag);
      sweep_entered = false;
      if (pending_sweep.kind == OpKind::TableWrite) sweep_writes++;
      has_sweep = false;
    }

    if (lane.trace_valid) {
      Record record{};
      record.op = get_op(lane.trace_op);
      if (scenario->miss_bound && fate_of(lane, 0) == 1 && record.op.kind != OpKind::Sweep)
        miss_entered[record.op.tag] = cycle;
      if (scenario->replay_bound && record.op.kind != OpKind::Sweep && outstanding.count(record.op.tag))
        open_on_bucket[record.op.bucket].push_back(record.op.tag);
      if (has_sweep && !sweep_entered && record.op.tag == pending_sweep.tag) {
        sweep_tags.insert(record.op.tag);
        sweep_entered = true;
      }
      if (watch == record.op.bucket)
        std::printf("lane_tb: cycle %llu entry kind %d tag %u fate %d\n",
                    static_cast<unsigned long long>(cycle), int(record.op.kind), record.op.tag, int(lane.trace_fate));
      if (lane.trace_fate == 1) last_miss[record.op.bucket] = records_base + records.size();
      if (scenario->overtake && record.op.bucket == later_miss && !later_entered) later_entered = cycle;
      entries++;
      if (record.op.kind == OpKind::Sweep || sweep_tags.count(record.op.tag)) sweep_entries++;

      // count table writes that enter with operations on other buckets queued behind them
      waiting.erase(record.op.tag);
      if (record.op.kind == OpKind::TableWrite && !sweep_tags.count(record.op.tag))
        for (const auto& queued : waiting)
          if (queued.second != record.op.bucket) {
            queued_behind_writes++;
            break;
          }
      records.push_back(record);
      if (record.op.kind != OpKind::Sweep && !sweep_tags.count(record.op.tag)) awaited++;
    }
    stat_hits += lane.stat_hit;
    stat_misses += lane.stat_miss;
    stat_parks += lane.stat_park;
    fixed_pulses += lane.stat_ecc_fixed;
    bad_pulses += lane.stat_ecc_bad;

    if (lane.req_valid && lane.req_ready) {
      Pending item{};
      item.write = get_field(lane.req, 156, 1);
      item.id = int(get_field(lane.req, 150, 4));
      item.index = uint32_t(get_field(lane.req, 128, 22));
      uint32_t req_bucket = by_place[{(item.index >> 12) & 0xFF, item.index & 0xFFF}];
      if (scenario->overtake && !item.write && !fill_sent.count(req_bucket)) {
        fill_sent[req_bucket] = cycle;
        fill_entry[req_bucket] = item.id;
      }

      // the rivals' fills return 1,000 cycles apart, so one way frees at a time
      if (scenario->overtake && !item.write && rival_rank.count(req_bucket))
        item.due = cycle + 600 + 1000 * uint64_t(rival_rank[req_bucket]);
      else if (item.write && scenario->write_latency_max)
        item.due = cycle + uint64_t(between(scenario->write_latency_min, scenario->write_latency_max));
      else
        item.due = cycle + uint64_t(between(scenario->latency_min, scenario->latency_max));
      item.serial = next_serial++;
      item.sent = cycle;
      item.epoch = int(get_field(lane.req, 157, 3));
      if (shaping && to_expiry >= kShapeFrom && to_expiry < kClosedFrom)
        item.due = std::max(item.due, expiry_edge - 2 + (item.write ? uint64_t(between(1, 40)) : 0));
      if (shaping && to_expiry >= 0) (item.write ? slots_after_expiry : fills_after_expiry).insert(item.id);

      // an entry of a fill held across the core reset, taken by a fresh bucket
      auto held = held_fills.find(item.id);
      if (!item.write && held != held_fills.end() && held->second != item.index && !held_taken.count(item.id)) {
        held_taken[item.id] = cycle;
        std::printf("lane_tb: entry %d of a held fill sent for another bucket at cycle %llu, %lld cycles from the "
                    "expiry\n", item.id, static_cast<unsigned long long>(cycle),
                    static_cast<long long>(to_expiry));
        if (cycle < expiry_edge) fail("entry of a held fill taken before the flags expired", 0);
      }
      if (!item.write) latest_fill[item.id] = item.index;
      item.data = {get_field(lane.req, 0, 64), get_field(lane.req, 64, 64)};
      for (const Pending& queued : sdram)
        if (queued.index == item.index && queued.write) {
          (item.write ? writes_behind_write : reads_behind_write)++;
          break;
        }
      sdram.push_back(item);
      arrivals[item.index].push_back(item.serial);
      if (flush_walk && item.write) flush_writes++;
      if (flush_walk && !item.write) fail("fill sent after the lane went idle in the drain", 0);
      if (drop_age > 2) fail("request sent while the lane drops", 0);
      if (flush_phase == 4 && has_late && !item.write && item.id == late_item.id) late_reused = true;
      if (watch_index == item.index || std::getenv("LANE_TB_DEBUG"))
        std::printf("lane_tb: cycle %llu request write %d id %d epoch %d\n",
                    static_cast<unsigned long long>(cycle), item.write, item.id, item.epoch);
    }

    if (lane.res_valid && lane.res_ready) {
      uint64_t word = lane.res_word;
      group.push_back(uint32_t(word));
      if ((word >> 32) & 1) {
        uint32_t tag = group[0] & 0xFFFFFF;
        uint32_t status = (group[0] >> 26) & 3, kind = group[0] >> 28;
        if (lane.flush_drop) answered_in_drop++;
        if (status == 2) {
          // Dropped: tag, kind, color red, and a read's four data words zero. The model is not used
          // again for these buckets.
          dropped++;
          auto open = outstanding.find(tag);
          uint32_t want_kind = 0;
          if (open != outstanding.end() && open->second == OpKind::TableWrite) want_kind = 1;
          if (open != outstanding.end() && open->second == OpKind::TableRead) want_kind = 2;
          if (!lane.flush_drop) fail("dropped result outside a forced drain", tag);
          if (kind != want_kind || ((group[0] >> 24) & 3) != 2) fail("dropped result word", tag);
          if (group.size() != (want_kind == 2 ? 5u : 1u)) fail("dropped group length", tag);
          if (want_kind == 2) dropped_reads++;
          for (size_t i = 1; i < group.size(); i++)
            if (group[i] != 0) fail("dropped read with data", tag);
          expected.erase(tag);
        } else if (sweep_tags.count(tag) && !expected.count(tag)) {
          fail("result for a sweep-port operation", tag);
        } else if (!expected.count(tag) && !apply_until(tag)) {
          fail("result without a lane entry", tag);
        } else {
          policer::Outcome outcome = expected[tag];
          expected.erase(tag);
          if (group[0] != outcome.result_word) {
            fail("result word", tag);
            if (failures <= 20)
              std::printf("lane_tb:   got %08x expected %08x on bucket %u\n", group[0], outcome.result_word,
                        bucket_of[tag]);
          }
          size_t want = outcome.has_read_data ? 5 : 1;
          if (group.size() != want) fail("group length", tag);
          for (size_t i = 1; i < group.size() && i < 5 && outcome.has_read_data; i++)
            if (group[i] != outcome.read_data[i - 1]) {
              fail("read data word", tag);
              if (failures <= 20)
                std::printf("lane_tb:   word %zu got %08x expected %08x on bucket %u\n", i - 1, group[i],
                            outcome.read_data[i - 1], bucket_of[tag]);
            }
        }
        if (!outstanding.erase(tag)) fail("result for a tag not outstanding", tag);
        auto miss = miss_entered.find(tag);
        if (miss != miss_entered.end()) {
          uint64_t wait = cycle - miss->second;
          miss_wait_max = std::max(miss_wait_max, wait);
          if (wait > uint64_t(scenario->miss_bound)) fail("miss answered later than its bound", tag);
          miss_entered.erase(miss);
        }
        fill_watch.erase(tag);
        if (scenario->replay_bound && bucket_of.count(tag)) {
          std::deque<uint32_t>& open = open_on_bucket[bucket_of[tag]];
          open.erase(std::remove(open.begin(), open.end(), tag), open.end());
        }
        if (scenario->overtake && tag == script[0].tag) other_answered = cycle;
        results++;
        last_progress = cycle;
        group.clear();
      }
    }

    // profile read, one cycle after the address
    const Profile& profile = profiles[lane.prof_addr];
    lane.contextp()->time(cycle + 1);
    lane.clk = 1;
    lane.eval();
    cycle++;
    now++;
    set_field(lane.prof_data, 0, 32, profile.cir);
    set_field(lane.prof_data, 32, 32, profile.pir);
    set_field(lane.prof_data, 64, 23, profile.cbs);
    set_field(lane.prof_data, 87, 23, profile.pbs);
    set_field(lane.prof_data, 110, 2, profile.mode);
    lane.eval();

    // sdram reset, only after the lane has seen the previous epoch
    epoch_delay.push_back(sdram_epoch);
    epoch_delay.pop_front();
    // The scenarios of the expiry reset SDRAM only before their drain, so the epoch that the flags
    // were set in holds across the expiry.
    bool resets_open = !(scenario->expiry || scenario->held_epoch) || (flush_phase == 0 && !stuck);
    if (scenario->reset_every && resets_open && cycle >= reset_until && !final_reads
        && rng() % uint64_t(scenario->reset_every) == 0 && epoch_delay.front() == sdram_epoch) {
      sdram.clear();
      arrivals.clear();
      reset_until = cycle + 60;
      sdram_epoch = (sdram_epoch + 1) & 7;
      resets++;
      if (flush_phase == 1) flush_epochs++;
    }

    // finish
    bool idle = !has_input && !has_sweep && awaited == 0 && outstanding.empty() && group.empty()
                && lane.miss_level == 0 && lane.park_level == 0;
    if (idle) apply_until(~0u);
    if (!lane.flush && lane.flush_done) fail("drain done without a request", 0);

    // SDRAM stops, the drain starts 2,000 cycles later and is forced after 5,000 more. The lane is
    // reset once everything has been answered, and the test ends there, because the cache is lost.
    if (scenario->drop && !scenario->drop_delay && flush_phase == 0 && !stuck && issued + 400 >= operations) {
      stuck = true;
      stuck_cycle = cycle;
      std::printf("lane_tb: SDRAM stops executing at cycle %llu\n", static_cast<unsigned long long>(cycle));
    }

    // take one fill of the current epoch out of the stopped SDRAM, to complete it after the reset
    if (scenario->late_fill && stuck && flush_phase <= 1 && !has_late && !late_delivered) {
      for (size_t i = 0; i < sdram.size(); i++) {
        if (sdram[i].write || sdram[i].epoch != sdram_epoch) continue;
        late_item = sdram[i];
        std::deque<uint64_t>& order = arrivals[late_item.index];
        order.erase(std::remove(order.begin(), order.end(), late_item.serial), order.end());
        sdram.erase(sdram.begin() + long(i));
        has_late = true;
        std::printf("lane_tb: fill with id %d held across the drain from cycle %llu\n", late_item.id,
                    static_cast<unsigned long long>(cycle));
        break;
      }
    }

    if (scenario->drop_no_entry && drop_age > 2 && lane.miss_level > drop_level)
      fail("the miss table grew while the lane drops", 0);
    drop_level = lane.miss_level;
    drop_age = lane.flush_drop ? drop_age + 1 : 0;
    bool start_drop = scenario->drop_delay ? issued >= operations && !has_input && !has_sweep
                                           : stuck && cycle >= stuck_cycle + 2000;
    if (scenario->drop && flush_phase == 0 && start_drop) {
      std::printf("lane_tb: drain started at cycle %llu with %zu operations open, miss level %d, park level %d\n",
                  static_cast<unsigned long long>(cycle), outstanding.size(), lane.miss_level, lane.park_level);
      lane.flush = 1;
      flush_phase = 1;
      flush_start = cycle;
      if (scenario->drop_delay) force_after = scenario->drop_delay + int(rng() % uint64_t(scenario->drop_delay));
    } else if (scenario->drop && flush_phase == 1 && !lane.flush_drop && cycle >= flush_start + uint64_t(force_after)) {
      if (lane.flush_done)
        fail(scenario->drop_delay ? "drain done before it was forced" : "drain done while SDRAM executes nothing", 0);
      std::printf("lane_tb: drain forced at cycle %llu with %zu operations open, miss level %d, park level %d\n",
                  static_cast<unsigned long long>(cycle), outstanding.size(), lane.miss_level, lane.park_level);
      check_premise();
      lane.flush_drop = 1;
    } else if (scenario->drop && flush_phase == 1 && lane.flush_drop && lane.flush_done && outstanding.empty()
               && group.empty() && !has_input) {
      std::printf("lane_tb: forced drain done after %llu cycles, %ld results after forcing, %ld dropped "
                  "(%ld table reads)\n",
                  static_cast<unsigned long long>(cycle - flush_start), answered_in_drop, dropped, dropped_reads);
      if (lane.miss_level != 0 || lane.park_level != 0) fail("forced drain done with parked operations", 0);
      lane.flush = 0;
      lane.flush_drop = 0;
      lane.rst = 1;
      reset_left = 16;
      flush_phase = 2;
    } else if (scenario->drop && flush_phase == 2 && --reset_left == 0) {
      lane.rst = 0;
      flush_phase = 3;
      reset_end = cycle;
      expiry_edge = cycle + kExpiryEdges;
      if (!scenario->late_fill && !scenario->held_epoch) break;

      // Fresh buckets of lane 0 outside the pool's sets, each read and then metered twice. Their
      // entries are zero in SDRAM and in the model, so an entry installed from the held fill shows.
      apply_until(~0u);
      expected.clear();
      if (scenario->held_epoch) {
        // the channel stays in its sdram reset, and its fills of the current epoch are held
        std::string ids;
        for (const Pending& item : sdram)
          if (!item.write && item.epoch == sdram_epoch) {
            held_fills[item.id] = item.index;
            ids += " " + std::to_string(item.id);
          }
        std::printf("lane_tb: %zu requests held in the channel across the core reset, fills with ids%s\n",
                    sdram.size(), ids.c_str());
      } else {
        sdram.clear();
        arrivals.clear();
        stuck = false;
      }
      std::set<uint32_t> pool_sets;
      for (uint32_t bucket : pool) pool_sets.insert(policer::place(bucket).set);
      for (uint32_t bucket = 100000; late_ops.size() < 72; bucket++) {
        policer::Place place = policer::place(bucket);
        if (place.lane != 0 || pool_sets.count(place.set)) continue;
        by_place[{place.set, place.tag}] = bucket;
        for (int k = 0; k < 3; k++) {
          late_ops.push_back(make_op(bucket, false));
          if (k == 0) late_ops.back().kind = OpKind::TableRead;
        }
      }
      late_start = cycle;
      flush_phase = 4;
      std::printf("lane_tb: lane reset at cycle %llu, offering %zu operations on 24 fresh buckets\n",
                  static_cast<unsigned long long>(cycle), late_ops.size());
      if (scenario->held_epoch)
        std::printf("lane_tb: the in-flight flags expire at the edge to cycle %llu\n",
                    static_cast<unsigned long long>(expiry_edge));
    } else if (flush_phase == 4 && late_ops.empty() && !has_input && !has_late && idle) {
      break;
    }

    // Start the drain as soon as nothing more is offered, with operations still open, and read back
    // only after the lane has been reset, so every value read comes from SDRAM.
    if (scenario->flush && !scenario->drop && flush_phase == 0 && issued >= operations && !has_input
        && !has_sweep) {
      std::printf("lane_tb: drain started at cycle %llu with %zu operations open, miss level %d\n",
                  static_cast<unsigned long long>(cycle), outstanding.size(), lane.miss_level);
      lane.flush = 1;
      flush_phase = 1;
      flush_start = cycle;
    } else if (!scenario->drop && flush_phase == 1 && !flush_walk && idle) {
      flush_walk = true;
      std::printf("lane_tb: every operation answered at cycle %llu, %llu cycles into the drain\n",
                  static_cast<unsigned long long>(cycle), static_cast<unsigned long long>(cycle - flush_start));
    } else if (!scenario->drop && flush_phase == 1 && lane.flush_done) {
      if (!idle) fail("drain done with operations open", 0);
      flush_cycles = cycle - flush_start;
      flush_walk = false;
      std::printf("lane_tb: drain done after %llu cycles, %ld write-backs sent after the last answer, "
                  "%ld sdram resets during the drain\n",
                  static_cast<unsigned long long>(flush_cycles), flush_writes, flush_epochs);
      if (!sdram.empty()) fail("drain done with SDRAM requests open", 0);
      lane.flush = 0;
      lane.rst = 1;
      reset_left = 16;
      flush_phase = 2;
    } else if (!scenario->drop && flush_phase == 2 && --reset_left == 0) {
      lane.rst = 0;
      flush_phase = 3;
      reset_end = cycle;
      expiry_edge = cycle + kExpiryEdges;
      if (scenario->expiry || scenario->force_in_count)
        std::printf("lane_tb: core reset ends at cycle %llu, the in-flight flags expire at the edge to cycle %llu\n",
                    static_cast<unsigned long long>(reset_end), static_cast<unsigned long long>(expiry_edge));
    }
    bool drained = !scenario->flush || flush_phase == 3;

    // Release the channel once every held fill's entry has gone to a fresh bucket, or some time after
    // the expiry. The epoch advances, and every request of the old one is discarded.
    if (scenario->held_epoch && flush_phase == 4 && !released
        && ((!held_fills.empty() && held_taken.size() == held_fills.size())
            || cycle >= expiry_edge + uint64_t(kReleaseAfter))) {
      std::printf("lane_tb: channel released at cycle %llu, %lld cycles from the expiry, %zu requests of epoch %d "
                  "discarded\n", static_cast<unsigned long long>(cycle), static_cast<long long>(to_expiry),
                  sdram.size(), sdram_epoch);
      sdram.clear();
      arrivals.clear();
      reset_until = cycle + 60;
      sdram_epoch = (sdram_epoch + 1) & 7;
      resets++;
      stuck = false;
      released = true;
    }

    // request a drain inside the flags' count and force it 500 cycles later
    if (scenario->force_in_count && flush_phase == 3) {
      if (cycle == reset_end + kInCountRequest) {
        std::printf("lane_tb: drain requested at cycle %llu, %llu cycles after the core reset\n",
                    static_cast<unsigned long long>(cycle), static_cast<unsigned long long>(kInCountRequest));
        lane.flush = 1;
      } else if (cycle == reset_end + kInCountRequest + 500) {
        check_premise();
        lane.flush_drop = 1;
      } else if (cycle == reset_end + kInCountRequest + 1000) {
        fail("the lane dropped inside the flags' count and did not stop", 0);
        break;
      }
    }

    bool post_reset_done = !scenario->expiry || (expiry_edge && cycle >= expiry_edge + uint64_t(kExpiryTail));
    if (issued >= operations && !final_reads && idle && drained && post_reset_done && !scenario->force_in_count) {
      std::printf("lane_tb: %ld operations done at cycle %llu, reading back %zu buckets\n", issued,
                  static_cast<unsigned long long>(cycle), pool.size());
      final_reads = true;
    }
    if (final_reads && final_index >= pool.size() && idle) break;

    // results must keep coming while operations behind a returned fill are open
    if (!fill_watch.empty()) {
      uint64_t gap = cycle - std::max(last_progress, watch_since);
      replay_gap_max = std::max(replay_gap_max, gap);
      if (gap > uint64_t(scenario->replay_bound) && !gap_failed)
        fail("no result while operations behind a returned fill are open", *fill_watch.begin());
      gap_failed = gap > uint64_t(scenario->replay_bound);
    }

    // A reset discards the work in flight, so the wait for a result restarts when it ends.
    if (outstanding.empty() && !has_input) last_idle = cycle;
    uint64_t wait = cycle - std::max({last_progress, last_idle, reset_until});
    if (cycle < reset_until) wait = 0;
    longest_wait = std::max(longest_wait, wait);
    if (long(wait) > progress_window || long(cycle) > limit_cycles) {
      fail("no progress", 0);
      std::printf("lane_tb: no result for %llu cycles with %zu operations open\n",
                  static_cast<unsigned long long>(wait), outstanding.size());
      std::printf("lane_tb: stuck with %zu records, %zu expected, miss level %d, park level %d\n",
                  records.size(), expected.size(), lane.miss_level, lane.park_level);
      std::printf("lane_tb: sdram queue %zu, epoch %d, lane request valid %d\n", sdram.size(), sdram_epoch,
                  lane.req_valid);
      for (const Pending& item : sdram)
        std::printf("lane_tb:   queued write %d id %d epoch %d due %llu\n", item.write, item.id, item.epoch,
                    static_cast<unsigned long long>(item.due));
      break;
    }
    if (cycle % 200000 == 0)
      std::printf("lane_tb: cycle %llu, %ld results\n", static_cast<unsigned long long>(cycle), results);
  }

  std::printf("lane_tb: %ld results, hits %ld, misses %ld, parks %ld, sdram resets %ld\n", results, stat_hits,
              stat_misses, stat_parks, resets);
  std::printf("lane_tb: fills corrupted by one bit %ld (fixed pulses %ld), by two bits %ld (bad pulses %ld)\n",
              corrected, fixed_pulses, poisoned_fills, bad_pulses);
  if (scenario->miss_bound)
    std::printf("lane_tb: longest wait of a miss for its result %llu of %d cycles\n",
                static_cast<unsigned long long>(miss_wait_max), scenario->miss_bound);
  if (scenario->replay_bound)
    std::printf("lane_tb: longest time without a result while operations behind a returned fill were open %llu "
                "of %d cycles\n", static_cast<unsigned long long>(replay_gap_max), scenario->replay_bound);
  std::printf("lane_tb: longest wait for a result %llu of %ld cycles\n",
              static_cast<unsigned long long>(longest_wait), progress_window);
  std::printf("lane_tb: requests queued behind a write to their index: %ld fills, %ld write-backs\n",
              reads_behind_write, writes_behind_write);
  if (scenario->refuse_percent)
    std::printf("lane_tb: %ld refusal stretches, request port refused %ld cycles\n", refusals, refused_cycles);
  if (scenario->write_percent)
    std::printf("lane_tb: %ld table writes entered with other buckets queued behind them\n", queued_behind_writes);
  if (scenario->queue_behind_writes && queued_behind_writes == 0)
    fail("no table write had operations on other buckets queued behind it", 0);
  if (break_order) {
    std::printf("lane_tb: %ld requests overtook an older request to their index\n", overtakes);
    if (overtakes == 0) fail("order fault injected, but nothing overtook", 0);
  }
  if (fixed_pulses < corrected) fail("fewer corrected pulses than single-bit errors", 0);
  if (bad_pulses < poisoned_fills) fail("fewer uncorrectable pulses than double-bit errors", 0);
  if (stat_misses == 0) fail("no miss exercised", 0);

  // Both buckets must have waited for a way together, and the first waiter must take the first.
  if (scenario->overtake) {
    std::printf("lane_tb: first waiter %u sent its fill at cycle %llu from entry %d, later miss %u entered at cycle "
                "%llu and sent its fill at cycle %llu from entry %d\n",
                first_waiter, static_cast<unsigned long long>(fill_sent[first_waiter]), fill_entry[first_waiter],
                later_miss, static_cast<unsigned long long>(later_entered),
                static_cast<unsigned long long>(fill_sent[later_miss]), fill_entry[later_miss]);
    if (!fill_sent.count(first_waiter) || !fill_sent.count(later_miss) || !later_entered)
      fail("a bucket of the scripted case never sent its fill", 0);
    else if (fill_sent[first_waiter] < later_entered)
      fail("the first waiter had a way before the later miss arrived", 0);
    else if (fill_sent[later_miss] < fill_sent[first_waiter])
      fail("a later miss took a way ahead of the entry that waited before it", 0);
  }

  // Every operation that entered is counted once as a hit, miss or park, or it was dropped. A
  // dropped sweep operation has no result and is counted nowhere.
  long counted = stat_hits + stat_misses + stat_parks;
  std::printf("lane_tb: %ld entries (%ld from the sweep port), %ld counted, %ld dropped\n", entries, sweep_entries,
              counted, dropped);
  if (counted + dropped > entries || counted + dropped + sweep_entries < entries)
    fail("hits, misses, parks and drops do not account for the entries", 0);
  if (scenario->sweep_write_percent && sweep_writes == 0) fail("no table write offered on the sweep port", 0);
  if (sweep_writes) std::printf("lane_tb: %ld table writes taken from the sweep port\n", sweep_writes);
  if (scenario->flush && flush_phase < 3) fail("drain never finished", 0);

  // the lane's count must end 2^15 edges after the core reset, where the bench worked to
  for (uint64_t edge : lane_expiries) {
    std::printf("lane_tb: the lane's in-flight flags expired at the edge to cycle %llu\n",
                static_cast<unsigned long long>(edge));
    if (edge != expiry_edge) fail("the lane's flags expired elsewhere than 2^15 cycles after the core reset", 0);
  }
  if ((scenario->expiry || scenario->held_epoch) && lane_expiries.empty())
    fail("the lane's flags never expired after the core reset", 0);

  if (scenario->expiry) {
    std::printf("lane_tb: at the expiry edge %ld request loaded (%s), %ld completion reaching the flags (%s)\n",
                expiry_sends, expiry_send_kind, expiry_completions, expiry_completion_kind);
    std::printf("lane_tb: in flight across the expiry %ld fills and %ld write-backs, %ld fills sent and completed "
                "within %lld cycles of it\n", fills_across, writes_across, fills_close,
                static_cast<long long>(kCloseWindow));
    std::printf("lane_tb: taken again after the expiry %zu of %d entries and %zu of %d write-back slots\n",
                fills_after_expiry.size(), int(kMissEntries), slots_after_expiry.size(),
                int(kWriteBackSlots));
    if (!expiry_sends || !expiry_completions || !fills_across || !writes_across || !fills_close)
      fail("expiry not exercised", 0);
    for (size_t id = 0; id < kMissEntries; id++)
      if (!fills_after_expiry.count(int(id))) {
        fail("entry not taken again after the expiry", 0);
        if (failures <= 20) std::printf("lane_tb:   entry %zu\n", id);
      }
    for (size_t id = 0; id < kWriteBackSlots; id++)
      if (!slots_after_expiry.count(int(id))) {
        fail("write-back slot not taken again after the expiry", 0);
        if (failures <= 20) std::printf("lane_tb:   slot %zu\n", id);
      }
  }
  if (scenario->held_epoch) {
    if (held_fills.empty()) fail("no fill held in the channel across the core reset", 0);
    for (const auto& held : held_fills)
      if (!held_taken.count(held.first)) fail("entry of a held fill not taken after the expiry", 0);
    if (!released) fail("channel never released", 0);
  }
  if (scenario->late_fill && !late_delivered) fail("the held fill never completed", 0);
  if (scenario->flush && !scenario->drop && flush_writes == 0) fail("drain wrote nothing back", 0);
  if (scenario->drop && dropped == 0) fail("forced drain dropped nothing", 0);
  for (const auto& lost : outstanding) {
    fail("operation never answered", lost.first);
    if (failures <= 20) std::printf("lane_tb:   kind %d\n", int(lost.second));
  }
  if (failures) {
    std::printf("lane_tb: FAILED with %ld failures\n", failures);
    return 1;
  }
  std::printf("lane_tb: PASSED\n");
  return 0;
}
