#!/usr/bin/env python3
"""Check the unit-test references against the reference model's stage vectors."""

import argparse
import pathlib
import subprocess
import sys

import carrier_vectors as carrier
import moment_vectors as moment

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
MODEL = ROOT / "model" / "esno_model.py"


def model_vectors(stage, count, seed):
    """Return the model's cases of one stage as dictionaries of integers."""
    if not MODEL.exists():
        sys.exit(f"carrier_model_check: {MODEL} is missing")
    describe = subprocess.run([sys.executable, str(MODEL), "vectors", stage, "--describe"],
                              check=True, capture_output=True, text=True).stdout
    fields = []
    for line in describe.splitlines():
        if line.startswith("#") or not line.strip():
            continue
        _direction, name, bits, kind = line.split()
        fields.append((name, int(bits), kind == "signed"))
    text = subprocess.run([sys.executable, str(MODEL), "vectors", stage, "--count", str(count),
                           "--seed", str(seed)], check=True, capture_output=True, text=True).stdout
    cases = []
    for line in text.splitlines():
        words = line.split()
        if len(words) != len(fields):
            sys.exit(f"carrier_model_check: {stage} line has {len(words)} fields, "
                     f"expected {len(fields)}")
        case = {}
        for (name, bits, signed), word in zip(fields, words):
            value = int(word, 16)
            case[name] = carrier.swrap(value, bits) if signed else value
        cases.append(case)
    return cases


def check_derotator(case):
    z_i, z_q = carrier.derotate(case["y_i"], case["y_q"], case["phase"])
    return {"z_i": z_i, "z_q": z_q}


def check_cordic(case):
    mag8, mag, theta = carrier.cordic(case["z_i"], case["z_q"])
    return {"mag8": mag8, "mag": mag, "theta": theta}


def check_carrier_loop(case):
    """Run one symbol's loop step the way the carrier stage reference does."""
    stage = carrier.CarrierStage()
    bank = stage.banks[0]
    table = carrier.Table(**{name: case[name] for name in (
        "rings", "points0", "points1", "points2", "offset0", "offset1", "offset2",
        "ratio0", "ratio1", "lock_limit", "lock_shift")})
    bank.table = table
    bank.ckp = case["ckp"]
    bank.cki = case["cki"]
    bank.state = {"phase": case["phase"], "freq": case["freq"], "level": case["level"],
                  "lock_metric": case["lock_metric"]}
    locked = int(case["lock_metric"] < table.lock_limit)
    stage.schedule(0, ("level", 0, case["mag8"], case["theta"], 0, table))
    level_next = None
    error = None
    for _ in range(carrier.CORRECTION_CYCLE - carrier.LEVEL_CYCLE + 1):
        pending = list(stage.events.get(stage.cycle, []))
        for event in pending:
            if event[0] == "correct":
                error = event[2]
        stage.step(carrier.blank_inputs())
        if level_next is None:
            level_next = bank.state["level"]
    state = bank.state
    return {"locked": locked, "level_next": level_next, "e_c": error,
            "lock_metric_next": state["lock_metric"], "phase_next": state["phase"],
            "freq_next": state["freq"]}


def check_moments(case):
    s2, s4, s6 = moment.moments(case["mag"])
    u = moment.usat(moment.rhu(case["mag"], moment.MOMENT_SHIFT), 12)
    return {"u": u, "s2": s2, "s4": s4, "s6": s6}


CHECKS = {
    "derotator": check_derotator,
    "cordic": check_cordic,
    "carrier_loop": check_carrier_loop,
    "moments": check_moments,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=5000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    failures = 0
    for stage, check in CHECKS.items():
        cases = model_vectors(stage, args.count, args.seed)
        mismatches = 0
        for index, case in enumerate(cases):
            ours = check(case)
            for name, value in ours.items():
                if value != case[name]:
                    mismatches += 1
                    if mismatches <= 5:
                        print(f"carrier_model_check: {stage} case {index} {name} is {value}, "
                              f"model gives {case[name]}")
        print(f"carrier_model_check: {stage}, {len(cases)} cases, {mismatches} mismatches")
        failures += mismatches
        if not cases:
            failures += 1
    if failures:
        sys.exit("carrier_model_check: FAIL")
    print("carrier_model_check: PASS")


if __name__ == "__main__":
    main()
