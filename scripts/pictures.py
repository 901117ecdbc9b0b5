import os
import sys

import klayout.db as db
import klayout.lay as lay

build, label, out_dir = sys.argv[1], sys.argv[2].upper(), sys.argv[3]
work = os.path.join(build, "pictures")
width = 900
margin = 4.0
text_height = 4.5

platform = os.path.expandvars("$FLOW_HOME/platforms/asap7/lef")
physical_cells = ("TAPCELL", "FILLER", "DECAP")
macro_masters = ("fakeram_256x128", "fakeregfile_128x64")

domain_colours = {
    "root": (0x000000, 0x000000),
    "clk_link": (0x1f5fbf, 0xa9c3ea),
    "clk_fab": (0xd9480f, 0xf5b89f),
    "clk_cfg": (0x2b9348, 0xa6dcb3),
}

congestion_bins = [
    (-1.0, 0.5, 0xffffe0, "UP TO 50%"),
    (0.5, 0.6, 0xfff1a8, "50-60%"),
    (0.6, 0.7, 0xfed976, "60-70%"),
    (0.7, 0.8, 0xfd8d3c, "70-80%"),
    (0.8, 0.9, 0xe31a1c, "80-90%"),
    (0.9, 1.0, 0x99000d, "90-100%"),
    (1.0, 1e9, 0x7a0177, "OVER 100%"),
]


class Picture:
    def __init__(self, die):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.die = die
        self.styles = []
        self.legend_x = die.left
        self.legend_y = die.bottom - 2.0 - text_height

    def layer(self, fill, frame=None):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, fill if frame is None else frame))
        return index

    def box(self, layer, left, bottom, right, top):
        self.top.shapes(layer).insert(db.DBox(left, bottom, right, top))

    def line(self, layer, x0, y0, x1, y1, line_width=0.1):
        self.top.shapes(layer).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], line_width))

    def region(self, layer, region):
        self.top.shapes(layer).insert(region)

    def text(self, layer, x, y, string):
        generator = db.TextGenerator.default_generator()
        shapes = generator.text(string, self.layout.dbu, text_height / generator.dheight())
        self.top.shapes(layer).insert(shapes.moved(round(x / self.layout.dbu), round(y / self.layout.dbu)))
        return shapes.bbox().width() * self.layout.dbu

    def title(self, string):
        ink = self.layer(0x000000)
        self.text(ink, self.die.left, self.die.top + 2.0, string)

    def legend(self, fill, string, frame=None):
        generator = db.TextGenerator.default_generator()
        used = generator.text(string, self.layout.dbu, text_height / generator.dheight()).bbox().width() * self.layout.dbu
        if self.legend_x > self.die.left and self.legend_x + text_height + 1.5 + used > self.die.right:
            self.legend_x = self.die.left
            self.legend_y -= text_height + 2.0
        swatch = self.layer(fill, frame)
        ink = self.layer(0x000000)
        self.box(swatch, self.legend_x, self.legend_y, self.legend_x + text_height, self.legend_y + text_height)
        self.text(ink, self.legend_x + text_height + 1.5, self.legend_y, string)
        self.legend_x += text_height + 1.5 + used + 6.0

    def save(self, path):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        for index, fill, frame in self.styles:
            info = self.layout.get_info(index)
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        box = db.DBox(self.die.left - margin, self.legend_y - margin,
                      self.die.right + margin, self.die.top + 2 * margin + text_height)
        height = round(width * box.height() / box.width())
        view.zoom_box(box)
        view.save_image(path, width, height)
        print(f"{path}: {width} x {height} px, {os.path.getsize(path) // 1024} KB")


def read_outline():
    die = None
    macros = []
    with open(os.path.join(work, "outline.txt")) as lines:
        for line in lines:
            fields = line.split()
            box = db.DBox(*(int(value) / 1000.0 for value in fields[1:5]))
            if fields[0] == "die":
                die = box
            elif fields[0] == "macro":
                macros.append(box)
    return die, macros


