#!/usr/bin/env python3
import argparse
import sys

POSITIONS = 32
HALF_LAYERS = 32
READS = POSITIONS * HALF_LAYERS
BEATS = 128
SHARE = 64
PASS_OPS = 1024
PASS_TAIL = 10
UNCONTENDED = 3584
BOUND = 2 * UNCONTENDED


class Port:
    """Channel SRAM port of u_chan_hi and u_chan_lo, one grant a cycle."""

    def __init__(self, rule):
        self.rule = rule
        self.fa_waited = False
        self.fa_grants = 0

    def share_met(self, fa_busy):
        return self.rule == "1.0" or not fa_busy or self.fa_grants >= SHARE

    def grant(self, ingress, flip, copy, fa):
        first = self.rule == "1.1" and self.fa_waited and fa
        if ingress:
            winner = "ingress"
        elif first:
            winner = "fa"
        elif flip:
            winner = "flip"
        elif copy:
            winner = "copy"
        elif fa:
            winner = "fa"
        else:
            winner = None

        # registers
        self.fa_waited = fa and winner != "fa"
        if ingress:
            self.fa_grants = 0
        elif winner == "fa" and self.fa_grants < SHARE:
            self.fa_grants += 1
        return winner


class Arbiter:
    """One shifter's weighted round robin, advanced only in contested cycles."""

    def __init__(self, weight_flip=1, weight_fa=1):
        self.weights = {False: weight_flip, True: weight_fa}
        self.turn_fa = False
        self.run = 0

    def grant(self, flip, fa):
        fa_gnt = fa and (not flip or self.turn_fa)
        if flip and fa:
            self.run += 1
            if self.run >= self.weights[self.turn_fa]:
                self.turn_fa = not self.turn_fa
                self.run = 0
        return fa_gnt


