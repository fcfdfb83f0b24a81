#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# release_picture.py : README layout picture of a routed level
# -----------------------------------------------------------------------------

import argparse
import csv
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

PLATFORM_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"

# Fillers, decaps and taps are left out of the cell area
PHYSICAL_CLASSES = {"CORE_SPACER", "CORE_WELLTAP"}

MEMORY_PREFIXES = ("fakeram", "fakeregfile")
ROTATED = ("E", "W", "FE", "FW")

# Colours
BACKGROUND   = 0xFFFFFF
INK          = 0x202020
DIE_FRAME    = 0x404040
CELL_FILL    = 0xC9D8E8
CELL_FRAME   = 0x7F9AB5
BLOCK_FILL   = 0xE3F1DF
BLOCK_FRAME  = 0x2E7D32
MEMORY_FILL  = 0xFFD980
MEMORY_FRAME = 0x9A6A00
BUMP_COLOURS = {"VDD_AON": 0xE53935, "VDD_SW": 0x8E24AA, "VSS": 0x1E88E5}
OTHER_BUMP   = 0x757575

# Viewer fill patterns. Bumps take the half-dotted one, so that what lies
# under a pad still shows through.
SOLID        = 0
HOLLOW       = 1
BUMP_PATTERN = 2

# Text cap heights in pixels
TITLE_PX        = 16
BLOCK_LABEL_PX  = 20
MEMORY_LABEL_PX = 13
LEGEND_PX       = 13
CAPTION_PX      = 12
SMALLEST_PX     = 8
MARGIN_PX       = 14

# Stroke font of the viewer with lower case, and its cap height at size 1
FONT       = 2
CAP_HEIGHT = 1.1

# Cell rows are 0.27 um apart, so the merged cells are closed by two pixels to
# give one area instead of a stripe pattern. Islands and holes below six
# pixels square are left out.
CLOSE_PX = 2
SPECK_PX = 6


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def require_file(path, what):
    if not Path(path).is_file():
        sys.exit(f"release_picture.py: {what} not found: {path}")


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        class_read = False
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) > 1:
                    name = fields[1]
                    class_read = False
                    masters[name] = {"class": "CORE", "size": None}
                elif name and fields[0] == "CLASS" and not class_read:
                    masters[name]["class"] = "_".join(field for field in fields[1:] if field != ";")
                    class_read = True
                elif name and fields[0] == "SIZE" and len(fields) >= 4:
                    masters[name]["size"] = (float(fields[1]), float(fields[3]))
                elif name and fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                    name = None
    return masters


def read_def(path, masters):
    design = None
    units = 1000.0
    die = None
    instances = []
    statement = ""
    in_components = False
    placed = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as stream:
        for line in stream:
            if not in_components:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = values[0::2], values[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif line.startswith("COMPONENTS"):
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = placed.match(statement.strip())
            statement = ""
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master not in masters or masters[master]["size"] is None:
                sys.exit(f"release_picture.py: master {master} of {name} is in no LEF; give its LEF with --lef")
            width, height = masters[master]["size"]
            if orient in ROTATED:
                width, height = height, width
            x0 = int(x) / units
            y0 = int(y) / units
            instances.append((name.replace("\\", ""), master, masters[master]["class"],
                              (x0, y0, x0 + width, y0 + height)))
    if die is None:
        sys.exit(f"release_picture.py: no DIEAREA in {path}")
    die = tuple(value / units for value in die)
    return design, die, instances


def read_odb(path):
    openroad = shutil.which("openroad")
    if openroad is None:
        sys.exit("release_picture.py: openroad not found, needed to read an ODB")
    script = (
        f"read_db {{{Path(path).resolve()}}}\n"
        "set block [ord::get_db_block]\n"
        "set die [$block getDieArea]\n"
        "puts \"DESIGN [$block getName] [$block getDbUnitsPerMicron]\"\n"
        "puts \"DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]\"\n"
        "foreach inst [$block getInsts] {\n"
        "  if {![$inst isPlaced]} { continue }\n"
        "  set master [$inst getMaster]\n"
        "  set box [$inst getBBox]\n"
        "  puts \"INST [$inst getName] [$master getName] [$master getType]"
        " [$box xMin] [$box yMin] [$box xMax] [$box yMax]\"\n"
        "}\n")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as handle:
        handle.write(script)
        handle.flush()
        result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", handle.name],
                                capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"release_picture.py: openroad could not read {path}\n{result.stderr.strip()}")

    design = None
    units = 1000.0
    die = None
    instances = []
    for line in result.stdout.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "DESIGN":
            design, units = fields[1], float(fields[2])
        elif fields[0] == "DIE":
            die = tuple(int(value) / units for value in fields[1:5])
        elif fields[0] == "INST" and len(fields) == 8:
            box = tuple(int(value) / units for value in fields[4:8])
            instances.append((fields[1].replace("\\", ""), fields[2], fields[3], box))
    if die is None:
        sys.exit(f"release_picture.py: no die area read from {path}")
    return design, die, instances