def routed_layout(die, macros):
    options = db.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.macro_resolution_mode = 1
    config.lef_files = [os.path.join(platform, name) for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef",
        "fakeregfile_128x64.lef",
    )]
    config.produce_routing = True
    config.produce_special_routing = True
    config.special_routing_datatype = 5
    config.produce_pins = True
    config.produce_obstructions = False
    design = db.Layout()
    design.read(os.path.join(build, "final.def"), options)
    top = design.top_cell()
    dbu = design.dbu

    # standard-cell area per bin, fillers, decaps and taps left out
    bin_size = 2.0
    columns = int(die.width() / bin_size) + 1
    rows = int(die.height() / bin_size) + 1
    density = [[0.0] * rows for _ in range(columns)]
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith(physical_cells) or name in macro_masters:
            continue
        box = inst.dbbox()
        column = min(columns - 1, int(box.center().x / bin_size))
        row = min(rows - 1, int(box.center().y / bin_size))
        density[column][row] += box.area() / (bin_size * bin_size)

    def routing(layer_name, datatype=0):
        for index in design.layer_indexes():
            info = design.get_info(index)
            if info.name == layer_name and info.datatype == datatype:
                return db.Region(top.shapes(index))
        return db.Region()

    picture = Picture(die)
    outline = picture.layer(0xffffff, 0x000000)
    picture.box(outline, die.left, die.bottom, die.right, die.top)
    shades = ((0.05, 0.4, 0xdde6f0), (0.4, 0.7, 0xaec3da), (0.7, 1e9, 0x7f9fc4))
    for low, high, colour in shades:
        shade = picture.layer(colour)
        region = db.Region()
        for column in range(columns):
            for row in range(rows):
                if low <= density[column][row] < high:
                    region.insert(db.DBox(column * bin_size, row * bin_size,
                                          (column + 1) * bin_size, (row + 1) * bin_size).to_itype(picture.layout.dbu))
        region.merge()
        picture.region(shade, region & db.Region(die.to_itype(picture.layout.dbu)))
    for layer_name, colour in (("M6", 0xd3e8ca), ("M7", 0xe0d2ef)):
        index = picture.layer(colour)
        picture.region(index, routing(layer_name).transformed(db.ICplxTrans(dbu / picture.layout.dbu)))
    macro_layer = picture.layer(0xe9d9ae, 0x8a6d2b)
    for box in macros:
        picture.box(macro_layer, box.left, box.bottom, box.right, box.top)
    pins = picture.layer(0x303030)
    for layer_name in ("M4.PIN", "M5.PIN", "M6.PIN", "M7.PIN"):
        for index in design.layer_indexes():
            if design.get_info(index).name == layer_name:
                picture.region(pins, db.Region(top.shapes(index)).transformed(db.ICplxTrans(dbu / picture.layout.dbu)))

    picture.title(f"{label}: ROUTED LAYOUT, SIGNAL WIRES ON M6 AND M7")
    picture.legend(0xdde6f0, "CELL AREA PER 2 UM BIN 5-40%")
    picture.legend(0xaec3da, "40-70%")
    picture.legend(0x7f9fc4, "OVER 70%")
    picture.legend(0xe9d9ae, "MACROS", 0x8a6d2b)
    picture.legend(0xd3e8ca, "M6 WIRES")
    picture.legend(0xe0d2ef, "M7 WIRES")
    picture.legend(0x303030, "PINS")
    picture.save(os.path.join(out_dir, "layout_routed.png"))


