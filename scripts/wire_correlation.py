#!/usr/bin/env python3
import argparse
import statistics
import sys
from collections import defaultdict


def net_delays(path, scale):
    delays = defaultdict(float)
    loads = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"WIRE CORRELATION FAIL: {path}:{number} is not 'net load delay'")
            net, load, delay = fields[0], fields[1], float(fields[2]) * scale
            loads[(net, load)] = delay
            delays[net] = max(delays[net], delay)
    return delays, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--global-route", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--max-median-error", type=float, default=0.10)
    parser.add_argument("--scale-global", type=float, default=1.0)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    estimated, estimated_loads = net_delays(arguments.global_route, arguments.scale_global)
    extracted, extracted_loads = net_delays(arguments.extracted, 1.0)
    if not estimated or not extracted:
        sys.exit("WIRE CORRELATION FAIL: a delay file is empty")

    # a net counts when both sides list the same loads and the extraction gives it some wire delay
    loads_by_net = defaultdict(set)
    for net, load in extracted_loads:
        loads_by_net[net].add(load)
    for net, load in estimated_loads:
        loads_by_net[net].discard(load)
    nets = [net for net in extracted if net in estimated and not loads_by_net[net] and extracted[net] > 0]
    if not nets:
        sys.exit("WIRE CORRELATION FAIL: no net is common to both delay files")
    errors = [abs(estimated[net] - extracted[net]) / extracted[net] for net in nets]
    signed = [(estimated[net] - extracted[net]) / extracted[net] for net in nets]
    median_error = statistics.median(errors)

    lines = [
        f"nets compared {len(nets)} of {len(extracted)} extracted",
        f"median error {100 * median_error:.1f}%",
        f"median signed error {100 * statistics.median(signed):+.1f}%",
        f"global-route total over extracted total {sum(estimated[n] for n in nets) / sum(extracted[n] for n in nets):.3f}",
    ]
    for low in (0.1, 1.0, 10.0):
        chosen = [net for net in nets if extracted[net] >= low]
        if chosen:
            chosen_error = statistics.median(abs(estimated[n] - extracted[n]) / extracted[n] for n in chosen)
            lines.append(f"median error of the {len(chosen)} nets with at least {low} ps extracted {100 * chosen_error:.1f}%")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if median_error > arguments.max_median_error:
        print(f"WIRE CORRELATION FAIL: median error {100 * median_error:.1f}% over {100 * arguments.max_median_error:.0f}%")
        sys.exit(1)
    print(f"WIRE CORRELATION PASS: median error {100 * median_error:.1f}%")


if __name__ == "__main__":
    main()