def read_bumps(path):
    pad = 16.0
    lines = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("#"):
                match = re.search(r"pads\s+([0-9.]+)\s*um\s+square", line)
                if match:
                    pad = float(match.group(1))
            elif line.strip():
                lines.append(line)
    bumps = []
    for row in csv.DictReader(lines):
        try:
            bumps.append((row["name"], row["net"], float(row["x_um"]), float(row["y_um"])))
        except (KeyError, TypeError, ValueError):
            sys.exit(f"release_picture.py: {path} needs the columns name, net, x_um and y_um")
    if not bumps:
        sys.exit(f"release_picture.py: no bumps in {path}")
    return bumps, pad


# -----------------------------------------------------------------------------
# Drawing helpers
# -----------------------------------------------------------------------------

class Picture:
    """Plain shapes and texts in um, one layer a drawing style"""

    def __init__(self, scale):
        self.scale = scale
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("PICTURE")
        self.styles = []
        self.extents = {}
        self.ink = self.layer(INK, INK, width=0)

    def layer(self, fill, frame, width=1, pattern=SOLID):
        number = len(self.styles) + 1
        self.styles.append((number, fill, frame, width, pattern))
        return self.layout.layer(number, 0)

    def box(self, layer, box):
        self.cell.shapes(layer).insert(db.DBox(*box))

    def region(self, layer, region):
        self.cell.shapes(layer).insert(region)

    def view(self, layout):
        view = lay.LayoutView()
        view.set_config("background-color", f"#{BACKGROUND:06x}")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", str(FONT))
        view.set_config("text-color", f"#{INK:06x}")
        view.set_config("apply-text-trans", "true")
        view.show_layout(layout, False)
        view.max_hier()
        view.clear_layers()
        return view

    def extent(self, string):
        """Left and right ink edges of a string at text size 1"""
        if string in self.extents:
            return self.extents[string]

        # The viewer gives no text metrics, so the string is drawn once alone.
        # The box in the corner keeps the cell from being empty.
        pixels = 24
        frame = db.DBox(-1, -1, 1.2 * len(string) + 1, 2)
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell("MEASURE")
        cell.shapes(layout.layer(1, 0)).insert(db.DBox(-1, -1, 0, 0))
        cell.shapes(layout.layer(2, 0)).insert(db.DText(string, db.DTrans(), 1.0, FONT))
        view = self.view(layout)
        node = lay.LayerPropertiesNode()
        node.source = "2/0@1"
        node.width = 0
        view.insert_layer(view.end_layers(), node)
        width = int(frame.width() * pixels)
        height = int(frame.height() * pixels)
        image = view.get_pixels_with_options(width, height, 0, 1, 0, frame)
        columns = [x for x in range(width)
                   if any(image.pixel(x, y) & 0xFFFFFF != BACKGROUND for y in range(height))]
        if columns:
            extent = (frame.left + columns[0] / pixels, frame.left + (columns[-1] + 1) / pixels)
        else:
            extent = (0.0, 0.75 * len(string))
        self.extents[string] = extent
        return extent

    def text_width(self, string, size):
        left, right = self.extent(string)
        return (right - left) * size

    def text(self, string, x, y, size, centre=False, vertical=False, weight=1):
        """Text of cap height `size`, caps centred on y, starting at x or centred on it"""
        left, right = self.extent(string)
        along = ((left + right) / 2 if centre else left) * size
        across = CAP_HEIGHT / 2 * size
        if vertical:
            origin = (x + across, y - along)
        else:
            origin = (x - along, y - across)

        # The viewer's stroke font is one pixel wide, so heavier text is
        # drawn as copies shifted by a third of a pixel. A layer line width of
        # zero hides the origin dot that the viewer marks on every text.
        step = 1.0 / (3 * self.scale)
        shifts = [(0, 0), (step, 0), (0, step), (step, step)][:2 * weight]
        if weight > 2:
            shifts += [(2 * step, 0), (2 * step, step)]
        rotation = 1 if vertical else 0
        for dx, dy in shifts:
            transform = db.DTrans(rotation, False, origin[0] + dx, origin[1] + dy)
            self.cell.shapes(self.ink).insert(db.DText(string, transform, size, FONT))
        width = (right - left) * size
        start = x - width / 2 if centre else x
        return start + width

    def save(self, path, frame):
        view = self.view(self.layout)

        # Later layers are drawn over earlier ones, so texts go last
        for number, fill, frame_colour, width, pattern in self.styles[1:] + self.styles[:1]:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = fill
            node.frame_color = frame_colour
            node.width = width
            node.dither_pattern = pattern
            view.insert_layer(view.end_layers(), node)
        width = int(round(frame.width() * self.scale))
        height = int(round(frame.height() * self.scale))
        view.save_image_with_options(str(path), width, height, 0, 3, 0, frame, False)
        return width, height


