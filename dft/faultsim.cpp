// Stuck-at fault simulation of the scan capture cycle, 64 patterns a word, three-valued

#include <algorithm>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <map>
#include <queue>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

using std::string;
using std::vector;

struct Fail : std::runtime_error {
  using std::runtime_error::runtime_error;
};

// one word: hi has the patterns at 1, lo those at 0, neither is X
struct Word {
  uint64_t hi = 0, lo = 0;
  bool operator==(const Word &other) const { return hi == other.hi && lo == other.lo; }
  bool operator!=(const Word &other) const { return !(*this == other); }
};

enum Op : int32_t { NOT = -1, AND = -2, OR = -3, XOR = -4, ZERO = -5, ONE = -6 };

struct Gate {
  int out;
  int first_input, inputs;
  int first_op, ops;
};

struct Flop {
  int chain, position, q, next;
  bool observed;
};

struct Fault {
  int id;
  string kind, reason;
  int members;
  int site_kind = 0;  // 0 none, 1 stem, 2 pin
  int net = -1, gate = -1, input = -1;
  int value = 0;      // 0, 1, 2 (X)
  int cut_chain = -1, cut_position = 0, cut_value = 0;
  vector<int> first_load;  // flops that load X in the file's first pattern
  string name;
  int detected = -1, possible = -1;
};

struct Pattern {
  vector<string> loads, unloads;
  string capture;
};

struct Model {
  string level;
  int nets = 0;
  vector<int> chain_length;
  vector<Flop> flops;
  vector<vector<int>> chain_flops;
  vector<std::pair<string, vector<int>>> inputs;
  vector<std::pair<int, int>> constants;  // net, 0/1/2
  vector<Gate> gates;
  vector<int> input_nets;
  vector<int32_t> ops;
  vector<Fault> faults;
  vector<int> driver_gate;
  vector<vector<std::pair<int, int>>> fanout;
  vector<int> next_flop;
};

static int to_int(const string &text, const string &where) {
  char *end = nullptr;
  long value = std::strtol(text.c_str(), &end, 10);
  if (text.empty() || *end) throw Fail(where + ": not a number: '" + text + "'");
  return int(value);
}

