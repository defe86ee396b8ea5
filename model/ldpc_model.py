#!/usr/bin/env python3
import argparse
import collections
import pathlib
import sys

import numpy as np

LAYERS = 16
COLUMNS = 128
LANES = 64
WEIGHT = 4
ROW = 32
BITS = COLUMNS * LANES
BEATS = COLUMNS
RESULT_BEATS = COLUMNS // 2

FLIP_PASSES = 5
FLIP_THRESHOLD = 3
FA_ITERATIONS = 10

QUANTIZER = np.array([0, 1, 1, 2, 2] + [3] * 12, dtype=np.int8)
CHECK_TABLE = np.array([0, 1, 1, 2], dtype=np.int8)

CODE_PATH = pathlib.Path(__file__).resolve().parent / "code.txt"

Result = collections.namedtuple("Result", "decisions tuser stage converged count passes iterations format_error")


class Code:
    """Parity-check tables read from model/code.txt."""

    def __init__(self, path=CODE_PATH):
        rows = []
        for line in pathlib.Path(path).read_text().splitlines():
            if line and not line.startswith("#"):
                rows.append([int(v) for v in line.split()])
        table = np.array(rows, dtype=np.int64)
        if table.shape != (LAYERS * ROW, 7):
            raise ValueError(f"{path}: expected {LAYERS * ROW} rows of 7 fields")
        table = table[np.lexsort((table[:, 1], table[:, 0]))]
        self.layer_column = table[:, 2].reshape(LAYERS, ROW)
        self.layer_edge = table[:, 3].reshape(LAYERS, ROW)
        self.layer_shift = table[:, 4].reshape(LAYERS, ROW)

        self.column_layer = np.zeros((COLUMNS, WEIGHT), dtype=np.int64)
        self.column_shift = np.zeros((COLUMNS, WEIGHT), dtype=np.int64)
        seen = np.zeros((COLUMNS, WEIGHT), dtype=np.int64)
        for l in range(LAYERS):
            for p in range(ROW):
                c, k = self.layer_column[l, p], self.layer_edge[l, p]
                self.column_layer[c, k] = l
                self.column_shift[c, k] = self.layer_shift[l, p]
                seen[c, k] += 1
        if (seen != 1).any() or (np.diff(self.column_layer, axis=1) <= 0).any():
            raise ValueError(f"{path}: edge indices do not follow the layer order")

        # lane j of the check domain reads variable lane (j + s) mod 64
        lanes = np.arange(LANES)
        self.forward = (lanes[None, None, :] + self.layer_shift[:, :, None]) % LANES
        self.reverse = (lanes[None, None, :] - self.layer_shift[:, :, None]) % LANES
        self.unsatisfied = (lanes[None, None, :] - self.column_shift[:, :, None]) % LANES

    def syndrome(self, decisions):
        """Syndrome as 16 x 64 bits (layer, check lane) of decisions given as 128 x 64 bits."""
        gathered = decisions[self.layer_column[:, :, None], self.forward]
        return np.bitwise_xor.reduce(gathered, axis=1)

    def parity_matrix(self):
        """H as 1024 rows of 128 packed 64-bit words (word c holds column c, bit i lane i)."""
        dense = np.zeros((LAYERS * LANES, BITS), dtype=np.uint8)
        rows = np.arange(LANES)
        for l in range(LAYERS):
            for p in range(ROW):
                c, s = self.layer_column[l, p], self.layer_shift[l, p]
                dense[l * LANES + rows, c * LANES + (rows + s) % LANES] = 1
        return pack(dense)


def pack(bits):
    """Pack rows of 8192 bits into 128 little-endian 64-bit words."""
    packed = np.packbits(bits.astype(np.uint8), axis=-1, bitorder="little")
    return packed.view("<u8")


def unpack(words):
    """Inverse of pack, giving rows of 8192 bits."""
    raw = np.ascontiguousarray(words, dtype="<u8").view(np.uint8)
    return np.unpackbits(raw, axis=-1, bitorder="little")


