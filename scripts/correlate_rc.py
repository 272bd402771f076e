"""Per-layer wire RC fit and correlation report for scripts/correlate_rc.tcl."""

import csv
import os
import re
import sys

import numpy

RUN = os.environ.get("CORRELATE_RUN", "008d")
MIN_SHARE = 0.005
MIN_CAP_FF = 0.1
MIN_RES_OHM = 1.0


def fail(message):
    print(f"rc: FAIL {message}")
    sys.exit(1)


def read_csv(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def platform_values():
    path = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/setRC.tcl")
    layers = {}
    vias = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            match = re.match(r"set_layer_rc -via (\S+) -resistance (\S+)", line)
            if match:
                vias[match.group(1)] = float(match.group(2))
    if not layers or not vias:
        fail(f"no layer values read from {path}")
    return layers, vias


def read_nets(out_dir, source):
    nets = {}
    for row in read_csv(os.path.join(out_dir, f"nets_{source}.csv")):
        try:
            nets[row["net"]] = (row["type"], float(row["resistance_ohm"]), float(row["capacitance_ff"]))
        except (KeyError, TypeError, ValueError):
            fail(f"unparsed line in nets_{source}.csv: {row}")
    return nets


def read_lengths(out_dir):
    rows = read_csv(os.path.join(out_dir, "route_layers.csv"))
    names = [name for name in rows[0].keys() if name != "net"]
    lengths = {}
    for row in rows:
        try:
            lengths[row["net"]] = {name: float(row[name]) for name in names}
        except (TypeError, ValueError):
            fail(f"unparsed line in route_layers.csv: {row}")
    return names, lengths


def matrix(nets, names, lengths, layers):
    return numpy.array([[lengths[net][name] for name in layers] for net in nets])


def solve(columns, target, fixed_columns, fixed_values):
    """Least squares over the free layers, the fixed layers' part taken off the target."""
    free = list(range(columns.shape[1]))
    values = numpy.zeros(columns.shape[1])
    for index, value in zip(fixed_columns, fixed_values):
        free.remove(index)
        values[index] = value
    rest = target - columns @ values
    solution, *_ = numpy.linalg.lstsq(columns[:, free], rest, rcond=None)
    if (solution <= 0).any():
        fail(f"fit gave a value at or below zero: {solution}")
    values[free] = solution
    return values


def spread(ratios):
    ratios = numpy.array(ratios)
    return (ratios.mean(), numpy.median(ratios), numpy.percentile(ratios, 10), numpy.percentile(ratios, 90))


def fit(out_dir, layer_rc_file):
    layers, vias = platform_values()
    names, lengths = read_lengths(out_dir)
    estimate = read_nets(out_dir, "estimate")
    extraction = read_nets(out_dir, "extraction")
    routing = [name for name in names if name in layers]
    cuts = [name for name in names if name in vias]

    signal = [net for net, (kind, _, capacitance) in extraction.items()
              if kind == "signal" and net in lengths and net in estimate and capacitance > 0
              and sum(lengths[net][name] for name in routing) > 0]
    if len(signal) < 1000:
        fail(f"only {len(signal)} routed signal nets to fit on")
    totals = {name: sum(lengths[net][name] for net in signal) for name in routing}
    wire_total = sum(totals.values())
    fitted_layers = [name for name in routing if totals[name] / wire_total >= MIN_SHARE]
    kept_layers = [name for name in routing if name not in fitted_layers]

    # Check of the lengths against the estimate's own values
    # The session reads no resistance back from the estimate's networks, so the
    # estimate's R is taken from the same lengths, once they give its C exactly.
    columns = matrix(signal, names, lengths, routing)
    via_columns = matrix(signal, names, lengths, cuts)
    platform_c = numpy.array([layers[name][1] for name in routing])
    platform_r = numpy.array([layers[name][0] for name in routing]) * 1e3
    via_r = numpy.array([vias[name] for name in cuts]) * 1e3
    estimate_c = numpy.array([estimate[net][2] for net in signal])
    check_c = (columns @ platform_c).sum() / estimate_c.sum()
    print(f"rc: layer lengths times the platform's values give {check_c:.4f} of the estimate's "
          f"total wire C on {len(signal)} signal nets")
    if abs(check_c - 1) > 0.01:
        fail("the global-route layer lengths do not account for the estimate")

    # Least squares over the signal nets
    extraction_c = numpy.array([extraction[net][2] for net in signal])
    extraction_r = numpy.array([extraction[net][1] for net in signal]) - via_columns @ via_r
    kept = [routing.index(name) for name in kept_layers]
    capacitance = solve(columns, extraction_c, kept, platform_c[kept])
    resistance = solve(columns, extraction_r, kept, platform_r[kept])
    fit_c = columns @ capacitance
    fit_r = columns @ resistance + via_columns @ via_r
    print(f"rc: fit on {len(signal)} signal nets, residual C {numpy.std(extraction_c - fit_c):.3f} fF, "
          f"residual R {numpy.std(extraction_r + via_columns @ via_r - fit_r):.1f} ohm (rms)")
    print("rc: layer  length um  share  R ohm/um platform -> fitted  C fF/um platform -> fitted  C gap fF")
    for index, name in enumerate(routing):
        share = totals[name] / wire_total
        gap = totals[name] * (capacitance[index] - platform_c[index])
        note = "" if name in fitted_layers else "  (kept, too little wire)"
        print(f"rc: {name:5s} {totals[name]:10.0f} {100 * share:5.1f}%  {platform_r[index]:7.2f} -> "
              f"{resistance[index]:7.2f}   {platform_c[index]:.4f} -> {capacitance[index]:.4f}  "
              f"{gap:+9.0f}{note}")

    with open(layer_rc_file, "w") as stream:
        stream.write(f"# Per-layer wire RC of the global-route estimate, fitted to the extraction of run {RUN}\n")
        stream.write("# Generated by scripts/correlate_rc.tcl (make correlate-rc), do not edit.\n")
        stream.write("# Sourced after the platform's setRC.tcl, whose via values stand. The fit is on\n")
        stream.write("# each net's total R and C, so the sink delays of long buffer nets stay as the\n")
        stream.write("# global route's tree gives them.\n")
        for index, name in enumerate(routing):
            if name in fitted_layers:
                stream.write(f"set_layer_rc -layer {name} -resistance {resistance[index] / 1e3:.5e} "
                             f"-capacitance {capacitance[index]:.5e}\n")
    print(f"rc: wrote {layer_rc_file}")

    # Correlation of the layer model, platform and fitted values
    print("rc: nets    values    count  C ratio mean median p10 p90   R ratio mean median p10 p90  totals C R")
    for kind in ("signal", "clock"):
        chosen = [net for net, (net_kind, resistance, capacitance) in extraction.items()
                  if net_kind == kind and net in lengths and capacitance > MIN_CAP_FF and resistance > MIN_RES_OHM]
        if not chosen:
            fail(f"no {kind} nets to compare")
        wires = matrix(chosen, names, lengths, routing)
        via_part = matrix(chosen, names, lengths, cuts) @ via_r
        reference_c = numpy.array([extraction[net][2] for net in chosen])
        reference_r = numpy.array([extraction[net][1] for net in chosen])
        for label, unit_r, unit_c in (("platform", platform_r, platform_c), ("fitted", resistance, capacitance)):
            model_c = wires @ unit_c
            model_r = wires @ unit_r + via_part
            c_mean, c_median, c_low, c_high = spread(model_c / reference_c)
            r_mean, r_median, r_low, r_high = spread(model_r / reference_r)
            print(f"rc: {kind:7s} {label:9s} {len(chosen):6d}  {c_mean:.3f} {c_median:.3f} {c_low:.2f} {c_high:.2f}"
                  f"    {r_mean:.3f} {r_median:.3f} {r_low:.2f} {r_high:.2f}    "
                  f"{model_c.sum() / reference_c.sum():.3f} {model_r.sum() / reference_r.sum():.3f}")


def report(out_dir):
    extraction = read_nets(out_dir, "extraction")
    sources = {"platform": read_nets(out_dir, "estimate"), "fitted": read_nets(out_dir, "fitted")}
    print("rc: estimate's own wire C against extraction   count  C ratio mean median p10 p90  total")
    for kind in ("signal", "clock"):
        for label, nets in sources.items():
            chosen = [net for net, (net_kind, resistance, capacitance) in extraction.items()
                      if net_kind == kind and net in nets and capacitance > MIN_CAP_FF
                      and nets[net][2] > 0]
            if not chosen:
                fail(f"no {kind} nets to compare")
            c_ratios = [nets[net][2] / extraction[net][2] for net in chosen]
            total = sum(nets[net][2] for net in chosen) / sum(extraction[net][2] for net in chosen)
            c_mean, c_median, c_low, c_high = spread(c_ratios)
            print(f"rc: {kind:7s} {label:9s} {len(chosen):27d}  {c_mean:.3f} {c_median:.3f} {c_low:.2f} {c_high:.2f}"
                  f"  {total:.3f}")

    paths = {}
    for label in ("estimate", "fitted", "extraction"):
        paths[label] = {}
        for row in read_csv(os.path.join(out_dir, f"paths_{label}.csv")):
            entry = paths[label].setdefault(row["endpoint"], {"arcs": {}})
            if row["slack_ps"]:
                entry["slack"] = float(row["slack_ps"])
                entry["net_delay"] = float(row["net_delay_ps"])
            else:
                entry["arcs"][row["to"]] = (row["from"], float(row["arc_delay_ps"]))
    print("rc: setup at ss, slack and net delay in ps      platform        fitted    extraction")
    for endpoint, entry in paths["extraction"].items():
        platform = paths["estimate"][endpoint]
        fitted = paths["fitted"][endpoint]
        print(f"rc: {endpoint:44s} {platform['slack']:6.1f} {platform['net_delay']:6.1f}  "
              f"{fitted['slack']:6.1f} {fitted['net_delay']:6.1f}  {entry['slack']:6.1f} {entry['net_delay']:6.1f}")
    worst = next(iter(paths["extraction"]))
    print(f"rc: net arcs of the worst path, to {worst} (ps)    platform fitted extraction")
    for to, (source, delay) in paths["extraction"][worst]["arcs"].items():
        platform = paths["estimate"][worst]["arcs"].get(to, (None, float("nan")))[1]
        fitted = paths["fitted"][worst]["arcs"].get(to, (None, float("nan")))[1]
        print(f"rc:   {source:34s} -> {to:34s} {platform:6.2f} {fitted:6.2f} {delay:6.2f}")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "fit":
        fit(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3 and sys.argv[1] == "report":
        report(sys.argv[2])
    else:
        fail("usage: correlate_rc.py fit OUT_DIR LAYER_RC_FILE | report OUT_DIR")
