# Metal and device fill

import os
import tempfile
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

# Metal fill: layer, fill size x and y, gap between fills and spacing to the
# layer's own shapes, in microns. Metal1 to Metal5 take a second, smaller
# square where the first does not fit. Metal4 and Metal5 are filled more
# thinly, since their straps already take much of the die. Metal5 fill keeps
# 0.8 um from the layer's wires, because the extraction rules give a Metal5
# wire less capacitance with a grounded neighbour 0.45 to 0.55 um away than
# with none, which would hide the fill's load from the timing with fill.
METALS = {
    "Metal1": (8, 4.0, 4.0, 1.2, 0.45),
    "Metal2": (10, 4.0, 4.0, 1.2, 0.45),
    "Metal3": (30, 4.0, 4.0, 1.2, 0.45),
    "Metal4": (50, 3.0, 3.0, 1.5, 0.45),
    "Metal5": (67, 3.0, 3.0, 1.5, 0.8),
    "TopMetal1": (126, 5.0, 10.0, 3.1, 3.1),
    "TopMetal2": (134, 5.0, 10.0, 3.1, 3.1),
}
SMALL = (1.2, 0.6)

# The kit's least space between fills of one layer, in microns
FILL_SPACING = {1: 1.0, 5: 0.8, 8: 0.42, 10: 0.42, 30: 0.42, 50: 0.42, 67: 0.42, 126: 3.0, 134: 3.0}

# Device fill, outside every cell: an Activ square with a GatPoly bar above
# it, 1.2 um apart, on a 5.85 x 10.2 um pitch. It gives about 39% Activ and
# 24% GatPoly where it fits, which the core alone leaves short of the kit's
# global minimums of 35% and 15%.
ACTIV = (0.0, 0.0, 4.8, 4.8)
GATPOLY = (0.0, 6.0, 4.8, 9.0)
DEVICE_PITCH = (5.85, 10.2)
DEVICE_SPACING = 1.2

ACTIV_LAYERS = [(1, 0), (5, 0), (6, 0), (14, 0), (7, 21), (28, 0)]
NWELL = (31, 0)
TRANS = (26, 0)
NO_FILL = (160, 0)
FILL_DATATYPE = 22
TILE = 200.0
GRID = 0.005
WINDOW = 4

# Forked workers take the job from here
_job = None


