#!/usr/bin/env python3
# Abstract and macro place comparison of sched

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
DEFAULTS = {
    "lef": ("ABSTRACT_LEF", "build/sched_950/views/sched.lef"),
    "reference_lef": ("ABSTRACT_REFERENCE_LEF", "build/eco_1/views/sched.lef"),
    "def": ("ABSTRACT_DEF", "build/sched_950/final/6_final.def"),
    "reference_def": ("ABSTRACT_REFERENCE_DEF", "build/eco_1/final/6_final.def"),
}
SHOWN = 10

differences = []


class Unreadable(Exception):
    pass


def say(message):
    print(f"check_abstract: {message}", flush=True)


def differ(message):
    differences.append(message)
    say(f"FAIL: {message}")


def default_path(key):
    variable, path = DEFAULTS[key]
    return os.environ.get(variable, str(ROOT / path))


# Split a LEF file into statements, each a list of words and its line number
# The openers and END lines of a group carry no semicolon, so each of them
# is a statement of its own line.
OPENERS = ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS")


def lef_statements(path):
    statements = []
    words = []
    start = 0
    with open(path, errors="replace") as channel:
        for number, line in enumerate(channel, 1):
            tokens = line.split("#", 1)[0].split()
            if not tokens:
                continue
            if not words and tokens[0] in OPENERS and ";" not in tokens:
                statements.append((tokens, number))
                continue
            for word in tokens:
                if not words:
                    start = number
                words.append(word)
                if word == ";":
                    statements.append((words[:-1], start))
                    words = []
    if words:
        raise Unreadable(f"{path}: statement from line {start} has no end")
    return statements


def to_units(text, scale, where):
    try:
        return round(float(text) * scale)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")


# Read the macro's header, pins and obstructions in database units
def read_lef(path, name):
    if not path.is_file():
        raise Unreadable(f"no LEF {path}")
    say(f"reading {path}")
    statements = lef_statements(path)
    scale = None
    macro = None
    pin = None
    section = None
    layer = None
    for words, line in statements:
        where = f"{path}:{line}"
        keyword = words[0]
        if macro is None:
            if keyword == "DATABASE" and len(words) == 3 and words[1] == "MICRONS":
                scale = int(to_units(words[2], 1, where))
            elif keyword == "MACRO" and len(words) == 2:
                if words[1] != name:
                    raise Unreadable(f"{where}: macro {words[1]}, not {name}")
                if scale is None:
                    raise Unreadable(f"{path}: no DATABASE MICRONS ahead of the macro")
                macro = {"header": {}, "pins": {}, "obstructions": {}}
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS") or words == ["END", "UNITS"]:
                continue
            else:
                raise Unreadable(f"{where}: unparsed statement '{' '.join(words)[:60]}'")
            continue
        if section is None:
            if keyword in ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE"):
                macro["header"][keyword] = words[1:]
            elif keyword == "PIN" and len(words) == 2:
                pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "rects": set()}
                if words[1] in macro["pins"]:
                    raise Unreadable(f"{where}: pin {words[1]} given twice")
                macro["pins"][words[1]] = pin
                section = ("pin", words[1])
            elif keyword == "OBS":
                section = ("obs", None)
            elif words == ["END", name]:
                break
            else:
                raise Unreadable(f"{where}: unparsed statement in macro {name}: '{' '.join(words)[:60]}'")
            layer = None
            continue
        kind, pin_name = section
        if keyword in ("DIRECTION", "USE", "SHAPE") and kind == "pin" and len(words) == 2:
            pin[keyword] = words[1]
        elif keyword == "PORT" and kind == "pin":
            layer = None
        elif keyword == "LAYER" and len(words) >= 2:
            layer = words[1]
        elif keyword == "RECT" and len(words) == 5:
            if layer is None:
                raise Unreadable(f"{where}: rectangle ahead of any LAYER")
            box = (layer,) + tuple(to_units(word, scale, where) for word in words[1:])
            if kind == "pin":
                pin["rects"].add(box)
            else:
                macro["obstructions"].setdefault(layer, set()).add(box[1:])
        elif kind == "obs" and words == ["END"]:
            section = None
        elif kind == "pin" and words == ["END"]:
            layer = None
        elif kind == "pin" and words == ["END", pin_name]:
            if not pin["rects"]:
                raise Unreadable(f"{where}: pin {pin_name} has no rectangle")
            section = None
        else:
            raise Unreadable(f"{where}: unparsed statement in {kind} {pin_name or ''}: '{' '.join(words)[:60]}'")
    else:
        raise Unreadable(f"{path}: no complete macro {name}")
    if not macro["pins"]:
        raise Unreadable(f"{path}: macro {name} has no pins")
    if "SIZE" not in macro["header"]:
        raise Unreadable(f"{path}: macro {name} has no SIZE")
    macro["scale"] = scale
    rects = sum(len(pin["rects"]) for pin in macro["pins"].values())
    say(f"{path.name}: macro {name} {' '.join(macro['header']['SIZE'])} um, {len(macro['pins'])} pins with "
        f"{rects} rectangles, obstructions on {len(macro['obstructions'])} layers")
    return macro


