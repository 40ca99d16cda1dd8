#!/usr/bin/env python3
"""Build the run-time technology set-up from the installed ASAP7 kit."""

import argparse
import gzip
import json
import os
import re
import shutil
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
LEVELS = ("anomaly_slice", "anomaly_detector")
LAYER_RC = os.path.join(HERE, os.pardir, "rc", "layer_rc_%s.tcl")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIB_DIR = os.path.join(PLATFORM, "lib", "NLDM")
LEF_DIR = os.path.join(PLATFORM, "lef")

CORNERS = ("SS", "TT", "FF")
GROUPS = {"AO": "211120", "OA": "211120", "SIMPLE": "211120", "INVBUF": "220122", "SEQ": "220123"}
MACROS = ("fakeregfile_128x64", "fakeram_256x64")

# the extraction rules give M8 and M9 these resistances in kohm/um
TOP_METAL_R = {"M8": 8.4e-3, "M9": 8.9e-3}


def kit_lib(group, flavour, corner):
    stem = "asap7sc7p5t_%s_%s_%s_nldm_%s.lib" % (group, flavour, corner, GROUPS[group])
    path = os.path.join(LIB_DIR, stem)
    return path if os.path.exists(path) else path + ".gz"


def cell_lef(suffix):
    return os.path.join(LEF_DIR, "asap7sc7p5t_28_%s_1x_220121a.lef" % suffix)


def inputs(config):
    paths = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"), os.path.join(PLATFORM, "rcx_patterns.rules")]
    for flavour in config["suffix"]:
        paths.append(cell_lef(config["suffix"][flavour]))
        for corner in CORNERS:
            paths += [kit_lib(group, flavour, corner) for group in GROUPS]
    for macro in MACROS:
        paths += [os.path.join(LEF_DIR, macro + ".lef"), os.path.join(LIB_DIR, macro + ".lib")]
    return paths


def expand(config, section, key):
    part = config[section]
    return ["%s_ASAP7_75t_%s" % (base, config["suffix"][flavour]) for flavour in part["flavours"] for base in part[key]]


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def split_cells(text):
    """Header, [(name, body)], trailer of a Liberty library."""
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M)]
    if not starts:
        raise ValueError("no cell groups")
    braces = re.compile(r"[{}]")
    cells = []
    end = starts[0][0]
    for start, name in starts:
        if start < end:
            raise ValueError("cell %s starts inside another cell" % name)
        depth = 0
        for brace in braces.finditer(text, text.index("{", start)):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                end = brace.end() + 1
                break
        else:
            raise ValueError("cell %s has no end" % name)
        cells.append((name, text[start:end]))
    return text[:starts[0][0]], cells, text[end:]


def lef_macros(path):
    return set(re.findall(r"^MACRO\s+(\S+)", read_text(path), re.M))


def tcl_list(name, items):
    return "set %s {\n  %s\n}\n" % (name, "\n  ".join(items))