static Model read_model(const string &path) {
  std::ifstream in(path);
  if (!in) throw Fail("cannot open " + path);
  Model model;
  string line;
  int number = 0;
  bool ended = false;
  while (std::getline(in, line)) {
    number++;
    string where = path + ":" + std::to_string(number);
    std::istringstream fields(line);
    string kind;
    fields >> kind;
    if (kind.empty()) continue;
    vector<string> words;
    for (string word; fields >> word;) words.push_back(word);
    auto need = [&](size_t count) {
      if (words.size() < count) throw Fail(where + ": short line");
    };
    if (number == 1) {
      if (kind != "rrf-fault-model" || words.size() < 2 || words[0] != "1") throw Fail(path + ": not a fault model");
      model.level = words[1];
    } else if (kind == "nets") {
      need(1);
      model.nets = to_int(words[0], where);
      model.driver_gate.assign(model.nets, -1);
      model.fanout.resize(model.nets);
      model.next_flop.assign(model.nets, -1);
    } else if (kind == "chains") {
      need(1);
      model.chain_length.assign(to_int(words[0], where), 0);
      model.chain_flops.resize(model.chain_length.size());
    } else if (kind == "chain") {
      need(2);
      int chain = to_int(words[0], where);
      if (chain < 0 || chain >= int(model.chain_length.size())) throw Fail(where + ": chain out of range");
      model.chain_length[chain] = to_int(words[1], where);
    } else if (kind == "flop") {
      need(5);
      Flop flop{to_int(words[0], where), to_int(words[1], where), to_int(words[2], where), to_int(words[3], where),
                words[4] == "1"};
      if (flop.chain < 0 || flop.chain >= int(model.chain_length.size()) ||
          flop.position != int(model.chain_flops[flop.chain].size()) || flop.q < 0 || flop.q >= model.nets ||
          flop.next < 0 || flop.next >= model.nets)
        throw Fail(where + ": bad flop");
      model.next_flop[flop.next] = int(model.flops.size());
      model.chain_flops[flop.chain].push_back(int(model.flops.size()));
      model.flops.push_back(flop);
    } else if (kind == "input") {
      need(2);
      int width = to_int(words[1], where);
      need(2 + width);
      vector<int> bits;
      for (int bit = 0; bit < width; bit++) bits.push_back(to_int(words[2 + bit], where));
      model.inputs.push_back({words[0], bits});
    } else if (kind == "source") {
      need(2);
      int net = to_int(words[0], where);
      int value = words[1] == "const0" ? 0 : words[1] == "const1" ? 1 : words[1] == "x" ? 2 : -1;
      if (net < 0 || net >= model.nets || value < 0) throw Fail(where + ": bad source");
      model.constants.push_back({net, value});
    } else if (kind == "gate") {
      need(3);
      Gate gate;
      gate.out = to_int(words[0], where);
      gate.inputs = to_int(words[1], where);
      need(size_t(3 + gate.inputs));
      gate.first_input = int(model.input_nets.size());
      for (int input = 0; input < gate.inputs; input++) {
        int net = to_int(words[2 + input], where);
        if (net < 0 || net >= model.nets) throw Fail(where + ": net out of range");
        model.input_nets.push_back(net);
      }
      if (words[2 + gate.inputs] != ":") throw Fail(where + ": no program");
      gate.first_op = int(model.ops.size());
      int depth = 0;
      for (size_t op = 3 + gate.inputs; op < words.size(); op++) {
        const string &token = words[op];
        if (token == "!") model.ops.push_back(NOT);
        else if (token == "&") model.ops.push_back(AND), depth--;
        else if (token == "|") model.ops.push_back(OR), depth--;
        else if (token == "^") model.ops.push_back(XOR), depth--;
        else if (token == "c0") model.ops.push_back(ZERO), depth++;
        else if (token == "c1") model.ops.push_back(ONE), depth++;
        else if (token.size() > 1 && token[0] == 'i') {
          int input = to_int(token.substr(1), where);
          if (input < 0 || input >= gate.inputs) throw Fail(where + ": input out of range");
          model.ops.push_back(input), depth++;
        } else
          throw Fail(where + ": bad operator '" + token + "'");
        if (depth < 1) throw Fail(where + ": program underflow");
      }
      if (depth != 1) throw Fail(where + ": program leaves " + std::to_string(depth) + " values");
      gate.ops = int(model.ops.size()) - gate.first_op;
      if (gate.out < 0 || gate.out >= model.nets || model.driver_gate[gate.out] >= 0)
        throw Fail(where + ": bad or second driver");
      // topological order: every input is a source or an earlier gate's output
      model.driver_gate[gate.out] = int(model.gates.size());
      for (int input = 0; input < gate.inputs; input++)
        model.fanout[model.input_nets[gate.first_input + input]].push_back({int(model.gates.size()), input});
      model.gates.push_back(gate);
    } else if (kind == "fault") {
      need(7);
      Fault fault;
      fault.id = to_int(words[0], where);
      fault.kind = words[1];
      fault.reason = words[2];
      fault.members = to_int(words[3], where);
      size_t at = 4;
      if (words[at] == "stem") {
        fault.site_kind = 1;
        fault.net = to_int(words[at + 1], where);
        at += 2;
      } else if (words[at] == "pin") {
        need(at + 3);
        fault.site_kind = 2;
        fault.gate = to_int(words[at + 1], where);
        fault.input = to_int(words[at + 2], where);
        at += 3;
      } else if (words[at] == "none") {
        at += 1;
      } else
        throw Fail(where + ": bad site");
      need(at + 2);
      fault.value = to_int(words[at++], where);
      if (words[at] == "cut") {
        need(at + 5);
        fault.cut_chain = to_int(words[at + 1], where);
        fault.cut_position = to_int(words[at + 2], where);
        fault.cut_value = to_int(words[at + 3], where);
        at += 4;
      }
      if (words[at] == "first") {
        need(at + 2);
        int count = to_int(words[at + 1], where);
        need(at + 2 + 2 * size_t(count) + 2);
        for (int spot = 0; spot < count; spot++) {
          int chain = to_int(words[at + 2 + 2 * spot], where), position = to_int(words[at + 3 + 2 * spot], where);
          if (chain < 0 || chain >= int(model.chain_length.size()) || position < 0 ||
              position >= int(model.chain_flops[chain].size()))
            throw Fail(where + ": first-load flop out of range");
          fault.first_load.push_back(model.chain_flops[chain][position]);
        }
        at += 2 + 2 * size_t(count);
      }
      need(at + 2);
      fault.name = words[at] + " " + words[at + 1];
      if (fault.id != int(model.faults.size())) throw Fail(where + ": faults out of order");
      if (fault.net >= model.nets || (fault.site_kind == 2 && fault.gate >= int(model.gates.size())) ||
          fault.value < 0 || fault.value > 2 || fault.cut_chain >= int(model.chain_length.size()))
        throw Fail(where + ": fault site out of range");
      model.faults.push_back(fault);
    } else if (kind == "end") {
      ended = true;
    } else {
      throw Fail(where + ": cannot read '" + kind + "'");
    }
  }
  if (!ended) throw Fail(path + ": truncated, no end line");
  // inputs of each gate come before it
  vector<char> defined(model.nets, 0);
  for (auto &source : model.constants) defined[source.first] = 1;
  for (auto &flop : model.flops) defined[flop.q] = 1;
  for (auto &input : model.inputs)
    for (int net : input.second) defined[net] = 1;
  for (size_t number = 0; number < model.gates.size(); number++) {
    const Gate &gate = model.gates[number];
    for (int input = 0; input < gate.inputs; input++)
      if (!defined[model.input_nets[gate.first_input + input]])
        throw Fail(path + ": gate " + std::to_string(number) + " reads a net that nothing sets before it");
    defined[gate.out] = 1;
  }
  for (size_t chain = 0; chain < model.chain_length.size(); chain++)
    if (int(model.chain_flops[chain].size()) != model.chain_length[chain])
      throw Fail(path + ": chain " + std::to_string(chain) + " lists too few flops");
  return model;
}

