#!/usr/bin/env python3
"""Partition program generator."""

import argparse
import os
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

LAYERS = 8
PAIRS = [(i, j) for i in range(LAYERS) for j in range(i + 1, LAYERS)]
PAIR = {pair: p for p, pair in enumerate(PAIRS)}
BLOCK = 128
PHASES = 4
MAX_LENGTH = PHASES * BLOCK

# Lane pipeline, in cycles after the issue of a slot
STAGE_M1 = 1
STAGE_M2 = 2
STAGE_AC = 3
STAGE_WB = 4
STAGE_WR = 5

# Reciprocal unit, in cycles after its request
RECIP_RM_BYPASS = 3
RECIP_RM_BANK = 5
RECIP_RHO_BANK = 8
RECIP_RMP_BANK = 8
RECIP_D_WRITE = 10
RECIP_Q1_BIAS = 3

# Microcode encodings
A_SOURCE = {"HOLD": 0, "ZERO": 1, "PD": 2, "PP": 3, "V": 4, "BETA": 5, "GRAM": 6, "SCALE": 7}
B_SOURCE = {"HOLD": 0, "SCALE": 1, "L": 2, "RM": 3, "RHO": 4, "RMP": 5, "X": 6, "PARAM": 7}
PRE_SOURCE = {"ZERO": 0, "PD": 1, "V": 2, "Z": 3, "S2": 4, "RHO": 5}
BYPASS = {"REG": 0, "WB": 1, "RECIP": 2}
SHIFT = {0: 0, 2: 1, 3: 2, 1: 3}
N_SOURCE = {None: 0, "RM": 1, "RMP": 2}
CLAMP = {None: 0, "SAT12": 1, "SAT16": 2, "BETA": 3, "PIVOT": 4}
BANK = {None: 0, "PD": 1, "PP": 2, "V": 3, "L": 4, "BETA": 5}

LANE_FIELDS = [
    ("a_source", 3), ("a_index", 5), ("b_source", 3), ("b_index", 5),
    ("b_bypass", 2), ("product_sign", 2), ("product_shift", 2),
    ("pre_source", 3), ("pre_index", 3), ("subtract", 2), ("acc_select", 1), ("first", 1), ("acc_write", 1),
    ("shift_base", 4), ("n_source", 2), ("n_index", 3),
    ("clamp", 3), ("write_bank", 3), ("write_index", 5),
]

SHARED_FIELDS = [
    ("gram_valid", 1), ("gram_phase", 2), ("gram_word", 2),
    ("stage_valid", 1), ("stage_phase", 2),
    ("x_valid", 1), ("x_phase", 2), ("x_layer", 3),
    ("param_valid", 1), ("param_phase", 2), ("param_index", 6),
    ("recip_valid", 1), ("recip_phase", 2), ("recip_bias", 1), ("recip_index", 3),
    ("out_valid", 1), ("out_phase", 2), ("out_index", 3),
    ("send_valid", 1), ("send_phase", 2),
]


def pair(i, j):
    return PAIR[(min(i, j), max(i, j))]


class Operand:
    def __init__(self, source, index=0, value=None, conj=False):
        self.source = source
        self.index = index
        self.value = value
        self.conj = conj


class Term:
    def __init__(self, a, b, negate=False, shift=0):
        self.a = a
        self.b = b
        self.negate = negate
        self.shift = shift


class Op:
    def __init__(self, name, terms, pre=None, shift=0,
                 n_source=None, n_index=0, clamp="SAT12", dest=None,
                 recip=None, out=None):
        self.name = name
        self.terms = terms
        self.pre = pre or Operand("ZERO")
        self.shift = shift
        self.n_source = n_source
        self.n_index = n_index
        self.clamp = clamp
        self.dest = dest
        self.recip = recip
        self.out = out
        self.times = []
        self.acc = None
        self.template = False

    @property
    def chain(self):
        return len(self.terms) > 1

    @property
    def last(self):
        return self.times[-1]


# Value locations

def location(value):
    kind = value.rstrip("0123456789")
    digits = value[len(kind):]
    if kind == "A":
        k, j = int(digits[0]), int(digits[1])
        return ("PD", k) if k == j else ("PP", pair(k, j))
    if kind in ("C", "M"):
        return ("PP", pair(int(digits[0]), int(digits[1])))
    if kind in ("L", "N"):
        return ("L", pair(int(digits[0]), int(digits[1])))
    if kind in ("r", "t", "y", "q", "u", "e"):
        return ("V", int(digits))
    if kind == "beta":
        return ("BETA", int(digits))
    return (kind, int(digits))


