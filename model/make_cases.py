#!/usr/bin/env python3
import argparse
import filecmp
import pathlib
import subprocess
import sys
import tempfile

import numpy as np

import ldpc_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
SEED = 2048
END = "ff" * 5
GENERATED = ["model/code.txt", "rtl/engine/ldpc_col_rom.sv", "rtl/engine/ldpc_layer_rom.sv"]


class Writer:
    def __init__(self, code, encoder, folder):
        self.code = code
        self.encoder = encoder
        self.folder = folder
        self.summary = []

    def rng(self, name):
        return np.random.default_rng([SEED] + [ord(ch) for ch in name])

    def write(self, name, cases, registers=None):
        registers = registers or {}
        beats, meta, results = [], [], []
        for case in cases:
            reads = case["reads"]
            last = case.get("last", model.BEATS - 1)
            missing = case.get("missing", False)
            result = model.decode_codeword(self.code, reads, last, missing, **case.get("registers", registers))
            if "expect" in case and not case["expect"](result):
                raise RuntimeError(f"{name}: case with tag {case['tag']} lost its property")
            correct = bool((result.decisions == case["sent"]).all())
            flags = int(missing) | (int(correct) << 1)
            delivered = reads.copy()
            delivered[last + 1:] = 0
            beats += [f"{word:048x}" for word in model.reads_to_beats(delivered)]
            meta.append(f"{flags:02x}{result.tuser:04x}{last:02x}{case['tag']:02x}")
            results += [f"{word:032x}" for word in model.result_beats(result.decisions)]
            self.summary.append((name, case["tag"], result))
        meta.append(END)
        write_lines(self.folder / f"{name}.beats.hex", beats)
        write_lines(self.folder / f"{name}.meta.hex", meta)
        write_lines(self.folder / f"{name}.result.hex", results)

    def draw(self, rng, errors, magnitudes=(0,), weak=0, weak_magnitudes=(0,)):
        sent = self.encoder.codeword(rng)
        reads = model.channel(sent, rng, errors, magnitudes, weak, weak_magnitudes)
        return sent, reads

    def select(self, rng, count, errors, magnitudes, accept, weak=0, first_tag=0, registers=None):
        registers = registers or {}
        cases = []
        for _ in range(200 * count):
            sent, reads = self.draw(rng, errors, magnitudes, weak, (0, 1, 2))
            result = model.decode_codeword(self.code, reads, **registers)
            if accept(result, sent, reads):
                cases.append({"sent": sent, "reads": reads, "tag": first_tag + len(cases),
                              "expect": lambda r, want=result.tuser: r.tuser == want})
                if len(cases) == count:
                    return cases
        raise RuntimeError(f"only {len(cases)} of {count} cases found with {errors} errors")


def write_lines(path, lines):
    path.write_text("\n".join(lines) + "\n")


def flip_passes(count):
    return lambda result, sent, reads: result.stage == 0 and result.converged and result.count == count


def fa_converged(result, sent, reads):
    return result.stage == 1 and result.converged and (result.decisions == sent).all()


def fa_failed(result, sent, reads):
    return result.stage == 1 and not result.converged


def naive_earlier(code):
    def accept(result, sent, reads):
        if not fa_converged(result, sent, reads):
            return False
        _, converged, used = model.fa_decode_naive(code, reads)
        return converged and used < result.iterations
    return accept