class Encoder:
    """Random codewords as random sums of a null-space basis of H."""

    def __init__(self, code):
        matrix = code.parity_matrix().copy()
        rows = matrix.shape[0]
        pivots = []
        rank = 0
        for n in range(BITS):
            if rank == rows:
                break
            word, bit = divmod(n, LANES)
            column = (matrix[rank:, word] >> np.uint64(bit)) & np.uint64(1)
            hits = np.flatnonzero(column)
            if hits.size == 0:
                continue
            pivot = rank + hits[0]
            if pivot != rank:
                matrix[[rank, pivot]] = matrix[[pivot, rank]]
            others = np.flatnonzero((matrix[:, word] >> np.uint64(bit)) & np.uint64(1))
            others = others[others != rank]
            matrix[others] ^= matrix[rank]
            pivots.append(n)
            rank += 1
        self.rank = rank
        self.dimension = BITS - rank

        reduced = unpack(matrix[:rank])
        free = np.setdiff1d(np.arange(BITS), pivots)
        basis = np.zeros((free.size, BITS), dtype=np.uint8)
        basis[np.arange(free.size), free] = 1
        basis[:, pivots] = reduced[:, free].T
        self.basis = pack(basis)

        self.code = code

    def codeword(self, rng):
        """One random codeword as 128 x 64 bits."""
        chosen = rng.integers(0, 2, size=self.basis.shape[0]).astype(bool)
        words = np.bitwise_xor.reduce(self.basis[chosen], axis=0)
        bits = unpack(words[None, :])[0].reshape(COLUMNS, LANES)
        if self.code.syndrome(bits).any():
            raise RuntimeError("encoder produced a word outside the code")
        return bits


def channel(codeword, rng, errors=0, error_magnitudes=(0,), weak=0, weak_magnitudes=(0,), magnitude=3):
    """3-bit soft reads: hard errors and weak correct bits at chosen magnitudes, the rest at magnitude."""
    reads = (codeword.astype(np.uint8) << 2) | np.uint8(magnitude)
    flat = reads.reshape(-1)
    positions = rng.choice(BITS, size=errors + weak, replace=False)
    wrong, uncertain = positions[:errors], positions[errors:]
    flat[wrong] = ((flat[wrong] >> 2) ^ 1) << 2 | rng.choice(error_magnitudes, size=errors)
    flat[uncertain] = (flat[uncertain] >> 2) << 2 | rng.choice(weak_magnitudes, size=weak)
    return reads


def hard_decisions(reads):
    """Sign bits of soft reads."""
    return (reads >> 2) & 1


def flip_decode(code, hard, passes=FLIP_PASSES, threshold=FLIP_THRESHOLD):
    """Bit flipping on hard decisions: (decisions, converged, passes run)."""
    decisions = hard.astype(np.uint8).copy()
    syndrome = code.syndrome(decisions)
    if not syndrome.any():
        return decisions, True, 0
    for count in range(1, passes + 1):
        unsatisfied = syndrome[code.column_layer[:, :, None], code.unsatisfied].sum(axis=1)
        decisions ^= (unsatisfied >= threshold).astype(np.uint8)
        syndrome = code.syndrome(decisions)
        if not syndrome.any():
            return decisions, True, count
    return decisions, False, passes


def _fa(code, reads, iterations, naive, start=None):
    weight = (reads & 3).astype(np.int8) + 1
    channel_sign = hard_decisions(reads).astype(bool)
    values = np.where(channel_sign, -weight, weight)
    messages = np.zeros((COLUMNS, WEIGHT, LANES), dtype=np.int8)
    previous = channel_sign.copy() if start is None else start.astype(bool)
    positions = np.arange(ROW)

    for count in range(1, iterations + 1):
        changed = False
        satisfied = True
        for l in range(LAYERS):
            columns = code.layer_column[l]
            edges = code.layer_edge[l]
            incoming = messages[columns]
            total = values[columns] + incoming.sum(axis=1)
            extrinsic = total - incoming[positions, edges]
            tie = channel_sign[columns]

            # variable nodes
            magnitude = QUANTIZER[np.abs(extrinsic)]
            sign = ((extrinsic < 0) | ((extrinsic == 0) & tie)) & (magnitude > 0)
            decision = (total < 0) | ((total == 0) & tie)
            changed |= bool((decision != previous[columns]).any())
            previous[columns] = decision
            rotated = decision[positions[:, None], code.forward[l]]
            satisfied &= not np.bitwise_xor.reduce(rotated, axis=0).any()

            # check nodes in the check domain
            check_magnitude = magnitude[positions[:, None], code.forward[l]]
            check_sign = sign[positions[:, None], code.forward[l]]
            first = check_magnitude.argmin(axis=0)
            minimum1 = check_magnitude.min(axis=0)
            masked = check_magnitude.copy()
            masked[first, np.arange(LANES)] = 127
            minimum2 = masked.min(axis=0)
            product = np.bitwise_xor.reduce(check_sign, axis=0)
            chosen = np.where(positions[:, None] == first[None, :], minimum2[None, :], minimum1[None, :])
            reply_magnitude = CHECK_TABLE[chosen]
            reply_sign = (product[None, :] ^ check_sign) & (reply_magnitude > 0)
            reply = np.where(reply_sign, -reply_magnitude, reply_magnitude).astype(np.int8)
            messages[columns, edges] = reply[positions[:, None], code.reverse[l]]

        if satisfied and (naive or not changed):
            return previous.astype(np.uint8), True, count
    return previous.astype(np.uint8), False, iterations


