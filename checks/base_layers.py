import heapq
import itertools
import os
import sys
import time

try:
    import pya as db
except ImportError:
    import klayout.db as db

# settings come from klayout's -rd, or as NAME=VALUE arguments to a plain Python
settings = {name: value for name, value in globals().items()
            if name in ("ref", "new", "report", "top", "mode", "threads", "tile", "xor_gds")}
settings.update(argument.split("=", 1) for argument in sys.argv[1:] if "=" in argument)

# layers below M1 in the platform's layer properties, drawn only by cells and fill
BASE_LAYERS = {
    1: "well", 2: "fin", 3: "substrate", 7: "gate", 8: "dummy gate", 10: "gate cut",
    11: "active", 12: "n select", 13: "p select", 16: "LIG", 17: "LISD", 18: "V0",
    29: "V0 label", 88: "SDT", 97: "SLVT", 98: "LVT", 110: "SRAM Vt",
}
BASE_DRAWING = [(1, 0), (2, 0), (7, 0), (8, 0), (10, 0), (11, 0), (12, 0), (13, 0),
                (16, 0), (17, 0), (18, 0), (88, 0), (97, 0), (98, 0), (110, 0)]
OTHER_LAYERS = {
    19: "M1", 20: "M2", 21: "V1", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4",
    50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8",
    90: "M9", 95: "V9", 99: "SRAM marker", 100: "cell boundary", 101: "text", 235: "die area",
}
PURPOSES = {0: "", 2: "label", 3: "net", 4: "blockage", 251: "pin"}
LISTED_BOXES = 5
WRITTEN_POLYGONS = 10000


class CheckError(Exception):
    pass


def layer_name(key):
    number, datatype = key
    name = BASE_LAYERS.get(number) or OTHER_LAYERS.get(number) or "unknown"
    purpose = PURPOSES.get(datatype, "datatype %d" % datatype)
    return (name + " " + purpose).strip()


def load(path, wanted_top):
    if not os.path.isfile(path):
        raise CheckError("%s: no such file" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CheckError("%s: cannot be read (%s)" % (path, str(error).splitlines()[0]))
    if wanted_top:
        cell = layout.cell(wanted_top)
        if cell is None:
            raise CheckError("%s: no cell %s" % (path, wanted_top))
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckError("%s: %d top cells (%s), name one with top=NAME" % (
                path, len(tops), " ".join(cell.name for cell in tops)))
        cell = tops[0]
    return layout, cell


# flat shape and label counts of every layer, from the number of placements of each cell
def flat_counts(layout, top):
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.cell_inst.size()
    shapes = {}
    labels = {}
    for index, count in placements.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            key = (info.layer, info.datatype)
            held = cell.shapes(layer)
            if held.is_empty():
                continue
            texts = sum(1 for _ in held.each(db.Shapes.STexts))
            shapes[key] = shapes.get(key, 0) + count * (held.size() - texts)
            labels[key] = labels.get(key, 0) + count * texts
    return shapes, labels


# placements of cells that hold nothing, such as macros streamed without a drawn view
def empty_placements(layout, top):
    empty = [cell.cell_index() for cell in layout.each_cell() if cell.is_empty()]
    found = {}
    if not empty:
        return found
    walker = db.RecursiveInstanceIterator(layout, top)
    walker.targets = empty
    while not walker.at_end():
        where = walker.dtrans() * walker.inst_dtrans()
        placement = (walker.inst_cell().name, "(%.3f, %.3f) um, %s" % (where.disp.x, where.disp.y, str(where).split()[0]))
        found[placement] = found.get(placement, 0) + 1
        walker.next()
    return found


def layer_index(layout, key):
    index = layout.find_layer(key[0], key[1])
    if index is None:
        index = layout.layer(key[0], key[1])
    return index


# deep mode keeps the cell hierarchy and took a quarter of the tiled time at
# the top, where both files place the same slice four times; tiles stay as a
# fallback, since deep mode was slower on the slice where many cells differ
def xor_layers(reference, revision, keys, mode, threads, tile):
    if mode == "deep":
        store = db.DeepShapeStore()
        store.threads = threads
        results = []
        for key in keys:
            before = db.Region(reference[1].begin_shapes_rec(layer_index(reference[0], key)), store)
            after = db.Region(revision[1].begin_shapes_rec(layer_index(revision[0], key)), store)
            results.append((before ^ after).flatten())
        return results, store
    if mode != "tiled":
        raise CheckError("mode %s is neither deep nor tiled" % mode)
    processor = db.TilingProcessor()
    processor.dbu = reference[0].dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    results = []
    for number, key in enumerate(keys):
        processor.input("a%d" % number, reference[1].begin_shapes_rec(layer_index(reference[0], key)))
        processor.input("b%d" % number, revision[1].begin_shapes_rec(layer_index(revision[0], key)))
        region = db.Region()
        results.append(region)
        processor.output("x%d" % number, region)
        processor.queue("_output(x%d, _tile & (a%d ^ b%d))" % (number, number, number))
    processor.execute("base layer XOR")
    return [region.merged() for region in results], processor


def box_text(box, dbu):
    return "(%.3f, %.3f) to (%.3f, %.3f) um" % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)


