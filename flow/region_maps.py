"""Density and routing-usage maps of the placed block and the figures of its regions (make maps)."""
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy as np

work_dir, out_dir, run_title = sys.argv[1:4]
GENERATOR = "make maps (flow/region_maps.tcl, flow/region_maps.py)"
BIN_ROWS = 8
LINE_BUFFER_MACRO = "fakeram7_128x64"
TRANSLATION_MACRO = "fakeram_256x128"


def fail(message):
    sys.exit(f"region_maps: {message}")


# layout tables
rows, macros, cells = [], [], []
with open(f"{work_dir}/layout.txt") as layout:
    for line in layout:
        key, *fields = line.split()
        if key == "dbu":
            dbu = float(fields[0])
        elif key == "core":
            core = [int(value) / dbu for value in fields]
        elif key == "halo":
            halo = int(fields[0]) / dbu
        elif key == "row":
            rows.append([int(value) for value in fields])
        elif key == "macro":
            name, master = fields[:2]
            macros.append((name, master, tuple(int(value) / dbu for value in fields[3:])))
        elif key == "cell":
            cells.append([int(value) for value in fields])
        else:
            fail(f"unparsed line in layout.txt: {line.strip()}")
rows = np.array(rows)
cells = np.array(cells)
if len(rows) == 0 or len(cells) == 0:
    fail("layout.txt has no rows or no cells")

# site grid: free sites from the rows, used sites from the standard cells
site_width = rows[0, 4]
row_height = rows[0, 3] - rows[0, 1]
if np.any(rows[:, 4] != site_width) or np.any(rows[:, 3] - rows[:, 1] != row_height):
    fail("rows of more than one site or height")
