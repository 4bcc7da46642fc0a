import argparse
import importlib.util
import os
import re
import sys
from pathlib import Path

import klayout.db as db

PIN_DATATYPE = 251
LABEL_DATATYPE = 2


def load_utility(name):
    path = Path(os.environ["FLOW_HOME"]) / "util" / f"{name}.py"
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def def_sections(path, known_vias):
    """Pin names, and the vias that the wiring uses."""
    pins, vias, words_after_point, section = [], set(known_vias), set(), None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("PINS", "VIAS", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS" and words[0] == "-":
                pins.append(words[1].replace("\\", ""))
            elif section == "VIAS" and words[0] == "-":
                vias.add(words[1])
            elif section in ("NETS", "SPECIALNETS"):
                words_after_point |= {words[at + 1] for at, word in enumerate(words[:-1]) if word == ")"}
    if not pins:
        raise SystemExit(f"{path}: no PINS section")
    return pins, vias & words_after_point


def tech_vias(lefs):
    names = set()
    for lef in lefs:
        with open(lef) as text:
            names |= set(re.findall(r"^\s*VIA\s+(\S+)", text.read(), re.M))
    return names


def check(gds, top_name, pins, vias, black_boxes):
    layout = db.Layout()
    layout.read(gds)
    problems = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        problems.append(f"top cells are {tops}, not [{top_name}]")
    if not layout.has_cell(top_name):
        return problems
    top = layout.cell(top_name)

    children = [layout.cell(index) for index in top.called_cells()]
    empty = sorted(cell.name for cell in children if cell.is_empty() or cell.bbox().empty())
    allowed = sorted(name for name in empty if name in black_boxes)
    problems += [f"cell {name} has no layout" for name in empty if name not in black_boxes]
    print(f"{len(children)} cells under {top_name}; empty by allowance: {', '.join(allowed) or 'none'}")

    via_cells = {cell.name for cell in children if cell.name.startswith("VIA_") and not cell.is_empty()}
    missing = sorted(name for name in vias if f"VIA_{name}" not in via_cells)
    if missing:
        problems.append(f"{len(missing)} vias of the DEF are missing, among them {', '.join(missing[:5])}")

    # A label counts only where it lies on a pin shape of its own layer.
    pin_shapes, labels = {}, set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == PIN_DATATYPE:
            pin_shapes[info.layer] = db.Region(top.shapes(index))
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != LABEL_DATATYPE:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            spot = db.Region(db.Box(shape.text_pos, shape.text_pos).enlarged(1))
            if not pin_shapes.get(info.layer, db.Region()).interacting(spot).is_empty():
                labels.add(shape.text_string.replace("\\", ""))
    unlabelled = [pin for pin in pins if pin not in labels]
    if unlabelled:
        problems.append(f"{len(unlabelled)} of {len(pins)} pins have no label on a pin shape, "
                        f"among them {', '.join(unlabelled[:5])}")
    print(f"{len(pins) - len(unlabelled)} of {len(pins)} pins labelled; {len(via_cells)} via cells")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--work", required=True, help="folder for the run-time technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--black-box", nargs="*", default=[])
    parser.add_argument("--check-only", action="store_true")
    args = parser.parse_args()

    def_file = Path(args.def_file)
    for path in [def_file, Path(args.lyt), *map(Path, args.lef), *map(Path, args.gds)]:
        if not path.is_file():
            raise SystemExit(f"missing input {path}")

    # STREAM OUT
    # KLayout finds the technology file's LEFs relative to the DEF's folder.
    # A LEF that it misses costs the vias with only a warning.
    if not args.check_only:
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        lyt = work / "klayout.lyt"
        load_utility("generate_klayout_tech").generate_klayout_tech(
            template_lyt=args.lyt,
            output_lyt=str(lyt),
            lef_files=args.lef,
            reference_dir=str(def_file.parent),
            map_files=[],
            use_relative_paths=True,
        )
        Path(args.out).unlink(missing_ok=True)
        allow = "^(" + "|".join(map(re.escape, args.black_box)) + ")$" if args.black_box else ""
        errors = load_utility("def2stream").merge_gds(
            pya_mod=db,
            tech_file=str(lyt),
            layer_map="",
            in_def=str(def_file),
            design_name=args.top,
            in_files=" ".join(args.gds),
            seal_file="",
            out_file=args.out,
            allow_empty=allow,
        )
        if errors:
            raise SystemExit(f"stream-out reported {errors} errors")

    # CHECK
    if not Path(args.out).is_file():
        raise SystemExit(f"missing stream {args.out}")
    pins, vias = def_sections(def_file, tech_vias(args.lef[:1]))
    problems = check(args.out, args.top, pins, vias, set(args.black_box))
    for problem in problems:
        print(f"GDS check: {problem}")
    if problems:
        raise SystemExit(f"GDS check failed: {len(problems)} problems in {args.out}")
    print(f"GDS check passed: {args.out}")


if __name__ == "__main__":
    sys.exit(main())