def gram_operand(k, j):
    """Gram entry G_kj as a field select of its word."""
    if k == j:
        return 0, Operand("GRAM", k)
    field = 8 + 2 * pair(k, j)
    return field // 16, Operand("GRAM", 16 + (field % 16) // 2, conj=k > j)


def c_operand(i, k):
    """C_ik for i > k, where C_i0 is the stored A_0i conjugated."""
    if k == 0:
        return Operand("PP", pair(0, i), "A0%d" % i, conj=True)
    return Operand("PP", pair(k, i), "C%d%d" % (i, k))


def build_ops():
    ops = []

    # Residual with the scaling of A on the same Gram read
    template = []
    for k in range(LAYERS):
        terms = []
        for j in range(LAYERS):
            word, g = gram_operand(k, j)
            terms.append((word, Term(g, Operand("X", j, "x"), negate=True)))
        r = Op("r%d" % k, [t for _, t in terms], pre=Operand("Z", k), shift=10,
               dest="r%d" % k)
        r.words = [w for w, _ in terms]
        template.append(r)
        for j in range(k, LAYERS):
            word, g = gram_operand(k, j)
            hold = Operand("HOLD", g.index, conj=g.conj)
            # Keep the diagonal in Q(20,16), held to the range of a pivot
            pre = Operand("S2") if k == j else None
            a = Op("A%d%d" % (k, j), [Term(hold, Operand("PARAM", pair(k, j) if k != j else 28 + k))],
                   pre=pre, shift=3 if k == j else 10, clamp="PIVOT" if k == j else "SAT12",
                   dest="A%d%d" % (k, j))
            template.append(a)
    ops += template

    # Weighted residual
    for k in range(LAYERS):
        ops.append(Op("t%d" % k, [Term(Operand("V", k, "r%d" % k), Operand("PARAM", 36 + k))],
                      shift=10, dest="t%d" % k))

    # Factorization
    for j in range(LAYERS):
        terms = []
        for k in range(j):
            terms.append(Term(c_operand(j, k), Operand("L", pair(k, j), "L%d%d" % (j, k), conj=True),
                              negate=True))
        if not terms:
            terms = [Term(Operand("ZERO"), Operand("HOLD"))]
        ops.append(Op("D%d" % j, terms, pre=Operand("PD", j, "A%d%d" % (j, j)), shift=1,
                      clamp="PIVOT", recip=("pivot", j)))
        for i in range(j + 1, LAYERS):
            if j > 0:
                terms = [Term(Operand("PP", pair(j, i), "A%d%d" % (j, i), conj=True), Operand("SCALE"))]
                for k in range(j):
                    terms.append(Term(c_operand(i, k), Operand("L", pair(k, j), "L%d%d" % (j, k), conj=True),
                                      negate=True))
                ops.append(Op("C%d%d" % (i, j), terms, shift=8, dest="C%d%d" % (i, j)))
            ops.append(Op("L%d%d" % (i, j), [Term(c_operand(i, j), Operand("RM", j, "rm%d" % j))],
                          shift=13, n_source="RM", n_index=j, dest="L%d%d" % (i, j)))

    # Forward substitution, y_0 = t_0
    for i in range(1, LAYERS):
        terms = [Term(Operand("V", k, "y%d" % k if k else "t0"), Operand("L", pair(k, i), "L%d%d" % (i, k)),
                      negate=True) for k in range(i)]
        ops.append(Op("y%d" % i, terms, pre=Operand("V", i, "t%d" % i), shift=8, dest="y%d" % i))

    # Diagonal scaling
    for i in range(LAYERS):
        ops.append(Op("q%d" % i, [Term(Operand("V", i, "y%d" % i if i else "t0"), Operand("RM", i, "rm%d" % i))],
                      shift=12, n_source="RM", n_index=i, dest="q%d" % i))

    # Back substitution, u_7 = q_7
    for i in range(LAYERS - 2, -1, -1):
        terms = [Term(Operand("V", k, "u%d" % k if k < 7 else "q7"),
                      Operand("L", pair(i, k), "L%d%d" % (k, i), conj=True), negate=True)
                 for k in range(i + 1, LAYERS)]
        ops.append(Op("u%d" % i, terms, pre=Operand("V", i, "q%d" % i), shift=8, dest="u%d" % i))

    # Inverse of L
    for k in range(LAYERS - 1):
        for i in range(k + 1, LAYERS):
            terms = [Term(Operand("SCALE"), Operand("L", pair(k, i), "L%d%d" % (i, k)), negate=True)]
            terms += [Term(Operand("PP", pair(k, m), "M%d%d" % (m, k)), Operand("L", pair(m, i), "L%d%d" % (i, m)),
                           negate=True) for m in range(k + 1, i)]
            ops.append(Op("M%d%d" % (i, k), terms, shift=8, dest="M%d%d" % (i, k)))

    # Weighted inverse
    for k in range(LAYERS):
        for i in range(k + 1, LAYERS):
            ops.append(Op("N%d%d" % (i, k), [Term(Operand("PP", pair(k, i), "M%d%d" % (i, k)),
                                                  Operand("RHO", i, "rho%d" % i))],
                          shift=11, dest="N%d%d" % (i, k)))

    # Inverse diagonal, with its request for the bias term
    for k in range(LAYERS):
        terms = [Term(Operand("PP", pair(k, i), "M%d%d" % (i, k), conj=True),
                      Operand("L", pair(k, i), "N%d%d" % (i, k)), negate=True, shift=3)
                 for i in range(k + 1, LAYERS)]
        if not terms:
            terms = [Term(Operand("ZERO"), Operand("HOLD"))]
        ops.append(Op("beta%d" % k, terms, pre=Operand("RHO", k, "rho%d" % k), shift=8,
                      clamp="BETA", dest="beta%d" % k, recip=("bias", k)))

    # Numerator and filtered symbol
    for k in range(LAYERS):
        terms = [Term(Operand("V", k, "u%d" % k if k < 7 else "q7"), Operand("PARAM", 36 + k), shift=2),
                 Term(Operand("BETA", k, "beta%d" % k), Operand("X", k, "x"))]
        ops.append(Op("e%d" % k, terms, shift=12, dest="e%d" % k))

        # Double the product so that the shift stays at least one when n' is 7
        ops.append(Op("xt%d" % k, [Term(Operand("V", k, "e%d" % k), Operand("RMP", k, "rmp%d" % k), shift=1)],
                      shift=8, n_source="RMP", n_index=k, clamp="SAT16", out=k))

    return ops