def clock_tree(die, macros):
    cells = []
    with open(os.path.join(work, "clock_tree.txt")) as lines:
        for line in lines:
            domain, role, x0, y0, x1, y1, dx, dy, name = line.split()
            cells.append((domain.split("+")[0], role, db.DBox(*(int(v) / 1000.0 for v in (x0, y0, x1, y1))),
                          int(dx) / 1000.0, int(dy) / 1000.0))

    picture = Picture(die)
    outline = picture.layer(0xffffff, 0x000000)
    picture.box(outline, die.left, die.bottom, die.right, die.top)
    macro_layer = picture.layer(0xe4e4e4, 0x9a9a9a)
    for box in macros:
        picture.box(macro_layer, box.left, box.bottom, box.right, box.top)

    # sinks and their wires first, light, then the tree above them
    sink_wires = {domain: picture.layer(light) for domain, (dark, light) in domain_colours.items()}
    sinks = {domain: picture.layer(light) for domain, (dark, light) in domain_colours.items()}
    tree_wires = {domain: picture.layer(dark) for domain, (dark, light) in domain_colours.items()}
    buffers = {domain: picture.layer(dark, 0x000000) for domain, (dark, light) in domain_colours.items()}
    counts = {}
    for domain, role, box, dx, dy in cells:
        centre = box.center()
        key = (domain, role)
        counts[key] = counts.get(key, 0) + 1
        if role in ("register", "macro", "other"):
            picture.line(sink_wires[domain], dx, dy, centre.x, centre.y)
            if role != "macro":
                picture.box(sinks[domain], centre.x - 0.4, centre.y - 0.4, centre.x + 0.4, centre.y + 0.4)
        else:
            picture.line(tree_wires[domain], dx, dy, centre.x, centre.y, 0.3)
            half = 1.3 if role in ("gate", "root") else 0.9
            picture.box(buffers[domain], centre.x - half, centre.y - half, centre.x + half, centre.y + half)

    picture.title(f"{label}: CLOCK TREES FROM THE ROOT GATES, DRIVER TO LOAD")
    for domain in ("clk_link", "clk_fab", "clk_cfg"):
        dark, light = domain_colours[domain]
        registers = counts.get((domain, "register"), 0)
        tree = counts.get((domain, "buffer"), 0) + counts.get((domain, "gate"), 0)
        picture.legend(dark, f"{domain.upper()}: {tree} BUFFERS AND GATES, {registers} REGISTERS")
    picture.legend(0x000000, f"ROOT: {counts.get(('root', 'root'), 0)} CELLS")
    picture.save(os.path.join(out_dir, "clock_tree.png"))


def congestion(die, macros):
    picture = Picture(die)
    outline = picture.layer(0xffffff, 0x000000)
    picture.box(outline, die.left, die.bottom, die.right, die.top)
    bins = [db.Region() for _ in congestion_bins]
    overflow = db.Region()
    with open(os.path.join(work, "congestion.txt")) as lines:
        for line in lines:
            x0, y0, x1, y1, capacity, usage, worst = line.split()
            box = db.Box(int(x0), int(y0), int(x1), int(y1))
            ratio = float(usage) / float(capacity)
            for index, (low, high, colour, text) in enumerate(congestion_bins):
                if low < ratio <= high:
                    bins[index].insert(box)
                    break
            if float(worst) > 1.0:
                overflow.insert(box)
    gcells = sum(region.count() for region in bins)
    for (low, high, colour, text), region in zip(congestion_bins, bins):
        print(f"gcells {text.lower()}: {region.count()} ({100.0 * region.count() / gcells:.1f}%)")
        region.merge()
        picture.region(picture.layer(colour), region)
    print(f"gcells with a layer over its capacity: {overflow.count()}")
    picture.region(picture.layer(0xffffff, 0x000000), overflow.merged())
    # the macros block M2 to M4 over their whole area, which would read as congestion
    macro_layer = picture.layer(0xdcdcdc, 0x606060)
    for box in macros:
        picture.box(macro_layer, box.left, box.bottom, box.right, box.top)

    picture.title(f"{label}: GLOBAL-ROUTE USAGE OVER CAPACITY, M2 TO M7, PER GCELL")
    for low, high, colour, text in congestion_bins:
        picture.legend(colour, text, 0x808080)
    picture.legend(0xffffff, "A LAYER OVER 100%", 0x000000)
    picture.legend(0xdcdcdc, "MACROS", 0x606060)
    picture.save(os.path.join(out_dir, "congestion.png"))


die, macros = read_outline()
kinds = sys.argv[4:] or ["layout", "clock", "congestion"]
if "layout" in kinds:
    routed_layout(die, macros)
if "clock" in kinds:
    clock_tree(die, macros)
if "congestion" in kinds:
    congestion(die, macros)
