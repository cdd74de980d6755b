#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import struct
import sys

import klayout.db

STRNAME = 0x06
SNAME = 0x12
ENDSTR = 0x07
ENDLIB = 0x04


class RenameError(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def word(name):
    return re.compile(r"(?<![\w$\\])" + re.escape(name) + r"(?![\w$])")


def rename_text(path, out, old, new, rules, what):
    # each rule is (title, pattern, count); the pattern's group 2 is the old name
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise RenameError(f"cannot read {path}: {error.strerror}")
    found = {title: [] for title, _, _ in rules}
    for number, line in enumerate(lines):
        for title, pattern, _ in rules:
            match = pattern.match(line)
            if match:
                found[title].append(number)
                lines[number] = line[:match.start(2)] + new + line[match.end(2):]
                break
    for title, _, count in rules:
        if len(found[title]) not in count:
            raise RenameError(f"{path} holds {len(found[title])} {title} of {old}, and the {what} needs "
                              f"{' or '.join(str(number) for number in count)}")
    # nothing but the renamed lines may name the old top
    for number, line in enumerate(lines):
        if word(old).search(line):
            raise RenameError(f"{path} line {number + 1} names {old} outside the lines that are renamed: "
                              f"'{line.strip()[:80]}'")
    with open(out, "w") as handle:
        handle.write("\n".join(lines))
    changed = sorted(number + 1 for numbers in found.values() for number in numbers)
    return f"{what} {path}: {len(changed)} line{'s' if len(changed) > 1 else ''} renamed " \
        f"({', '.join(str(number) for number in changed)})"


def rename_lef(path, out, old, new):
    name = re.escape(old)
    rules = [
        ("MACRO lines", re.compile(rf"^(\s*MACRO\s+)({name})(\s*)$"), (1,)),
        ("FOREIGN lines", re.compile(rf"^(\s*FOREIGN\s+)({name})(\s.*|;.*)?$"), (0, 1)),
        ("END lines", re.compile(rf"^(\s*END\s+)({name})(\s*)$"), (1,)),
    ]
    return rename_text(path, out, old, new, rules, "LEF")


def rename_liberty(path, out, old, new):
    name = re.escape(old)
    rules = [
        ("library names", re.compile(rf"^(\s*library\s*\(\s*\"?)({name})((?:_\w+)?\"?\s*\)\s*\{{\s*)$"), (1,)),
        ("cells", re.compile(rf"^(\s*cell\s*\(\s*\"?)({name})(\"?\s*\)\s*\{{\s*)$"), (1,)),
    ]
    return rename_text(path, out, old, new, rules, "Liberty")


def rename_verilog(path, out, old, new):
    name = re.escape(old)
    rules = [("module declarations", re.compile(rf"^(\s*module\s+)({name})(\s*[(;#].*|\s*)$"), (1,))]
    return rename_text(path, out, old, new, rules, "netlist")


def rename_spef(path, out, old, new):
    # the header's design name; instance and net names below the top are kept
    name = re.escape(old)
    rules = [("DESIGN lines", re.compile(rf'^(\*DESIGN\s+")({name})("\s*)$'), (1,))]
    return rename_text(path, out, old, new, rules, "SPEF")


def records(data, path):
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise RenameError(f"{path} ends inside a record header")
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            raise RenameError(f"{path} has a broken record at byte {position}")
        yield position, length, kind
        if kind == ENDLIB:
            return
        position += length
    raise RenameError(f"{path} has no end of library")


def text_of(data, position, length):
    return data[position + 4:position + length].rstrip(b"\0").decode("ascii")


class Stream:
    def __init__(self, path):
        try:
            with open(path, "rb") as handle:
                self.data = handle.read()
        except OSError as error:
            raise RenameError(f"cannot read {path}: {error.strerror}")
        self.path = path
        self.content = {}
        self.children = {}
        self.names = []
        current = None
        start = 0
        for position, length, kind in records(self.data, path):
            if kind == STRNAME:
                current = text_of(self.data, position, length)
                if current in self.content:
                    raise RenameError(f"{path} defines the cell {current} twice")
                self.children[current] = set()
                self.names.append((position, length, current))
                start = position + length
            elif kind == SNAME:
                if current is None:
                    raise RenameError(f"{path} references a cell outside any cell")
                name = text_of(self.data, position, length)
                self.children[current].add(name)
                self.names.append((position, length, name))
            elif kind == ENDSTR:
                self.content[current] = hashlib.sha256(self.data[start:position]).hexdigest()
                current = None
        # black boxes (memories without a layout, the sensor) are referenced and not defined
        self.undefined = set().union(*self.children.values()) - set(self.content)

    def tops(self):
        return sorted(set(self.content) - set().union(set(), *self.children.values()))

    def tree(self, root):
        seen = set()
        waiting = [root]
        while waiting:
            cell = waiting.pop()
            if cell not in seen and cell in self.content:
                seen.add(cell)
                waiting.extend(self.children.get(cell, ()))
        return seen

    def write(self, out, renames):
        pieces = []
        last = 0
        for position, length, name in self.names:
            if name in renames:
                kind = self.data[position + 2:position + 4]
                text = renames[name].encode("ascii")
                if len(text) % 2:
                    text += b"\0"
                pieces += [self.data[last:position], struct.pack(">H", len(text) + 4) + kind + text]
                last = position + length
        pieces.append(self.data[last:])
        with open(out, "wb") as handle:
            handle.write(b"".join(pieces))


def geometry(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        region = klayout.db.Region(cell.shapes(index))
        region.merge()
        texts = {(shape.text_string, str(shape.text_trans)) for shape in cell.shapes(index).each() if shape.is_text()}
        if not region.is_empty() or texts:
            shapes[str(layout.get_info(index))] = (region, texts)
    instances = set()
    for instance in cell.each_inst():
        array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else None
        instances.add((layout.cell(instance.cell_index).name, str(instance.cplx_trans), array))
    return shapes, instances


def same_geometry(first, second, name):
    # The stream merge adds a kit cell's shapes once more to a cell that the
    # top already holds, so equal cells can differ in their records.
    one, one_instances = geometry(first, first.cell(name))
    other, other_instances = geometry(second, second.cell(name))
    if one_instances != other_instances or set(one) != set(other):
        return False
    for layer, (region, texts) in one.items():
        if texts != other[layer][1] or not (region ^ other[layer][0]).is_empty():
            return False
    return True


def rename_gds(path, out, old, new, reference, kit, blocks, suffix):
    layout = Stream(path)
    strip = Stream(reference)
    kit_cells = set()
    for library in kit:
        kit_cells |= set(Stream(library).content)
    if layout.tops() != [old]:
        raise RenameError(f"{path} has the top cells {', '.join(layout.tops()) or 'none'}, and one named {old} is needed")
    if new in layout.content or new in strip.content:
        raise RenameError(f"a cell named {new} already stands in {path} or {reference}")
    taken = sorted(layout.undefined & set(strip.content))
    if taken:
        raise RenameError(f"{path} references {', '.join(taken)} without defining them, and {reference} defines them")
    kept = set()
    for block in blocks:
        if block not in layout.content:
            raise RenameError(f"{path} holds no cell {block}")
        kept |= layout.tree(block)

    # A cell that the strip's stream also defines, with other content, would
    # be merged with the strip's in a chip that places both tops.
    shared = [cell for cell in layout.content if cell != old and cell in strip.content]
    unequal = {cell for cell in shared if layout.content[cell] != strip.content[cell]}
    differing = set()
    if unequal:
        first, second = klayout.db.Layout(), klayout.db.Layout()
        first.read(path)
        second.read(reference)
        differing = {cell for cell in unequal if not same_geometry(first, second, cell)}
    fixed = sorted(cell for cell in differing if cell in kit_cells or cell in kept)
    if fixed:
        raise RenameError(f"{path} defines {', '.join(fixed)} otherwise than {reference}, although each is a kit cell "
                          "or part of a block that both tops must place as it is")
    renamed = set(differing)
    # a parent of a renamed cell differs from the strip's cell of its name too
    while True:
        parents = {cell for cell in shared if cell not in renamed and layout.children[cell] & renamed}
        if not parents:
            break
        fixed = sorted(cell for cell in parents if cell in kit_cells or cell in kept)
        if fixed:
            raise RenameError(f"{', '.join(fixed)} in {path} holds a cell that differs from the strip's")
        renamed |= parents
    renames = {old: new}
    for cell in sorted(renamed):
        target = cell + suffix
        if target in layout.content or target in strip.content:
            raise RenameError(f"cannot rename {cell} to {target}, which already stands in {path} or {reference}")
        renames[cell] = target
    layout.write(out, renames)

    check = Stream(out)
    expected = sorted(renames.get(cell, cell) for cell in layout.content)
    if sorted(check.content) != expected or check.tops() != [new]:
        raise RenameError(f"{out} does not hold the renamed cells")
    lines = [f"GDS {path}: top cell {old} renamed {new}",
             f"GDS {path}: {len(layout.content)} cells, {len(shared)} also in {reference}, "
             f"{len(shared) - len(differing)} of these with the same shapes ({len(unequal - differing)} of them in "
             f"other records), {len(kit_cells & set(shared))} of these kit cells and "
             f"{len(kept & set(shared))} in {' and '.join(blocks)}",
             f"GDS {path}: black boxes without a layout: {', '.join(sorted(layout.undefined)) or 'none'}"]
    for cell in sorted(renamed):
        reason = f"{reference} defines it with other shapes" if cell in differing else "it holds a renamed cell"
        lines.append(f"GDS {path}: cell {cell} renamed {renames[cell]}, since {reason}")
    if not renamed:
        lines.append(f"GDS {path}: no other cell renamed, since every cell that both streams define has the same shapes")
    return "\n".join(lines), {old: new, **{cell: renames[cell] for cell in sorted(renamed)}}


def main():
    parser = argparse.ArgumentParser(description="Give the views of a level another top name, and change nothing else.")
    parser.add_argument("--old", required=True, help="top name in the views as written")
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", nargs=2, action="append", default=[], metavar=("IN", "OUT"))
    parser.add_argument("--liberty", nargs=2, action="append", default=[], metavar=("IN", "OUT"))
    parser.add_argument("--verilog", nargs=2, action="append", default=[], metavar=("IN", "OUT"))
    parser.add_argument("--spef", nargs=2, action="append", default=[], metavar=("IN", "OUT"))
    parser.add_argument("--gds", nargs=2, action="append", default=[], metavar=("IN", "OUT"))
    parser.add_argument("--reference-gds", help="stream of the other top that a chip may place beside this one")
    parser.add_argument("--kit-gds", nargs="*", default=[], help="streams of the kit's cells")
    parser.add_argument("--block", action="append", default=[], help="cell of a block that both tops place")
    parser.add_argument("--suffix", help="added to a cell that the reference stream defines otherwise")
    parser.add_argument("--record", help="JSON list of each file, its source and their digests")
    args = parser.parse_args()

    if args.old == args.new:
        print("rename views: FAIL: the new name is the old one")
        return 1
    if args.gds and not (args.reference_gds and args.suffix):
        print("rename views: FAIL: a stream needs --reference-gds and --suffix")
        return 1
    entries = []
    try:
        jobs = [(rename_lef, pair, "lef") for pair in args.lef] + [(rename_liberty, pair, "liberty") for pair in args.liberty] \
            + [(rename_verilog, pair, "verilog") for pair in args.verilog] \
            + [(rename_spef, pair, "spef") for pair in args.spef]
        for rename, (source, out), kind in jobs:
            print(f"rename views: {rename(source, out, args.old, args.new)}")
            entries.append({"kind": kind, "source": source, "source_sha256": digest(source), "out": out,
                            "sha256": digest(out), "renamed": {args.old: args.new}})
        for source, out in args.gds:
            text, renamed = rename_gds(source, out, args.old, args.new, args.reference_gds, args.kit_gds, args.block,
                                       args.suffix)
            for line in text.split("\n"):
                print(f"rename views: {line}")
            entries.append({"kind": "gds", "source": source, "source_sha256": digest(source), "out": out,
                            "sha256": digest(out), "renamed": renamed, "reference": args.reference_gds,
                            "reference_sha256": digest(args.reference_gds)})
    except (OSError, UnicodeDecodeError, RenameError) as error:
        print(f"rename views: FAIL: {error}")
        return 1
    if not entries:
        print("rename views: FAIL: no view given")
        return 1
    if args.record:
        with open(args.record, "w") as handle:
            json.dump(entries, handle, indent=1)
            handle.write("\n")
    print(f"rename views: PASS, {len(entries)} views renamed from {args.old} to {args.new}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
