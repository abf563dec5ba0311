#!/usr/bin/env python3
# Top wires over the partitions

import argparse
import bisect
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

import klayout.db as db

TOP_METAL1 = (126, 0)
METAL5 = (67, 0)
METAL4 = (50, 0)
FILL = {"Metal5": (67, 22), "TopMetal1": (126, 22)}
OUTLINE = (189, 4)
LATERAL_UM = 1.0
SUPPLY_NETS = {"VDD", "VSS", "IOVDD", "IOVSS"}


class StudyError(Exception):
    pass


def progress(text):
    print(f"overblock: {text}", file=sys.stderr, flush=True)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise StudyError(f"missing {what}: {path}")
    return path


# Kit extraction rules

def read_rules(path):
    tables = {}
    lines = open(need_file(path, "extraction rules"), encoding="ascii", errors="replace").read().splitlines()
    index = 0
    header = None
    while index < len(lines):
        line = lines[index].strip()
        if re.fullmatch(r"Metal \d+ (OVER \d+|UNDER \d+|OVER \d+ UNDER \d+)", line):
            header = line
        match = re.fullmatch(r"DIST count (\d+) width (\S+)", line)
        if match and header:
            count = int(match.group(1))
            rows = []
            for row in lines[index + 1:index + 1 + count]:
                values = [float(value) for value in row.split()]
                if len(values) != 4:
                    raise StudyError(f"{path}: unexpected row under {header}: {row!r}")
                rows.append(values)
            tables[header] = (float(match.group(2)), rows)
            index += count
            header = None
        index += 1
    return tables


def rule_table(tables, name):
    if name not in tables or not tables[name][1]:
        raise StudyError(f"the extraction rules have no table '{name}'")
    return tables[name]


def kit_values(rules_path, top_index=6, below_index=5):
    tables = read_rules(rules_path)

    # Take the wire's ground capacitance beside no neighbour (the last row)
    # over a full plane below. Each row gives one side of the wire, so the
    # wire's own figure is twice the row.
    width, rows = rule_table(tables, f"Metal {top_index} OVER {below_index}")
    plane_per_um = 2 * rows[-1][2] * 1000
    _, bare_rows = rule_table(tables, f"Metal {top_index} OVER 0")
    bare_per_um = 2 * bare_rows[-1][2] * 1000

    # Take the largest rise of a lower wire's side capacitance once the upper layer covers it
    edge = 0.0
    for under in range(0, below_index):
        with_cover = f"Metal {below_index} UNDER {top_index}" if under == 0 else \
            f"Metal {below_index} OVER {under} UNDER {top_index}"
        alone = f"Metal {below_index} OVER {under}"
        if with_cover in tables and alone in tables:
            edge = max(edge, (tables[with_cover][1][-1][2] - tables[alone][1][-1][2]) * 1000)
    if edge <= 0:
        raise StudyError("the extraction rules give no side capacitance of Metal5 under TopMetal1")

    # Take the largest side coupling at each spacing over any layer below
    spacings = [row[0] for row in bare_rows]
    coupling = []
    for spacing_index, spacing in enumerate(spacings):
        best = 0.0
        for under in range(0, below_index + 1):
            name = f"Metal {top_index} OVER {under}"
            if name in tables and tables[name][1][spacing_index][0] == spacing:
                best = max(best, tables[name][1][spacing_index][1] * 1000)
        coupling.append(best)
    return {
        "rules": rules_path,
        "wire_width_um": width,
        "plane_fF_per_um": plane_per_um,
        "bare_fF_per_um": bare_per_um,
        "area_fF_per_um2": plane_per_um / width,
        "flat_extraction_fF_per_um2": (plane_per_um - bare_per_um) / width,
        "edge_fF_per_um": edge,
        "coupling_spacing_um": spacings,
        "coupling_fF_per_um": coupling,
    }


