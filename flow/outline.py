"""Outline of the L-shaped block"""

import math
import os
import re

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72


def read_settings(path):
    """Read NAME = value lines of a make settings file; make's own references are left as text."""
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def setting(name, settings=None):
    source = os.environ if settings is None else settings
    if name not in source:
        raise SystemExit(f"setting {name} is missing")
    return source[name]


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def derive(macro_area, settings=None):
    """Die, core and notch in um from the cell area estimate and the utilization over the L."""
    utilization = float(setting("UTILIZATION_L_PCT", settings)) / 100
    cell_area = float(setting("PLACED_CELL_AREA_UM2", settings))
    aspect = float(setting("OUTLINE_ASPECT", settings))
    notch_width_fraction = float(setting("NOTCH_WIDTH_FRACTION", settings))
    notch_height_fraction = float(setting("NOTCH_HEIGHT_FRACTION", settings))
    margin_x = snap_down(float(setting("CORE_MARGIN_UM", settings)), SITE_WIDTH)
    margin_y = snap_down(float(setting("CORE_MARGIN_UM", settings)), ROW_HEIGHT)

    # size the L of the core, then its bounding box
    l_area = (cell_area + macro_area) / utilization
    box_area = l_area / (1 - notch_width_fraction * notch_height_fraction)
    width = math.sqrt(box_area * aspect)
    height = box_area / width

    # snap the core to whole sites and rows, and add the margin for the die
    core_width = round(width / SITE_WIDTH) * SITE_WIDTH
    core_height = round(height / ROW_HEIGHT) * ROW_HEIGHT
    die = (0.0, 0.0, round(core_width + 2 * margin_x, 3), round(core_height + 2 * margin_y, 3))
    core = (round(margin_x, 3), round(margin_y, 3), round(margin_x + core_width, 3), round(margin_y + core_height, 3))

    # cut the notch from the core on whole sites and rows, and from the die beyond the margin
    inner_x = core[0] + round(core_width * (1 - notch_width_fraction) / SITE_WIDTH) * SITE_WIDTH
    inner_y = core[1] + round(core_height * (1 - notch_height_fraction) / ROW_HEIGHT) * ROW_HEIGHT
    notch = (round(inner_x + margin_x, 3), round(inner_y + margin_y, 3), die[2], die[3])
    notch_keepout = (round(inner_x, 3), round(inner_y, 3), die[2], die[3])

    l_core_area = core_width * core_height - (core[2] - notch_keepout[0]) * (core[3] - notch_keepout[1])
    return {
        "die": die,
        "core": core,
        "notch": notch,
        "notch_keepout": notch_keepout,
        "l_core_area": l_core_area,
        "l_area_target": l_area,
        "margin": (margin_x, margin_y),
    }


def main():
    """Print the outline for a Tcl stage: die, core, notch and keep-out, one box a line."""
    import sys

    shape = derive(float(sys.argv[1]))
    for key in ("die", "core", "notch", "notch_keepout"):
        print(key, " ".join(f"{value:.3f}" for value in shape[key]))
    print("l_core_area", f"{shape['l_core_area']:.0f}")
    print("l_area_target", f"{shape['l_area_target']:.0f}")


if __name__ == "__main__":
    main()
