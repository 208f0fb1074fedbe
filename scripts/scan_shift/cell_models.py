#!/usr/bin/env python3
# Cell models for a netlist simulation

import argparse
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from netlist import Netlist  # noqa: E402

SUFFIX = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavour>R|L|SL|SRAM)$")
BLOCK = re.compile(r"^\s*(primitive|module)\s+(\w+)\b.*?^\s*end\1\b", re.DOTALL | re.MULTILINE)
PRIMITIVE_USE = re.compile(r"^\s*altos_\w+\s*\(", re.MULTILINE)
OUTPUT = re.compile(r"^\s*output\s+(?:logic\s+|reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)\s*[;,)]", re.MULTILINE)


def blocks(path):
    """Primitives and modules of one model file, by name."""
    text = pathlib.Path(path).read_text()
    return [(match.group(1), match.group(2), match.group(0)) for match in BLOCK.finditer(text)]


def outputs(text):
    names = set()
    for match in OUTPUT.finditer(text):
        names.update(name.strip() for name in match.group(1).split(",") if name.strip())
    return names


class Library:
    """The kit's RVT models stand for every threshold flavour, since the
    flavours of one cell share its function and its pins."""

    def __init__(self, kit_folder, model_files):
        self.primitives = {}
        self.kit = {}
        folder = pathlib.Path(kit_folder)
        for path in sorted(folder.glob("asap7sc7p5t_*.v")) + sorted(folder.glob("empty.v")):
            for kind, name, text in blocks(path):
                if kind == "primitive":
                    self.primitives.setdefault(name, text)
                else:
                    match = SUFFIX.match(name)
                    if match and match.group("flavour") == "R":
                        self.kit[match.group("base")] = text
        if not self.kit:
            raise SystemExit(f"cells: no cell models in {kit_folder}")
        self.own = {}
        for path in model_files:
            for kind, name, text in blocks(path):
                if kind == "module":
                    self.own[name] = (path, text)

    def text(self, cell):
        if cell in self.own:
            return None
        match = SUFFIX.match(cell)
        if not match or match.group("base") not in self.kit:
            raise KeyError(cell)
        kit_text = self.kit[match.group("base")]
        return kit_text.replace(f"{match.group('base')}_ASAP7_75t_R", cell, 1)

    def outputs(self, cell):
        if cell in self.own:
            return outputs(self.own[cell][1])
        return outputs(self.text(cell))


def liberty_models(cells, liberty_folder, work):
    """Models of sequential cells written from the kit's Liberty, for a
    simulator that cannot take the user primitives of the kit's Verilog."""
    flavours = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
    texts = {}
    for flavour in sorted({SUFFIX.match(cell).group("flavour") for cell in cells}):
        found = sorted(pathlib.Path(liberty_folder).glob(f"asap7sc7p5t_SEQ_{flavours[flavour]}_TT_nldm_*.lib"))
        if not found:
            raise SystemExit(f"cells: no sequential Liberty of {flavours[flavour]} in {liberty_folder}")
        written = pathlib.Path(work) / f"liberty_{flavour}.v"
        script = f"read_liberty -ignore_miss_func {found[-1]}; write_verilog -noattr {written}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                                env={**os.environ, "TMPDIR": "/tmp"})
        if result.returncode != 0:
            raise SystemExit(f"cells: yosys failed on {found[-1]}:\n{result.stderr}")
        for kind, name, text in blocks(written):
            if kind == "module" and name in cells:
                texts[name] = text
    missing = sorted(set(cells) - set(texts))
    if missing:
        raise SystemExit(f"cells: no Liberty model for {', '.join(missing)}")
    return texts


def write(library, cells, path, liberty_folder=None):
    """Write the models of the cells into one file. With a Liberty folder,
    cells whose kit model needs a user primitive come from Liberty instead."""
    kit_texts = {}
    missing = []
    for cell in sorted(cells):
        try:
            text = library.text(cell)
        except KeyError:
            missing.append(cell)
            continue
        if text is not None:
            kit_texts[cell] = text
    if missing:
        raise SystemExit(f"cells: no model for {', '.join(missing)}")

    parts = ["`timescale 1ns/10ps", ""]
    if liberty_folder:
        sequential = {cell for cell, text in kit_texts.items() if PRIMITIVE_USE.search(text)}
        for cell, text in liberty_models(sequential, liberty_folder, pathlib.Path(path).parent).items():
            kit_texts[cell] = text
    else:
        parts += [text + "\n" for text in library.primitives.values()]
    for cell, text in sorted(kit_texts.items()):
        parts += ["`celldefine", text, "`endcelldefine", ""]
    pathlib.Path(path).write_text("\n".join(parts))
    return len(kit_texts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True, help="folder of the kit's cell Verilog")
    parser.add_argument("--models", nargs="*", default=[], help="the project's own models")
    parser.add_argument("--liberty", help="folder of the kit's Liberty, for sequential cells without user primitives")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    library = Library(arguments.kit, arguments.models)
    netlist = Netlist(arguments.netlist)
    cells = {instance.cell for instance in netlist.instances}
    written = write(library, cells, arguments.out, arguments.liberty)
    own = sorted(cells & set(library.own))
    print(f"cells: {len(cells)} cell types, {written} from the kit, {len(own)} from the project's models"
          f" ({', '.join(own)})")


if __name__ == "__main__":
    main()
