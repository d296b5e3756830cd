#!/usr/bin/env python3
"""Abutment seam check."""

import argparse
import csv
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

BOUNDARY = (189, 4)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
CONDUCTOR_PURPOSES = (0, 2, 22)
LABEL_PURPOSES = (25, 2, 0)
SUPPLIES = ("VDD", "VSS")
TWINS = (("shw_out_", "she_in_"), ("shw_in_", "she_out_"))
STRIP_NAMES = ("seam", "east edge", "west edge")
DECKS = {"main": "ihp-sg13g2.drc", "maximal": "rule_decks/sg13g2_maximal.drc"}
START = time.time()


def say(message):
    print("[seam %6.1fs] %s" % (time.time() - START, message), flush=True)


def fail(message):
    print("[seam] FAIL %s" % message)
    print("SEAM CHECK FAILED")
    sys.exit(1)


try:
    import klayout.db as db
    import klayout.rdb as rdb
except ImportError as error:
    fail("the klayout Python module is missing (%s), run with $PYTHON_EXE" % error)


def parse_arguments():
    parser = argparse.ArgumentParser(description="DRC and connectivity where two abutted instances meet")
    parser.add_argument("gds")
    parser.add_argument("--pin-order", required=True, help="share_pin_order.csv of the same database")
    parser.add_argument("--lef", help="abstract whose SIZE must match the layout's boundary")
    parser.add_argument("--out", default="build/seam")
    parser.add_argument("--top", default="salina_rb6")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--half-width", type=float, default=40.0, help="strip half width around the seam (um)")
    parser.add_argument("--clip-band", type=float, default=20.0,
                        help="markers wholly this close to a cut edge of the strip are set aside (um)")
    parser.add_argument("--offset", default="0,0",
                        help="move the east instance by DX,DY um from exact abutment, to make a bad input")
    parser.add_argument("--decks", default="main,maximal",
                        help="the kit's decks to run: main, maximal (its extra rules) or both")
    parser.add_argument("--timeout", type=int, default=1800, help="limit of each DRC run (s)")
    return parser.parse_args()


