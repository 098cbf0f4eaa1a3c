#include <algorithm>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include <cadical.hpp>

using namespace std;
typedef uint64_t Word;

// Two rails a bit: one is set where the value is known 1, zero where it is known 0, neither where it is unknown
struct Value {
  Word one, zero;
};
static const Value UNKNOWN = {0, 0};
static inline Value constant(int bit) { return bit ? Value{~0ull, 0} : Value{0, ~0ull}; }
static inline bool same(const Value &a, const Value &b) { return a.one == b.one && a.zero == b.zero; }
static inline Word differs(const Value &good, const Value &faulty) {
  return (good.one & faulty.zero) | (good.zero & faulty.one);
}

// Bits where the good value is known and the faulty one is not: a possible detection, never counted
static Word possible_bits;
static inline void note_possible(const Value &good, const Value &faulty) {
  possible_bits |= (good.one | good.zero) & ~(faulty.one | faulty.zero);
}

enum Kind { COMB = 0, FLOP = 1, GATE = 2, MACRO = 3 };
enum Role { FREE = 0, CLOCK = 1, REG_CLOCK = 2, HELD_ONE = 3, SCAN_ENABLE = 4, SCAN_IN = 5, HELD_ZERO = 6 };

struct Cube {
  uint32_t care, value;
};

struct Type {
  int kind, inputs, outputs;
  vector<vector<Cube>> on, off;  // per output, or the next state of a flop
  int clock = -1;                // flop: input index of the clock pin
  vector<int> data;              // flop: input indexes of the next-state variables
  vector<int> inverted;          // flop: output is the complement of the stored variable
  int state_inverted = 0;        // flop: the protocol state is the complement of the stored variable
};

struct Instance {
  int type, first_pin, inputs, outputs, level = 0, flop = -1;
  bool cone = false;
};

static void fail(const string &message) {
  fprintf(stderr, "stuck_at_engine: %s\n", message.c_str());
  exit(2);
}

// DESIGN
static vector<Type> types;
static vector<Instance> instances;
static vector<int> pin_net, pin_instance;
static int net_count;
static vector<int> net_driver;                  // driving instance, or -1
static vector<vector<int>> net_loads;           // load pins
static vector<pair<int, int>> primary_inputs;   // net, role
static vector<pair<int, int>> primary_outputs;  // net, 0 capture strobe, 1 scan out
static vector<int> flops;                       // flop instances
static vector<int> chained;                     // flop indexes in chain order
static vector<int> order, cone_order;
static vector<char> is_output_net;

struct Fault {
  int pin, value, shift;
  int status = 0;  // bit 0 capture, bit 1 shift
  int capture_pattern = -1, shift_pattern = -1;
};
static vector<Fault> faults;

static void read_cubes(istream &in, vector<Cube> &cubes) {
  int count;
  in >> count;
  cubes.resize(count);
  for (auto &cube : cubes) in >> cube.care >> cube.value;
}

static void read_model(const char *path) {
  ifstream in(path);
  if (!in) fail(string("cannot read ") + path);
  string word;
  int count;
  in >> word >> count;
  if (word != "types") fail("model: no types");
  types.resize(count);
  for (auto &type : types) {
    in >> word >> type.kind >> type.inputs >> type.outputs;
    if (type.kind == COMB) {
      type.on.resize(type.outputs);
      type.off.resize(type.outputs);
      for (int k = 0; k < type.outputs; k++) {
        read_cubes(in, type.on[k]);
        read_cubes(in, type.off[k]);
      }
    } else if (type.kind == FLOP) {
      int data;
      in >> type.clock >> data;
      type.data.resize(data);
      for (auto &d : type.data) in >> d;
      type.on.resize(1);
      type.off.resize(1);
      read_cubes(in, type.on[0]);
      read_cubes(in, type.off[0]);
      type.inverted.resize(type.outputs);
      for (auto &v : type.inverted) in >> v;
      in >> type.state_inverted;
    }
  }
  in >> word >> net_count;
  if (word != "nets") fail("model: no nets");
  in >> word >> count;
  if (word != "instances") fail("model: no instances");
  instances.resize(count);
  for (int i = 0; i < count; i++) {
    auto &inst = instances[i];
    in >> inst.type;
    const Type &type = types.at(inst.type);
    inst.inputs = type.inputs;
    inst.outputs = type.outputs;
    inst.first_pin = pin_net.size();
    for (int k = 0; k < type.inputs + type.outputs; k++) {
      int net;
      in >> net;
      if (net < 0 || net >= net_count) fail("model: net out of range");
      pin_net.push_back(net);
      pin_instance.push_back(i);
    }
    if (type.kind == FLOP) {
      inst.flop = flops.size();
      flops.push_back(i);
    }
  }
  in >> word >> count;
  primary_inputs.resize(count);
  for (auto &p : primary_inputs) in >> p.first >> p.second;
  in >> word >> count;
  primary_outputs.resize(count);
  for (auto &p : primary_outputs) in >> p.first >> p.second;
  in >> word >> count;
  chained.resize(count);
  for (auto &c : chained) {
    int inst;
    in >> inst;
    if (instances.at(inst).flop < 0) fail("model: a chained cell is not a flop");
    c = instances[inst].flop;
  }
  in >> word >> count;
  if (word != "faults" || !in) fail("model: no faults");
  faults.resize(count);
  for (auto &f : faults) in >> f.pin >> f.value >> f.shift;
  in >> word;
  if (word != "end") fail("model: no end line");
}

// LEVELS
static void build_levels() {
  net_driver.assign(net_count, -1);
  net_loads.assign(net_count, {});
  for (size_t i = 0; i < instances.size(); i++) {
    const auto &inst = instances[i];
    for (int k = 0; k < inst.outputs; k++) {
      int net = pin_net[inst.first_pin + inst.inputs + k];
      if (net_driver[net] >= 0) fail("model: a net has two drivers");
      net_driver[net] = i;
    }
    for (int k = 0; k < inst.inputs; k++) net_loads[pin_net[inst.first_pin + k]].push_back(inst.first_pin + k);
  }
  for (auto &p : primary_inputs)
    if (net_driver[p.first] >= 0) fail("model: a primary input net has a driver");
  is_output_net.assign(net_count, 0);
  for (auto &p : primary_outputs) is_output_net[p.first] |= 1 << p.second;

  // Combinational cells and clock gates in level order; flops and macros are sources
  vector<int> pending(instances.size(), 0);
  vector<int> ready;
  for (size_t i = 0; i < instances.size(); i++) {
    const auto &inst = instances[i];
    int kind = types[inst.type].kind;
    if (kind != COMB && kind != GATE) continue;
    for (int k = 0; k < inst.inputs; k++) {
      int driver = net_driver[pin_net[inst.first_pin + k]];
      if (driver >= 0) {
        int dkind = types[instances[driver].type].kind;
        if (dkind == COMB || dkind == GATE) pending[i]++;
      }
    }
    if (!pending[i]) ready.push_back(i);
  }
  while (!ready.empty()) {
    int i = ready.back();
    ready.pop_back();
    order.push_back(i);
    auto &inst = instances[i];
    for (int k = 0; k < inst.outputs; k++) {
      int net = pin_net[inst.first_pin + inst.inputs + k];
      for (int pin : net_loads[net]) {
        int load = pin_instance[pin];
        int kind = types[instances[load].type].kind;
        if (kind != COMB && kind != GATE) continue;
        instances[load].level = max(instances[load].level, inst.level + 1);
        if (--pending[load] == 0) ready.push_back(load);
      }
    }
  }
  size_t combinational = 0;
  for (auto &inst : instances)
    if (types[inst.type].kind == COMB || types[inst.type].kind == GATE) combinational++;
  if (order.size() != combinational) fail("model: a combinational loop");
  stable_sort(order.begin(), order.end(), [](int a, int b) { return instances[a].level < instances[b].level; });

  // Clock cone: forward from the clock ports through logic and the clock pins of clock gates
  vector<char> cone_net(net_count, 0);
  for (auto &p : primary_inputs)
    if (p.second == CLOCK || p.second == REG_CLOCK) cone_net[p.first] = 1;
  for (int i : order) {
    auto &inst = instances[i];
    const Type &type = types[inst.type];
    bool reached = false;
    for (int k = 0; k < inst.inputs; k++) {
      if (!cone_net[pin_net[inst.first_pin + k]]) continue;
      if (type.kind == GATE && k != 0) fail("model: a clock reaches the enable of a clock gate");
      reached = true;
    }
    if (!reached) continue;
    inst.cone = true;
    cone_order.push_back(i);
    for (int k = 0; k < inst.outputs; k++) cone_net[pin_net[inst.first_pin + inst.inputs + k]] = 1;
  }
  for (int f : flops) {
    auto &inst = instances[f];
    const Type &type = types[inst.type];
    for (int k = 0; k < inst.inputs; k++)
      if (cone_net[pin_net[inst.first_pin + k]] && k != type.clock) fail("model: a clock reaches a flop's data pin");
  }
  for (auto &p : primary_outputs)
    if (cone_net[p.first]) fail("model: a clock reaches a primary output");
}

