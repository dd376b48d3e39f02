#!/usr/bin/env python3
"""Endpoint slacks of the flow against sign-off's, as a reStructuredText table.

Either list holds tab-separated lines 'slack SIDE ROLE PORT NS ENDPOINT STARTPOINT', as sign-off's sta.tsv does.
"""
import argparse
import statistics
import sys


def read_slacks(path, side):
    slacks = {}
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6 or fields[0] != "slack" or fields[1] != side:
                continue
            endpoint = fields[5]
            slack = float(fields[4])
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        sys.exit(f"{path}: no {side} slack")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flow")
    parser.add_argument("signoff")
    parser.add_argument("--side", choices=["max", "min"], default="max")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--within", type=float, default=1.0,
                        help="statistics over endpoints whose sign-off slack is within this of the worst, in ns")
    args = parser.parse_args()

    flow = read_slacks(args.flow, args.side)
    signoff = read_slacks(args.signoff, args.side)
    missing = sorted(set(signoff) - set(flow))
    extra = sorted(set(flow) - set(signoff))

    worst = sorted(signoff, key=lambda end: (signoff[end], end))[:args.count]
    width = max(len("Endpoint"), *(len(end) for end in worst))
    rule = f"{'=' * width}  ========  ========  ========"
    print(rule)
    print(f"{'Endpoint':<{width}}  {'Flow':>8}  {'Sign-off':>8}  {'Diff':>8}")
    print(rule)
    for end in worst:
        flow_slack = f"{flow[end]:8.3f}" if end in flow else f"{'none':>8}"
        diff = f"{flow[end] - signoff[end]:+8.3f}" if end in flow else f"{'':>8}"
        print(f"{end:<{width}}  {flow_slack}  {signoff[end]:8.3f}  {diff}")
    print(rule)

    near = [end for end in signoff if end in flow and signoff[end] <= signoff[worst[0]] + args.within]
    if not near:
        sys.exit(f"no endpoint within {args.within} ns of sign-off's worst is in {args.flow}")
    diffs = [flow[end] - signoff[end] for end in near]
    absolute = sorted(abs(diff) for diff in diffs)
    print()
    print(f"worst: flow {min(flow.values()):.3f} ns, sign-off {min(signoff.values()):.3f} ns")
    print(f"{len(near)} endpoints within {args.within} ns of sign-off's worst: difference mean {statistics.mean(diffs):+.3f} ns, "
          f"median |d| {statistics.median(absolute):.3f} ns, 95% |d| {absolute[int(0.95 * (len(absolute) - 1))]:.3f} ns, "
          f"max |d| {absolute[-1]:.3f} ns, flow lower on {sum(diff < 0 for diff in diffs)}")
    print(f"endpoints: flow {len(flow)}, sign-off {len(signoff)}, only at sign-off {len(missing)}, only in the flow {len(extra)}")
    for end in missing[:5]:
        print(f"  only at sign-off: {end} {signoff[end]:.3f}")
    for end in extra[:5]:
        print(f"  only in the flow: {end} {flow[end]:.3f}")


if __name__ == "__main__":
    main()