def check_layer_rc(path, rules):
    text = open(path).read()
    layers = dict(re.findall(r"^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance \S+", text, re.M))
    missing = ["M%d" % index for index in range(1, 10) if "M%d" % index not in layers]
    if missing:
        sys.exit("make_tech: %s has no R and C for %s" % (path, " ".join(missing)))
    rules_text = open(rules).read()
    for layer, expected in TOP_METAL_R.items():
        found = re.search(r"^Metal %s RESOVER 0\nDIST count \d+ width \S+\n\S+ \S+ \S+ (\S+)" % layer[1:], rules_text, re.M)
        if not found:
            sys.exit("make_tech: the rules have no resistance for %s" % layer)
        for value, origin in ((float(found.group(1)), "the rules"), (float(layers[layer]), path)):
            if abs(value - expected) > 0.01 * expected:
                sys.exit("make_tech: %s gives %s %g kohm/um, not %g" % (origin, layer, value, expected))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out")
    parser.add_argument("--list-inputs", action="store_true")
    args = parser.parse_args()

    with open(os.path.join(HERE, "cells.toml"), "rb") as handle:
        config = tomllib.load(handle)
    if args.list_inputs:
        print("\n".join(inputs(config)))
        return
    if not args.out:
        parser.error("--out is needed")

    roles = {
        "signal_cells": expand(config, "signal", "cells"),
        "tie_cells": expand(config, "tie", "cells"),
        "synthesis_flops": expand(config, "flops", "synthesis"),
        "scan_flops": expand(config, "flops", "scan"),
        "clock_buffers": expand(config, "clock", "buffers"),
        "clock_inverters": expand(config, "clock", "inverters"),
        "clock_gates": expand(config, "clock", "gates"),
        "hold_cells": expand(config, "hold", "cells"),
    }
    physical = {
        "tap_cell": expand(config, "physical", "tap"),
        "fill_cells": expand(config, "physical", "fill"),
    }
    listed = set(name for names in roles.values() for name in names)

    out = os.path.normpath(args.out)
    lib_out = os.path.join(out, "lib")
    if os.path.isdir(lib_out):
        shutil.rmtree(lib_out)
    os.makedirs(lib_out)

    # liberty copies that hold only the listed cells
    kit_cells = set()
    found = set()
    lib_files = {corner: [] for corner in CORNERS}
    flavour_of = {}
    area = {}
    for flavour, suffix in config["suffix"].items():
        for corner in CORNERS:
            for group in GROUPS:
                source = kit_lib(group, flavour, corner)
                header, cells, trailer = split_cells(read_text(source))
                keep = [body for name, body in cells if name in listed]
                kit_cells.update(name for name, body in cells)
                found.update(name for name, body in cells if name in listed)
                for name, body in cells:
                    flavour_of[name] = flavour
                    if name in listed and corner == "SS":
                        area[name] = float(re.search(r"\barea\s*:\s*([\d.]+)", body).group(1))
                if not keep:
                    continue
                target = os.path.join(lib_out, "asap7sc7p5t_%s_%s_%s.lib" % (group, flavour, corner))
                with open(target, "w") as handle:
                    handle.write(header + "".join(keep) + trailer)
                lib_files[corner].append(target)
    unknown = sorted(listed - found)
    if unknown:
        sys.exit("make_tech: not in the kit's Liberty: %s" % " ".join(unknown))

    lefs = {}
    for flavour, suffix in config["suffix"].items():
        lefs[suffix] = cell_lef(suffix)
    used_suffixes = sorted(set(config["suffix"][flavour] for part in config.values() if isinstance(part, dict) and "flavours" in part for flavour in part["flavours"]))
    lef_cells = set()
    for suffix in used_suffixes:
        lef_cells |= lef_macros(lefs[suffix])
    absent = sorted(name for names in list(roles.values()) + list(physical.values()) for name in names if name not in lef_cells)
    if absent:
        sys.exit("make_tech: not in the kit's LEF: %s" % " ".join(absent))

    # layer RC fitted to each level's extraction, margins and layers, checked and copied
    for level in LEVELS:
        check_layer_rc(LAYER_RC % level, os.path.join(PLATFORM, "rcx_patterns.rules"))
        shutil.copyfile(LAYER_RC % level, os.path.join(out, "layer_rc_%s.tcl" % level))
    for name in ("margins.tcl", "layers.tcl"):
        shutil.copyfile(os.path.join(HERE, name), os.path.join(out, name))

    with open(os.path.join(out, "cells.tcl"), "w") as handle:
        handle.write("# generated by flow/tech/make_tech.py from flow/tech/cells.toml\n")
        for name, items in list(roles.items()) + list(physical.items()):
            handle.write(tcl_list(name, items))
        handle.write(tcl_list("dont_use_cells", sorted(kit_cells - listed)))
        handle.write(tcl_list("slvt_cells", sorted(name for name in listed if flavour_of.get(name) == "SLVT")))
        handle.write("set slvt_limit_pct %s\n" % config["slvt_limit_pct"])

    with open(os.path.join(out, "cells.json"), "w") as handle:
        # macros by their LEF outline
        for macro in MACROS:
            width, height = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", read_text(os.path.join(LEF_DIR, macro + ".lef")), re.M).groups()
            area[macro] = round(float(width) * float(height), 4)
        json.dump(dict(roles, flavour={name: flavour_of[name] for name in sorted(listed)}, area=area,
                       macros=list(MACROS), slvt_limit_pct=config["slvt_limit_pct"]), handle, indent=1)

    with open(os.path.join(out, "tech.tcl"), "w") as handle:
        handle.write("# generated by flow/tech/make_tech.py\n")
        handle.write("set tech_dir %s\n" % out)
        handle.write("set tech_lef %s\n" % os.path.join(LEF_DIR, "asap7_tech_1x_201209.lef"))
        handle.write(tcl_list("cell_lefs", [lefs[suffix] for suffix in used_suffixes]))
        handle.write(tcl_list("macro_lefs", [os.path.join(LEF_DIR, macro + ".lef") for macro in MACROS]))
        handle.write(tcl_list("macro_libs", [os.path.join(LIB_DIR, macro + ".lib") for macro in MACROS]))
        handle.write("set macro_cells {%s}\n" % " ".join(MACROS))
        for corner in CORNERS:
            handle.write(tcl_list("lib_files(%s)" % corner, lib_files[corner]))
        handle.write("set rcx_rules %s\n" % os.path.join(PLATFORM, "rcx_patterns.rules"))
        handle.write("source [file join $tech_dir cells.tcl]\n")
        handle.write("source [file join $tech_dir margins.tcl]\n")
        handle.write("source [file join $tech_dir layers.tcl]\n")

    print("make_tech: %d cells listed, %d of the kit's dont_use, liberty in %s" % (len(listed), len(kit_cells - listed), lib_out))


if __name__ == "__main__":
    main()