def codeword_sets(writer):
    code = writer.code

    # steady traffic, three flip passes each
    rng = writer.rng("workload")
    writer.write("workload", writer.select(rng, 64, 20, (0, 1), flip_passes(3), first_tag=0x00))

    rng = writer.rng("clean")
    cases = writer.select(rng, 8, 0, (0,), flip_passes(0), weak=64, first_tag=0x40)
    writer.write("clean", cases)

    rng = writer.rng("fa_converge")
    writer.write("fa_converge", writer.select(rng, 16, 30, (0,), fa_converged, first_tag=0x48))

    rng = writer.rng("fa_fail")
    writer.write("fa_fail", writer.select(rng, 8, 60, (0, 1, 2, 3), fa_failed, first_tag=0x58))

    # the naive stop rule would end these one iteration early
    rng = writer.rng("stop_rule")
    writer.write("stop_rule", writer.select(rng, 4, 30, (0,), naive_earlier(code), first_tag=0x60))

    # framing by beat count
    rng = writer.rng("tlast_early")
    cases = []
    for last in (0, 31, 100, 126):
        sent, reads = writer.draw(rng, 0)
        cases.append({"sent": sent, "reads": reads, "tag": 0xE0 + len(cases), "last": last})
    writer.write("tlast_early", cases)

    rng = writer.rng("tlast_missing")
    cases = writer.select(rng, 5, 20, (0, 1), flip_passes(3), first_tag=0x70)
    for case in cases:
        case.pop("expect")
    cases[0]["missing"] = True
    cases[2]["missing"] = True
    cases[3]["last"] = 2
    writer.write("tlast_missing", cases)

    # mixed traffic for back-pressure and reset runs
    rng = writer.rng("mixed")
    kinds = [(0, (0,), flip_passes(0)), (8, (0, 1), flip_passes(1)), (14, (0, 1), flip_passes(2)),
             (20, (0, 1), flip_passes(3)), (30, (0,), fa_converged), (60, (0, 1, 2, 3), fa_failed)]
    plan = rng.choice(len(kinds), size=48, p=[0.25, 0.15, 0.15, 0.25, 0.12, 0.08])
    tags = rng.permutation(256)[:48]
    cases = []
    for kind, tag in zip(plan, tags):
        errors, magnitudes, accept = kinds[kind]
        case = writer.select(rng, 1, errors, magnitudes, accept, weak=16)[0]
        case["tag"] = int(tag)
        cases.append(case)
    writer.write("mixed", cases)

    # soft reads that decide the finite-alphabet result, sent to every engine
    rng = writer.rng("fa_soft")
    writer.write("fa_soft", soft_cases(writer, rng, pool=8, count=3, first_tag=0xD0))

    # non-default registers
    registers = {"passes": 2, "threshold": 4, "iterations": 4}
    rng = writer.rng("config")
    cases = []
    for errors in (0, 4, 8, 12, 20, 30, 30, 60):
        sent, reads = writer.draw(rng, errors, (0, 1))
        cases.append({"sent": sent, "reads": reads, "tag": 0xC0 + len(cases)})
    writer.write("config", cases, registers)


def ring_reset_cases(writer):
    # Codewords of the engine bench's ring-reset run. The run programs these registers, resets the ring
    # alone during a flip pass and again during a finite-alphabet iteration, and each codeword is
    # expected with the registers that it sampled: the programmed ones where its stage started before
    # the reset values reached the core, and the reset values for every later start.
    code = writer.code
    programmed = {"passes": 2, "threshold": 2, "iterations": 3}
    rng = writer.rng("engine_ring_reset")

    def decode(reads, passes=model.FLIP_PASSES, threshold=model.FLIP_THRESHOLD,
               iterations=model.FA_ITERATIONS):
        return model.decode_codeword(code, reads, passes=passes, threshold=threshold, iterations=iterations)

    # in the flip stage at the reset: programmed pass limit and threshold, reset iteration limit at the
    # hand-over; the reset pass limit or threshold would give another result
    def flip_at_reset(sent, reads):
        result = decode(reads, 2, 2)
        return (result.stage == 1 and result.converged and result.iterations <= 2
                and bool((result.decisions == sent).all())
                and decode(reads, 5, 2).stage == 0 and 3 <= decode(reads, 5, 2).count <= 5
                and not same_result(decode(reads, 2, 3), result)
                and not same_result(decode(reads), result))

    # in the finite-alphabet stage at the reset: stops at the programmed limit, converges later
    def fa_at_reset(sent, reads):
        result = decode(reads, **programmed)
        longer = decode(reads, 2, 2)
        return (result.stage == 1 and not result.converged and result.count == 3
                and longer.converged and 4 <= longer.count <= 6 and bool((longer.decisions == sent).all()))

    # started after the reset values arrived
    def after_reset(sent, reads):
        result = decode(reads)
        return (result.stage == 0 and result.converged and result.count == 3
                and not same_result(decode(reads, **programmed), result))

    plan = [(flip_at_reset, 2, (0,), {"passes": 2, "threshold": 2}),
            (after_reset, 20, (0, 1), {}),
            (fa_at_reset, 80, (0, 1), programmed),
            (flip_at_reset, 2, (0,), {"passes": 2, "threshold": 2}),
            (after_reset, 20, (0, 1), {})]
    cases = []
    for accept, errors, magnitudes, registers in plan:
        for _ in range(400):
            sent, reads = writer.draw(rng, errors, magnitudes)
            if accept(sent, reads):
                want = decode(reads, **registers).tuser
                cases.append({"sent": sent, "reads": reads, "tag": 0xA0 + len(cases), "registers": registers,
                              "expect": lambda r, want=want: r.tuser == want})
                break
        else:
            raise RuntimeError(f"engine_ring_reset: no case {len(cases)} with {errors} errors")
    writer.write("engine_ring_reset", cases)