// EVALUATION
static inline Value eval_cubes(const vector<Cube> &on, const vector<Cube> &off, const Value *in) {
  Value out = {0, 0};
  for (const auto &cube : on) {
    Word term = ~0ull;
    for (uint32_t care = cube.care; care; care &= care - 1) {
      int k = __builtin_ctz(care);
      term &= (cube.value >> k & 1) ? in[k].one : in[k].zero;
    }
    out.one |= term;
  }
  for (const auto &cube : off) {
    Word term = ~0ull;
    for (uint32_t care = cube.care; care; care &= care - 1) {
      int k = __builtin_ctz(care);
      term &= (cube.value >> k & 1) ? in[k].one : in[k].zero;
    }
    out.zero |= term;
  }
  return out;
}

static inline Value value_and(Value a, Value b) { return {a.one & b.one, a.zero | b.zero}; }
static inline Value value_or(Value a, Value b) { return {a.one | b.one, a.zero & b.zero}; }

// Latch of a clock gate: transparent while its clock is low, so it holds the enable of the low phase
static inline Value gate_latch(Value clock_low, Value enable, Value test) {
  Value open = value_or(enable, test);
  return {clock_low.zero & open.one, clock_low.zero & open.zero};
}

// Flop update: the next state on a sure edge, the old state where there is surely none, else the two merged
static inline Value flop_update(Value clock_low, Value clock_high, Value next, Value old) {
  Word edge = clock_low.zero & clock_high.one;
  Word none = clock_low.one | clock_high.zero;
  Word unsure = ~(edge | none);
  return {(edge & next.one) | (none & old.one) | (unsure & next.one & old.one),
          (edge & next.zero) | (none & old.zero) | (unsure & next.zero & old.zero)};
}

static inline Value flop_output(const Type &type, int k, Value state) {
  return type.inverted[k] ? Value{state.zero, state.one} : state;
}

// GOOD MACHINE
// Frames 0 to 2 are the capture (clk, clk, reg_clk); frame 3 is one shift cycle from the captured state.
static const int FRAMES = 4;
struct Frame {
  vector<Value> low, high;
  vector<Value> state, next;  // stored variables before and after the frame's edge
  Value inputs[8];            // by role
  bool clock, reg_clock;
};
static Frame good[FRAMES];
static Word valid_mask;

static void evaluate_low(vector<Value> &low, const vector<Value> &state, const Frame &frame,
                         const vector<Value> &free_values) {
  int free_index = 0;
  for (auto &p : primary_inputs) {
    low[p.first] = p.second == FREE ? free_values[free_index++] : frame.inputs[p.second];
  }
  for (int f : flops) {
    auto &inst = instances[f];
    const Type &type = types[inst.type];
    for (int k = 0; k < inst.outputs; k++)
      low[pin_net[inst.first_pin + inst.inputs + k]] = flop_output(type, k, state[inst.flop]);
  }
  Value in[160];
  for (size_t i = 0; i < instances.size(); i++) {
    auto &inst = instances[i];
    if (types[inst.type].kind == MACRO)
      for (int k = 0; k < inst.outputs; k++) low[pin_net[inst.first_pin + inst.inputs + k]] = UNKNOWN;
  }
  for (int i : order) {
    auto &inst = instances[i];
    const Type &type = types[inst.type];
    for (int k = 0; k < inst.inputs; k++) in[k] = low[pin_net[inst.first_pin + k]];
    if (type.kind == GATE) {
      low[pin_net[inst.first_pin + 3]] = value_and(in[0], gate_latch(in[0], in[1], in[2]));
    } else {
      for (int k = 0; k < inst.outputs; k++)
        low[pin_net[inst.first_pin + inst.inputs + k]] = eval_cubes(type.on[k], type.off[k], in);
    }
  }
}

static void evaluate_high(vector<Value> &high, const vector<Value> &low, const Frame &frame) {
  high = low;
  for (auto &p : primary_inputs) {
    if (p.second == CLOCK && frame.clock) high[p.first] = constant(1);
    if (p.second == REG_CLOCK && frame.reg_clock) high[p.first] = constant(1);
  }
  Value in[16];
  for (int i : cone_order) {
    auto &inst = instances[i];
    const Type &type = types[inst.type];
    for (int k = 0; k < inst.inputs; k++) in[k] = high[pin_net[inst.first_pin + k]];
    if (type.kind == GATE) {
      Value latch = gate_latch(low[pin_net[inst.first_pin]], low[pin_net[inst.first_pin + 1]],
                               low[pin_net[inst.first_pin + 2]]);
      high[pin_net[inst.first_pin + 3]] = value_and(in[0], latch);
    } else {
      for (int k = 0; k < inst.outputs; k++)
        high[pin_net[inst.first_pin + inst.inputs + k]] = eval_cubes(type.on[k], type.off[k], in);
    }
  }
}

static Value flop_next(int f, const vector<Value> &low, const vector<Value> &high, Value old) {
  auto &inst = instances[f];
  const Type &type = types[inst.type];
  Value in[8];
  for (size_t k = 0; k < type.data.size(); k++) in[k] = low[pin_net[inst.first_pin + type.data[k]]];
  Value next = eval_cubes(type.on[0], type.off[0], in);
  int clock = pin_net[inst.first_pin + type.clock];
  return flop_update(low[clock], high[clock], next, old);
}

static void simulate_good(const vector<Value> &loaded, const vector<Value> &free_values) {
  vector<Value> unknown_free(free_values.size(), UNKNOWN);
  for (int f = 0; f < FRAMES; f++) {
    Frame &frame = good[f];
    frame.low.resize(net_count);
    if (f == 0) {
      frame.state.assign(flops.size(), UNKNOWN);
      for (size_t c = 0; c < chained.size(); c++) frame.state[chained[c]] = loaded[c];
    } else {
      frame.state = good[f - 1].next;
    }
    evaluate_low(frame.low, frame.state, frame, f < 3 ? free_values : unknown_free);
    evaluate_high(frame.high, frame.low, frame);
    frame.next.resize(flops.size());
    for (size_t k = 0; k < flops.size(); k++) frame.next[k] = flop_next(flops[k], frame.low, frame.high, frame.state[k]);
  }
}