def reads(op):
    """(value, port, term position) for every read of an op."""
    result = []
    for position, term in enumerate(op.terms):
        for port, operand in (("A", term.a), ("B", term.b)):
            if operand.value and operand.value != "x":
                result.append((operand.value, port, position))
    if op.pre.value:
        result.append((op.pre.value, "PRE", 0))
    return result


class Scheduler:
    def __init__(self, ops, release):
        self.ops = ops
        self.release = release
        self.producer = {}
        for op in ops:
            if op.dest:
                self.producer[op.dest] = op
            if op.recip and op.recip[0] == "pivot":
                j = op.recip[1]
                self.producer["rm%d" % j] = op
                self.producer["rho%d" % j] = op
            if op.recip and op.recip[0] == "bias":
                self.producer["rmp%d" % op.recip[1]] = op

        # Readers of each value and the value each write replaces
        self.readers = defaultdict(list)
        for op in ops:
            for value, _, _ in reads(op):
                self.readers[value].append(op)
        history = defaultdict(list)
        order = ["A", "C", "M", "L", "N", "r", "t", "y", "q", "u", "e"]
        for op in sorted((o for o in ops if o.dest), key=lambda o: order.index(o.dest.rstrip("0123456789"))
                         if o.dest.rstrip("0123456789") in order else 99):
            history[location(op.dest)].append(op.dest)
        self.replaces = {}
        for loc, values in history.items():
            for before, after in zip(values, values[1:]):
                self.replaces[after] = before
        self.issue = {}
        self.shared = defaultdict(dict)
        self.acc_busy = [None, None]
        self.priority = self.critical_paths()

    # Earliest issue of a reader of a value on a port, or the exact bypass cycle
    def ready(self, value, port, t):
        if value is None or value == "x":
            return True
        op = self.producer.get(value)
        if op is None:
            raise KeyError(value)
        if not op.times or len(op.times) < len(op.terms):
            return False
        c = op.last
        kind = value.rstrip("0123456789")
        if kind == "rm":
            e = c + STAGE_WR
            return t >= e + RECIP_RM_BANK or (port == "B" and t == e + RECIP_RM_BYPASS)
        if kind == "rho":
            e = c + STAGE_WR
            if port == "PRE":
                return t + STAGE_M2 >= e + RECIP_RHO_BANK
            return t >= e + RECIP_RHO_BANK
        if kind == "rmp":
            e = c + STAGE_WR
            return t >= e + RECIP_RMP_BANK
        if port == "PRE":
            return t + STAGE_M2 >= c + STAGE_WR + 1
        if port == "B" and t == c + STAGE_WB:
            return True
        return t >= c + STAGE_WR + 1

    def forwarded(self, op, t):
        value = op.terms[len(op.times)].b.value
        if not value or value == "x":
            return False
        producer = self.producer[value]
        if len(producer.times) < len(producer.terms):
            return False
        return self.bypass(value, t) != "REG"

    def bypass(self, value, t):
        op = self.producer.get(value)
        if value.rstrip("0123456789") == "rm":
            e = op.last + STAGE_WR
            return "RECIP" if t == e + RECIP_RM_BYPASS else "REG"
        return "WB" if t == op.last + STAGE_WB else "REG"

    def critical_paths(self):
        """Longest latency from each op to the end of the tone."""
        consumers = defaultdict(list)
        for op in self.ops:
            for value, port, _ in reads(op):
                consumers[value].append(op)
        memo = {}

        def path(op):
            if op.name in memo:
                return memo[op.name]
            best = 0
            produced = []
            if op.dest:
                produced.append((op.dest, 6))
            if op.recip and op.recip[0] == "pivot":
                produced += [("rm%d" % op.recip[1], 13), ("rho%d" % op.recip[1], 18)]
            if op.recip and op.recip[0] == "bias":
                produced.append(("rmp%d" % op.recip[1], 18))
                best = 21
            if op.out is not None:
                best = 6
            for value, lat in produced:
                for consumer in consumers[value]:
                    best = max(best, lat + path(consumer))
            memo[op.name] = best + len(op.terms)
            return memo[op.name]

        return {op.name: path(op) for op in self.ops}

    def shared_free(self, name, t):
        return (t % BLOCK) not in self.shared[name]

    def take(self, name, t, owner):
        slot = t % BLOCK
        if slot in self.shared[name]:
            raise RuntimeError("%s taken at %d by %s" % (name, t, self.shared[name][slot]))
        self.shared[name][slot] = (t, owner)

    def read_cycles(self, value, writer):
        cycles = []
        for op in self.readers[value]:
            if op is writer:
                continue
            for v, port, position in reads(op):
                if v != value:
                    continue
                if position >= len(op.times):
                    return None
                cycles.append(op.times[position] + (STAGE_M2 if port == "PRE" else 0))
        return cycles

    def war_ok(self, op, t):
        before = self.replaces.get(op.dest) if op.dest else None
        if before is None:
            return True
        cycles = self.read_cycles(before, op)
        if cycles is None:
            return False
        return all(c <= t + STAGE_WR for c in cycles)

    def war_scheduled(self, op):
        before = self.replaces.get(op.dest) if op.dest else None
        if before is None:
            return True
        return self.read_cycles(before, op) is not None

    def inputs_settled(self, op):
        """Every operand comes from a scheduled op or a single op that can run."""
        for value, port, _ in reads(op):
            producer = self.producer.get(value)
            if producer is None or len(producer.times) == len(producer.terms):
                continue
            if producer.chain or producer.times or not self.war_scheduled(producer):
                return False
            for inner, _, _ in reads(producer):
                source = self.producer.get(inner)
                if source is not None and len(source.times) < len(source.terms):
                    return False
        return True

    def feasible(self, op, t):
        position = len(op.times)
        term = op.terms[position]
        if position == 0 and t < self.release.get(op.name, 0):
            return False
        if position > 0 and t <= op.times[-1]:
            return False
        if not self.ready(term.a.value, "A", t) or not self.ready(term.b.value, "B", t):
            return False
        if term.a.source == "X" or term.b.source == "X":
            if not self.shared_free("x", t):
                return False
        if term.b.source == "PARAM" and not self.shared_free("param", t):
            return False
        if position == 0:
            if not self.ready(op.pre.value, "PRE", t):
                return False
            if op.chain:
                if None not in self.acc_busy:
                    return False
                if not self.inputs_settled(op) or not self.war_scheduled(op):
                    return False
        if position == len(op.terms) - 1:
            if not self.war_ok(op, t):
                return False
            if op.recip:
                if not self.shared_free("recip_in", t + STAGE_WR):
                    return False
                q1 = t + STAGE_WR + (RECIP_Q1_BIAS if op.recip[0] == "bias" else 0)
                if not self.shared_free("recip_q1", q1):
                    return False
            if op.out is not None and not self.shared_free("out", t + STAGE_WR):
                return False
        return True

    def place(self, op, t):
        position = len(op.times)
        term = op.terms[position]
        op.times.append(t)
        self.issue[t] = (op, position)
        if term.a.source == "X" or term.b.source == "X":
            self.take("x", t, op.name)
        if term.b.source == "PARAM":
            self.take("param", t, op.name)
        if position == 0 and op.chain:
            op.acc = self.acc_busy.index(None)
            self.acc_busy[op.acc] = op
        if position == len(op.terms) - 1:
            if op.chain:
                self.acc_busy[op.acc] = None
            if op.recip:
                self.take("recip_in", t + STAGE_WR, op.name)
                q1 = t + STAGE_WR + (RECIP_Q1_BIAS if op.recip[0] == "bias" else 0)
                self.take("recip_q1", q1, op.name)
            if op.out is not None:
                self.take("out", t + STAGE_WR, op.name)

    def place_template(self, template):
        """Put the residual and the scaling of A on every even Gram read."""
        t = 0
        by_name = {op.name: op for op in template}
        for k in range(LAYERS):
            r = by_name["r%d" % k]
            r.acc = 0
            r.template = True
            for j in range(LAYERS):
                gram_cycle = 16 * k + 2 * j
                self.take("gram", gram_cycle, "%s/%d" % (r.name, j))
                r.times.append(gram_cycle + 1)
                self.issue[gram_cycle + 1] = (r, j)
                self.take("x", gram_cycle + 1, r.name)
                if j == 0:
                    self.take("stage", gram_cycle + 1 + STAGE_M1, r.name)
                if j >= k:
                    a = by_name["A%d%d" % (k, j)]
                    a.template = True
                    a.times.append(gram_cycle + 2)
                    self.issue[gram_cycle + 2] = (a, 0)
                    self.take("param", gram_cycle + 2, a.name)
            t = max(t, r.times[-1])
        return t

    def run(self, limit):
        template = [op for op in self.ops if op.name[0] in "rA"]
        template_end = self.place_template(template)
        pending = [op for op in self.ops if not op.template]

        # Keep accumulator 0 for the residual until its last term
        self.acc_busy[0] = "residual"
        for t in range(limit):
            if t == template_end + 1:
                self.acc_busy[0] = None
            if t in self.issue:
                continue
            if not pending:
                break
            # Finish open chains first, then take a bypass while its one cycle lasts
            candidates = []
            for op in pending:
                if self.feasible(op, t):
                    open_chain = 1 if op.times and op.chain else 0
                    forward = 1 if self.forwarded(op, t) else 0
                    candidates.append((open_chain, forward, self.priority[op.name], -self.ops.index(op), op))
            if candidates:
                candidates.sort(key=lambda c: c[:4], reverse=True)
                op = candidates[0][4]
                self.place(op, t)
                if len(op.times) == len(op.terms):
                    pending.remove(op)
        if pending:
            raise RuntimeError("unscheduled: " + " ".join(op.name for op in pending))