def same_result(left, right):
    return left.tuser == right.tuser and bool((left.decisions == right.decisions).all())


def magnitude_faults(code, reads, result):
    """Ingress magnitude bits (lane, bit) whose stuck-at-0 changes the result."""
    changed = set()
    for lane in range(model.LANES):
        for bit in (0, 1):
            faulty = reads.copy()
            faulty[:, lane] &= np.uint8(~(1 << bit) & 0xFF)
            if not same_result(model.decode_codeword(code, faulty), result):
                changed.add((lane, bit))
    return changed


def soft_cases(writer, rng, pool, count, first_tag):
    # Finite-alphabet codewords whose result differs from a decode of the signs alone, chosen greedily
    # so that a stuck-at-0 on as many ingress magnitude bits as possible changes at least one result.
    code = writer.code
    candidates = []
    while len(candidates) < pool:
        sent, reads = writer.draw(rng, 60, (0, 1, 2, 3), 200, (0, 1, 2))
        result = model.decode_codeword(code, reads)
        if result.stage != 1 or same_result(model.decode_codeword(code, reads | np.uint8(3)), result):
            continue
        candidates.append((sent, reads, result, magnitude_faults(code, reads, result)))
    cases, shown = [], set()
    for _ in range(count):
        best = max(range(len(candidates)), key=lambda i: len(candidates[i][3] - shown))
        sent, reads, result, changed = candidates.pop(best)
        shown |= changed
        cases.append({"sent": sent, "reads": reads, "tag": first_tag + len(cases),
                      "expect": lambda r, want=result.tuser: r.tuser == want})
    writer.summary.append(("fa_soft bits", 0, f"stuck-at-0 on {len(shown)} of {2 * model.LANES} magnitude bits changes a result"))
    return cases


def unit_fa(writer):
    code = writer.code
    rng = writer.rng("unit_fa")
    slots = []

    # slots that the flip stage failed, at the default limit
    for errors, magnitudes, limit in ((26, (0,), 10), (30, (0,), 10), (34, (0,), 10), (30, (0, 1), 10),
                                      (30, (0,), 3), (40, (0,), 10), (60, (0, 1, 2, 3), 10)):
        while True:
            sent, reads = writer.draw(rng, errors, magnitudes)
            _, converged, _ = model.flip_decode(code, model.hard_decisions(reads))
            if not converged:
                slots.append((reads, limit))
                break

    # channel slots straight from the reads
    for errors, magnitudes, limit in ((0, (0,), 1), (1, (0,), 1), (10, (0,), 2), (100, (0,), 10),
                                      (200, (0,), 10), (250, (0,), 63), (300, (0, 1), 63), (400, (0,), 5)):
        sent, reads = writer.draw(rng, errors, magnitudes, 200, (0, 1, 2))
        slots.append((reads, limit))

    for case in writer.select(rng, 2, 30, (0,), naive_earlier(code)):
        slots.append((case["reads"], 10))

    channel, decisions, meta = [], [], []
    for slot, limit in slots:
        result, converged, used = model.fa_decode(code, slot, limit)
        channel += [f"{word:048x}" for word in model.reads_to_beats(slot)]
        decisions += [f"{word:016x}" for word in model.column_words(result)]
        meta.append(f"{limit:02x}{int(converged):02x}{used:02x}")
        writer.summary.append(("unit_fa", len(meta) - 1, (limit, converged, used)))
    meta.append(END[:6])
    write_lines(writer.folder / "unit_fa_chan.hex", channel)
    write_lines(writer.folder / "unit_fa_dec.hex", decisions)
    write_lines(writer.folder / "unit_fa_meta.hex", meta)


