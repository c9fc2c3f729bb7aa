// ----------------------------------------------------------------------------
// fault_engine.cpp : 64-pattern good and stuck-at fault simulation
// ----------------------------------------------------------------------------
#include <algorithm>
#include <atomic>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <functional>
#include <iostream>
#include <queue>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

using Word = uint64_t;
static const Word ALL = ~Word(0);

enum Kind { CONST0, CONST1, INPUT, XSOURCE, BUF, NOT, AND, OR, XOR, HOLD };

struct Value {
    Word one;
    Word zero;
};

// ============================================================================
// Model
// ============================================================================
struct Model {
    std::vector<uint8_t> kind;
    std::vector<int> fanin_start;
    std::vector<int> fanin;
    std::vector<int> fanout_start;
    std::vector<int> fanout;
    std::vector<int> observed;          // observation slot or -1
    std::vector<int> controlled;        // inputs set by a pattern
    std::vector<std::pair<int, int>> tied;
    std::vector<int> unknown;           // inputs left unknown in capture
    std::vector<int> observe_nodes;
    std::vector<int> fault_node;
    std::vector<int> fault_value;
    int nodes = 0;
};

static void fail(const std::string &message) {
    std::cerr << "FAIL: " << message << std::endl;
    std::exit(1);
}

static Model read_model(const char *path) {
    std::ifstream in(path);
    if (!in) fail(std::string("cannot open model ") + path);
    Model model;
    std::string word;
    int count;
    while (in.peek() == '#') std::getline(in, word);

    in >> word >> count;
    if (word != "nodes" || !in) fail("model has no node section");
    model.nodes = count;
    model.kind.resize(count);
    model.fanin_start.resize(count + 1);
    for (int node = 0; node < count; ++node) {
        int kind, fanins;
        in >> kind >> fanins;
        if (!in || kind < CONST0 || kind > HOLD) fail("bad node line " + std::to_string(node));
        model.kind[node] = uint8_t(kind);
        model.fanin_start[node] = int(model.fanin.size());
        for (int k = 0; k < fanins; ++k) {
            int source;
            in >> source;
            if (!in || source < 0 || source >= node) fail("node " + std::to_string(node) + " is not in order");
            model.fanin.push_back(source);
        }
    }
    model.fanin_start[count] = int(model.fanin.size());

    in >> word >> count;
    if (word != "inputs" || !in) fail("model has no input section");
    for (int k = 0; k < count; ++k) {
        int node, tie;
        std::string kind;
        in >> node >> kind >> tie;
        if (!in || node < 0 || node >= model.nodes || model.kind[node] != INPUT) fail("bad input line");
        if (kind == "pi" || kind == "ppi") model.controlled.push_back(node);
        else if (kind == "tie") model.tied.push_back({node, tie});
        else if (kind == "box" || kind == "flop") model.unknown.push_back(node);
        else fail("input of unknown kind " + kind);
    }

    in >> word >> count;
    if (word != "observe" || !in) fail("model has no observe section");
    model.observed.assign(model.nodes, -1);
    for (int k = 0; k < count; ++k) {
        int node;
        in >> node;
        if (!in || node < 0 || node >= model.nodes) fail("bad observe line");
        if (model.observed[node] < 0) model.observed[node] = int(model.observe_nodes.size());
        model.observe_nodes.push_back(node);
    }

    in >> word >> count;
    if (word != "faults" || !in) fail("model has no fault section");
    for (int k = 0; k < count; ++k) {
        int node, value;
        in >> node >> value;
        if (!in || node < 0 || node >= model.nodes || (value != 0 && value != 1)) fail("bad fault line");
        model.fault_node.push_back(node);
        model.fault_value.push_back(value);
    }
    in >> word;
    if (word != "end") fail("model has no end line");

    std::vector<int> counts(model.nodes, 0);
    for (int source : model.fanin) counts[source]++;
    model.fanout_start.assign(model.nodes + 1, 0);
    for (int node = 0; node < model.nodes; ++node) model.fanout_start[node + 1] = model.fanout_start[node] + counts[node];
    model.fanout.resize(model.fanin.size());
    std::vector<int> fill(model.fanout_start.begin(), model.fanout_start.end() - 1);
    for (int node = 0; node < model.nodes; ++node)
        for (int k = model.fanin_start[node]; k < model.fanin_start[node + 1]; ++k)
            model.fanout[fill[model.fanin[k]]++] = node;
    return model;
}

