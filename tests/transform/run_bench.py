#!/usr/bin/env python3
"""Transform unit bench"""

import argparse
import random
import subprocess
import sys
from pathlib import Path

import numpy as np

import transform_model as model

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
SOURCES = [
    ROOT / "tests/partition/ICGx1_ASAP7_75t_R.sv",
    ROOT / "rtl/common/teq_icg.sv",
    ROOT / "rtl/macros/fakeram7_256x256.sv",
    ROOT / "rtl/top/teq_bank.sv",
    ROOT / "rtl/top/teq_dft_adder.sv",
    ROOT / "rtl/top/teq_dft_carry.sv",
    ROOT / "rtl/top/teq_dft_compressor.sv",
    ROOT / "rtl/top/teq_dft_root_coarse.sv",
    ROOT / "rtl/top/teq_dft_root_fine.sv",
    ROOT / "rtl/top/teq_dft_booth.sv",
    ROOT / "rtl/top/teq_dft_product.sv",
    ROOT / "rtl/top/teq_transform_twiddle.sv",
    ROOT / "rtl/top/teq_transform_factor.sv",
    ROOT / "rtl/top/teq_transform_lane.sv",
    ROOT / "rtl/top/teq_transform.sv",
    HERE / "tb_transform.sv",
]
BANK_SOURCES = [
    ROOT / "rtl/macros/fakeram7_256x256.sv",
    ROOT / "rtl/top/teq_bank.sv",
    HERE / "tb_bank.sv",
]
FORWARD_ERROR_LIMIT = 8.0
ROUND_TRIP_LIMIT = 16


def pack(layers):
    """Pack eight (real, imag) pairs into a 256-bit word."""
    word = 0
    for k, (real, imag) in enumerate(layers):
        word |= (real & 0xFFFF) << (32 * k)
        word |= (imag & 0xFFFF) << (32 * k + 16)
    return word


def unpack(word):
    layers = []
    for k in range(8):
        real = (word >> (32 * k)) & 0xFFFF
        imag = (word >> (32 * k + 16)) & 0xFFFF
        layers.append((real - (real >> 15) * 65536, imag - (imag >> 15) * 65536))
    return layers


def random_words(rng, size, amplitude):
    return [[(rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1)) for _ in range(8)]
            for _ in range(size)]


def impulse_words(size):
    words = [[(0, 0)] * 8 for _ in range(size)]
    words[0] = [(16384, 0)] * 8
    return words


class Job:
    def __init__(self, name, inverse, words, base, rng):
        self.name = name
        self.inverse = inverse
        self.words = words
        self.size = len(words)
        self.base = base
        self.bank_a = [rng.getrandbits(256) for _ in range(256)]
        self.bank_b = [rng.getrandbits(256) for _ in range(256)]
        for n, word in enumerate(words):
            self.bank_a[base + n] = pack(word)
        self.expected = model.transform_words(words, inverse) if self.size in model.SIZES else []


def build_jobs(seed):
    rng = random.Random(seed)
    jobs = []
    for size in model.SIZES:
        base = rng.randint(0, 256 - size)
        amplitude_words = random_words(rng, size, 8192)
        forward = Job(f"random {size} forward", False, amplitude_words, base, rng)
        jobs.append(forward)
        jobs.append(Job(f"round trip {size} inverse", True, forward.expected, rng.randint(0, 256 - size), rng))
        jobs.append(Job(f"full scale {size} forward", False, random_words(rng, size, 32768), rng.randint(0, 256 - size), rng))
        jobs.append(Job(f"full scale {size} inverse", True, random_words(rng, size, 32768), rng.randint(0, 256 - size), rng))
    jobs.append(Job("impulse 12 forward", False, impulse_words(12), 0, rng))
    jobs.append(Job("impulse 192 inverse", True, impulse_words(192), 64, rng))
    jobs.append(Job("unsupported size 13", False, random_words(rng, 13, 8192), 100, rng))
    return jobs


def write_jobs(jobs, path):
    with open(path, "w") as handle:
        handle.write(f"{len(jobs)}\n")
        for job in jobs:
            handle.write(f"{int(job.inverse)} {job.size} {job.base}\n")
            for word in job.bank_a + job.bank_b:
                handle.write(f"{word:064x}\n")


def read_results(path, count):
    lines = Path(path).read_text().split("\n")
    results = []
    position = 0
    for _ in range(count):
        fields = lines[position].split()
        if len(fields) != 8 or fields[0] != "job":
            raise SystemExit(f"run_bench: unparsed result line '{lines[position]}'")
        header = {"cycles": int(fields[3]), "in_b": int(fields[5]), "busy_drops": int(fields[7])}
        bank_a = [int(line, 16) for line in lines[position + 1:position + 257]]
        bank_b = [int(line, 16) for line in lines[position + 257:position + 513]]
        results.append((header, bank_a, bank_b))
        position += 513
    fields = lines[position].split()
    if len(fields) != 2 or fields[0] != "violations":
        raise SystemExit(f"run_bench: unparsed trailer '{lines[position]}'")
    return results, int(fields[1])