origin_x, origin_y = rows[:, 0].min(), rows[:, 1].min()
bin_sites = int(round(BIN_ROWS * row_height / site_width))
row_count = -(-(rows[:, 3].max() - origin_y) // row_height)
site_count = -(-(rows[:, 2].max() - origin_x) // site_width)
row_count = -(-row_count // BIN_ROWS) * BIN_ROWS
site_count = -(-site_count // bin_sites) * bin_sites
free = np.zeros((row_count, site_count), dtype=bool)
used = np.zeros((row_count, site_count), dtype=np.uint8)
for x0, y0, x1, y1, _ in rows:
    free[(y0 - origin_y) // row_height, (x0 - origin_x) // site_width:(x1 - origin_x) // site_width] = True
for x0, y0, x1, y1 in cells:
    row_low, row_high = (y0 - origin_y) // row_height, -(-(y1 - origin_y) // row_height)
    site_low, site_high = (x0 - origin_x) // site_width, -(-(x1 - origin_x) // site_width)
    used[row_low:row_high, site_low:site_high] += 1
overlaps = int(np.count_nonzero(used > 1))
off_rows = int(np.count_nonzero((used > 0) & ~free))
if overlaps or off_rows:
    fail(f"{overlaps} sites hold two cells and {off_rows} cell sites lie off the rows")
used = used.astype(bool)
site_um, row_um = site_width / dbu, row_height / dbu
site_x = (origin_x / dbu) + (np.arange(site_count) + 0.5) * site_um
site_y = (origin_y / dbu) + (np.arange(row_count) + 0.5) * row_um

# placement density per bin of BIN_ROWS rows square
bin_shape = (row_count // BIN_ROWS, BIN_ROWS, site_count // bin_sites, bin_sites)
bin_free = free.reshape(bin_shape).sum(axis=(1, 3))
bin_used = used.reshape(bin_shape).sum(axis=(1, 3))
bin_um = BIN_ROWS * row_um
with np.errstate(invalid="ignore", divide="ignore"):
    density = np.where(bin_free >= 0.25 * BIN_ROWS * bin_sites, bin_used / bin_free, np.nan)
bin_edges_x = origin_x / dbu + np.arange(bin_shape[2] + 1) * bin_sites * site_um
bin_edges_y = origin_y / dbu + np.arange(bin_shape[0] + 1) * bin_um

# gcell usage and capacity, by direction
layer_names, layer_directions = [], []
gcell_rows = []
with open(f"{work_dir}/gcells.txt") as table:
    for line in table:
        key, rest = line.split(" ", 1)
        if key == "layers":
            for name, direction in re.findall(r"\{(\S+) (\S+)\}", rest):
                layer_names.append(name)
                layer_directions.append(direction)
        elif key == "grid_x":
            grid_x = np.array(rest.split(), dtype=float) / dbu
        elif key == "grid_y":
            grid_y = np.array(rest.split(), dtype=float) / dbu
        elif key == "gcell":
            gcell_rows.append([float(value) for value in rest.split()])
        else:
            fail(f"unparsed line in gcells.txt: {line.strip()}")
gcell_table = np.array(gcell_rows)
gcell_index = gcell_table[:, :2].astype(int)
if not layer_names or len(gcell_table) != len(grid_x) * len(grid_y):
    fail("gcells.txt is missing layers or gcells")
if gcell_table.shape[1] != 2 + 2 * len(layer_names):
    fail("gcells.txt has the wrong number of fields")
layer_capacity = np.zeros((len(layer_names), len(grid_y), len(grid_x)))
layer_usage = np.zeros((len(layer_names), len(grid_y), len(grid_x)))
for index in range(len(layer_names)):
    layer_capacity[index, gcell_index[:, 1], gcell_index[:, 0]] = gcell_table[:, 2 + 2 * index]
    layer_usage[index, gcell_index[:, 1], gcell_index[:, 0]] = gcell_table[:, 3 + 2 * index]
directions = ("HORIZONTAL", "VERTICAL")
if any(direction not in directions for direction in layer_directions):
    fail(f"layer directions {layer_directions}")
side_of_layer = np.array([directions.index(direction) for direction in layer_directions])
capacity = np.array([layer_capacity[side_of_layer == side].sum(axis=0) for side in range(2)])
usage = np.array([layer_usage[side_of_layer == side].sum(axis=0) for side in range(2)])
if usage.sum() == 0:
    fail("the gcell grid holds no usage after global_route")
with np.errstate(invalid="ignore", divide="ignore"):
    congestion = np.where(capacity > 0, usage / capacity, np.nan)
    layer_congestion = np.where(layer_capacity > 0, layer_usage / layer_capacity, np.nan)
layer_overflow = layer_usage > layer_capacity

# The far edge of the last gcell is taken one pitch beyond its start, so it may be short of the die edge.
gcell_edges_x = np.append(grid_x, 2 * grid_x[-1] - grid_x[-2])
gcell_edges_y = np.append(grid_y, 2 * grid_y[-1] - grid_y[-2])
gcell_centre_x = (gcell_edges_x[:-1] + gcell_edges_x[1:]) / 2
gcell_centre_y = (gcell_edges_y[:-1] + gcell_edges_y[1:]) / 2
layers_by_side = [" ".join(name for name, direction in zip(layer_names, layer_directions) if direction == side)
                  for side in directions]

# regions, by query on the macro placements
line_buffer = [box for _, master, box in macros if master == LINE_BUFFER_MACRO]
translation = [box for _, master, box in macros if master == TRANSLATION_MACRO]
if len(line_buffer) != 16 or len(translation) != 4:
    fail(f"found {len(line_buffer)} {LINE_BUFFER_MACRO} and {len(translation)} {TRANSLATION_MACRO} macros, not 16 and 4")
column_x = sorted({(box[0], box[2]) for box in line_buffer})
if len(column_x) != 4:
    fail(f"the line buffer macros stand in {len(column_x)} columns, not 4")
array_low = min(box[1] for box in line_buffer)
array_high = max(box[3] for box in line_buffer)

# A channel is a gap between columns that holds rows; columns placed back to back leave none.
channels = []
for index, (left, right) in enumerate(zip(column_x, column_x[1:])):
    gap = (site_x > left[1]) & (site_x < right[0])
    if free[:, gap][(site_y > array_low) & (site_y < array_high)].any():
        channels.append((f"line buffer channel {index}-{index + 1}", (left[1], array_low, right[0], array_high)))
if len(channels) != 2:
    fail(f"found {len(channels)} line buffer channels with rows, not 2")
translation_west = min(box[0] for box in translation)
translation_east = max(box[2] for box in translation)
translation_low = min(box[1] for box in translation)
regions = list(channels)
strip_box = (translation_west, core[1], translation_east, translation_low)
east_box = (translation_east, core[1], core[2], core[3])
regions += [
    ("line buffer channels", [box for _, box in channels]),
    ("over the line buffer macros", line_buffer),
    ("line buffer region", (core[0], core[1], column_x[-1][1], core[3])),
    ("strip under the translation macros", strip_box),
    ("east third", east_box),
    ("whole core", tuple(core)),
]


def inside(x, y, box):
    if isinstance(box, list):
        return np.any([inside(x, y, part) for part in box], axis=0)
    return (x >= box[0]) & (x < box[2]) & (y >= box[1]) & (y < box[3])


# figures per region
site_mask_x, site_mask_y = np.meshgrid(site_x, site_y)
gcell_mask_x, gcell_mask_y = np.meshgrid(gcell_centre_x, gcell_centre_y)
region_lines, layer_lines = [], []
for name, box in regions:
    mask = inside(site_mask_x, site_mask_y, box)
    free_um2 = np.count_nonzero(free & mask) * site_um * row_um
    used_um2 = np.count_nonzero(used & mask) * site_um * row_um
    gcells = inside(gcell_mask_x, gcell_mask_y, box)
    figures = []
    for side in range(2):
        values = congestion[side][gcells & (capacity[side] > 0)]
        figures += [np.nanmax(values), np.nanmean(values)]
    overflowing = np.count_nonzero(gcells & np.any(layer_overflow, axis=0))
    layer_worst = [np.nanmax(layer_congestion[index][gcells], initial=0) for index in range(len(layer_names))]
    worst_layer = int(np.argmax(layer_worst))
    layer_mean = [np.nanmean(layer_congestion[index][gcells]) for index in range(len(layer_names))]
    layer_lines.append(f"{name:36s} " + " ".join(f"{100 * mean:5.1f} {100 * worst:5.1f}"
                                                  for mean, worst in zip(layer_mean, layer_worst)))
    extent = f"union of {len(box)} boxes" if isinstance(box, list) else \
        f"x {box[0]:.1f} to {box[2]:.1f}, y {box[1]:.1f} to {box[3]:.1f}"
    region_lines.append(
        f"{name:36s} {free_um2:9.0f} {used_um2:8.0f} "
        f"{f'{100 * used_um2 / free_um2:6.1f}%' if free_um2 else 'no rows':>7s} "
        f"{100 * figures[0]:6.1f}% {100 * figures[1]:6.1f}% {100 * figures[2]:6.1f}% {100 * figures[3]:6.1f}% "
        f"{layer_names[worst_layer]:>4s} {100 * layer_worst[worst_layer]:6.1f}% {overflowing:6d}   {extent}")

# the router's own lines
with open(f"{work_dir}/route.log") as log:
    route_log = log.read().splitlines()
report_start = next((index for index, line in enumerate(route_log) if "Final congestion report" in line), None)
if report_start is None:
    fail("route.log has no final congestion report")
report_end = next((index for index in range(report_start, len(route_log))
                   if route_log[index].startswith("Total")), None)
if report_end is None:
    fail("the final congestion report has no Total line")
total_match = re.match(r"Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", route_log[report_end])
if total_match is None:
    fail(f"unparsed Total line: {route_log[report_end]}")
total_overflow = int(total_match.group(6))
tool_lines = route_log[report_start:report_end + 1]
tool_lines += [line for line in route_log[report_end + 1:] if re.match(r"\[(INFO|WARNING|ERROR) GRT-", line)]
tool_lines += [line for line in route_log[:report_start] if re.match(r"\[(WARNING|ERROR) GRT-", line)]
overflow_gcells = np.argwhere(np.any(layer_overflow, axis=0))
excess = np.where(layer_overflow, layer_usage - layer_capacity, 0).sum(axis=0)
overflow_gcells = overflow_gcells[np.argsort(-excess[overflow_gcells[:, 0], overflow_gcells[:, 1]], kind="stable")]
if (total_overflow > 0) != (len(overflow_gcells) > 0):
    fail(f"total overflow {total_overflow} disagrees with {len(overflow_gcells)} overflowing gcells in the grid")

with open(f"{out_dir}/regions.txt", "w") as report:
    report.write(f"Generated by {GENERATOR}. Run: {run_title}.\n")
    report.write(f"Standard cells (taps and ties included) over the rows' free area, per region. Routing usage is\n"
                 f"usage over capacity per gcell, summed over the horizontal ({layers_by_side[0]}) and the\n"
                 f"vertical ({layers_by_side[1]}) layers, for gcells whose centre lies in the region. The router's\n"
                 f"gcell usage counts the tracks taken by obstructions, power straps and the layer adjustment as\n"
                 f"well as its wires, so M2 to M4 over a macro read 100% without a wire there.\n\n")
    report.write(f"{'region':36s} {'free um2':>9s} {'cell um2':>8s} {'util':>7s} "
                 f"{'H worst':>7s} {'H mean':>7s} {'V worst':>7s} {'V mean':>7s} {'worst layer':>12s} {'gcells':>6s}"
                 f"   extent (um)\n")
    report.write(f"{'':36s} {'':>9s} {'':>8s} {'':>7s} {'':>7s} {'':>7s} {'':>7s} {'':>7s} {'':>12s} {'over':>6s}\n")
    report.write("\n".join(region_lines) + "\n\n")
    report.write("Usage over capacity per layer (%), mean and worst over the region's gcells:\n")
    report.write(f"{'region':36s} " + " ".join(f"{name:^11s}" for name in layer_names).rstrip() + "\n")
    report.write(f"{'':36s} " + " ".join(f"{'mean':>5s} {'worst':>5s}" for name in layer_names) + "\n")
    report.write("\n".join(layer_lines) + "\n\n")
    gcell_width = np.median(np.diff(grid_x))
    gcell_height = np.median(np.diff(grid_y))
    report.write(f"Placement bins {bin_um:.2f} um square; gcells {gcell_width:.2f} by {gcell_height:.2f} um, "
                 f"{len(grid_x)} by {len(grid_y)}. Macros: {len(macros)}, halo {halo:.1f} um.\n")
    report.write(f"Total overflow {total_overflow} (the router's); gcells with a layer over capacity: "
                 f"{len(overflow_gcells)}.\n")
    if len(overflow_gcells):
        report.write("Gcells with a layer over capacity, largest excess first (usage/capacity in tracks):\n")
    for iy, ix in overflow_gcells[:20]:
        where = [name for name, box in regions if name != "whole core"
                 and inside(gcell_centre_x[ix], gcell_centre_y[iy], box)]
        layers = ", ".join(f"{layer_names[index]} {layer_usage[index, iy, ix]:.0f}/{layer_capacity[index, iy, ix]:.0f}"
                           for index in np.flatnonzero(layer_overflow[:, iy, ix]))
        report.write(f"  gcell ({gcell_centre_x[ix]:.1f}, {gcell_centre_y[iy]:.1f}) um: {layers}"
                     f"  [{', '.join(where) or 'no named region'}]\n")
    if len(overflow_gcells) > 20:
        report.write(f"  and {len(overflow_gcells) - 20} more\n")
    report.write("\nGlobal route (route.log):\n")
    report.write("\n".join(tool_lines) + "\n")

# pictures
PALETTE = np.array([[40, 40, 140], [40, 120, 210], [60, 180, 90], [240, 220, 50], [220, 50, 30]], dtype=float)
BLOCKED = np.array([205, 205, 205])
OVER = np.array([200, 0, 200])
GLYPH_CACHE = {}


def colours(values):
    result = np.empty(values.shape + (3,))
    position = np.clip(np.nan_to_num(values), 0.0, 1.0) * (len(PALETTE) - 1)
    low = np.minimum(position.astype(int), len(PALETTE) - 2)
    weight = (position - low)[..., None]
    result[:] = PALETTE[low] * (1 - weight) + PALETTE[low + 1] * weight
    result[values > 1.0] = OVER
    result[np.isnan(values)] = BLOCKED
    return result


def text_mask(text, height):
    # KLayout's built-in font, with the area covered in each pixel as its grey level
    key = (text, height)
    if key not in GLYPH_CACHE:
        shapes = db.TextGenerator.default_generator().text(text, 0.001)
        box = shapes.bbox()
        pitch = int(np.ceil(box.height() / height))
        columns = box.width() // pitch + 1
        raster = shapes.rasterize(db.Point(box.left, box.bottom), db.Vector(pitch, pitch), columns, height)
        GLYPH_CACHE[key] = np.clip(np.array(raster)[::-1] / pitch ** 2, 0, 1)
    return GLYPH_CACHE[key]


def put_text(image, text, left, top, height=9, colour=(0, 0, 0)):
    mask = text_mask(text, height)
    text_rows, columns = mask.shape
    columns = min(columns, image.shape[1] - left)
    area = image[top:top + text_rows, left:left + columns]
    alpha = mask[:, :columns, None]
    area[:] = area * (1 - alpha) + np.array(colour) * alpha


def draw_box(panel, box, colour, x0, y1, scale):
    height, width = panel.shape[:2]
    left = int(round((box[0] - x0) * scale))
    right = int(round((box[2] - x0) * scale)) - 1
    top = int(round((y1 - box[3]) * scale))
    bottom = int(round((y1 - box[1]) * scale)) - 1
    if right < 0 or left >= width or bottom < 0 or top >= height:
        return
    clipped_left, clipped_right = max(left, 0), min(right, width - 1)
    clipped_top, clipped_bottom = max(top, 0), min(bottom, height - 1)
    for edge_row in (top, bottom):
        if 0 <= edge_row < height:
            panel[edge_row, clipped_left:clipped_right + 1] = colour
    for edge_column in (left, right):
        if 0 <= edge_column < width:
            panel[clipped_top:clipped_bottom + 1, edge_column] = colour


def map_panel(values, edges_x, edges_y, view, width):
    x0, y0, x1, y1 = view
    scale = width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    pixel_x = x0 + (np.arange(width) + 0.5) / scale
    pixel_y = y1 - (np.arange(height) + 0.5) / scale
    column = np.clip(np.searchsorted(edges_x, pixel_x, side="right") - 1, 0, values.shape[1] - 1)
    row = np.clip(np.searchsorted(edges_y, pixel_y, side="right") - 1, 0, values.shape[0] - 1)
    outside = ((pixel_x < edges_x[0]) | (pixel_x >= edges_x[-1]))[None, :] | \
        ((pixel_y < edges_y[0]) | (pixel_y >= edges_y[-1]))[:, None]
    sampled = values[row[:, None], column[None, :]].astype(float)
    sampled[outside] = np.nan
    panel = colours(sampled)
    for box, colour in [(box, 0) for _, _, box in macros] + [(box, 255) for box in region_boxes]:
        draw_box(panel, box, colour, x0, y1, scale)
    return panel


def colour_bar(width):
    bar = np.full((24, width, 3), 255.0)
    ramp = np.linspace(0, 1, width - 40)
    bar[2:10, :width - 40] = colours(ramp)[None, :, :]
    bar[2:10, width - 32:width - 8] = OVER
    for value, label in ((0.0, "0"), (0.5, "0.5"), (1.0, "1.0")):
        put_text(bar, label, min(int(value * (width - 41)), width - 62), 13, 8)
    put_text(bar, ">1", width - 30, 13, 8)
    return bar


def write_picture(file_name, heading, panels, captions, stacked, legend):
    gap = 6
    if stacked:
        width = max(panel.shape[1] for panel in panels)
        body_height = sum(panel.shape[0] + 14 for panel in panels)
    else:
        width = sum(panel.shape[1] for panel in panels) + gap * (len(panels) - 1)
        body_height = max(panel.shape[0] for panel in panels) + 14
    width = max(width, 440)
    image = np.full((30 + body_height + 24 + 14, width, 3), 255.0)
    put_text(image, run_title, 4, 3, 10)
    put_text(image, heading, 4, 17, 8)
    top, left = 30, 0
    for panel, caption in zip(panels, captions):
        image[top:top + panel.shape[0], left:left + panel.shape[1]] = panel
        put_text(image, caption, left + 2, top + panel.shape[0] + 3, 8)
        if stacked:
            top += panel.shape[0] + 14
        else:
            left += panel.shape[1] + gap
    bar_top = 30 + body_height
    image[bar_top:bar_top + 24, :min(width, 260)] = colour_bar(min(width, 260))
    put_text(image, legend, 4, bar_top + 26, 8)
    pixels = np.clip(np.round(image), 0, 255).astype(np.uint8)
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(pixels.shape[0]))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(f"{out_dir}/{file_name}", "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", pixels.shape[1], pixels.shape[0], 8, 2, 0, 0, 0)))
        picture.write(chunk(b"tEXt", f"Software\0{GENERATOR}; {run_title}".encode()))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


region_boxes = [box for _, box in channels] + [strip_box, east_box]
margin = 4 * halo
views = {
    "block": ((core[0] - margin, core[1] - margin, core[2] + margin, core[3] + margin), 440, True),
    "line_buffer": ((core[0] - margin, core[1] - margin, column_x[-1][1] + margin, core[3] + margin), 270, False),
    "xlate_strip": ((translation_west - margin, core[1] - margin, translation_east + margin, core[3] + margin),
                    240, False),
}
names = {"block": "whole block", "line_buffer": "line buffer region", "xlate_strip": "translation macros and strip"}
for view_name, (view, width, stacked) in views.items():
    write_picture(f"density_{view_name}.png",
                  f"placement density, {names[view_name]}, {bin_um:.2f} um bins",
                  [map_panel(density, bin_edges_x, bin_edges_y, view, width)],
                  ["cell area over free row area"], True,
                  "grey: no rows, black: macros, white: regions")
    write_picture(f"congestion_{view_name}.png",
                  f"global route usage over capacity, {names[view_name]}",
                  [map_panel(congestion[side], gcell_edges_x, gcell_edges_y, view, width) for side in range(2)],
                  [f"horizontal {layers_by_side[0]}", f"vertical {layers_by_side[1]}"], stacked,
                  "per gcell, layers summed, black: macros, white: regions")
print(f"region_maps: total overflow {total_overflow}, pictures and regions.txt in {out_dir}")
