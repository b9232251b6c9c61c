#!/usr/bin/env python3
"""Figures of a level's timing views for the integration notes.

    python3 scripts/view_figures.py build/kratie_ccu/views/kratie_ccu_{slow,typical,fast}.lib

For each view: the clock pins' min_clock_tree_path and max_clock_tree_path
(rise), and for each interface (the port name up to its first underscore)
the worst setup and hold constraint of its inputs and the latest and
earliest clock-to-output of its outputs at a 10 fF load, interpolated
linearly in the view's load table. Scan ports are left out. A view without
any of these sections, or a line of a timing group that is not understood,
stops the script with an error.
"""

import re
import sys

LOAD_FF = 10.0


def fail(message):
    print(f"FAIL view_figures: {message}")
    sys.exit(1)


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace(" ", "").split(",") if value]


def at_load(index, values, load):
    if len(index) != len(values) or len(index) < 2:
        fail(f"a table of {len(values)} values on {len(index)} loads")
    for low in range(len(index) - 1):
        if index[low] <= load <= index[low + 1]:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    fail(f"load {load} fF lies outside the table {index}")


def read_view(path):
    """Pins with their direction and timing groups."""
    pins = {}
    pin = None
    timing = None
    table = None
    depth = 0
    pin_depth = timing_depth = table_depth = None
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            text = line.strip()
            match = re.match(r'pin\("?([^")]+)"?\)\s*\{', text)
            if match:
                pin = {"name": match.group(1), "direction": None, "timing": []}
                pins[pin["name"]] = pin
                pin_depth = depth
            elif pin is not None and text.startswith("direction :"):
                pin["direction"] = text.split(":")[1].strip(" ;")
            elif pin is not None and text.startswith("timing()"):
                timing = {"related": None, "type": None, "tables": {}}
                pin["timing"].append(timing)
                timing_depth = depth
            elif timing is not None:
                if text.startswith("related_pin :"):
                    timing["related"] = text.split(":")[1].strip(' ;"')
                elif text.startswith("timing_type :"):
                    timing["type"] = text.split(":")[1].strip(" ;")
                elif text.startswith("timing_sense :") or text.startswith("when :"):
                    pass
                else:
                    match = re.match(r"(\w+)\((\w+)\)\s*\{", text)
                    if match:
                        table = {"index": None, "values": None}
                        timing["tables"][match.group(1)] = table
                        table_depth = depth
                    elif table is not None and text.startswith("index_1("):
                        table["index"] = numbers(text[len("index_1("):].rstrip(");"))
                    elif table is not None and text.startswith("values("):
                        table["values"] = numbers(text[len("values("):].rstrip(");"))
                    elif text not in ("}", ""):
                        fail(f"{path}:{number}: not understood: {text}")
            depth += text.count("{") - text.count("}")
            if table is not None and depth <= table_depth:
                table = None
            if timing is not None and depth <= timing_depth:
                timing = None
            if pin is not None and depth <= pin_depth:
                pin = None
    return pins


def figures(path):
    pins = read_view(path)
    if not pins:
        fail(f"no pin in {path}")
    print(f"view {path}")
    clocks = 0
    for pin in pins.values():
        tree = {t["type"]: t["tables"]["cell_rise"]["values"][0] for t in pin["timing"]
                if t["type"] in ("min_clock_tree_path", "max_clock_tree_path")}
        if tree:
            if len(tree) != 2:
                fail(f"{pin['name']} has only {list(tree)}")
            clocks += 1
            print(f"  clock {pin['name']}: tree path {tree['min_clock_tree_path']:.1f} to "
                  f"{tree['max_clock_tree_path']:.1f} ps (rise)")
    if clocks == 0:
        fail(f"no clock tree path in {path}")

    groups = {}
    for pin in pins.values():
        name = pin["name"]
        if name.startswith("scan_") or "_" not in name:
            continue
        group = groups.setdefault(name.split("_")[0] + "_*", {})
        for timing in pin["timing"]:
            kind = timing["type"]
            if kind in ("setup_rising", "hold_rising"):
                worst = max(table["values"][0] for table in timing["tables"].values())
                key = kind.split("_")[0]
                if worst > group.get(key, (float("-inf"), ""))[0]:
                    group[key] = (worst, name)
            elif kind == "rising_edge":
                delays = [at_load(timing["tables"][edge]["index"], timing["tables"][edge]["values"], LOAD_FF)
                          for edge in ("cell_rise", "cell_fall")]
                if max(delays) > group.get("latest", (float("-inf"), ""))[0]:
                    group["latest"] = (max(delays), name)
                if min(delays) < group.get("earliest", (float("inf"), ""))[0]:
                    group["earliest"] = (min(delays), name)
    for group, worst in sorted(groups.items()):
        parts = []
        for key, label in (("setup", "setup"), ("hold", "hold"), ("latest", "clock to output, latest"),
                           ("earliest", "clock to output, earliest")):
            if key in worst:
                parts.append(f"{label} {worst[key][0]:.1f} ps ({worst[key][1]})")
        print(f"  {group}: " + "; ".join(parts))


def main():
    if len(sys.argv) < 2:
        fail("name one or more views")
    for path in sys.argv[1:]:
        figures(path)
    print(f"PASS view_figures: {len(sys.argv) - 1} views read")


if __name__ == "__main__":
    main()
