#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_layout.py : utilization, Vt, clock, wire RC and stage margins
# ----------------------------------------------------------------------------
"""Usage: check_layout.py LEVEL [--route JSON] [--place JSON] [--cts JSON]
                         [--grt JSON] [--partition JSON] [--insertion TXT]
                         [--rules TOML] [--margins TOML] [--only ITEMS]

Each JSON is written by tools/layout_report.tcl: --route from the routed
database with its SPEF, the others from the stage databases. They default to
build/checks_layout/LEVEL/STAGE.json. At the top, --partition names the
routed partition's report, whose cells the top adds to its own. --insertion
names the partition's insertion from its clock pin, as
flow/csu_cluster/partition_insertion.tcl writes it (default
build/checks_layout/csu_partition/partition_insertion.txt); both levels
judge the clock by it.
Figures are printed first, then "check_layout: PASS" or one FAIL line for
each miss. A missing file, section or value is a miss.
"""
import argparse
import json
import statistics
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LAYERS = [f"M{level}" for level in range(1, 10)]
STAGES = ("place", "cts", "grt")
ITEMS = ("utilization", "vt", "clock", "rc", "margins")

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------
SLVT_MAX_PCT      = 28.0
INSERTION_PS      = 250.0
RESIDUAL_SKEW_PS  = 25.0
RC_TOLERANCE_PCT  = 5.0
MARGIN_WINDOW_PS  = 40.0
ENDPOINTS         = 200
SLOW, FAST        = "slow", "fast"
CLOCK             = "core_clk"


class Verdict:
    def __init__(self):
        self.misses = []

    def note(self, label, text):
        print(f"{label:<16}{text}")

    def miss(self, item, figure):
        self.misses.append(f"FAIL {item} {figure}")

    def finish(self):
        if not self.misses:
            print("check_layout: PASS")
            return 0
        for line in self.misses:
            print(line)
        print("check_layout: FAIL")
        return 1


def load_json(path, stage):
    report = json.loads(Path(path).read_text())
    if report.get("stage") != stage:
        raise ValueError(f"{path} is a {report.get('stage')} report, not {stage}")
    return report


def load_insertion(path):
    """{corner: mean ps} from partition_insertion.tcl's table. Any line that
    is neither a comment, the header nor a corner's row is an error, and so
    is a corner missing."""
    means = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or line.startswith("#") or fields[:2] == ["corner", "registers"]:
            continue
        if len(fields) != 5 or fields[0] not in (SLOW, FAST) or fields[0] in means:
            raise ValueError(f"{path}: unparsed line {line!r}")
        count, least, mean, most = int(fields[1]), *map(float, fields[2:])
        if count <= 0 or not least <= mean <= most:
            raise ValueError(f"{path}: inconsistent row {line!r}")
        means[fields[0]] = mean
    missing = {SLOW, FAST} - set(means)
    if missing:
        raise ValueError(f"{path}: no row for {', '.join(sorted(missing))}")
    return means


def percent(value, reference):
    return 100.0 * (value - reference) / reference


# ----------------------------------------------------------------------------
# Utilization and Vt
# ----------------------------------------------------------------------------

def check_utilization(level, route, rules, verdict):
    value = route["utilization"]["pct"]
    if "utilization" not in rules:
        verdict.note("utilization", f"{value:.1f}% of the core")
        verdict.miss("utilization", f"{value:.1f}% (no [utilization] bounds in flow/{level}/floorplan_rules.toml)")
        return
    low, high = rules["utilization"]["min_pct"], rules["utilization"]["max_pct"]
    verdict.note("utilization", f"{value:.1f}% of the core, bounds {low} to {high}%")
    if not low <= value <= high:
        verdict.miss("utilization", f"{value:.1f}% (bounds {low} to {high}%)")


def vt_shares(cells):
    counts = cells["vt"]
    total = cells["standard"]
    if total <= 0 or sum(counts.values()) + cells["unknown_cells"] != total:
        raise ValueError(f"Vt counts {counts} do not add up to {total} standard cells")
    return counts, total, 100.0 * counts["SLVT"] / total