static void setup_frames() {
  for (int f = 0; f < FRAMES; f++) {
    Frame &frame = good[f];
    frame.inputs[HELD_ONE] = constant(1);
    frame.inputs[HELD_ZERO] = constant(0);
    frame.inputs[CLOCK] = constant(0);
    frame.inputs[REG_CLOCK] = constant(0);
    frame.inputs[SCAN_ENABLE] = constant(f == 3);
    frame.inputs[SCAN_IN] = f == 3 ? UNKNOWN : constant(0);
    frame.clock = f != 2;
    frame.reg_clock = f >= 2;
  }
}

// FAULTY MACHINE
// Values that differ from the good machine sit in an overlay stamped with the current pass.
struct Overlay {
  vector<Value> value;
  vector<unsigned> stamp;
  unsigned current = 1;
  vector<int> touched;
  void init(int n) {
    value.resize(n);
    stamp.assign(n, 0);
  }
  void clear() {
    current++;
    touched.clear();
  }
  bool has(int net) const { return stamp[net] == current; }
  void set(int net, Value v) {
    if (stamp[net] != current) touched.push_back(net);
    stamp[net] = current;
    value[net] = v;
  }
};

static Overlay low_overlay, high_overlay;
static vector<vector<int>> buckets;
static vector<unsigned> queued;
static unsigned queue_stamp = 1;
static vector<unsigned> flop_seen;
static unsigned flop_stamp = 1;
static int max_level = 0;

struct FaultSite {
  int pin, net, instance, index, value;  // index: input pin index, or inputs + output index
  bool output;
  Value forced;
};

static inline Value faulty_low(int net, const Frame &frame) {
  return low_overlay.has(net) ? low_overlay.value[net] : frame.low[net];
}
static inline Value faulty_high(int net, const Frame &frame) {
  return high_overlay.has(net) ? high_overlay.value[net] : frame.high[net];
}

static void schedule_loads(int net, vector<int> &flop_candidates) {
  for (int pin : net_loads[net]) {
    int i = pin_instance[pin];
    auto &inst = instances[i];
    int kind = types[inst.type].kind;
    if (kind == COMB || kind == GATE) {
      if (queued[i] != queue_stamp) {
        queued[i] = queue_stamp;
        buckets[inst.level].push_back(i);
      }
    } else if (kind == FLOP) {
      if (flop_seen[inst.flop] != flop_stamp) {
        flop_seen[inst.flop] = flop_stamp;
        flop_candidates.push_back(inst.flop);
      }
    }
  }
}

// One frame of the faulty machine. state_diff holds the flops whose faulty state differs, with their values; it is
// replaced by the differences after the frame's edge. Returns the detection bits at the frame's observed points.
static Word faulty_frame(int f, const FaultSite &site, vector<pair<int, Value>> &state_diff, bool observe_outputs,
                         int output_kind) {
  const Frame &frame = good[f];
  low_overlay.clear();
  high_overlay.clear();
  queue_stamp++;
  flop_stamp++;
  vector<int> flop_candidates;
  Word detected = 0;

  // Seeds
  if (site.output) {
    if (!same(frame.low[site.net], site.forced)) {
      low_overlay.set(site.net, site.forced);
      schedule_loads(site.net, flop_candidates);
    }
  } else {
    auto &inst = instances[site.instance];
    int kind = types[inst.type].kind;
    if (kind == COMB || kind == GATE) {
      queued[site.instance] = queue_stamp;
      buckets[inst.level].push_back(site.instance);
    }
  }
  auto &site_inst = instances[site.instance];
  if (site_inst.flop >= 0 && flop_seen[site_inst.flop] != flop_stamp) {
    flop_seen[site_inst.flop] = flop_stamp;
    flop_candidates.push_back(site_inst.flop);
  }
  for (auto &d : state_diff) {
    auto &inst = instances[flops[d.first]];
    const Type &type = types[inst.type];
    if (flop_seen[d.first] != flop_stamp) {
      flop_seen[d.first] = flop_stamp;
      flop_candidates.push_back(d.first);
    }
    for (int k = 0; k < inst.outputs; k++) {
      int pin = inst.first_pin + inst.inputs + k;
      if (site.output && site.pin == pin) continue;
      int net = pin_net[pin];
      Value v = flop_output(type, k, d.second);
      if (!same(v, frame.low[net])) {
        low_overlay.set(net, v);
        schedule_loads(net, flop_candidates);
      }
    }
  }

  // Low phase, level by level
  Value in[16];
  bool cone_touched = site_inst.cone;
  for (int level = 0; level <= max_level; level++) {
    auto &bucket = buckets[level];
    for (size_t b = 0; b < bucket.size(); b++) {
      int i = bucket[b];
      auto &inst = instances[i];
      const Type &type = types[inst.type];
      if (inst.cone) cone_touched = true;
      for (int k = 0; k < inst.inputs; k++) in[k] = faulty_low(pin_net[inst.first_pin + k], frame);
      if (i == site.instance && !site.output) in[site.index] = site.forced;
      for (int k = 0; k < inst.outputs; k++) {
        int pin = inst.first_pin + inst.inputs + k;
        if (site.output && site.pin == pin) continue;
        Value out;
        if (type.kind == GATE)
          out = value_and(in[0], gate_latch(in[0], in[1], in[2]));
        else
          out = eval_cubes(type.on[k], type.off[k], in);
        int net = pin_net[pin];
        if (!same(out, frame.low[net])) {
          low_overlay.set(net, out);
          schedule_loads(net, flop_candidates);
        }
      }
    }
    bucket.clear();
  }

  // Strobed outputs
  if (observe_outputs) {
    for (int net : low_overlay.touched)
      if (is_output_net[net] & (1 << output_kind)) {
        detected |= differs(frame.low[net], low_overlay.value[net]);
        note_possible(frame.low[net], low_overlay.value[net]);
      }
  }

  // High phase of the clock cone, where the fault or its effect reaches it
  if (!cone_touched)
    for (int net : low_overlay.touched)
      if (net_driver[net] >= 0 && instances[net_driver[net]].cone) cone_touched = true;
  if (cone_touched) {
    for (int net : low_overlay.touched) high_overlay.set(net, low_overlay.value[net]);
    for (int i : cone_order) {
      auto &inst = instances[i];
      const Type &type = types[inst.type];
      for (int k = 0; k < inst.inputs; k++) in[k] = faulty_high(pin_net[inst.first_pin + k], frame);
      if (i == site.instance && !site.output) in[site.index] = site.forced;
      for (int k = 0; k < inst.outputs; k++) {
        int pin = inst.first_pin + inst.inputs + k;
        int net = pin_net[pin];
        Value out;
        if (site.output && site.pin == pin) {
          out = site.forced;
        } else if (type.kind == GATE) {
          Value low_in[3];
          for (int j = 0; j < 3; j++) low_in[j] = faulty_low(pin_net[inst.first_pin + j], frame);
          if (i == site.instance && !site.output) low_in[site.index] = site.forced;
          out = value_and(in[0], gate_latch(low_in[0], low_in[1], low_in[2]));
        } else {
          out = eval_cubes(type.on[k], type.off[k], in);
        }
        if (!same(out, frame.high[net])) {
          high_overlay.set(net, out);
          for (int load : net_loads[net]) {
            int fi = instances[pin_instance[load]].flop;
            if (fi >= 0 && flop_seen[fi] != flop_stamp) {
              flop_seen[fi] = flop_stamp;
              flop_candidates.push_back(fi);
            }
          }
        } else if (high_overlay.has(net)) {
          high_overlay.set(net, out);
        }
      }
    }
  }

  // Edge
  vector<pair<int, Value>> next_diff;
  static vector<Value> faulty_state;
  static vector<unsigned> faulty_state_stamp;
  static unsigned state_stamp = 1;
  if (faulty_state.size() != flops.size()) {
    faulty_state.resize(flops.size());
    faulty_state_stamp.assign(flops.size(), 0);
  }
  state_stamp++;
  for (auto &d : state_diff) {
    faulty_state[d.first] = d.second;
    faulty_state_stamp[d.first] = state_stamp;
  }
  for (int fi : flop_candidates) {
    int i = flops[fi];
    auto &inst = instances[i];
    const Type &type = types[inst.type];
    Value data_in[8];
    for (size_t k = 0; k < type.data.size(); k++) {
      int index = type.data[k];
      data_in[k] = (i == site.instance && !site.output && site.index == index)
                       ? site.forced
                       : faulty_low(pin_net[inst.first_pin + index], frame);
    }
    Value next = eval_cubes(type.on[0], type.off[0], data_in);
    Value clock_low, clock_high;
    if (i == site.instance && !site.output && site.index == type.clock) {
      clock_low = clock_high = site.forced;
    } else {
      int net = pin_net[inst.first_pin + type.clock];
      clock_low = faulty_low(net, frame);
      clock_high = cone_touched ? faulty_high(net, frame) : frame.high[net];
    }
    Value old = faulty_state_stamp[fi] == state_stamp ? faulty_state[fi] : frame.state[fi];
    Value updated = flop_update(clock_low, clock_high, next, old);
    if (!same(updated, frame.next[fi])) next_diff.push_back({fi, updated});
  }
  state_diff.swap(next_diff);
  return detected;
}

