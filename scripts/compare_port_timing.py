#!/usr/bin/env python3
"""usage: compare_port_timing.py CORNER FLAT.tsv VIEW.tsv SDC TOLERANCE_PS REPORT"""

import re
import sys

SIDES = {"max": "setup", "min": "hold"}


def read_table(path):
    references, relations, untimed = {}, {}, {}
    try:
        handle = open(path)
    except OSError:
        raise SystemExit(f"views check: no table {path}, so the session that writes it failed")
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "reference" and len(fields) == 5:
                references[fields[1]] = {"pin": fields[2], "late": float(fields[3]), "early": float(fields[4])}
            elif kind == "untimed" and len(fields) == 4:
                untimed[fields[1]] = {"direction": fields[2], "reason": fields[3]}
            elif kind in ("input", "output", "through") and len(fields) == 12:
                key = tuple(fields[0:5])
                if key in relations:
                    raise SystemExit(f"{path}:{number}: relation {' '.join(key)} stands twice")
                relations[key] = {
                    "far_clock": fields[5],
                    "slack": float(fields[6]),
                    "start_arrival": None if fields[7] == "-" else float(fields[7]),
                    "end_arrival": float(fields[8]),
                    "end_required": float(fields[9]),
                    "start": fields[10],
                    "end": fields[11],
                }
            else:
                raise SystemExit(f"{path}:{number}: line not understood: {line.strip()}")
    if not references or not relations:
        raise SystemExit(f"{path}: no reference clocks or no relations")
    return references, relations, untimed


def constant_ports(sdc):
    ports = set()
    with open(sdc) as handle:
        for line in handle:
            match = re.match(r"\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]}]+)\}?\]", line)
            if match:
                ports.update(match.group(1).split())
    return ports


def ports_of(relations, untimed):
    ports = {key[1] for key in relations}
    for key, row in relations.items():
        if key[0] == "through" and row["start"]:
            ports.add(row["start"])
    return ports | set(untimed)


def offset(references, clock, side):
    if clock not in references:
        return 0.0
    return references[clock]["late" if side == "max" else "early"]


# Positive is optimistic: the view promises more slack than flat timing finds. An input's slack
# is compared with the view's input delay moved to the clock time that flat timing counts it from,
# its reference register. Outputs and paths through compare arrivals at the port, which is the
# slack under the same output delay.
def difference(key, flat, view, flat_references, view_references):
    relation, port, side, clock, edge = key
    if relation == "input":
        launch = flat["far_clock"]
        shift = offset(flat_references, launch, side) - offset(view_references, launch, side)
        view_slack = view["slack"] - shift if side == "max" else view["slack"] + shift
        return view_slack - flat["slack"]
    if relation == "output":
        gap = flat["end_arrival"] - view["end_arrival"]
        return gap if side == "max" else -gap
    flat_delay = flat["end_arrival"] - flat["start_arrival"]
    view_delay = view["end_arrival"] - view["start_arrival"]
    return flat_delay - view_delay if side == "max" else view_delay - flat_delay


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * (len(ordered) - 1) + 0.5))]


