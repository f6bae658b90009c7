import argparse
import fnmatch
import multiprocessing
import multiprocessing.connection
import sys

import klayout.db as db

# LAYERS
# GDS layer numbers of the kit. Fill goes on datatype 22, and datatype 23 and NoMetFiller (160/0) mark where it
# must not go.
GDS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
       "TopMetal1": 126, "TopMetal2": 134}
FILL, NO_FILL, SLIT = 22, 23, 24
NO_METAL_FILL = (160, 0)
TRANS = (26, 0)
GRID_NM = 5

# SPACINGS AND TILES
# Metal1 to Metal5 keep the kit's minimum of 0.42 um to drawn metal and between tiles (MFil.b, MFil.c), since a
# wider distance leaves too little of Metal2 to Metal5 free between the routes to reach 35%. Tiles are squares
# from the kit's 1.0 um minimum width up. The larger tile comes first, and the smaller one fills what is left; a
# 2.0 um tile fits between the followpins of a row. Pins keep at least 1.0 um, so that a wire that lands on one
# from the other level keeps its spacing. TopMetal1 and TopMetal2 keep 3.0 um (TM1Fil.b, TM1Fil.c) and take tiles of 5.0 um
# (the minimum width) to 10.0 um (the maximum).
SETTINGS = {
    "Metal1": {"spacing": 0.42, "tiles": [2.0, 1.0], "gap": 0.42},
    "Metal2": {"spacing": 0.42, "tiles": [2.0, 1.0], "gap": 0.42},
    "Metal3": {"spacing": 0.42, "tiles": [2.0, 1.0], "gap": 0.42},
    "Metal4": {"spacing": 0.42, "tiles": [2.0, 1.0], "gap": 0.42},
    "Metal5": {"spacing": 0.42, "tiles": [2.0, 1.0], "gap": 0.42},
    "TopMetal1": {"spacing": 3.0, "tiles": [10.0, 5.0], "gap": 3.0},
    "TopMetal2": {"spacing": 3.0, "tiles": [5.0], "gap": 3.0},
}
PIN_SPACING = 1.0
TRANS_SPACING = {"TopMetal1": 4.9, "TopMetal2": 4.9}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--layers", required=True, help="comma-separated layers to fill")
    parser.add_argument("--measure", default="", help="comma-separated layers whose density is reported")
    parser.add_argument("--edge", type=float, default=1.0, help="distance kept from the outline, um")
    parser.add_argument("--keep-out", action="append", default=[], metavar="CELLS:LAYERS",
                        help="instances of cells that match CELLS take these layers away from fill")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--window", type=float, default=800.0)
    parser.add_argument("--step", type=float, default=400.0)
    return parser.parse_args()


def layer_shapes(layout, top, number, area=None, datatypes=None):
    """Every polygon of a layer number in top and below, inside area if given."""
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number:
            continue
        if datatypes is not None and info.datatype not in datatypes:
            continue
        if datatypes is None and info.datatype in (FILL, NO_FILL, SLIT):
            continue
        shapes = top.begin_shapes_rec(index)
        if area is not None:
            shapes.region = area
            shapes.overlapping = True
        region.insert(shapes)
    return region


def keep_out_boxes(layout, top, patterns, layer):
    """Boxes of the instances in top whose cells take this layer away from fill."""
    region = db.Region()
    for pattern, layers in patterns:
        if layer not in layers:
            continue
        for instance in top.each_inst():
            if fnmatch.fnmatch(instance.cell.name, pattern):
                region.insert(instance.bbox())
    return region.merged()


def grow(region, um, dbu):
    """Square corners, which hold the Euclidean distance that the kit's spacing rules measure."""
    return region.sized(round(um / dbu), round(um / dbu), 4)


