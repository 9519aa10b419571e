#!/usr/bin/env python3
# Derated timing models

import argparse
import re
import shutil
import sys
from pathlib import Path

SIDES = ("late", "early")
KINDS = ("cell", "net")

# Delay groups that a derate scales, and delay data that this script can't scale
DELAY_TABLE = re.compile(r"\b(cell_rise|cell_fall)\s*\([^)]*\)\s*\{")
UNHANDLED = re.compile(r"\b(rise_propagation|fall_propagation|intrinsic_rise|intrinsic_fall|"
                       r"output_current_rise|output_current_fall|ocv_sigma_cell_rise|ocv_sigma_cell_fall|"
                       r"ocv_mean_shift_cell_rise|ocv_mean_shift_cell_fall)\b")
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


class Finding(Exception):
    pass


def say(message):
    print(f"derated_model: {message}", flush=True)


def read_derates(path):
    """Return the design's cell and net derates, late and early, from a written SDC."""
    text = Path(path).read_text().replace("\\\n", " ")
    derates = {}
    for number, line in enumerate(text.split("\n"), 1):
        words = line.split()
        if not words or words[0] != "set_timing_derate":
            continue
        flags = [word for word in words[1:] if word.startswith("-")]
        values = [word for word in words[1:] if not word.startswith("-")]
        if len(values) != 1 or not NUMBER.fullmatch(values[0]):
            raise Finding(f"{path}:{number}: a derate on objects, or an unreadable value: {line.strip()}")
        other = set(flags) - {"-early", "-late", "-cell_delay", "-net_delay"}
        if other:
            raise Finding(f"{path}:{number}: {' '.join(sorted(other))} is not handled: {line.strip()}")
        sides = [side for side in SIDES if f"-{side}" in flags]
        if len(sides) != 1:
            raise Finding(f"{path}:{number}: a derate names neither or both of -early and -late: {line.strip()}")
        kinds = [kind for kind in KINDS if f"-{kind}_delay" in flags] or list(KINDS)
        for kind in kinds:
            derates[(sides[0], kind)] = float(values[0])
    missing = [f"{side} {kind}" for side in SIDES for kind in KINDS if (side, kind) not in derates]
    if missing:
        raise Finding(f"{path} sets no derate for {', '.join(missing)}")
    return derates


def scale_liberty(source, target, factor, side):
    """Write a copy of a Liberty file with every cell_rise and cell_fall table scaled and the library renamed."""
    text = Path(source).read_text()
    text, renamed = re.subn(r'\blibrary\s*\(\s*"?([^")\s]+)"?\s*\)', lambda match: f"library ({match.group(1)}_{side})",
                            text, count=1)
    if not renamed:
        raise Finding(f"{source} has no library group")
    unhandled = UNHANDLED.search(text)
    if unhandled:
        raise Finding(f"{source} holds {unhandled.group(1)}, which is not scaled")
    pieces = []
    done = 0
    tables = 0
    for match in DELAY_TABLE.finditer(text):
        end = text.find("}", match.end())
        opening = text.find("values", match.end(), end)
        if end < 0 or opening < 0:
            raise Finding(f"{source}: the {match.group(1)} table at offset {match.start()} has no values")
        start = text.find("(", opening)
        close = text.find(")", start)
        if start < 0 or close < 0 or close > end:
            raise Finding(f"{source}: the values of the {match.group(1)} table at offset {match.start()} are cut off")
        body = NUMBER.sub(lambda number: f"{float(number.group(0)) * factor:.6g}", text[start + 1:close])
        pieces.append(text[done:start + 1])
        pieces.append(body)
        done = close
        tables += 1
    pieces.append(text[done:])
    if tables == 0:
        raise Finding(f"{source} has no cell_rise or cell_fall table")
    Path(target).write_text("".join(pieces))
    return tables


def scale_spef(source, target, factor):
    """Copy a SPEF file with its resistance unit scaled, which scales every resistance in it."""
    with open(source, "rb") as reader, open(target, "wb") as writer:
        for number in range(1, 201):
            line = reader.readline()
            if not line:
                break
            words = line.split()
            if words[:1] == [b"*R_UNIT"]:
                if len(words) != 3 or not NUMBER.fullmatch(words[1].decode()):
                    raise Finding(f"{source}:{number}: unreadable resistance unit {line.decode().strip()}")
                unit = float(words[1]) * factor
                writer.write(f"*R_UNIT {unit:.6g} {words[2].decode()}\n".encode())
                shutil.copyfileobj(reader, writer, 1 << 24)
                return unit
            writer.write(line)
    raise Finding(f"{source} has no *R_UNIT line in its header")


def prepare(arguments):
    derates = read_derates(arguments.sdc)
    say(f"derates of {arguments.sdc}: " + ", ".join(
        f"{side} {kind} {derates[(side, kind)]:g}" for side in SIDES for kind in KINDS))
    folder = Path(arguments.out)
    shutil.rmtree(folder, ignore_errors=True)
    if not Path(arguments.spef).is_file():
        raise Finding(f"the parasitics {arguments.spef} do not exist")

    # Fold each side's cell derate into copies of the libraries, named apart so both can be read
    for side in SIDES:
        (folder / side).mkdir(parents=True)
        cell = derates[(side, "cell")]
        names = []
        for library in arguments.libs:
            if not Path(library).is_file():
                raise Finding(f"the Liberty file {library} does not exist")
            target = folder / side / Path(library).name
            tables = scale_liberty(library, target, cell, side)
            names.append(str(target.resolve()))
            say(f"{side}: {Path(library).name}, {tables} delay tables times {cell:g}")
        (folder / side / "libraries").write_text("\n".join(names) + "\n")

        # Fold the net derate into the resistance of a copy of the parasitics
        net = derates[(side, "net")]
        unit = scale_spef(arguments.spef, folder / side / "parasitics.spef", net)
        say(f"{side}: {Path(arguments.spef).name}, resistance unit {unit:g} ohm, {net:g} times the extraction's")

    comment = (f"arcs derated: late cell {derates[('late', 'cell')]:g}, late net {derates[('late', 'net')]:g}, "
               f"early cell {derates[('early', 'cell')]:g}, early net {derates[('early', 'net')]:g}")
    (folder / "comment").write_text(comment + "\n")
    say(f"copies in {folder}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="fold a mode's derates into copies of a corner's libraries and parasitics")
    parser.add_argument("--sdc", required=True, help="constraints of the mode as the timer wrote them")
    parser.add_argument("--spef", required=True, help="parasitics of the corner")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("libs", nargs="+", help="Liberty files of the corner")
    arguments = parser.parse_args()
    try:
        return prepare(arguments)
    except (Finding, OSError) as finding:
        print(f"derated_model: FAIL {finding}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