def check(ops, scheduler, lanes):
    """Check the schedule independently of the scheduler's own bookkeeping."""
    errors = []
    length = program_length(ops)
    if length > lanes * BLOCK:
        errors.append("program of %d cycles does not fit %d lanes" % (length, lanes))

    # One issue a cycle on a lane
    seen = {}
    for op in ops:
        for t in op.times:
            if t in seen:
                errors.append("issue %d taken by %s and %s" % (t, seen[t], op.name))
            seen[t] = op.name

    # Shared resources of lanes offset by whole blocks
    uses = defaultdict(list)
    for op in ops:
        for position, t in enumerate(op.times):
            term = op.terms[position]
            if term.a.source == "GRAM":
                uses["gram"].append(t - 1)
            if term.a.source == "X" or term.b.source == "X":
                uses["x"].append(t)
            if term.b.source == "PARAM":
                uses["param"].append(t)
            if position == 0 and op.pre.source == "Z":
                uses["stage"].append(t + STAGE_M1)
        if op.recip:
            e = op.last + STAGE_WR
            uses["recip_in"].append(e)
            uses["recip_q1"].append(e + (RECIP_Q1_BIAS if op.recip[0] == "bias" else 0))
        if op.out is not None:
            uses["out"].append(op.last + STAGE_WR)
    for name, cycles in uses.items():
        slots = [c % BLOCK for c in cycles]
        if len(set(slots)) != len(slots):
            errors.append("shared %s collides between lanes" % name)
    for name in ("gram", "stage"):
        if any(c % 2 for c in uses[name]):
            errors.append("%s read on an odd cycle blocks the load writes" % name)

    # Accumulators hold one chain at a time
    spans = defaultdict(list)
    for op in ops:
        if op.chain:
            spans[op.acc].append((op.times[0], op.last, op.name))
    for acc, items in spans.items():
        items.sort()
        for (s0, e0, n0), (s1, e1, n1) in zip(items, items[1:]):
            if s1 <= e0:
                errors.append("accumulator %d shared by %s and %s" % (acc, n0, n1))
        for start, end, name in items:
            for t in range(start, end + 1):
                other = seen.get(t)
                if other and other != name:
                    owner = next(o for o in ops if o.name == other)
                    if owner.chain and owner.acc == acc:
                        errors.append("accumulator %d interleaved by %s in %s" % (acc, other, name))

    # Operands ready when read
    for op in ops:
        for position, t in enumerate(op.times):
            term = op.terms[position]
            for port, operand in (("A", term.a), ("B", term.b)):
                if operand.value and operand.value != "x" and not scheduler.ready(operand.value, port, t):
                    errors.append("%s reads %s too early" % (op.name, operand.value))
            if position == 0 and op.pre.value and not scheduler.ready(op.pre.value, "PRE", t):
                errors.append("%s preloads %s too early" % (op.name, op.pre.value))
        if op.dest and not scheduler.war_ok(op, op.last):
            errors.append("%s overwrites a value still to be read" % op.name)

    # Results leave in one window shorter than a block
    writes = output_writes(ops)
    if max(writes) - min(writes) >= BLOCK:
        errors.append("output window of %d cycles" % (max(writes) - min(writes) + 1))
    return errors