def fill_layer(layout, top, layer, outline, patterns, edge):
    settings = SETTINGS[layer]
    dbu = layout.dbu
    number = GDS[layer]
    blocked = keep_out_boxes(layout, top, patterns, layer)
    allowed = outline.sized(-round(max(edge, settings["spacing"]) / dbu)) - grow(blocked, settings["spacing"], dbu)
    near = grow(allowed, max(settings["spacing"], PIN_SPACING, TRANS_SPACING.get(layer, 1.0)), dbu)
    drawn = layer_shapes(layout, top, number, near)
    pins = layer_shapes(layout, top, number, near, datatypes=[2])
    avoided = grow(drawn, settings["spacing"], dbu) + grow(pins, max(PIN_SPACING, settings["spacing"]), dbu)
    avoided += layer_shapes(layout, top, number, near, datatypes=[NO_FILL, SLIT])
    avoided += layer_shapes(layout, top, NO_METAL_FILL[0], near, datatypes=[NO_METAL_FILL[1]])
    avoided += grow(layer_shapes(layout, top, TRANS[0], near, datatypes=[TRANS[1]]),
                    TRANS_SPACING.get(layer, 1.0), dbu)
    free = allowed - avoided

    # The free area shrinks by one grid step and snaps to the manufacturing grid, so that every tile, which
    # starts at a corner of it and steps by whole grid units, lies on the grid.
    grid = round(GRID_NM * 0.001 / dbu)
    free = free.sized(-grid).snapped(grid, grid).merged()

    fill_index = layout.layer(number, FILL)
    scratch = layout.create_cell(f"FILL_SCRATCH_{layer}")
    tiles = []
    gap = round(settings["gap"] / dbu)
    for size_um in settings["tiles"]:
        size = round(size_um / dbu)
        tile = layout.create_cell(f"FILL_TILE_{layer}_{size}")
        tile.shapes(fill_index).insert(db.Box(0, 0, size, size))
        tiles.append(tile.cell_index())
        left = db.Region()
        scratch.fill_region(free, tile.cell_index(), db.Box(0, 0, size, size), db.Vector(size + gap, 0),
                            db.Vector(0, size + gap), None, left, db.Vector(gap, gap), None)
        free = left
    scratch.flatten(True)

    # Tiles of neighbouring free areas are laid out from each area's own corner, so two of them can come closer
    # than the gap across a narrow obstacle. Both tiles of each such pair are dropped.
    added = db.Region(scratch.shapes(fill_index))
    close = added.space_check(gap)
    if not close.is_empty():
        added -= added.interacting(close.polygons(1))
    boxes = [polygon.bbox() for polygon in added.each()]
    return [(box.left, box.bottom, box.right, box.top) for box in boxes]


def off_grid(boxes, dbu):
    grid = round(GRID_NM * 0.001 / dbu)
    return sum(1 for box in boxes for value in box if value % grid)


def window_edges(low, high, window, step):
    """Window starts from low by step, the last flush with high, and the cut lines that bound every window."""
    starts = list(range(low, max(high - window, low) + 1, step))
    if starts[-1] + window < high:
        starts.append(high - window)
    cuts = sorted({low, high} | set(starts) | {min(start + window, high) for start in starts})
    return starts, cuts


def column_areas(layout, top, layer, left, right, ys):
    """Drawn and fill area of a layer in each piece of one column between the cut lines ys, in dbu squared."""
    number = GDS[layer]
    areas = []
    for bottom, upper in zip(ys, ys[1:]):
        piece = db.Box(left, bottom, right, upper)
        shapes = layer_shapes(layout, top, number, piece, datatypes=[0, FILL])
        shapes -= layer_shapes(layout, top, number, piece, datatypes=[SLIT])
        areas.append((shapes & db.Region(piece)).area())
    return areas


def densities(box, window, areas, xs, ys, x_starts, y_starts):
    """Global density and the lowest and highest window, as fractions, from the areas of the pieces."""
    total = sum(sum(column) for column in areas) / box.area()
    ratios = []
    for x in x_starts:
        for y in y_starts:
            frame = db.Box(x, y, x + window, y + window) & box
            area = sum(areas[column][row] for column in range(len(xs) - 1) for row in range(len(ys) - 1)
                       if frame.left <= xs[column] and xs[column + 1] <= frame.right
                       and frame.bottom <= ys[row] and ys[row + 1] <= frame.top)
            ratios.append((area / frame.area(), x, y))
    return total, min(ratios), max(ratios)


# JOBS
# Each job runs in a process of its own, forked after the layout is read. A worker that ends without a
# result, such as one that the kernel stops for lack of memory, stops the stage at once, since it would
# otherwise leave the stage waiting for that result forever. Workers are daemons, so that a stage that stops
# on any other error ends them rather than waiting for them at exit.
def worker(job, argument, sender):
    sender.send(job(*argument))
    sender.close()


