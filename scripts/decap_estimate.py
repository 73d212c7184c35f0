#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

DECAP = re.compile(r"DECAPx(\d+)\w*_ASAP7_75t_(R|L|SL)$")

# layer numbers from the platform's KLayout layer properties (KLayout/asap7.lyp),
# the same as the inputs of its DRC deck (drc/asap7.lydrc)
FIN = (2, 0)
GATE = (7, 0)
ACTIVE = (11, 0)

# Fin height, fin thickness and EOT in um are hfin, tfin and eot of the kit's
# BSIM-CMG model cards (ASAP SS, TT and FF models v1.0), the same for every
# flavour. The cards carry the device assumptions of Clark et al., "ASAP7: A
# 7-nm finFET predictive process design kit", Microelectronics Journal 53
# (2016), on the transistor electrical assumptions.
MODEL_CARDS = {
    "SS": (0.030, 0.006, 0.00125),
    "TT": (0.032, 0.0065, 0.001),
    "FF": (0.034, 0.007, 0.00075),
}
OXIDE_PERMITTIVITY = 3.9 * 8.854e-3


def fail(message):
    sys.exit(f"decap: error: {message}")


def count_decaps(path):
    counts = Counter()
    section = False
    with open(path) as stream:
        for line in stream:
            if not section:
                section = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return counts
            words = line.split()
            if len(words) > 2 and words[0] == "-" and DECAP.match(words[2]):
                counts[words[2]] += 1
    fail(f"{path}: no COMPONENTS section" if not section else f"{path}: COMPONENTS not closed")


def kit_file(platform, pattern):
    found = sorted(platform.glob(pattern))
    if len(found) != 1:
        fail(f"{platform}/{pattern}: {len(found)} files")
    return found[0]


def lef_sizes(path):
    sizes = {}
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = float(words[1]) * float(words[3])
    return sizes


# Channel is ACTIVE and GATE, as the kit's Design Rule Manual defines it
# (section 1.2.2, Notes On Conventions). Gates run north-south, so the
# east-west extent of each fin under a gate is its gate length.
def gate_lengths(layout, master):
    cell = layout.cell(master)
    if cell is None:
        fail(f"{master} not in the kit GDS")
    fin, gate, active = (
        db.Region(cell.begin_shapes_rec(layout.layer(*layer))) for layer in (FIN, GATE, ACTIVE)
    )
    channel = gate & active
    fins = channel & fin
    lengths = [piece.bbox().width() * layout.dbu for piece in fins.each()]
    if channel.area() == 0 or not lengths:
        fail(f"{master}: no fin under a gate in the kit GDS")
    return channel.area() * layout.dbu ** 2, lengths


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
parser.add_argument("--power-mw", type=float)
parser.add_argument("--volts", type=float)
parser.add_argument("--freq-ghz", type=float)
parser.add_argument("--droop-percent", type=float, default=5.0)
parser.add_argument("--corner", choices=MODEL_CARDS, default="TT")
args = parser.parse_args()
supply = (args.power_mw, args.volts, args.freq_ghz)
if any(supply) and not all(supply):
    fail("--power-mw, --volts and --freq-ghz go together")

counts = count_decaps(args.def_file)
if not counts:
    fail(f"{args.def_file}: no DECAPx*_ASAP7_75t_{{R,L,SL}} instances")

# kit views per flavour
platform = Path(args.platform)
layouts = {}
sizes = {}
for flavour in sorted({DECAP.match(master)[2] for master in counts}):
    layouts[flavour] = db.Layout()
    layouts[flavour].read(str(kit_file(platform, f"gds/asap7sc7p5t_28_{flavour}_*.gds")))
    sizes.update(lef_sizes(kit_file(platform, f"lef/asap7sc7p5t_28_{flavour}_1x_*.lef")))

# per master figures
fin_height, fin_thickness, eot = MODEL_CARDS[args.corner]
fin_width = 2 * fin_height + fin_thickness
gate_capacitance = OXIDE_PERMITTIVITY / eot
rows = []
for master in sorted(counts, key=lambda name: (int(DECAP.match(name)[1]), name)):
    channel, lengths = gate_lengths(layouts[DECAP.match(master)[2]], master)
    if master not in sizes:
        fail(f"{master} has no SIZE in the kit LEF")
    gate = sum(lengths) * fin_width
    cell_fF = gate * gate_capacitance
    if cell_fF <= 0:
        fail(f"{master}: zero gate area")
    rows.append((master, counts[master], sizes[master], channel, lengths, gate, cell_fF))

# per master table
print(f"decap: ESTIMATE of decap capacitance at {args.corner}, gate oxide only")
print(f"decap: {'master':<22} {'count':>8} {'cell_um2':>9} {'chan_um2':>9} {'fins':>5} {'gate_um2':>9} {'cell_fF':>8}")
total_count = total_area = total_fF = 0
all_lengths = []
for master, count, size, channel, lengths, gate, cell_fF in rows:
    print(f"decap: {master:<22} {count:>8} {size:>9.4f} {channel:>9.5f} {len(lengths):>5} {gate:>9.5f} {cell_fF:>8.3f}")
    total_count += count
    total_area += count * size
    total_fF += count * cell_fF
    all_lengths += lengths

# totals
print(f"decap: total {total_count} cells, {total_area:.2f} um2, {total_fF / 1000:.4g} pF (ESTIMATE)")
print(f"decap: gate length {min(all_lengths) * 1000:.1f} to {max(all_lengths) * 1000:.1f} nm as drawn in the kit GDS")
print(f"decap: fin height {fin_height * 1000:g} nm, fin thickness {fin_thickness * 1000:g} nm, EOT {eot * 1000:g} nm from the kit {args.corner} model cards")
print(f"decap: gate width {fin_width * 1000:g} nm per fin, Cox {gate_capacitance:.1f} fF/um2")
print("decap: not counted are overlap and fringe capacitance, the inversion layer depth and bias dependence")

# charge per cycle
if all(supply):
    cycle_pC = args.power_mw / (args.volts * args.freq_ghz)
    droop = args.droop_percent / 100 * args.volts
    decap_pC = total_fF / 1000 * droop
    print(f"decap: {args.power_mw:g} mW at {args.volts:g} V and {args.freq_ghz:g} GHz draws {cycle_pC:.4g} pC per cycle")
    print(f"decap: decap gives {decap_pC:.4g} pC at {args.droop_percent:g}% droop ({droop * 1000:.1f} mV), {decap_pC / cycle_pC:.3g} x the charge per cycle (ESTIMATE)")
