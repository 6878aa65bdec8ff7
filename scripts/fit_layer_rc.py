#!/usr/bin/env python3
"""Fit wire capacitance per routing layer to an extracted design.

Reads the table written by scripts/net_rc.tcl and prints set_layer_rc and
set_wire_rc lines for flow/scripts/set_rc.tcl. Resistances stay the kit's.
"""
import argparse
import csv
import sys

import numpy as np

KIT_RESISTANCE = {  # kohm/um, from the platform's setRC.tcl
    "Metal1": 8.54576e-03,
    "Metal2": 2.53519e-03,
    "Metal3": 1.54329e-03,
    "Metal4": 6.31424e-04,
    "Metal5": 6.84051e-04,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--min-length", type=float, default=20.0)
    args = parser.parse_args()

    with open(args.table) as stream:
        rows = list(csv.reader(stream))
    header, rows = rows[0], rows[1:]
    layers = header[3:]
    lengths = np.array([[float(value) for value in row[3:]] for row in rows])
    caps = np.array([float(row[2]) for row in rows])
    keep = lengths.sum(axis=1) >= args.min_length
    if keep.sum() < 1000:
        sys.exit(f"fit_layer_rc: only {keep.sum()} routed nets, too few to fit")

    used = [index for index, _ in enumerate(layers) if lengths[keep, index].sum() > 1000.0]
    fit, *_ = np.linalg.lstsq(lengths[keep][:, used], caps[keep], rcond=None)
    if (fit <= 0).any():
        sys.exit("fit_layer_rc: a layer came out with no capacitance")

    print(f"# {keep.sum()} nets of at least {args.min_length:.0f} um")
    for index, value in zip(used, fit):
        layer = layers[index]
        resistance = KIT_RESISTANCE.get(layer)
        if resistance is None:
            print(f"# {layer}: {value:.5e} pF/um, left to the technology LEF")
            continue
        print(f"set_layer_rc -layer {layer} -resistance {resistance:.5e} -capacitance {value:.5e}")
    average = caps[keep].sum() / lengths[keep][:, used].sum()
    print(f"# mean over the routed wire: {average:.5e} pF/um")


if __name__ == "__main__":
    main()