def main():
    if len(sys.argv) != 7:
        raise SystemExit(__doc__.strip())
    corner, flat_path, view_path, sdc, tolerance, report_path = sys.argv[1:]
    tolerance = float(tolerance)
    flat_references, flat_relations, flat_untimed = read_table(flat_path)
    view_references, view_relations, view_untimed = read_table(view_path)
    constants = constant_ports(sdc)
    faults = []

    # both sessions must know the same ports
    flat_ports = ports_of(flat_relations, flat_untimed)
    view_ports = ports_of(view_relations, view_untimed)
    for port in sorted(flat_ports - view_ports):
        faults.append((port, "a port of the netlist that the view does not have"))
    for port in sorted(view_ports - flat_ports):
        faults.append((port, "a port of the view that the netlist does not have"))

    # The reference arrivals must account for the input arrivals, or the budgets of the two
    # sessions do not count from the same clock time.
    for key, flat in flat_relations.items():
        view = view_relations.get(key)
        if key[0] != "input" or view is None or flat["start_arrival"] is None or view["start_arrival"] is None:
            continue
        launch = flat["far_clock"]
        gap = (flat["start_arrival"] - offset(flat_references, launch, key[2])) \
            - (view["start_arrival"] - offset(view_references, launch, key[2]))
        if abs(gap) > 0.01:
            faults.append((key[1], f"{SIDES[key[2]]} input arrival {gap:+.2f} ps apart after the reference arrivals"))

    # relations present in one session only
    for key in sorted(set(flat_relations) - set(view_relations)):
        faults.append((key[1], f"{key[0]} {SIDES[key[2]]} at {key[3]} {key[4]} is timed flat, not by the view"))
    for key in sorted(set(view_relations) - set(flat_relations)):
        faults.append((key[1], f"{key[0]} {SIDES[key[2]]} at {key[3]} {key[4]} is timed by the view, not flat"))

    # ports without any path: only clocks, ports held by case analysis and unconnected inputs
    for port in sorted(set(flat_untimed) | set(view_untimed)):
        if port in flat_untimed and port in view_untimed:
            reason = flat_untimed[port]["reason"]
            if reason in ("clock", "unconnected") or port in constants:
                continue
            faults.append((port, "has no timing in either session"))
        elif port in flat_untimed:
            faults.append((port, "has no timing flat, and some by the view"))
        else:
            faults.append((port, "has no timing by the view, and some flat"))

    # the relations that both time
    rows = []
    for key in sorted(set(flat_relations) & set(view_relations)):
        flat, view = flat_relations[key], view_relations[key]
        delta = difference(key, flat, view, flat_references, view_references)
        crossing = flat["far_clock"] != key[3]
        rows.append((key, flat, view, delta, crossing))
        if abs(delta) > tolerance:
            faults.append((key[1], f"{key[0]} {SIDES[key[2]]} at {key[3]} {key[4]}: the view is "
                           f"{abs(delta):.2f} ps {'optimistic' if delta > 0 else 'pessimistic'}"))

    with open(report_path, "w") as report:
        report.write(f"corner {corner}: the Liberty view against flat timing at the top's ports, func mode\n")
        report.write(f"flat: {flat_path}\nview: {view_path}\ntolerance: {tolerance:.1f} ps either way\n\n")
        report.write("references of the port budgets (late, early arrival in ps):\n")
        for clock, reference in sorted(flat_references.items()):
            report.write(f"  {clock}: flat {reference['pin']} {reference['late']:.1f}, {reference['early']:.1f};"
                         f" view {view_references.get(clock, {}).get('pin', 'none')}\n")
        report.write("\ndifference in ps, positive where the view is optimistic:\n")
        report.write(f"  {'relation':8} {'check':6} {'clocks':9} {'count':>5} {'min':>8} {'5%':>8} {'median':>8} "
                     f"{'95%':>8} {'max':>8}\n")
        for relation in ("input", "output", "through"):
            for side in ("max", "min"):
                for crossing in (False, True):
                    values = [row[3] for row in rows if row[0][0] == relation and row[0][2] == side
                              and row[4] == crossing]
                    if not values:
                        continue
                    report.write(f"  {relation:8} {SIDES[side]:6} {'crossing' if crossing else 'same':9} "
                                 f"{len(values):5d} {min(values):8.2f} {percentile(values, 0.05):8.2f} "
                                 f"{percentile(values, 0.5):8.2f} {percentile(values, 0.95):8.2f} {max(values):8.2f}\n")
        report.write("\nlargest differences:\n")
        for key, flat, view, delta, crossing in sorted(rows, key=lambda row: -abs(row[3]))[:20]:
            report.write(f"  {delta:+8.2f}  {key[0]} {key[1]} {SIDES[key[2]]} at {key[3]} {key[4]}"
                         f"{' (far end ' + flat['far_clock'] + ')' if crossing else ''}: flat slack {flat['slack']:.2f},"
                         f" {flat['start']} to {flat['end']}\n")
        report.write(f"\nuntimed in both: {', '.join(sorted(set(flat_untimed) & set(view_untimed))) or 'none'}\n")
        report.write(f"\nfaults: {len(faults)}\n")
        for port, text in faults:
            report.write(f"  {port}: {text}\n")

    optimistic = max((row[3] for row in rows), default=0.0)
    pessimistic = min((row[3] for row in rows), default=0.0)
    failed_ports = sorted({port for port, text in faults})
    print(f"VIEW corner={corner} relations={len(rows)} ports={len(flat_ports)} optimistic_ps={optimistic:.2f}"
          f" pessimistic_ps={pessimistic:.2f} faults={len(faults)} ports_failed={len(failed_ports)}"
          f" result={'FAIL' if faults else 'PASS'}")
    for port, text in faults[:20]:
        print(f"view fault: {port}: {text}")
    if len(faults) > 20:
        print(f"view fault: {len(faults) - 20} more in {report_path}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