struct PatternFile {
  int chains = -1, shifts = -1;
  vector<Pattern> patterns;
  vector<string> text;  // the file, for the respond mode
};

static PatternFile read_patterns(const string &path, const Model &model, bool need_unloads) {
  std::ifstream in(path);
  if (!in) throw Fail("cannot open " + path);
  PatternFile file;
  string line;
  int number = 0;
  while (std::getline(in, line)) {
    number++;
    file.text.push_back(line);
    string where = path + ":" + std::to_string(number);
    std::istringstream fields(line);
    string kind;
    fields >> kind;
    if (kind.empty() || kind[0] == '#') continue;
    if (kind == "chains") {
      string word;
      fields >> file.chains >> word >> file.shifts;
      if (word != "shifts" || file.chains != int(model.chain_length.size()) || file.shifts <= 0)
        throw Fail(where + ": the file's chains do not match the model's " +
                   std::to_string(model.chain_length.size()));
      for (int length : model.chain_length)
        if (length > file.shifts) throw Fail(where + ": a chain is longer than the shifts");
    } else if (kind == "chain" || kind == "mask") {
      continue;
    } else if (kind == "pattern") {
      if (file.chains < 0) throw Fail(where + ": pattern before the chains line");
      int index = -1;
      fields >> index;
      if (index != int(file.patterns.size())) throw Fail(where + ": patterns out of order");
      file.patterns.push_back(Pattern{vector<string>(file.chains), vector<string>(file.chains), ""});
    } else if (kind == "load" || kind == "unload") {
      int chain = -1;
      string bits;
      fields >> chain >> bits;
      if (file.patterns.empty() || chain < 0 || chain >= file.chains || int(bits.size()) != file.shifts)
        throw Fail(where + ": bad " + kind + " line");
      for (char bit : bits)
        if (bit != '0' && bit != '1' && !(kind == "unload" && bit == 'X'))
          throw Fail(where + ": bad bit '" + string(1, bit) + "'");
      (kind == "load" ? file.patterns.back().loads : file.patterns.back().unloads)[chain] = bits;
    } else if (kind == "capture") {
      if (file.patterns.empty()) throw Fail(where + ": capture before a pattern");
      file.patterns.back().capture = line;
    } else {
      throw Fail(where + ": cannot read '" + kind + "'");
    }
  }
  if (file.patterns.empty()) throw Fail(path + ": no patterns");
  for (size_t index = 0; index < file.patterns.size(); index++) {
    const Pattern &pattern = file.patterns[index];
    for (int chain = 0; chain < file.chains; chain++)
      if (pattern.loads[chain].empty() || (need_unloads && pattern.unloads[chain].empty()))
        throw Fail(path + ": pattern " + std::to_string(index) + " chain " + std::to_string(chain) + " incomplete");
    if (pattern.capture.empty()) throw Fail(path + ": pattern " + std::to_string(index) + " has no capture line");
  }
  return file;
}