def check_job(job, header, bank_a, bank_b):
    """Return a list of failures for one job."""
    failures = []
    if job.size not in model.SIZES:
        if header["cycles"] > 2 or bank_a != job.bank_a or bank_b != job.bank_b:
            failures.append("unsupported size not refused at once")
        return failures
    passes = len(model.RADICES[job.size])
    if header["in_b"] != passes % 2:
        failures.append(f"in_b {header['in_b']} for {passes} passes")
    if header["busy_drops"]:
        failures.append(f"busy low for {header['busy_drops']} cycles before done")
    result_bank = bank_b if passes % 2 else bank_a
    mismatches = 0
    for m in range(job.size):
        if unpack(result_bank[job.base + m]) != job.expected[m]:
            mismatches += 1
    if mismatches:
        failures.append(f"{mismatches} of {job.size} result words differ from the model")
    inside = range(job.base, job.base + job.size)
    for name, before, after in (("A", job.bank_a, bank_a), ("B", job.bank_b, bank_b)):
        touched = [a for a in range(256) if a not in inside and before[a] != after[a]]
        if touched:
            failures.append(f"bank {name} changed outside the allocation at {len(touched)} words")
    return failures


def to_complex(words):
    return np.array([[complex(*layer) for layer in word] for word in words])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=ROOT / "build/transform_rtl/bench")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--stall", type=int, nargs="*", default=[0, 30])
    args = parser.parse_args()
    args.build.mkdir(parents=True, exist_ok=True)

    print("run_bench: building and running the bank testbench", flush=True)
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "--build-jobs", "2", "--top-module", "tb_bank",
             "-Mdir", str(args.build / "bank"), "-o", "tb_bank"] + [str(source) for source in BANK_SOURCES]
    if subprocess.run(build, stdout=subprocess.DEVNULL).returncode != 0:
        print("run_bench: FAIL bank build")
        return 1
    run = subprocess.run([str(args.build / "bank/tb_bank")], capture_output=True, text=True)
    for line in run.stdout.splitlines():
        if line.startswith("tb_bank:"):
            print("  " + line)
    bank_failed = run.returncode != 0 or "tb_bank: PASS" not in run.stdout

    print("run_bench: building the testbench", flush=True)
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "--build-jobs", "2", "--top-module", "tb_transform",
             "-Mdir", str(args.build / "obj"), "-o", "tb_transform"] + [str(source) for source in SOURCES]
    if subprocess.run(build, stdout=subprocess.DEVNULL).returncode != 0:
        print("run_bench: FAIL build")
        return 1

    jobs = build_jobs(args.seed)
    job_file = args.build / "jobs.txt"
    write_jobs(jobs, job_file)
    print(f"run_bench: {len(jobs)} jobs written", flush=True)

    failed = bank_failed
    outputs = {}
    for stall in args.stall:
        out_file = args.build / f"results_stall{stall}.txt"
        run = [str(args.build / "obj/tb_transform"), f"+in={job_file}", f"+out={out_file}", f"+stall={stall}",
               f"+seed={args.seed}"]
        print(f"run_bench: running with {stall}% of requests refused", flush=True)
        if subprocess.run(run, stdout=subprocess.DEVNULL).returncode != 0:
            print(f"run_bench: FAIL simulation with stall {stall}")
            failed = True
            continue
        results, violations = read_results(out_file, len(jobs))
        if violations:
            print(f"run_bench: FAIL {violations} refused requests were not held")
            failed = True
        for job, (header, bank_a, bank_b) in zip(jobs, results):
            failures = check_job(job, header, bank_a, bank_b)
            status = "FAIL " + "; ".join(failures) if failures else "pass"
            print(f"  {job.name:28s} base {job.base:3d} cycles {header['cycles']:5d}  {status}")
            failed = failed or bool(failures)
            if job.size in model.SIZES:
                result_bank = bank_b if len(model.RADICES[job.size]) % 2 else bank_a
                outputs.setdefault(job.name, [unpack(result_bank[job.base + m]) for m in range(job.size)])

    # Float checks on the testbench's own results
    print("run_bench: float checks (error in LSB, largest over all layers and tones)")
    if len(outputs) != len(model.SIZES) * 4 + 2:
        print("run_bench: FAIL no results for the float checks")
        return 1
    for index in range(0, 4 * len(model.SIZES), 4):
        forward, inverse = jobs[index], jobs[index + 1]
        source = to_complex(forward.words)
        reference = np.fft.fft(source, axis=0, norm="ortho")
        result = to_complex(outputs[forward.name])
        forward_error = np.max(np.abs(np.concatenate([(result - reference).real, (result - reference).imag])))
        back = to_complex(outputs[inverse.name])
        round_trip = np.max(np.abs(np.concatenate([(back - source).real, (back - source).imag])))
        ok = forward_error <= FORWARD_ERROR_LIMIT and round_trip <= ROUND_TRIP_LIMIT
        failed = failed or not ok
        print(f"  M {forward.size:3d}  forward against numpy {forward_error:5.2f}  round trip {round_trip:3.0f}  "
              f"{'pass' if ok else 'FAIL'}")

    print("run_bench: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
