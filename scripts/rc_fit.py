#!/usr/bin/env python3
"""Per-layer resistance and capacitance for global-route estimates, fitted to sign-off's extraction."""

import argparse
import os
import sys
import textwrap

import numpy

LAYERS = ["met1", "met2", "met3", "met4"]
CUTS = ["mcon", "via", "via2", "via3", "via4"]


def spef_totals(path):
    """Total capacitance (fF) and the sum of resistances (ohm) of each net of a SPEF file."""
    if not os.path.isfile(path):
        sys.exit(f"rc_fit: {path} does not exist")
    names = {}
    totals = {}
    net = None
    section = None
    capacitance_scale = resistance_scale = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                capacitance_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                resistance_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1]).replace("\\", "")
                net = [name, float(fields[2]) * capacitance_scale, 0.0]
                section = None
            elif net is None:
                if line.startswith("*") and line[1:2].isdigit():
                    key, name = line.split()[:2]
                    names[key] = name
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                totals[net[0]] = (net[1], net[2])
                net = None
            elif line.startswith("*"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    net[2] += float(fields[3]) * resistance_scale
    if capacitance_scale is None or resistance_scale is None or not totals:
        sys.exit(f"rc_fit: {path} has no units or no nets")
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--units", required=True, help="folder of rc_unit_spef.tcl's files")
    parser.add_argument("--signoff", required=True, help="sign-off's SPEF file of the slow corner, which is fitted")
    parser.add_argument("--check", action="append", default=[], help="another SPEF file to hold the fit against")
    parser.add_argument("--cut", action="append", required=True, metavar="CUT=OHMS",
                        help="sign-off's resistance of a cut")
    parser.add_argument("--cap-scale", type=float, default=1.0, help="factor on the fitted capacitances")
    parser.add_argument("--res-scale", type=float, default=1.0, help="factor on the fitted wire resistances")
    parser.add_argument("--resistance", action="append", default=[], metavar="LAYER=OHMS",
                        help="wire resistance of a layer in ohm per um, in place of the fitted one")
    parser.add_argument("--clock-layer", help="layer whose values the clock tree's wire estimate takes")
    parser.add_argument("--min-length", type=float, default=20.0, help="shortest estimated net fitted, um")
    parser.add_argument("--long", type=float, default=200.0, help="shortest net counted as long, um")
    parser.add_argument("--source", required=True, help="the layout and run that the files come from, for the header")
    parser.add_argument("--output", required=True, help="the Tcl file of set_layer_rc lines")
    arguments = parser.parse_args()

    cut_ohms = {}
    for item in arguments.cut:
        cut, _, value = item.partition("=")
        cut_ohms[cut] = float(value)
    if sorted(cut_ohms) != sorted(CUTS):
        sys.exit(f"rc_fit: give the resistance of each of {', '.join(CUTS)}")

    # Read what the estimate sees of each net at unit values
    units = {}
    for unit in LAYERS + CUTS:
        path = os.path.join(arguments.units, unit + ".spef")
        units[unit] = spef_totals(path)
        print(f"rc_fit: read {path}")

    # Per net: the lengths that the estimate prices for capacitance and for resistance, and its cut counts
    signoff = spef_totals(arguments.signoff)
    print(f"rc_fit: read {arguments.signoff}")
    nets = sorted(name for name in signoff if all(name in units[unit] for unit in LAYERS + CUTS))
    missing = len(signoff) - len(nets)
    if missing > 0.01 * len(signoff):
        sys.exit(f"rc_fit: {missing} of {len(signoff)} nets of {arguments.signoff} have no estimate")
    cap_length = numpy.array([[units[layer][net][0] for layer in LAYERS] for net in nets])
    res_length = numpy.array([[units[layer][net][1] for layer in LAYERS] for net in nets])
    cut_count = numpy.array([[units[cut][net][1] for cut in CUTS] for net in nets])
    cut_resistance = cut_count @ numpy.array([cut_ohms[cut] for cut in CUTS])

    # Fit capacitance and wire resistance by least squares, with sign-off's own cut resistances
    capacitance = numpy.array([signoff[net][0] for net in nets])
    resistance = numpy.array([signoff[net][1] for net in nets])
    fitted = cap_length.sum(axis=1) >= arguments.min_length
    per_um_cap = numpy.linalg.lstsq(cap_length[fitted], capacitance[fitted], rcond=None)[0]
    per_um_res = numpy.linalg.lstsq(res_length[fitted], (resistance - cut_resistance)[fitted], rcond=None)[0]
    if min(per_um_cap) <= 0 or min(per_um_res) <= 0:
        sys.exit(f"rc_fit: a fitted value is not positive: {per_um_cap} {per_um_res}")
    print(f"rc_fit: {fitted.sum()} nets fitted")
    per_um_cap *= arguments.cap_scale
    per_um_res *= arguments.res_scale
    given = {}
    for item in arguments.resistance:
        layer, _, value = item.partition("=")
        if layer not in LAYERS:
            sys.exit(f"rc_fit: {layer} is none of {', '.join(LAYERS)}")
        given[layer] = float(value)
        print(f"rc_fit: {layer} fitted {per_um_res[LAYERS.index(layer)]:.4f} ohm/um, given {given[layer]:.4f}")
        per_um_res[LAYERS.index(layer)] = given[layer]

    # Report the fit on the long nets: sign-off's value over the estimate's
    long = cap_length.sum(axis=1) >= arguments.long
    estimate_cap = cap_length[long] @ per_um_cap
    estimate_res = res_length[long] @ per_um_res + cut_resistance[long]
    for path in [arguments.signoff] + arguments.check:
        other = signoff if path == arguments.signoff else spef_totals(path)
        long_nets = [net for net, keep in zip(nets, long) if keep]
        cap_ratio = numpy.array([other[net][0] for net in long_nets]) / estimate_cap
        res_ratio = numpy.array([other[net][1] for net in long_nets]) / estimate_res
        for label, ratio in (("capacitance", cap_ratio), ("resistance", res_ratio), ("product", cap_ratio * res_ratio)):
            low, median, high = numpy.percentile(ratio, [5, 50, 95])
            print(f"rc_fit: {os.path.basename(path)} over the estimate, {long.sum()} nets from {arguments.long:g} um, "
                  f"{label}: mean {ratio.mean():.3f}, 5% {low:.3f}, median {median:.3f}, 95% {high:.3f}")

    # Placement estimates take one value per um, weighted by the layers' share of the estimate
    share = res_length.sum(axis=0) / res_length.sum()
    if given:
        note = (f"Layers in pF and kohm per um. Capacitance is fitted to sign-off's extraction of the slow corner by "
                f"least squares over {fitted.sum()} nets, times {arguments.cap_scale:g}. Resistance of "
                f"{', '.join(sorted(given))} is given: the fitted one describes the router moving wires off "
                "their global-route layer more than the layers themselves.")
    else:
        note = (f"Layers in pF and kohm per um, fitted to sign-off's extraction of the slow corner by least squares "
                f"over {fitted.sum()} nets, with the capacitance times {arguments.cap_scale:g} and the resistance times "
                f"{arguments.res_scale:g}.")
    note += (" Every corner takes these values, because values that differ by corner turn global-route estimates "
             "to gcell centers, which fit worse.")
    lines = ["# Wire parasitics for estimates", f"# Generated by scripts/rc_fit.py from {arguments.source}", ""]
    lines += ["# " + line for line in textwrap.wrap(note, 108)]
    for layer, cap, res in zip(LAYERS, per_um_cap, per_um_res):
        print(f"rc_fit: {layer} {cap:.4f} fF/um, {res:.4f} ohm/um, {share[LAYERS.index(layer)]:.3f} of the length")
        lines.append(f"set_layer_rc -layer {layer} -capacitance {cap * 1e-3:.4e} -resistance {res * 1e-3:.4e}")
    lines.append("")
    lines.append("# Sign-off's cut resistances")
    for cut in CUTS:
        lines.append(f"set_layer_rc -via {cut} -resistance {cut_ohms[cut] * 1e-3:.4e}")
    lines.append("")
    lines.append("# Placement wires at the mean of the layers, weighted by their share of the estimated length")
    signal = "-signal " if arguments.clock_layer else ""
    lines.append(f"set_wire_rc {signal}-capacitance {share @ per_um_cap * 1e-3:.4e} -resistance {share @ per_um_res * 1e-3:.4e}")
    if arguments.clock_layer:
        lines.append("")
        lines.append(f"# Clock wires on {arguments.clock_layer}, the lowest layer of the tree's routes")
        lines.append(f"set_wire_rc -clock -layer {arguments.clock_layer}")

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"rc_fit: wrote {arguments.output}")


if __name__ == "__main__":
    main()