def check_vt(level, route, partition, verdict):
    cells = route["cells"]
    counts, total, slvt = vt_shares(cells)
    excluded = ", ".join(f"{count:,} {kind}" for kind, count in cells["excluded"].items())
    flavours = "  ".join(f"{vt} {count:,}" for vt, count in counts.items())
    verdict.note("vt", f"{flavours} of {total:,} standard cells, SLVT {slvt:.1f}% "
                 f"(limit {SLVT_MAX_PCT:.0f}%); excluded {excluded}")
    if cells["unknown"]:
        verdict.miss("vt_unknown", f"{cells['unknown_cells']} cells of no known Vt, first {cells['unknown'][0]}")
    if slvt > SLVT_MAX_PCT:
        verdict.miss("vt_slvt", f"{slvt:.1f}% of {total:,} cells (limit {SLVT_MAX_PCT:.0f}%)")

    if level != "csu_cluster":
        return
    if partition is None:
        verdict.miss("vt_cluster", "no partition report to count the whole cluster")
        return
    copies = cells["macros"]
    inner, inner_total, _ = vt_shares(partition["cells"])
    whole_slvt = counts["SLVT"] + copies * inner["SLVT"]
    whole_total = total + copies * inner_total
    share = 100.0 * whole_slvt / whole_total
    verdict.note("vt cluster", f"SLVT {whole_slvt:,} of {whole_total:,} cells with {copies} partitions, {share:.1f}%")
    if share > SLVT_MAX_PCT:
        verdict.miss("vt_cluster_slvt", f"{share:.1f}% of {whole_total:,} cells (limit {SLVT_MAX_PCT:.0f}%)")


# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

def register_arrivals(report):
    clock = report["clock"]
    if clock is None:
        raise ValueError(f"{report['database']} has no built tree")
    return clock["registers"][CLOCK]


def check_clock(level, route, insertion, verdict):
    corners = register_arrivals(route)
    for corner in (SLOW, FAST):
        figures = corners[corner]
        verdict.note(f"clock {corner}", f"{figures['registers']:,} registers  min {figures['min_ps']:.1f}  "
                     f"mean {figures['mean_ps']:.1f}  max {figures['max_ps']:.1f}  skew {figures['skew_ps']:.1f} ps")
    pins = route["clock"]["macro_pins"]
    for pin in pins:
        arrival = pin["arrival_ps"].get(CLOCK, {})
        times = "  ".join(f"{corner} {arrival[corner]:.1f}" for corner in (SLOW, FAST) if corner in arrival)
        verdict.note("macro clock", f"{pin['pin']} ({pin['master']})  {times or 'unclocked'} ps")

    # The plan's insertion counts from the partition's clock pin. The
    # register arrivals above carry the SDC's driving cell at the port as
    # well, so the insertion comes from partition_insertion.tcl, which times
    # the same database and SPEF without it, as the top's tree is balanced.
    if insertion is None:
        return
    if level != "csu_cluster":
        verdict.note("insertion", f"mean register arrival from the clock pin at SS {insertion[SLOW]:.1f} ps "
                     f"(FF {insertion[FAST]:.1f} ps), judged against the plan's target of {INSERTION_PS:.0f} ps; "
                     f"with the port's driving cell {corners[SLOW]['mean_ps']:.1f} ps")
        if insertion[SLOW] > INSERTION_PS:
            verdict.miss("insertion", f"{insertion[SLOW]:.1f} ps at SS (target {INSERTION_PS:.0f} ps)")
        return

    # A partition's registers lag its clock pin by the partition's own
    # insertion, so each is compared with the top's registers at that offset.
    partitions = [pin for pin in pins if pin["master"] == "csu_partition"]
    if not partitions:
        verdict.miss("residual_skew", "no clock pin of csu_partition at the top")
    for pin in partitions:
        offsets = []
        for corner in (SLOW, FAST):
            arrival = pin["arrival_ps"][CLOCK][corner]
            offsets.append(arrival + insertion[corner] - corners[corner]["mean_ps"])
        verdict.note("residual skew", f"{pin['pin']}  SS {offsets[0]:+.1f}  FF {offsets[1]:+.1f} ps "
                     f"(partition registers less top registers, limit {RESIDUAL_SKEW_PS:.0f} ps at SS)")
        if abs(offsets[0]) > RESIDUAL_SKEW_PS:
            verdict.miss(f"residual_skew_{pin['pin'].split('/')[0]}", f"{offsets[0]:+.1f} ps at SS "
                         f"(limit {RESIDUAL_SKEW_PS:.0f} ps)")