def unit_flip(writer):
    code = writer.code
    rng = writer.rng("unit_flip")
    channel, syndrome, decisions, rewritten, meta = [], [], [], [], []
    for errors, passes, threshold in ((0, 5, 3), (1, 5, 3), (5, 5, 3), (10, 5, 3), (20, 5, 3), (20, 5, 3),
                                      (24, 5, 3), (30, 5, 3), (60, 5, 3), (10, 1, 3), (20, 15, 3),
                                      (4, 5, 4), (20, 5, 2), (20, 5, 1), (3, 5, 4), (8, 3, 3)):
        sent, reads = writer.draw(rng, errors, (0, 1, 2, 3))
        hard = model.hard_decisions(reads)
        result, converged, used = model.flip_decode(code, hard, passes, threshold)
        channel += [f"{word:048x}" for word in model.reads_to_beats(reads)]
        syndrome += [f"{word:016x}" for word in model.column_words(code.syndrome(hard))]
        decisions += [f"{word:016x}" for word in model.column_words(result)]
        rewritten += [f"{word:048x}" for word in model.reads_to_beats(reads)]
        meta.append(f"{passes:02x}{threshold:02x}{int(converged):02x}{used:02x}")
        writer.summary.append(("unit_flip", len(meta) - 1, (errors, passes, threshold, converged, used)))
    meta.append(END[:8])
    write_lines(writer.folder / "unit_flip_chan.hex", channel)
    write_lines(writer.folder / "unit_flip_syndrome.hex", syndrome)
    write_lines(writer.folder / "unit_flip_dec.hex", decisions)
    write_lines(writer.folder / "unit_flip_rewrite.hex", rewritten)
    write_lines(writer.folder / "unit_flip_meta.hex", meta)


def generate(root, folder, verbose):
    code = model.Code(root / "model" / "code.txt")
    encoder = model.Encoder(code)
    folder.mkdir(parents=True, exist_ok=True)
    writer = Writer(code, encoder, folder)
    codeword_sets(writer)
    ring_reset_cases(writer)
    unit_fa(writer)
    unit_flip(writer)
    if verbose:
        report(writer.summary)


def report(summary):
    sets = {}
    for name, tag, result in summary:
        sets.setdefault(name, []).append(result)
    for name, results in sets.items():
        if name == "fa_soft bits":
            print(f"{name:14} {results[0]}")
            continue
        if name.startswith("unit"):
            print(f"{name:14} {len(results):3} cases {sorted(set(results))}")
            continue
        flip = sorted(set(r.passes for r in results if r.stage == 0))
        fa = sorted(set(r.iterations for r in results if r.stage == 1))
        converged = sum(r.converged for r in results)
        print(f"{name:14} {len(results):3} codewords, converged {converged}, "
              f"flip passes {flip}, fa iterations {fa}")


def compare(reference, candidate):
    differences = []
    names = sorted(set(p.name for p in reference.iterdir()) | set(p.name for p in candidate.iterdir()))
    for name in names:
        left, right = reference / name, candidate / name
        if not left.exists() or not right.exists() or not filecmp.cmp(left, right, shallow=False):
            differences.append(name)
    return differences


def main():
    parser = argparse.ArgumentParser(description="write the test vectors of tests/cases")
    parser.add_argument("--check", action="store_true",
                        help="regenerate in a temporary folder and compare with the tree")
    parser.add_argument("--root", type=pathlib.Path, default=ROOT, help="tree to write or check")
    arguments = parser.parse_args()
    folder = arguments.root / "tests" / "cases"

    if not arguments.check:
        generate(arguments.root, folder, verbose=True)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        scratch = pathlib.Path(scratch)
        subprocess.run([sys.executable, str(ROOT / "model" / "gen_code.py"), "--root", str(scratch)],
                       check=True, stdout=subprocess.DEVNULL)
        generate(scratch, scratch / "tests" / "cases", verbose=False)
        differences = [name for name in GENERATED
                       if not filecmp.cmp(arguments.root / name, scratch / name, shallow=False)]
        differences += ["tests/cases/" + name for name in compare(folder, scratch / "tests" / "cases")]
    for name in differences:
        print(f"differs: {name}")
    if differences:
        return 1
    print(f"tests/cases and {len(GENERATED)} generated files match their generators")
    return 0


if __name__ == "__main__":
    sys.exit(main())