static FaultSite make_site(const Fault &fault) {
  FaultSite site;
  site.pin = fault.pin;
  site.net = pin_net[fault.pin];
  site.instance = pin_instance[fault.pin];
  auto &inst = instances[site.instance];
  site.index = fault.pin - inst.first_pin;
  site.output = site.index >= inst.inputs;
  site.value = fault.value;
  site.forced = constant(fault.value);
  return site;
}

static vector<char> is_chained;

static Word observe_states(const vector<pair<int, Value>> &diff, int f) {
  Word detected = 0;
  for (auto &d : diff)
    if (is_chained[d.first]) {
      detected |= differs(good[f].next[d.first], d.second);
      note_possible(good[f].next[d.first], d.second);
    }
  return detected;
}

// Capture detection bits of one fault for the current batch
static Word simulate_capture(const Fault &fault) {
  FaultSite site = make_site(fault);
  possible_bits = 0;
  vector<pair<int, Value>> diff;
  Word detected = faulty_frame(0, site, diff, true, 0);
  faulty_frame(1, site, diff, false, 0);
  faulty_frame(2, site, diff, false, 0);
  detected |= observe_states(diff, 2);
  return detected & valid_mask;
}

// Shift detection bits: one shift cycle from the good captured state, strobing the scan outputs before the edge
static Word simulate_shift(const Fault &fault) {
  FaultSite site = make_site(fault);
  vector<pair<int, Value>> diff;
  Word detected = faulty_frame(3, site, diff, true, 1);
  detected |= observe_states(diff, 3);
  return detected & valid_mask;
}

// PATTERNS
struct Pattern {
  vector<char> state;  // protocol state of each chained flop
  vector<char> free;   // free inputs
};

static vector<int> free_inputs;

static void load_batch(const vector<Pattern> &batch, vector<Value> &loaded, vector<Value> &free_values) {
  loaded.assign(chained.size(), {0, 0});
  free_values.assign(free_inputs.size(), {0, 0});
  for (size_t b = 0; b < batch.size(); b++) {
    Word bit = 1ull << b;
    for (size_t c = 0; c < chained.size(); c++) {
      const Type &type = types[instances[flops[chained[c]]].type];
      int stored = batch[b].state[c] ^ type.state_inverted;
      (stored ? loaded[c].one : loaded[c].zero) |= bit;
    }
    for (size_t k = 0; k < free_inputs.size(); k++) (batch[b].free[k] ? free_values[k].one : free_values[k].zero) |= bit;
  }
  valid_mask = batch.size() == 64 ? ~0ull : ((1ull << batch.size()) - 1);
}

static char value_char(Value v, int b) {
  if (v.one >> b & 1) return '1';
  if (v.zero >> b & 1) return '0';
  return 'X';
}

// Expected responses of the batch: the strobed outputs, then the protocol state of every chained flop after capture
static vector<string> expected_batch(size_t count) {
  vector<string> out(count);
  for (size_t b = 0; b < count; b++) {
    string &s = out[b];
    for (auto &p : primary_outputs)
      if (p.second == 0) s.push_back(value_char(good[0].low[p.first], b));
    s.push_back(' ');
    for (int fi : chained) {
      const Type &type = types[instances[flops[fi]].type];
      Value v = good[2].next[fi];
      if (type.state_inverted) v = {v.zero, v.one};
      s.push_back(value_char(v, b));
    }
  }
  return out;
}

static void write_faults(const char *path) {
  FILE *out = fopen(path, "w");
  if (!out) fail(string("cannot write ") + path);
  for (size_t k = 0; k < faults.size(); k++)
    fprintf(out, "%zu %d %d %d\n", k, faults[k].status, faults[k].capture_pattern, faults[k].shift_pattern);
  fclose(out);
}

static void write_pattern(FILE *out, const Pattern &p, const string &expected) {
  fputs("P ", out);
  for (char c : p.state) fputc('0' + c, out);
  fputc(' ', out);
  for (char c : p.free) fputc('0' + c, out);
  fprintf(out, "\nE %s\n", expected.c_str());
}

// Runs one batch over the faults still open; returns, for each pattern bit, whether it detected a new fault
static Word grade_batch(const vector<Pattern> &batch, int first_index, vector<int> &open_faults, size_t &new_capture,
                        size_t &new_shift) {
  vector<Value> loaded, free_values;
  load_batch(batch, loaded, free_values);
  simulate_good(loaded, free_values);
  Word useful = 0;
  vector<int> still_open;
  for (int k : open_faults) {
    Fault &fault = faults[k];
    if (fault.shift && !(fault.status & 2)) {
      Word bits = simulate_shift(fault);
      if (bits) {
        fault.status |= 2;
        fault.shift_pattern = first_index + __builtin_ctzll(bits);
        useful |= bits & -bits;
        new_shift++;
      }
    }
    if (!(fault.status & 3)) {
      Word bits = simulate_capture(fault);
      if (possible_bits & valid_mask) fault.status |= 4;
      if (bits) {
        fault.status |= 1;
        fault.capture_pattern = first_index + __builtin_ctzll(bits);
        useful |= bits & -bits;
        new_capture++;
      }
    }
    bool done = fault.shift ? (fault.status & 2) : (fault.status & 1);
    if (!done) still_open.push_back(k);
  }
  open_faults.swap(still_open);
  return useful;
}

static void init_engine() {
  build_levels();
  for (auto &inst : instances) max_level = max(max_level, inst.level);
  buckets.assign(max_level + 1, {});
  queued.assign(instances.size(), 0);
  flop_seen.assign(flops.size(), 0);
  low_overlay.init(net_count);
  high_overlay.init(net_count);
  is_chained.assign(flops.size(), 0);
  for (int c : chained) is_chained[c] = 1;
  for (size_t k = 0; k < primary_inputs.size(); k++)
    if (primary_inputs[k].second == FREE) free_inputs.push_back(k);
  setup_frames();
  for (auto &f : faults)
    if (f.pin < 0 || f.pin >= (int)pin_net.size()) fail("model: fault pin out of range");
}

static double seconds_since(chrono::steady_clock::time_point start) {
  return chrono::duration<double>(chrono::steady_clock::now() - start).count();
}