// ============================================================================
// Three-valued evaluation on two rails
// ============================================================================
template <typename Fetch>
static inline Value evaluate(const Model &model, int node, Fetch fetch) {
    const int *source = &model.fanin[model.fanin_start[node]];
    int count = model.fanin_start[node + 1] - model.fanin_start[node];
    switch (model.kind[node]) {
    case BUF:
        return fetch(source[0]);
    case NOT: {
        Value a = fetch(source[0]);
        return {a.zero, a.one};
    }
    case AND: {
        Value out = {ALL, 0};
        for (int k = 0; k < count; ++k) {
            Value a = fetch(source[k]);
            out.one &= a.one;
            out.zero |= a.zero;
        }
        return out;
    }
    case OR: {
        Value out = {0, ALL};
        for (int k = 0; k < count; ++k) {
            Value a = fetch(source[k]);
            out.one |= a.one;
            out.zero &= a.zero;
        }
        return out;
    }
    case XOR: {
        Value out = fetch(source[0]);
        for (int k = 1; k < count; ++k) {
            Value b = fetch(source[k]);
            out = {(out.one & b.zero) | (out.zero & b.one), (out.one & b.one) | (out.zero & b.zero)};
        }
        return out;
    }
    case HOLD: {
        // A gate enable that is unknown keeps the value only where load and hold agree
        Value enable = fetch(source[0]), load = fetch(source[1]), hold = fetch(source[2]);
        return {(enable.one & load.one) | (enable.zero & hold.one) | (load.one & hold.one),
                (enable.one & load.zero) | (enable.zero & hold.zero) | (load.zero & hold.zero)};
    }
    default:
        return fetch(node);
    }
}

// ============================================================================
// Simulator
// ============================================================================
struct Scratch {
    std::vector<Value> faulty;
    std::vector<uint32_t> stamp;
    std::vector<uint32_t> queued;
    uint32_t current = 0;
};

struct Engine {
    Model model;
    std::vector<Value> good;
    std::vector<uint8_t> detected;
    std::vector<std::vector<Word>> patterns;       // kept patterns, packed bits
    int threads = 1;
    std::vector<Scratch> scratch;

    explicit Engine(const char *path, int thread_count) : model(read_model(path)), threads(thread_count) {
        good.resize(model.nodes);
        detected.assign(model.fault_node.size(), 0);
        scratch.resize(threads);
        for (auto &space : scratch) {
            space.faulty.resize(model.nodes);
            space.stamp.assign(model.nodes, 0);
            space.queued.assign(model.nodes, 0);
        }
    }

    // Inputs of one batch: one word for each controlled input
    void simulate_good(const std::vector<Word> &inputs) {
        for (int node = 0; node < model.nodes; ++node) {
            switch (model.kind[node]) {
            case CONST0: good[node] = {0, ALL}; break;
            case CONST1: good[node] = {ALL, 0}; break;
            case INPUT:
            case XSOURCE: good[node] = {0, 0}; break;
            default: break;
            }
        }
        for (size_t k = 0; k < model.controlled.size(); ++k)
            good[model.controlled[k]] = {inputs[k], ~inputs[k]};
        for (auto &tie : model.tied)
            good[tie.first] = tie.second ? Value{ALL, 0} : Value{0, ALL};
        for (int node = 0; node < model.nodes; ++node) {
            uint8_t kind = model.kind[node];
            if (kind >= BUF) good[node] = evaluate(model, node, [&](int source) { return good[source]; });
        }
    }