def check(lines):
    for name in ("ref", "new", "report"):
        if not settings.get(name):
            raise CheckError("missing setting %s" % name)
    mode = settings.get("mode", "deep")
    threads = int(settings.get("threads", 2))
    tile = float(settings.get("tile", 25))
    wanted_top = settings.get("top")
    started = time.time()

    reference = load(settings["ref"], wanted_top)
    revision = load(settings["new"], wanted_top)
    dbu = reference[0].dbu
    if abs(revision[0].dbu - dbu) > 1e-12:
        raise CheckError("database units differ: %g and %g um" % (dbu, revision[0].dbu))
    lines.append("reference  %s, top cell %s" % (settings["ref"], reference[1].name))
    lines.append("revision   %s, top cell %s" % (settings["new"], revision[1].name))
    lines.append("database unit %g um, %s, %d threads" % (
        dbu, "deep mode" if mode == "deep" else "tiles of %g um" % tile, threads))
    lines.append("")

    reference_shapes, reference_labels = flat_counts(*reference)
    revision_shapes, revision_labels = flat_counts(*revision)
    present = {key for key, count in list(reference_shapes.items()) + list(revision_shapes.items()) if count}
    base_keys = sorted(set(BASE_DRAWING) | {key for key in present if key[0] in BASE_LAYERS})
    compared = [key for key in base_keys
                if reference_shapes.get(key, 0) or revision_shapes.get(key, 0)]
    if not compared:
        raise CheckError("no shapes on any base layer in either file")

    # the deep regions live in the store, which is kept to the end of the check
    regions, store = xor_layers(reference, revision, compared, mode, threads, tile)
    areas = {key: region.area() * dbu * dbu for key, region in zip(compared, regions)}
    differing = [key for key, region in zip(compared, regions) if region.area() > 0]

    # base layers
    lines.append("%-8s %-18s %12s %12s %12s" % ("layer", "name", "reference", "revision", "XOR um2"))
    for key in base_keys:
        before = reference_shapes.get(key, 0)
        after = revision_shapes.get(key, 0)
        if key in areas:
            result = "%12.3f" % areas[key]
        else:
            result = "%12s" % "empty"
        lines.append("%-8s %-18s %12d %12d %s" % ("%d/%d" % key, layer_name(key), before, after, result))
    lines.append("")
    lines.append("%d base layers hold shapes and were compared, %d are empty in both files" % (
        len(compared), len(base_keys) - len(compared)))

    # labels and layers not compared
    label_keys = sorted({key for key in set(reference_labels) | set(revision_labels)
                         if key[0] in BASE_LAYERS and (reference_labels.get(key) or revision_labels.get(key))})
    for key in label_keys:
        lines.append("labels on %d/%d %s, not compared: %d and %d" % (
            key[0], key[1], layer_name(key), reference_labels.get(key, 0), revision_labels.get(key, 0)))
    for title, test in (("at M1 and above or not a mask", lambda number: number in OTHER_LAYERS),
                        ("not in the platform's layer table", lambda number: number not in OTHER_LAYERS)):
        keys = sorted(key for key in present | set(reference_labels) | set(revision_labels)
                      if key[0] not in BASE_LAYERS and test(key[0]))
        if keys:
            lines.append("not compared, %s:" % title)
            for key in keys:
                lines.append("  %-8s %-18s %12d %12d" % (
                    "%d/%d" % key, layer_name(key),
                    reference_shapes.get(key, 0) + reference_labels.get(key, 0),
                    revision_shapes.get(key, 0) + revision_labels.get(key, 0)))
    lines.append("")

    # macros with no drawn layers
    reference_macros = empty_placements(*reference)
    revision_macros = empty_placements(*revision)
    moved_macros = []
    for placement in sorted(set(reference_macros) | set(revision_macros)):
        before = reference_macros.get(placement, 0)
        after = revision_macros.get(placement, 0)
        if before != after:
            moved_macros.append("%s at %s: %d in the reference, %d in the revision" % (
                placement[0], placement[1], before, after))
    names = sorted({placement[0] for placement in reference_macros} | {placement[0] for placement in revision_macros})
    if names:
        lines.append("cells without shapes (%s): %d placements in the reference, %d in the revision, %d differ" % (
            " ".join(names), sum(reference_macros.values()), sum(revision_macros.values()), len(moved_macros)))
        lines.extend("  " + text for text in moved_macros)
        lines.append("")

    # where the layers differ
    xor_path = settings.get("xor_gds") or os.path.splitext(settings["report"])[0] + "_xor.gds"
    os.makedirs(os.path.dirname(os.path.abspath(xor_path)), exist_ok=True)
    if os.path.exists(xor_path):
        os.remove(xor_path)
    if differing:
        output = db.Layout()
        output.dbu = dbu
        cell = output.create_cell("base_layer_xor")
        for key in differing:
            region = regions[compared.index(key)]
            shapes = cell.shapes(output.layer(key[0], key[1]))
            for polygon in itertools.islice(region.each(), WRITTEN_POLYGONS):
                shapes.insert(polygon)
            boxes = heapq.nsmallest(LISTED_BOXES, (polygon.bbox() for polygon in region.each()),
                                    key=lambda box: (box.bottom, box.left))
            lines.append("layer %d/%d %s: %d polygons differ over %s, lowest %d:" % (
                key[0], key[1], layer_name(key), region.count(), box_text(region.bbox(), dbu), len(boxes)))
            for box in boxes:
                lines.append("  " + box_text(box, dbu))
        output.write(xor_path)
        lines.append("XOR shapes written to %s, at most %d polygons a layer" % (xor_path, WRITTEN_POLYGONS))
        lines.append("")

    lines.append("run time %.1f s" % (time.time() - started))
    total = sum(areas.values())
    total_text = "%.3f" % total if total == 0 or total >= 0.001 else "%.2e" % total
    if differing or moved_macros:
        causes = []
        if differing:
            causes.append("layer " + ", ".join("%d/%d %s" % (key[0], key[1], layer_name(key)) for key in differing))
        if moved_macros:
            causes.append("%d placements of cells without shapes" % len(moved_macros))
        lines.append("base layers: FAIL, %s um2 differ (%s)" % (total_text, "; ".join(causes)))
        return 1
    lines.append("base layers: PASS, %.3f um2 differ over %d layers" % (total, len(compared)))
    return 0


lines = []
try:
    status = check(lines)
except CheckError as error:
    lines.append("base layers: ERROR, %s" % error)
    status = 2
except Exception as error:
    lines.append("base layers: ERROR, %s: %s" % (type(error).__name__, error))
    status = 2

text = "\n".join(lines) + "\n"
sys.stdout.write(text)
if settings.get("report"):
    try:
        os.makedirs(os.path.dirname(os.path.abspath(settings["report"])), exist_ok=True)
        with open(settings["report"], "w") as handle:
            handle.write(text)
    except OSError as error:
        print("base layers: ERROR, report not written (%s)" % error)
        status = 2
sys.exit(status)
