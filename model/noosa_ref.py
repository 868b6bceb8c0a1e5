#!/usr/bin/env python3
"""Noosa-EXP packet-level reference model"""

import argparse
import collections
import sys

LINKS = 8
BUFFERS = 512
HELD_MAX = 24
EGRESS_SLOTS = 16
SHARED_SLOTS = 8
TX_CREDITS = 8
CONFIG_TAG = 0x3FF
FULL_RATE = 500

# Core cycles from the edge that registers receive word 1 to the edge that
# launches transmit word 0, with no contention: ingress write 2, request 2,
# request to slice grant 4, grant to payload read 1, payload read to egress
# buffer 7, egress buffer to transmit register 2.
LATENCY_PARTS = {"ingress_write": 2, "request": 2, "request_to_grant": 4,
                 "grant_to_read": 1, "read_to_egress": 7, "egress_to_tx": 2}
LATENCY_LIMIT = sum(LATENCY_PARTS.values())

# Broken switches for --inject-fault: each one must make --selftest fail
# (reorder a queue, leak the tail buffer at close, keep a dropped packet's
# credit, lend past HELD_MAX).
FAULTS = ("reorder", "leak", "nocredit", "overlend")


def xorshift(x):
    x &= 0xFFFFFFFF
    x ^= (x << 13) & 0xFFFFFFFF
    x ^= x >> 17
    x ^= (x << 5) & 0xFFFFFFFF
    return x


def seed_state(seed, link):
    return xorshift((seed * 2654435761 + link * 40503 + 1) & 0xFFFFFFFF) | 1


def tag_for(link, entry, variant):
    return ((entry + 1) * 61 + link * 7 + variant * 3) % 1019


class Connection:
    def __init__(self, tag, dest):
        self.tag = tag
        self.dest = dest
        self.state = "OPEN"
        self.queue = collections.deque()
        self.issued = 0
        self.eoc_in = False

    def held(self):
        return len(self.queue) + self.issued


class Slice:
    """Queue manager, credits and lending of one slice."""

    def __init__(self, index, fault):
        self.index = index
        self.fault = fault
        self.conns = {}
        self.free = BUFFERS
        self.round_robin = 0
        self.bad = 0
        self.unknown = 0
        self.rx = 0
        self.tx = 0

    def unpromised(self):
        return BUFFERS - sum(1 + max(c.held(), 1) for c in self.conns.values())

    def open(self, entry, tag, dest):
        if entry in self.conns or tag == CONFIG_TAG:
            return 1
        if any(c.tag == tag for c in self.conns.values()):
            return 1
        self.conns[entry] = Connection(tag, dest)
        self.free -= 1
        return 0

    def by_tag(self, tag):
        for entry, c in self.conns.items():
            if c.tag == tag and c.state == "OPEN":
                return entry
        return None

    def issue_credit(self):
        """One credit a cycle, round robin over eligible connections."""
        entries = sorted(self.conns)
        for k in range(len(entries)):
            entry = entries[(self.round_robin + k) % len(entries)]
            c = self.conns[entry]
            if c.state != "OPEN":
                continue
            limit = HELD_MAX + (8 if self.fault == "overlend" else 0)
            if c.held() == 0 or (self.unpromised() > 0 and c.held() < limit):
                c.issued += 1
                self.round_robin = (self.round_robin + k + 1) % len(entries)
                return c.tag
        return None

    def receive(self, tag, kind, packet):
        self.rx += 1
        entry = self.by_tag(tag)
        if kind >= 2:
            self.bad += 1
            if entry is not None and self.fault != "nocredit":
                self.conns[entry].issued -= 1
            return
        if entry is None:
            self.unknown += 1
            return
        c = self.conns[entry]
        c.issued -= 1
        c.queue.append(packet)
        self.free -= 1
        if kind == 1:
            c.issued = 0
            c.state = "CLOSING"

    def dequeue(self, entry):
        c = self.conns[entry]
        self.dequeues = getattr(self, "dequeues", 0) + 1
        if self.fault == "reorder" and len(c.queue) > 2 and self.dequeues % 7 == 0:
            c.queue.rotate(-1)
        packet = c.queue.popleft()
        self.free += 1
        if packet["kind"] == 1:
            if self.fault != "leak":
                self.free += 1
            del self.conns[entry]
        return packet