def output_writes(ops):
    writes = []
    for op in ops:
        if op.out is not None:
            writes.append(op.last + STAGE_WR)
        if op.recip and op.recip[0] == "bias":
            writes.append(op.last + STAGE_WR + RECIP_D_WRITE)
    return writes


def program_length(ops):
    end = max(output_writes(ops))
    for op in ops:
        end = max(end, op.last + STAGE_WR)
        if op.recip:
            end = max(end, op.last + STAGE_WR + RECIP_RHO_BANK)
    return end + 1


def schedule(holds):
    release = dict(holds)
    for attempt in range(20):
        ops = build_ops()
        scheduler = Scheduler(ops, release)
        scheduler.run(MAX_LENGTH)
        writes = output_writes(ops)
        send = max(writes)
        early = [op for op in ops if (op.out is not None or (op.recip and op.recip[0] == "bias"))
                 and min(output_writes([op])) <= send - BLOCK]
        if not early:
            return ops, scheduler
        for op in early:
            latency = STAGE_WR + (RECIP_D_WRITE if op.out is None else 0)
            need = send - BLOCK + 1 - latency - (len(op.terms) - 1)
            release[op.name] = max(release.get(op.name, 0) + 1, need)
            print("  attempt %d: %s starts at %d or later to keep the output window"
                  % (attempt, op.name, release[op.name]))
    raise RuntimeError("output window does not close")