def microns(box, scale):
    return " ".join(f"{value / scale:g}" for value in box)


# Describe how one pin's shapes changed, as a move when the shapes are equal
def pin_change(ours, theirs, scale):
    if len(ours) == len(theirs) == 1:
        (layer, *box), = ours
        (other_layer, *other) = next(iter(theirs))
        if layer == other_layer and box[2] - box[0] == other[2] - other[0] and box[3] - box[1] == other[3] - other[1]:
            return (f"moved by ({(box[0] - other[0]) / scale:g}, {(box[1] - other[1]) / scale:g}) um on {layer}, "
                    f"at {microns(box, scale)} against {microns(other, scale)}")
    only_ours = sorted(ours - theirs)
    only_theirs = sorted(theirs - ours)
    text = f"{len(only_ours)} rectangles not in the reference, {len(only_theirs)} missing"
    if only_ours:
        text += f", such as {only_ours[0][0]} {microns(only_ours[0][1:], scale)}"
    if only_theirs:
        text += f", against {only_theirs[0][0]} {microns(only_theirs[0][1:], scale)}"
    return text


def compare_lef(ours, theirs):
    scale = theirs["scale"]
    if ours["scale"] != scale:
        differ(f"LEF: {ours['scale']} database units a micron, the reference {scale}")
        return

    # Header and outline
    for keyword in sorted(set(ours["header"]) | set(theirs["header"])):
        mine = ours["header"].get(keyword)
        other = theirs["header"].get(keyword)
        if mine != other:
            differ(f"LEF: {keyword} {' '.join(mine) if mine else 'missing'}, the reference "
                   f"{' '.join(other) if other else 'missing'}")
    layers = sorted(set(ours["obstructions"]) | set(theirs["obstructions"]))
    changed = [layer for layer in layers if ours["obstructions"].get(layer) != theirs["obstructions"].get(layer)]
    for layer in changed:
        differ(f"LEF: obstruction on {layer} differs, {len(ours['obstructions'].get(layer, ()))} rectangles against "
               f"{len(theirs['obstructions'].get(layer, ()))}")
    say(f"outline: SIZE {' '.join(ours['header']['SIZE'])}, obstructions on {len(layers)} layers, "
        f"{'same' if not changed else f'{len(changed)} layers differ'}")

    # Pins by name, then their properties and shapes
    names = set(ours["pins"])
    reference = set(theirs["pins"])
    for name in sorted(reference - names)[:SHOWN]:
        differ(f"LEF: pin {name} missing")
    for name in sorted(names - reference)[:SHOWN]:
        differ(f"LEF: pin {name} not in the reference")
    if len(names) != len(reference):
        differ(f"LEF: {len(names)} pins, the reference {len(reference)}")
    changed = 0
    for name in sorted(names & reference):
        mine = ours["pins"][name]
        other = theirs["pins"][name]
        faults = [f"{key} {mine[key]} against {other[key]}" for key in ("DIRECTION", "USE", "SHAPE")
                  if mine[key] != other[key]]
        if mine["rects"] != other["rects"]:
            faults.append(pin_change(mine["rects"], other["rects"], scale))
        if faults:
            changed += 1
            if changed <= SHOWN:
                differ(f"LEF: pin {name} {'; '.join(faults)}")
    if changed > SHOWN:
        differ(f"LEF: {changed} pins differ, the first {SHOWN} named above")
    say(f"pins: {len(names)} against {len(reference)} in the reference, {len(names & reference) - changed} "
        f"with the same direction, use, layers and rectangles, {changed} differ")


