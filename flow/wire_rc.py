#!/usr/bin/env python3
"""Fit of the routing layers' wire capacitance to the sign-off extraction.

Reads the CSV files that flow/wire_rc.tcl writes, one per run, and fits the extracted wire
capacitance of each net as a sum over layers of capacitance per um times routed length.
"""
import csv
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
PLATFORM = {"Metal2": 1.69121e-4, "Metal3": 1.82832e-4, "Metal4": 1.66454e-4, "Metal5": 8.57431e-5}


def load(path):
    lengths, capacitance = [], []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            length = [float(row[layer]) for layer in LAYERS]
            if sum(length) < 5.0:
                continue
            lengths.append(length)
            capacitance.append(float(row["extracted_pf"]))
    if not lengths:
        sys.exit(f"{path}: no routed nets")
    return np.array(lengths), np.array(capacitance)


def report(name, lengths, capacitance, fit):
    platform = lengths @ np.array([PLATFORM[layer] for layer in LAYERS])
    fitted = lengths @ fit
    metal5 = lengths[:, 3] > 0.6 * lengths.sum(axis=1)
    print(f"{name}: {len(capacitance)} nets, extracted over estimate {capacitance.sum() / platform.sum():.3f} "
          f"with the platform's layers, {capacitance.sum() / fitted.sum():.3f} with the fit; "
          f"{metal5.sum()} nets mostly on Metal5: {capacitance[metal5].sum() / platform[metal5].sum():.3f} "
          f"and {capacitance[metal5].sum() / fitted[metal5].sum():.3f}; "
          f"mean {capacitance.sum() / lengths.sum() * 1e3:.4f} fF/um")


runs = {path: load(path) for path in sys.argv[1:]}
if not runs:
    sys.exit("usage: wire_rc.py RUN.csv ...")
for path, (lengths, capacitance) in runs.items():
    fit = np.linalg.lstsq(lengths, capacitance, rcond=None)[0]
    print(f"{path}: " + ", ".join(f"{layer} {value * 1e3:.4f} fF/um" for layer, value in zip(LAYERS, fit)))
lengths = np.vstack([run[0] for run in runs.values()])
capacitance = np.concatenate([run[1] for run in runs.values()])
fit = np.linalg.lstsq(lengths, capacitance, rcond=None)[0]
print("all runs: " + ", ".join(f"{layer} {value:.5e} pF/um" for layer, value in zip(LAYERS, fit)))
for path, (run_lengths, run_capacitance) in runs.items():
    report(path, run_lengths, run_capacitance, fit)