def encode(fields, layout):
    word = 0
    position = 0
    for name, width in layout:
        value = fields.get(name, 0)
        if value < 0 or value >= (1 << width):
            raise ValueError("%s = %d does not fit %d bits" % (name, value, width))
        word |= value << position
        position += width
    return word


def signs(term):
    """Signs of a.b as re = P1 -/+ P2 and im = +/-(P3 -/+ P4), with P1 = ar br, P2 = ai bi,
    P3 = ar bi and P4 = ai br, then the subtraction of each part in the accumulator."""
    re_minus = int(term.a.conj == term.b.conj)
    im_minus = int(term.a.conj != term.b.conj)
    subtract_re = int(term.negate)
    subtract_im = int(term.negate != term.b.conj)
    return re_minus | (im_minus << 1), subtract_re | (subtract_im << 1)


def microcode(ops, scheduler):
    lane = defaultdict(dict)
    shared = defaultdict(dict)

    def put(table, t, name, value):
        if name in table[t]:
            raise RuntimeError("field %s set twice at %d" % (name, t))
        table[t][name] = value

    for op in ops:
        for position, t in enumerate(op.times):
            term = op.terms[position]
            first = position == 0
            last = position == len(op.terms) - 1

            # Issue
            a_index = term.a.index
            put(lane, t, "a_source", A_SOURCE[term.a.source])
            put(lane, t, "a_index", a_index)
            put(lane, t, "b_source", B_SOURCE[term.b.source] if not (
                term.b.value and term.b.value != "x" and scheduler.bypass(term.b.value, t) != "REG") else 0)
            put(lane, t, "b_index", term.b.index if term.b.source in ("L", "RM", "RHO", "RMP") else 0)
            if term.b.value and term.b.value != "x":
                put(lane, t + STAGE_M1, "b_bypass", BYPASS[scheduler.bypass(term.b.value, t)])
            if term.a.source == "GRAM":
                word = op.words[position]
                put(shared, t - 1, "gram_valid", 1)
                put(shared, t - 1, "gram_word", word)
            if term.b.source == "X":
                put(shared, t, "x_valid", 1)
                put(shared, t, "x_layer", term.b.index)
            if term.b.source == "PARAM":
                put(shared, t, "param_valid", 1)
                put(shared, t, "param_index", term.b.index)

            # Product
            product_sign, subtract = signs(term)
            put(lane, t + STAGE_M2, "product_sign", product_sign)
            put(lane, t + STAGE_M2, "product_shift", SHIFT[term.shift])
            if first:
                put(lane, t + STAGE_M2, "pre_source", PRE_SOURCE[op.pre.source])
                put(lane, t + STAGE_M2, "pre_index", op.pre.index)
                if op.pre.source == "Z":
                    put(shared, t + STAGE_M1, "stage_valid", 1)

            # Accumulate, with the base select a stage early
            put(lane, t + STAGE_AC, "subtract", subtract)
            put(lane, t + STAGE_M2, "acc_select", op.acc if op.chain else 0)
            put(lane, t + STAGE_M2, "first", int(first))
            put(lane, t + STAGE_AC, "acc_write", int(op.chain))
            if last:
                put(lane, t + STAGE_AC, "shift_base", op.shift)
                put(lane, t + STAGE_AC, "n_source", N_SOURCE[op.n_source])
                put(lane, t + STAGE_AC, "n_index", op.n_index)
                put(lane, t + STAGE_WB, "clamp", CLAMP[op.clamp])
                if op.dest:
                    bank, index = location(op.dest)
                    put(lane, t + STAGE_WR, "write_bank", BANK[bank])
                    put(lane, t + STAGE_WR, "write_index", index)
                if op.recip:
                    put(shared, t + STAGE_WR, "recip_valid", 1)
                    put(shared, t + STAGE_WR, "recip_bias", int(op.recip[0] == "bias"))
                    put(shared, t + STAGE_WR, "recip_index", op.recip[1])
                if op.out is not None:
                    put(shared, t + STAGE_WR, "out_valid", 1)
                    put(shared, t + STAGE_WR, "out_index", op.out)

    send = max(output_writes(ops))
    put(shared, send, "send_valid", 1)

    # Fold the program into block rows, one column per phase
    rows = []
    for row in range(BLOCK):
        words = []
        common = {}
        for phase in range(PHASES):
            t = phase * BLOCK + row
            words.append(encode(lane.get(t, {}), LANE_FIELDS))
            for name, value in shared.get(t, {}).items():
                if name in common:
                    raise RuntimeError("shared field %s collides in row %d" % (name, row))
                common[name] = value
                group = name.rsplit("_", 1)[0]
                common[group + "_phase"] = phase
        rows.append((words, encode(common, SHARED_FIELDS)))
    return rows