def short_name(name):
    """Instance label without the wrapper's macro level"""
    parts = [part for part in re.split(r"[./]", name) if part]
    if len(parts) > 1 and parts[-1] == "u_macro":
        parts = parts[:-1]
    return parts[-1]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def fit_label(picture, string, box, largest, keep_out):
    """Label inside a box, upright or else turned, clear of keep_out"""
    x0, y0, x1, y1 = box
    length = picture.text_width(string, 1.0)
    upright = min(largest, 0.85 * (x1 - x0) / length, 0.5 * (y1 - y0))
    turned = min(largest, 0.85 * (y1 - y0) / length, 0.5 * (x1 - x0))
    vertical = turned > 1.2 * upright
    size = turned if vertical else upright
    if size * picture.scale < SMALLEST_PX:
        return False
    margin = 2 / picture.scale
    half_along = length * size / 2 + margin
    half_across = size / 2 + margin
    half_x, half_y = (half_across, half_along) if vertical else (half_along, half_across)

    # Centre first, then stepped up and down the box
    x = (x0 + x1) / 2
    for step in (0.0, 0.12, -0.12, 0.24, -0.24, 0.36, -0.36):
        y = (y0 + y1) / 2 + step * (y1 - y0)
        extent = (x - half_x, y - half_y, x + half_x, y + half_y)
        if extent[1] >= y0 and extent[3] <= y1 and not any(overlaps(extent, other) for other in keep_out):
            break
    else:
        y = (y0 + y1) / 2
    picture.text(string, x, y, size, centre=True, vertical=vertical, weight=2)
    return True


def place_caption(picture, layer, string, group, die, obstacles):
    """Tagged caption in the first free place beside a group"""
    size = CAPTION_PX / picture.scale
    gap = 4 / picture.scale
    pad = 3 / picture.scale
    width = picture.text_width(string, size) + 2 * pad
    height = size + 2 * pad
    x0, y0, x1, y1 = group
    places = [((x0 + x1 - width) / 2, y0 - gap - height / 2), ((x0 + x1 - width) / 2, y1 + gap + height / 2),
              (x1 + gap, y0 + height / 2), (x1 + gap, (y0 + y1) / 2), (x1 + gap, y1 - height / 2),
              (x0 - gap - width, y0 + height / 2), (x0 - gap - width, (y0 + y1) / 2),
              (x0 - gap - width, y1 - height / 2)]
    for left, middle in places:
        tag = (left, middle - height / 2, left + width, middle + height / 2)
        inside = tag[0] >= die[0] and tag[1] >= die[1] and tag[2] <= die[2] and tag[3] <= die[3]
        if inside and not any(overlaps(tag, other) for other in obstacles):
            picture.box(layer, tag)
            picture.text(string, left + pad, middle, size, weight=2)
            obstacles.append(tag)
            return True
    print(f"release_picture.py: no room for the caption {string}", file=sys.stderr)
    return False


