// Stuck-at fault simulation and cone clauses

#include <algorithm>
#include <cstdint>
#include <cstring>
#include <queue>
#include <thread>
#include <vector>

namespace {

enum Type { PI, PPI, XS, C0, C1, BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR, MUX };

typedef uint64_t Word;
const Word ALL = ~Word(0);

struct Scratch {
    std::vector<Word> one, zero;
    std::vector<uint32_t> mark, queued;
    uint32_t stamp = 0;
    std::priority_queue<int, std::vector<int>, std::greater<int>> heap;
};

struct Engine {
    int n = 0;
    std::vector<int> type, fanin_start, fanin, fanout_start, fanout;
    std::vector<uint8_t> observed, freeable;
    std::vector<Word> one, zero;
    Word pattern_mask = 0;

    std::vector<int> fault_node, fault_value, detected, first, possible;

    std::vector<int> clauses, cone_inputs, cone_p, cone_n;
    int variables = 0;
    std::vector<uint32_t> seen;
    uint32_t visit = 0;
    std::vector<uint8_t> reaches;
    std::vector<int> gp, gn, fp, fn;
};

// Evaluate a gate from the values of its fanins
template <class Get>
inline void evaluate(const Engine &e, int u, Get get, Word &o1, Word &o0) {
    int t = e.type[u];
    int b = e.fanin_start[u], end = e.fanin_start[u + 1];
    Word a1, a0;
    switch (t) {
    case BUF: case NOT:
        get(e.fanin[b], a1, a0);
        if (t == BUF) { o1 = a1; o0 = a0; } else { o1 = a0; o0 = a1; }
        return;
    case AND: case NAND: case OR: case NOR: {
        bool is_and = t == AND || t == NAND;
        Word r1 = is_and ? ALL : 0, r0 = is_and ? 0 : ALL;
        for (int i = b; i < end; i++) {
            get(e.fanin[i], a1, a0);
            if (is_and) { r1 &= a1; r0 |= a0; } else { r1 |= a1; r0 &= a0; }
        }
        if (t == NAND || t == NOR) std::swap(r1, r0);
        o1 = r1; o0 = r0;
        return;
    }
    case XOR: case XNOR: {
        get(e.fanin[b], a1, a0);
        Word r1 = a1, r0 = a0;
        for (int i = b + 1; i < end; i++) {
            get(e.fanin[i], a1, a0);
            Word n1 = (r1 & a0) | (r0 & a1), n0 = (r1 & a1) | (r0 & a0);
            r1 = n1; r0 = n0;
        }
        if (t == XNOR) std::swap(r1, r0);
        o1 = r1; o0 = r0;
        return;
    }
    case MUX: {
        Word s1, s0, b1, b0;
        get(e.fanin[b], s1, s0);
        get(e.fanin[b + 1], a1, a0);
        get(e.fanin[b + 2], b1, b0);
        o1 = (s0 & a1) | (s1 & b1) | (a1 & b1);
        o0 = (s0 & a0) | (s1 & b0) | (a0 & b0);
        return;
    }
    case C0: o1 = 0; o0 = ALL; return;
    case C1: o1 = ALL; o0 = 0; return;
    default: o1 = 0; o0 = 0; return;
    }
}

// Simulate one fault over the current patterns
void simulate_fault(Engine &e, Scratch &s, int f, Word &det, Word &pd) {
    det = pd = 0;
    int site = e.fault_node[f];
    Word m = e.pattern_mask;
    Word f1 = e.fault_value[f] ? ALL : 0, f0 = ~f1;
    if (((f1 ^ e.one[site]) & m) == 0 && ((f0 ^ e.zero[site]) & m) == 0) return;
    if (++s.stamp == 0) {
        std::fill(s.mark.begin(), s.mark.end(), 0);
        std::fill(s.queued.begin(), s.queued.end(), 0);
        s.stamp = 1;
    }
    uint32_t stamp = s.stamp;
    auto check = [&](int u, Word v1, Word v0) {
        if (!e.observed[u]) return;
        Word g1 = e.one[u], g0 = e.zero[u];
        det |= ((g1 & v0) | (g0 & v1)) & m;
        Word kg = g1 | g0, kf = v1 | v0;
        pd |= (kg ^ kf) & m;
    };
    auto get = [&](int i, Word &v1, Word &v0) {
        if (s.mark[i] == stamp) { v1 = s.one[i]; v0 = s.zero[i]; }
        else { v1 = e.one[i]; v0 = e.zero[i]; }
    };
    s.one[site] = f1; s.zero[site] = f0; s.mark[site] = stamp;
    check(site, f1, f0);
    for (int k = e.fanout_start[site]; k < e.fanout_start[site + 1]; k++) {
        int v = e.fanout[k];
        if (s.queued[v] != stamp) { s.queued[v] = stamp; s.heap.push(v); }
    }
    while (!s.heap.empty()) {
        int u = s.heap.top(); s.heap.pop();
        Word v1, v0;
        evaluate(e, u, get, v1, v0);
        if (((v1 ^ e.one[u]) & m) == 0 && ((v0 ^ e.zero[u]) & m) == 0) continue;
        s.one[u] = v1; s.zero[u] = v0; s.mark[u] = stamp;
        check(u, v1, v0);
        for (int k = e.fanout_start[u]; k < e.fanout_start[u + 1]; k++) {
            int v = e.fanout[k];
            if (s.queued[v] != stamp) { s.queued[v] = stamp; s.heap.push(v); }
        }
    }
}

// Clause writer for the dual-rail cone
struct Clauses {
    Engine &e;
    int truth;
    explicit Clauses(Engine &engine) : e(engine) {
        e.clauses.clear();
        e.variables = 0;
        truth = fresh();
        add({truth});
    }
    int fresh() { return ++e.variables; }
    void add(std::initializer_list<int> lits) {
        for (int l : lits) e.clauses.push_back(l);
        e.clauses.push_back(0);
    }
    void add(const std::vector<int> &lits) {
        for (int l : lits) e.clauses.push_back(l);
        e.clauses.push_back(0);
    }
    // out <-> AND(lits)
    int conj(const std::vector<int> &lits) {
        if (lits.size() == 1) return lits[0];
        int out = fresh();
        std::vector<int> big{out};
        for (int l : lits) { add({-out, l}); big.push_back(-l); }
        add(big);
        return out;
    }
    int disj(const std::vector<int> &lits) {
        std::vector<int> neg;
        for (int l : lits) neg.push_back(-l);
        return -conj(neg);
    }
};

// Dual-rail literals (value is 1, value is 0) of a gate from its fanins
void encode(Clauses &c, int t, const std::vector<std::pair<int, int>> &in, int &p, int &q) {
    std::vector<int> ones, zeros;
    switch (t) {
    case BUF: p = in[0].first; q = in[0].second; return;
    case NOT: p = in[0].second; q = in[0].first; return;
    case AND: case NAND: case OR: case NOR: {
        for (auto &x : in) { ones.push_back(x.first); zeros.push_back(x.second); }
        bool is_and = t == AND || t == NAND;
        int r1 = is_and ? c.conj(ones) : c.disj(ones);
        int r0 = is_and ? c.disj(zeros) : c.conj(zeros);
        if (t == NAND || t == NOR) std::swap(r1, r0);
        p = r1; q = r0;
        return;
    }
    case XOR: case XNOR: {
        int r1 = in[0].first, r0 = in[0].second;
        for (size_t i = 1; i < in.size(); i++) {
            int a1 = in[i].first, a0 = in[i].second;
            int n1 = c.disj({c.conj({r1, a0}), c.conj({r0, a1})});
            int n0 = c.disj({c.conj({r1, a1}), c.conj({r0, a0})});
            r1 = n1; r0 = n0;
        }
        if (t == XNOR) std::swap(r1, r0);
        p = r1; q = r0;
        return;
    }
    case MUX: {
        auto s = in[0], a = in[1], b = in[2];
        p = c.disj({c.conj({s.second, a.first}), c.conj({s.first, b.first}), c.conj({a.first, b.first})});
        q = c.disj({c.conj({s.second, a.second}), c.conj({s.first, b.second}), c.conj({a.second, b.second})});
        return;
    }
    }
    p = -c.truth; q = -c.truth;
}

}  // namespace