def width(layout):
    return sum(w for _, w in layout)


def write_rom(path, rows):
    lane_width = width(LANE_FIELDS)
    shared_width = width(SHARED_FIELDS)
    row_width = PHASES * lane_width + shared_width
    digits = (row_width + 3) // 4
    lines = []
    lines.append("// Generated by tools/partition_program.py, do not edit")
    lines.append("")
    lines.append("module teq_program (")
    lines.append("  input  logic [6:0]   row,")
    lines.append("  output logic [%d:0] lane_words," % (PHASES * lane_width - 1))
    lines.append("  output logic [%d:0]  shared_word" % (shared_width - 1))
    lines.append(");")
    lines.append("")
    lines.append("  logic [%d:0] word;" % (row_width - 1))
    lines.append("")
    lines.append("  always_comb begin")
    lines.append("    case (row)")
    for index, (words, common) in enumerate(rows):
        value = common
        for phase in reversed(range(PHASES)):
            value = (value << lane_width) | words[phase]
        lines.append("      7'd%d: word = %d'h%0*x;" % (index, row_width, digits, value))
    lines.append("      default: word = '0;")
    lines.append("    endcase")
    lines.append("  end")
    lines.append("")
    lines.append("  assign lane_words = word[%d:0];" % (PHASES * lane_width - 1))
    lines.append("  assign shared_word = word[%d:%d];" % (row_width - 1, PHASES * lane_width))
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def report(ops, scheduler):
    length = program_length(ops)
    slots = sum(len(op.terms) for op in ops)
    print("issue slots a tone: %d" % slots)
    print("program length: %d cycles" % length)
    for lanes in (4, 5):
        print("lanes %d: %d cycles a tone per lane, issue utilization %.1f%%"
              % (lanes, lanes * BLOCK, 100.0 * slots / (lanes * BLOCK)))
    pivots = [next(o for o in ops if o.name == "D%d" % j).last for j in range(LAYERS)]
    gaps = [b - a for a, b in zip(pivots, pivots[1:])]
    loop = STAGE_WR + RECIP_RM_BYPASS + STAGE_WB
    print("pivot recurrence: %d cycles through the bypasses" % loop)
    print("pivot issue spacing in the schedule: %s" % " ".join(str(g) for g in gaps))
    uses = defaultdict(int)
    for op in ops:
        for position, t in enumerate(op.times):
            value = op.terms[position].b.value
            if value and value != "x":
                uses[scheduler.bypass(value, t)] += 1
    print("bypass uses: write-back %d, reciprocal %d" % (uses["WB"], uses["RECIP"]))
    writes = output_writes(ops)
    print("output window: cycles %d to %d" % (min(writes), max(writes)))
    for name in sorted(scheduler.shared):
        print("shared %-9s %3d of %d slots" % (name, len(scheduler.shared[name]), BLOCK))