    // Patterns of the batch that see one fault
    Word simulate_fault(int fault, Scratch &space, Word valid) {
        int site = model.fault_node[fault];
        Value site_good = good[site];
        Word excited = (model.fault_value[fault] ? site_good.zero : site_good.one) & valid;
        if (!excited) return 0;
        if (++space.current == 0) {
            std::fill(space.stamp.begin(), space.stamp.end(), 0);
            std::fill(space.queued.begin(), space.queued.end(), 0);
            space.current = 1;
        }
        uint32_t mark = space.current;
        space.faulty[site] = model.fault_value[fault] ? Value{ALL, 0} : Value{0, ALL};
        space.stamp[site] = mark;
        Word seen = 0;
        auto differs = [&](int node) {
            const Value &f = space.faulty[node], &g = good[node];
            return ((g.one & f.zero) | (g.zero & f.one)) & valid;
        };
        if (model.observed[site] >= 0) seen |= differs(site);

        std::priority_queue<int, std::vector<int>, std::greater<int>> queue;
        auto push_fanouts = [&](int node) {
            for (int k = model.fanout_start[node]; k < model.fanout_start[node + 1]; ++k) {
                int target = model.fanout[k];
                if (space.queued[target] != mark) {
                    space.queued[target] = mark;
                    queue.push(target);
                }
            }
        };
        push_fanouts(site);
        while (!queue.empty()) {
            int node = queue.top();
            queue.pop();
            if (node == site) continue;
            Value value = evaluate(model, node, [&](int source) {
                return space.stamp[source] == mark ? space.faulty[source] : good[source];
            });
            if (value.one == good[node].one && value.zero == good[node].zero) continue;
            space.faulty[node] = value;
            space.stamp[node] = mark;
            if (model.observed[node] >= 0) seen |= differs(node);
            push_fanouts(node);
        }
        return seen;
    }

    // Fault simulation of one batch over the undetected faults. A pattern is
    // kept when it is the first of the batch to see some fault.
    Word grade_batch(const std::vector<Word> &inputs, Word valid, std::vector<int> &newly) {
        simulate_good(inputs);
        std::vector<int> open;
        for (size_t fault = 0; fault < detected.size(); ++fault)
            if (!detected[fault]) open.push_back(int(fault));
        std::vector<Word> seen(open.size(), 0);
        std::atomic<size_t> next(0);
        auto work = [&](int worker) {
            Scratch &space = scratch[worker];
            for (;;) {
                size_t item = next.fetch_add(64);
                if (item >= open.size()) break;
                size_t stop = std::min(open.size(), item + 64);
                for (size_t k = item; k < stop; ++k) seen[k] = simulate_fault(open[k], space, valid);
            }
        };
        std::vector<std::thread> pool;
        for (int worker = 1; worker < threads; ++worker) pool.emplace_back(work, worker);
        work(0);
        for (auto &thread : pool) thread.join();

        Word useful = 0;
        for (size_t k = 0; k < open.size(); ++k) {
            if (seen[k]) {
                detected[open[k]] = 1;
                newly.push_back(open[k]);
                useful |= seen[k] & (~seen[k] + 1);
            }
        }
        return useful;
    }

    void keep(const std::vector<Word> &inputs, Word useful) {
        size_t words = (model.controlled.size() + 63) / 64;
        for (int bit = 0; bit < 64; ++bit) {
            if (!((useful >> bit) & 1)) continue;
            std::vector<Word> packed(words, 0);
            for (size_t k = 0; k < model.controlled.size(); ++k)
                if ((inputs[k] >> bit) & 1) packed[k / 64] |= Word(1) << (k % 64);
            patterns.push_back(packed);
        }
    }

    // Batch words from kept patterns first..first+63
    Word unpack(size_t first, const std::vector<std::vector<Word>> &from, std::vector<Word> &inputs) {
        inputs.assign(model.controlled.size(), 0);
        Word valid = 0;
        for (int bit = 0; bit < 64 && first + bit < from.size(); ++bit) {
            valid |= Word(1) << bit;
            const auto &packed = from[first + bit];
            for (size_t k = 0; k < model.controlled.size(); ++k)
                if ((packed[k / 64] >> (k % 64)) & 1) inputs[k] |= Word(1) << bit;
        }
        return valid;
    }
};

static uint64_t next_random(uint64_t &state) {
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
}