// GENERATE: random batches with fault dropping, keeping the patterns that detect a fault first
static int generate(int argc, char **argv) {
  if (argc < 9) fail("usage: generate MODEL SEED MAX_PATTERNS STALL_BATCHES ONE_PERCENT PATTERNS FAULTS");
  uint64_t seed = strtoull(argv[3], nullptr, 10);
  long max_patterns = atol(argv[4]);
  int stall_limit = atoi(argv[5]);
  int one_percent = atoi(argv[6]);
  mt19937_64 random(seed);
  auto start = chrono::steady_clock::now();
  vector<int> open_faults;
  for (size_t k = 0; k < faults.size(); k++) open_faults.push_back(k);
  FILE *out = fopen(argv[7], "w");
  if (!out) fail(string("cannot write ") + argv[7]);
  long applied = 0, kept = 0;
  int stall = 0;
  size_t total_capture = 0, total_shift = 0;
  while (applied < max_patterns && !open_faults.empty() && stall < stall_limit) {
    vector<Pattern> batch(64);
    for (auto &p : batch) {
      p.state.resize(chained.size());
      p.free.resize(free_inputs.size());
      for (auto &c : p.state) c = (random() % 100) < (uint64_t)one_percent;
      for (auto &c : p.free) c = (random() % 100) < (uint64_t)one_percent;
    }
    size_t new_capture = 0, new_shift = 0;
    Word useful = grade_batch(batch, kept, open_faults, new_capture, new_shift);
    applied += 64;
    // Detections name the pattern by its index in the kept list
    vector<string> expected = expected_batch(64);
    int index = 0;
    vector<int> remap(64, -1);
    for (int b = 0; b < 64; b++)
      if (useful >> b & 1) {
        remap[b] = kept + index++;
        write_pattern(out, batch[b], expected[b]);
      }
    for (auto &fault : faults) {
      if (fault.capture_pattern >= kept && fault.capture_pattern < kept + 64)
        fault.capture_pattern = remap[fault.capture_pattern - kept];
      if (fault.shift_pattern >= kept && fault.shift_pattern < kept + 64)
        fault.shift_pattern = remap[fault.shift_pattern - kept];
    }
    kept += index;
    total_capture += new_capture;
    total_shift += new_shift;
    stall = (new_capture + new_shift) ? 0 : stall + 1;
    if (applied % 1024 == 0 || stall == stall_limit)
      fprintf(stderr, "applied %ld kept %ld capture %zu shift %zu open %zu time %.1f s\n", applied, kept, total_capture,
              total_shift, open_faults.size(), seconds_since(start));
  }
  fclose(out);
  write_faults(argv[8]);
  fprintf(stderr, "done: applied %ld kept %ld capture %zu shift %zu open %zu time %.1f s\n", applied, kept,
          total_capture, total_shift, open_faults.size(), seconds_since(start));
  return 0;
}

static void read_raw(const char *path, vector<Pattern> &patterns, vector<string> &expected) {
  ifstream in(path);
  if (!in) fail(string("cannot read ") + path);
  string tag, state, free, outputs, states;
  while (in >> tag) {
    if (tag != "P") fail("patterns: expected P");
    in >> state >> free >> tag;
    if (tag != "E") fail("patterns: expected E");
    in >> outputs >> states;
    if (state.size() != chained.size() || free.size() != free_inputs.size())
      fail("patterns: a pattern's width does not match the design");
    Pattern p;
    for (char c : state) {
      if (c != '0' && c != '1') fail("patterns: a load bit is not 0 or 1");
      p.state.push_back(c - '0');
    }
    for (char c : free) {
      if (c != '0' && c != '1') fail("patterns: an input bit is not 0 or 1");
      p.free.push_back(c - '0');
    }
    patterns.push_back(p);
    expected.push_back(outputs + " " + states);
  }
}

// GRADE: the patterns of a file, each good response checked against the file's expected values
static int grade(int argc, char **argv) {
  if (argc < 5) fail("usage: grade MODEL PATTERNS FAULTS");
  vector<Pattern> patterns;
  vector<string> expected;
  read_raw(argv[3], patterns, expected);
  auto start = chrono::steady_clock::now();
  vector<int> open_faults;
  for (size_t k = 0; k < faults.size(); k++) open_faults.push_back(k);
  size_t mismatches = 0, new_capture = 0, new_shift = 0;
  for (size_t first = 0; first < patterns.size(); first += 64) {
    vector<Pattern> batch(patterns.begin() + first, patterns.begin() + min(patterns.size(), first + 64));
    grade_batch(batch, first, open_faults, new_capture, new_shift);
    vector<string> computed = expected_batch(batch.size());
    for (size_t b = 0; b < batch.size(); b++) {
      if (computed[b] == expected[first + b]) continue;
      if (mismatches++ < 10) {
        const string &a = computed[b], &e = expected[first + b];
        size_t at = 0;
        while (at < a.size() && at < e.size() && a[at] == e[at]) at++;
        fprintf(stderr, "pattern %zu: expected response differs at character %zu (file %c, simulated %c)\n",
                first + b, at, at < e.size() ? e[at] : '?', at < a.size() ? a[at] : '?');
      }
    }
  }
  write_faults(argv[4]);
  fprintf(stderr, "graded %zu patterns: capture %zu shift %zu open %zu mismatches %zu time %.1f s\n", patterns.size(),
          new_capture, new_shift, open_faults.size(), mismatches, seconds_since(start));
  return mismatches ? 1 : 0;
}

// TEST GENERATION
// Each open fault gets a formula of the capture's three frames over the cones it needs, with every signal as two
// rails (known one, known zero). A rail may only be true where the cell's inputs justify it, so a solution's
// values are those of the three-valued simulation or less known, and every test found holds for any value of the
// unknown sources (SRAM read data, flops off the chains).
struct Rails {
  int one, zero;
};

struct ClockSource {
  int domain = -1;  // CLOCK or REG_CLOCK
  int gate = -1;    // clock gate instance, or -1
  bool supported = false;
};
static vector<ClockSource> flop_clock;
static vector<vector<int>> gated_flops;  // by instance: flops behind a clock gate

static int single_input_kind(int i) {
  const Type &type = types[instances[i].type];
  if (type.kind != COMB || type.inputs != 1 || type.outputs != 1) return 0;
  if (type.on[0].size() == 1 && type.on[0][0].care == 1) return type.on[0][0].value ? 1 : -1;  // buffer, inverter
  return 0;
}

static ClockSource trace_clock(int net) {
  ClockSource source;
  int inversions = 0;
  while (true) {
    int driver = net_driver[net];
    if (driver < 0) {
      for (auto &p : primary_inputs)
        if (p.first == net && (p.second == CLOCK || p.second == REG_CLOCK)) source.domain = p.second;
      source.supported = source.domain >= 0 && inversions % 2 == 0;
      return source;
    }
    const Type &type = types[instances[driver].type];
    if (type.kind == GATE && source.gate < 0) {
      source.gate = driver;
      net = pin_net[instances[driver].first_pin];
      continue;
    }
    int kind = single_input_kind(driver);
    if (!kind) return source;
    if (kind < 0) inversions++;
    net = pin_net[instances[driver].first_pin];
  }
}

static void init_clock_sources() {
  flop_clock.resize(flops.size());
  gated_flops.assign(instances.size(), {});
  for (size_t k = 0; k < flops.size(); k++) {
    auto &inst = instances[flops[k]];
    flop_clock[k] = trace_clock(pin_net[inst.first_pin + types[inst.type].clock]);
    if (flop_clock[k].gate >= 0) gated_flops[flop_clock[k].gate].push_back(k);
  }
}

static bool frame_pulses(int frame, int domain) { return domain == CLOCK ? frame < 2 : frame == 2; }