extern "C" {

void *engine_new(int n, const int *type, const int *fanin_start, const int *fanin) {
    Engine *e = new Engine;
    e->n = n;
    e->type.assign(type, type + n);
    e->fanin_start.assign(fanin_start, fanin_start + n + 1);
    e->fanin.assign(fanin, fanin + fanin_start[n]);
    std::vector<int> count(n + 1, 0);
    for (int v : e->fanin) count[v + 1]++;
    for (int i = 0; i < n; i++) count[i + 1] += count[i];
    e->fanout_start = count;
    e->fanout.assign(e->fanin.size(), 0);
    std::vector<int> at(count.begin(), count.end() - 1);
    for (int u = 0; u < n; u++)
        for (int k = e->fanin_start[u]; k < e->fanin_start[u + 1]; k++) e->fanout[at[e->fanin[k]]++] = u;
    e->observed.assign(n, 0);
    e->freeable.assign(n, 0);
    e->one.assign(n, 0);
    e->zero.assign(n, 0);
    return e;
}

void engine_free(void *handle) { delete static_cast<Engine *>(handle); }

void engine_observe(void *handle, int count, const int *nodes) {
    Engine &e = *static_cast<Engine *>(handle);
    std::fill(e.observed.begin(), e.observed.end(), 0);
    for (int i = 0; i < count; i++) e.observed[nodes[i]] = 1;
}

void engine_freeable(void *handle, int count, const int *nodes) {
    Engine &e = *static_cast<Engine *>(handle);
    std::fill(e.freeable.begin(), e.freeable.end(), 0);
    for (int i = 0; i < count; i++) e.freeable[nodes[i]] = 1;
}

void engine_faults(void *handle, int count, const int *nodes, const int *values) {
    Engine &e = *static_cast<Engine *>(handle);
    e.fault_node.assign(nodes, nodes + count);
    e.fault_value.assign(values, values + count);
    e.detected.assign(count, 0);
    e.first.assign(count, -1);
    e.possible.assign(count, -1);
}

// Reset the status of every fault (for a new pass over the patterns)
void engine_reset_faults(void *handle) {
    Engine &e = *static_cast<Engine *>(handle);
    std::fill(e.detected.begin(), e.detected.end(), 0);
    std::fill(e.first.begin(), e.first.end(), -1);
    std::fill(e.possible.begin(), e.possible.end(), -1);
}

void engine_status(void *handle, int *detected, int *first, int *possible) {
    Engine &e = *static_cast<Engine *>(handle);
    size_t count = e.fault_node.size();
    std::copy(e.detected.begin(), e.detected.end(), detected);
    std::copy(e.first.begin(), e.first.begin() + count, first);
    std::copy(e.possible.begin(), e.possible.begin() + count, possible);
}

// Mark faults as settled (so they are not simulated) or open again
void engine_set_detected(void *handle, int count, const int *faults, int value) {
    Engine &e = *static_cast<Engine *>(handle);
    for (int i = 0; i < count; i++) e.detected[faults[i]] = value;
}

// Good-machine simulation of up to 64 patterns
void engine_simulate(void *handle, int patterns, int count, const int *nodes, const Word *ones, const Word *zeros) {
    Engine &e = *static_cast<Engine *>(handle);
    e.pattern_mask = patterns >= 64 ? ALL : ((Word(1) << patterns) - 1);
    std::vector<int> slot(e.n, -1);
    for (int i = 0; i < count; i++) slot[nodes[i]] = i;
    auto get = [&](int i, Word &v1, Word &v0) { v1 = e.one[i]; v0 = e.zero[i]; };
    for (int u = 0; u < e.n; u++) {
        int t = e.type[u];
        if (t == PI || t == PPI || t == XS) {
            if (slot[u] >= 0) { e.one[u] = ones[slot[u]]; e.zero[u] = zeros[slot[u]]; }
            else { e.one[u] = 0; e.zero[u] = 0; }
            continue;
        }
        evaluate(e, u, get, e.one[u], e.zero[u]);
    }
}

void engine_values(void *handle, int count, const int *nodes, Word *ones, Word *zeros) {
    Engine &e = *static_cast<Engine *>(handle);
    for (int i = 0; i < count; i++) { ones[i] = e.one[nodes[i]]; zeros[i] = e.zero[nodes[i]]; }
}

// Fault-simulate the open faults; returns the number newly detected
int engine_fault_simulate(void *handle, int base, int threads) {
    Engine &e = *static_cast<Engine *>(handle);
    std::vector<int> open;
    for (size_t f = 0; f < e.fault_node.size(); f++)
        if (!e.detected[f] && e.fault_node[f] >= 0) open.push_back((int)f);
    if (threads < 1) threads = 1;
    std::vector<int> found(threads, 0);
    auto work = [&](int t) {
        Scratch s;
        s.one.assign(e.n, 0); s.zero.assign(e.n, 0);
        s.mark.assign(e.n, 0); s.queued.assign(e.n, 0);
        size_t lo = open.size() * t / threads, hi = open.size() * (t + 1) / threads;
        for (size_t k = lo; k < hi; k++) {
            int f = open[k];
            Word det, pd;
            simulate_fault(e, s, f, det, pd);
            if (det) {
                e.detected[f] = 1;
                e.first[f] = base + __builtin_ctzll(det);
                found[t]++;
            } else if (pd && e.possible[f] < 0) {
                e.possible[f] = base + __builtin_ctzll(pd);
            }
        }
    };
    std::vector<std::thread> pool;
    for (int t = 1; t < threads; t++) pool.emplace_back(work, t);
    work(0);
    for (auto &th : pool) th.join();
    int total = 0;
    for (int x : found) total += x;
    return total;
}

// Clauses of one fault's cone. Flags: 1 = unknown sources free, 2 = freeable holds free.
// Returns -1 when no observed point is reachable, else the number of clause literals.
int engine_cone(void *handle, int site, int value, int flags) {
    Engine &e = *static_cast<Engine *>(handle);
    e.cone_inputs.clear(); e.cone_p.clear(); e.cone_n.clear();
    e.clauses.clear(); e.variables = 0;

    // collect the fanout cone in topological order
    if (e.seen.size() != (size_t)e.n) {
        e.seen.assign(e.n, 0); e.reaches.assign(e.n, 0);
        e.gp.assign(e.n, 0); e.gn.assign(e.n, 0); e.fp.assign(e.n, 0); e.fn.assign(e.n, 0);
    }
    auto next_visit = [&]() {
        if (++e.visit == 0) { std::fill(e.seen.begin(), e.seen.end(), 0); e.visit = 1; }
        return e.visit;
    };
    std::vector<int> cone;
    uint32_t mark = next_visit();
    {
        std::vector<int> stack{site};
        e.seen[site] = mark;
        while (!stack.empty()) {
            int u = stack.back(); stack.pop_back();
            cone.push_back(u);
            for (int k = e.fanout_start[u]; k < e.fanout_start[u + 1]; k++) {
                int v = e.fanout[k];
                if (e.seen[v] != mark) { e.seen[v] = mark; stack.push_back(v); }
            }
        }
        std::sort(cone.begin(), cone.end());
    }

    // keep the part that reaches an observed point
    for (auto it = cone.rbegin(); it != cone.rend(); ++it) {
        int u = *it;
        bool r = e.observed[u];
        for (int k = e.fanout_start[u]; k < e.fanout_start[u + 1] && !r; k++) {
            int v = e.fanout[k];
            r = e.seen[v] == mark && e.reaches[v];
        }
        e.reaches[u] = r;
    }
    if (!e.reaches[site]) return -1;
    std::vector<int> path;
    for (int u : cone) if (e.reaches[u]) path.push_back(u);

    // collect the good-machine support
    mark = next_visit();
    std::vector<int> support(path.begin(), path.end());
    for (int u : path) e.seen[u] = mark;
    for (size_t k0 = 0; k0 < support.size(); k0++) {
        int u = support[k0];
        for (int k = e.fanin_start[u]; k < e.fanin_start[u + 1]; k++) {
            int v = e.fanin[k];
            if (e.seen[v] != mark) { e.seen[v] = mark; support.push_back(v); }
        }
    }
    std::sort(support.begin(), support.end());

    Clauses c(e);
    std::vector<int> &gp = e.gp, &gn = e.gn, &fp = e.fp, &fn = e.fn;
    std::vector<std::pair<int, int>> in;
    for (int u : support) {
        int t = e.type[u];
        bool free_input = t == PI || t == PPI || (t == XS && (flags & 1)) ||
                          ((t == C0 || t == C1) && e.freeable[u] && (flags & 2));
        if (free_input) {
            gp[u] = c.fresh(); gn[u] = c.fresh();
            c.add({-gp[u], -gn[u]});
            if (t == PI || t == PPI) { e.cone_inputs.push_back(u); e.cone_p.push_back(gp[u]); e.cone_n.push_back(gn[u]); }
            continue;
        }
        if (t == XS || t == PI || t == PPI) { gp[u] = -c.truth; gn[u] = -c.truth; continue; }
        if (t == C0) { gp[u] = -c.truth; gn[u] = c.truth; continue; }
        if (t == C1) { gp[u] = c.truth; gn[u] = -c.truth; continue; }
        in.clear();
        for (int k = e.fanin_start[u]; k < e.fanin_start[u + 1]; k++) in.push_back({gp[e.fanin[k]], gn[e.fanin[k]]});
        encode(c, t, in, gp[u], gn[u]);
    }
    for (int u : support) { fp[u] = gp[u]; fn[u] = gn[u]; }

    // faulty machine along the path
    fp[site] = value ? c.truth : -c.truth;
    fn[site] = value ? -c.truth : c.truth;
    for (int u : path) {
        if (u == site) continue;
        in.clear();
        for (int k = e.fanin_start[u]; k < e.fanin_start[u + 1]; k++) in.push_back({fp[e.fanin[k]], fn[e.fanin[k]]});
        encode(c, e.type[u], in, fp[u], fn[u]);
    }

    // detection at some observed point
    std::vector<int> any;
    for (int u : path) {
        if (!e.observed[u]) continue;
        any.push_back(c.conj({gp[u], fn[u]}));
        any.push_back(c.conj({gn[u], fp[u]}));
    }
    c.add(any);
    return (int)e.clauses.size();
}

int engine_cone_variables(void *handle) { return static_cast<Engine *>(handle)->variables; }

void engine_cone_clauses(void *handle, int *out) {
    Engine &e = *static_cast<Engine *>(handle);
    std::copy(e.clauses.begin(), e.clauses.end(), out);
}

int engine_cone_input_count(void *handle) { return (int)static_cast<Engine *>(handle)->cone_inputs.size(); }

void engine_cone_inputs(void *handle, int *nodes, int *p, int *q) {
    Engine &e = *static_cast<Engine *>(handle);
    std::copy(e.cone_inputs.begin(), e.cone_inputs.end(), nodes);
    std::copy(e.cone_p.begin(), e.cone_p.end(), p);
    std::copy(e.cone_n.begin(), e.cone_n.end(), q);
}

}  // extern "C"

extern "C" int engine_is_detected(void *handle, int fault) {
    return static_cast<Engine *>(handle)->detected[fault];
}
