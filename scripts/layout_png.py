#!/usr/bin/env python3
# ============================================================================
# layout_png.py  Layout picture of a placed or final database
# ============================================================================
"""Usage: layout_png.py DATABASE PICTURE [MACRO_LEF ...]

Run it with $PYTHON_EXE, which has KLayout's module. The LEF files of hard
macros (SRAMs, the tile's abstract) follow PICTURE.
"""
import os
import re
import subprocess
import sys
import tempfile

LONG_SIDE = 800
STANDARD_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef"]

# Standard cells are coloured by the unit that their instance name starts
# with, largest unit first. Cells of smaller units and port buffers are grey,
# and fill, decap and tap cells are left out. SRAMs show their M4 blockage and
# tiles their M6 blockage.
UNIT_COLOURS = ["#4e79a7", "#f28e2b", "#59a14f", "#b07aa1", "#edc948", "#76b7b2", "#ff9da7", "#9c755f"]
OTHER_COLOUR = "#c8c8c8"
SRAM_LAYER, SRAM_COLOUR = "M4.OBS", "#e15759"
TILE_LAYER, TILE_COLOUR = "M6.OBS", "#d8e6d0"
PIN_COLOUR = "#000000"
SIGNAL_PIN_MAX = 2.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")


def write_def(database, def_path):
    """Runs inside openroad -python and prints the signal pin layers."""
    import odb

    block = odb.read_db(odb.dbDatabase.create(), database).getChip().getBlock()
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    if unplaced:
        sys.exit(f"layout_png: {len(unplaced)} instances of {database} are not placed, first {unplaced[0]}")
    if not odb.write_def(block, def_path):
        sys.exit(f"layout_png: could not write {def_path}")
    layers = {box.getTechLayer().getName() for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")
              for pin in term.getBPins() for box in pin.getBoxes()}
    print("signal layers:", " ".join(sorted(layers)))


def unit_of(name):
    return re.split(r"[./]", name.replace("\\", ""), maxsplit=1)[0] if re.search(r"[./]", name) else ""


def style(view, layers, fill, frame, hollow=False, width=1):
    properties = layers.current()
    properties.visible = True
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    view.set_layer_properties(layers, properties)