struct Encoder {
  CaDiCaL::Solver *solver;
  int variables = 1;  // variable 1 is true
  int TRUE_LIT = 1, FALSE_LIT = -1;
  Rails KNOWN_ONE{1, -1}, KNOWN_ZERO{-1, 1}, UNKNOWN_RAILS{-1, -1};
  vector<vector<Rails>> good_net, faulty_net;
  vector<vector<char>> good_net_done, faulty_net_done;
  vector<vector<Rails>> good_state, faulty_state;
  vector<vector<char>> good_state_done, faulty_state_done;
  vector<int> state_variable, input_variable;
  vector<int> input_index;  // net to free input index
  vector<vector<char>> region;        // by frame, net
  vector<vector<char>> state_region;  // by frame, flop
  FaultSite site;
  bool local = false;        // one frame with every state and SRAM output free
  vector<int> free_net;      // local mode: variable of an SRAM output net

  void clause(initializer_list<int> literals) {
    for (int l : literals) solver->add(l);
    solver->add(0);
  }
  int fresh() { return ++variables; }

  // One rail: a disjunction of cubes over input rails, each cube true only where all of its rails are
  int rail(const vector<Cube> &cubes, const Rails *in) {
    vector<int> terms;
    for (const auto &cube : cubes) {
      vector<int> literals;
      bool impossible = false;
      for (uint32_t care = cube.care; care; care &= care - 1) {
        int k = __builtin_ctz(care);
        int literal = (cube.value >> k & 1) ? in[k].one : in[k].zero;
        if (literal == FALSE_LIT) {
          impossible = true;
          break;
        }
        if (literal != TRUE_LIT) literals.push_back(literal);
      }
      if (impossible) continue;
      if (literals.empty()) return TRUE_LIT;
      if (literals.size() == 1) {
        terms.push_back(literals[0]);
      } else {
        int term = fresh();
        for (int l : literals) clause({-term, l});
        terms.push_back(term);
      }
    }
    if (terms.empty()) return FALSE_LIT;
    if (terms.size() == 1) return terms[0];
    int out = fresh();
    solver->add(-out);
    for (int t : terms) solver->add(t);
    solver->add(0);
    return out;
  }

  Rails cover(const vector<Cube> &on, const vector<Cube> &off, const Rails *in) {
    return {rail(on, in), rail(off, in)};
  }

  Rails either(Rails a, Rails b) {
    Rails in[2] = {a, b};
    static const vector<Cube> on = {{1, 1}, {2, 2}}, off = {{3, 0}};
    return cover(on, off, in);
  }

  // Flop update: next on a sure edge, old where there is surely none, and the two where they agree
  Rails update(Rails edge, Rails next, Rails old) {
    Rails in[3] = {edge, next, old};
    static const vector<Cube> on = {{3, 3}, {5, 4}, {6, 6}}, off = {{3, 1}, {5, 0}, {6, 0}};
    return cover(on, off, in);
  }

  Rails input_rails(int net) {
    int k = input_index[net];
    if (k < 0) return UNKNOWN_RAILS;
    if (!input_variable[k]) input_variable[k] = fresh();
    return {input_variable[k], -input_variable[k]};
  }

  Rails held(int role) {
    switch (role) {
      case HELD_ONE: return KNOWN_ONE;
      case HELD_ZERO: return KNOWN_ZERO;
      case SCAN_ENABLE: return KNOWN_ZERO;
      case SCAN_IN: return KNOWN_ZERO;
      default: return UNKNOWN_RAILS;
    }
  }

  vector<int> net_role;

  Rails good(int frame, int net) {
    if (good_net_done[frame][net]) return good_net[frame][net];
    Rails result = UNKNOWN_RAILS;
    int driver = net_driver[net];
    if (driver < 0) {
      int role = net_role[net];
      if (role == FREE) result = input_rails(net);
      else if (role >= 0) result = held(role);
    } else {
      auto &inst = instances[driver];
      const Type &type = types[inst.type];
      if (type.kind == FLOP) {
        int out = 0;
        for (int j = 0; j < inst.outputs; j++)
          if (pin_net[inst.first_pin + inst.inputs + j] == net) out = j;
        Rails state = good_flop(frame, inst.flop);
        result = type.inverted[out] ? Rails{state.zero, state.one} : state;
      } else if (type.kind == MACRO && local) {
        if (!free_net[net]) free_net[net] = fresh();
        result = {free_net[net], -free_net[net]};
      } else if (type.kind == COMB && !inst.cone) {
        Rails in[16];
        for (int j = 0; j < inst.inputs; j++) in[j] = good(frame, pin_net[inst.first_pin + j]);
        int out = 0;
        for (int j = 0; j < inst.outputs; j++)
          if (pin_net[inst.first_pin + inst.inputs + j] == net) out = j;
        result = cover(type.on[out], type.off[out], in);
      }
    }
    good_net_done[frame][net] = 1;
    good_net[frame][net] = result;
    return result;
  }

  Rails gate_open(int frame, int gate, bool faulty) {
    auto &inst = instances[gate];
    Rails enable = faulty ? faulty_value(frame, pin_net[inst.first_pin + 1]) : good(frame, pin_net[inst.first_pin + 1]);
    Rails test = faulty ? faulty_value(frame, pin_net[inst.first_pin + 2]) : good(frame, pin_net[inst.first_pin + 2]);
    if (faulty && !site.output && site.instance == gate) {
      Rails forced = site.value ? KNOWN_ONE : KNOWN_ZERO;
      if (site.index == 1) enable = forced;
      if (site.index == 2) test = forced;
    }
    return either(enable, test);
  }

  Rails edge(int frame, int k, bool faulty) {
    const ClockSource &source = flop_clock[k];
    if (!source.supported) return UNKNOWN_RAILS;
    if (!local && !frame_pulses(frame, source.domain)) return KNOWN_ZERO;
    if (source.gate < 0) return KNOWN_ONE;
    return gate_open(frame, source.gate, faulty);
  }

  Rails good_flop(int frame, int k) {
    if (good_state_done[frame][k]) return good_state[frame][k];
    Rails result = UNKNOWN_RAILS;
    if (frame == 0) {
      if (is_chained[k] || local) {
        if (!state_variable[k]) state_variable[k] = fresh();
        result = {state_variable[k], -state_variable[k]};
      }
    } else {
      auto &inst = instances[flops[k]];
      const Type &type = types[inst.type];
      Rails in[8];
      for (size_t j = 0; j < type.data.size(); j++) in[j] = good(frame - 1, pin_net[inst.first_pin + type.data[j]]);
      Rails next = cover(type.on[0], type.off[0], in);
      result = update(edge(frame - 1, k, false), next, good_flop(frame - 1, k));
    }
    good_state_done[frame][k] = 1;
    good_state[frame][k] = result;
    return result;
  }

  Rails faulty_value(int frame, int net) {
    if (!region[frame][net]) return good(frame, net);
    if (faulty_net_done[frame][net]) return faulty_net[frame][net];
    Rails result;
    if (site.output && net == site.net) {
      result = site.value ? KNOWN_ONE : KNOWN_ZERO;
    } else {
      int driver = net_driver[net];
      auto &inst = instances[driver];
      const Type &type = types[inst.type];
      int out = 0;
      for (int j = 0; j < inst.outputs; j++)
        if (pin_net[inst.first_pin + inst.inputs + j] == net) out = j;
      if (type.kind == FLOP) {
        Rails state = faulty_flop(frame, inst.flop);
        result = type.inverted[out] ? Rails{state.zero, state.one} : state;
      } else {
        Rails in[16];
        for (int j = 0; j < inst.inputs; j++) in[j] = faulty_value(frame, pin_net[inst.first_pin + j]);
        if (!site.output && site.instance == driver) in[site.index] = site.value ? KNOWN_ONE : KNOWN_ZERO;
        result = cover(type.on[out], type.off[out], in);
      }
    }
    faulty_net_done[frame][net] = 1;
    faulty_net[frame][net] = result;
    return result;
  }