def label_instances(picture, tag_layer, items, largest, die, keep_out, obstacles):
    """Names inside the boxes, or indices inside and a group caption"""
    groups = {}
    for name, master, box in items:
        label = short_name(name)
        if fit_label(picture, label, box, largest, keep_out):
            continue
        match = re.match(r"(.*?)(\d+)$", label)
        stem, index = (match.group(1), match.group(2)) if match else (label, "")
        groups.setdefault(stem, []).append((index, box))

    for stem, members in groups.items():
        for index, box in members:
            if index:
                fit_label(picture, index, box, largest, keep_out)
        indices = sorted(int(index) for index, _ in members if index)
        if len(indices) > 1 and indices == list(range(indices[0], indices[-1] + 1)):
            caption = f"{stem}{indices[0]}..{indices[-1]}"
        else:
            caption = stem + ",".join(str(index) for index in indices)
        group = (min(box[0] for _, box in members), min(box[1] for _, box in members),
                 max(box[2] for _, box in members), max(box[3] for _, box in members))
        place_caption(picture, tag_layer, caption, group, die, obstacles)


def draw_legend(picture, rows, die):
    """Legend rows under the die, returning their bottom and right edges"""
    size = LEGEND_PX / picture.scale
    swatch = 1.3 * size
    y = die[1] - MARGIN_PX / picture.scale - swatch / 2
    right = die[2]
    for lead, entries in rows:
        x = die[0]
        if lead:
            x = picture.text(lead, x, y, size, weight=2) + swatch
        for layer, text in entries:
            if x > die[0] and x + 1.5 * swatch + picture.text_width(text, size) > die[2]:
                x = die[0]
                y -= 2.0 * swatch
            picture.box(layer, (x, y - swatch / 2, x + swatch, y + swatch / 2))
            end = picture.text(text, x + 1.5 * swatch, y, size, weight=2)
            right = max(right, end)
            x = end + 1.5 * swatch
        y -= 2.0 * swatch
    return y + 2.0 * swatch - swatch / 2, right


# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

def picture_scale(die, width_px, height_px, legend_rows):
    """Pixels a um for the given picture width, or else height"""
    if width_px:
        return (width_px - 2 * MARGIN_PX) / (die[2] - die[0])
    title_band = 2 * MARGIN_PX + TITLE_PX
    legend_band = 2 * MARGIN_PX + 1.3 * LEGEND_PX * (2 * legend_rows - 1)
    return (height_px - title_band - legend_band) / (die[3] - die[1])