// ============================================================================
// Commands
// ============================================================================
int main(int argc, char **argv) {
    if (argc < 2) fail("usage: fault_engine MODEL [THREADS]");
    int threads = argc > 2 ? std::atoi(argv[2]) : 1;
    if (threads < 1 || threads > 64) fail("thread count out of range");
    Engine engine(argv[1], threads);
    std::cout << "ready " << engine.model.nodes << " nodes " << engine.model.controlled.size() << " inputs "
              << engine.model.fault_node.size() << " faults" << std::endl;

    std::string line;
    while (std::getline(std::cin, line)) {
        std::istringstream words(line);
        std::string command;
        words >> command;
        size_t inputs_count = engine.model.controlled.size();

        if (command == "random") {
            // Random batches stop after a run of batches that keep no pattern
            int batches = 0, idle_limit = 0;
            uint64_t seed = 1;
            words >> batches >> idle_limit >> seed;
            uint64_t state = seed * 0x9e3779b97f4a7c15ULL + 1;
            int idle = 0, run = 0;
            std::vector<Word> inputs(inputs_count);
            for (; run < batches && idle < idle_limit; ++run) {
                for (auto &word : inputs) word = next_random(state);
                std::vector<int> newly;
                Word useful = engine.grade_batch(inputs, ALL, newly);
                engine.keep(inputs, useful);
                idle = newly.empty() ? idle + 1 : 0;
            }
            size_t total = std::count(engine.detected.begin(), engine.detected.end(), 1);
            std::cout << "random " << run << " batches " << engine.patterns.size() << " patterns " << total
                      << " detected" << std::endl;
        } else if (command == "batch") {
            int count = 0;
            words >> count;
            if (count < 1 || count > 64) fail("batch size out of range");
            std::vector<Word> inputs(inputs_count, 0);
            for (int bit = 0; bit < count; ++bit) {
                std::string text;
                if (!std::getline(std::cin, text) || text.size() != inputs_count) fail("bad pattern line");
                for (size_t k = 0; k < inputs_count; ++k)
                    if (text[k] == '1') inputs[k] |= Word(1) << bit;
            }
            Word valid = count == 64 ? ALL : ((Word(1) << count) - 1);
            std::vector<int> newly;
            Word useful = engine.grade_batch(inputs, valid, newly);
            engine.keep(inputs, useful);
            std::cout << "detected " << newly.size();
            for (int fault : newly) std::cout << ' ' << fault;
            std::cout << std::endl;
        } else if (command == "compact") {
            // Reverse order fault simulation drops patterns that add nothing
            std::vector<std::vector<Word>> order(engine.patterns.rbegin(), engine.patterns.rend());
            std::vector<uint8_t> before = engine.detected;
            for (size_t fault = 0; fault < before.size(); ++fault) engine.detected[fault] = before[fault] ? 0 : 1;
            engine.patterns.clear();
            std::vector<Word> inputs;
            for (size_t first = 0; first < order.size(); first += 64) {
                Word valid = engine.unpack(first, order, inputs);
                std::vector<int> newly;
                Word useful = engine.grade_batch(inputs, valid, newly);
                engine.keep(inputs, useful);
            }
            size_t lost = 0;
            for (size_t fault = 0; fault < before.size(); ++fault) {
                if (before[fault] && !engine.detected[fault]) lost++;
                engine.detected[fault] = before[fault];
            }
            if (lost) fail("compaction lost " + std::to_string(lost) + " faults");
            std::cout << "compact " << engine.patterns.size() << " patterns" << std::endl;
        } else if (command == "undetected") {
            std::cout << "undetected";
            for (size_t fault = 0; fault < engine.detected.size(); ++fault)
                if (!engine.detected[fault]) std::cout << ' ' << fault;
            std::cout << std::endl;
        } else if (command == "write") {
            // One line a pattern: controlled inputs, then every observed value
            std::string path;
            words >> path;
            std::ofstream out(path);
            if (!out) fail("cannot write " + path);
            std::vector<Word> inputs;
            for (size_t first = 0; first < engine.patterns.size(); first += 64) {
                Word valid = engine.unpack(first, engine.patterns, inputs);
                engine.simulate_good(inputs);
                for (int bit = 0; bit < 64 && ((valid >> bit) & 1); ++bit) {
                    std::string text(inputs_count, '0');
                    for (size_t k = 0; k < inputs_count; ++k)
                        if ((inputs[k] >> bit) & 1) text[k] = '1';
                    text += ' ';
                    for (int node : engine.model.observe_nodes) {
                        const Value &value = engine.good[node];
                        text += ((value.one >> bit) & 1) ? '1' : ((value.zero >> bit) & 1) ? '0' : 'X';
                    }
                    out << text << '\n';
                }
            }
            out.close();
            if (!out) fail("write to " + path + " failed");
            std::cout << "written " << engine.patterns.size() << " patterns" << std::endl;
        } else if (command == "quit") {
            break;
        } else if (!command.empty()) {
            fail("unknown command " + command);
        }
    }
    return 0;
}