  Rails faulty_flop(int frame, int k) {
    if (!state_region[frame][k]) return good_flop(frame, k);
    if (faulty_state_done[frame][k]) return faulty_state[frame][k];
    auto &inst = instances[flops[k]];
    const Type &type = types[inst.type];
    Rails in[8];
    for (size_t j = 0; j < type.data.size(); j++) {
      in[j] = faulty_value(frame - 1, pin_net[inst.first_pin + type.data[j]]);
      if (!site.output && site.instance == flops[k] && site.index == type.data[j])
        in[j] = site.value ? KNOWN_ONE : KNOWN_ZERO;
    }
    Rails next = cover(type.on[0], type.off[0], in);
    Rails result = update(edge(frame - 1, k, true), next, faulty_flop(frame - 1, k));
    faulty_state_done[frame][k] = 1;
    faulty_state[frame][k] = result;
    return result;
  }

  // A literal true only where the good and faulty values are known and differ
  int difference(Rails good_value, Rails faulty) {
    int a = fresh(), b = fresh(), d = fresh();
    clause({-a, good_value.one});
    clause({-a, faulty.zero});
    clause({-b, good_value.zero});
    clause({-b, faulty.one});
    clause({-d, a, b});
    return d;
  }
};

enum Outcome { FOUND, UNTESTABLE, ABORTED, SKIPPED };

static vector<int> net_role_table, input_index_table;

// Nets and flop states that the fault can change in each frame; false where it reaches nothing observed
// 1 where the fault reaches an observed point, 0 where it reaches none, 2 where it runs into the clock network
static int fault_region(const FaultSite &site, vector<vector<char>> &region, vector<vector<char>> &state_region,
                         vector<int> &observed_outputs, vector<int> &observed_flops) {
  for (int f = 0; f < 3; f++) fill(region[f].begin(), region[f].end(), 0);
  for (int f = 0; f < 4; f++) fill(state_region[f].begin(), state_region[f].end(), 0);
  auto &site_inst = instances[site.instance];
  if (site_inst.cone || (site_inst.flop >= 0 && !site.output && site.index == types[site_inst.type].clock)) return 2;
  const Type &site_type = types[site_inst.type];
  for (int f = 0; f < 3; f++) {
    vector<int> work;
    auto mark = [&](int net) {
      if (!region[f][net]) {
        region[f][net] = 1;
        work.push_back(net);
      }
    };
    if (site.output) {
      mark(site.net);
    } else if (site_type.kind == COMB) {
      for (int j = 0; j < site_inst.outputs; j++) mark(pin_net[site_inst.first_pin + site_inst.inputs + j]);
    } else if (site_type.kind == GATE) {
      for (int k : gated_flops[site.instance]) state_region[f + 1][k] = 1;
    } else if (site_type.kind == FLOP) {
      state_region[f + 1][site_inst.flop] = 1;
    }
    // A changed state survives the frame's edge only where the flop may miss that edge
    for (size_t k = 0; k < flops.size(); k++) {
      if (!state_region[f][k]) continue;
      const ClockSource &source = flop_clock[k];
      if (!source.supported || source.gate >= 0 || !frame_pulses(f, source.domain)) state_region[f + 1][k] = 1;
      auto &inst = instances[flops[k]];
      for (int j = 0; j < inst.outputs; j++) mark(pin_net[inst.first_pin + inst.inputs + j]);
    }
    while (!work.empty()) {
      int net = work.back();
      work.pop_back();
      for (int pin : net_loads[net]) {
        int i = pin_instance[pin];
        auto &inst = instances[i];
        const Type &type = types[inst.type];
        if (type.kind == COMB) {
          if (inst.cone) return 2;
          for (int j = 0; j < inst.outputs; j++) mark(pin_net[inst.first_pin + inst.inputs + j]);
        } else if (type.kind == FLOP) {
          if (pin - inst.first_pin != type.clock) state_region[f + 1][inst.flop] = 1;
        } else if (type.kind == GATE) {
          for (int k : gated_flops[i]) state_region[f + 1][k] = 1;
        }
      }
    }
  }
  // The third frame clocks only reg_clk flops; the others keep their state from the second
  observed_outputs.clear();
  observed_flops.clear();
  for (auto &p : primary_outputs)
    if (p.second == 0 && region[0][p.first]) observed_outputs.push_back(p.first);
  for (int c : chained)
    if (state_region[3][c]) observed_flops.push_back(c);
  return (!observed_outputs.empty() || !observed_flops.empty()) ? 1 : 0;
}

static void reset_encoder(Encoder &encoder, CaDiCaL::Solver &solver, const FaultSite &site, bool local) {
  solver.set("phase", 0);
  encoder.solver = &solver;
  encoder.variables = 1;
  encoder.site = site;
  encoder.local = local;
  solver.add(1);
  solver.add(0);
  for (int f = 0; f < 3; f++) {
    fill(encoder.good_net_done[f].begin(), encoder.good_net_done[f].end(), 0);
    fill(encoder.faulty_net_done[f].begin(), encoder.faulty_net_done[f].end(), 0);
  }
  for (int f = 0; f < 4; f++) {
    fill(encoder.good_state_done[f].begin(), encoder.good_state_done[f].end(), 0);
    fill(encoder.faulty_state_done[f].begin(), encoder.faulty_state_done[f].end(), 0);
  }
  fill(encoder.state_variable.begin(), encoder.state_variable.end(), 0);
  fill(encoder.input_variable.begin(), encoder.input_variable.end(), 0);
  fill(encoder.free_net.begin(), encoder.free_net.end(), 0);
}

static long local_proofs = 0;
static const size_t OBSERVED_LIMIT = 64;