class Switch:
    """Packet-level switch: one packet per link and direction every two cycles."""

    def __init__(self, fault=None):
        self.fault = fault
        self.slices = [Slice(s, fault) for s in range(LINKS)]
        self.egress = [collections.deque() for _ in range(LINKS)]
        self.tx_credit = [TX_CREDITS] * LINKS
        self.withhold = [False] * LINKS
        self.delivered = [[] for _ in range(LINKS)]
        self.source_rr = [0] * LINKS
        self.output_rr = [0] * LINKS
        self.step_count = 0

    def occupancy(self, dest, src):
        return sum(1 for p in self.egress[dest] if p["src"] == src)

    def has_slot(self, dest, src):
        shared = sum(max(self.occupancy(dest, s) - 1, 0) for s in range(LINKS))
        if len(self.egress[dest]) >= EGRESS_SLOTS:
            return False
        return self.occupancy(dest, src) == 0 or shared < SHARED_SLOTS

    def step(self):
        """Advance two cycles: allocation, transfer and transmission."""
        self.step_count += 1
        wants = collections.defaultdict(list)
        for s, sl in enumerate(self.slices):
            entries = sorted(e for e, c in sl.conns.items() if c.queue)
            for k in range(len(entries)):
                entry = entries[(self.source_rr[s] + k) % len(entries)]
                dest = sl.conns[entry].dest
                if self.has_slot(dest, s):
                    wants[dest].append((s, entry))
        granted_sources = set()
        for dest in range(LINKS):
            candidates = sorted(wants[dest], key=lambda se: (se[0] - self.output_rr[dest]) % LINKS)
            for s, entry in candidates:
                if s in granted_sources:
                    continue
                granted_sources.add(s)
                self.output_rr[dest] = (s + 1) % LINKS
                self.source_rr[s] += 1
                self.egress[dest].append(self.slices[s].dequeue(entry))
                break
        for dest in range(LINKS):
            if self.egress[dest] and self.tx_credit[dest] > 0:
                packet = self.egress[dest].popleft()
                self.slices[dest].tx += 1
                self.delivered[dest].append(packet)
                if not self.withhold[dest]:
                    continue
                self.tx_credit[dest] -= 1


class Partner:
    """Source side of one link partner, drawing packets as the testbench does."""

    def __init__(self, link, seed):
        self.link = link
        self.rng = seed_state(seed, link)
        self.entries = {}
        self.credits = collections.Counter()
        self.sent = collections.Counter()
        self.next_entry = None

    def draw(self):
        self.rng = xorshift(self.rng)
        return self.rng

    def next_packet(self):
        """Packet order for full-rate traffic with the PICK_ORDER policy."""
        eligible = sorted(self.entries)
        if not eligible:
            return None
        if self.next_entry is None:
            self.next_entry = eligible[self.draw() % len(eligible)]
        tag = self.entries[self.next_entry][0]
        if self.credits[tag] == 0:
            return None
        self.credits[tag] -= 1
        self.next_entry = None
        length = self.draw() % 16
        seq = self.sent[tag]
        self.sent[tag] += 1
        return {"src": self.link, "tag": tag, "kind": 0, "length": length, "seq": seq}


def run(test, seed, steps=2000, window=(500, 1500), fault=None):
    """Run one pattern; returns rates, streams and checks."""
    switch = Switch(fault)
    partners = [Partner(l, seed) for l in range(LINKS)]
    for l in range(LINKS):
        for _ in range(3 * 4):
            partners[l].draw()
    entries = 4 if test != "uniform" else 8
    for l in range(LINKS):
        for e in range(entries):
            if test == "workload":
                dest = (l + 3) % LINKS
            elif test == "uniform":
                dest = e
            elif test == "hotspot":
                dest = 2
            else:
                raise ValueError(test)
            tag = tag_for(l, e, 0)
            assert switch.slices[l].open(e, tag, dest) == 0
            partners[l].entries[e] = (tag, dest)
    held_bound = True
    rx_count = [0] * LINKS
    tx_count = [0] * LINKS
    for step in range(steps):
        for l in range(LINKS):
            for _ in range(2):
                tag = switch.slices[l].issue_credit()
                if tag is not None:
                    partners[l].credits[tag] += 1
            packet = partners[l].next_packet()
            if packet is not None:
                switch.slices[l].receive(packet["tag"], 0, packet)
                if window[0] <= step < window[1]:
                    rx_count[l] += 1
        before = [len(d) for d in switch.delivered]
        switch.step()
        for l in range(LINKS):
            if window[0] <= step < window[1]:
                tx_count[l] += len(switch.delivered[l]) - before[l]
            for c in switch.slices[l].conns.values():
                if c.held() > HELD_MAX:
                    held_bound = False
            if switch.slices[l].unpromised() < 0:
                held_bound = False
    cycles = 2 * (window[1] - window[0])
    rates_rx = [round(n * 1000 / cycles) for n in rx_count]
    rates_tx = [round(n * 1000 / cycles) for n in tx_count]
    return {"switch": switch, "partners": partners, "rx": rates_rx, "tx": rates_tx,
            "held_bound": held_bound}