class Simulator {
 public:
  Simulator(const Model &model) : model_(model) {
    good_.resize(model.nets);
    faulty_.resize(model.nets);
    stamp_.assign(model.nets, 0);
    forced_.assign(model.nets, 0);
    queued_.assign(model.gates.size(), 0);
    stack_.reserve(64);
  }

  // sources of one block of up to 64 patterns
  void load_block(const PatternFile &file, size_t first) {
    size_t count = std::min<size_t>(64, file.patterns.size() - first);
    mask_ = count == 64 ? ~uint64_t(0) : (uint64_t(1) << count) - 1;
    first_ = first;
    for (auto &source : model_.constants)
      good_[source.first] = source.second == 0 ? Word{0, mask_} : source.second == 1 ? Word{mask_, 0} : Word{0, 0};
    for (const Flop &flop : model_.flops) good_[flop.q] = Word{0, 0};
    for (auto &input : model_.inputs)
      for (int net : input.second) good_[net] = Word{0, mask_};
    for (size_t slot = 0; slot < count; slot++) {
      const Pattern &pattern = file.patterns[first + slot];
      uint64_t bit = uint64_t(1) << slot;
      for (const Flop &flop : model_.flops) {
        int length = model_.chain_length[flop.chain];
        char value = pattern.loads[flop.chain][file.shifts - length + (length - 1 - flop.position)];
        (value == '1' ? good_[flop.q].hi : good_[flop.q].lo) |= bit;
      }
      apply_capture(pattern.capture, bit);
    }
    for (size_t number = 0; number < model_.gates.size(); number++)
      good_[model_.gates[number].out] = evaluate(number, nullptr, -1, Word());
    // unload of the good machine, and the prefix of each chain seen by a cut
    prefix_hi_.assign(model_.chain_length.size(), {});
    prefix_lo_.assign(model_.chain_length.size(), {});
    for (size_t chain = 0; chain < model_.chain_length.size(); chain++) {
      auto &hi = prefix_hi_[chain];
      auto &lo = prefix_lo_[chain];
      hi.assign(model_.chain_length[chain] + 1, 0);
      lo.assign(model_.chain_length[chain] + 1, 0);
      for (int position = 0; position < model_.chain_length[chain]; position++) {
        const Flop &flop = model_.flops[model_.chain_flops[chain][position]];
        Word value = flop.observed ? good_[flop.next] : Word{0, 0};
        hi[position + 1] = hi[position] | value.hi;
        lo[position + 1] = lo[position] | value.lo;
      }
    }
  }

  size_t count() const { return size_t(__builtin_popcountll(mask_)); }
  const Word &good(int net) const { return good_[net]; }