# ----------------------------------------------------------------------------
# Wire RC
# ----------------------------------------------------------------------------

def compare_rc(label, entry, judged, verdict):
    estimate, extracted = entry["estimate"], entry["extracted"]
    deviations = {}
    for quantity, key, unit, digits in (("r", "r_ohm_per_um", "ohm/um", 2), ("c", "c_ff_per_um", "fF/um", 4)):
        if extracted[key] <= 0:
            raise ValueError(f"{label} has an extracted {key} of {extracted[key]}")
        deviations[quantity] = (percent(estimate[key], extracted[key]),
                                f"{estimate[key]:.{digits}f} estimated, {extracted[key]:.{digits}f} extracted {unit}")
    text = "  ".join(f"{quantity.upper()} {figures} ({deviation:+.1f}%)"
                     for quantity, (deviation, figures) in deviations.items())
    suffix = "" if judged else f"  (not judged: {judged_reason(label)})"
    verdict.note(f"rc {label}", f"{text}  {entry['nets']:,} nets{suffix}")
    if judged:
        for quantity, (deviation, _) in deviations.items():
            if abs(deviation) > RC_TOLERANCE_PCT:
                verdict.miss(f"rc_{label.replace(' ', '_')}_{quantity}",
                             f"{deviation:+.1f}% (limit {RC_TOLERANCE_PCT:.0f}%)")


def judged_reason(label):
    if label == "M1":
        return "M1 carries pin access only, and the platform gives it no capacitance"
    return "one value for every layer, used at placement only"


def check_rc(level, route, rules, verdict):
    rc = route["rc"]
    if rc is None:
        raise ValueError(f"{route['database']} was reported without extraction")
    top = LAYERS.index(rules["routing"]["top_signal_layer"])
    layers = rc["layers"]
    for name in LAYERS[1:top + 1]:
        if name not in layers:
            verdict.note(f"rc {name}", "no routed wire")
            verdict.miss(f"rc_{name}", "no routed wire on a signal layer of the level")
            continue
        compare_rc(name, layers[name], True, verdict)
    if "M1" in layers:
        compare_rc("M1", layers["M1"], False, verdict)
    compare_rc("clock wire", rc["wires"]["clock"], True, verdict)
    compare_rc("signal wire", rc["wires"]["signal"], False, verdict)


# ----------------------------------------------------------------------------
# Stage margins
# ----------------------------------------------------------------------------

