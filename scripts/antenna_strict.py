import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db  # noqa: F401  the report's shapes need its classes
import klayout.rdb as rdb

MIN_DIODE_AREA = 0.16
ALLOWANCE = 1.1

# edits of the kit's deck, each of which must match exactly once
DIODE_FLAG = (
    "\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"",
    "\"put('has_diode', 0)\"",
)
LAYER_INPUTS = (
    "{ var => eval(layer.to_s) }",
    "{ 'd' => diode, var => eval(layer.to_s) }",
)
LAYER_RATIO = (
    "\"put('#{ratio_name}', area(#{var}) / area)\"",
    f"\"put('#{{ratio_name}}', area(d) > {MIN_DIODE_AREA} ? 0 : area(#{{var}}) / area)\"",
)
SCRIPT_DIR = re.compile(r"^(\s*)script_dir = File\.expand_path\(File\.dirname\(__FILE__\)\)\s*$", re.MULTILINE)


# cumulative ratio that each rule of the deck judges, by the layer in its name
METAL_RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
                "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_RATIOS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
              "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
LAYER_SHARES = ("m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio")
RULE = re.compile(r"^Ant\.([a-i])(?:_(\w+))?$")
LIMIT = re.compile(r"[:=]\s*(\d+(?:\.\d+)?)\.?\s*$")
# Ant.a and Ant.c come from the deck's antenna_check, which gives the gate but not its ratio, and
# Ant.g to Ant.i judge the diodes' own shapes.
WITHOUT_RATIO = {"a": "ratio not in the report", "c": "ratio not in the report",
                 "g": "diode under its minimum size", "h": "dantenna in NWell", "i": "dpantenna in PWell"}


class CheckError(Exception):
    pass


def kit_deck_folder():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    folder = Path(pdk) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    if not (folder / "antenna.drc").is_file():
        raise CheckError(f"{folder}/antenna.drc is missing")
    return folder


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        raise CheckError(f"the kit's deck has {count} matches of {what} ({old}), expected exactly 1")
    return text.replace(old, new)


def write_strict_deck(kit_folder, path):
    text = (kit_folder / "antenna.drc").read_text()

    # The copy runs from build/, so its rule values are read from the kit's folder.
    text, count = SCRIPT_DIR.subn(lambda match: f"{match.group(1)}script_dir = '{kit_folder}'", text)
    if count != 1:
        raise CheckError(f"the kit's deck has {count} matches of its script_dir line, expected exactly 1")

    # Every gate is held to the limits without diode, and a layer's share of a net's ratio is
    # dropped only where diffusion is joined to the gate at that layer's own connectivity.
    text = replace_once(text, *DIODE_FLAG, "the diode flag")
    text = replace_once(text, *LAYER_INPUTS, "the inputs of each layer's ratio")
    text = replace_once(text, *LAYER_RATIO, "each layer's ratio")

    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)


def run_deck(deck, gds, top, report, log, threads, timeout):
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", f"log={log.with_suffix('.deck.log')}"]
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"klayout did not finish in {timeout} s, see {log}")
    seconds = time.monotonic() - start
    if status != 0:
        raise CheckError(f"klayout stopped with status {status}, see {log}")
    errors = [line.strip() for line in open(log) if re.search(r"\bERROR\b|^Error|\(Error\)", line)]
    if errors:
        raise CheckError(f"klayout reported errors: {errors[0]}")
    if not report.is_file() or report.stat().st_size == 0:
        raise CheckError(f"klayout wrote no report {report}")
    return seconds


def top_places(database, cell, point, depth=0):
    if cell.name() == database.top_cell_name or depth > 8:
        return [point]
    references = list(cell.each_reference())
    if not references:
        return [point]
    places = []
    for reference in references:
        parent = database.cell_by_id(reference.parent_cell_id)
        places += top_places(database, parent, reference.trans * point, depth + 1)
    return places