def die_box(layout, top, lef):
    layer = layout.find_layer(*BOUNDARY)
    if layer is None:
        fail("the layout has no boundary layer %d/%d" % BOUNDARY)
    boundary = db.Region(top.shapes(layer))
    if boundary.count() != 1 or not boundary.is_box():
        fail("the top cell holds %d shapes on the boundary layer, one rectangle expected" % boundary.count())
    die = boundary.bbox()
    if die.left != 0 or die.bottom != 0:
        fail("the boundary does not start at the origin: %s" % die.to_dtype(layout.dbu))
    if not top.bbox().inside(die):
        fail("shapes reach outside the boundary %s: %s" % (die.to_dtype(layout.dbu), top.dbbox()))
    say("boundary %d/%d: %.3f by %.3f um, every shape inside it" % (BOUNDARY + (die.width() * layout.dbu,
                                                                           die.height() * layout.dbu)))

    # Compare with the abstract
    if lef:
        try:
            text = open(lef).read()
        except OSError as error:
            fail("cannot read %s: %s" % (lef, error))
        size = re.search(r"MACRO\s+%s\b.*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(top.name), text, re.S)
        if not size:
            fail("%s has no SIZE for %s" % (lef, top.name))
        lef_box = db.DBox(0, 0, float(size.group(1)), float(size.group(2))).to_itype(layout.dbu)
        if lef_box != die:
            fail("LEF SIZE %s BY %s does not match the boundary" % size.groups())
        say("LEF SIZE %s BY %s matches the boundary" % size.groups())
    return die


def read_pin_order(path):
    try:
        rows = list(csv.DictReader(open(path)))
    except (OSError, csv.Error) as error:
        fail("cannot read %s: %s" % (path, error))
    pairs = {}
    for row in rows:
        west, east = row.get("west_pin") or "", row.get("east_pin") or ""
        twin = next((east_prefix + west[len(west_prefix):] for west_prefix, east_prefix in TWINS
                     if west.startswith(west_prefix)), None)
        if twin is None or twin != east:
            fail("%s slot %s pairs %s with %s, which breaks the mirror rule" % (path, row.get("slot"), west, east))
        pairs[(east, west)] = row
    if not pairs:
        fail("%s holds no share slots" % path)
    say("%s: %d share slots" % (path, len(pairs)))
    return pairs


def layer_region(layout, cell, purposes, number, box):
    region = db.Region()
    for purpose in purposes:
        layer = layout.find_layer(number, purpose)
        if layer is not None:
            region.insert(db.Region(cell.begin_shapes_rec_touching(layer, box)))
    return region & db.Region(box)


def layer_labels(layout, cell, number, box):
    labels = []
    for purpose in LABEL_PURPOSES:
        layer = layout.find_layer(number, purpose)
        if layer is not None:
            labels += [(text.string, text.position()) for text in db.Texts(cell.begin_shapes_rec_touching(layer, box))]
    return labels


def names_on(polygon, labels):
    return sorted({name for name, point in labels if polygon.inside(point)})


def check_connectivity(layout, top, die, offset, pin_order, report):
    dbu = layout.dbu
    east_move = db.Trans(db.Vector(die.right + offset.x, offset.y))
    window = int(round(5.0 / dbu))
    west_box = db.Box(die.right - window, die.bottom, die.right, die.top)
    east_box = db.Box(die.left, die.bottom, die.left + window, die.top)
    # Find the shapes of each metal that meet across the seam
    touching = []
    for metal, number in METALS.items():
        west_side = layer_region(layout, top, CONDUCTOR_PURPOSES, number, west_box).merged()
        east_side = layer_region(layout, top, CONDUCTOR_PURPOSES, number, east_box).merged().transformed(east_move)
        if west_side.is_empty() or east_side.is_empty():
            say("%s: nothing within %.1f um of %s" % (metal, window * dbu, "both edges" if west_side.is_empty()
                                                      and east_side.is_empty() else "one edge"))
            continue
        west_gap = die.right - west_side.bbox().right
        east_gap = east_side.bbox().left - die.right - offset.x
        say("%s: %.3f um from the east edge, %.3f um from the west edge, %.3f um apart across the seam" % (
            metal, west_gap * dbu, east_gap * dbu, (west_gap + east_gap + offset.x) * dbu))
        west_labels = layer_labels(layout, top, number, west_box)
        east_labels = [(name, east_move * point) for name, point in layer_labels(layout, top, number, east_box)]
        for west_polygon in west_side.interacting(east_side).each():
            west_names = names_on(west_polygon, west_labels)
            for east_polygon in east_side.interacting(db.Region(west_polygon)).each():
                east_names = names_on(east_polygon, east_labels)
                touching.append((metal, west_polygon.bbox() & east_polygon.bbox(), west_names, east_names))

    # Judge each pair by its labels
    joined = {}
    wrong = []
    kinds = {}
    for metal, contact, west_names, east_names in touching:
        where = "%s at y %.3f" % (metal, contact.center().y * dbu)
        if len(west_names) == 1 and len(east_names) == 1 and (west_names[0], east_names[0]) in pin_order:
            kind = "share twins"
            joined[(west_names[0], east_names[0])] = joined.get((west_names[0], east_names[0]), 0) + 1
        elif len(west_names) == 1 and west_names == east_names and west_names[0] in SUPPLIES:
            kind = "supply"
        else:
            kind = "wrong"
            wrong.append("%s joins %s to %s" % (where, "+".join(west_names) or "an unlabelled shape",
                                                "+".join(east_names) or "an unlabelled shape"))
        kinds[kind] = kinds.get(kind, 0) + 1
        west_text, east_text = "+".join(west_names) or "-", "+".join(east_names) or "-"
        report.write("%s\t%.3f\t%s\t%s\t%s\n" % (metal, contact.center().y * dbu, west_text, east_text, kind))
        say("  %s: %s meets %s (%s)" % (where, west_text, east_text, kind))

    # Expect each share slot to meet its twin once
    missing = ["slot %s (%s to %s)" % (row["slot"], east, west) for (east, west), row in pin_order.items()
               if joined.get((east, west)) != 1]
    layers = {}
    for metal, *_ in touching:
        layers[metal] = layers.get(metal, 0) + 1
    say("touching pairs across the seam: %d (%s), by kind: %s; %d of %d share links joined exactly once" % (
        len(touching), ", ".join("%s %d" % item for item in layers.items()) or "none",
        ", ".join("%s %d" % item for item in kinds.items()) or "none", len(pin_order) - len(missing), len(pin_order)))
    return wrong, missing


def build_strips(layout, top, die, offset, half_width, path):
    dbu = layout.dbu
    half = int(round(half_width / dbu))
    spacing = 2 * half + 100000
    # Abut two instances in R0
    pair = layout.create_cell("seam_pair")
    pair.insert(db.CellInstArray(top.cell_index(), db.Trans()))
    pair.insert(db.CellInstArray(top.cell_index(), db.Trans(db.Vector(die.right + offset.x, offset.y))))
    bottom = die.bottom - abs(offset.y) - 1000
    height = die.top + abs(offset.y) + 1000

    # Clip the pair at its seam and the block alone at its east and west edges
    sources = ((pair, die.right), (top, die.right), (top, die.left))
    strips = layout.create_cell("seam_strips")
    for index, (cell, seam) in enumerate(sources):
        clipped = layout.clip(cell.cell_index(), db.Box(seam - half, bottom, seam + half, height))
        strips.insert(db.CellInstArray(clipped, db.Trans(db.Vector(index * spacing - seam, 0))))

    # Write the strips alone
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(strips.cell_index())
    layout.write(path, options)
    say("strips of %.1f um around the seam and both edges, %.1f um tall, written to %s" % (
        2 * half_width, (height - bottom) * dbu, path))
    return spacing * dbu


def heartbeat(name, process, started):
    while process.poll() is None:
        time.sleep(60)
        if process.poll() is None:
            say("%s deck running for %.0f s" % (name, time.time() - started))


def run_drc(name, deck, strip_gds, report, log, threads, timeout):
    command = ["klayout", "-b", "-r", deck, "-rd", "input=" + strip_gds, "-rd", "topcell=seam_strips",
               "-rd", "report=" + report, "-rd", "log=" + log, "-rd", "threads=%d" % threads, "-rd", "run_mode=flat"]
    say("running the kit's %s deck, %d threads: %s" % (name, threads, " ".join(command)))
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    started = time.time()
    completed = False
    errors = []
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        fail("cannot start klayout: %s" % error)
    # Stop a run past its limit, and take it down with the check
    watchdog = threading.Timer(timeout, process.kill)
    watchdog.daemon = True
    watchdog.start()
    signal.signal(signal.SIGTERM, lambda number, frame: (process.kill(), fail("the check was stopped")))
    threading.Thread(target=heartbeat, args=(name, process, started), daemon=True).start()
    with open(log + ".out", "w") as output:
        for line in process.stdout:
            output.write(line)
            if " table" in line and "Starting" in line:
                say("%s: %s" % (name, line.split(" : ", 1)[-1].strip()))
            if re.search(r"KLayout DRC run for .* completed", line):
                completed = True
            if line.startswith("ERROR"):
                errors.append(line.strip())
    status = process.wait()
    watchdog.cancel()
    if time.time() - started >= timeout:
        fail("the %s deck passed its limit of %d s" % (name, timeout))
    if errors:
        fail("the %s deck reported %s" % (name, errors[0]))
    if status != 0 or not completed:
        fail("the %s deck ended with status %d%s, see %s.out" % (
            name, status, "" if completed else " before its completion line", log))
    if not os.path.exists(report):
        fail("the %s deck wrote no report %s" % (name, report))
    say("%s deck finished in %.0f s" % (name, time.time() - started))


def marker_box(item):
    box = db.DBox()
    for value in item.each_value():
        if value.is_box():
            box += value.box()
        elif value.is_polygon():
            box += value.polygon().bbox()
        elif value.is_edge_pair():
            box += value.edge_pair().bbox()
        elif value.is_edge():
            box += value.edge().bbox()
        elif value.is_path():
            box += value.path().bbox()
    return box


def read_markers(report, spacing, half_width, clip_band):
    database = rdb.ReportDatabase("seam")
    try:
        database.load(report)
    except RuntimeError as error:
        fail("cannot read the DRC report %s: %s" % (report, error))
    # Collect every rule of the report
    top_cells = [cell.rdb_id() for cell in database.each_cell() if cell.name() == "seam_strips"]
    categories = []
    pending = list(database.each_category())
    while pending:
        category = pending.pop()
        categories.append(category)
        pending += list(category.each_sub_category())
    if not categories:
        fail("the DRC report %s holds no rule categories" % report)

    # Sort the markers by strip, and by seam zone or cut edge
    counts = {}
    reach = 0.0
    for category in categories:
        for item in database.each_item_per_category(category.rdb_id()):
            box = marker_box(item)
            if item.cell_id() not in top_cells or box.empty():
                fail("marker of %s in %s has no position in the strips" % (category.name(), report))
            strip = int(round(box.center().x / spacing))
            if strip not in range(len(STRIP_NAMES)):
                fail("marker of %s at %s lies in no strip" % (category.name(), box))
            left = box.left - strip * spacing
            right = box.right - strip * spacing
            inner = half_width - clip_band
            zone = "clip" if left >= inner or right <= -inner else "zone"
            if zone == "clip":
                reach = max(reach, half_width - left if left >= inner else right + half_width)
            key = (category.name(), STRIP_NAMES[strip], zone)
            counts.setdefault(key, []).append("%s x %.3f to %.3f from the edge, y %.3f" % (
                category.name(), left, right, box.center().y))
    return len(categories), counts, reach


def main():
    arguments = parse_arguments()

    # Check the options, tools and deck
    try:
        offset_um = [float(value) for value in arguments.offset.split(",")]
        assert len(offset_um) == 2
    except (ValueError, AssertionError):
        fail("--offset takes DX,DY in um, not %s" % arguments.offset)
    if arguments.clip_band >= arguments.half_width:
        fail("the clip band must be narrower than the strip's half width")
    if shutil.which("klayout") is None:
        fail("klayout is not on PATH")
    drc_folder = os.path.join(os.environ.get("PDK_ROOT") or "/nonexistent", "ihp-sg13g2/libs.tech/klayout/tech/drc")
    decks = [name for name in arguments.decks.split(",") if name]
    if not decks or any(name not in DECKS for name in decks):
        fail("--decks takes a list of %s, not %s" % (" and ".join(DECKS), arguments.decks))
    for name in decks:
        DECKS[name] = os.path.join(drc_folder, DECKS[name])
        if not os.path.isfile(DECKS[name]):
            fail("the kit's DRC deck %s does not exist (is PDK_ROOT set?)" % DECKS[name])
    os.makedirs(arguments.out, exist_ok=True)
    arguments.out = os.path.abspath(arguments.out)

    # Read the block
    say("reading %s" % arguments.gds)
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (arguments.gds, error))
    top = layout.cell(arguments.top)
    if top is None or [cell.name for cell in layout.top_cells()] != [arguments.top]:
        fail("%s must hold exactly one top cell, %s" % (arguments.gds, arguments.top))
    die = die_box(layout, top, arguments.lef)
    offset = db.DVector(*offset_um).to_itype(layout.dbu)
    if offset != db.Vector():
        say("east instance moved by %.3f, %.3f um from abutment" % tuple(offset_um))
    pin_order = read_pin_order(arguments.pin_order)

    # Connectivity across the seam
    pairs_path = os.path.join(arguments.out, "touching_pairs.tsv")
    with open(pairs_path, "w") as pairs_report:
        pairs_report.write("layer\ty_um\twest_instance\teast_instance\tkind\n")
        wrong, missing = check_connectivity(layout, top, die, offset, pin_order, pairs_report)
    say("touching pairs written to %s" % pairs_path)

    # DRC of the strips, one deck after the other
    strip_gds = os.path.join(arguments.out, "strips.gds")
    spacing = build_strips(layout, top, die, offset, arguments.half_width, strip_gds)
    zone_width = arguments.half_width - arguments.clip_band
    in_zone = {}
    for name in decks:
        report = os.path.join(arguments.out, "strips_%s.lyrdb" % name)
        run_drc(name, DECKS[name], strip_gds, report, os.path.join(arguments.out, "drc_%s.log" % name),
                arguments.threads, arguments.timeout)
        categories, counts, reach = read_markers(report, spacing, arguments.half_width, arguments.clip_band)

        # Print the markers by rule
        say("%s deck: %d rule categories in the report, seam zone within %.1f um of the seam, markers wholly "
            "within %.1f um of a cut edge set aside" % (name, categories, zone_width, arguments.clip_band))
        rules = sorted({rule for rule, _, _ in counts})
        print("%-24s %8s %8s %8s %10s %10s %10s" % ("rule", "seam", "east", "west", "seam clip", "east clip",
                                                     "west clip"))
        for rule in rules:
            print("%-24s %8d %8d %8d %10d %10d %10d" % ((rule,) + tuple(
                len(counts.get((rule, strip, zone), [])) for zone in ("zone", "clip") for strip in STRIP_NAMES)))
        if not rules:
            print("(no markers)")
        found_in_zone = {strip: sum(len(found) for (rule, where, zone), found in counts.items()
                                    if where == strip and zone == "zone") for strip in STRIP_NAMES}
        set_aside = sum(len(found) for (rule, where, zone), found in counts.items() if zone == "clip")
        say("%s deck: markers in the seam zone: %d at the seam, %d at the east edge alone, %d at the west edge "
            "alone; %d set aside at the cut edges, reaching at most %.3f um from a cut" % (
                name, found_in_zone["seam"], found_in_zone["east edge"], found_in_zone["west edge"], set_aside,
                reach))
        for (rule, where, zone), found in sorted(counts.items()):
            if zone == "zone":
                for text in found[:5]:
                    say("  %s: %s" % (where, text))
        for strip, count in found_in_zone.items():
            in_zone[(name, strip)] = count

    # Verdict
    problems = []
    for (name, strip), count in in_zone.items():
        if count:
            problems.append("%d DRC markers of the %s deck in the %s zone" % (count, name, strip))
    problems += wrong
    if missing:
        problems.append("%d share links do not meet their twin exactly once: %s" % (
            len(missing), ", ".join(missing[:4])))
    if problems:
        for problem in problems[:20]:
            print("[seam] FAIL %s" % problem)
        print("SEAM CHECK FAILED")
        sys.exit(1)
    print("SEAM CHECK PASSED")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail("the check crashed: %s: %s" % (type(error).__name__, error))