  // first pattern in the block that detects the fault, or -1; possible()
  // then gives the first where the faulty machine is X against a known bit
  int simulate(const Fault &fault) {
    // A cut chain unloads the stuck value ahead of the cut. That settles the
    // fault unless a pattern ahead of the first such one may detect it otherwise.
    uint64_t cut_seen = 0;
    if (fault.cut_chain >= 0) {
      cut_seen = (fault.cut_value ? prefix_lo_[fault.cut_chain][fault.cut_position]
                                  : prefix_hi_[fault.cut_chain][fault.cut_position]) & mask_;
      if (cut_seen & 1) return 0;
    }
    epoch_++;
    if (epoch_ == 0) {
      std::fill(stamp_.begin(), stamp_.end(), 0);
      std::fill(forced_.begin(), forced_.end(), 0);
      epoch_ = 1;
    }
    detected_ = 0;
    possible_ = 0;
    fault_ = &fault;
    Word stuck = fault.value == 0 ? Word{0, mask_} : fault.value == 1 ? Word{mask_, 0} : Word{0, 0};
    if (fault.cut_chain >= 0) {
      // the chain loads the stuck value from the cut on
      Word loaded = fault.cut_value ? Word{mask_, 0} : Word{0, mask_};
      const auto &chain = model_.chain_flops[fault.cut_chain];
      for (size_t position = fault.cut_position; position < chain.size(); position++)
        set(model_.flops[chain[position]].q, loaded, true);
    }
    if (first_ == 0) {
      for (int flop : fault.first_load) {
        const Word &good = good_[model_.flops[flop].q];
        set(model_.flops[flop].q, Word{good.hi & ~uint64_t(1), good.lo & ~uint64_t(1)}, true);
      }
    }
    if (fault.site_kind == 1) {
      set(fault.net, stuck, true);
    } else if (fault.site_kind == 2) {
      const Gate &gate = model_.gates[fault.gate];
      Word value = evaluate(fault.gate, &faulty_, fault.input, stuck);
      if (value != current(gate.out)) set(gate.out, value, false);
    }
    while (!heap_.empty()) {
      int number = heap_.top();
      heap_.pop();
      queued_[number] = 0;
      const Gate &gate = model_.gates[number];
      if (stamp_[gate.out] == epoch_ && forced_[gate.out] == epoch_) continue;
      Word value = evaluate(number, &faulty_, fault.site_kind == 2 && number == fault.gate ? fault.input : -1, stuck);
      if (value != current(gate.out)) set(gate.out, value, false);
    }
    fault_ = nullptr;
    detected_ |= cut_seen;
    return detected_ ? first_slot(detected_) : -1;
  }

  int possible() const { return possible_ ? first_slot(possible_) : -1; }

 private:
  static int first_slot(uint64_t bits) { return __builtin_ctzll(bits); }

  const Word &current(int net) const { return stamp_[net] == epoch_ ? faulty_[net] : good_[net]; }

  void set(int net, Word value, bool force) {
    stamp_[net] = epoch_;
    if (force) forced_[net] = epoch_;
    faulty_[net] = value;
    int flop = model_.next_flop[net];
    if (flop >= 0) {
      const Flop &observed = model_.flops[flop];
      bool cut = fault_->cut_chain == observed.chain && observed.position < fault_->cut_position;
      if (observed.observed && !cut) {
        const Word &good = good_[net];
        detected_ |= ((good.hi & value.lo) | (good.lo & value.hi)) & mask_;
        if (!fault_->first_load.empty()) possible_ |= (good.hi | good.lo) & ~(value.hi | value.lo) & mask_;
      }
    }
    for (auto &user : model_.fanout[net]) {
      if (!queued_[user.first]) {
        queued_[user.first] = 1;
        heap_.push(user.first);
      }
    }
  }

  Word evaluate(size_t number, const vector<Word> *faulty, int forced_input, Word forced) {
    const Gate &gate = model_.gates[number];
    stack_.clear();
    for (int op = 0; op < gate.ops; op++) {
      int32_t code = model_.ops[gate.first_op + op];
      if (code >= 0) {
        if (code == forced_input) {
          stack_.push_back(forced);
        } else {
          int net = model_.input_nets[gate.first_input + code];
          stack_.push_back(faulty ? current(net) : good_[net]);
        }
        continue;
      }
      switch (code) {
        case NOT: {
          Word &top = stack_.back();
          std::swap(top.hi, top.lo);
          break;
        }
        case ZERO: stack_.push_back(Word{0, mask_}); break;
        case ONE: stack_.push_back(Word{mask_, 0}); break;
        default: {
          Word right = stack_.back();
          stack_.pop_back();
          Word &left = stack_.back();
          if (code == AND) left = Word{left.hi & right.hi, left.lo | right.lo};
          else if (code == OR) left = Word{left.hi | right.hi, left.lo & right.lo};
          else left = Word{(left.hi & right.lo) | (left.lo & right.hi), (left.hi & right.hi) | (left.lo & right.lo)};
        }
      }
    }
    return stack_.back();
  }