def draw(design, die, instances, bumps, pad, scale, title, out):
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    um = 1.0 / scale

    picture = Picture(scale)
    cell_layer = picture.layer(CELL_FILL, CELL_FRAME)
    block_layer = picture.layer(BLOCK_FILL, BLOCK_FRAME, width=2)
    memory_layer = picture.layer(MEMORY_FILL, MEMORY_FRAME)
    nets = [net for net in BUMP_COLOURS if any(bump[1] == net for bump in bumps)]
    nets += sorted({bump[1] for bump in bumps} - set(nets))
    bump_layers = {}
    for net in nets:
        colour = BUMP_COLOURS.get(net, OTHER_BUMP)
        bump_layers[net] = picture.layer(colour, colour, width=2, pattern=BUMP_PATTERN)
    die_layer = picture.layer(0, DIE_FRAME, width=2, pattern=HOLLOW)
    tag_layer = picture.layer(BACKGROUND, DIE_FRAME)

    # Instances by kind
    cells = db.Region()
    blocks = []
    memories = []
    for name, master, kind, box in instances:
        if kind.startswith("BLOCK"):
            (memories if master.startswith(MEMORY_PREFIXES) else blocks).append((name, master, box))
        elif kind.startswith("CORE") and kind not in PHYSICAL_CLASSES:
            cells.insert(db.DBox(*box).to_itype(picture.layout.dbu))

    # Standard cell area, without specks and pinholes
    pixel = um / picture.layout.dbu
    grow = int(round(CLOSE_PX * pixel))
    speck = int(round((SPECK_PX * pixel) ** 2))
    area = cells.merged().sized(grow).sized(-grow)
    area = (area + area.holes().with_area(None, speck, False)).merged()
    picture.region(cell_layer, area.with_area(speck, None, False))

    # Hard blocks, memories and bumps
    for name, master, box in blocks:
        picture.box(block_layer, box)
    for name, master, box in memories:
        picture.box(memory_layer, box)
    pads = []
    for name, net, x, y in bumps:
        square = (x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2)
        picture.box(bump_layers[net], square)
        pads.append(square)
    picture.box(die_layer, die)

    # Instance names
    obstacles = pads + [box for _, _, box in blocks + memories]
    label_instances(picture, tag_layer, blocks, BLOCK_LABEL_PX * um, die, pads, obstacles)
    label_instances(picture, tag_layer, memories, MEMORY_LABEL_PX * um, die, pads, obstacles)

    # Title
    title = title or f"{design}  {die_width:g} x {die_height:g} um"
    title_end = picture.text(title, die[0], die[3] + (MARGIN_PX + TITLE_PX / 2) * um, TITLE_PX * um, weight=3)
    top = die[3] + (2 * MARGIN_PX + TITLE_PX) * um

    # Legend
    entries = [(block_layer, master) for master in sorted({master for _, master, _ in blocks})]
    entries += [(memory_layer, master) for master in sorted({master for _, master, _ in memories})]
    entries.append((cell_layer, "standard cells"))
    rows = [("", entries)]
    if bumps:
        rows.append((f"bumps, {pad:g} um pads", [(bump_layers[net], net) for net in nets]))
    legend_bottom, legend_right = draw_legend(picture, rows, die)
    bottom = legend_bottom - MARGIN_PX * um

    # A narrow die leaves the title or legend wider than itself
    right = max(die[2], title_end, legend_right) + MARGIN_PX * um
    frame = db.DBox(die[0] - MARGIN_PX * um, bottom, right, top)
    return picture.save(out, frame)


def main():
    parser = argparse.ArgumentParser(
        description="Small layout picture of a routed level: hard blocks, SRAMs, cell area and bumps.")
    parser.add_argument("layout", help="routed DEF or ODB")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--bumps", help="bump map CSV (name, net, x_um, y_um)")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF views of hard blocks, for a DEF")
    size = parser.add_mutually_exclusive_group()
    size.add_argument("--width", type=int, help="picture width in pixels, 960 if no height is given")
    size.add_argument("--height", type=int, help="picture height in pixels, to match a picture beside it")
    parser.add_argument("--title", help="title line instead of the design name and die size")
    args = parser.parse_args()

    require_file(args.layout, "layout")
    if args.bumps:
        require_file(args.bumps, "bump map")
    for path in args.lef:
        require_file(path, "LEF")

    if args.layout.endswith(".odb"):
        design, die, instances = read_odb(args.layout)
    else:
        platform = sorted(str(path) for path in PLATFORM_LEF.glob("*.lef") if "_tech_" not in path.name)
        if not platform:
            sys.exit(f"release_picture.py: no platform LEFs in {PLATFORM_LEF}")
        masters = read_lef_masters(platform + args.lef)
        design, die, instances = read_def(args.layout, masters)

    bumps, pad = read_bumps(args.bumps) if args.bumps else ([], 0.0)
    Path(args.png).parent.mkdir(parents=True, exist_ok=True)
    width = args.width or (0 if args.height else 960)
    scale = picture_scale(die, width, args.height, 2 if bumps else 1)
    width, height = draw(design, die, instances, bumps, pad, scale, args.title, args.png)
    print(f"{args.png}: {width} x {height} px, {len(instances)} instances, {len(bumps)} bumps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