def fa_decode(code, reads, iterations=FA_ITERATIONS, start=None):
    """Layered finite-alphabet decoding of a channel slot: (decisions, converged, iterations run).

    start replaces the channel signs as the decisions held before the first layer.
    """
    return _fa(code, reads, iterations, naive=False, start=start)


def fa_decode_naive(code, reads, iterations=FA_ITERATIONS):
    """As fa_decode, but stops after any iteration whose layer parities were all zero."""
    return _fa(code, reads, iterations, naive=True)


def status(count, stage, converged, format_error):
    """res_tuser from its fields."""
    return (count & 0xFF) | (stage << 8) | (int(converged) << 9) | (int(format_error) << 10)


def decode_codeword(code, reads, last=BEATS - 1, tlast_missing=False,
                    passes=FLIP_PASSES, threshold=FLIP_THRESHOLD, iterations=FA_ITERATIONS):
    """Engine result for one codeword of 128 x 64 soft reads ending at beat last."""
    slot = reads.astype(np.uint8).copy()
    slot[last + 1:] = 0
    format_error = last < BEATS - 1 or tlast_missing

    hard = hard_decisions(slot)
    decisions, converged, count = flip_decode(code, hard, passes, threshold)
    if converged:
        tuser = status(count, 0, True, format_error)
        return Result(decisions, tuser, 0, True, count, count, 0, format_error)

    # the slot is handed over as received and the flip decisions are dropped
    decisions, converged, used = fa_decode(code, slot, iterations)
    tuser = status(used, 1, converged, format_error)
    return Result(decisions, tuser, 1, converged, used, passes, used, format_error)


def reads_to_beats(reads):
    """Soft reads as 128 ingress words of 192 bits."""
    return [sum(int(v) << (3 * i) for i, v in enumerate(row)) for row in reads]


def beats_to_reads(beats):
    """Ingress words back to 128 x 64 soft reads."""
    return np.array([[(b >> (3 * i)) & 7 for i in range(LANES)] for b in beats], dtype=np.uint8)


def column_words(bits):
    """Rows of 64 bits as integers, bit i from lane i."""
    packed = np.packbits(bits.astype(np.uint8), axis=-1, bitorder="little").view("<u8")
    return [int(w) for w in packed.reshape(-1)]


def result_beats(decisions):
    """Result beats of 128 bits: column 2j in bits 63:0, column 2j+1 in bits 127:64."""
    words = column_words(decisions)
    return [words[2 * j] | (words[2 * j + 1] << 64) for j in range(RESULT_BEATS)]


def main():
    parser = argparse.ArgumentParser(description="reference model of the decoder engine")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("info", help="code properties")
    trial = commands.add_parser("trial", help="decode random codewords with hard errors")
    trial.add_argument("--seed", type=int, default=1)
    trial.add_argument("--count", type=int, default=20)
    trial.add_argument("--errors", type=int, default=20)
    trial.add_argument("--magnitude", type=int, nargs="+", default=[0])
    trial.add_argument("--passes", type=int, default=FLIP_PASSES)
    trial.add_argument("--threshold", type=int, default=FLIP_THRESHOLD)
    trial.add_argument("--iterations", type=int, default=FA_ITERATIONS)
    arguments = parser.parse_args()

    code = Code()
    encoder = Encoder(code)
    if arguments.command == "info":
        print(f"rank {encoder.rank}, dimension {encoder.dimension}, rate {encoder.dimension / BITS:.4f}")
        return 0

    rng = np.random.default_rng(arguments.seed)
    outcomes = collections.Counter()
    for _ in range(arguments.count):
        sent = encoder.codeword(rng)
        reads = channel(sent, rng, arguments.errors, arguments.magnitude)
        result = decode_codeword(code, reads, passes=arguments.passes, threshold=arguments.threshold,
                                 iterations=arguments.iterations)
        stage = "fa" if result.stage else "flip"
        correct = "correct" if (result.decisions == sent).all() else "wrong"
        outcomes[(stage, result.converged, result.count, correct)] += 1
    for key, number in sorted(outcomes.items()):
        print(f"stage {key[0]:4} converged {int(key[1])} count {key[2]:2} {key[3]:7} x{number}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