def side_coupling(kit, spacing):
    spacings = kit["coupling_spacing_um"]
    values = kit["coupling_fF_per_um"]
    if spacing >= spacings[-1]:
        return 0.0
    if spacing <= spacings[0]:
        return values[0]
    upper = bisect.bisect_right(spacings, spacing)
    low, high = spacings[upper - 1], spacings[upper]
    share = (spacing - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


PROBE_SCRIPT = """\
read_lef $::env(TECH_LEF)
read_lef probe.lef
read_def probe.def
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -coupling_threshold 0
write_spef probe.spef
"""


def probe(args):
    kit = kit_values(args.rules)
    need_file(args.tech_lef, "technology LEF")
    os.makedirs(args.out, exist_ok=True)
    width = int(round(kit["wire_width_um"] * 1000))
    spacing = int(round(kit["coupling_spacing_um"][0] * 1000))
    length = 100000
    widths = "".join(f"  + LAYER {layer} WIDTH {value}\n" for layer, value in
                     (("Metal1", 160), ("Metal2", 200), ("Metal3", 200), ("Metal4", 200), ("TopMetal2", 2000)))
    nets = [
        ("alone", "", f"TopMetal1 ( 100000 100000 ) ( 100000 {100000 + length} )"),
        ("over_plane", "", f"TopMetal1 ( 300000 100000 ) ( 300000 {100000 + length} )"),
        ("plane", " + NONDEFAULTRULE plane", "Metal5 ( 240000 150000 ) ( 360000 150000 )"),
        ("beside", "", f"TopMetal1 ( 500000 100000 ) ( 500000 {100000 + length} )"),
        ("neighbour", "", f"TopMetal1 ( {500000 + width + spacing} 100000 ) ( {500000 + width + spacing} {100000 + length} )"),
        ("crossed", "", f"TopMetal1 ( 650000 100000 ) ( 650000 {100000 + length} )"),
    ]
    crossings = 10
    nets += [(f"under{index}", "", f"Metal5 ( 640000 {105000 + 10000 * index} ) ( 660000 {105000 + 10000 * index} )")
             for index in range(crossings)]

    # Place a block whose abstract obstructs Metal5 everywhere and TopMetal1
    # on one strap, as the partition's does, with a wire over it beside the strap
    strap = 5000
    nets.append(("over_block", "", f"TopMetal1 ( {700000 + 20000 + strap + spacing + width // 2} 100000 ) "
                                   f"( {700000 + 20000 + strap + spacing + width // 2} {100000 + length} )"))
    with open(os.path.join(args.out, "probe.lef"), "w") as handle:
        handle.write(f"""VERSION 5.8 ;
MACRO probe_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 60 BY 200 ;
  OBS
    LAYER Metal5 ;
      RECT 0 0 60 200 ;
    LAYER TopMetal1 ;
      RECT 20 0 {20 + strap / 1000} 200 ;
  END
END probe_block
END LIBRARY
""")
    text = ['VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', 'DESIGN probe ;',
            'UNITS DISTANCE MICRONS 1000 ;', 'DIEAREA ( 0 0 ) ( 800000 350000 ) ;',
            f'NONDEFAULTRULES 1 ;\n- plane\n{widths}  + LAYER Metal5 WIDTH 110000\n  + LAYER TopMetal1 WIDTH {width}\n ;',
            'END NONDEFAULTRULES', 'COMPONENTS 1 ;', '- block probe_block + FIXED ( 700000 50000 ) N ;',
            'END COMPONENTS', f'NETS {len(nets)} ;']
    text += [f"- {name}{rule}\n  + ROUTED {route} ;" for name, rule, route in nets]
    text += ["END NETS", "END DESIGN", ""]
    with open(os.path.join(args.out, "probe.def"), "w") as handle:
        handle.write("\n".join(text))
    with open(os.path.join(args.out, "probe.tcl"), "w") as handle:
        handle.write(PROBE_SCRIPT)
    environment = dict(os.environ, TECH_LEF=os.path.abspath(args.tech_lef), RCX_RULES=os.path.abspath(args.rules))
    command = args.extractor.split() + ["probe.tcl"]
    progress(f"extracting the probe: {' '.join(command)}")
    with open(os.path.join(args.out, "probe.log"), "w") as handle:
        status = subprocess.call(command, cwd=args.out, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    spef = os.path.join(args.out, "probe.spef")
    if status != 0 or not os.path.isfile(spef):
        raise StudyError(f"the probe extraction failed, see {os.path.join(args.out, 'probe.log')}")

    # Compare totals and the coupling per micron with the rules' values
    content = open(spef).read()
    names = dict(re.findall(r"^\*(\d+) (\S+)$", content, re.M))
    totals = {names[key]: float(value) * 1000 / (length / 1000)
              for key, value in re.findall(r"^\*D_NET \*(\d+) (\S+)", content, re.M)}
    couplings = {}
    for first, second, value in re.findall(r"^\d+ \*(\d+:\S+) \*(\d+:\S+) (\S+)$", content, re.M):
        if {names[first.split(":")[0]], names[second.split(":")[0]]} == {"beside", "neighbour"}:
            couplings[frozenset((first, second))] = float(value)
    coupling = sum(couplings.values()) * 1000 / (length / 1000)
    checks = [("bare wire, fF/um", totals.get("alone", 0.0), kit["bare_fF_per_um"]),
              ("wire over Metal5, fF/um", totals.get("over_plane", 0.0), kit["plane_fF_per_um"]),
              (f"coupling at {kit['coupling_spacing_um'][0]} um, fF/um", coupling, kit["coupling_fF_per_um"][0])]
    failed = False
    for text, extracted, expected in checks:
        ratio = extracted / expected if expected else 0.0
        progress(f"probe: {text}: extracted {extracted:.4f}, from the rules {expected:.4f} ({ratio:.3f})")
        failed |= not 0.95 <= ratio <= 1.05

    # Show that the extraction passes over a block's abstract
    progress(f"probe: wire over a block's abstract, beside its TopMetal1 obstruction, fF/um: "
             f"extracted {totals.get('over_block', 0.0):.4f}, alone {totals.get('alone', 0.0):.4f}")

    # Show what the bound gives for one Metal5 wire crossing under the top wire
    extracted = (totals.get("crossed", 0.0) - totals.get("alone", 0.0)) * (length / 1000) / crossings
    metal5_width = 0.2
    bound = kit["area_fF_per_um2"] * metal5_width * kit["wire_width_um"] + \
        kit["edge_fF_per_um"] * 2 * (kit["wire_width_um"] + 2 * LATERAL_UM)
    progress(f"probe: one {metal5_width} um Metal5 crossing, fF: extracted {extracted:.4f}, bound {bound:.4f}")
    if failed:
        raise StudyError("the extraction does not give the values read from the rules file")


# Layout

def read_placements(def_path, cell_name):
    placements = []
    pattern = re.compile(rf"^\s*-\s+(\S+)\s+{re.escape(cell_name)}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(need_file(def_path, "top DEF"), encoding="ascii", errors="replace") as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                placements.append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
    if not placements:
        raise StudyError(f"{def_path} places no instance of {cell_name}")
    return placements


def layer_index(layout, pair):
    index = layout.find_layer(*pair)
    if index is None:
        raise StudyError(f"the GDS has no layer {pair[0]}/{pair[1]}")
    return index


class Grid:
    def __init__(self, step=10000):
        self.step = step
        self.bins = defaultdict(list)

    def cells(self, box):
        for x in range(box.left // self.step, box.right // self.step + 1):
            for y in range(box.bottom // self.step, box.top // self.step + 1):
                yield (x, y)

    def add(self, box, item):
        for cell in self.cells(box):
            self.bins[cell].append((box, item))

    def near(self, box):
        seen = set()
        for cell in self.cells(box):
            for other, item in self.bins[cell]:
                key = (other.left, other.bottom, other.right, other.top, item)
                if key not in seen and other.touches(box):
                    seen.add(key)
                    yield other, item


def region_of(boxes):
    region = db.Region()
    for box in boxes:
        region.insert(box)
    return region


def net_boxes(cell, layer, via_prefix):
    """Boxes of one layer in a cell by net. The cell's own shapes carry the
    net as property 1, and the pads of via cells join the net they touch."""
    owned = []
    grid = Grid()
    for shape in cell.shapes(layer).each():
        if not shape.has_prop_id():
            continue
        box = shape.bbox()
        net = str(shape.property(1))
        owned.append((box, net))
        grid.add(box, net)
    loose = 0
    joined = []
    for instance in cell.each_inst():
        child = instance.cell
        if not child.name.startswith(via_prefix) or child.bbox_per_layer(layer).empty():
            continue
        for trans in instance.cell_inst.each_cplx_trans():
            shapes = child.begin_shapes_rec(layer)
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(trans * shapes.trans())
                nets = {net for _, net in grid.near(box)}
                if len(nets) == 1:
                    joined.append((box, nets.pop()))
                else:
                    loose += 1
                shapes.next()
    by_net = defaultdict(list)
    for box, net in owned + joined:
        by_net[net].append(box)
    return by_net, loose


def measure(args):
    kit = kit_values(args.rules)
    progress(f"kit values from {args.rules}: {kit['area_fF_per_um2']:.4f} fF/um2 over Metal5, "
             f"{kit['edge_fF_per_um']:.4f} fF/um of Metal5 edge, {kit['coupling_fF_per_um'][0]:.4f} fF/um "
             f"beside TopMetal1 at {kit['coupling_spacing_um'][0]} um")

    layout = db.Layout()
    progress(f"reading {args.gds}")
    try:
        layout.read(need_file(args.gds, "chip GDS"))
    except RuntimeError as error:
        raise StudyError(f"cannot read {args.gds}: {error}")
    partition = layout.cell(args.partition_cell)
    if partition is None:
        raise StudyError(f"{args.gds} has no cell {args.partition_cell}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise StudyError(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    top_metal1 = layer_index(layout, TOP_METAL1)
    metal5 = layer_index(layout, METAL5)
    dbu = layout.dbu

    # Find the partition's outline and its placements in the top
    outline_layer = layout.find_layer(*OUTLINE)
    outline = partition.bbox_per_layer(outline_layer) if outline_layer is not None else partition.bbox()
    if outline.empty():
        outline = partition.bbox()
    placed = {}
    for instance in top.each_inst():
        if instance.cell.cell_index() == partition.cell_index():
            trans = instance.cplx_trans
            placed[outline.transformed(trans).to_s()] = trans
    placements = []
    for name, x, y, orient in read_placements(args.top_def, args.partition_cell):
        width = outline.width()
        height = outline.height()
        box = db.Box(x, y, x + (height if orient in ("E", "W", "FE", "FW") else width),
                     y + (width if orient in ("E", "W", "FE", "FW") else height))
        if box.to_s() not in placed:
            raise StudyError(f"{name} at {box} in {args.top_def} matches no {args.partition_cell} in {args.gds}")
        placements.append((name, placed[box.to_s()]))
    progress(f"{len(placements)} placements of {args.partition_cell}: {', '.join(name for name, _ in placements)}")

    # Collect the partition's Metal5 and TopMetal1 by net
    partition_metal5, loose5 = net_boxes(partition, metal5, args.via_prefix)
    partition_top_metal1, loose_top = net_boxes(partition, top_metal1, args.via_prefix)
    if not partition_metal5:
        raise StudyError(f"{args.partition_cell} has no Metal5 shapes with net names")
    progress(f"partition: {len(partition_metal5)} nets on Metal5 ({loose5} via pads on no single net), "
             f"{len(partition_top_metal1)} on TopMetal1 ({loose_top})")
    grid5 = Grid()
    for net, boxes in partition_metal5.items():
        for box in boxes:
            grid5.add(box, net)
    straps = []
    for net, boxes in partition_top_metal1.items():
        for polygon in region_of(boxes).merged().each():
            straps.append((polygon.bbox(), net))

    # Collect what the study leaves out: the partition's Metal4 that no
    # Metal5 covers, and the fill of either level on Metal5 and TopMetal1
    partition_metal4, _ = net_boxes(partition, layer_index(layout, METAL4), args.via_prefix)
    metal4_all = region_of(box for boxes in partition_metal4.values() for box in boxes).merged()
    metal5_all = region_of(box for boxes in partition_metal5.values() for box in boxes).merged()
    fill = {}
    for name, pair in FILL.items():
        index = layout.find_layer(*pair)
        fill[name] = db.Region(top.begin_shapes_rec(index)).merged() if index is not None else db.Region()
    context = {"unshielded_metal4_um2": 0.0, "fill_metal5_um2": 0.0, "fill_top_metal1_um2": 0.0}

    # Collect the top's own TopMetal1 by net
    top_wires, loose_wires = net_boxes(top, top_metal1, args.via_prefix)
    progress(f"top: {len(top_wires)} nets on TopMetal1 ({loose_wires} via pads on no single net)")

    pairs = []
    straps_found = []
    crossing = defaultdict(lambda: {"area_um2": 0.0, "length_um": 0.0, "placements": set(),
                                    "fill_area_um2": 0.0, "fill_edge_um": 0.0})
    for name, trans in placements:
        inverse = trans.inverted()
        window = db.Region(outline.transformed(trans))
        for top_net, boxes in sorted(top_wires.items()):
            inside = (region_of(boxes) & window).merged()
            if inside.is_empty():
                continue
            wire = inside.transformed(inverse)
            record = crossing[top_net]
            record["area_um2"] += wire.area() * dbu * dbu
            record["placements"].add(name)
            record["length_um"] += wire.area() * dbu * dbu / kit["wire_width_um"]

            # Measure the partition's Metal4 where no Metal5 lies between, and the nearby fill
            if top_net not in SUPPLY_NETS:
                context["unshielded_metal4_um2"] += ((wire - metal5_all) & metal4_all).area() * dbu * dbu
                near = inside.sized(int(round(LATERAL_UM / dbu)))
                fill_below = fill["Metal5"].interacting(near)
                record["fill_area_um2"] += (fill_below & inside).area() * dbu * dbu
                record["fill_edge_um"] += fill_below.edges().inside_part(near).length() * dbu
                context["fill_metal5_um2"] += (fill_below & inside).area() * dbu * dbu
                context["fill_top_metal1_um2"] += (fill["TopMetal1"] & near).area() * dbu * dbu

            # Measure overlap and nearby edges of every partition net below
            grown = wire.sized(int(round(LATERAL_UM / dbu)))
            below = defaultdict(list)
            for polygon in grown.each():
                for box, net in grid5.near(polygon.bbox()):
                    below[net].append(box)
            for net, boxes_below in below.items():
                metal = region_of(boxes_below).merged()
                metal = metal.interacting(grown)
                if metal.is_empty():
                    continue
                area = (metal & wire).area() * dbu * dbu
                edges = metal.edges().inside_part(grown).length() * dbu
                if area == 0 and edges == 0:
                    continue
                pairs.append({"placement": name, "top": top_net, "partition": net,
                              "area_um2": area, "edge_um": edges})

            # Measure the run beside the partition's TopMetal1 straps
            for polygon in wire.each():
                box = polygon.bbox()
                vertical = box.height() >= box.width()
                for strap, net in straps:
                    if vertical:
                        run = min(box.top, strap.top) - max(box.bottom, strap.bottom)
                        gap = max(strap.left - box.right, box.left - strap.right)
                    else:
                        run = min(box.right, strap.right) - max(box.left, strap.left)
                        gap = max(strap.bottom - box.top, box.bottom - strap.top)
                    if run <= 0 or gap < 0:
                        continue
                    if side_coupling(kit, gap * dbu) <= 0:
                        continue
                    straps_found.append({"placement": name, "top": top_net, "strap": net,
                                         "run_um": run * dbu, "spacing_um": gap * dbu})
    if not crossing:
        raise StudyError(f"no top TopMetal1 lies over any placement of {args.partition_cell}")

    result = summarize(kit, crossing, pairs, straps_found)
    result["context"] = context
    progress(f"left out: {context['unshielded_metal4_um2']:.0f} um2 of partition Metal4 under top signal wires "
             f"with no Metal5 between, {context['fill_metal5_um2']:.0f} um2 of Metal5 fill under them and "
             f"{context['fill_top_metal1_um2']:.0f} um2 of TopMetal1 fill within {LATERAL_UM} um")
    os.makedirs(args.out, exist_ok=True)
    path = os.path.join(args.out, "overblock.json")
    with open(path, "w") as handle:
        json.dump(result, handle, indent=1)
    write_tables(result, args.out)
    progress(f"results in {path}")
    return result


def summarize(kit, crossing, pairs, straps_found):
    area_value = kit["area_fF_per_um2"]
    edge_value = kit["edge_fF_per_um"]
    top = {}
    for net, record in crossing.items():
        top[net] = {"supply": net in SUPPLY_NETS, "tm1_area_um2": record["area_um2"],
                    "tm1_length_um": record["length_um"], "placements": sorted(record["placements"]),
                    "signal_area_um2": 0.0, "signal_edge_um": 0.0, "supply_area_um2": 0.0, "supply_edge_um": 0.0,
                    "strap_run_um": 0.0, "strap_min_spacing_um": None,
                    "fill_area_um2": record["fill_area_um2"], "fill_edge_um": record["fill_edge_um"],
                    "fill_fF": area_value * record["fill_area_um2"] + edge_value * record["fill_edge_um"],
                    "signal_fF": 0.0, "supply_fF": 0.0, "strap_fF": 0.0}
    partition = defaultdict(lambda: defaultdict(lambda: {"signal_area_um2": 0.0, "signal_edge_um": 0.0,
                                                          "supply_area_um2": 0.0, "supply_edge_um": 0.0,
                                                          "signal_fF": 0.0, "supply_fF": 0.0}))
    for pair in pairs:
        capacitance = area_value * pair["area_um2"] + edge_value * pair["edge_um"]
        pair["fF"] = capacitance
        below_supply = pair["partition"] in SUPPLY_NETS
        above_supply = pair["top"] in SUPPLY_NETS
        kind = "supply" if below_supply else "signal"
        entry = top[pair["top"]]
        entry[f"{kind}_area_um2"] += pair["area_um2"]
        entry[f"{kind}_edge_um"] += pair["edge_um"]
        entry[f"{kind}_fF"] += capacitance
        if not below_supply:
            side = partition[pair["partition"]][pair["placement"]]
            kind = "supply" if above_supply else "signal"
            side[f"{kind}_area_um2"] += pair["area_um2"]
            side[f"{kind}_edge_um"] += pair["edge_um"]
            side[f"{kind}_fF"] += capacitance
    for strap in straps_found:
        entry = top[strap["top"]]
        strap["fF"] = side_coupling(kit, strap["spacing_um"]) * strap["run_um"]
        entry["strap_run_um"] += strap["run_um"]
        entry["strap_fF"] += strap["fF"]
        if entry["strap_min_spacing_um"] is None or strap["spacing_um"] < entry["strap_min_spacing_um"]:
            entry["strap_min_spacing_um"] = strap["spacing_um"]

    # Keep the worst placement of every partition net
    worst = {}
    for net, by_placement in partition.items():
        name, figures = max(by_placement.items(), key=lambda item: item[1]["signal_fF"] * 2 + item[1]["supply_fF"])
        worst[net] = dict(figures, placement=name, placements=len(by_placement))
    return {"kit": kit, "top": top, "partition": worst, "pairs": pairs, "straps": straps_found}


def added(figures, miller):
    return miller * figures["signal_fF"] + figures["supply_fF"] + figures.get("strap_fF", 0.0)


def write_tables(result, folder):
    with open(os.path.join(folder, "top_nets.txt"), "w") as handle:
        handle.write(f"{'net':42s} {'tm1 um':>8s} {'tm1 um2':>8s} {'sig um2':>8s} {'sig edge':>8s} {'sup um2':>8s} "
                     f"{'sup edge':>8s} {'strap um':>8s} {'min gap':>7s} {'sig fF':>7s} {'sup fF':>7s} {'strap fF':>8s} "
                     f"{'M=1 fF':>7s} {'M=2 fF':>7s}\n")
        for net, entry in sorted(result["top"].items(), key=lambda item: -added(item[1], 1)):
            gap = entry["strap_min_spacing_um"]
            handle.write(f"{net:42s} {entry['tm1_length_um']:8.1f} {entry['tm1_area_um2']:8.1f} "
                         f"{entry['signal_area_um2']:8.1f} {entry['signal_edge_um']:8.1f} {entry['supply_area_um2']:8.1f} "
                         f"{entry['supply_edge_um']:8.1f} {entry['strap_run_um']:8.1f} {gap if gap is not None else 0:7.2f} "
                         f"{entry['signal_fF']:7.2f} {entry['supply_fF']:7.2f} {entry['strap_fF']:8.2f} "
                         f"{added(entry, 1):7.2f} {added(entry, 2):7.2f}"
                         f"{'  supply' if entry['supply'] else ''}\n")
    with open(os.path.join(folder, "partition_nets.txt"), "w") as handle:
        handle.write(f"{'net':48s} {'worst':>7s} {'sig um2':>8s} {'sig edge':>8s} {'sup um2':>8s} {'sup edge':>8s} "
                     f"{'sig fF':>7s} {'sup fF':>7s} {'M=1 fF':>7s} {'M=2 fF':>7s}\n")
        for net, entry in sorted(result["partition"].items(), key=lambda item: -added(item[1], 1)):
            handle.write(f"{net:48s} {entry['placement']:>7s} {entry['signal_area_um2']:8.2f} {entry['signal_edge_um']:8.2f} "
                         f"{entry['supply_area_um2']:8.2f} {entry['supply_edge_um']:8.2f} {entry['signal_fF']:7.3f} "
                         f"{entry['supply_fF']:7.3f} {added(entry, 1):7.3f} {added(entry, 2):7.3f}\n")


# Parasitics

def spef_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def annotate_spef(source, target, extra_fF):
    """Copy a SPEF and give every listed net one more grounded capacitance
    at the first node of its *CAP section, in the file's own C_UNIT."""
    text = open(need_file(source, "SPEF"), encoding="ascii", errors="replace").read()
    unit = re.search(r"^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$", text, re.M)
    if not unit:
        raise StudyError(f"{source}: no *C_UNIT line")
    scale = 1000.0 if unit.group(2) == "PF" else 1.0
    corner_scale = float(unit.group(1))
    names = {}
    map_block = re.search(r"^\*NAME_MAP\s*\n(.*?)\n\s*\n", text, re.M | re.S)
    if map_block:
        for line in map_block.group(1).splitlines():
            parts = line.split(None, 1)
            if len(parts) == 2:
                names[spef_unescape(parts[1].strip())] = parts[0]
    wanted = {names.get(net, net): (net, value) for net, value in extra_fF.items() if value > 0}
    found = set()
    output = []
    position = 0
    for match in re.finditer(r"^\*D_NET (\S+) (\S+)\n(.*?)^\*END[ \t]*$", text, re.M | re.S):
        key = match.group(1)
        if key not in wanted:
            continue
        net, value = wanted[key]
        body = match.group(3)
        caps = re.search(r"^\*CAP\n(.*?)(?=^\*RES|\Z)", body, re.M | re.S)
        if not caps:
            raise StudyError(f"{source}: net {net} has no *CAP section")
        entries = [line.split() for line in caps.group(1).splitlines() if line.strip()]
        if not entries:
            raise StudyError(f"{source}: net {net} has an empty *CAP section")
        node = entries[0][1]
        number = max(int(entry[0]) for entry in entries) + 1
        file_value = value / scale
        new_body = body[:caps.end(1)] + f"{number} {node} {file_value:.6g}\n" + body[caps.end(1):]
        total = float(match.group(2)) + file_value
        output.append(text[position:match.start()])
        output.append(f"*D_NET {key} {total:.6g}\n{new_body}*END")
        position = match.end()
        found.add(key)
    output.append(text[position:])
    missing = sorted(wanted[key][0] for key in wanted if key not in found)
    if missing:
        raise StudyError(f"{source}: {len(missing)} nets not found, such as {missing[0]}")
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as handle:
        handle.write("".join(output))
    return len(found), corner_scale


def extraction_estimate(kit, figures):
    area = figures["signal_area_um2"] + figures["supply_area_um2"]
    return kit["flat_extraction_fF_per_um2"] * area + figures.get("strap_fF", 0.0)


def write_parasitics(args):
    result = json.load(open(need_file(os.path.join(args.out, "overblock.json"), "study results")))
    kit = result["kit"]
    corners = args.corners.split(",")

    # Bound each net with a Miller factor on the signal part, and estimate it
    # as the kit's extraction would see a flat layout
    cases = {f"miller{miller}": lambda entry, miller=miller: added(entry, miller) for miller in args.miller}
    cases["extraction"] = lambda entry: extraction_estimate(kit, entry)

    # Count the floating fill below as grounded on the top's wires, on top of the bound
    cases["fill"] = lambda entry: added(entry, 1) + entry.get("fill_fF", 0.0)
    for case, rule in cases.items():
        top_extra = {net: rule(entry) for net, entry in result["top"].items() if not entry["supply"]}
        partition_extra = {net: rule(entry) for net, entry in result["partition"].items()}
        for corner in corners:
            for level, extra in ((args.top_name, top_extra), (args.partition_name, partition_extra)):
                source = os.path.join(args.signoff, level, "parasitics", f"{corner}.spef")
                target = os.path.join(args.out, case, "signoff", level, "parasitics", f"{corner}.spef")
                count, scale = annotate_spef(source, target, extra)
                progress(f"{case}, {corner}: {count} nets of {level} get {sum(extra.values()):.1f} fF "
                         f"before the file's C_UNIT {scale}, in {target}")
        for corner in corners:
            for level in (args.top_name, args.partition_name):
                source = os.path.join(args.signoff, level, "parasitics", f"{corner}.spef")
                target = os.path.join(args.out, "before", "signoff", level, "parasitics", f"{corner}.spef")
                os.makedirs(os.path.dirname(target), exist_ok=True)
                shutil.copyfile(source, target)


# Flat timing

def run_timing(args):
    for case in args.cases:
        signoff = os.path.join(args.out, case, "signoff")
        checks = os.path.join(args.out, case, "checks")
        if not os.path.isdir(signoff):
            raise StudyError(f"missing parasitics folder {signoff}")
        log = os.path.join(args.out, case, "check_flat.log")
        command = ["make", "-C", args.repo, "check-flat", f"SIGNOFF_OUT={os.path.abspath(signoff)}",
                   f"CHECKS={os.path.abspath(checks)}", f"THREADS={args.threads}",
                   f"FLAT_TOP_NETLIST={args.top_netlist}", f"FLAT_PARTITION_NETLIST={args.partition_netlist}",
                   f"FLAT_TOP_DEF={args.top_layout_def}"]
        progress(f"flat timing, {case}: {' '.join(command)}")
        with open(log, "w") as handle:
            status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)

        # Accept a failing verdict as a result, but not a run that stopped short
        verdicts = re.findall(r"^flat timing (\S+): (PASS|FAIL)", open(log, errors="replace").read(), re.M)
        progress(f"flat timing, {case}: exit {status}, {' '.join(f'{where} {verdict}' for where, verdict in verdicts)}")
        if len(verdicts) != 4:
            raise StudyError(f"flat timing of {case} gave {len(verdicts)} of 4 verdicts, see {log}")


SLACK_RULES = """\
overblock-slack:
\t@TOP_NETLIST=$(FLAT_TOP_NETLIST) PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \\
\tLEF_FILES="$(FLAT_LEFS)" LIB_FILES="$(call FLAT_LIBS,$(CORNER))" \\
\tSDC_FILE=$(if $(filter shift,$(MODE)),$(harz_tsp_SDC_shift),$(harz_tsp_SDC)) \\
\tTOP_SPEF=$(SIGNOFF_OUT)/harz_tsp/parasitics/$(FLAT_SPEF_$(CORNER)).spef PAD_SPEF=$(CHECKS)/flat/pad_nets.spef \\
\tPARTITION_SPEF=$(SIGNOFF_OUT)/modulator/parasitics/$(FLAT_SPEF_$(CORNER)).spef \\
\tNET_LIST=$(NET_LIST) SLACK_FILE=$(SLACK_FILE) $(call PNR_RUN,$(SLACK_LOG)) flow/checks/overblock.tcl > /dev/null
"""


def run_slack(args):
    result = json.load(open(need_file(os.path.join(args.out, "overblock.json"), "study results")))
    net_list = os.path.join(args.out, "nets.txt")
    with open(net_list, "w") as handle:
        for net, entry in sorted(result["top"].items()):
            if not entry["supply"]:
                handle.write(f"top {net}\n")
        for net in sorted(result["partition"]):
            handle.write(f"partition {net}\n")

    # Run the router's timing through the project's own make rules, so that
    # the tool command stays where the flow defines it
    rules = os.path.join(args.out, "slack.mk")
    with open(rules, "w") as handle:
        handle.write(SLACK_RULES)
    for case in args.cases:
        signoff = os.path.abspath(os.path.join(args.out, case, "signoff"))
        checks = os.path.abspath(os.path.join(args.out, case, "checks"))
        need_file(os.path.join(checks, "flat", "pad_nets.spef"), "port nets of the flat check")
        for mode in ("func", "shift"):
            for corner in ("slow", "fast"):
                slack = os.path.abspath(os.path.join(args.out, case, f"slack_{mode}_{corner}.txt"))
                command = ["make", "-s", "-C", args.repo, "-f", "Makefile", "-f", os.path.abspath(rules), "overblock-slack",
                           f"SIGNOFF_OUT={signoff}", f"CHECKS={checks}", f"THREADS={args.threads}", f"MODE={mode}",
                           f"CORNER={corner}", f"NET_LIST={os.path.abspath(net_list)}", f"SLACK_FILE={slack}",
                           f"SLACK_LOG={slack[:-4]}.log", f"FLAT_TOP_NETLIST={args.top_netlist}",
                           f"FLAT_PARTITION_NETLIST={args.partition_netlist}"]
                progress(f"net slack, {case}, {mode} {corner}")
                if subprocess.call(command) != 0 or not os.path.isfile(slack):
                    raise StudyError(f"net slack run failed for {case}, {mode} {corner}, see {slack[:-4]}.log")


def read_slack(path):
    slacks = {}
    for line in open(need_file(path, "net slack"), errors="replace"):
        words = line.split()
        if len(words) == 4:
            slacks[words[1]] = tuple(None if value == "none" else float(value) for value in words[2:])
        elif len(words) != 3 or words[2] != "missing":
            raise StudyError(f"{path}: cannot read {line.strip()!r}")
    return slacks


def read_flat(folder):
    figures = {}
    ports = {}
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            suffix = f"{mode}_{corner}"
            path = os.path.join(folder, f"flat_final_{suffix}.log")
            text = open(need_file(path, "flat timing log"), errors="replace").read()
            chip = re.search(r"^flat: whole chip, worst setup (\S+) ns, worst hold (\S+) ns", text, re.M)
            clock = re.search(r"clock arrival (\S+) to (\S+) ns", text)
            skew = re.search(r"flat_timing_skew_\S+\s+(\S+) ns|^flat: skew (\S+) ns over the flip-flops of both", text, re.M)
            verdict = re.search(rf"^flat timing {suffix}: (\S+)", text, re.M)
            port_setup = re.search(r"flat_timing_setup_\S+\s+whole chip \S+ ns; partition ports (\S+) ns", text)
            port_hold = re.search(r"flat_timing_hold_\S+\s+whole chip \S+ ns; partition ports (\S+) ns", text)
            if not (chip and clock and skew and verdict and port_setup and port_hold):
                raise StudyError(f"{path}: cannot read the chip figures")
            figures[suffix] = {"setup": float(chip.group(1)), "hold": float(chip.group(2)),
                               "insertion": float(clock.group(2)), "skew": float(skew.group(1) or skew.group(2)),
                               "port setup": float(port_setup.group(1)), "port hold": float(port_hold.group(1)),
                               "verdict": verdict.group(1)}
            for line in re.finditer(r"^flat: (u_\S+) (\S+)\s+setup\s+(\S+) ns, hold\s+(\S+) ns", text, re.M):
                ports[(suffix, line.group(1), line.group(2))] = (line.group(3), line.group(4))
    return figures, ports


def compare(args):
    cases = args.cases
    tables = {case: read_flat(os.path.join(args.out, case, "checks", "flat")) for case in cases}
    base = cases[0]
    lines = ["Chip figures (ns)", ""]
    header = f"{'mode, corner':14s} {'figure':10s} " + " ".join(f"{case:>10s}" for case in cases)
    lines.append(header)
    for suffix in tables[base][0]:
        for figure in ("setup", "hold", "port setup", "port hold", "insertion", "skew"):
            values = " ".join(f"{tables[case][0][suffix][figure]:10.3f}" for case in cases)
            lines.append(f"{suffix:14s} {figure:10s} {values}")
        lines.append(f"{suffix:14s} {'verdict':10s} " + " ".join(f"{tables[case][0][suffix]['verdict']:>10s}" for case in cases))
    lines += ["", "Partition port slack (ns), worst over bits, largest moves first", ""]
    moves = []
    for key, (setup, hold) in tables[base][1].items():
        for index, name in ((0, "setup"), (1, "hold")):
            try:
                before = float((setup, hold)[index])
                after = [float(tables[case][1][key][index]) for case in cases[1:]]
            except (ValueError, KeyError):
                continue
            moves.append((min(after) - before, key, name, before, after))
    moves.sort()
    for delta, (suffix, instance, port), name, before, after in moves[:args.top_count]:
        lines.append(f"{suffix:12s} {instance:7s} {port:12s} {name:5s} {before:8.3f} -> " +
                     " ".join(f"{value:8.3f}" for value in after) + f"  ({delta:+.3f})")
    lines += ["", "Nets under study whose worst slack moved most (setup, then hold)", ""]
    for suffix in tables[base][0]:
        path = os.path.join(args.out, base, f"slack_{suffix}.txt")
        if not os.path.isfile(path):
            continue
        before = read_slack(path)
        for case in cases[1:]:
            after = read_slack(os.path.join(args.out, case, f"slack_{suffix}.txt"))
            for index, name in ((0, "setup"), (1, "hold")):
                shifts = sorted((after[net][index] - before[net][index], net) for net in before
                                if net in after and before[net][index] is not None and after[net][index] is not None)
                for delta, net in shifts[:args.net_count]:
                    lines.append(f"{suffix:12s} {case:10s} {name:5s} {net:52s} {before[net][index]:8.3f} -> "
                                 f"{after[net][index]:8.3f}  ({delta:+.3f})")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "compare.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description="Capacitance of the top's TopMetal1 over the partitions")
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("probe", help="hold the rules' values to a small extraction")
    step.add_argument("--rules", required=True)
    step.add_argument("--tech-lef", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--extractor", required=True, help="the extractor's command line, as make overblock-probe gives it")

    step = commands.add_parser("measure", help="measure the overlap and write the added capacitance")
    step.add_argument("--gds", required=True)
    step.add_argument("--top-def", required=True)
    step.add_argument("--partition-cell", default="modulator")
    step.add_argument("--via-prefix", default="VIA")
    step.add_argument("--rules", required=True)
    step.add_argument("--out", required=True)

    step = commands.add_parser("parasitics", help="write SPEF copies with the added capacitance")
    step.add_argument("--signoff", required=True, help="sign-off output folder with LEVEL/parasitics/CORNER.spef")
    step.add_argument("--out", required=True)
    step.add_argument("--corners", default="slow_1p08V_125C,fast_1p32V_m40C")
    step.add_argument("--top-name", default="harz_tsp")
    step.add_argument("--partition-name", default="modulator")
    step.add_argument("--miller", type=int, nargs="+", default=[1, 2])

    step = commands.add_parser("timing", help="run the flat timing check on each set of copies")
    step.add_argument("--repo", default=".")
    step.add_argument("--out", required=True)
    step.add_argument("--cases", nargs="+", default=["before", "miller1", "miller2", "extraction", "fill"])
    step.add_argument("--threads", type=int, default=4)
    step.add_argument("--top-netlist", required=True)
    step.add_argument("--partition-netlist", required=True)
    step.add_argument("--top-layout-def", required=True)

    step = commands.add_parser("slack", help="write the slack of every net under study")
    step.add_argument("--repo", default=".")
    step.add_argument("--out", required=True)
    step.add_argument("--cases", nargs="+", default=["before", "miller1", "miller2", "extraction", "fill"])
    step.add_argument("--threads", type=int, default=4)
    step.add_argument("--top-netlist", required=True)
    step.add_argument("--partition-netlist", required=True)

    step = commands.add_parser("compare", help="tabulate the flat timing before and after")
    step.add_argument("--out", required=True)
    step.add_argument("--cases", nargs="+", default=["before", "miller1", "miller2", "extraction", "fill"])
    step.add_argument("--top-count", type=int, default=12)
    step.add_argument("--net-count", type=int, default=5)

    args = parser.parse_args()
    try:
        {"probe": probe, "measure": measure, "parasitics": write_parasitics, "timing": run_timing, "slack": run_slack,
         "compare": compare}[args.command](args)
    except StudyError as error:
        print(f"overblock: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