def main():
    parser = argparse.ArgumentParser(description="Generate the partition program ROM")
    parser.add_argument("--out", default=os.path.join(ROOT, "rtl", "partition", "teq_program.sv"))
    parser.add_argument("--listing", help="write the schedule as text")
    parser.add_argument("--hold", action="append", default=[], metavar="OP=CYCLE",
                        help="issue an op no earlier than a cycle, to steer a test program")
    args = parser.parse_args()

    print("scheduling one tone")
    holds = {}
    for item in args.hold:
        name, cycle = item.split("=")
        holds[name] = int(cycle)
    ops, scheduler = schedule(holds)

    print("checking lanes 4 and 5")
    failed = False
    for lanes in (4, 5):
        errors = check(ops, scheduler, lanes)
        for error in errors:
            print("  lanes %d: %s" % (lanes, error))
        failed = failed or bool(errors)
    if failed:
        print("FAIL")
        return 1
    report(ops, scheduler)

    if args.listing:
        with open(args.listing, "w") as handle:
            events = sorted((t, op.name, position) for op in ops for position, t in enumerate(op.times))
            for t, name, position in events:
                handle.write("%4d %s.%d\n" % (t, name, position))

    print("writing %s" % args.out)
    write_rom(args.out, microcode(ops, scheduler))
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