def run_jobs(job, arguments, threads, stage):
    context = multiprocessing.get_context("fork")
    results, running, waiting = {}, {}, list(arguments)
    while waiting or running:
        while waiting and len(running) < threads:
            argument = waiting.pop(0)
            receiver, sender = context.Pipe(duplex=False)
            process = context.Process(target=worker, args=(job, argument, sender), daemon=True)
            process.start()
            sender.close()
            running[receiver] = (argument, process)
        for receiver in multiprocessing.connection.wait(list(running)):
            argument, process = running.pop(receiver)
            try:
                results[argument] = receiver.recv()
            except EOFError:
                process.join()
                for _, other in running.values():
                    other.kill()
                    other.join()
                code = process.exitcode
                cause = f"was ended by signal {-code}" if code < 0 else f"ended with exit code {code}"
                sys.exit(f"fill: the {stage} worker for {argument[0]} {cause} before giving its result")
            receiver.close()
            process.join()
    return [results[argument] for argument in arguments]


def fill_job(layer):
    return fill_layer(JOB["layout"], JOB["top"], layer, JOB["outline"], JOB["patterns"], JOB["edge"])


def density_job(layer, column):
    xs = JOB["xs"]
    return column_areas(JOB["layout"], JOB["top"], layer, xs[column], xs[column + 1], JOB["ys"])


JOB = {}


def main():
    arguments = parse_arguments()
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"fill: {arguments.gds} holds no cell {arguments.top}")
    outline = db.Region(top.bbox())
    patterns = []
    for entry in arguments.keep_out:
        cells, layers = entry.split(":")
        patterns.append((cells, set(layers.split(","))))
    layers = [layer for layer in arguments.layers.split(",") if layer]
    unknown = [layer for layer in layers if layer not in SETTINGS] + \
        [layer for layer in arguments.measure.split(",") if layer and layer not in GDS]
    if unknown:
        sys.exit(f"fill: no settings for {', '.join(unknown)}")

    JOB.update(layout=layout, top=top, outline=outline, patterns=patterns, edge=arguments.edge)

    # FILL
    rows = {layer: (0, 0.0) for layer in arguments.measure.split(",") if layer}
    fills = run_jobs(fill_job, [(layer,) for layer in layers], max(1, arguments.threads), "fill")
    for layer, boxes in zip(layers, fills):
        faults = off_grid(boxes, layout.dbu)
        if faults:
            sys.exit(f"fill: {faults} corners of {layer} fill lie off the {GRID_NM} nm grid")
        shapes = top.shapes(layout.layer(GDS[layer], FILL))
        for box in boxes:
            shapes.insert(db.Box(*box))
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes) * layout.dbu ** 2
        rows[layer] = (len(boxes), area)
        print(f"fill: {layer} {len(boxes)} tiles, {area:.0f} um2", flush=True)
    layout.write(arguments.out)

    # DENSITY
    # Each job measures one layer in one column between the windows' cut lines, a piece at a time, so that no
    # process holds a whole layer of the block flat. Every window is a whole number of pieces.
    box = top.bbox()
    window, step = round(arguments.window / layout.dbu), round(arguments.step / layout.dbu)
    x_starts, xs = window_edges(box.left, box.right, window, step)
    y_starts, ys = window_edges(box.bottom, box.top, window, step)
    JOB.update(xs=xs, ys=ys)
    jobs = [(layer, column) for layer in rows for column in range(len(xs) - 1)]
    areas = dict(zip(jobs, run_jobs(density_job, jobs, max(1, arguments.threads), "density")))
    figures = {}
    for layer in rows:
        columns = [areas[(layer, column)] for column in range(len(xs) - 1)]
        total, low, high = densities(box, window, columns, xs, ys, x_starts, y_starts)
        figures[layer] = (total, (low[0], low[1] * layout.dbu, low[2] * layout.dbu),
                          (high[0], high[1] * layout.dbu, high[2] * layout.dbu))
    with open(arguments.report, "w") as report:
        report.write("layer\ttiles\tfill_um2\tglobal_pct\tlowest_window_pct\tat_um\thighest_window_pct\tat_um\n")
        for layer, (count, area) in rows.items():
            total, low, high = figures[layer]
            report.write(f"{layer}\t{count}\t{area:.0f}\t{100 * total:.2f}\t{100 * low[0]:.2f}\t"
                         f"{low[1]:.0f},{low[2]:.0f}\t{100 * high[0]:.2f}\t{high[1]:.0f},{high[2]:.0f}\n")
    print(open(arguments.report).read(), end="")

if __name__ == "__main__":
    main()
