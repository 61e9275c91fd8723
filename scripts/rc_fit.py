# Layer resistance and capacitance fitted to extraction

import argparse
import csv
import sys

import numpy

# the platform's values (setRC.tcl), per um
PLATFORM = {
    "M2": (4.62311e-02, 1.84542e-01), "M3": (3.63251e-02, 1.53955e-01), "M4": (2.03083e-02, 1.89434e-01),
    "M5": (1.93005e-02, 1.71593e-01), "M6": (1.18619e-02, 1.76146e-01), "M7": (1.25311e-02, 1.47030e-01),
}
LAYERS = list(PLATFORM)

parser = argparse.ArgumentParser()
parser.add_argument("csv", help="output of scripts/rc_correlation.tcl")
args = parser.parse_args()

nets, endpoints = [], []
with open(args.csv) as handle:
    rows = csv.reader(handle)
    header = next(rows)
    for row in rows:
        if row[0] == "net":
            nets.append(dict(zip(header, row)))
        elif row[0] == "endpoint":
            endpoints.append((row[1], float(row[4]), float(row[6])))
        else:
            print(f"FAIL unparsed line: {','.join(row)}")
            sys.exit(1)
if not nets:
    print("FAIL no net in the file")
    sys.exit(1)
missing = [layer for layer in LAYERS if layer not in header]
if missing:
    print(f"FAIL no length column for {' '.join(missing)}")
    sys.exit(1)
print(f"rc_fit: {len(nets)} nets, {len(endpoints)} endpoints")

# capacitance over every routed signal net
signal = [net for net in nets if net["type"] == "SIGNAL" and float(net["extracted_cap"]) > 0]
lengths = numpy.array([[float(net[layer]) for layer in LAYERS] for net in signal])
estimate = numpy.array([float(net["estimate_cap"]) for net in signal])
extracted = numpy.array([float(net["extracted_cap"]) for net in signal])
routed = lengths.sum(axis=1) > 0
print(f"signal nets {len(signal)}, routed by global routing {int(routed.sum())}, "
      f"wire capacitance estimate / extracted {estimate.sum() / extracted.sum():.3f}")
cap_fit, *_ = numpy.linalg.lstsq(lengths[routed], extracted[routed], rcond=None)
cap_est, *_ = numpy.linalg.lstsq(lengths[routed], estimate[routed], rcond=None)

# resistance over two-pin nets, where the sum of the network is the path
two = [index for index, net in enumerate(signal) if int(net["pins"]) == 2 and routed[index]]
res_est = numpy.array([float(signal[index]["estimate_res"]) for index in two])
res_ext = numpy.array([float(signal[index]["extracted_res"]) for index in two])
res_fit, *_ = numpy.linalg.lstsq(lengths[two], res_ext, rcond=None)
res_fit_est, *_ = numpy.linalg.lstsq(lengths[two], res_est, rcond=None)
print(f"two-pin nets {len(two)}, wire resistance estimate / extracted {res_est.sum() / max(res_ext.sum(), 1e-30):.3f}")

print(f"{'layer':6s} {'length um':>10s} {'C est/um':>10s} {'C ext/um':>10s} {'ratio':>6s} {'R est/um':>10s} {'R ext/um':>10s} {'ratio':>6s}")
for index, layer in enumerate(LAYERS):
    total = lengths[routed][:, index].sum()
    cap_ratio = cap_est[index] / cap_fit[index] if cap_fit[index] else float("nan")
    res_ratio = res_fit_est[index] / res_fit[index] if res_fit[index] else float("nan")
    print(f"{layer:6s} {total:10.0f} {cap_est[index]:10.3e} {cap_fit[index]:10.3e} {cap_ratio:6.2f} "
          f"{res_fit_est[index]:10.3e} {res_fit[index]:10.3e} {res_ratio:6.2f}")

# endpoint slack under each parasitic source
both = [(name, before, after) for name, before, after in endpoints if not numpy.isnan(before) and not numpy.isnan(after)]
if both:
    gap = numpy.array([after - before for _, before, after in both])
    print(f"endpoints timed under 20 ps by both: {len(both)}; extracted minus estimate: mean {gap.mean():.1f} ps, "
          f"10th percentile {numpy.percentile(gap, 10):.1f}, median {numpy.median(gap):.1f}, 90th {numpy.percentile(gap, 90):.1f}")
for limit in (0.0, -10.0):
    before = sum(1 for _, value, _ in endpoints if not numpy.isnan(value) and value < limit)
    after = sum(1 for _, _, value in endpoints if not numpy.isnan(value) and value < limit)
    print(f"endpoints under {limit:+.0f} ps: {before} with the estimate, {after} extracted")