def check_margins(route, stages, margins, verdict):
    extracted = route["setup"]["endpoints"]
    for stage in STAGES:
        entry = margins.get(stage, {})
        unknown = set(entry) - {"margin_ps", "reason"}
        if unknown:
            verdict.miss(f"margin_{stage}", f"unknown keys {sorted(unknown)} in the margins")
        report = stages.get(stage)
        if report is None:
            verdict.miss(f"margin_{stage}", "no stage report")
            continue

        # Endpoints that the stage does not time yet (scan outputs before the
        # chains are stitched) are passed over, and the next worst taken.
        predicted = dict(report["setup"]["endpoints"])
        worst, passed = [], []
        for name, slack in extracted:
            if len(worst) == ENDPOINTS:
                break
            (worst if name in predicted else passed).append((name, slack))
        if len(worst) < ENDPOINTS:
            verdict.miss(f"margin_{stage}", f"only {len(worst)} endpoints are timed at both this stage and extraction")
            continue
        offsets = [predicted[name] - slack for name, slack in worst]
        median = statistics.median(offsets)
        spread = f"predicted less extracted: median {median:+.1f}, mean {statistics.fmean(offsets):+.1f} ps"
        if passed:
            spread += f"; {len(passed)} endpoints not timed at this stage passed over, first {passed[0][0]}"
        if not isinstance(entry.get("margin_ps"), (int, float)) or not entry.get("reason"):
            verdict.note(f"margin {stage}", f"none written; {spread}")
            verdict.miss(f"margin_{stage}", "no margin_ps with its reason in the margins")
            continue
        margin = entry["margin_ps"]
        error = statistics.fmean(abs(offset - margin) for offset in offsets)
        verdict.note(f"margin {stage}", f"{margin:.1f} ps, mean |predicted - margin - extracted| {error:.1f} ps "
                     f"over {ENDPOINTS} endpoints (limit {MARGIN_WINDOW_PS:.0f}); {spread}")
        if error > MARGIN_WINDOW_PS:
            verdict.miss(f"margin_{stage}", f"{error:.1f} ps (limit {MARGIN_WINDOW_PS:.0f} ps)")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["csu_partition", "csu_cluster"])
    parser.add_argument("--route")
    for stage in STAGES:
        parser.add_argument(f"--{stage}")
    parser.add_argument("--partition")
    parser.add_argument("--insertion")
    parser.add_argument("--rules", help="default flow/LEVEL/floorplan_rules.toml")
    parser.add_argument("--margins", help="default flow/LEVEL/stage_margins.toml")
    parser.add_argument("--only", help=f"comma-separated subset of {','.join(ITEMS)}")
    args = parser.parse_args()

    folder = ROOT / "build" / "checks_layout" / args.level
    items = args.only.split(",") if args.only else list(ITEMS)
    verdict = Verdict()
    if set(items) - set(ITEMS):
        verdict.miss("setup", f"unknown items {sorted(set(items) - set(ITEMS))}")
        return verdict.finish()

    route_path = args.route or folder / "route.json"
    try:
        route = load_json(route_path, "route")
    except (OSError, ValueError) as error:
        verdict.miss("route_report", str(error))
        return verdict.finish()
    print(f"{args.level}: {route['database']} ({route['parasitics']} parasitics, {route['clocks']} clocks)")
    if route["parasitics"] != "spef":
        verdict.miss("route_report", f"timed on {route['parasitics']} parasitics, not the extracted SPEF")

    partition = None
    if args.level == "csu_cluster" and "vt" in items:
        try:
            partition = load_json(args.partition or ROOT / "build/checks_layout/csu_partition/route.json", "route")
        except (OSError, ValueError) as error:
            verdict.miss("partition_report", str(error))

    insertion = None
    if "clock" in items:
        insertion_path = args.insertion or ROOT / "build/checks_layout/csu_partition/partition_insertion.txt"
        try:
            insertion = load_insertion(insertion_path)
        except (OSError, ValueError) as error:
            verdict.miss("insertion_table", str(error))

    stages = {}
    if "margins" in items:
        for stage in STAGES:
            path = getattr(args, stage) or folder / f"{stage}.json"
            try:
                stages[stage] = load_json(path, stage)
            except (OSError, ValueError) as error:
                verdict.miss(f"{stage}_report", str(error))

    rules_path = Path(args.rules or ROOT / "flow" / args.level / "floorplan_rules.toml")
    margins_path = Path(args.margins or ROOT / "flow" / args.level / "stage_margins.toml")
    rules = lambda: tomllib.loads(rules_path.read_text())
    margins = lambda: tomllib.loads(margins_path.read_text())
    checks = {
        "utilization": lambda: check_utilization(args.level, route, rules(), verdict),
        "vt": lambda: check_vt(args.level, route, partition, verdict),
        "clock": lambda: check_clock(args.level, route, insertion, verdict),
        "rc": lambda: check_rc(args.level, route, rules(), verdict),
        "margins": lambda: check_margins(route, stages, margins(), verdict),
    }
    for item in items:
        try:
            checks[item]()
        except (OSError, ValueError, KeyError, TypeError, IndexError, tomllib.TOMLDecodeError) as error:
            verdict.miss(item, f"could not be judged: {error!r}")
    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())