def draw(def_path, picture, macro_lefs, pin_layers):
    import klayout.db as kdb
    import klayout.lay as klay

    if not os.environ.get("FLOW_HOME"):
        sys.exit("layout_png: FLOW_HOME is not set")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in STANDARD_LEFS] + [os.path.abspath(name) for name in macro_lefs]
    missing = [name for name in lefs if not os.path.isfile(name)]
    if missing:
        sys.exit(f"layout_png: missing LEF {' '.join(missing)}")

    # LEF geometry stands in for the cells' GDS, and macro pins are kept apart
    # from the block's own pins. The reader would warn for every layer that is
    # not drawn, so warnings are off, and a macro without LEF is caught below
    # by its empty cell.
    options = kdb.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.lef_pins_suffix = ".LEFPIN"
    config.lef_pins_datatype = 20
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.instance_property_name = "name"

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.load_layout(def_path, options, True)
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell

    # Cell boxes by unit
    counts, boxes, empty, macros = {}, [], set(), set()
    for instance in top.each_inst():
        name = instance.property("name")
        if name is None:
            continue
        master = layout.cell(instance.cell_index)
        if master.bbox().empty():
            empty.add(master.name)
        if master.name in ("miu_tile", "fakeram7_256x256"):
            macros.add(master.name)
            continue
        if PHYSICAL.match(master.name):
            continue
        unit = unit_of(str(name))
        counts[unit] = counts.get(unit, 0) + 1
        boxes.append((unit, instance.bbox()))
    if empty:
        sys.exit(f"layout_png: no LEF geometry for {' '.join(sorted(empty))}")
    ranked = [unit for unit in sorted(counts, key=counts.get, reverse=True) if unit][:len(UNIT_COLOURS)]
    colours = dict(zip(ranked, UNIT_COLOURS))
    unit_layers = {unit: layout.layer(kdb.LayerInfo(f"unit {unit}")) for unit in ranked}
    other_layer = layout.layer(kdb.LayerInfo("unit other"))
    for unit, box in boxes:
        top.shapes(unit_layers.get(unit, other_layer)).insert(box)
    die = top.dbbox()
    die_layer = layout.layer(kdb.LayerInfo("die"))
    top.shapes(die_layer).insert(top.bbox())

    # Pins are far below a pixel, so each gets a mark about four pixels wide.
    # Supply pins that are whole straps share the layers of signal pins, and
    # are told apart by their length.
    scale = LONG_SIDE / max(die.width(), die.height())
    reach = round(2.0 / scale / layout.dbu)
    longest = round(SIGNAL_PIN_MAX / layout.dbu)
    mark_layer = layout.layer(kdb.LayerInfo("pins"))
    marks = 0
    for layer_index in layout.layer_indexes():
        if layout.get_info(layer_index).name in {f"{layer}.PIN" for layer in pin_layers}:
            for shape in top.shapes(layer_index).each():
                box = shape.bbox()
                if max(box.width(), box.height()) <= longest:
                    top.shapes(mark_layer).insert(box.enlarged(reach, reach))
                    marks += 1
    if not marks:
        sys.exit(f"layout_png: no pins on {', '.join(pin_layers)}")
    view.add_missing_layers()

    wanted = {f"unit {unit}": (colours[unit], colours[unit]) for unit in ranked}
    wanted["unit other"] = (OTHER_COLOUR, OTHER_COLOUR)
    if "fakeram7_256x256" in macros:
        wanted[SRAM_LAYER] = (SRAM_COLOUR, "#802020")
    if "miu_tile" in macros:
        wanted[TILE_LAYER] = (TILE_COLOUR, "#406040")
    wanted["pins"] = (PIN_COLOUR, PIN_COLOUR)
    drawn = set()
    layers = view.begin_layers()
    while not layers.at_end():
        name = layout.get_info(layers.current().layer_index()).name
        if name == "die":
            style(view, layers, "#ffffff", "#000000", hollow=True, width=2)
        elif name in wanted:
            style(view, layers, *wanted[name])
            drawn.add(name)
        else:
            properties = layers.current()
            properties.visible = False
            view.set_layer_properties(layers, properties)
        layers.next()
    absent = sorted(set(wanted) - drawn)
    if absent:
        sys.exit(f"layout_png: nothing on {', '.join(absent)}")

    view.max_hier()
    view.zoom_box(die.enlarged(4 / scale, 4 / scale))
    width, height = round(die.width() * scale) + 8, round(die.height() * scale) + 8
    view.save_image(picture, width, height)
    if not os.path.isfile(picture):
        sys.exit(f"layout_png: KLayout wrote no {picture}")
    print(f"layout_png: {picture}, {width} x {height} pixels for {die.width():.1f} x {die.height():.1f} um")
    for unit in ranked:
        print(f"layout_png: {colours[unit]} {unit} ({counts[unit]} cells)")
    print(f"layout_png: {OTHER_COLOUR} other cells, black marks for {marks} pins on {', '.join(pin_layers)}")
    if macros:
        print(f"layout_png: {SRAM_COLOUR} SRAMs, {TILE_COLOUR} tiles")


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    database, picture, macro_lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    if not os.path.isfile(database):
        sys.exit(f"layout_png: no database {database}")
    if os.path.exists(picture):
        os.remove(picture)
    # The DEF goes to a scratch folder, so that the flow's own DEF beside the
    # database is never overwritten.
    with tempfile.TemporaryDirectory(prefix="layout_png_") as scratch:
        def_path = os.path.join(scratch, "layout.def")
        command = ["openroad", "-python", "-exit", "-no_init", "-threads", "1", os.path.abspath(__file__),
                   "--def", os.path.abspath(database), def_path]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=900)
        except subprocess.TimeoutExpired:
            sys.exit("layout_png: openroad timed out after 900 s")
        if result.returncode != 0 or not os.path.isfile(def_path):
            sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
            sys.exit(f"layout_png: openroad could not write the DEF of {database}")
        pin_layers = next((line.split()[2:] for line in result.stdout.splitlines() if line.startswith("signal layers:")), None)
        if not pin_layers:
            sys.exit("layout_png: openroad reported no signal pin layers")
        draw(def_path, picture, macro_lefs, pin_layers)


if __name__ == "__main__":
    if sys.argv[1:2] == ["--def"]:
        write_def(sys.argv[2], sys.argv[3])
    else:
        main()