static Outcome generate_test(Encoder &encoder, const Fault &fault, int conflicts, mt19937_64 &random, Pattern &pattern) {
  FaultSite site = make_site(fault);
  vector<int> observed_outputs, observed_flops;
  int reach = fault_region(site, encoder.region, encoder.state_region, observed_outputs, observed_flops);
  if (reach == 2) return SKIPPED;

  // Local proof: with every state, input and SRAM output free, the fault changes no output and no flop that
  // takes an edge in one frame, so it changes nothing in any frame
  {
    CaDiCaL::Solver solver;
    reset_encoder(encoder, solver, site, true);
    vector<int> differences;
    for (auto &p : primary_outputs)
      if (p.second == 0 && encoder.region[0][p.first])
        differences.push_back(encoder.difference(encoder.good(0, p.first), encoder.faulty_value(0, p.first)));
    for (size_t k = 0; k < flops.size(); k++) {
      if (!encoder.state_region[1][k]) continue;
      auto &inst = instances[flops[k]];
      bool reached = site.instance == flops[k];
      for (size_t j = 0; j < types[inst.type].data.size() && !reached; j++)
        reached = encoder.region[0][pin_net[inst.first_pin + types[inst.type].data[j]]];
      if (flop_clock[k].gate >= 0) {
        auto &gate = instances[flop_clock[k].gate];
        reached = reached || flop_clock[k].gate == site.instance || encoder.region[0][pin_net[gate.first_pin + 1]] ||
                  encoder.region[0][pin_net[gate.first_pin + 2]];
      }
      if (reached) differences.push_back(encoder.difference(encoder.good_flop(1, k), encoder.faulty_flop(1, k)));
    }
    for (int d : differences) solver.add(d);
    solver.add(0);
    solver.limit("conflicts", conflicts);
    if (solver.solve() == 20) {
      local_proofs++;
      return UNTESTABLE;
    }
  }
  if (reach == 0) return UNTESTABLE;

  // A fault that reaches many flops is observed at a random subset of them, which keeps the formula small; an
  // unsatisfiable subset proves nothing, so that fault is then counted as aborted
  bool subset = observed_flops.size() > OBSERVED_LIMIT;
  if (subset) {
    shuffle(observed_flops.begin(), observed_flops.end(), random);
    observed_flops.resize(OBSERVED_LIMIT);
  }
  CaDiCaL::Solver solver;
  reset_encoder(encoder, solver, site, false);
  vector<int> differences;
  for (int net : observed_outputs) differences.push_back(encoder.difference(encoder.good(0, net), encoder.faulty_value(0, net)));
  for (int k : observed_flops) differences.push_back(encoder.difference(encoder.good_flop(3, k), encoder.faulty_flop(3, k)));
  for (int d : differences) solver.add(d);
  solver.add(0);

  // Sources start from random values, so that a test also finds other faults
  for (size_t k = 0; k < encoder.state_variable.size(); k++)
    if (encoder.state_variable[k]) solver.phase(random() & 1 ? encoder.state_variable[k] : -encoder.state_variable[k]);
  for (size_t k = 0; k < encoder.input_variable.size(); k++)
    if (encoder.input_variable[k]) solver.phase(random() & 1 ? encoder.input_variable[k] : -encoder.input_variable[k]);
  solver.limit("conflicts", conflicts);
  int result = solver.solve();
  if (result == 20) return subset ? ABORTED : UNTESTABLE;
  if (result != 10) return ABORTED;

  pattern.state.resize(chained.size());
  pattern.free.resize(free_inputs.size());
  for (size_t c = 0; c < chained.size(); c++) {
    int k = chained[c];
    int stored = encoder.state_variable[k] ? solver.val(encoder.state_variable[k]) > 0 : random() & 1;
    pattern.state[c] = stored ^ types[instances[flops[k]].type].state_inverted;
  }
  for (size_t k = 0; k < free_inputs.size(); k++)
    pattern.free[k] = encoder.input_variable[k] ? solver.val(encoder.input_variable[k]) > 0 : random() & 1;
  return FOUND;
}

// ATPG: random patterns first, then a test for each fault they leave open
static int atpg(int argc, char **argv) {
  if (argc < 11) fail("usage: atpg MODEL PRIOR_PATTERNS SEED CONFLICTS PATTERNS RESULTS SHARD SHARDS SECONDS");
  int shard = atoi(argv[8]), shards = atoi(argv[9]);
  double budget = atof(argv[10]);
  vector<Pattern> prior;
  vector<string> prior_expected;
  read_raw(argv[3], prior, prior_expected);
  mt19937_64 random(strtoull(argv[4], nullptr, 10));
  int conflicts = atoi(argv[5]);
  auto start = chrono::steady_clock::now();
  init_clock_sources();

  vector<int> open_faults;
  for (size_t k = 0; k < faults.size(); k++) open_faults.push_back(k);
  size_t new_capture = 0, new_shift = 0;
  for (size_t first = 0; first < prior.size(); first += 64) {
    vector<Pattern> batch(prior.begin() + first, prior.begin() + min(prior.size(), first + 64));
    grade_batch(batch, first, open_faults, new_capture, new_shift);
  }
  fprintf(stderr, "prior patterns %zu: capture %zu shift %zu open %zu time %.1f s\n", prior.size(), new_capture,
          new_shift, open_faults.size(), seconds_since(start));

  Encoder encoder;
  encoder.good_net.assign(3, vector<Rails>(net_count));
  encoder.faulty_net.assign(3, vector<Rails>(net_count));
  encoder.good_net_done.assign(3, vector<char>(net_count));
  encoder.faulty_net_done.assign(3, vector<char>(net_count));
  encoder.region.assign(3, vector<char>(net_count));
  encoder.good_state.assign(4, vector<Rails>(flops.size()));
  encoder.faulty_state.assign(4, vector<Rails>(flops.size()));
  encoder.good_state_done.assign(4, vector<char>(flops.size()));
  encoder.faulty_state_done.assign(4, vector<char>(flops.size()));
  encoder.state_region.assign(4, vector<char>(flops.size()));
  encoder.state_variable.assign(flops.size(), 0);
  encoder.input_variable.assign(free_inputs.size(), 0);
  encoder.input_index.assign(net_count, -1);
  encoder.net_role.assign(net_count, -1);
  encoder.free_net.assign(net_count, 0);
  for (auto &p : primary_inputs) encoder.net_role[p.first] = p.second;
  for (size_t k = 0; k < free_inputs.size(); k++) encoder.input_index[primary_inputs[free_inputs[k]].first] = k;

  FILE *out = fopen(argv[6], "w");
  if (!out) fail(string("cannot write ") + argv[6]);
  vector<int> outcome(faults.size(), -1);
  vector<Pattern> pending;
  vector<int> targets;
  long found = 0, untestable = 0, aborted = 0, skipped = 0, missed = 0, kept = 0;
  auto flush = [&]() {
    if (pending.empty()) return;
    size_t capture = 0, shift = 0;
    Word useful = grade_batch(pending, prior.size() + kept, open_faults, capture, shift);
    vector<string> expected = expected_batch(pending.size());
    for (size_t b = 0; b < pending.size(); b++)
      if (useful >> b & 1) {
        write_pattern(out, pending[b], expected[b]);
        kept++;
      }
    for (int t : targets)
      if (!(faults[t].status & 3)) missed++;
    pending.clear();
    targets.clear();
  };
  vector<int> work = open_faults;
  for (size_t n = 0; n < work.size(); n++) {
    int k = work[n];
    Fault &fault = faults[k];
    if (fault.status & 3 || k % shards != shard) continue;
    if (seconds_since(start) > budget) break;
    Pattern pattern;
    Outcome result = generate_test(encoder, fault, conflicts, random, pattern);
    outcome[k] = result;
    if (result == FOUND) {
      found++;
      pending.push_back(pattern);
      targets.push_back(k);
      if (pending.size() == 64) flush();
    } else if (result == UNTESTABLE) {
      untestable++;
    } else if (result == ABORTED) {
      aborted++;
    } else {
      skipped++;
    }
    if (n % 500 == 0)
      fprintf(stderr, "atpg %zu of %zu: local proofs %ld, found %ld untestable %ld aborted %ld skipped %ld missed %ld kept %ld open %zu "
              "time %.1f s\n", n, work.size(), local_proofs, found, untestable, aborted, skipped, missed, kept, open_faults.size(),
              seconds_since(start));
  }
  flush();
  fclose(out);
  FILE *results = fopen(argv[7], "w");
  if (!results) fail(string("cannot write ") + argv[7]);
  for (size_t k = 0; k < faults.size(); k++) fprintf(results, "%zu %d %d\n", k, outcome[k], faults[k].status);
  fclose(results);
  fprintf(stderr, "atpg done: found %ld untestable %ld (%ld by one frame) aborted %ld skipped %ld missed %ld kept %ld "
          "open %zu time %.1f s\n", found, untestable, local_proofs, aborted, skipped, missed, kept, open_faults.size(),
          seconds_since(start));
  return missed ? 1 : 0;
}

int main(int argc, char **argv) {
  if (argc < 3) fail("usage: stuck_at_engine generate|grade MODEL ...");
  read_model(argv[2]);
  init_engine();
  string mode = argv[1];
  if (mode == "generate") return generate(argc, argv);
  if (mode == "grade") return grade(argc, argv);
  if (mode == "atpg") return atpg(argc, argv);
  fail("unknown mode " + mode);
}
