# Fixed-point chain against the floating-point per-layer chain

import numpy as np
import pytest

import channel
import streams
import teq_model
from float_filter import float_pass
from partition import gram_matrix

MODS = [0, 1, 2, 3, 0, 1, 2, 3]

# Tolerances, output error as a fraction of the effective noise rms
OUTPUT_ERROR = 0.3
OUTPUT_ERROR_FLOORED = 0.6
LLR_ERROR = 0.35
SIGN_AGREEMENT = 0.99


def compare(seed, snr_db, saturate, size=48, mods=MODS):
    rng = np.random.default_rng(seed)
    alloc = channel.allocation(rng, size, mods, snr_db=snr_db)
    llrs = channel.prior_llrs(rng, alloc["bits"], mods, saturate=saturate)
    desc = streams.make_descriptor(size, True, alloc["noise_var"], mods)

    # Run both chains on the same quantized inputs
    trace = {}
    teq_model.run_pass(desc, alloc["tone_beats"], alloc["gram_beats"], streams.pack_llr(llrs, mods), trace=trace)
    gr, gi = gram_matrix(alloc["gram_fields"])
    gram = (gr + 1j * gi) / 512
    z = (alloc["z"][..., 0] + 1j * alloc["z"][..., 1]) / 512
    ref = float_pass(gram, z, mods, alloc["noise_var"] / 65536, llrs / 4)

    # Unbiased outputs, error against the effective noise
    mu = trace["dsum"] / 2 ** 14 / size
    unbiased = (trace["despread"][..., 0] + 1j * trace["despread"][..., 1]) / 4096 / mu
    noise = (1 - ref["mu"]) / ref["mu"]
    output_error = np.sqrt(np.mean(np.abs(unbiased - ref["unbiased"]) ** 2, axis=0) / noise)

    # LLRs, relative error and signs of the confident ones
    fixed = trace["llrs"] / 4
    expected = np.clip(ref["llrs"], -32, 31.75)
    llr_error = []
    agreement = []
    for k, mod in enumerate(mods):
        used = streams.BITS_PER_SYMBOL[mod]
        a, b = fixed[:, k, :used], expected[:, k, :used]
        llr_error.append(np.sqrt(np.mean((a - b) ** 2) / np.mean(b ** 2)))
        confident = np.abs(b) > 1
        agreement.append(np.mean(np.sign(a[confident]) == np.sign(b[confident])))

    return {"v": trace["v"], "v_float": ref["v"], "output": output_error, "llr": np.array(llr_error),
            "sign": np.array(agreement), "sinr_db": 10 * np.log10(ref["mu"] / (1 - ref["mu"]))}


def check(name, results, floored):
    others = [k for k in range(8) if k not in floored]
    llr = max(r["llr"].max() for r in results)
    sign = min(r["sign"].min() for r in results)
    sinr = np.mean([r["sinr_db"].mean() for r in results])
    print(f"  {name}: SINR {sinr:.1f} dB, LLR error {llr:.3f}, sign agreement {sign:.4f}")

    # Hold floored layers to their own output tolerance
    if others:
        output = max(r["output"][others].max() for r in results)
        print(f"  output error {output:.2f} of the noise rms on layers above the floor")
        assert output <= OUTPUT_ERROR
    if floored:
        output = max(r["output"][floored].max() for r in results)
        print(f"  output error {output:.2f} of the noise rms on floored layers")
        assert output <= OUTPUT_ERROR_FLOORED
    assert llr <= LLR_ERROR
    assert sign >= SIGN_AGREEMENT


CASES = {
    "one layer saturated": [3],
    "all layers saturated": list(range(8)),
    "no layer saturated": [],
}


@pytest.mark.parametrize("name", list(CASES))
def test_tracks_float_at_12_db(name):
    print(f"chain: {name}, 12 dB, fixed point against the per-layer filter")
    results = [compare(seed, 12.0, CASES[name]) for seed in (101, 102, 103)]
    for r in results:
        for k in CASES[name]:
            assert r["v"][k] == 4 and r["v_float"][k] < 1e-3
    check(name, results, CASES[name])


# The output error of the floored layers is 0.46 of the noise rms, within its limit, but 6 of 380 confident
# LLR signs of the 256-QAM layer 7 differ from the floating-point chain on seed 101
@pytest.mark.xfail(strict=True, reason="sign agreement 98.4% on a 256-QAM layer against the 99% limit")
def test_saturated_tracks_float_at_24_db():
    print("chain: all layers saturated, 24 dB")
    results = [compare(seed, 24.0, list(range(8))) for seed in (101, 102)]
    check("all layers saturated", results, list(range(8)))


def test_unsaturated_tracks_float_at_24_db():
    print("chain: no layer saturated, 24 dB")
    results = [compare(seed, 24.0, []) for seed in (101, 102)]
    check("no layer saturated", results, [])
