#!/usr/bin/env python3
# Flow against sign-off slack
# To see it fail, compare the routed report of release 1.0, which read one nominal SPEF for both
# corners, with sign-off's timing of the same database (0.44 ns apart on the lanes' write data).
# Run it from the project root as
#   scripts/compare_slack.py build/flow/reports/final_endpoints.rpt \
#     build/signoff/eco_parasitics/timing/func/slow_1p08V_125C/sta.tsv
import sys

COUNT = 100
LIMIT = 0.05


def fail(reason):
    print(f"compare_slack: FAIL ({reason})")
    sys.exit(2)


def clean(name):
    return name.replace("\\", "")


def read_flow(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 2:
                slacks[clean(fields[1])] = float(fields[0])
    return slacks


# Keep the worst setup slack of each endpoint, as sign-off lists it
def read_signoff(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 6 and fields[0] == "slack" and fields[1] == "max" and fields[2] == "setup":
                name = clean(fields[5])
                slack = float(fields[4])
                slacks[name] = min(slack, slacks.get(name, slack))
    return slacks


def main():
    if len(sys.argv) != 3:
        fail("usage: compare_slack.py FLOW_REPORT SIGNOFF_TSV")
    try:
        flow = read_flow(sys.argv[1])
        signoff = read_signoff(sys.argv[2])
    except (OSError, ValueError) as error:
        fail(str(error))
    print(f"compare_slack: {len(flow)} endpoints from {sys.argv[1]}, {len(signoff)} from {sys.argv[2]}")
    if len(flow) < COUNT:
        fail(f"the flow report lists {len(flow)} endpoints, fewer than {COUNT}")

    # Compare the flow's worst endpoints
    worst = sorted(flow, key=flow.get)[:COUNT]
    missing = [name for name in worst if name not in signoff]
    if missing:
        fail(f"{len(missing)} endpoints not in sign-off's timing, first {missing[0]}")
    differences = [(signoff[name] - flow[name], name) for name in worst]
    print(f"{'flow':>9} {'sign-off':>9} {'diff':>8}  endpoint")
    for difference, name in sorted(differences, key=lambda item: -abs(item[0]))[:20]:
        print(f"{flow[name]:9.3f} {signoff[name]:9.3f} {difference:8.3f}  {name}")

    # Check that sign-off's worst are in the flow's list
    bound = flow[worst[-1]]
    unseen = [name for name in sorted(signoff, key=signoff.get)[:COUNT]
              if signoff[name] < bound - LIMIT and name not in flow]
    largest = max(abs(difference) for difference, name in differences)
    mean = sum(difference for difference, name in differences) / len(differences)
    print(f"compare_slack: {COUNT} worst flow endpoints, largest difference {largest:.3f} ns, "
          f"mean {mean:+.3f} ns (sign-off minus flow), limit {LIMIT:.3f} ns")
    if unseen:
        fail(f"{len(unseen)} of sign-off's worst endpoints are missing from the flow's list, first {unseen[0]}")
    if largest > LIMIT:
        fail(f"flow and sign-off differ by {largest:.3f} ns")
    print("compare_slack: PASS")


main()
