"""Density of a layout's fill-rule layers, over the whole die and in the density deck's windows.

python3 scripts/gds_density.py GDS [TOP]
"""

import multiprocessing
import sys

import klayout.db as db

# layer: (material (layer, datatype) list, global minimum, global maximum, window minimum, window maximum)
RULES = {
    "Activ": ([(1, 0), (1, 20), (1, 22)], 0.35, 0.55, 0.25, 0.65),
    "GatPoly": ([(5, 0), (5, 22)], 0.15, None, None, None),
    "Metal1": ([(8, 0), (8, 22)], 0.35, 0.60, 0.25, 0.75),
    "Metal2": ([(10, 0), (10, 22)], 0.35, 0.60, 0.25, 0.75),
    "Metal3": ([(30, 0), (30, 22)], 0.35, 0.60, 0.25, 0.75),
    "Metal4": ([(50, 0), (50, 22)], 0.35, 0.60, 0.25, 0.75),
    "Metal5": ([(67, 0), (67, 22)], 0.35, 0.60, 0.25, 0.75),
    "TopMetal1": ([(126, 0), (126, 22)], 0.25, 0.70, None, None),
    "TopMetal2": ([(134, 0), (134, 22)], 0.25, 0.70, None, None),
}
SLITS = {name: (layers[0][0], 24) for name, (layers, *_) in RULES.items() if name.startswith(("Metal", "Top"))}
WINDOW, STEP, PIXEL = 800.0, 400.0, 10.0
WORKERS = 4


def starts(length):
    """Window origins along one side: every step from the edge, and one flush with the far edge."""
    found = [step * STEP for step in range(int((length - WINDOW) // STEP) + 1)]
    if found[-1] + WINDOW < length:
        found.append(length - WINDOW)
    return found


def material(layout, top, name):
    region = db.Region()
    for number, purpose in RULES[name][0]:
        index = layout.find_layer(number, purpose)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    if name in SLITS and (index := layout.find_layer(*SLITS[name])) is not None:
        region -= db.Region(top.begin_shapes_rec(index))
    return region.merged()


def measure(name):
    """Area of the layer in each pixel of the die, in um2."""
    layout, top = LOADED["layout"], LOADED["top"]
    die = top.dbbox()
    pixel = round(PIXEL / layout.dbu)
    origin = db.Point(round(die.left / layout.dbu), round(die.bottom / layout.dbu))
    grid = material(layout, top, name).rasterize(origin, db.Vector(pixel, pixel), round(die.width() / PIXEL), round(die.height() / PIXEL))
    return name, [[value * layout.dbu ** 2 for value in row] for row in grid]


LOADED = {}


def main():
    LOADED["layout"] = layout = db.Layout()
    layout.read(sys.argv[1])
    LOADED["top"] = top = layout.cell(sys.argv[2]) if len(sys.argv) > 2 else layout.top_cell()
    die = top.dbbox()
    width, height = die.width(), die.height()
    with multiprocessing.get_context("fork").Pool(WORKERS) as pool:
        measured = dict(pool.map(measure, RULES))
    print(f"die {width:.2f} x {height:.2f} um, windows {WINDOW:.0f} um at a step of {STEP:.0f}")
    print(f"{'layer':10} {'global':>8} {'limits':>11} {'window min':>11} {'window max':>11} {'limits':>11} {'windows out':>12}")
    failed = 0
    for name, (_, low, high, window_low, window_high) in RULES.items():
        cells = measured[name]
        total = sum(map(sum, cells)) / (width * height)
        line = f"{name:10} {100 * total:7.2f}% {100 * low:4.0f}-{100 * (high or 1):3.0f}%"
        failed += total < low or (high is not None and total > high)
        if window_low is not None:
            span = round(WINDOW / PIXEL)
            densities = []
            for y in starts(height):
                for x in starts(width):
                    row, column = round(y / PIXEL), round(x / PIXEL)
                    area = sum(sum(cells[at][column:column + span]) for at in range(row, row + span))
                    densities.append((area / WINDOW ** 2, x, y))
            low_window, high_window = min(densities), max(densities)
            out = [one for one in densities if one[0] < window_low or one[0] > window_high]
            failed += bool(out)
            line += (f" {100 * low_window[0]:10.2f}% {100 * high_window[0]:10.2f}% {100 * window_low:4.0f}-{100 * window_high:3.0f}%"
                     f" {len(out):5d} of {len(densities)}")
            for density, x, y in out[:4]:
                line += f"\n{'':12}window at ({x:.0f}, {y:.0f}): {100 * density:.2f}%"
        print(line)
    print("density rules " + ("missed" if failed else "met"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