def judge_item(database, category, item, allowance):
    name = category.name()
    rule = RULE.match(name)
    limit = LIMIT.search(category.description or "")
    cell = database.cell_by_id(item.cell_id())
    values = {}
    shape = None
    for value in item.each_value():
        if value.tag_id and value.is_float():
            values[database.tag_name(value.tag_id)] = value.float()
        elif value.is_polygon():
            shape = value.polygon().bbox()
        elif value.is_box():
            shape = value.box()
    if not rule or not limit or shape is None or cell is None:
        return {"rule": name, "unparsed": True, "text": f"{name}: cannot read the item ({category.description!r})"}

    places = top_places(database, cell, shape.center())
    where = f"({places[0].x:.2f}, {places[0].y:.2f})"
    if cell.name() != database.top_cell_name:
        where += f" in {cell.name()}, {len(places)} placements"
    letter, layer = rule.groups()
    limit = float(limit.group(1))
    found = {"rule": name, "where": where, "key": (cell.name(), str(shape)), "places": places, "unparsed": False}

    if letter in WITHOUT_RATIO:
        found.update(ratio=None, over_limit=letter in "ac", over_allowance=True,
                     text=f"{name:16} no ratio ({WITHOUT_RATIO[letter]})  {where}  FAIL")
        return found

    tag = (METAL_RATIOS if letter in "be" else VIA_RATIOS).get(layer)
    if tag not in values:
        found.update(unparsed=True, text=f"{name:16} no value {tag} in the item  {where}  FAIL")
        return found
    ratio = values[tag]
    allowed = limit * allowance
    shares = {share: values[share] for share in LAYER_SHARES if share in values}
    largest = max(shares, key=shares.get) if shares else None
    if ratio > allowed:
        verdict = f"FAIL over {allowed:g}"
    elif ratio > limit:
        verdict = f"stands, within {allowed:g}"
    else:
        verdict = f"at the limit {limit:g}"
    detail = f", most from {largest} {shares[largest]:.1f}" if largest else ""
    found.update(ratio=ratio, over_limit=ratio > limit, over_allowance=ratio > allowed,
                 text=f"{name:16} {ratio:9.1f} ({tag}, limit {limit:g}{detail})  {where}  {verdict}")
    return found


def judge_report(path, allowance):
    database = rdb.ReportDatabase("")
    try:
        database.load(str(path))
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not any(category.name().startswith("Ant.b") for category in database.each_category()):
        raise CheckError(f"{path} holds no Ant.b rule: it is not a report of the antenna deck")
    found = []
    try:
        for category in database.each_category():
            for item in database.each_item_per_category(category.rdb_id()):
                found.append(judge_item(database, category, item, allowance))
    except RuntimeError as error:
        raise CheckError(f"cannot read an item of {path}: {error}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=Path, nargs="?")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5 * 3600, help="seconds; the chip takes about 3 hours")
    parser.add_argument("--kit", action="store_true", help="run the kit's deck unchanged, for comparison")
    parser.add_argument("--report", type=Path, help="judge this report without running the deck")
    parser.add_argument("--allowance", type=float, default=ALLOWANCE)
    arguments = parser.parse_args()

    name = "KIT" if arguments.kit else "STRICT"
    try:
        folder = kit_deck_folder()
        if arguments.report:
            report, seconds = arguments.report, None
        else:
            if not arguments.gds or not arguments.gds.is_file():
                raise CheckError(f"{arguments.gds} is missing")
            arguments.out.mkdir(parents=True, exist_ok=True)
            if arguments.kit:
                deck = folder / "antenna.drc"
            else:
                deck = arguments.out / "antenna_strict.drc"
                write_strict_deck(folder, deck)
            report = arguments.out / "antenna.lyrdb"
            seconds = run_deck(deck, arguments.gds.resolve(), arguments.top, report.resolve(),
                               arguments.out / "klayout.log", arguments.threads, arguments.timeout)
            print(f"deck {deck} on {arguments.gds} ({arguments.top}), {arguments.threads} threads, {seconds:.0f} s")
        found = judge_report(report, arguments.allowance)
    except CheckError as error:
        print(f"ANTENNA {name} FAIL: {error}")
        return 1

    for entry in found:
        print(entry["text"])

    # A net that breaks the rule at one metal is reported again at every metal above it and for
    # every gate polygon on it, so the places are counted apart from the items.
    over_limit = sum(entry.get("over_limit", False) for entry in found)
    over_allowance = sum(entry.get("over_allowance", False) for entry in found)
    unparsed = sum(entry["unparsed"] for entry in found)
    places = len({entry["key"] for entry in found if not entry["unparsed"]})
    worst = max((entry["ratio"] for entry in found if entry.get("ratio") is not None), default=None)
    passed = over_allowance == 0 and unparsed == 0
    print(f"ANTENNA {name} {'PASS' if passed else 'FAIL'}: {len(found)} items at {places} gate shapes, "
          f"{over_limit} over the limit, {over_allowance} over the allowance "
          f"({arguments.allowance:g} times the limit, {200 * arguments.allowance:g} for Ant.b), {unparsed} unread"
          + (f", worst ratio {worst:.1f}" if worst is not None else ""))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