  void apply_capture(const string &line, uint64_t bit) {
    std::istringstream fields(line);
    string word;
    fields >> word;
    std::map<string, string> given;
    while (fields >> word) {
      size_t equals = word.find('=');
      if (equals == string::npos) throw Fail("bad capture field '" + word + "'");
      given[word.substr(0, equals)] = word.substr(equals + 1);
    }
    for (auto &input : model_.inputs) {
      auto found = given.find(input.first);
      if (found == given.end()) throw Fail("capture line without " + input.first);
      const string &bits = found->second;
      if (bits.size() != input.second.size()) throw Fail("capture " + input.first + " has the wrong width");
      for (size_t index = 0; index < bits.size(); index++) {
        if (bits[index] != '0' && bits[index] != '1') throw Fail("capture " + input.first + ": bad bit");
        Word &value = good_[input.second[index]];
        if (bits[index] == '1') value.hi |= bit, value.lo &= ~bit;
      }
      given.erase(found);
    }
    if (!given.empty()) throw Fail("capture line names " + given.begin()->first + ", not an input of the model");
  }

  const Model &model_;
  vector<Word> good_, faulty_, stack_;
  vector<uint32_t> stamp_, forced_;
  vector<char> queued_;
  std::priority_queue<int, vector<int>, std::greater<int>> heap_;
  uint32_t epoch_ = 0;
  uint64_t mask_ = 0, detected_ = 0, possible_ = 0;
  size_t first_ = 0;
  const Fault *fault_ = nullptr;
  vector<vector<uint64_t>> prefix_hi_, prefix_lo_;
};

static void usage() {
  std::cerr << "usage: faultsim MODEL PATTERNS [--results FILE] [--only FILE] [--respond FILE] [--no-check]\n";
}