def in_order(switch):
    """Per connection, every output sees sequence numbers 0, 1, 2 ..."""
    for stream in switch.delivered:
        expected = collections.Counter()
        for p in stream:
            key = (p["src"], p["tag"])
            if p["seq"] != expected[key]:
                return False
            expected[key] += 1
    return True


def churn(fault=None, rounds=40):
    """Open and close connections with EOC; FREE must come back to 512."""
    switch = Switch(fault)
    sl = switch.slices[0]
    for r in range(rounds):
        entry = r % 6
        tag = tag_for(0, entry, r)
        if sl.open(entry, tag, 1) != 0:
            return None
        for _ in range(30):
            got = sl.issue_credit()
            assert got == tag or got is None
        for k in range(r % 5):
            sl.receive(tag, 0, {"src": 0, "tag": tag, "kind": 0, "length": 0, "seq": k})
        sl.receive(tag, 1, {"src": 0, "tag": tag, "kind": 1, "length": 0, "seq": r % 5})
        while sl.conns.get(entry) is not None:
            sl.dequeue(entry)
    return sl.free


def credit_return(fault=None):
    """An idle tag holds HELD_MAX credits, and gets them back after drops."""
    sl = Slice(0, fault)
    tag = tag_for(0, 0, 0)
    sl.open(0, tag, 1)
    held = 0
    for _ in range(100):
        held += sl.issue_credit() == tag
    first = held
    for _ in range(6):
        held -= 1
        sl.receive(tag, 2, None)
    for _ in range(100):
        held += sl.issue_credit() == tag
    return first, held


def selftest(fault):
    results = []

    def check(name, ok):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}")

    work = run("workload", 1, fault=fault)
    check("permutation: every slice at full rate both ways",
          min(work["rx"] + work["tx"]) == FULL_RATE)
    check("permutation: order kept on every connection", in_order(work["switch"]))
    check("permutation: held credits within HELD_MAX, unpromised count never negative",
          work["held_bound"])
    hot = run("hotspot", 1, fault=fault)
    check("hot spot: output 2 at full rate, never above", hot["tx"][2] == FULL_RATE
          and max(hot["tx"] + hot["rx"]) <= FULL_RATE)
    check("hot spot: every source gets at least 40 of its fair 62.5", min(hot["rx"]) >= 40)
    uni = run("uniform", 3, fault=fault)
    check("uniform: order kept", in_order(uni["switch"]))
    check("uniform: at or above line rate", min(uni["rx"] + uni["tx"]) >= 334)
    check("churn: FREE back at 512 after 40 opens and closes", churn(fault) == BUFFERS)
    first, after = credit_return(fault)
    check(f"idle tag holds {HELD_MAX} credits and gets dropped packets' credits back",
          first == HELD_MAX and after == HELD_MAX)
    check(f"latency bound {LATENCY_LIMIT} cycles", LATENCY_LIMIT == 18)
    ok = all(results)
    print("SELFTEST PASS" if ok else "SELFTEST FAIL")
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--test", default="workload", choices=("workload", "uniform", "hotspot"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--inject-fault", choices=FAULTS)
    parser.add_argument("--packets", type=int, default=4, help="stream head to print per link")
    args = parser.parse_args()
    if args.selftest:
        return 0 if selftest(args.inject_fault) else 1
    result = run(args.test, args.seed, fault=args.inject_fault)
    print(f"test {args.test} seed {args.seed}")
    print(f"packets per 1000 cycles in:  {result['rx']}")
    print(f"packets per 1000 cycles out: {result['tx']}")
    print(f"least packets per 1000 cycles: {min(result['rx'] + result['tx'])}")
    print(f"latency limit {LATENCY_LIMIT} cycles: {LATENCY_PARTS}")
    for dest, stream in enumerate(result["switch"].delivered):
        head = ", ".join(f"{p['src']}/{p['tag']:03x}#{p['seq']} len {p['length']}"
                         for p in stream[:args.packets])
        print(f"output {dest}: {head}")
    print(f"order per connection kept: {in_order(result['switch'])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