class Stage:
    """Finite-alphabet stage at the edge banks, with its channel read ahead of each position.

    Cycles are those in which the stage decides: a circulant read issued in cycle t
    takes the banks in t + 1, and a write or merge read known in t takes them in
    t + 1, so a cycle with either of them issues no circulant read.
    """

    def __init__(self, iterations):
        self.positions = iterations * READS
        self.busy = True
        self.done_cycle = None
        self.reads = 0
        self.request_from = 2
        self.granted = None
        self.second_pending = False
        self.last_second = -1
        self.blocked = set()
        self.forward_wait = []
        self.select_queue = []
        self.last_select_end = -1

    def chan_request(self, cycle):
        return (self.busy and self.reads < self.positions and self.granted is None
                and cycle >= self.request_from)

    def step(self, cycle, chan_gnt, fwd_free, rev_free):
        fwd_req = False
        rev_req = False
        if chan_gnt:
            self.granted = cycle

        # forward shift of position 31, after the half layer before has written its last message
        if self.forward_wait:
            ready, half, last = self.forward_wait[0]
            if cycle >= ready and cycle >= self.last_select_end + 2:
                fwd_req = True
                if fwd_free(True):
                    self.forward_wait.pop(0)
                    if half:
                        self.blocked.add(cycle)
                    self.select_queue.append({"half": half, "last": last, "next": 0,
                                              "select": cycle + 2, "request": None})

        # select, reverse shift and write of each position
        if self.select_queue:
            layer = self.select_queue[0]
            if layer["request"] is None and cycle >= layer["select"]:
                layer["request"] = cycle + 1
            if layer["request"] is not None and cycle >= layer["request"]:
                rev_req = True
                if rev_free(True):
                    self.blocked.add(cycle)
                    if layer["half"]:
                        self.blocked.add(cycle + 1)
                        layer["select"] = cycle + 2
                    else:
                        layer["select"] = cycle + 1
                    layer["request"] = None
                    layer["next"] += 1
                    if layer["next"] == POSITIONS:
                        self.select_queue.pop(0)
                        self.last_select_end = cycle
                        if layer["last"]:
                            self.busy = False
                            self.done_cycle = cycle + 3

        # second read of the position issued before
        if self.second_pending and cycle not in self.blocked:
            self.second_pending = False
            self.last_second = cycle

        # first read, which needs its channel word one cycle after the grant
        elif (self.granted is not None and cycle > self.granted and not self.second_pending
              and cycle > self.last_second and cycle not in self.blocked):
            position = self.reads % POSITIONS
            if position == POSITIONS - 1:
                half = (self.reads // POSITIONS) % 2
                self.forward_wait.append((cycle + 4, half, self.reads + 1 == self.positions))
            self.reads += 1
            self.granted = None
            self.second_pending = True
            self.request_from = cycle + 1

        if not fwd_req:
            fwd_free(False)
        if not rev_req:
            rev_free(False)


class Codeword:
    """The codeword in the slot that the stage does not hold."""

    def __init__(self, passes, start):
        self.passes = passes
        self.first_write = start
        self.last_write = start + BEATS - 1
        self.copy_reads = 0
        self.copy_from = self.last_write + 6
        self.copy_start = None
        self.copy_end = None
        self.pass_number = 1
        self.pass_ops = 0
        self.pass_from = self.last_write + 4
        self.pass_read_pending = False
        self.columns_read = 0
        self.free_from = None

    def ingress(self, cycle):
        return self.first_write <= cycle <= self.last_write

    def copy_request(self, cycle):
        return self.passes == 0 and cycle >= self.copy_from and self.copy_reads < BEATS

    def flip_request(self):
        return self.passes > 0 and self.pass_read_pending

    def in_pass(self, cycle):
        return self.passes > 0 and self.free_from is None and cycle >= self.pass_from

    def step(self, cycle, winner, shifters_granted):
        if self.passes == 0:
            if winner == "copy":
                if self.copy_start is None:
                    self.copy_start = cycle
                self.copy_reads += 1
                if self.copy_reads == BEATS:
                    self.copy_end = cycle
                    self.free_from = cycle + 3
            return
        if winner == "flip":
            self.pass_read_pending = False
            self.columns_read += 1
        if not self.in_pass(cycle) or self.pass_ops >= PASS_OPS:
            return

        # pass 1 reads each column's hard decisions before its first operation
        if self.pass_number == 1 and self.columns_read * 8 <= self.pass_ops:
            self.pass_read_pending = True
            return
        if not shifters_granted:
            return
        self.pass_ops += 1
        if self.pass_ops == PASS_OPS:
            end = cycle + PASS_TAIL
            if self.pass_number == self.passes:
                self.free_from = end + 1
            else:
                self.pass_number += 1
                self.pass_ops = 0
                self.pass_from = end


def run(rule, traffic, iterations=3, weights=(1, 1), limit=2_000_000):
    """Decode one codeword in the stage while the other slot takes codewords as fast as the port allows."""
    port = Port(rule)
    shifter_a = Arbiter(*weights)
    shifter_b = Arbiter(*weights)
    stage = Stage(iterations)
    passes = {"none": None, "zero": 0, "one": 1, "three": 3}[traffic]
    word = None
    credit_from = 0 if passes is not None else None
    accepted = 0
    copy_longest = 0
    intervals = []
    last_first = None

    for cycle in range(limit):
        if not stage.busy and stage.done_cycle is not None and cycle > stage.done_cycle:
            break

        # credit: free slot, then the stage's share, then the input register
        if word is not None and word.free_from is not None and cycle >= word.free_from:
            if word.copy_end is not None:
                copy_longest = max(copy_longest, word.copy_end - word.copy_start + 1)
            word = None
            credit_from = cycle
        if word is None and credit_from is not None and cycle >= credit_from \
                and port.share_met(stage.busy):
            word = Codeword(passes, cycle + 2)
            if last_first is not None:
                intervals.append(word.first_write - last_first)
            last_first = word.first_write
            accepted += 1
            credit_from = None

        ingress = word is not None and word.ingress(cycle)
        flip = word is not None and word.flip_request()
        copy = word is not None and word.copy_request(cycle)
        winner = port.grant(ingress, flip, copy, stage.chan_request(cycle))

        in_pass = word is not None and word.in_pass(cycle)
        flip_a_gnt = [True]
        flip_b_gnt = [True]

        def fwd_free(request):
            fa_gnt = shifter_a.grant(in_pass, request)
            flip_a_gnt[0] = in_pass and not fa_gnt
            return fa_gnt

        def rev_free(request):
            fa_gnt = shifter_b.grant(in_pass, request)
            flip_b_gnt[0] = in_pass and not fa_gnt
            return fa_gnt

        stage.step(cycle, winner == "fa", fwd_free, rev_free)
        if word is not None:
            word.step(cycle, winner, flip_a_gnt[0] and flip_b_gnt[0])

    if stage.done_cycle is None:
        raise RuntimeError(f"{rule} {traffic}: the stage did not finish in {limit} cycles")
    steady = intervals[len(intervals) // 4:]
    return {
        "iteration": stage.done_cycle / iterations,
        "accepted": accepted,
        "interval": sum(steady) / len(steady) if steady else None,
        "copy": copy_longest,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rule", choices=["1.0", "1.1"], default="1.1")
    parser.add_argument("--iterations", type=int, default=3)
    args = parser.parse_args()

    rows = [
        ("none", "no other codeword"),
        ("zero", "zero-pass codewords back to back"),
        ("one", "one-pass codewords at full ingress rate"),
        ("three", "three-pass codewords (retry workload)"),
    ]
    failed = False
    print(f"rule {args.rule}, {args.iterations} iterations, bound {BOUND} an iteration")
    print(f"{'traffic':42} {'iteration':>10} {'codewords':>10} {'interval':>9} {'copy':>5}")
    for traffic, label in rows:
        figures = run(args.rule, traffic, args.iterations)
        interval = "-" if figures["interval"] is None else f"{figures['interval']:.1f}"
        copy = figures["copy"] or "-"
        verdict = "" if figures["iteration"] <= BOUND else "  over the bound"
        failed |= figures["iteration"] > BOUND
        print(f"{label:42} {figures['iteration']:10.1f} {figures['accepted']:10d} {interval:>9} {copy:>5}{verdict}")
    if failed:
        print("port schedule: FAIL")
        return 1
    print("port schedule: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