int main(int argc, char **argv) {
  if (argc < 3) {
    usage();
    return 2;
  }
  string model_path = argv[1], pattern_path = argv[2], results_path, only_path, respond_path;
  bool check = true;
  for (int arg = 3; arg < argc; arg++) {
    string option = argv[arg];
    if (option == "--no-check") check = false;
    else if (arg + 1 < argc && option == "--results") results_path = argv[++arg];
    else if (arg + 1 < argc && option == "--only") only_path = argv[++arg];
    else if (arg + 1 < argc && option == "--respond") respond_path = argv[++arg];
    else {
      usage();
      return 2;
    }
  }
  try {
    auto start = std::chrono::steady_clock::now();
    Model model = read_model(model_path);
    PatternFile file = read_patterns(pattern_path, model, respond_path.empty());
    vector<char> wanted(model.faults.size(), 1);
    if (!only_path.empty()) {
      std::fill(wanted.begin(), wanted.end(), 0);
      std::ifstream in(only_path);
      if (!in) throw Fail("cannot open " + only_path);
      for (string word; in >> word;) {
        int id = to_int(word, only_path);
        if (id < 0 || id >= int(model.faults.size())) throw Fail(only_path + ": fault " + word + " out of range");
        wanted[id] = 1;
      }
    }
    Simulator simulator(model);
    long compared = 0, mismatched = 0, unknown = 0;
    vector<vector<string>> unloads(file.patterns.size(), vector<string>(model.chain_length.size()));
    for (size_t first = 0; first < file.patterns.size(); first += 64) {
      simulator.load_block(file, first);
      for (size_t slot = 0; slot < simulator.count(); slot++) {
        size_t index = first + slot;
        uint64_t bit = uint64_t(1) << slot;
        for (size_t chain = 0; chain < model.chain_length.size(); chain++) {
          int length = model.chain_length[chain];
          string bits(file.shifts, 'X');
          for (int position = 0; position < length; position++) {
            const Flop &flop = model.flops[model.chain_flops[chain][position]];
            const Word &value = simulator.good(flop.next);
            char mine = !flop.observed ? 'X' : (value.hi & bit) ? '1' : (value.lo & bit) ? '0' : 'X';
            bits[length - 1 - position] = mine;
            if (mine == 'X' && flop.observed) unknown++;
            if (!respond_path.empty() || !check) continue;
            char given = file.patterns[index].unloads[chain][length - 1 - position];
            if (given == 'X') {
              if (flop.observed) throw Fail("pattern " + std::to_string(index) + " chain " + std::to_string(chain) +
                                            ": X at a compared flop");
              continue;
            }
            if (!flop.observed) throw Fail("pattern " + std::to_string(index) + ": a masked flop is compared");
            compared++;
            if (given != mine) {
              if (mismatched < 10)
                std::cerr << "pattern " << index << " chain " << chain << " position " << position << ": simulated "
                          << mine << ", file " << given << "\n";
              mismatched++;
            }
          }
          unloads[index][chain] = bits;
        }
      }
      for (Fault &fault : model.faults) {
        if (!wanted[fault.id] || fault.detected >= 0) continue;
        if (fault.kind != "SIM" && (fault.kind != "UT" || fault.first_load.empty() || first > 0)) continue;
        int slot = simulator.simulate(fault);
        if (slot >= 0) fault.detected = int(first) + slot;
        if (simulator.possible() >= 0 && fault.possible < 0) fault.possible = int(first) + simulator.possible();
      }
    }
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();

    if (!respond_path.empty()) {
      std::ofstream out(respond_path);
      size_t pattern = 0;
      for (const string &line : file.text) {
        std::istringstream fields(line);
        string kind;
        fields >> kind;
        if (kind == "unload") continue;
        out << line << "\n";
        if (kind == "capture") {
          for (size_t chain = 0; chain < model.chain_length.size(); chain++)
            out << "unload " << chain << " " << unloads[pattern][chain] << "\n";
          pattern++;
        }
      }
      if (!out) throw Fail("cannot write " + respond_path);
    }

    std::map<string, long> classes;
    long detected = 0, simulated = 0;
    auto state_of = [](const Fault &fault) {
      if (fault.detected >= 0) return "DT " + std::to_string(fault.detected);
      if (fault.possible >= 0) return "PT " + std::to_string(fault.possible);
      return fault.kind != "SIM" ? fault.kind + " " + fault.reason : string("ND -");
    };
    for (const Fault &fault : model.faults) {
      if (!wanted[fault.id]) continue;
      string state = state_of(fault);
      if (fault.kind == "SIM") simulated++;
      detected += fault.detected >= 0;
      classes[state.substr(0, 2) == "DT" || state.substr(0, 2) == "PT" || state == "ND -"
                  ? state.substr(0, 2) : fault.kind + "-" + fault.reason]++;
    }
    if (!results_path.empty()) {
      std::ofstream out(results_path);
      out << "# " << model.level << " " << pattern_path << " " << file.patterns.size() << " patterns\n";
      for (const Fault &fault : model.faults) {
        if (!wanted[fault.id]) continue;
        out << fault.id << " " << state_of(fault) << " " << fault.members << " " << fault.name << "\n";
      }
      if (!out) throw Fail("cannot write " + results_path);
    }
    std::printf("%s: %zu patterns, %zu faults, %ld simulated, %ld detected", model.level.c_str(),
                file.patterns.size(), model.faults.size(), simulated, detected);
    for (auto &entry : classes) std::printf(", %s %ld", entry.first.c_str(), entry.second);
    std::printf(", %.2f s\n", seconds);
    if (unknown) std::printf("%ld compared flops are unknown in the good machine\n", unknown);
    if (check && respond_path.empty()) {
      std::printf("%ld unload bits compared with the file, %ld differ\n", compared, mismatched);
      if (mismatched) return 3;
    }
  } catch (const Fail &error) {
    std::fprintf(stderr, "faultsim: %s\n", error.what());
    return 2;
  }
  return 0;
}
