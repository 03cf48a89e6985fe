"""Layer RC correlation record."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rc_fit import read_spef, read_wires  # noqa: E402

NET_LENGTH_UM = 100.0
NET_TOLERANCE = 0.10
NET_SHARE = 0.90
PATH_TOLERANCE = 0.05
PATH_SHARE = 1.00


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--wires", required=True)
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--paths", required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--summary", required=True)
    options = parser.parse_args()

    # Compare net capacitance on the long nets
    print("correlation: comparing net capacitance", flush=True)
    wires = read_wires(options.wires)
    estimate = read_spef(options.estimate)
    extracted = read_spef(options.extracted)
    errors = []
    for name, (kind, lengths, _, other) in wires.items():
        if sum(lengths) + other <= NET_LENGTH_UM:
            continue
        if name not in estimate or name not in extracted:
            sys.exit(f"correlation: net {name} is missing from the estimate or the extraction")
        errors.append((estimate[name][0] - extracted[name][0]) / extracted[name][0])
    if not errors:
        sys.exit("correlation: no routed net over 100 um")
    errors.sort()
    net_share = sum(abs(error) <= NET_TOLERANCE for error in errors) / len(errors)
    median = errors[len(errors) // 2]

    # Find the uniform capacitance scale that would centre the estimate, for the record
    centring = 1.0 / (1.0 + median)
    centred_share = sum(abs((1.0 + error) * centring - 1.0) <= NET_TOLERANCE for error in errors) / len(errors)

    # Compare the worst setup paths
    paths = []
    with open(options.paths) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            paths.append(dict(zip(header, line.rstrip("\n").split("\t"))))
    if len(paths) != 100:
        sys.exit(f"correlation: {len(paths)} paths in {options.paths}, expected 100")
    path_errors = []
    for path in paths:
        estimate_delay = float(path["estimate_delay_ns"])
        extracted_delay = float(path["extracted_delay_ns"])
        path_errors.append((estimate_delay - extracted_delay) / extracted_delay)
    path_share = sum(abs(error) <= PATH_TOLERANCE for error in path_errors) / len(path_errors)
    worst = max(range(len(paths)), key=lambda index: abs(path_errors[index]))
    slack_shift = [float(path["estimate_slack_ns"]) - float(path["extracted_slack_ns"]) for path in paths]

    net_pass = net_share >= NET_SHARE
    path_pass = path_share >= PATH_SHARE
    lines = [
        f"Layer RC correlation on {options.source}, slow corner",
        f"Estimate: placement parasitics with the fitted layer RC, capacitance scaled by {options.scale:g}",
        "",
        f"{'target':44} {'measured':>10} {'required':>10}  result",
        f"{'nets over 100 um within 10% of OpenRCX':44} {100 * net_share:9.1f}% {100 * NET_SHARE:9.0f}%  "
        f"{'PASS' if net_pass else 'FAIL'}",
        f"{'worst 100 setup paths within 5% in delay':44} {100 * path_share:9.1f}% {100 * PATH_SHARE:9.0f}%  "
        f"{'PASS' if path_pass else 'FAIL'}",
        "",
        f"Nets over 100 um: {len(errors)}, capacitance error median {100 * median:+.1f}%, "
        f"10th to 90th percentile {100 * errors[len(errors) // 10]:+.1f}% to "
        f"{100 * errors[(9 * len(errors)) // 10]:+.1f}%",
        f"A uniform scale of {centring:.3f} on the estimate's capacitance would centre it and put "
        f"{100 * centred_share:.1f}% of these nets within 10%",
        f"Paths: delay error worst {100 * path_errors[worst]:+.1f}% ({paths[worst]['endpoint']}), "
        f"slack on the estimate minus extracted {min(slack_shift):+.3f} to {max(slack_shift):+.3f} ns",
    ]
    text = "\n".join(lines) + "\n"
    with open(options.summary, "w") as summary:
        summary.write(text)
    sys.stdout.write(text)
    print(f"correlation: wrote {options.summary}")
    sys.exit(0 if net_pass and path_pass else 1)


if __name__ == "__main__":
    main()