class Fill:
    """Fill the area of a top cell in tiles of TILE on several workers.

    metals names the metal layers to fill, blocked keeps every layer out,
    metal_blocked adds a region for some metal layers alone, and
    cell_outlines keeps the device fill out. Fill that the layout holds
    already counts in the densities.
    """

    def __init__(self, layout, top, area, metals, blocked, cell_outlines, metal_blocked=None, device=True):
        self.layout = layout
        self.top = top
        self.unit = layout.dbu
        self.metals = {name: METALS[name] for name in metals}
        self.blocked = blocked
        self.metal_blocked = metal_blocked or {}
        self.cell_outlines = cell_outlines
        self.device = device
        self.folder = None
        self.tiles = []
        for x in range(area.left, area.right, self.um(TILE)):
            for y in range(area.bottom, area.top, self.um(TILE)):
                self.tiles.append(db.Box(x, y, min(x + self.um(TILE), area.right), min(y + self.um(TILE), area.top)))

        # Fill cells
        self.fill_cells = {}
        self.small_cells = {}
        for name, (number, width, height, _gap, _spacing) in self.metals.items():
            cell = layout.create_cell(f"fill_{name}")
            cell.shapes(self.layer(number, FILL_DATATYPE)).insert(db.Box(0, 0, self.um(width), self.um(height)))
            self.fill_cells[name] = cell
            if number < 100:
                cell = layout.create_cell(f"fill_{name}_small")
                cell.shapes(self.layer(number, FILL_DATATYPE)).insert(db.Box(0, 0, self.um(SMALL[0]), self.um(SMALL[0])))
                self.small_cells[name] = cell
        self.device_cell = layout.create_cell("fill_device")
        self.device_cell.shapes(self.layer(1, FILL_DATATYPE)).insert(db.Box(*[self.um(value) for value in ACTIV]))
        self.device_cell.shapes(self.layer(5, FILL_DATATYPE)).insert(db.Box(*[self.um(value) for value in GATPOLY]))
        self.density = {"Activ": 1, "GatPoly": 5, **{name: values[0] for name, values in self.metals.items()}}

    def um(self, value):
        return int(round(value / self.unit))

    def layer(self, number, datatype):
        return self.layout.layer(number, datatype)

    def shapes(self, number, datatype, box):
        found = db.Region(self.top.begin_shapes_rec_overlapping(self.layer(number, datatype), box))
        found.merge()
        return found

    def grid(self, part, room, cell, width, height, gap_x, gap_y):
        """Fill the room with the cell on grids of the given gaps, each placed
        to suit its polygon, and then fill what is left, kept the gaps away
        from the fills already placed."""
        for _ in range(3):
            left = db.Region()
            part.fill_region(room, cell.cell_index(), db.Box(0, 0, self.um(width), self.um(height)),
                             db.Vector(self.um(width + gap_x), 0), db.Vector(0, self.um(height + gap_y)), None,
                             left, db.Vector(self.um(gap_x), self.um(gap_y)), None)
            placed = db.Region()
            for instance in part.each_inst():
                if instance.cell_index == cell.cell_index():
                    placed.insert(instance.bbox())
            room = left - placed.sized(self.um(gap_x), self.um(gap_y))
            if room.is_empty():
                break

    def drop_close(self, part, number, spacing):
        """Remove the fills of one layer that come closer to another fill than
        its rule allows, one of each pair. Grids of neighbouring gaps can meet
        at the corners of the gaps."""
        fills = db.Region(part.begin_shapes_rec(self.layer(number, FILL_DATATYPE)))
        pairs = fills.space_check(self.um(spacing))
        if pairs.is_empty():
            return
        for close in fills.interacting(pairs.second_edges()).each():
            box = close.bbox()
            for instance in list(part.each_overlapping_inst(box)):
                if instance.is_regular_array():
                    instance.explode()
            for instance in list(part.each_overlapping_inst(box)):
                if instance.bbox().contains(box.p1) and instance.bbox().contains(box.p2):
                    instance.delete()

    def snap(self, part):
        """Move every fill down to the manufacturing grid of 5 nm. Fills of one
        grid move alike, and every gap keeps a few nm over its rule for this."""
        step = self.um(GRID)
        for instance in part.each_inst():
            trans = instance.trans
            x = trans.disp.x // step * step
            y = trans.disp.y // step * step
            instance.trans = db.Trans(trans.rot, trans.is_mirror(), x, y)

    def inside(self, tile, gap):
        """The tile less half a gap at its edges, so that fills of neighbouring
        tiles keep the whole gap between them."""
        return db.Region(tile.enlarged(-self.um(gap / 2), -self.um(gap / 2)))

    def fill_tile(self, number):
        """Fill one tile into a cell of its own, write that cell to a file and
        return the file with the area of each filled layer in the tile."""
        tile = self.tiles[number]
        reach = tile.enlarged(self.um(20.0), self.um(20.0))
        part = self.layout.create_cell(f"fill_part_{number}")
        blocked = self.shapes(*TRANS, reach).sized(self.um(5.0)) + self.shapes(*NO_FILL, reach) + self.blocked
        for name, (metal, width, height, gap, spacing) in self.metals.items():
            taken = blocked + self.metal_blocked.get(name, db.Region())
            taken += (self.shapes(metal, 0, reach) + self.shapes(metal, 2, reach)).sized(self.um(spacing))
            self.grid(part, self.inside(tile, gap) - taken, self.fill_cells[name], width, height, gap, gap)
            if name in self.small_cells:
                taken += db.Region(part.begin_shapes_rec(self.layer(metal, FILL_DATATYPE))).sized(self.um(SMALL[1]))
                self.grid(part, self.inside(tile, SMALL[1]) - taken, self.small_cells[name],
                          SMALL[0], SMALL[0], SMALL[1], SMALL[1])
        free = self.inside(tile, DEVICE_SPACING) - self.cell_outlines.sized(self.um(0.2)) - blocked
        if self.device and not free.is_empty():
            devices = db.Region()
            for number_datatype in ACTIV_LAYERS:
                devices += self.shapes(*number_datatype, reach)
            room = free - devices.sized(self.um(DEVICE_SPACING)) - self.shapes(*NWELL, reach).sized(self.um(DEVICE_SPACING))
            width, height = GATPOLY[2], GATPOLY[3]
            self.grid(part, room, self.device_cell, width, height, DEVICE_PITCH[0] - width, DEVICE_PITCH[1] - height)
        self.snap(part)
        for number, spacing in FILL_SPACING.items():
            self.drop_close(part, number, spacing)
        area = db.Region(tile)
        covered = {}
        for name, number_of_layer in self.density.items():
            with_fill = (self.shapes(number_of_layer, 0, tile) + self.shapes(number_of_layer, FILL_DATATYPE, tile)
                         + db.Region(part.begin_shapes_rec(self.layer(number_of_layer, FILL_DATATYPE))))
            covered[name] = (with_fill & area).area()
        handle, path = tempfile.mkstemp(suffix=".gds", dir=self.folder)
        os.close(handle)
        save = db.SaveLayoutOptions()
        save.clear_cells()
        save.add_cell(part.cell_index())
        self.layout.write(path, save)
        return path, covered

    def run(self, jobs, near, flat=False):
        """Fill every tile on jobs workers, print the densities, and place the
        fill in the top cell, as instances of the tiles' cells or, where
        flat, as shapes of its own."""
        global _job
        _job = self
        self.folder = tempfile.mkdtemp(prefix="fill_", dir=near)
        with ProcessPoolExecutor(max_workers=jobs) as pool:
            results = list(pool.map(_fill_tile, range(len(self.tiles)), chunksize=4))
        area = self.top.bbox().area()
        columns = sorted({tile.left for tile in self.tiles})
        rows = sorted({tile.bottom for tile in self.tiles})
        by_place = {(columns.index(tile.left), rows.index(tile.bottom)): number for number, tile in enumerate(self.tiles)}
        span = min(WINDOW, len(columns), len(rows))
        for name in self.density:
            covered = sum(result[1][name] for result in results)
            windows = []
            for ix in range(len(columns) - span + 1):
                for iy in range(len(rows) - span + 1):
                    numbers = [by_place[ix + dx, iy + dy] for dx in range(span) for dy in range(span)]
                    windows.append(sum(results[n][1][name] for n in numbers) / sum(self.tiles[n].area() for n in numbers))
            print(f"fill: {name} density {100.0 * covered / area:.1f}% with fill, "
                  f"{100.0 * min(windows):.1f} to {100.0 * max(windows):.1f}% in windows of {span * TILE:.0f} um",
                  flush=True)

        # Merge the tiles' cells back, then place them
        merge = db.LoadLayoutOptions()
        merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        for path, _ in results:
            self.layout.read(path, merge)
            os.remove(path)
        os.rmdir(self.folder)
        for number in range(len(self.tiles)):
            part = self.layout.cell(f"fill_part_{number}")
            if part is None or part.is_empty():
                continue
            if flat:
                part.flatten(False)
                for index in self.layout.layer_indexes():
                    self.top.shapes(index).insert(part.shapes(index))
                part.delete()
            else:
                self.top.insert(db.CellInstArray(part.cell_index(), db.Trans()))
        if flat:
            for cell in [*self.fill_cells.values(), *self.small_cells.values(), self.device_cell]:
                if cell.parent_cells() == 0:
                    cell.delete()
        return results


def _fill_tile(number):
    return _job.fill_tile(number)