# Read the masters of CLASS BLOCK from the kit's LEF files
def block_masters():
    folder = FLOW_HOME / "platforms/asap7/lef"
    masters = set()
    for path in sorted(folder.glob("*.lef")):
        current = None
        with open(path, errors="replace") as channel:
            for line in channel:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    current = words[1]
                elif current and words[:2] == ["CLASS", "BLOCK"]:
                    masters.add(current)
    if not masters:
        raise Unreadable(f"no CLASS BLOCK masters in the kit's LEF files in {folder}")
    return masters


# Read the die area and the placement of every macro from a DEF file
def read_def(path, masters):
    if not path.is_file():
        raise Unreadable(f"no DEF {path}")
    say(f"reading {path}")
    die = None
    macros = {}
    components = 0
    inside = False
    statement = ""
    start = 0
    with open(path, errors="replace") as channel:
        for number, line in enumerate(channel, 1):
            if not inside:
                if line.startswith("DIEAREA"):
                    die = line.split(None, 1)[1].strip().rstrip(";").strip()
                elif line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not statement:
                start = number
            statement += line
            if ";" not in line:
                continue
            text = statement.strip()
            statement = ""
            found = re.match(r"-\s+(\S+)\s+(\S+)", text)
            if not found:
                raise Unreadable(f"{path}:{start}: unparsed component '{text[:60]}'")
            components += 1
            name, master = found.groups()
            if master not in masters:
                continue
            place = re.search(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            if not place:
                raise Unreadable(f"{path}:{start}: macro {name} has no placement")
            macros[name] = (master,) + place.groups()
        else:
            raise Unreadable(f"{path}: no complete COMPONENTS section")
    if die is None:
        raise Unreadable(f"{path}: no DIEAREA")
    if not macros:
        raise Unreadable(f"{path}: no macros among {components} components")
    say(f"{path.name}: die {die}, {components} components, {len(macros)} macros")
    return die, macros


def compare_def(ours, theirs):
    die, macros = ours
    reference_die, reference = theirs
    if die != reference_die:
        differ(f"DEF: DIEAREA {die}, the reference {reference_die}")
    for name in sorted(set(reference) - set(macros)):
        differ(f"DEF: macro {name} missing")
    for name in sorted(set(macros) - set(reference)):
        differ(f"DEF: macro {name} not in the reference")
    changed = 0
    for name in sorted(set(macros) & set(reference)):
        if macros[name] != reference[name]:
            changed += 1
            master, status, x, y, orient = macros[name]
            other = reference[name]
            differ(f"DEF: macro {name} {master} {status} at ({x}, {y}) {orient}, the reference "
                   f"{other[0]} {other[1]} at ({other[2]}, {other[3]}) {other[4]}")
    same = len(set(macros) & set(reference)) - changed
    say(f"macros: {len(macros)} against {len(reference)} in the reference, {same} with the same master, "
        f"location and orientation, {changed} differ")


def main():
    parser = argparse.ArgumentParser(description="Compare an abstract and its macro places with a reference")
    parser.add_argument("--lef", default=default_path("lef"), help="abstract to check")
    parser.add_argument("--reference-lef", default=default_path("reference_lef"), help="reference abstract")
    parser.add_argument("--def", dest="def_file", default=default_path("def"), help="final DEF to check")
    parser.add_argument("--reference-def", default=default_path("reference_def"), help="reference final DEF")
    parser.add_argument("--macro", default="sched", help="macro name in the abstracts")
    arguments = parser.parse_args()
    say(f"abstract {arguments.lef} against {arguments.reference_lef}")
    say(f"macro places of {arguments.def_file} against {arguments.reference_def}")

    try:
        # Compare the abstracts
        ours = read_lef(Path(arguments.lef), arguments.macro)
        theirs = read_lef(Path(arguments.reference_lef), arguments.macro)
        compare_lef(ours, theirs)

        # Compare the macro places
        masters = block_masters()
        say(f"{len(masters)} block masters in the kit's LEF files")
        compare_def(read_def(Path(arguments.def_file), masters), read_def(Path(arguments.reference_def), masters))
    except (Unreadable, OSError) as error:
        say(f"FAIL: {error}")
        sys.exit(2)

    if differences:
        say(f"FAIL, {len(differences)} difference{'s' if len(differences) > 1 else ''}")
        sys.exit(1)
    say("pass, abstract and macro places equal to the reference")


if __name__ == "__main__":
    main()
